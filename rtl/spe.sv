// ----------------------------------------------------------------------------
// spe.sv: SYN-proxy engine top level
// ----------------------------------------------------------------------------

// Each unit instance carries keep_hierarchy, so that synthesis maps it on its
// own and the longest paths of one unit do not set the length of another's.
module spe
    import spe_pkg::*;
#(
    parameter int SLICES = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              tb_clk,
    input  logic              tb_rst_n,

    input  logic              din_valid,
    output logic              din_ready,
    input  logic [223:0]      din_data,

    output logic              dout_valid,
    input  logic              dout_ready,
    output logic [239:0]      dout_data,

    output logic              evt_valid,
    input  logic              evt_ready,
    output logic [127:0]      evt_data,

    input  logic              scan_en,
    input  logic [2*SLICES:0] scan_in,
    output logic [2*SLICES:0] scan_out
);

    // The intake counts each transfer on dout_* a cycle late, so the output
    // buffer gets one entry more than the descriptors in flight need.
    localparam int BUFFER_DEPTH = 15;

    // --------------------------------------------------------------------------
    // Declarations
    // --------------------------------------------------------------------------
    // Resets
    logic                     reset_root_n;
    logic [SLICES+2:0]        reset_n;
    logic                     reset_west_n;
    logic                     reset_centre_n;
    logic                     reset_east_n;

    // Timebase and time
    logic [31:0]              tb_gray;
    logic                     tb_in_reset;
    logic [31:0]              now;
    logic                     now_valid;
    logic                     tick;
    logic [7:0]               tick_count;

    // Intake and classification, cycles 0 and 1
    logic                     accepted;
    logic                     gate_accepted;
    logic [223:0]             accepted_data;
    descriptor_t              accepted_desc;
    class_t                   accepted_cls;
    logic                     needs_cookie;
    stage_t                   accepted_stage;
    logic [31:0]              index_hash;

    // Configuration
    logic [3:0]               config_reason;
    logic [3:0]               key_write;
    logic [3:0]               mss_write;
    logic                     length_write;
    logic                     synack_write;
    logic [31:0]              write_data;
    logic [3:0]               written_scale;
    logic                     early_answer;
    logic [31:0]              early_data;
    logic                     aging_write;
    logic [31:0]              read_data;
    logic                     enable;
    logic [127:0]             toeplitz;
    logic [15:0]              synack_window;
    logic [7:0]               age_limit;
    logic [4:0]               tick_bit;
    logic [3:0]               move_limit;
    logic [3:0]               write_wait;

    // Epochs and cookies
    logic [15:0]              epoch_count;
    logic [127:0]             key;
    logic                     key_valid;
    logic [127:0]             previous_key;
    logic                     previous_key_valid;
    logic [127:0]             mss_table;
    logic [127:0]             previous_mss_table;
    logic [3:0]               proxy_scale;
    logic [3:0]               previous_proxy_scale;
    logic [127:0]             written_mss_table;
    logic [31:0]              written_length;
    logic                     staged;
    logic [3:0]               check_reason;
    logic [15:0]              mss_value;
    logic [3:0]               proxy_ws;
    logic [7:0]               cookie_top;
    logic                     cookie_busy;
    logic [23:0]              cookie_hash;

    // Delay line, cycles 1 to 8
    logic [7:0]               delay_valid;
    stage_t [7:0]             delay_stage;

    // Steering and responses
    logic [SLICES-1:0]        insert_wake;
    found_t                   found;
    logic [31:0]              found_offset;
    logic [3:0]               found_ws_proxy;
    logic [3:0]               found_ws_server;
    logic [2:0]               found_ws_client;
    logic                     slices_room;
    logic                     slices_idle;

    // Rewrite and verdict, cycles 9 to 12
    logic                     rewrite_busy;
    logic                     checked_valid;
    stage_t                   checked_stage;
    found_t                   checked_found;
    logic                     verdict_valid;
    stage_t                   verdict_stage;
    found_t                   verdict_found;
    logic [95:0]              verdict_key;
    logic [31:0]              verdict_cookie;
    logic                     result_valid;
    logic [239:0]             result_data;
    logic [3:0]               result_verdict;
    logic                     admitted;
    logic                     sent;
    logic                     event_sent;

    // Root gates
    logic                     delay_clk;
    logic                     cookie_clk;

    // Slice ports
    logic [SLICES-1:0]        wake;
    logic [SLICES-1:0]        req_valid;
    logic [1:0]               req_op;
    logic [95:0]              req_key;
    logic [7:0]               req_row_a;
    logic [7:0]               req_row_b;
    logic [31:0]              req_seq;
    logic [3:0]               req_ws;
    logic                     req_tick;
    logic [7:0]               req_age_now;
    logic [7:0]               req_age_limit;
    logic [3:0]               req_move_limit;
    logic [3:0]               req_write_wait;
    logic [SLICES-1:0]        ins_valid;
    logic [95:0]              ins_key;
    logic [7:0]               ins_row_a;
    logic [7:0]               ins_row_b;
    logic [31:0]              ins_cookie;
    logic [3:0]               ins_ws;
    logic [2:0]               ins_ws_client;
    logic [SLICES-1:0]        rsp_valid;
    logic [SLICES-1:0]        rsp_hit;
    logic [SLICES-1:0][1:0]   rsp_state;
    logic [SLICES-1:0][1:0]   rsp_bank;
    logic [SLICES-1:0][31:0]  rsp_offset;
    logic [SLICES-1:0][3:0]   rsp_ws_proxy;
    logic [SLICES-1:0][3:0]   rsp_ws_server;
    logic [SLICES-1:0][2:0]   rsp_ws_client;
    logic [SLICES-1:0]        rsp_room;
    logic [SLICES-1:0]        rsp_idle;
    logic [SLICES-1:0]        sev_valid;
    logic [SLICES-1:0]        sev_ready;
    logic [SLICES-1:0][127:0] sev_data;

    // --------------------------------------------------------------------------
    // Resets and time
    // --------------------------------------------------------------------------
    // Leaves 0 to 2 serve the west, centre and east of the spine, leaf 3 + s
    // serves slice s. The handshake registers at the ports take the root, so
    // that they are low one edge before the logic behind them takes the reset.
    (* keep_hierarchy *)
    spe_reset #(
        .LEAVES (SLICES + 3)
    ) u_reset (
        .clk         (clk),
        .reset_n_pin (rst_n),
        .root_n      (reset_root_n),
        .reset_n     (reset_n)
    );

    assign reset_west_n   = reset_n[0];
    assign reset_centre_n = reset_n[1];
    assign reset_east_n   = reset_n[2];

    (* keep_hierarchy *)
    spe_timebase u_timebase (
        .tb_clk   (tb_clk),
        .tb_rst_n (tb_rst_n),
        .gray     (tb_gray),
        .in_reset (tb_in_reset)
    );

    (* keep_hierarchy *)
    spe_time u_time (
        .clk            (clk),
        .reset_n        (reset_west_n),
        .tb_gray        (tb_gray),
        .tb_in_reset    (tb_in_reset),
        .tick_bit       (tick_bit),
        .tick_bit_write (aging_write),
        .now            (now),
        .now_valid      (now_valid),
        .tick           (tick),
        .tick_count     (tick_count)
    );

    // --------------------------------------------------------------------------
    // Root clock gates
    // --------------------------------------------------------------------------
    // The gates' enables take the acceptance flag from a copy of the intake's
    // register that drives them alone (spe_accept_copy).
    (* keep_hierarchy *)
    spe_accept_copy u_accept_copy (
        .clk       (clk),
        .reset_n   (reset_west_n),
        .din_valid (din_valid),
        .din_ready (din_ready),
        .accepted  (gate_accepted)
    );

    spe_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (gate_accepted | (|delay_valid) | rewrite_busy),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    spe_clock_gate u_cookie_gate (
        .clk         (clk),
        .enable      (gate_accepted | cookie_busy),
        .test_enable (scan_en),
        .gated_clk   (cookie_clk)
    );

    // --------------------------------------------------------------------------
    // Intake, cycles 0 and 1
    // --------------------------------------------------------------------------
    (* keep_hierarchy *)
    spe_intake #(
        .BUFFER_DEPTH (BUFFER_DEPTH)
    ) u_intake (
        .clk           (clk),
        .reset_n       (reset_west_n),
        .stop_n        (reset_root_n),
        .din_valid     (din_valid),
        .din_ready     (din_ready),
        .din_data      (din_data),
        .sent          (sent),
        .slices_room   (slices_room),
        .slices_idle   (slices_idle),
        .accepted      (accepted),
        .accepted_data (accepted_data)
    );

    assign accepted_desc = descriptor_t'(accepted_data);

    (* keep_hierarchy *)
    spe_classify u_classify (
        .valid         (accepted),
        .desc          (accepted_desc),
        .enable        (enable),
        .key_valid     (key_valid),
        .cookie_reason (check_reason),
        .config_reason (config_reason),
        .cls           (accepted_cls),
        .needs_cookie  (needs_cookie)
    );

    (* keep_hierarchy *)
    spe_config u_config (
        .clk               (clk),
        .reset_n           (reset_west_n),
        .early_valid       (accepted),
        .early_desc        (accepted_desc),
        .candidate         (accepted & accepted_cls.cookie_check & (accepted_cls.reason == REASON_NONE)),
        .early_reason      (config_reason),
        .key_write         (key_write),
        .mss_write         (mss_write),
        .length_write      (length_write),
        .synack_write      (synack_write),
        .write_data        (write_data),
        .written_scale     (written_scale),
        .early_answer      (early_answer),
        .early_data        (early_data),
        .late_valid        (checked_valid),
        .late_desc         (checked_stage.desc),
        .aging_write       (aging_write),
        .read_desc         (verdict_stage.desc),
        .read_data         (read_data),
        .result_valid      (result_valid),
        .result_verdict    (result_verdict),
        .admitted          (admitted),
        .event_sent        (event_sent),
        .epoch_count       (epoch_count),
        .key_valid         (key_valid),
        .staged            (staged),
        .written_mss_table (written_mss_table),
        .written_length    (written_length),
        .now               (now),
        .enable            (enable),
        .toeplitz          (toeplitz),
        .synack_window     (synack_window),
        .age_limit         (age_limit),
        .tick_bit          (tick_bit),
        .move_limit        (move_limit),
        .write_wait        (write_wait)
    );

    (* keep_hierarchy *)
    spe_epoch u_epoch (
        .clk                  (clk),
        .reset_n              (reset_west_n),
        .now                  (now),
        .now_valid            (now_valid),
        .key_write            (key_write),
        .mss_write            (mss_write),
        .length_write         (length_write),
        .synack_write         (synack_write),
        .write_data           (write_data),
        .written_scale        (written_scale),
        .epoch_count          (epoch_count),
        .key                  (key),
        .key_valid            (key_valid),
        .previous_key         (previous_key),
        .previous_key_valid   (previous_key_valid),
        .mss_table            (mss_table),
        .previous_mss_table   (previous_mss_table),
        .proxy_scale          (proxy_scale),
        .previous_proxy_scale (previous_proxy_scale),
        .written_mss_table    (written_mss_table),
        .written_length       (written_length),
        .staged               (staged)
    );

    // --------------------------------------------------------------------------
    // Cookie unit, cycles 1 to 11
    // --------------------------------------------------------------------------
    (* keep_hierarchy *)
    spe_cookie u_cookie (
        .clk                  (clk),
        .gated_clk            (cookie_clk),
        .reset_n              (reset_centre_n),
        .start                (needs_cookie),
        .desc                 (accepted_desc),
        .epoch_count          (epoch_count),
        .key                  (key),
        .key_valid            (key_valid),
        .previous_key         (previous_key),
        .previous_key_valid   (previous_key_valid),
        .mss_table            (mss_table),
        .previous_mss_table   (previous_mss_table),
        .proxy_scale          (proxy_scale),
        .previous_proxy_scale (previous_proxy_scale),
        .first_desc           (delay_stage[0].desc),
        .second_desc          (delay_stage[1].desc),
        .second_top           (delay_stage[1].cookie_top),
        .fourth_desc          (delay_stage[3].desc),
        .fourth_top           (delay_stage[3].cookie_top),
        .check_reason         (check_reason),
        .mss_value            (mss_value),
        .proxy_ws             (proxy_ws),
        .cookie_top           (cookie_top),
        .busy                 (cookie_busy),
        .hash                 (cookie_hash)
    );

    // --------------------------------------------------------------------------
    // Delay line, cycles 1 to 8
    // --------------------------------------------------------------------------
    always_comb begin
        accepted_stage            = '0;
        accepted_stage.cls        = accepted_cls;
        accepted_stage.hash       = index_hash;
        accepted_stage.mss_value  = mss_value;
        accepted_stage.proxy_ws   = proxy_ws;
        accepted_stage.cookie_top = cookie_top;
        accepted_stage.desc       = accepted_desc;
        if (early_answer) begin
            {accepted_stage.desc.checksum[11:0], accepted_stage.desc.mss, accepted_stage.desc.wscale} = early_data;
        end
    end

    (* keep_hierarchy *)
    spe_delay #(
        .WIDTH ($bits(stage_t)),
        .DEPTH (8)
    ) u_delay (
        .clk       (clk),
        .gated_clk (delay_clk),
        .reset_n   (reset_centre_n),
        .valid_in  (accepted),
        .data_in   (accepted_stage),
        .valid     (delay_valid),
        .data      (delay_stage)
    );

    // --------------------------------------------------------------------------
    // Index hash and steering, cycles 1 to 3 and 8
    // --------------------------------------------------------------------------
    (* keep_hierarchy *)
    spe_steer #(
        .SLICES (SLICES)
    ) u_steer (
        .clk             (clk),
        .reset_n         (reset_centre_n),
        .hash_desc       (accepted_desc),
        .toeplitz        (toeplitz),
        .hash            (index_hash),
        .select_valid    (delay_valid[0]),
        .select_cls      (delay_stage[0].cls),
        .select_hash     (delay_stage[0].hash),
        .insert_wake     (insert_wake),
        .wake            (wake),
        .request_desc    (delay_stage[1].desc),
        .request_hash    (delay_stage[1].hash),
        .req_valid       (req_valid),
        .req_op          (req_op),
        .req_key         (req_key),
        .req_row_a       (req_row_a),
        .req_row_b       (req_row_b),
        .req_seq         (req_seq),
        .req_ws          (req_ws),
        .rsp_valid       (rsp_valid),
        .rsp_hit         (rsp_hit),
        .rsp_state       (rsp_state),
        .rsp_bank        (rsp_bank),
        .rsp_offset      (rsp_offset),
        .rsp_ws_proxy    (rsp_ws_proxy),
        .rsp_ws_server   (rsp_ws_server),
        .rsp_ws_client   (rsp_ws_client),
        .rsp_room        (rsp_room),
        .rsp_idle        (rsp_idle),
        .found           (found),
        .found_offset    (found_offset),
        .found_ws_proxy  (found_ws_proxy),
        .found_ws_server (found_ws_server),
        .found_ws_client (found_ws_client),
        .slices_room     (slices_room),
        .slices_idle     (slices_idle)
    );

    (* keep_hierarchy *)
    spe_fanout u_fanout (
        .clk            (clk),
        .reset_n        (reset_centre_n),
        .tick           (tick),
        .tick_count     (tick_count),
        .age_limit      (age_limit),
        .move_limit     (move_limit),
        .write_wait     (write_wait),
        .req_tick       (req_tick),
        .req_age_now    (req_age_now),
        .req_age_limit  (req_age_limit),
        .req_move_limit (req_move_limit),
        .req_write_wait (req_write_wait)
    );

    // --------------------------------------------------------------------------
    // Rewrite and verdict, cycles 9 to 12
    // --------------------------------------------------------------------------
    (* keep_hierarchy *)
    spe_rewrite u_rewrite (
        .clk             (clk),
        .gated_clk       (delay_clk),
        .reset_n         (reset_east_n),
        .found_valid     (delay_valid[7]),
        .found_stage     (delay_stage[7]),
        .found           (found),
        .found_offset    (found_offset),
        .found_ws_proxy  (found_ws_proxy),
        .found_ws_server (found_ws_server),
        .found_ws_client (found_ws_client),
        .synack_window   (synack_window),
        .busy            (rewrite_busy),
        .checked_valid   (checked_valid),
        .checked_stage   (checked_stage),
        .checked_found   (checked_found),
        .verdict_valid   (verdict_valid),
        .verdict_stage   (verdict_stage),
        .verdict_found   (verdict_found),
        .verdict_key     (verdict_key),
        .verdict_cookie  (verdict_cookie)
    );

    (* keep_hierarchy *)
    spe_verdict #(
        .SLICES (SLICES)
    ) u_verdict (
        .clk            (clk),
        .reset_n        (reset_east_n),
        .checked_valid  (checked_valid),
        .checked_stage  (checked_stage),
        .checked_found  (checked_found),
        .insert_wake    (insert_wake),
        .valid          (verdict_valid),
        .stage          (verdict_stage),
        .found          (verdict_found),
        .key            (verdict_key),
        .cookie         (verdict_cookie),
        .hash           (cookie_hash),
        .read_data      (read_data),
        .result_valid   (result_valid),
        .result_data    (result_data),
        .result_verdict (result_verdict),
        .admitted       (admitted),
        .ins_valid      (ins_valid),
        .ins_key        (ins_key),
        .ins_row_a      (ins_row_a),
        .ins_row_b      (ins_row_b),
        .ins_cookie     (ins_cookie),
        .ins_ws         (ins_ws),
        .ins_ws_client  (ins_ws_client)
    );

    (* keep_hierarchy *)
    spe_outbuf #(
        .DEPTH (BUFFER_DEPTH)
    ) u_outbuf (
        .clk         (clk),
        .reset_n     (reset_east_n),
        .stop_n      (reset_root_n),
        .write_valid (result_valid),
        .write_data  (result_data),
        .dout_valid  (dout_valid),
        .dout_ready  (dout_ready),
        .dout_data   (dout_data),
        .sent        (sent)
    );

    // --------------------------------------------------------------------------
    // Events
    // --------------------------------------------------------------------------
    (* keep_hierarchy *)
    spe_events #(
        .SLICES (SLICES)
    ) u_events (
        .clk        (clk),
        .reset_n    (reset_east_n),
        .stop_n     (reset_root_n),
        .sev_valid  (sev_valid),
        .sev_ready  (sev_ready),
        .sev_data   (sev_data),
        .evt_valid  (evt_valid),
        .evt_ready  (evt_ready),
        .evt_data   (evt_data),
        .event_sent (event_sent)
    );

    // --------------------------------------------------------------------------
    // Slices
    // --------------------------------------------------------------------------
    // The top's own scan chain is stitched in the netlist.
    assign scan_out[0] = 1'b0;

    for (genvar s = 0; s < SLICES; s++) begin : slices
        spe_slice u_slice (
            .clk            (clk),
            .rst_n          (reset_n[3+s]),
            .scan_en        (scan_en),
            .scan_in        (scan_in[1+2*s +: 2]),
            .scan_out       (scan_out[1+2*s +: 2]),
            .wake           (wake[s]),
            .req_valid      (req_valid[s]),
            .req_op         (req_op),
            .req_key        (req_key),
            .req_row_a      (req_row_a),
            .req_row_b      (req_row_b),
            .req_seq        (req_seq),
            .req_ws         (req_ws),
            .req_tick       (req_tick),
            .req_age_now    (req_age_now),
            .req_age_limit  (req_age_limit),
            .req_move_limit (req_move_limit),
            .req_write_wait (req_write_wait),
            .ins_valid      (ins_valid[s]),
            .ins_key        (ins_key),
            .ins_row_a      (ins_row_a),
            .ins_row_b      (ins_row_b),
            .ins_cookie     (ins_cookie),
            .ins_ws         (ins_ws),
            .ins_ws_client  (ins_ws_client),
            .rsp_valid      (rsp_valid[s]),
            .rsp_hit        (rsp_hit[s]),
            .rsp_state      (rsp_state[s]),
            .rsp_bank       (rsp_bank[s]),
            .rsp_offset     (rsp_offset[s]),
            .rsp_ws_proxy   (rsp_ws_proxy[s]),
            .rsp_ws_server  (rsp_ws_server[s]),
            .rsp_ws_client  (rsp_ws_client[s]),
            .rsp_room       (rsp_room[s]),
            .rsp_idle       (rsp_idle[s]),
            .sev_valid      (sev_valid[s]),
            .sev_ready      (sev_ready[s]),
            .sev_data       (sev_data[s])
        );
    end

endmodule
