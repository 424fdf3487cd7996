// ----------------------------------------------------------------------------
// spe_steer.sv: index hash, steering and the slice response merge
// ----------------------------------------------------------------------------

module spe_steer
    import spe_pkg::*;
#(
    parameter int SLICES = 8
) (
    input  logic                    clk,
    input  logic                    reset_n,

    // Index hash, cycle 1
    input  descriptor_t             hash_desc,
    input  logic [127:0]            toeplitz,
    output logic [31:0]             hash,

    // Slice select, cycle 2
    input  logic                    select_valid,
    input  class_t                  select_cls,
    input  logic [31:0]             select_hash,
    input  logic [SLICES-1:0]       insert_wake,
    output logic [SLICES-1:0]       wake,

    // Request at the spine centre, cycle 3
    input  descriptor_t             request_desc,
    input  logic [31:0]             request_hash,
    output logic [SLICES-1:0]       req_valid,
    output logic [1:0]              req_op,
    output logic [95:0]             req_key,
    output logic [7:0]              req_row_a,
    output logic [7:0]              req_row_b,
    output logic [31:0]             req_seq,
    output logic [3:0]              req_ws,

    // Responses, merged at cycle 8
    input  logic [SLICES-1:0]       rsp_valid,
    input  logic [SLICES-1:0]       rsp_hit,
    input  logic [SLICES-1:0][1:0]  rsp_state,
    input  logic [SLICES-1:0][1:0]  rsp_bank,
    input  logic [SLICES-1:0][31:0] rsp_offset,
    input  logic [SLICES-1:0][3:0]  rsp_ws_proxy,
    input  logic [SLICES-1:0][3:0]  rsp_ws_server,
    input  logic [SLICES-1:0][2:0]  rsp_ws_client,
    input  logic [SLICES-1:0]       rsp_room,
    input  logic [SLICES-1:0]       rsp_idle,
    output found_t                  found,
    output logic [31:0]             found_offset,
    output logic [3:0]              found_ws_proxy,
    output logic [3:0]              found_ws_server,
    output logic [2:0]              found_ws_client,
    output logic                    slices_room,
    output logic                    slices_idle
);

    // --------------------------------------------------------------------------
    // Toeplitz hash
    // --------------------------------------------------------------------------
    logic [95:0] flow;

    assign flow = flow_key(hash_desc);

    always_comb begin
        hash = '0;
        for (int i = 0; i < 96; i++) begin
            hash = hash ^ ({32{flow[i]}} & toeplitz[i+1 +: 32]);
        end
    end

    // --------------------------------------------------------------------------
    // Slice select and wake
    // --------------------------------------------------------------------------
    logic              requests;
    logic [2:0]        slice;
    logic [SLICES-1:0] target;
    logic [SLICES-1:0] target_q;
    logic              install_q;

    assign requests = select_valid & (select_cls.lookup | select_cls.install);
    assign slice    = slice_of(select_hash, SLICES);

    always_comb begin
        for (int s = 0; s < SLICES; s++) begin
            target[s] = requests & (slice == 3'(s));
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            target_q <= '0;
            wake     <= '0;
        end else begin
            target_q <= target;
            wake     <= target | insert_wake;
        end
    end

    always_ff @(posedge clk) begin
        if (requests) begin
            install_q <= select_cls.install;
        end
    end

    // --------------------------------------------------------------------------
    // Request bus
    // --------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            req_valid <= '0;
        end else begin
            req_valid <= target_q;
        end
    end

    always_ff @(posedge clk) begin
        if (|target_q) begin
            req_op    <= install_q ? 2'd2 : 2'd1;
            req_key   <= flow_key(request_desc);
            req_row_a <= request_hash[7:0];
            req_row_b <= request_hash[15:8];
            req_seq   <= request_desc.seq;
            req_ws    <= request_desc.wscale;
        end
    end

    // --------------------------------------------------------------------------
    // Response merge
    // --------------------------------------------------------------------------
    // A slice holds its response at zero while rsp_valid is low, so the OR of
    // all slices is the one response of the cycle.
    found_t      merged;
    logic [31:0] merged_offset;
    logic [3:0]  merged_ws_proxy;
    logic [3:0]  merged_ws_server;
    logic [2:0]  merged_ws_client;

    always_comb begin
        merged           = '0;
        merged_offset    = '0;
        merged_ws_proxy  = '0;
        merged_ws_server = '0;
        merged_ws_client = '0;
        for (int s = 0; s < SLICES; s++) begin
            merged.hit       = merged.hit | (rsp_valid[s] & rsp_hit[s]);
            merged.state     = merged.state | rsp_state[s];
            merged.bank      = merged.bank | rsp_bank[s];
            merged_offset    = merged_offset | rsp_offset[s];
            merged_ws_proxy  = merged_ws_proxy | rsp_ws_proxy[s];
            merged_ws_server = merged_ws_server | rsp_ws_server[s];
            merged_ws_client = merged_ws_client | rsp_ws_client[s];
        end
    end

    always_ff @(posedge clk) begin
        found           <= merged;
        found_offset    <= merged_offset;
        found_ws_proxy  <= merged_ws_proxy;
        found_ws_server <= merged_ws_server;
        found_ws_client <= merged_ws_client;
    end

    // Room and idle requests
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slices_room <= 1'b0;
            slices_idle <= 1'b0;
        end else begin
            slices_room <= &rsp_room;
            slices_idle <= |rsp_idle;
        end
    end

endmodule
