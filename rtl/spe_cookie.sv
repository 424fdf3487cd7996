// ----------------------------------------------------------------------------
// spe_cookie.sv: SipHash-1-3 cookie unit, half a round per stage
// ----------------------------------------------------------------------------

// Half rounds 1 to 10 are registered at stages 2 to 11, so the hash of a
// descriptor accepted at cycle 0 is registered at cycle 11. The message words
// that enter after halves 2 and 4 are rebuilt from the descriptor in the delay
// line at those stages, and only the epoch count travels with the state.
module spe_cookie
    import spe_pkg::*;
(
    input  logic         clk,
    input  logic         gated_clk,
    input  logic         reset_n,
    input  logic         start,
    input  descriptor_t  desc,
    input  logic [15:0]  epoch_count,
    input  logic [127:0] key,
    input  logic         key_valid,
    input  logic [127:0] previous_key,
    input  logic         previous_key_valid,
    input  logic [127:0] mss_table,
    input  logic [127:0] previous_mss_table,
    input  logic [3:0]   proxy_scale,
    input  logic [3:0]   previous_proxy_scale,
    input  descriptor_t  first_desc,
    input  descriptor_t  second_desc,
    input  logic [7:0]   second_top,
    input  descriptor_t  fourth_desc,
    input  logic [7:0]   fourth_top,
    output logic [3:0]   check_reason,
    output logic [15:0]  mss_value,
    output logic [3:0]   proxy_ws,
    output logic [7:0]   cookie_top,
    output logic         busy,
    output logic [23:0]  hash
);

    localparam logic [63:0] INIT0 = 64'h736f_6d65_7073_6575;
    localparam logic [63:0] INIT1 = 64'h646f_7261_6e64_6f6d;
    localparam logic [63:0] INIT2 = 64'h6c79_6765_6e65_7261;
    localparam logic [63:0] INIT3 = 64'h7465_6462_7974_6573;

    // --------------------------------------------------------------------------
    // Codes and key, cycle 1
    // --------------------------------------------------------------------------
    logic [7:0]   fits;
    logic [2:0]   syn_mss_code;
    logic [2:0]   syn_ws_code;
    logic [7:0]   ack_code;
    logic [15:0]  previous_count;
    logic         use_current;
    logic         use_previous;
    logic         issue;
    logic [15:0]  count;
    logic [127:0] chosen_key;
    logic         chosen_valid;
    logic [127:0] chosen_table;
    logic [3:0]   chosen_scale;
    logic [2:0]   mss_code;
    logic [2:0]   ws_code;

    // Bytes are taken most significant first and packed little-endian
    function automatic logic [63:0] first_word(input logic [95:0] flow);
        return {flow[39:32], flow[47:40], flow[55:48], flow[63:56],
                flow[71:64], flow[79:72], flow[87:80], flow[95:88]};
    endfunction

    function automatic logic [63:0] second_word(input logic [95:0] flow, input logic [7:0] top,
                                                input logic [15:0] epoch);
        return {8'h0F, 2'b00, top[5:0], epoch[7:0], epoch[15:8],
                flow[7:0], flow[15:8], flow[23:16], flow[31:24]};
    endfunction

    assign issue = desc.flags[FLAG_SYN];

    // Codes of a client SYN, under the current epoch. A client scale above 6
    // does not fit the code, and a proxy scale of 15 sends no option, so both
    // leave scaling off on the client's side with code 0.
    always_comb begin
        syn_mss_code = 3'd0;
        for (int i = 0; i < 8; i++) begin
            fits[i] = mss_table[16*i +: 16] <= desc.mss;
            if (fits[i]) begin
                syn_mss_code = 3'(i);
            end
        end
        if (desc.wscale <= 4'd6 && proxy_scale != 4'd15) begin
            syn_ws_code = 3'(desc.wscale) + 3'd1;
        end else begin
            syn_ws_code = 3'd0;
        end
    end

    // Codes of a returning cookie, which is ack - 1
    assign ack_code       = desc.ack[31:24] - 8'(desc.ack[23:0] == 24'd0);
    assign previous_count = epoch_count - 16'd1;
    assign use_current    = ack_code[7:6] == epoch_count[1:0];
    assign use_previous   = ack_code[7:6] == previous_count[1:0];

    always_comb begin
        if (issue || use_current) begin
            count        = epoch_count;
            chosen_key   = key;
            chosen_valid = key_valid;
            chosen_table = mss_table;
            chosen_scale = proxy_scale;
        end else begin
            count        = previous_count;
            chosen_key   = previous_key;
            chosen_valid = previous_key_valid;
            chosen_table = previous_mss_table;
            chosen_scale = previous_proxy_scale;
        end
        mss_code = issue ? syn_mss_code : ack_code[5:3];
        ws_code  = issue ? syn_ws_code : ack_code[2:0];
        if (!issue && !use_current && !use_previous) begin
            check_reason = REASON_EPOCH;
        end else if (!chosen_valid) begin
            check_reason = REASON_KEY;
        end else begin
            check_reason = REASON_NONE;
        end
    end

    assign mss_value  = chosen_table[16*mss_code +: 16];
    assign proxy_ws   = (ws_code == 3'd0) ? 4'd15 : chosen_scale;
    assign cookie_top = {count[1:0], mss_code, ws_code};

    // --------------------------------------------------------------------------
    // Stage valid bits for the root gate
    // --------------------------------------------------------------------------
    logic [10:1] valid_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= {valid_q[9:1], start};
        end
    end

    assign busy = |valid_q;

    // --------------------------------------------------------------------------
    // Key and epoch count
    // --------------------------------------------------------------------------
    logic [127:0] key_q;
    logic [15:0]  count_q [1:4];

    always_ff @(posedge gated_clk) begin
        key_q      <= chosen_key;
        count_q[1] <= count;
        count_q[2] <= count_q[1];
        count_q[3] <= count_q[2];
        count_q[4] <= count_q[3];
    end

    logic [63:0] second_message;
    logic [63:0] fourth_message;

    assign second_message = second_word(flow_key(second_desc), second_top, count_q[2]);
    assign fourth_message = second_word(flow_key(fourth_desc), fourth_top, count_q[4]);

    // --------------------------------------------------------------------------
    // Half rounds
    // --------------------------------------------------------------------------
    // Half h reads stage h and writes stage h + 1. The message words enter
    // after halves 2 and 4, and the finalization constant after half 4.
    logic [3:0][63:0] state_q  [2:10];
    logic [3:0][63:0] half_in  [1:10];
    logic [3:0][63:0] half_out [1:10];

    assign half_in[1][0] = key_q[63:0] ^ INIT0;
    assign half_in[1][1] = key_q[127:64] ^ INIT1;
    assign half_in[1][2] = key_q[63:0] ^ INIT2;
    assign half_in[1][3] = key_q[127:64] ^ INIT3 ^ first_word(flow_key(first_desc));

    for (genvar h = 1; h <= 10; h++) begin : halves
        if (h > 1) begin : chain
            assign half_in[h] = state_q[h];
        end

        // The half is mapped on its own, so that both adds keep a
        // parallel-prefix carry.
        (* keep_hierarchy *)
        spe_siphalf #(
            .SECOND (h % 2 == 0)
        ) u_half (
            .v0_in  (half_in[h][0]),
            .v1_in  (half_in[h][1]),
            .v2_in  (half_in[h][2]),
            .v3_in  (half_in[h][3]),
            .v0_out (half_out[h][0]),
            .v1_out (half_out[h][1]),
            .v2_out (half_out[h][2]),
            .v3_out (half_out[h][3])
        );

        if (h == 2) begin : compress_first
            always_ff @(posedge gated_clk) begin
                state_q[3][0] <= half_out[2][0] ^ first_word(flow_key(second_desc));
                state_q[3][1] <= half_out[2][1];
                state_q[3][2] <= half_out[2][2];
                state_q[3][3] <= half_out[2][3] ^ second_message;
            end
        end else if (h == 4) begin : compress_second
            always_ff @(posedge gated_clk) begin
                state_q[5][0] <= half_out[4][0] ^ fourth_message;
                state_q[5][1] <= half_out[4][1];
                state_q[5][2] <= half_out[4][2] ^ 64'hFF;
                state_q[5][3] <= half_out[4][3];
            end
        end else if (h == 10) begin : finish
            logic [63:0] folded;
            assign folded = half_out[10][0] ^ half_out[10][1] ^ half_out[10][2] ^ half_out[10][3];
            always_ff @(posedge gated_clk) begin
                hash <= folded[23:0];
            end
        end else begin : plain
            always_ff @(posedge gated_clk) begin
                state_q[h+1] <= half_out[h];
            end
        end
    end

endmodule
