// ----------------------------------------------------------------------------
// spe_config.sv: configuration decoder, registers and statistics
// ----------------------------------------------------------------------------

// Registers that a descriptor reads at classification are written at cycle 1,
// the others at cycle 11, so that a write acts on every descriptor accepted
// after it and on none before. Each register is read in the cycle in which it
// is written, and STATUS and TIME are read at cycle 1 with the epoch that the
// cookie unit takes there. SYNACK is written at cycle 1, where its scale is
// staged for the epochs, and its reply window again at cycle 11. Statistics
// count at cycle 13 from the verdict of cycle 11, and a read adds the step
// still on its way, so it counts exactly the descriptors accepted before it.
module spe_config
    import spe_pkg::*;
(
    input  logic         clk,
    input  logic         reset_n,

    // Early writes and classification, cycle 1
    input  logic         early_valid,
    input  descriptor_t  early_desc,
    input  logic         candidate,
    output logic [3:0]   early_reason,
    output logic [3:0]   key_write,
    output logic [3:0]   mss_write,
    output logic         length_write,
    output logic         synack_write,
    output logic [31:0]  write_data,
    output logic [3:0]   written_scale,
    output logic         early_answer,
    output logic [31:0]  early_data,

    // Late writes, cycle 11
    input  logic         late_valid,
    input  descriptor_t  late_desc,
    output logic         aging_write,

    // Reads, cycle 11
    input  descriptor_t  read_desc,
    output logic [31:0]  read_data,

    // Statistics, verdicts at cycle 11 and registered event steps
    input  logic         result_valid,
    input  logic [3:0]   result_verdict,
    input  logic         admitted,
    input  logic         event_sent,

    // Values of other units
    input  logic [15:0]  epoch_count,
    input  logic         key_valid,
    input  logic         staged,
    input  logic [127:0] written_mss_table,
    input  logic [31:0]  written_length,
    input  logic [31:0]  now,

    // Register outputs
    output logic         enable,
    output logic [127:0] toeplitz,
    output logic [15:0]  synack_window,
    output logic [7:0]   age_limit,
    output logic [4:0]   tick_bit,
    output logic [3:0]   move_limit,
    output logic [3:0]   write_wait
);

    logic        flow_admitted_q;
    logic [31:0] count_q [8];

    // --------------------------------------------------------------------------
    // Address decode
    // --------------------------------------------------------------------------
    function automatic logic known(input logic [7:0] address);
        return address <= ADDR_TIME || (address >= ADDR_COUNT_SYNACK && address <= ADDR_COUNT_EVENT);
    endfunction

    function automatic logic read_only(input logic [7:0] address);
        return address >= ADDR_STATUS;
    endfunction

    // The address and data of a configuration descriptor
    logic [7:0]  early_address;
    logic        early_write;
    logic [7:0]  late_address;
    logic        late_write;

    assign early_address = early_desc.src_ip[19:12];
    assign early_write   = early_valid & (early_desc.kind == 2'd1) & early_desc.dir;
    assign write_data    = {early_desc.checksum[11:0], early_desc.mss, early_desc.wscale};
    assign late_address  = late_desc.src_ip[19:12];
    assign late_write    = late_valid & (late_desc.kind == 2'd1) & late_desc.dir;

    // --------------------------------------------------------------------------
    // Early registers
    // --------------------------------------------------------------------------
    // The Toeplitz key moves every flow, so a write is refused once a flow has
    // been admitted, and also while a client ACK that may still be admitted
    // is ahead of it, in cycles 1 to 11.
    logic [11:1] candidate_q;
    logic        toeplitz_write;
    logic        toeplitz_refused;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            candidate_q <= '0;
        end else begin
            candidate_q <= {candidate_q[10:1], candidate};
        end
    end

    assign toeplitz_refused = flow_admitted_q | (|candidate_q);
    assign toeplitz_write   = early_write & (early_address >= ADDR_TOEPLITZ0)
                            & (early_address <= ADDR_TOEPLITZ3) & ~toeplitz_refused;

    always_comb begin
        if (!known(early_address)) begin
            early_reason = REASON_ADDRESS;
        end else if (early_desc.dir && early_address >= ADDR_TOEPLITZ0
                     && early_address <= ADDR_TOEPLITZ3 && toeplitz_refused) begin
            early_reason = REASON_REFUSED;
        end else begin
            early_reason = REASON_NONE;
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            key_write[i] = early_write & (early_address == ADDR_SIPHASH_KEY0 + 8'(i));
            mss_write[i] = early_write & (early_address == ADDR_MSS_TABLE0 + 8'(i));
        end
    end

    assign length_write = early_write & (early_address == ADDR_EPOCH_LENGTH);
    assign synack_write = early_write & (early_address == ADDR_SYNACK);

    logic [19:0] written_synack;

    // Wide registers take their reset value through the write enable, so that
    // synthesis can gate their clocks.
    always_ff @(posedge clk) begin
        if (!reset_n || (early_write && early_address == ADDR_CONTROL)) begin
            enable <= reset_n & write_data[0];
        end
        if (!reset_n || synack_write) begin
            written_synack <= reset_n ? write_data[19:0] : RESET_SYNACK;
        end
        for (int i = 0; i < 4; i++) begin
            if (!reset_n || (toeplitz_write && early_address == ADDR_TOEPLITZ0 + 8'(i))) begin
                toeplitz[32*i +: 32] <= reset_n ? write_data : RESET_TOEPLITZ[32*i +: 32];
            end
        end
    end

    assign written_scale = written_synack[19:16];

    // --------------------------------------------------------------------------
    // Early answers
    // --------------------------------------------------------------------------
    // Registers written at cycle 1 are also read there, and the answer travels
    // in the data field of the descriptor, because a read at cycle 11 would see
    // the writes of the ten descriptors behind it. STATUS carries all but its
    // flow-admitted bit, which follows the verdicts and joins it at cycle 11.
    function automatic logic early_register(input logic [7:0] address);
        return address == ADDR_CONTROL || address == ADDR_EPOCH_LENGTH
            || (address >= ADDR_MSS_TABLE0 && address <= ADDR_MSS_TABLE3)
            || address == ADDR_SYNACK
            || (address >= ADDR_TOEPLITZ0 && address <= ADDR_TOEPLITZ3)
            || address == ADDR_STATUS || address == ADDR_TIME;
    endfunction

    logic [31:0] early_value;

    always_comb begin
        early_value = '0;
        case (early_address)
            8'h00:   early_value = {31'd0, enable};
            8'h01:   early_value = written_length;
            8'h06:   early_value = written_mss_table[31:0];
            8'h07:   early_value = written_mss_table[63:32];
            8'h08:   early_value = written_mss_table[95:64];
            8'h09:   early_value = written_mss_table[127:96];
            8'h0A:   early_value = {12'd0, written_synack};
            8'h0D:   early_value = toeplitz[31:0];
            8'h0E:   early_value = toeplitz[63:32];
            8'h0F:   early_value = toeplitz[95:64];
            8'h10:   early_value = toeplitz[127:96];
            8'h11:   early_value = {epoch_count, 14'd0, staged, key_valid};
            8'h12:   early_value = now;
            default: early_value = '0;
        endcase
    end

    assign early_answer = early_valid & (early_desc.kind == 2'd1) & early_register(early_address);

    always_comb begin
        if (!early_desc.dir || (early_reason == REASON_REFUSED)) begin
            early_data = early_value;
        end else if (early_address == ADDR_CONTROL) begin
            early_data = {31'd0, write_data[0]};
        end else begin
            early_data = write_data;
        end
    end

    // --------------------------------------------------------------------------
    // Late registers
    // --------------------------------------------------------------------------
    logic [15:0] late_data;

    assign late_data   = {late_desc.mss[11:0], late_desc.wscale};
    assign aging_write = late_write & (late_address == ADDR_AGING);

    always_ff @(posedge clk) begin
        if (!reset_n || (late_write && late_address == ADDR_SYNACK)) begin
            synack_window <= reset_n ? late_data : RESET_SYNACK[15:0];
        end
        if (!reset_n || aging_write) begin
            {tick_bit, age_limit} <= reset_n ? late_data[12:0] : RESET_AGING;
        end
        if (!reset_n || (late_write && late_address == ADDR_TABLE)) begin
            {write_wait, move_limit} <= reset_n ? late_data[7:0] : RESET_TABLE;
        end
    end

    // --------------------------------------------------------------------------
    // Statistics
    // --------------------------------------------------------------------------
    // Counters 0 to 6 follow verdicts SYNACK, ADMIT, DROP, SPLICE, HOLD,
    // INSTALL and PASS, and counter 7 counts events. The verdict steps are
    // registered before they count, which keeps the verdict logic off the
    // incrementers, and the event step comes registered from the event merge.
    logic [6:0]  verdict_step_q;
    logic [7:0]  step;
    logic [31:0] incremented [8];
    logic [31:0] counted [8];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            verdict_step_q <= '0;
        end else begin
            for (int i = 0; i < 7; i++) begin
                verdict_step_q[i] <= result_valid & (result_verdict == 4'((i + 1) % 7));
            end
        end
    end

    assign step = {event_sent, verdict_step_q};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            flow_admitted_q <= 1'b0;
        end else if (admitted) begin
            flow_admitted_q <= 1'b1;
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            incremented[i] = count_q[i] + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (!reset_n || step[i]) begin
                count_q[i] <= reset_n ? incremented[i] : 32'd0;
            end
        end
    end

    // A read sees each verdict count with the step of the cycle before. The
    // event count is read as it stands, which keeps the event merge at the
    // east end off the read path, so it includes an event from the second
    // cycle after its second beat.
    always_comb begin
        for (int i = 0; i < 7; i++) begin
            counted[i] = step[i] ? incremented[i] : count_q[i];
        end
        counted[7] = count_q[7];
    end

    // --------------------------------------------------------------------------
    // Read data
    // --------------------------------------------------------------------------
    // The address is decoded from the late writes' descriptor, a cycle ahead
    // of the read, so that the read's own cycle only selects the value.
    // Registers written at cycle 1 answer with the value that the descriptor
    // carries, and a write to a read-only register answers 0.
    localparam int SOURCES = 12;

    logic [SOURCES-1:0] select;
    logic [SOURCES-1:0] select_q;
    logic [31:0]        source [SOURCES];

    always_comb begin
        select = '0;
        case (late_address)
            8'h00, 8'h01, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A,
            8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h12: select[0] = 1'b1;
            8'h0B:                             select[1] = 1'b1;
            8'h0C:                             select[2] = 1'b1;
            8'h11: begin
                select[0] = 1'b1;
                select[3] = 1'b1;
            end
            default: begin
                for (int i = 0; i < 8; i++) begin
                    select[4+i] = late_address == ADDR_COUNT_SYNACK + 8'(i);
                end
            end
        endcase
        if (late_desc.dir && read_only(late_address)) begin
            select = '0;
        end
    end

    always_ff @(posedge clk) begin
        select_q <= select;
    end

    always_comb begin
        source[0] = {read_desc.checksum[11:0], read_desc.mss, read_desc.wscale};
        source[1] = {19'd0, tick_bit, age_limit};
        source[2] = {24'd0, write_wait, move_limit};
        source[3] = {29'd0, flow_admitted_q, 2'd0};
        for (int i = 0; i < 8; i++) begin
            source[4+i] = counted[i];
        end
    end

    always_comb begin
        read_data = '0;
        for (int i = 0; i < SOURCES; i++) begin
            read_data = read_data | ({32{select_q[i]}} & source[i]);
        end
    end

endmodule
