// ----------------------------------------------------------------------------
// spe_config.sv: configuration decoder, registers and statistics
// ----------------------------------------------------------------------------

// Registers that a descriptor reads at classification are written at cycle 1,
// the others at cycle 11, so that a write acts on every descriptor accepted
// after it and on none before. Each register is read in the cycle in which it
// is written. Statistics count at cycle 12 from the verdict of cycle 11, so a
// read counts exactly the descriptors accepted before it.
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
    output logic [31:0]  write_data,
    output logic         early_answer,
    output logic [31:0]  early_data,

    // Late writes, cycle 11
    input  logic         late_valid,
    input  descriptor_t  late_desc,
    output logic         aging_write,

    // Reads, cycle 11
    input  descriptor_t  read_desc,
    output logic [31:0]  read_data,

    // Statistics, cycle 12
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
    output logic [3:0]   synack_scale,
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
    logic [7:0]  read_address;
    logic        read_write;

    assign early_address = early_desc.src_ip[19:12];
    assign early_write   = early_valid & (early_desc.kind == 2'd1) & early_desc.dir;
    assign write_data    = {early_desc.checksum[11:0], early_desc.mss, early_desc.wscale};
    assign late_address  = late_desc.src_ip[19:12];
    assign late_write    = late_valid & (late_desc.kind == 2'd1) & late_desc.dir;
    assign read_address  = read_desc.src_ip[19:12];
    assign read_write    = read_desc.dir;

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

    // Wide registers take their reset value through the write enable, so that
    // synthesis can gate their clocks.
    always_ff @(posedge clk) begin
        if (!reset_n || (early_write && early_address == ADDR_CONTROL)) begin
            enable <= reset_n & write_data[0];
        end
        for (int i = 0; i < 4; i++) begin
            if (!reset_n || (toeplitz_write && early_address == ADDR_TOEPLITZ0 + 8'(i))) begin
                toeplitz[32*i +: 32] <= reset_n ? write_data : RESET_TOEPLITZ[32*i +: 32];
            end
        end
    end

    // --------------------------------------------------------------------------
    // Early answers
    // --------------------------------------------------------------------------
    // Registers written at cycle 1 are also read there, and the answer travels
    // in the data field of the descriptor, because a read at cycle 11 would see
    // the writes of the ten descriptors behind it.
    function automatic logic early_register(input logic [7:0] address);
        return address == ADDR_CONTROL || address == ADDR_EPOCH_LENGTH
            || (address >= ADDR_MSS_TABLE0 && address <= ADDR_MSS_TABLE3)
            || (address >= ADDR_TOEPLITZ0 && address <= ADDR_TOEPLITZ3);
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
            8'h0D:   early_value = toeplitz[31:0];
            8'h0E:   early_value = toeplitz[63:32];
            8'h0F:   early_value = toeplitz[95:64];
            8'h10:   early_value = toeplitz[127:96];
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
    logic [31:0] late_data;

    assign late_data   = {late_desc.checksum[11:0], late_desc.mss, late_desc.wscale};
    assign aging_write = late_write & (late_address == ADDR_AGING);

    always_ff @(posedge clk) begin
        if (!reset_n || (late_write && late_address == ADDR_SYNACK)) begin
            {synack_scale, synack_window} <= reset_n ? late_data[19:0] : RESET_SYNACK;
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
    // INSTALL and PASS, and counter 7 counts events.
    logic [7:0] count_step;

    always_comb begin
        for (int i = 0; i < 7; i++) begin
            count_step[i] = result_valid & (result_verdict == 4'((i + 1) % 7));
        end
        count_step[7] = event_sent;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            flow_admitted_q <= 1'b0;
        end else if (admitted) begin
            flow_admitted_q <= 1'b1;
        end
        for (int i = 0; i < 8; i++) begin
            if (!reset_n || count_step[i]) begin
                count_q[i] <= reset_n ? count_q[i] + 32'd1 : 32'd0;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Read data
    // --------------------------------------------------------------------------
    logic [31:0] value;

    logic [31:0] carried;

    assign carried = {read_desc.checksum[11:0], read_desc.mss, read_desc.wscale};

    always_comb begin
        value = '0;
        case (read_address)
            8'h00:   value = carried;
            8'h01:   value = carried;
            8'h06:   value = carried;
            8'h07:   value = carried;
            8'h08:   value = carried;
            8'h09:   value = carried;
            8'h0A:   value = {12'd0, synack_scale, synack_window};
            8'h0B:   value = {19'd0, tick_bit, age_limit};
            8'h0C:   value = {24'd0, write_wait, move_limit};
            8'h0D:   value = carried;
            8'h0E:   value = carried;
            8'h0F:   value = carried;
            8'h10:   value = carried;
            8'h11:   value = {epoch_count, 13'd0, flow_admitted_q, staged, key_valid};
            8'h12:   value = now;
            8'h20:   value = count_q[0];
            8'h21:   value = count_q[1];
            8'h22:   value = count_q[2];
            8'h23:   value = count_q[3];
            8'h24:   value = count_q[4];
            8'h25:   value = count_q[5];
            8'h26:   value = count_q[6];
            8'h27:   value = count_q[7];
            default: value = '0;
        endcase
    end

    // A write to a read-only register answers 0
    assign read_data = (read_write && read_only(read_address)) ? 32'd0 : value;

endmodule
