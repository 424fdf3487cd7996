// ----------------------------------------------------------------------------
// spe_verdict.sv: verdict, admission window and insert bus
// ----------------------------------------------------------------------------

// An insert on the ins bus at cycle 12 is found by a slice lookup only for a
// request that reaches the slice at cycle 13 or later, which is a descriptor
// accepted ten or more cycles after the admitting one. The window therefore
// holds each admitted flow for the verdicts of the nine descriptors behind it.
module spe_verdict
    import spe_pkg::*;
#(
    parameter int SLICES = 8,
    parameter int WINDOW = 9
) (
    input  logic                     clk,
    input  logic                     reset_n,

    // Checksum stage, cycle 10
    input  logic                     checked_valid,
    input  stage_t                   checked_stage,
    input  found_t                   checked_found,
    output logic [SLICES-1:0]        insert_wake,

    // Verdict stage, cycle 11
    input  logic                     valid,
    input  stage_t                   stage,
    input  found_t                   found,
    input  logic [95:0]              key,
    input  logic [31:0]              cookie,
    input  logic [23:0]              hash,
    input  logic [31:0]              read_data,

    // Result, written to the output buffer at cycle 12
    output logic                     result_valid,
    output logic [239:0]             result_data,
    output logic [3:0]               result_verdict,
    output logic                     admitted,

    // Insert bus, cycle 12
    output logic [SLICES-1:0]        ins_valid,
    output logic [95:0]              ins_key,
    output logic [7:0]               ins_row_a,
    output logic [7:0]               ins_row_b,
    output logic [31:0]              ins_cookie,
    output logic [3:0]               ins_ws,
    output logic [2:0]               ins_ws_client
);

    localparam int COUNT_WIDTH = $clog2(WINDOW + 1);
    localparam int INDEX_WIDTH = $clog2(WINDOW);

    // --------------------------------------------------------------------------
    // Wake for an insert
    // --------------------------------------------------------------------------
    // The cookie and the window are not known yet, so every client ACK that
    // missed and may be admitted wakes its slice.
    logic       may_admit;
    logic [2:0] wake_slice;

    assign may_admit  = checked_valid & checked_stage.cls.cookie_check
                      & (checked_stage.cls.reason == REASON_NONE) & ~checked_found.hit;
    assign wake_slice = slice_of(checked_stage.hash, SLICES);

    always_comb begin
        for (int s = 0; s < SLICES; s++) begin
            insert_wake[s] = may_admit & (wake_slice == 3'(s));
        end
    end

    // --------------------------------------------------------------------------
    // Admission window
    // --------------------------------------------------------------------------
    // The keys are compared at the checksum stage, a cycle ahead of the
    // verdict, and the matches are registered. The entry that the verdict
    // directly ahead writes is compared with that verdict's key instead, and
    // counts only once that admission is known.
    logic [95:0]            window_key_q   [WINDOW];
    logic [COUNT_WIDTH-1:0] window_count_q [WINDOW];
    logic [INDEX_WIDTH-1:0] window_next_q;
    logic [95:0]            checked_key;
    logic [WINDOW-1:0]      match_q;
    logic                   match_ahead_q;
    logic [WINDOW-1:0]      replaced_q;
    logic [WINDOW-1:0]      live;
    logic                   in_window;

    assign checked_key = flow_key(checked_stage.desc);

    always_ff @(posedge clk) begin
        for (int i = 0; i < WINDOW; i++) begin
            match_q[i] <= window_key_q[i] == checked_key;
        end
        match_ahead_q <= key == checked_key;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            replaced_q <= '0;
        end else begin
            for (int i = 0; i < WINDOW; i++) begin
                replaced_q[i] <= admitted & (window_next_q == INDEX_WIDTH'(i));
            end
        end
    end

    always_comb begin
        for (int i = 0; i < WINDOW; i++) begin
            live[i] = window_count_q[i] != '0;
        end
    end

    assign in_window = (|(live & match_q & ~replaced_q)) | ((|replaced_q) & match_ahead_q);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            window_next_q <= '0;
            for (int i = 0; i < WINDOW; i++) begin
                window_count_q[i] <= '0;
            end
        end else begin
            for (int i = 0; i < WINDOW; i++) begin
                if (admitted && window_next_q == INDEX_WIDTH'(i)) begin
                    window_count_q[i] <= COUNT_WIDTH'(WINDOW);
                end else if (window_count_q[i] != '0) begin
                    window_count_q[i] <= window_count_q[i] - 1'b1;
                end
            end
            if (admitted) begin
                window_next_q <= (window_next_q == INDEX_WIDTH'(WINDOW - 1)) ? '0 : window_next_q + 1'b1;
            end
        end
    end

    // Every verdict writes its key into the next entry, which is free from the
    // next cycle on unless this verdict admits. The admission then only sets
    // the entry's count, which keeps it off the keys' enables.
    always_ff @(posedge clk) begin
        for (int i = 0; i < WINDOW; i++) begin
            if (valid && window_next_q == INDEX_WIDTH'(i)) begin
                window_key_q[i] <= key;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Verdict
    // --------------------------------------------------------------------------
    class_t  cls;
    result_t result;
    logic    hash_match;

    assign cls        = stage.cls;
    assign hash_match = cookie[23:0] == hash;

    always_comb begin
        result        = '0;
        result.slice  = cls.tcp ? slice_of(stage.hash, SLICES) : 3'd0;
        if (cls.fixed) begin
            result.verdict = cls.verdict;
            result.reason  = cls.reason;
        end else if (found.hit) begin
            result.state = found.state;
            result.bank  = found.bank;
            if (cls.install) begin
                result.verdict = VERDICT_INSTALL;
            end else if (found.state == 2'd2) begin
                result.verdict = VERDICT_SPLICE;
            end else begin
                result.verdict = VERDICT_HOLD;
            end
        end else if (in_window) begin
            result.verdict = VERDICT_HOLD;
            result.state   = 2'd1;
            result.window  = 1'b1;
        end else if (!cls.cookie_check) begin
            result.verdict = VERDICT_DROP;
            result.reason  = REASON_NO_FLOW;
        end else if (cls.reason != REASON_NONE) begin
            result.verdict = VERDICT_DROP;
            result.reason  = cls.reason;
        end else if (!hash_match) begin
            result.verdict = VERDICT_DROP;
            result.reason  = REASON_HASH;
        end else begin
            result.verdict = VERDICT_ADMIT;
        end
    end

    assign admitted       = valid & (result.verdict == VERDICT_ADMIT);
    assign result_valid   = valid;
    assign result_verdict = result.verdict;

    // --------------------------------------------------------------------------
    // Result fields
    // --------------------------------------------------------------------------
    descriptor_t desc;

    always_comb begin
        desc = stage.desc;
        case (result.verdict)
            VERDICT_SYNACK: begin
                desc.seq = {stage.cookie_top, hash};
            end
            VERDICT_ADMIT: begin
                desc.mss    = stage.mss_value;
                desc.wscale = (cookie[26:24] == 3'd0) ? 4'd15 : 4'(cookie[26:24]) - 4'd1;
            end
            VERDICT_CONFIG: begin
                {desc.checksum[11:0], desc.mss, desc.wscale} = read_data;
            end
            default: begin
            end
        endcase
    end

    assign result_data = {result, desc};

    // --------------------------------------------------------------------------
    // Insert bus
    // --------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ins_valid <= '0;
        end else begin
            for (int s = 0; s < SLICES; s++) begin
                ins_valid[s] <= admitted & (result.slice == 3'(s));
            end
        end
    end

    // The flow keeps the proxy scale of its cookie's epoch, which is the one
    // sent to this client, and the cookie's client scale code.
    always_ff @(posedge clk) begin
        if (admitted) begin
            ins_key       <= key;
            ins_row_a     <= stage.hash[7:0];
            ins_row_b     <= stage.hash[15:8];
            ins_cookie    <= cookie;
            ins_ws        <= stage.proxy_ws;
            ins_ws_client <= cookie[26:24];
        end
    end

endmodule
