// ----------------------------------------------------------------------------
// spe_rewrite.sv: splice rewrite, incremental checksum and SYN-ACK reply
// ----------------------------------------------------------------------------

// The splice verdict depends on the flow table alone, so the rewrite runs at
// cycles 9 to 11 while the cookie unit is still busy. Cycle 9 applies the
// offset and registers the window shifts, cycle 10 rescales the window, and
// the checksum takes the new offset words at cycle 10 and the new window at
// cycle 11. The reply to a client SYN is built at cycle 11, all but its
// cookie. The flow key and ack - 1 are registered for the verdict, to keep
// them off its longest paths.
module spe_rewrite
    import spe_pkg::*;
(
    input  logic        clk,
    input  logic        gated_clk,
    input  logic        reset_n,

    // Response stage, cycle 8
    input  logic        found_valid,
    input  stage_t      found_stage,
    input  found_t      found,
    input  logic [31:0] found_offset,
    input  logic [3:0]  found_ws_proxy,
    input  logic [3:0]  found_ws_server,
    input  logic [2:0]  found_ws_client,

    // Reply fields
    input  logic [15:0] synack_window,

    // Records in cycles 9 and 10, for the root gate
    output logic        busy,

    // Checksum stage, cycle 10
    output logic        checked_valid,
    output stage_t      checked_stage,
    output found_t      checked_found,

    // Verdict stage, cycle 11
    output logic        verdict_valid,
    output stage_t      verdict_stage,
    output found_t      verdict_found,
    output logic [95:0] verdict_key,
    output logic [31:0] verdict_cookie
);

    // --------------------------------------------------------------------------
    // Offset and window shifts, cycle 9
    // --------------------------------------------------------------------------
    descriptor_t desc8;
    logic        splice;
    logic        ack_update;
    logic        server_update;
    logic        client_scaled;
    logic        server_scaled;
    logic [2:0]  client_scale;
    logic [3:0]  left_shift;
    logic [3:0]  right_shift;
    logic [15:0] seq_partial;
    logic [15:0] ack_partial;
    logic [15:0] window_partial;
    logic [15:0] partial;
    stage_t      rewritten;

    assign desc8         = found_stage.desc;
    assign splice        = found_stage.cls.lookup & found.hit & (found.state == 2'd2);
    assign ack_update    = splice & ~desc8.dir & desc8.flags[FLAG_ACK];
    assign server_update = splice & desc8.dir;

    // Scaling is in force on the client's side when the client's SYN offered
    // it (code 1 to 7, scale code - 1), and on the server's side when the
    // server's SYN-ACK also carried the option (server scale not 15).
    assign client_scaled = found_ws_client != 3'd0;
    assign server_scaled = client_scaled & (found_ws_server != 4'd15);
    assign client_scale  = found_ws_client - 3'd1;

    // A server window is shifted up by the server's scale and down by the
    // proxy's. A client window is shifted up by the client's scale only when
    // the server does not scale it.
    always_comb begin
        left_shift  = 4'd0;
        right_shift = 4'd0;
        if (desc8.dir) begin
            if (server_scaled) begin
                left_shift = found_ws_server;
            end
            if (client_scaled) begin
                right_shift = found_ws_proxy;
            end
        end else if (client_scaled && !server_scaled) begin
            left_shift = 4'(client_scale);
        end
    end

    // The old words leave the checksum here and the new words enter it in the
    // next two cycles. The partial sum stands in the checksum field meanwhile.
    // The sums for each set of rewritten words are formed side by side and
    // selected after, which keeps the direction and flags off the adders.
    assign seq_partial    = ones_sum4(~desc8.checksum, ~desc8.seq[31:16], ~desc8.seq[15:0], ~desc8.window);
    assign ack_partial    = ones_sum4(~desc8.checksum, ~desc8.ack[31:16], ~desc8.ack[15:0], ~desc8.window);
    assign window_partial = ones_sum4(~desc8.checksum, ~desc8.window, 16'd0, 16'd0);

    always_comb begin
        if (desc8.dir) begin
            partial = seq_partial;
        end else if (desc8.flags[FLAG_ACK]) begin
            partial = ack_partial;
        end else begin
            partial = window_partial;
        end
    end

    always_comb begin
        rewritten = found_stage;
        if (ack_update) begin
            rewritten.desc.ack = desc8.ack - found_offset;
        end
        if (server_update) begin
            rewritten.desc.seq = desc8.seq + found_offset;
        end
        if (splice) begin
            rewritten.desc.checksum = partial;
        end
    end

    logic       valid9_q;
    stage_t     stage9_q;
    found_t     found9_q;
    logic       splice9_q;
    logic       ack9_q;
    logic       server9_q;
    logic [3:0] left9_q;
    logic [3:0] right9_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid9_q <= 1'b0;
        end else begin
            valid9_q <= found_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        stage9_q  <= rewritten;
        found9_q  <= found;
        splice9_q <= splice;
        ack9_q    <= ack_update;
        server9_q <= server_update;
        left9_q   <= left_shift;
        right9_q  <= right_shift;
    end

    // --------------------------------------------------------------------------
    // Window and offset checksum, cycle 10
    // --------------------------------------------------------------------------
    descriptor_t desc9;
    logic [30:0] shifted;
    logic [30:0] scaled;
    stage_t      summed;

    assign desc9   = stage9_q.desc;
    assign shifted = 31'(desc9.window) << left9_q;
    assign scaled  = shifted >> right9_q;

    always_comb begin
        summed = stage9_q;
        if (splice9_q) begin
            summed.desc.window = (|scaled[30:16]) ? 16'hFFFF : scaled[15:0];
        end
        if (ack9_q) begin
            summed.desc.checksum = ones_sum4(desc9.checksum, desc9.ack[31:16], desc9.ack[15:0], 16'd0);
        end
        if (server9_q) begin
            summed.desc.checksum = ones_sum4(desc9.checksum, desc9.seq[31:16], desc9.seq[15:0], 16'd0);
        end
    end

    logic splice10_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            checked_valid <= 1'b0;
        end else begin
            checked_valid <= valid9_q;
        end
    end

    assign busy = valid9_q | checked_valid;

    always_ff @(posedge gated_clk) begin
        checked_stage <= summed;
        checked_found <= found9_q;
        splice10_q    <= splice9_q;
    end

    // --------------------------------------------------------------------------
    // Window checksum and reply to a client SYN, cycle 11
    // --------------------------------------------------------------------------
    descriptor_t desc10;
    stage_t      replied;

    assign desc10 = checked_stage.desc;

    always_comb begin
        replied = checked_stage;
        if (splice10_q) begin
            replied.desc.checksum = ~ones_sum4(desc10.checksum, desc10.window, 16'd0, 16'd0);
        end
        if (checked_stage.cls.fixed && checked_stage.cls.verdict == VERDICT_SYNACK) begin
            replied.desc.src_ip   = desc10.dst_ip;
            replied.desc.dst_ip   = desc10.src_ip;
            replied.desc.src_port = desc10.dst_port;
            replied.desc.dst_port = desc10.src_port;
            replied.desc.ack      = desc10.seq + 32'd1;
            replied.desc.flags    = 8'h12;
            replied.desc.window   = synack_window;
            replied.desc.checksum = 16'd0;
            replied.desc.mss      = checked_stage.mss_value;
            replied.desc.wscale   = checked_stage.proxy_ws;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            verdict_valid <= 1'b0;
        end else begin
            verdict_valid <= checked_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        verdict_stage  <= replied;
        verdict_found  <= checked_found;
        verdict_key    <= flow_key(desc10);
        verdict_cookie <= desc10.ack - 32'd1;
    end

endmodule
