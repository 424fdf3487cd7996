// ----------------------------------------------------------------------------
// spe_classify.sv: handling of each accepted descriptor
// ----------------------------------------------------------------------------

module spe_classify
    import spe_pkg::*;
(
    input  logic         valid,
    input  descriptor_t  desc,
    input  logic         enable,
    input  logic         key_valid,
    input  logic [3:0]   cookie_reason,
    input  logic [3:0]   config_reason,
    output class_t       cls,
    output logic         needs_cookie
);

    logic syn;
    logic ack;

    assign syn = desc.flags[FLAG_SYN];
    assign ack = desc.flags[FLAG_ACK];

    always_comb begin
        cls     = '0;
        cls.tcp = desc.kind == 2'd0;
        if (desc.kind == 2'd1) begin
            cls.config_op = 1'b1;
            cls.fixed     = 1'b1;
            cls.verdict   = VERDICT_CONFIG;
            cls.reason    = config_reason;
        end else if (desc.kind != 2'd0) begin
            cls.fixed   = 1'b1;
            cls.verdict = VERDICT_PASS;
            cls.reason  = REASON_KIND;
        end else if (!enable) begin
            cls.fixed   = 1'b1;
            cls.verdict = VERDICT_PASS;
            cls.reason  = REASON_DISABLED;
        end else if (!desc.dir) begin
            // Client side
            if (syn && !ack) begin
                cls.fixed   = 1'b1;
                cls.verdict = key_valid ? VERDICT_SYNACK : VERDICT_DROP;
                cls.reason  = key_valid ? REASON_NONE : REASON_KEY;
            end else if (syn) begin
                cls.fixed   = 1'b1;
                cls.verdict = VERDICT_DROP;
                cls.reason  = REASON_FLAGS;
            end else begin
                cls.lookup       = 1'b1;
                cls.cookie_check = ack;
                cls.reason       = ack ? cookie_reason : REASON_NONE;
            end
        end else begin
            // Server side
            if (syn && ack) begin
                cls.install = 1'b1;
            end else if (syn) begin
                cls.fixed   = 1'b1;
                cls.verdict = VERDICT_DROP;
                cls.reason  = REASON_FLAGS;
            end else begin
                cls.lookup = 1'b1;
            end
        end
    end

    // Cookies to issue or to check
    assign needs_cookie = valid & ((cls.fixed & cls.verdict == VERDICT_SYNACK)
                                 | (cls.cookie_check & cls.reason == REASON_NONE));

endmodule
