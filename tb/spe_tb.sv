// ----------------------------------------------------------------------------
// spe_tb.sv: self-checking top-level testbench of the SYN-proxy engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module spe_tb;

  import spe_tb_pkg::*;
  import spe_tb_model_pkg::*;
  import spe_tb_traffic_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int GRACE_CYCLES   = 8;
  localparam int CLEAR_CYCLES   = 240;
  localparam int READY_TIMEOUT  = 1200;
  localparam int STALL_TIMEOUT  = 3000;
  localparam int ERROR_LIMIT    = 5;
  localparam int CORE_RESET_MIN  = 16;
  localparam int TB_RESET_MIN    = 8;
  localparam int JOINT_RESET_MIN = 67;
  localparam int RATE_WINDOW     = 1000;

  // din_ready, dout_valid and evt_valid fall at the fourth clock edge after
  // rst_n falls, one edge before the logic behind them takes the reset, so no
  // transfer takes place from the fifth edge on. The first edge after the
  // fall is edge 1.
  localparam int RESET_QUIET_EDGE = 5;

  string  test;
  int     seed;
  real    period_ns;
  longint watchdog_cycles = 30000;
  int     error_limit = ERROR_LIMIT;
  bit     trace = 1'b0;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================

  logic         clk;
  logic         tb_clk;
  logic         rst_n = 1'b0;
  logic         tb_rst_n = 1'b0;
  logic         din_valid = 1'b0;
  logic         din_ready;
  logic [223:0] din_data = '0;
  logic         dout_valid;
  logic         dout_ready = 1'b0;
  logic [239:0] dout_data;
  logic         evt_valid;
  logic         evt_ready = 1'b0;
  logic [127:0] evt_data;
  logic [2 * SLICES:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The timebase runs at 8 ns with a fractional phase against the core clock
  initial begin
    tb_clk = 1'b0;
    #(3.37);
    forever #(4.0) tb_clk = ~tb_clk;
  end

  // A build with SPE_TB_SLICES sets the design's slice count; the sign-off
  // build keeps its default.
`ifdef SPE_TB_SLICES
  spe #(.SLICES(SLICES)) dut (
`else
  spe dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .tb_clk     (tb_clk),
    .tb_rst_n   (tb_rst_n),
    .din_valid  (din_valid),
    .din_ready  (din_ready),
    .din_data   (din_data),
    .dout_valid (dout_valid),
    .dout_ready (dout_ready),
    .dout_data  (dout_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  spe_model   model;
  spe_traffic traffic;
  rng         dice;

  longint cycle = 0;
  int     tb_count = 0;
  int     core_now = 0;
  int     now_slack = 0;
  longint tb_reset_cycle = 0;

  // Reset tracking: 0 running, 1 reset not yet acted, 2 in reset, 3 bank clear
  int     rst_state = 1;
  int     rst_grace = 0;
  longint rst_release_cycle = 0;
  bit     judge = 1'b0;

  // Streams
  stimulus_t   offers [$];
  accepted_t   inflight [$];
  bit          din_taken = 1'b0;
  bit          traffic_on = 1'b0;
  int          offer_percent = 100;
  int          dout_percent = 100;
  int          evt_percent = 100;
  bit          evt_stop_after_first = 1'b0;
  bit          evt_stopped = 1'b0;
  bit          offer_in_reset = 1'b0;
  bit          miss_feed = 1'b0;
  result_t     results_by_tag [int];
  longint      accepted_at [int];
  int          next_tag = 0;

  typedef struct {
    bit [127:0] b0;
    bit [127:0] b1;
    longint     cycle;
    int         now;
  } received_event_t;

  received_event_t   received [$];
  bit          beat_open = 1'b0;
  bit [127:0]  beat_first = '0;
  int          events_started = 0;
  int          events_done = 0;

  // Previous-cycle samples for the output rules
  bit          dout_stall_q = 1'b0;
  bit [239:0]  dout_data_q = '0;
  bit          evt_stall_q = 1'b0;
  bit [127:0]  evt_data_q = '0;

  // Figures
  longint accepted_total = 0;
  longint results_total = 0;
  longint events_total = 0;
  int     latency_max = 0;
  int     latency_min = 1000;
  longint last_output_cycle = 0;
  longint last_event_cycle = 0;
  bit     idle_watch = 1'b0;

  // Idle-cycle request: the tagged descriptor whose write starts the wait,
  // the cycles after its acceptance before which din_ready must stay high
  // (0 for no lower bound) and by which it must have fallen
  int     idle_request_tag = 0;
  int     idle_request_earliest = 0;
  int     idle_request_bound = 0;
  longint idle_request_from = 0;
  longint idle_request_due = 0;
  int     idle_request_shortest = 0;
  int     idle_request_longest = 0;

  // Sweep watch: no expiry may leave while it is set
  bit     expiry_barred = 1'b0;
  int     event_kinds [8] = '{default: 0};

  // Acceptances in each window of a measured stretch
  bit     rate_on = 1'b0;
  longint rate_from = 0;
  int     rate_counts [$];
  int     rate_starved = 0;
  int     rate_lookups = 0;
  int     rate_accepted = 0;
  int     rate_stall = 0;
  int     rate_longest_stall = 0;

  // Transfers after rst_n fell: the latest edge of each port, over every reset
  int     entry_last_transfer = 0;
  int     entry_last_result = 0;
  int     entry_transfers = 0;

  // ==========================================================================
  // Timebase and the core's time as the bench sees them
  // ==========================================================================

  // The timebase counts once its reset has passed the two-flop synchronizer
  // and the three stages of the reset tree, from the sixth timebase edge
  // after tb_rst_n rises, and stops from the fifth after it falls. The core's
  // time stands still for as long.
  bit [4:0] tb_rst_sync = '0;

  always @(posedge tb_clk) begin
    if (!tb_rst_sync[4])
      tb_count = 0;
    else begin
      tb_count++;
      core_now++;
    end
    tb_rst_sync = {tb_rst_sync[3:0], tb_rst_n};
  end

  // ==========================================================================
  // Checks on the output registers
  // ==========================================================================

  realtime last_edge = 0.0;

  always @(posedge clk)
    last_edge = $realtime;

  always @(din_ready or dout_valid or evt_valid)
    if (judge && $realtime != last_edge)
      model.error($sformatf("handshake output changed at %0t, away from a clock edge", $realtime));

  // ==========================================================================
  // Driver, on the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    // An offer stays until it is taken
    if (rst_state == 1 && !offer_in_reset)
      din_valid <= 1'b0;
    else if (!din_valid || din_taken) begin
      if ((rst_state == 0 || rst_state == 1) && offers.size() == 0 && traffic_on && dice.chance(offer_percent)) begin
        traffic.now = core_now;
        traffic.cycle = cycle;
        offers.push_back(traffic.next());
      end
      if (rst_state == 0 && offers.size() == 0 && miss_feed)
        offers.push_back(traffic.server_data(traffic.fresh_key(), dice.next32(), dice.next32()));
      if (offers.size() > 0 && (rst_state != 0 || traffic_on || dice.chance(offer_percent))) begin
        din_valid <= 1'b1;
        din_data <= offers[0].desc;
      end else begin
        din_valid <= 1'b0;
        din_data <= {7{dice.next32()}};
      end
    end
    din_taken = 1'b0;

    if (rst_state == 2 || rst_state == 3)
      dout_ready <= 1'b1;
    else
      dout_ready <= dice.chance(dout_percent);

    if (evt_stop_after_first && evt_stopped)
      evt_ready <= 1'b0;
    else if (rst_state == 2 || rst_state == 3)
      evt_ready <= 1'b1;
    else
      evt_ready <= dice.chance(evt_percent);
  end

  // ==========================================================================
  // Monitor, on the rising edge
  // ==========================================================================

  function automatic void flush_core();
    while (received.size() > 0) begin
      received_event_t ev;
      ev = received.pop_front();
      model.apply_event(ev.b0, ev.b1, ev.now);
    end
    if (beat_open)
      $display("BENCH INFO cycle %0d: core reset after the first beat of an event", cycle);
    inflight.delete();
    offers.delete();
    din_taken = 1'b1;
    beat_open = 1'b0;
    events_started = 0;
    events_done = 0;
    dout_stall_q = 1'b0;
    evt_stall_q = 1'b0;
    traffic.reset();
  endfunction

  function automatic void apply_events();
    while (received.size() > 0 && (inflight.size() == 0 || inflight[0].cycle >= received[0].cycle)) begin
      received_event_t ev;
      ev = received.pop_front();
      model.cycle = cycle;
      model.apply_event(ev.b0, ev.b1, ev.now);
    end
  endfunction

  function automatic void finish_run(string why);
    $display("BENCH INFO test %s seed %0d: %0d cycles, %0d accepted, %0d results, %0d events",
             test, seed, cycle, accepted_total, results_total, events_total);
    $display("BENCH INFO verdicts PASS %0d SYNACK %0d ADMIT %0d DROP %0d SPLICE %0d HOLD %0d INSTALL %0d CONFIG %0d",
             model.verdicts[0], model.verdicts[1], model.verdicts[2], model.verdicts[3], model.verdicts[4],
             model.verdicts[5], model.verdicts[6], model.verdicts[7]);
    $display("BENCH INFO reasons 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d; events fail %0d evict %0d expiry %0d",
             model.reasons[1], model.reasons[2], model.reasons[3], model.reasons[4], model.reasons[5],
             model.reasons[6], model.reasons[7], event_kinds[1], event_kinds[2], event_kinds[3]);
    if ($test$plusargs("verbose"))
      $display("BENCH INFO generator: %0d with cookies, %0d admitted, %0d open, now %0d", traffic.cookie_known.size(),
               traffic.admitted.size(), traffic.open_flows.size(), core_now);
    if ($test$plusargs("verbose"))
      foreach (traffic.sent[k])
        $display("BENCH INFO generated %s %0d", k, traffic.sent[k]);
    if (why != "")
      model.error(why);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    cycle++;
    model.cycle = cycle;
    model.tolerance = 3 + now_slack;

    // Reset tracking
    case (rst_state)
      1: begin
        rst_grace++;
        if (!rst_n && rst_grace >= GRACE_CYCLES) begin
          flush_core();
          offers.push_back(traffic.config_read(A_TIME));
          judge = 1'b1;
          rst_state = 2;
        end
      end
      2: begin
        if (rst_n) begin
          rst_state = 3;
          rst_release_cycle = cycle;

          // With the timebase in reset too, the core restarts from the count it last saw or from zero
          if (!tb_rst_n || tb_rst_sync != '1) begin
            model.reset((tb_count < core_now) ? tb_count : core_now, core_now + 48);
            model.time_loose = 1'b1;
          end else
            model.reset(tb_count, tb_count + 48);
          core_now = tb_count;
        end
      end
      3: begin
        if (din_ready) begin
          if (cycle - rst_release_cycle < CLEAR_CYCLES)
            model.error($sformatf("din_ready high %0d cycles after the core reset, before the bank clear",
                                  cycle - rst_release_cycle));
          rst_state = 0;
        end else if (cycle - rst_release_cycle > READY_TIMEOUT)
          model.error("din_ready stays low after the core reset");
      end
      default: ;
    endcase
    in_reset = rst_state == 2 || rst_state == 3;

    // From a fixed edge after rst_n falls, no port may transfer: the logic
    // behind it takes the reset there, and a descriptor taken would never
    // be answered. Descriptors taken before that edge are discarded.
    if (rst_state == 1 && judge) begin
      if (din_valid && din_ready) begin
        entry_transfers++;
        if (rst_grace > entry_last_transfer)
          entry_last_transfer = rst_grace;
      end
      if (dout_valid && rst_grace > entry_last_result)
        entry_last_result = rst_grace;
      if (rst_grace >= RESET_QUIET_EDGE) begin
        if (din_valid && din_ready)
          model.error($sformatf("descriptor transferred at edge %0d after rst_n fell, where din_ready must be low at edge %0d and later: it is never answered",
                                rst_grace, RESET_QUIET_EDGE));
        else if (din_ready)
          model.error($sformatf("din_ready high at edge %0d after rst_n fell, low at edge %0d and later", rst_grace,
                                RESET_QUIET_EDGE));
        if (dout_valid)
          model.error($sformatf("dout_valid high at edge %0d after rst_n fell, low at edge %0d and later", rst_grace,
                                RESET_QUIET_EDGE));
        if (evt_valid)
          model.error($sformatf("evt_valid high at edge %0d after rst_n fell, low at edge %0d and later", rst_grace,
                                RESET_QUIET_EDGE));
      end
    end

    if (rst_state != 1 || judge) begin

      // Nothing moves while the logic behind a port is in reset
      if (in_reset) begin
        if (din_ready && rst_state == 2)
          model.error("din_ready high during the core reset");
        if (dout_valid)
          model.error("dout_valid high during the core reset or bank clear");
        if (evt_valid)
          model.error("evt_valid high during the core reset or bank clear");
      end

      // Descriptor input
      if (idle_watch && din_valid)
        model.error("descriptor offered in the idle window");
      if (din_valid && din_ready && rst_state != 2 && offers.size() == 0)
        model.error("descriptor accepted while the bench offered none");
      else if (din_valid && din_ready && rst_state != 2) begin
        accepted_t a;
        a.desc = offers[0].desc;
        a.payload = offers[0].payload;
        a.tag = offers[0].tag;
        a.cycle = cycle;
        a.now = core_now;
        a.events_done = events_done;
        inflight.push_back(a);
        if (a.tag != 0)
          accepted_at[a.tag] = cycle;
        if (a.tag != 0 && a.tag == idle_request_tag) begin
          idle_request_from = cycle;
          idle_request_due = cycle + idle_request_bound;
        end
        void'(offers.pop_front());
        din_taken = 1'b1;
        accepted_total++;
      end

      // Rate windows
      if (rate_on && cycle >= rate_from) begin
        int w;
        w = int'((cycle - rate_from) / RATE_WINDOW);
        while (rate_counts.size() <= w)
          rate_counts.push_back(0);
        rate_stall = (din_valid && !din_ready) ? rate_stall + 1 : 0;
        if (rate_stall > rate_longest_stall)
          rate_longest_stall = rate_stall;
        if (!din_valid)
          rate_starved++;
        else if (din_ready && rst_state == 0) begin
          tcp_t t;
          rate_counts[w]++;
          t = din_data;
          rate_accepted++;
          if (t.kind == 2'd0 && !t.flags[1])
            rate_lookups++;
          else if (t.kind == 2'd0 && t.dir == 1'b1 && t.flags[4])
            rate_lookups++;
        end
      end

      // A write that has waited makes the intake leave a cycle idle
      if (idle_request_due != 0 && cycle > idle_request_from) begin
        if (!din_ready) begin
          if (cycle - idle_request_from < idle_request_earliest)
            model.error($sformatf("din_ready fell %0d cycles after a lookup whose write entered the empty write queue, before the write had waited the write wait (not before %0d)",
                                  cycle - idle_request_from, idle_request_earliest));
          if (idle_request_shortest == 0 || cycle - idle_request_from < idle_request_shortest)
            idle_request_shortest = int'(cycle - idle_request_from);
          if (cycle - idle_request_from > idle_request_longest)
            idle_request_longest = int'(cycle - idle_request_from);
          idle_request_due = 0;
        end else if (!din_valid) begin
          model.error("lookups ran out before din_ready fell for the waiting write");
          idle_request_due = 0;
        end else if (cycle >= idle_request_due) begin
          model.error($sformatf("din_ready still high %0d cycles after a write that lookups keep from its bank, which must make it low by cycle %0d (11 plus the write wait), seen an edge later",
                                cycle - idle_request_from, idle_request_bound - 2));
          idle_request_due = 0;
        end
      end

      // Results
      if (dout_valid && dout_ready && !in_reset) begin
        apply_events();
        if (inflight.size() == 0)
          model.error($sformatf("result without a descriptor: %060h", dout_data));
        else begin
          accepted_t a;
          int        latency;
          a = inflight.pop_front();
          if (trace)
            $display("BENCH TRACE %0d acc %0d now %0d: %s", cycle, a.cycle, core_now, model.describe(dout_data));
          model.process(a, dout_data, core_now, events_started);
          traffic.observe(a, dout_data);
          if (a.tag != 0)
            results_by_tag[a.tag] = dout_data;
          latency = int'(cycle - a.cycle);
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
          results_total++;
          last_output_cycle = cycle;
          if (model.time_fresh) begin
            int d;
            d = model.time_value - a.now;
            if (a.cycle > tb_reset_cycle || d > 8 || d < -8) begin
              if (d < 0 || d > 2)
                core_now += d - 1;
              now_slack = 0;
            end
            model.time_fresh = 1'b0;
          end
        end
      end

      // Event beats
      if (evt_valid && evt_ready && !in_reset) begin
        if (!beat_open) begin
          if (!evt_data[127])
            model.error($sformatf("event beat without its first beat: %032h", evt_data));
          else begin
            if (expiry_barred && evt_data[126:124] == E_EXPIRY)
              model.error($sformatf("expiry of flow %024h between the end of a sweep and the next aging tick",
                                    evt_data[95:0]));
            beat_open = 1'b1;
            beat_first = evt_data;
            events_started++;
            if (evt_stop_after_first)
              evt_stopped = 1'b1;
          end
        end else begin
          if (evt_data[127])
            model.error($sformatf("first beat %032h where the second beat of %032h was due", evt_data,
                                  beat_first));
          else begin
            received_event_t ev;
            ev.b0 = beat_first;
            ev.b1 = evt_data;
            ev.cycle = cycle;
            ev.now = core_now;
            received.push_back(ev);
            if (trace)
              $display("BENCH TRACE %0d now %0d event %032h %032h", cycle, core_now, beat_first, evt_data);
            event_kinds[beat_first[126:124]]++;
            events_done++;
            events_total++;
            last_event_cycle = cycle;
          end
          beat_open = 1'b0;
        end
      end

      // Data holds while valid waits for ready
      if (!in_reset && dout_stall_q && dout_valid && dout_data != dout_data_q)
        model.error("dout_data changed while dout_valid waited for dout_ready");
      if (!in_reset && evt_stall_q && evt_valid && evt_data != evt_data_q)
        model.error("evt_data changed while evt_valid waited for evt_ready");
      dout_stall_q = dout_valid && !dout_ready;
      dout_data_q = dout_data;
      evt_stall_q = evt_valid && !evt_ready;
      evt_data_q = evt_data;

      apply_events();

      // Progress
      if (rst_state == 0 && inflight.size() > 0 && cycle - last_output_cycle > STALL_TIMEOUT
          && cycle - inflight[0].cycle > STALL_TIMEOUT)
        finish_run("no result for a descriptor in flight");
    end

    if (model.errors >= error_limit)
      finish_run("");
    if (cycle > watchdog_cycles)
      finish_run("watchdog: the run did not finish in time");
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic push(stimulus_t s);
    offers.push_back(s);
  endtask

  function automatic int push_tagged(stimulus_t s);
    next_tag++;
    s.tag = next_tag;
    offers.push_back(s);
    return next_tag;
  endfunction

  task automatic cfg_write(bit [7:0] addr, bit [31:0] data);
    push(traffic.config_write(addr, data));
  endtask

  task automatic cfg_read(bit [7:0] addr);
    push(traffic.config_read(addr));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Every pushed descriptor has left the output
  task automatic wait_drained();
    longint start;
    start = cycle;
    while (offers.size() > 0 || inflight.size() > 0 || din_valid) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        finish_run("stimulus never drained");
        break;
      end
    end
  endtask

  // No event beat for quiet cycles, so the sweeps have found nothing more
  task automatic wait_events_quiet(int quiet, int limit);
    longint start, last;
    longint seen;
    start = cycle;
    last = cycle;
    seen = events_total;
    while (cycle - last < quiet) begin
      @(posedge clk);
      if (events_total != seen || beat_open) begin
        seen = events_total;
        last = cycle;
      end
      if (cycle - start > limit) begin
        model.error($sformatf("events still leaving %0d cycles after the traffic ended", limit));
        break;
      end
    end
  endtask

  task automatic wait_tag(int tag);
    longint start;
    start = cycle;
    while (!results_by_tag.exists(tag)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        finish_run($sformatf("result of tagged descriptor %0d never came", tag));
        break;
      end
    end
  endtask

  task automatic write_key(bit [127:0] key);
    cfg_write(A_KEY0, key[31:0]);
    cfg_write(8'h03, key[63:32]);
    cfg_write(8'h04, key[95:64]);
    cfg_write(A_KEY3, key[127:96]);
  endtask

  task automatic write_mss_table(mss_table_t t);
    for (int i = 0; i < 4; i++)
      cfg_write(A_MSS0 + 8'(i), {t[2 * i + 1], t[2 * i]});
  endtask

  task automatic configure(bit [127:0] key, bit [31:0] epoch_len, bit [31:0] aging, bit [31:0] table_reg);
    cfg_write(A_EPOCH_LEN, epoch_len);
    cfg_write(A_AGING, aging);
    cfg_write(A_TABLE, table_reg);
    write_key(key);
    cfg_write(A_CONTROL, 32'h1);
    wait_drained();
  endtask

  // The design's epoch count, from STATUS
  task automatic read_epoch(output int e);
    int tag;
    tag = push_tagged(traffic.config_read(A_STATUS));
    wait_tag(tag);
    e = int'(results_by_tag[tag].desc[31:16]);
  endtask

  // Waits until STATUS shows epoch e; SYNs on the way give the model evidence
  task automatic wait_epoch(int e);
    longint start;
    int     now_epoch;
    start = cycle;
    forever begin
      push(traffic.client_syn(traffic.fresh_key(), dice.next32()));
      read_epoch(now_epoch);
      if (now_epoch >= e)
        break;
      if (cycle - start > 200000) begin
        finish_run($sformatf("epoch %0d never came", e));
        break;
      end
      wait_cycles(4);
    end
    wait_drained();
  endtask

  // Reads STATUS and TIME in pairs until the epoch count changes. The boundary lies
  // between lo and hi in TIME counts; exact is set when the pairs around it were
  // accepted in consecutive cycles, so that hi is the boundary itself.
  typedef struct {
    int lo;
    int hi;
    bit exact;
  } boundary_t;

  task automatic poll_boundary(output boundary_t found, output int e_new);
    int     pending [$];
    int     prev, prev_time, prev_time_tag;
    longint start;
    prev = -1;
    prev_time = 0;
    prev_time_tag = 0;
    e_new = -1;
    found = '{lo: 0, hi: 0, exact: 1'b0};
    start = cycle;
    forever begin
      while (pending.size() < 24) begin
        pending.push_back(push_tagged(traffic.config_read(A_STATUS)));
        pending.push_back(push_tagged(traffic.config_read(A_TIME)));
      end
      wait_tag(pending[1]);
      begin
        int ep, t, status_tag, time_tag;
        status_tag = pending.pop_front();
        time_tag = pending.pop_front();
        ep = int'(results_by_tag[status_tag].desc[31:16]);
        t = int'(results_by_tag[time_tag].desc[31:0]);
        if (prev >= 0 && ep != prev) begin
          if (ep != prev + 1)
            model.error($sformatf("epoch count went from %0d to %0d", prev, ep));
          found.lo = prev_time - 1;
          found.hi = t;
          found.exact = accepted_at[time_tag] == accepted_at[status_tag] + 1
                        && accepted_at[status_tag] == accepted_at[prev_time_tag] + 1;
          e_new = ep;
          break;
        end
        prev = ep;
        prev_time = t;
        prev_time_tag = time_tag;
      end
      if (cycle - start > 20000) begin
        finish_run("no epoch boundary while polling");
        break;
      end
    end
    wait_drained();
  endtask

  task automatic check_spacing(boundary_t from, boundary_t to, int length, string what);
    if (from.exact && to.exact) begin
      if (to.hi - from.hi != length)
        model.error($sformatf("%s: epoch boundaries %0d counts apart, the epoch length is %0d", what,
                              to.hi - from.hi, length));
    end else if (length < to.lo - from.hi || length > to.hi - from.lo)
      model.error($sformatf("%s: epoch boundaries %0d to %0d counts apart, the epoch length is %0d", what,
                            to.lo - from.hi, to.hi - from.lo, length));
  endtask

  // A cookie that the design should accept now, from the model's key
  function automatic bit [31:0] current_cookie(bit [95:0] key, bit [2:0] mss_code, bit [2:0] ws_code);
    return make_cookie(model.cookie_unit.key_cur, key, model.cookie_unit.epoch, mss_code, ws_code);
  endfunction

  function automatic bit [95:0] key_in_slice(int s);
    bit [95:0] k;
    forever begin
      k = traffic.fresh_key();
      if (int'(slice_of(toeplitz(model.toep, k))) == s)
        return k;
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserts rst_n at a phase after a timebase edge, for length core cycles
  task automatic core_reset(int length, int phase_cycles, bit wait_ready);
    @(posedge tb_clk);
    #(period_ns * phase_cycles + 0.21);
    rst_n = 1'b0;
    rst_state = 1;
    rst_grace = 0;
    repeat (length) @(posedge clk);
    #(0.29);
    rst_n = 1'b1;
    if (wait_ready)
      wait_ready_after_reset();
  endtask

  task automatic wait_ready_after_reset();
    while (rst_state != 0)
      @(posedge clk);
    wait_drained();
  endtask

  // Asserts tb_rst_n at a phase after a timebase edge, for length timebase cycles
  task automatic timebase_reset(int length, int phase_cycles);
    @(posedge tb_clk);
    #(period_ns * phase_cycles + 0.13);
    tb_rst_n = 1'b0;
    now_slack += 2;
    repeat (length) @(posedge tb_clk);
    tb_reset_cycle = cycle + 40;
    #(period_ns * ((phase_cycles * 3) % 8) + 0.41);
    tb_rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    rst_state = 1;
    rst_grace = 0;
    repeat (3 * TB_RESET_MIN) @(posedge tb_clk);
    #(0.17);
    tb_rst_n = 1'b1;
    repeat (CORE_RESET_MIN + 8) @(posedge clk);
    #(0.29);
    rst_n = 1'b1;
    wait_ready_after_reset();
  endtask

  // ==========================================================================
  // Directed flows
  // ==========================================================================

  typedef struct {
    bit [95:0] key;
    bit [31:0] isn;
    bit [31:0] cookie;
    bit [31:0] server_isn;
    bit [3:0]  server_ws;
  } flow_plan_t;

  localparam bit [127:0] KEY_A = 128'h0F1E2D3C_4B5A6978_8796A5B4_C3D2E1F0;
  localparam bit [127:0] KEY_B = 128'h7A31C05E_92B4D816_3F60E7A9_C5148B2D;
  localparam bit [127:0] KEY_C = 128'h13579BDF_2468ACE0_FEDCBA98_76543210;

  function automatic flow_plan_t plan_flow(bit [95:0] key);
    flow_plan_t p;
    p.key = key;
    p.isn = dice.next32();
    p.cookie = current_cookie(key, 3'(dice.below(8)), 3'(dice.below(8)));
    p.server_isn = dice.next32();
    p.server_ws = 4'(dice.below(15));
    return p;
  endfunction

  function automatic stimulus_t ack_of(flow_plan_t p);
    return traffic.client_ack(p.key, p.isn, p.cookie);
  endfunction

  function automatic stimulus_t synack_of(flow_plan_t p);
    return traffic.server_synack(p.key, p.server_isn, p.isn + 32'd1, p.server_ws);
  endfunction

  function automatic stimulus_t client_of(flow_plan_t p);
    return traffic.client_data(p.key, p.isn + 32'd1 + dice.next32() % 5000, p.cookie + 32'd1 + dice.next32() % 5000);
  endfunction

  function automatic stimulus_t server_of(flow_plan_t p);
    return traffic.server_data(p.key, p.server_isn + 32'd1 + dice.next32() % 5000, p.isn + 32'd1);
  endfunction

  // A lookup that misses in a slice other than s
  function automatic stimulus_t filler(int s);
    bit [95:0] k;
    do
      k = traffic.fresh_key();
    while (int'(slice_of(toeplitz(model.toep, k))) == s);
    return traffic.server_data(k, dice.next32(), dice.next32());
  endfunction

  function automatic bit [95:0] key_in_row(int s, int row);
    bit [95:0] k;
    forever begin
      bit [31:0] h;
      k = traffic.fresh_key();
      h = toeplitz(model.toep, k);
      if (int'(slice_of(h)) == s && int'(h[7:0]) == row)
        return k;
    end
  endfunction

  // A lookup that misses in slice s
  function automatic stimulus_t miss_in(int s);
    return traffic.server_data(key_in_slice(s), dice.next32(), dice.next32());
  endfunction

  function automatic int slice_of_key(bit [95:0] k);
    return int'(slice_of(toeplitz(model.toep, k)));
  endfunction

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  // Counts the descriptors accepted in each of a number of windows, from the
  // next cycle on. A descriptor must be on offer in every cycle, every window
  // must accept at least floor, and with stall_limit above 0 din_ready may
  // stay low for at most that many cycles in a row.
  task automatic measure_rate(int windows, string what, int floor, int stall_limit, output int worst,
                              output real mean);
    int total;
    rate_counts.delete();
    rate_starved = 0;
    rate_lookups = 0;
    rate_accepted = 0;
    rate_stall = 0;
    rate_longest_stall = 0;
    rate_from = cycle + 1;
    rate_on = 1'b1;
    wait_cycles(windows * RATE_WINDOW);
    rate_on = 1'b0;
    worst = RATE_WINDOW;
    total = 0;
    for (int w = 0; w < windows; w++) begin
      int n;
      n = (w < rate_counts.size()) ? rate_counts[w] : 0;
      total += n;
      if (n < worst)
        worst = n;
      if (n < floor)
        model.error($sformatf("%s: window %0d (cycles %0d to %0d) accepted %0d descriptors, fewer than %0d",
                              what, w, rate_from + w * RATE_WINDOW, rate_from + (w + 1) * RATE_WINDOW - 1, n,
                              floor));
    end
    mean = real'(total) / windows;
    if (rate_starved > 0)
      model.error($sformatf("%s: no descriptor on offer in %0d measured cycles", what, rate_starved));
    if (stall_limit > 0 && rate_longest_stall > stall_limit)
      model.error($sformatf("%s: din_ready low for %0d cycles in a row, more than %0d", what, rate_longest_stall,
                            stall_limit));
    $display("BENCH INFO %s: worst window %0d and mean %0.2f of %0d cycles over %0d windows, din_ready low for at most %0d cycles in a row",
             what, worst, mean, RATE_WINDOW, windows, rate_longest_stall);
  endtask

  // Client SYNs, cookie ACKs, server SYN-ACKs and data of both sides over up
  // to 2,000 connections, so that most descriptors look up a flow. Aging
  // ticks every 4,096 cycles, and each tick makes the next hit of every flow
  // write its age.
  localparam int WORKLOAD_WINDOWS = 40;
  localparam int WORKLOAD_WARMUP  = 2000;

  task automatic run_workload();
    realtime load_start, load_end;
    int      worst;
    real     mean;
    int      open_max;
    power_on();

    // Proxy scale 8, so that the flows' scale bits differ from the reset value's
    cfg_write(A_SYNACK, 32'h0008_FFFF);
    configure(KEY_A, 32'h2000, {19'd0, 5'd9, 8'd4}, RESET_TABLE);
    traffic.mix_syn = 12;
    traffic.mix_ack = 12;
    traffic.mix_bad_ack = 2;
    traffic.mix_synack = 10;
    traffic.mix_hold = 3;
    traffic.mix_open = 55;
    traffic.mix_config = 2;
    traffic.mix_other_kind = 1;
    traffic.mix_no_flow = 2;
    traffic.open_limit = 2000;
    traffic.cookie_limit = 2000;
    traffic.connection_limit = 2000;
    traffic_on = 1'b1;
    wait_cycles(WORKLOAD_WARMUP);
    load_start = $realtime;
    fork
      measure_rate(WORKLOAD_WINDOWS, "workload", RATE_WINDOW, 0, worst, mean);
      begin
        open_max = 0;
        repeat (WORKLOAD_WINDOWS * RATE_WINDOW) begin
          @(posedge clk);
          if (traffic.open_flows.size() + traffic.admitted.size() > open_max)
            open_max = traffic.open_flows.size() + traffic.admitted.size();
        end
      end
    join
    load_end = $realtime;
    traffic_on = 1'b0;
    wait_drained();
    wait_cycles(2000);
    wait_events_quiet(1024, 8000);
    model.final_check(core_now - 128, 1'b1);
    $display("BENCH INFO workload: %0d of %0d accepted descriptors looked up a flow (%0.1f%%), up to %0d admitted connections at once, %0d epoch steps, %0d moves",
             rate_lookups, rate_accepted, 100.0 * rate_lookups / rate_accepted, open_max, model.epoch_steps,
             model.stat_moves);
    $display("FIGURE accept_per_kcycle %0d", worst);

    // Power window: the measured stretch of full-rate offers
    $display("FIGURE load_start_ns %0d", longint'($ceil(load_start)));
    $display("FIGURE load_end_ns %0d", longint'($floor(load_end)));
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic run_latency();
    power_on();
    configure(KEY_B, 32'd512, {19'd0, 5'd5, 8'd4}, RESET_TABLE);
    latency_max = 0;
    latency_min = 1000;
    traffic_on = 1'b1;
    offer_percent = 40;
    wait_cycles(3000);
    traffic_on = 1'b0;
    wait_drained();
    $display("BENCH INFO latency: shortest %0d, longest %0d cycles from acceptance to output",
             latency_min, latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 16)
      model.error($sformatf("latency %0d cycles exceeds 16", latency_max));
  endtask

  // ==========================================================================
  // Test: cookies and epochs
  // ==========================================================================

  bit [319:0] cookie_vectors [0:1023];
  bit [255:0] toeplitz_vectors [0:1023];

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Published figures: SipHash-2-4 of bytes 0 to 14 under key bytes 0 to 15,
  // and the RSS Toeplitz examples for IPv4 with TCP under the default key
  task automatic check_published_vectors();
    bit [63:0] h;
    bit [95:0] flows [5];
    bit [31:0] hashes [5];
    h = siphash({64'h0f0e0d0c0b0a0908, 64'h0706050403020100}, 64'h0706050403020100,
                64'h0f0e0d0c0b0a0908, 2, 4);
    if (h != 64'ha129ca6149be45e5)
      model.error($sformatf("bench SipHash-2-4 gives %016h for the published vector", h));
    flows = '{{32'h420995BB, 32'hA18E6450, 16'd2794, 16'd1766},
              {32'hC75C6F02, 32'h41458C53, 16'd14230, 16'd4739},
              {32'h1813C65F, 32'h0C16CFB8, 16'd12898, 16'd38024},
              {32'h261BCD1E, 32'hD18EA306, 16'd48228, 16'd2217},
              {32'h9927A3BF, 32'hCABC7F02, 16'd44251, 16'd1303}};
    hashes = '{32'h51ccc178, 32'hc626b0ea, 32'h5c2b394a, 32'hafc7327f, 32'h10e828a2};
    for (int i = 0; i < 5; i++)
      if (toeplitz(RESET_TOEPLITZ, flows[i]) != hashes[i])
        model.error($sformatf("bench Toeplitz gives %08h for published example %0d", toeplitz(RESET_TOEPLITZ,
                              flows[i]), i));
  endtask

  // Reference-model vectors: bench functions first, then as stimulus
  task automatic check_model_vectors();
    int n;
    foreach (cookie_vectors[i]) cookie_vectors[i] = '1;
    foreach (toeplitz_vectors[i]) toeplitz_vectors[i] = '1;
    if (!file_present("tests/cases/cookie_vectors.hex"))
      model.error("tests/cases/cookie_vectors.hex is missing");
    else begin
      $readmemh("tests/cases/cookie_vectors.hex", cookie_vectors);
      n = 0;
      foreach (cookie_vectors[i]) begin
        bit [319:0] v;
        bit [63:0]  h;
        v = cookie_vectors[i];
        if (v[319:312] != 8'h00)
          continue;
        h = cookie_hash(v[311:184], v[183:88], v[87:72], v[69:67], v[66:64]);
        if (h != v[63:0])
          model.error($sformatf("cookie vector %0d: bench SipHash-1-3 gives %016h, the vector %016h", i, h,
                                v[63:0]));
        n++;
      end
      if (n == 0)
        model.error("tests/cases/cookie_vectors.hex holds no vector");
      $display("BENCH INFO cookies: %0d SipHash-1-3 vectors checked", n);
    end
    if (!file_present("tests/cases/toeplitz_vectors.hex"))
      model.error("tests/cases/toeplitz_vectors.hex is missing");
    else begin
      $readmemh("tests/cases/toeplitz_vectors.hex", toeplitz_vectors);
      n = 0;
      foreach (toeplitz_vectors[i]) begin
        bit [255:0] v;
        v = toeplitz_vectors[i];
        if (v == '1)
          continue;
        if (toeplitz(v[255:128], v[127:32]) != v[31:0])
          model.error($sformatf("Toeplitz vector %0d: bench gives %08h, the vector %08h", i,
                                toeplitz(v[255:128], v[127:32]), v[31:0]));
        n++;
      end
      if (n == 0)
        model.error("tests/cases/toeplitz_vectors.hex holds no vector");
      $display("BENCH INFO cookies: %0d Toeplitz vectors checked", n);
    end
  endtask

  // A client SYN whose options give the codes of a vector
  function automatic stimulus_t syn_with_codes(bit [95:0] key, bit [31:0] isn, bit [2:0] mss_code,
                                               bit [2:0] ws_code);
    bit [15:0] mss;
    bit [3:0]  ws;
    mss = (mss_code == 0) ? 16'd0 : model.cookie_unit.mss_cur[mss_code];
    ws = (ws_code == 0) ? 4'd15 : 4'(ws_code) - 4'd1;
    return traffic.segment(1'b0, key, isn, 32'd0, F_SYN, mss, ws);
  endfunction

  // Vectors of epoch 0 are replayed right after a core reset, when no key is valid
  task automatic replay_vectors();
    int used;
    used = 0;
    foreach (cookie_vectors[i]) begin
      bit [319:0] v;
      int         tag_syn, tag_ack;
      bit [31:0]  isn, want;
      tcp_t       t;
      v = cookie_vectors[i];
      if (used > 0 || v[319:312] != 8'h00 || v[87:72] != 16'd0)
        continue;
      write_key(v[311:184]);
      isn = dice.next32();
      tag_syn = push_tagged(syn_with_codes(v[183:88], isn, v[69:67], v[66:64]));
      wait_tag(tag_syn);
      t = results_by_tag[tag_syn].desc;
      want = {v[73:72], v[69:67], v[66:64], v[23:0]};
      if (results_by_tag[tag_syn].verdict != V_SYNACK || t.seq != want)
        model.error($sformatf("vector %0d: the design issued cookie %08h, the vector gives %08h", i, t.seq,
                              want));
      tag_ack = push_tagged(traffic.client_ack(v[183:88], isn, t.seq));
      wait_tag(tag_ack);
      if (results_by_tag[tag_ack].verdict != V_ADMIT)
        model.error($sformatf("vector %0d: its cookie ACK was not admitted", i));
      used++;
    end
    if (used == 0)
      model.error("no cookie vector of epoch 0 to replay through the design");
    $display("BENCH INFO cookies: %0d vector replayed through the design", used);
  endtask

  function automatic void expect_verdict(int tag, bit [3:0] verdict, bit [3:0] reason, string what);
    if (results_by_tag[tag].verdict != verdict || results_by_tag[tag].reason != reason)
      model.error($sformatf("%s: %s reason %0d, expected %s reason %0d", what,
                            verdict_name(results_by_tag[tag].verdict), results_by_tag[tag].reason, verdict_name(verdict),
                            reason));
  endfunction

  task automatic run_cookies();
    bit [95:0] k;
    int        tag;
    int        e;
    int        tags [6];
    bit [95:0] later [6];
    bit [31:0] later_isn [6];
    bit [31:0] later_cookie [6];
    bit [95:0] before_reset;
    bit [31:0] before_isn, before_cookie;
    boundary_t b [3];

    check_published_vectors();
    check_model_vectors();
    power_on();

    // No key after reset: SYNs and cookie ACKs are refused
    cfg_write(A_EPOCH_LEN, 32'd48);
    cfg_write(A_CONTROL, 32'h1);
    for (int i = 0; i < 4; i++)
      push(traffic.client_syn(traffic.fresh_key(), dice.next32()));
    for (int code = 0; code < 4; code++)
      push(traffic.client_ack(traffic.fresh_key(), dice.next32(), {2'(code), 30'(dice.next32())}));
    wait_drained();
    wait_epoch(1);

    // The first key takes effect at once; the epoch before had none
    write_key(KEY_A);
    k = traffic.fresh_key();
    tag = push_tagged(traffic.client_syn(k, 32'h1000));
    tags[0] = push_tagged(traffic.client_ack(traffic.fresh_key(), dice.next32(), make_cookie(KEY_A, k, 16'd0, 3'd2, 3'd1)));
    wait_tag(tag);
    if (results_by_tag[tag].verdict != V_SYNACK)
      model.error("the first key write did not take effect at once");
    wait_tag(tags[0]);
    expect_verdict(tags[0], V_DROP, R_NOKEY, "cookie of an epoch without a key");
    push(traffic.client_ack(k, 32'h1000, results_by_tag[tag].desc[123:92]));

    // Every MSS and window-scale code, issued and admitted
    wait_drained();
    for (int i = 0; i < 16; i++) begin
      bit [95:0] kk;
      kk = traffic.fresh_key();
      tag = push_tagged(syn_with_codes(kk, 32'(i * 77), 3'(i % 8), 3'((i * 3) % 8)));
      wait_tag(tag);
      push(traffic.client_ack(kk, 32'(i * 77), results_by_tag[tag].desc[123:92]));
    end
    for (int i = 0; i < 24; i++)
      push(traffic.client_syn(traffic.fresh_key(), dice.next32()));
    wait_drained();

    // A cookie checks in its own epoch and the next, and never again
    read_epoch(e);
    e++;
    wait_epoch(e);
    for (int i = 0; i < 6; i++) begin
      later[i] = traffic.fresh_key();
      later_isn[i] = dice.next32();
      tags[i] = push_tagged(traffic.client_syn(later[i], later_isn[i]));
    end
    for (int i = 0; i < 6; i++) begin
      wait_tag(tags[i]);
      later_cookie[i] = results_by_tag[tags[i]].desc[123:92];
    end
    tag = push_tagged(traffic.client_ack(later[0], later_isn[0], later_cookie[0]));
    wait_tag(tag);
    expect_verdict(tag, V_ADMIT, R_NONE, "cookie in its own epoch");
    for (int step = 1; step <= 5; step++) begin
      wait_epoch(e + step);
      tags[step] = push_tagged(traffic.client_ack(later[step], later_isn[step], later_cookie[step]));
      wait_tag(tags[step]);
    end
    expect_verdict(tags[1], V_ADMIT, R_NONE, "cookie one epoch later");
    expect_verdict(tags[2], V_DROP, R_EPOCH, "cookie two epochs later");
    expect_verdict(tags[3], V_DROP, R_EPOCH, "cookie three epochs later");
    expect_verdict(tags[4], V_DROP, R_HASH, "cookie four epochs later");
    if (results_by_tag[tags[5]].verdict == V_ADMIT)
      model.error("cookie admitted five epochs later");
    wait_drained();

    // Boundaries fall exactly one epoch length apart
    poll_boundary(b[0], e);
    poll_boundary(b[1], e);
    poll_boundary(b[2], e);
    check_spacing(b[0], b[1], 48, "cookies");
    check_spacing(b[1], b[2], 48, "cookies");
    $display("BENCH INFO cookies: epoch boundaries at time %0d, %0d and %0d", b[0].hi, b[1].hi, b[2].hi);

    // A cookie from before a core reset is refused after it
    before_reset = traffic.fresh_key();
    before_isn = dice.next32();
    tag = push_tagged(traffic.client_syn(before_reset, before_isn));
    wait_tag(tag);
    before_cookie = results_by_tag[tag].desc[123:92];
    core_reset(CORE_RESET_MIN, 2, 1'b1);
    cfg_write(A_CONTROL, 32'h1);
    tag = push_tagged(traffic.client_ack(before_reset, before_isn, before_cookie));
    push(traffic.client_syn(traffic.fresh_key(), dice.next32()));
    wait_tag(tag);
    if (results_by_tag[tag].verdict == V_ADMIT)
      model.error("a cookie from before the core reset was admitted without a key");

    // Reference-model vectors as stimulus, then the old cookie under the new key
    replay_vectors();
    tag = push_tagged(traffic.client_ack(before_reset, before_isn, before_cookie));
    wait_tag(tag);
    if (results_by_tag[tag].verdict == V_ADMIT)
      model.error("a cookie from before the core reset was admitted");
    wait_drained();
    model.final_check(core_now, 1'b0);
  endtask

  // ==========================================================================
  // Test: configuration
  // ==========================================================================

  // A STATUS read answers with every earlier write applied and no later
  // one. After a core reset no key is valid, and a read between the key's
  // first three words and its last shows none, whatever the gap to the last.
  // With the key valid, a read shows no change staged by a write behind it.
  task automatic check_status_order();
    int tag_first, tag_status, tag_last, tag_after;
    for (int gap = 1; gap <= 10; gap++) begin
      core_reset(CORE_RESET_MIN, gap % 8, 1'b1);
      tag_first = push_tagged(traffic.config_write(A_KEY0, KEY_C[31:0]));
      cfg_write(8'h03, KEY_C[63:32]);
      cfg_write(8'h04, KEY_C[95:64]);
      tag_status = push_tagged(traffic.config_read(A_STATUS));
      repeat (gap - 1)
        push(traffic.other_kind());
      tag_last = push_tagged(traffic.config_write(A_KEY3, KEY_C[127:96]));
      tag_after = push_tagged(traffic.config_read(A_STATUS));
      wait_drained();
      if (accepted_at[tag_status] - accepted_at[tag_first] != 3
          || accepted_at[tag_last] - accepted_at[tag_status] != gap)
        $display("BENCH NOTE status order: gap %0d taken as cycles %0d, %0d and %0d", gap, accepted_at[tag_first],
                 accepted_at[tag_status], accepted_at[tag_last]);
      if (results_by_tag[tag_status].desc[0])
        model.error($sformatf("STATUS read accepted at cycle %0d shows the key valid, which a write accepted %0d cycles later completed",
                              accepted_at[tag_status], accepted_at[tag_last] - accepted_at[tag_status]));
      if (!results_by_tag[tag_after].desc[0])
        model.error($sformatf("STATUS read accepted at cycle %0d shows no valid key after the key's last word",
                              accepted_at[tag_after]));
    end

    // Staged writes behind the read
    for (int gap = 1; gap <= 10; gap += 3) begin
      bit [7:0] addr;
      addr = (gap % 2 == 0) ? A_SYNACK : A_MSS0 + 8'(gap % 4);
      core_reset(CORE_RESET_MIN, gap % 8, 1'b1);
      write_key(KEY_C);
      tag_status = push_tagged(traffic.config_read(A_STATUS));
      repeat (gap - 1)
        push(traffic.other_kind());
      tag_last = push_tagged(traffic.config_write(addr, (addr == A_SYNACK) ? 32'h0005_2000
                                                   : {reset_mss_table()[1], reset_mss_table()[0]}));
      tag_after = push_tagged(traffic.config_read(A_STATUS));
      wait_drained();
      if (results_by_tag[tag_status].desc[1])
        model.error($sformatf("STATUS read accepted at cycle %0d shows a change staged by the write to %02h accepted %0d cycles later",
                              accepted_at[tag_status], addr, accepted_at[tag_last] - accepted_at[tag_status]));
      if (!results_by_tag[tag_after].desc[1])
        model.error($sformatf("STATUS read accepted at cycle %0d shows no change staged after a write to %02h",
                              accepted_at[tag_after], addr));
    end
    check_status_epoch();
  endtask

  // STATUS reads and client SYNs alternate in every cycle across epoch
  // boundaries. A SYN accepted after a read must get a cookie of the read's
  // epoch or a later one, and a read after a SYN must show the SYN's epoch
  // or a later one.
  localparam int STATUS_EPOCH_LENGTH = 40;
  localparam int STATUS_EPOCH_PAIRS  = 400;

  task automatic check_status_epoch();
    int tags [$];
    int steps;
    core_reset(CORE_RESET_MIN, 5, 1'b1);
    cfg_write(A_EPOCH_LEN, STATUS_EPOCH_LENGTH);
    write_key(KEY_C);
    cfg_write(A_CONTROL, 32'h1);
    wait_drained();
    for (int i = 0; i < STATUS_EPOCH_PAIRS; i++) begin
      tags.push_back(push_tagged(traffic.config_read(A_STATUS)));
      tags.push_back(push_tagged(traffic.client_syn(traffic.fresh_key(), dice.next32())));
    end
    wait_drained();
    steps = 0;
    for (int i = 1; i < tags.size(); i++) begin
      result_t   a, b;
      bit [1:0]  code_a, code_b, ahead;
      string     name_a, name_b;
      a = results_by_tag[tags[i - 1]];
      b = results_by_tag[tags[i]];
      code_a = (a.verdict == V_CONFIG) ? a.desc[17:16] : a.desc[123:122];
      code_b = (b.verdict == V_CONFIG) ? b.desc[17:16] : b.desc[123:122];
      name_a = "client SYN";
      name_b = "client SYN";
      if (a.verdict == V_CONFIG)
        name_a = "STATUS read";
      if (b.verdict == V_CONFIG)
        name_b = "STATUS read";
      if (a.verdict == V_SYNACK || b.verdict == V_SYNACK) begin
        ahead = code_b - code_a;
        steps += int'(ahead == 2'd1);
        if (ahead > 2'd1)
          model.error($sformatf("%s accepted at cycle %0d shows epoch %0d mod 4, and the %s accepted at cycle %0d shows epoch %0d mod 4: the epoch went back",
                                name_a, accepted_at[tags[i - 1]], code_a, name_b, accepted_at[tags[i]], code_b));
      end
    end
    $display("BENCH INFO config: %0d epoch steps seen between STATUS reads and SYNs in %0d pairs", steps,
             STATUS_EPOCH_PAIRS);
    if (steps < 2)
      model.error("fewer than two epoch steps in the STATUS and SYN pairs");
  endtask

  task automatic run_config();
    bit [95:0]  k;
    int         tag;
    int         e;
    bit [7:0]   reads [$];
    flow_plan_t p;
    bit [95:0]  x [3];
    bit [31:0]  x_isn [3];
    int         t_syn [3];
    boundary_t  b [3];
    mss_table_t table_new;

    power_on();
    check_status_order();
    core_reset(CORE_RESET_MIN, 3, 1'b1);

    // Reset values, then unknown addresses
    for (int a = 0; a <= 8'h12; a++)
      cfg_read(8'(a));
    for (int a = 8'h20; a <= 8'h27; a++)
      cfg_read(8'(a));
    reads = '{8'h13, 8'h1F, 8'h28, 8'h7F, 8'hFF};
    foreach (reads[i])
      cfg_read(reads[i]);

    // A disabled engine passes every segment; kinds 2 and 3 always pass
    for (int i = 0; i < 8; i++) begin
      k = traffic.fresh_key();
      case (i % 4)
        0: push(traffic.client_syn(k, dice.next32()));
        1: push(traffic.client_ack(k, dice.next32(), dice.next32()));
        2: push(traffic.server_data(k, dice.next32(), dice.next32()));
        default: push(traffic.other_kind());
      endcase
    end
    wait_drained();

    // Writes take effect for the descriptor right behind them
    push(traffic.client_syn(traffic.fresh_key(), dice.next32()));
    push(traffic.client_syn(traffic.fresh_key(), dice.next32()));
    cfg_write(A_CONTROL, 32'h1);
    push(traffic.client_syn(traffic.fresh_key(), dice.next32()));
    cfg_read(A_CONTROL);
    cfg_write(A_EPOCH_LEN, 32'd64);
    cfg_read(A_EPOCH_LEN);
    write_key(KEY_A);
    push(traffic.client_syn(traffic.fresh_key(), dice.next32()));
    push(traffic.client_syn(traffic.fresh_key(), dice.next32()));
    cfg_write(A_SYNACK, 32'hFFFB_4321);
    push(traffic.client_syn(traffic.fresh_key(), dice.next32()));
    cfg_read(A_SYNACK);
    k = traffic.fresh_key();
    push(traffic.server_data(k, dice.next32(), dice.next32()));
    cfg_write(A_TOEP0, 32'h8123_4567);
    push(traffic.server_data(k, dice.next32(), dice.next32()));
    cfg_write(A_TOEP3, 32'h1234_5678);
    push(traffic.server_data(k, dice.next32(), dice.next32()));
    for (int i = 0; i < 6; i++)
      push(traffic.server_data(traffic.fresh_key(), dice.next32(), dice.next32()));
    cfg_read(A_TOEP0);
    cfg_read(A_TOEP3);
    cfg_write(A_TOEP0, RESET_TOEPLITZ[31:0]);
    cfg_write(A_TOEP3, RESET_TOEPLITZ[127:96]);
    push(traffic.server_data(k, dice.next32(), dice.next32()));
    cfg_write(A_AGING, 32'hFFFF_EC05);
    cfg_read(A_AGING);
    cfg_write(A_TABLE, 32'hFFFF_FFA6);
    cfg_read(A_TABLE);
    cfg_write(A_TABLE, RESET_TABLE);
    cfg_write(A_AGING, RESET_AGING);
    cfg_write(A_SYNACK, RESET_SYNACK);

    // Read-only and write-only registers
    cfg_write(A_STATUS, 32'hFFFF_FFFF);
    cfg_write(A_TIME, 32'h0000_0000);
    cfg_write(8'h20, 32'h1234_5678);
    cfg_write(A_COUNT_EVT, 32'h0000_0007);
    cfg_read(A_STATUS);
    cfg_read(8'h20);
    cfg_read(A_COUNT_EVT);
    for (int a = A_KEY0; a <= A_KEY3; a++)
      cfg_read(8'(a));
    cfg_write(8'h13, 32'hDEAD_BEEF);
    cfg_write(8'hC0, 32'h0000_0001);
    wait_drained();

    // Statistics count the descriptors accepted before the read
    traffic_on = 1'b1;
    wait_cycles(500);
    traffic_on = 1'b0;
    for (int a = 8'h20; a <= 8'h27; a++)
      cfg_read(8'(a));
    wait_drained();
    traffic_on = 1'b1;
    wait_cycles(300);
    traffic_on = 1'b0;
    for (int a = 8'h20; a <= 8'h27; a++)
      cfg_read(8'(a));
    wait_drained();

    // The Toeplitz key is refused after the first admission
    k = traffic.fresh_key();
    tag = push_tagged(traffic.client_syn(k, 32'h5000));
    wait_tag(tag);
    push(traffic.client_ack(k, 32'h5000, results_by_tag[tag].desc[123:92]));
    cfg_write(A_TOEP1, 32'h0000_0000);
    cfg_read(A_TOEP1);
    cfg_read(A_STATUS);
    wait_drained();

    // Rekey between a SYN and its ACK, in the same and the next epoch
    read_epoch(e);
    e++;
    wait_epoch(e);
    for (int i = 0; i < 2; i++) begin
      x[i] = traffic.fresh_key();
      x_isn[i] = dice.next32();
    end
    t_syn[0] = push_tagged(traffic.client_syn(x[0], x_isn[0]));
    write_key(KEY_B);
    cfg_read(A_STATUS);
    t_syn[1] = push_tagged(traffic.client_syn(x[1], x_isn[1]));
    wait_tag(t_syn[0]);
    wait_tag(t_syn[1]);
    tag = push_tagged(traffic.client_ack(x[0], x_isn[0], results_by_tag[t_syn[0]].desc[123:92]));
    wait_tag(tag);
    expect_verdict(tag, V_ADMIT, R_NONE, "ACK after a staged rekey");
    wait_epoch(e + 1);
    tag = push_tagged(traffic.client_ack(x[1], x_isn[1], results_by_tag[t_syn[1]].desc[123:92]));
    cfg_read(A_STATUS);
    wait_tag(tag);
    expect_verdict(tag, V_ADMIT, R_NONE, "ACK one epoch after a rekey");
    x[2] = traffic.fresh_key();
    t_syn[2] = push_tagged(traffic.client_syn(x[2], 32'h77));
    wait_tag(t_syn[2]);
    push(traffic.client_ack(x[2], 32'h77, results_by_tag[t_syn[2]].desc[123:92]));
    wait_drained();

    // A new MSS table between a SYN and its ACK
    table_new = '{16'd256, 16'd536, 16'd1024, 16'd1200, 16'd1280, 16'd1300, 16'd1360, 16'd1400};
    read_epoch(e);
    e++;
    wait_epoch(e);
    for (int i = 0; i < 3; i++) begin
      x[i] = traffic.fresh_key();
      x_isn[i] = dice.next32();
    end
    t_syn[0] = push_tagged(traffic.segment(1'b0, x[0], x_isn[0], 32'd0, F_SYN, 16'd1400, 4'd3));
    write_mss_table(table_new);
    for (int a = A_MSS0; a <= A_MSS3; a++)
      cfg_read(8'(a));
    t_syn[1] = push_tagged(traffic.segment(1'b0, x[1], x_isn[1], 32'd0, F_SYN, 16'd1400, 4'd3));
    wait_tag(t_syn[0]);
    wait_tag(t_syn[1]);
    push(traffic.client_ack(x[0], x_isn[0], results_by_tag[t_syn[0]].desc[123:92]));
    wait_epoch(e + 1);
    push(traffic.client_ack(x[1], x_isn[1], results_by_tag[t_syn[1]].desc[123:92]));
    t_syn[2] = push_tagged(traffic.segment(1'b0, x[2], x_isn[2], 32'd0, F_SYN, 16'd1400, 4'd3));
    wait_tag(t_syn[2]);
    push(traffic.client_ack(x[2], x_isn[2], results_by_tag[t_syn[2]].desc[123:92]));
    wait_drained();

    // A new epoch length between a SYN and its ACK; the current epoch keeps its length
    poll_boundary(b[0], e);
    x[0] = traffic.fresh_key();
    t_syn[0] = push_tagged(traffic.client_syn(x[0], 32'h99));
    cfg_write(A_EPOCH_LEN, 32'd96);
    cfg_read(A_EPOCH_LEN);
    cfg_read(A_STATUS);
    wait_tag(t_syn[0]);
    push(traffic.client_ack(x[0], 32'h99, results_by_tag[t_syn[0]].desc[123:92]));
    x[1] = traffic.fresh_key();
    t_syn[1] = push_tagged(traffic.client_syn(x[1], 32'h98));
    wait_tag(t_syn[1]);
    poll_boundary(b[1], e);
    push(traffic.client_ack(x[1], 32'h98, results_by_tag[t_syn[1]].desc[123:92]));
    poll_boundary(b[2], e);
    check_spacing(b[0], b[1], 64, "epoch of the length write");
    check_spacing(b[1], b[2], 96, "epoch after the length write");
    $display("BENCH INFO config: epoch boundaries at time %0d, %0d and %0d", b[0].hi, b[1].hi, b[2].hi);

    // A disabled engine touches no flow
    p.key = x[2];
    p.isn = 32'h77;
    p.cookie = results_by_tag[t_syn[2]].desc[123:92];
    p.server_isn = 32'h4000_0000;
    p.server_ws = 4'd2;
    cfg_write(A_CONTROL, 32'h0);
    push(synack_of(p));
    push(client_of(p));
    cfg_write(A_CONTROL, 32'h1);
    push(client_of(p));
    push(synack_of(p));
    push(client_of(p));
    push(server_of(p));
    for (int a = 8'h20; a <= 8'h27; a++)
      cfg_read(8'(a));
    wait_drained();
    model.final_check(core_now, 1'b0);
  endtask

  // ==========================================================================
  // Test: table fill to the first insert failure
  // ==========================================================================

  task automatic run_fill();
    bit [95:0] keys [$];
    real       share;
    power_on();
    configure(KEY_C, RESET_EPOCH_LEN, 32'h0000_1400, RESET_TABLE);
    for (int i = 0; i < 1100 * SLICES; i++)
      keys.push_back(key_in_slice(i % SLICES));
    foreach (keys[i])
      push(traffic.client_ack(keys[i], 32'(i), current_cookie(keys[i], 3'(i % 8), 3'(i % 7))));
    wait_drained();
    wait_cycles(1500);

    // Every flow is where the slot model put it; lost flows miss
    foreach (keys[i])
      push(traffic.server_data(keys[i], dice.next32(), dice.next32()));
    wait_drained();

    // With no move allowed, an insert into four full slots fails at once
    cfg_write(A_TABLE, 32'h0000_0080);
    for (int i = 0; i < 48 * SLICES; i++) begin
      bit [95:0] k;
      k = key_in_slice(i % SLICES);
      keys.push_back(k);
      push(traffic.client_ack(k, 32'(i), current_cookie(k, 3'd1, 3'd0)));
    end
    wait_drained();
    wait_cycles(300);
    for (int i = keys.size() - 48 * SLICES; i < keys.size(); i++)
      push(traffic.server_data(keys[i], dice.next32(), dice.next32()));
    wait_drained();
    wait_cycles(200);
    if (model.first_loss_occupancy < 0)
      model.error("the slices never reached an insert failure");
    share = 100.0 * model.first_loss_occupancy / 1024.0;
    $display("BENCH INFO fill: first loss (event kind %0d) in slice %0d at %0d of 1024 slots (%0.1f%%)",
             model.first_loss_kind, model.first_loss_slice, model.first_loss_occupancy, share);
    for (int s = 0; s < SLICES; s++)
      $display("BENCH INFO fill: %0d flows left in slice %0d", model.occupancy(s), s);
    $display("BENCH INFO fill: %0d moves, %0d insert failures, %0d evictions",
             model.stat_moves, model.stat_fail, model.stat_evict);
    model.final_check(core_now, 1'b0);
  endtask

  // ==========================================================================
  // Test: hazards
  // ==========================================================================

  flow_plan_t plans [bit [95:0]];

  // A new key whose insert must displace a resident of a full bucket first
  function automatic bit [95:0] displacing_key(int s, output bit [95:0] victim, input bit victim_stuck);
    for (int tries = 0; tries < 200000; tries++) begin
      bit [95:0] k;
      bit [31:0] h;
      bit        full;
      k = key_in_slice(s);
      h = toeplitz(model.toep, k);
      full = 1'b1;
      for (int b = 0; b < 4; b++)
        if (!model.slot_used[s][b][(b < 2) ? h[7:0] : h[15:8]])
          full = 1'b0;
      if (!full)
        continue;
      victim = model.slot_key[s][model.toggle[s]][h[7:0]];
      if (!plans.exists(victim) || !model.flows.exists(victim))
        continue;
      if (model.flows[victim].state != 2'd1)
        continue;
      if (victim_stuck && !(model.slot_used[s][2][model.flows[victim].row_b]
                            && model.slot_used[s][3][model.flows[victim].row_b]))
        continue;
      return k;
    end
    model.error("no key found that displaces a resident flow");
    return '0;
  endfunction

  task automatic run_hazards();
    flow_plan_t p, pg;
    bit [95:0]  f, g;
    int         tag;
    flow_plan_t pending [$];

    power_on();
    configure(KEY_A, RESET_EPOCH_LEN, {19'd0, 5'd8, 8'd200}, RESET_TABLE);

    // Followers of an admitting ACK, with the server's SYN-ACK at a growing gap
    for (int i = 0; i < 64; i++) begin
      p = plan_flow(key_in_slice(i % SLICES));
      tag = push_tagged(traffic.client_syn(p.key, p.isn));
      wait_tag(tag);
      p.cookie = results_by_tag[tag].desc[123:92];
      push(ack_of(p));
      for (int j = 1; j <= 16; j++) begin
        if (j == 1 + 2 * (i / 8) + (i % 2))
          push(synack_of(p));
        else if (j % 4 == 1)
          push(ack_of(p));
        else if (j % 4 == 3)
          push(filler(i % SLICES));
        else
          push(client_of(p));
      end
      push(server_of(p));
      push(client_of(p));
      wait_drained();
      push(synack_of(p));
      push(client_of(p));
      push(server_of(p));
      push(ack_of(p));
    end
    wait_drained();

    // Offset installs followed by the same flow after 1 to 8 cycles
    for (int i = 0; i < 128; i++) begin
      p = plan_flow(key_in_slice(i % SLICES));
      pending.push_back(p);
      push(ack_of(p));
    end
    wait_drained();
    wait_cycles(100);
    for (int gap = 1; gap <= 8; gap++)
      for (int i = 0; i < 16; i++) begin
        int d;
        d = i / 8;
        p = pending.pop_front();
        push(synack_of(p));
        for (int j = 1; j < gap; j++)
          push(filler(slice_of_key(p.key)));
        push((d == 0) ? client_of(p) : server_of(p));
        push(filler(slice_of_key(p.key)));
        push((d == 0) ? server_of(p) : client_of(p));
      end
    wait_drained();

    // SYNs of either side for pending and established flows change no flow
    for (int i = 0; i < 16; i++) begin
      p = plan_flow(key_in_slice(i % SLICES));
      push(ack_of(p));
      push(traffic.client_syn(p.key, p.isn));
      push(traffic.segment(1'b1, p.key, p.server_isn, 32'd0, F_SYN, 16'd1460, 4'd7));
      push(client_of(p));
      push(server_of(p));
      wait_drained();
      push(synack_of(p));
      for (int j = 0; j < i % 4; j++)
        push(filler(i % SLICES));
      push(traffic.client_syn(p.key, p.isn + 32'd7));
      push(traffic.segment(1'b1, p.key, p.server_isn + 32'd9, 32'd0, F_SYN, 16'd536, 4'd3));
      push(traffic.segment(1'b0, p.key, p.isn, p.server_isn, F_SYN | F_ACK, 16'd0, 4'd15));
      push(client_of(p));
      push(server_of(p));
      wait_drained();
    end

    // Fill every slice so that admissions displace pending flows
    for (int i = 0; i < 760 * SLICES; i++) begin
      p = plan_flow(key_in_slice(i % SLICES));
      plans[p.key] = p;
      push(ack_of(p));
    end
    wait_drained();
    wait_cycles(800);

    // Flows installed and refreshed long before later admissions move them
    foreach (plans[k])
      if (model.flows.exists(k) && model.flows[k].state == 2'd1 && dice.chance(30))
        push(synack_of(plans[k]));
    wait_drained();
    for (int i = 0; i < 80 * SLICES; i++) begin
      p = plan_flow(key_in_slice(i % SLICES));
      plans[p.key] = p;
      push(ack_of(p));
    end
    wait_drained();
    wait_cycles(800);
    foreach (plans[k])
      if (dice.chance(50))
        push(client_of(plans[k]));
    wait_drained();

    // Installs and refreshes meet admissions still waiting in a busy insert queue
    for (int s = 0; s < SLICES; s++) begin
      flow_plan_t burst [$];
      for (int i = 0; i < 24; i++) begin
        p = plan_flow(key_in_slice(s));
        plans[p.key] = p;
        burst.push_back(p);
        push(ack_of(p));
        if (i >= 2 + s % 4)
          push((i % 3 == 2) ? client_of(burst[i - 2 - s % 4]) : synack_of(burst[i - 2 - s % 4]));
      end
      foreach (burst[i]) begin
        push((i % 3 == 2) ? client_of(burst[i]) : synack_of(burst[i]));
        push(server_of(burst[i]));
      end
      foreach (burst[i])
        push(client_of(burst[i]));
      wait_drained();
    end

    // An offset install right ahead of the insert that moves its flow
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 8; i++) begin
        g = displacing_key(s, f, 1'b0);
        pg = plan_flow(g);
        plans[g] = pg;
        push(synack_of(plans[f]));
        push(ack_of(pg));
        for (int j = 0; j < i; j++)
          push(filler(s));
        push(client_of(plans[f]));
        push(server_of(plans[f]));
        push(filler(s));
        push(client_of(plans[f]));
        push(server_of(plans[f]));
        wait_drained();
        wait_cycles(60);
        push(synack_of(pg));
        push(client_of(pg));
        push(server_of(pg));
        push(client_of(plans[f]));
        wait_drained();
      end

    // Lookups and an install of a flow that a displacement holds. Lookups take
    // bank cycles ahead of displacement steps, so bursts of requests to the
    // slice between short gaps keep the victim held while lookups find it.
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 4; i++) begin
        int install_at;
        g = displacing_key(s, f, 1'b0);
        pg = plan_flow(g);
        plans[g] = pg;
        install_at = (4 * s + i) % 15;
        push(ack_of(pg));
        for (int j = 0; j < 15; j++) begin
          if (j % 3 == 0)
            for (int k = 0; k < 6; k++)
              push(filler(s));
          if (j == install_at)
            push(synack_of(plans[f]));
          else
            push((j % 2 == 0) ? client_of(plans[f]) : server_of(plans[f]));
          push(miss_in(s));
          push(miss_in(s));
        end
        wait_drained();
        push(client_of(plans[f]));
        push(server_of(plans[f]));
        push(synack_of(pg));
        push(server_of(pg));
        wait_drained();
      end

    // With one move allowed the displaced flow leaves: its install and its age survive
    cfg_write(A_TABLE, 32'h0000_0081);
    wait_drained();
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 4; i++) begin
        g = displacing_key(s, f, 1'b1);
        pg = plan_flow(g);
        plans[g] = pg;
        if (i % 2 == 0)
          push(synack_of(plans[f]));
        else
          push(client_of(plans[f]));
        push(ack_of(pg));
        wait_drained();
        wait_cycles(60);
        push(synack_of(pg));
        push(server_of(pg));
        push(client_of(pg));
        push(server_of(plans[f]));
        wait_drained();
      end
    cfg_write(A_TABLE, RESET_TABLE);
    wait_drained();
    wait_cycles(300);
    $display("BENCH INFO hazards: %0d admission-window hits, %0d moves, %0d evictions", model.window_hits,
             model.stat_moves, model.stat_evict);
    model.final_check(core_now, 1'b0);

    // Writes and inserts that wait in the queues of a busy slice
    check_queued_writes();
    check_queued_inserts();
  endtask

  // Slice 0 is kept busy with a lookup in every cycle, so its writes wait in
  // the write queue for idle cycles. A tick in every count makes most hits
  // refresh an age, and these writes move the installs through every entry of
  // the queue. Each install is looked up while it waits, also a tick later,
  // when the age refresh joins the queued install. Lookups of two flows in one
  // row of a bank pair follow each other too. The installed offsets are read
  // back from the banks at the end.
  localparam int QUEUE_ROUNDS = 360;

  task automatic check_queued_writes();
    flow_plan_t waiting [4][$];
    flow_plan_t settled [$];
    flow_plan_t pair_low [$];
    flow_plan_t pair_high [$];
    flow_plan_t installed [$];
    flow_plan_t p, q;
    int         rounds;

    cfg_write(A_AGING, {19'd0, 5'd0, 8'd0});
    wait_drained();

    // Pending and established flows of slice 0, by bank
    foreach (plans[k])
      if (model.flows.exists(k) && model.flows[k].slice == 3'd0 && model.flows[k].bank >= 0) begin
        if (model.flows[k].state == 2'd1)
          waiting[model.flows[k].bank].push_back(plans[k]);
        else
          settled.push_back(plans[k]);
      end
    for (int r = 0; r < 256; r++)
      for (int b = 0; b < 4; b += 2) begin
        bit [95:0] low, high;
        low = model.slot_key[0][b][r];
        high = model.slot_key[0][b + 1][r];
        if (model.slot_used[0][b][r] && model.slot_used[0][b + 1][r]
            && plans.exists(low) && plans.exists(high)) begin
          pair_low.push_back(plans[low]);
          pair_high.push_back(plans[high]);
        end
      end
    if (settled.size() == 0 || pair_low.size() == 0)
      model.error("slice 0 holds no established flow or no pair of flows in one row");

    rounds = 0;
    for (int i = 0; i < QUEUE_ROUNDS && settled.size() > 0 && pair_low.size() > 0; i++) begin
      int b;
      int j;
      b = i % 4;
      for (int k = 0; k < 4 && waiting[b].size() == 0; k++)
        b = (b + 1) % 4;
      if (waiting[b].size() == 0)
        break;
      p = waiting[b].pop_front();

      // Age refreshes ahead of the install
      repeat (dice.below(4))
        push(client_of(settled[dice.below(settled.size())]));

      // The install and its lookups while it waits
      push(synack_of(p));
      repeat (dice.below(3))
        push(miss_in(0));
      push(server_of(p));
      repeat (dice.below(4))
        push(miss_in(0));
      push(client_of(p));
      repeat (4 + dice.below(6))
        push(miss_in(0));
      push(server_of(p));
      installed.push_back(p);

      // Two flows in one row of a bank pair
      j = dice.below(pair_low.size());
      if (dice.chance(50)) begin
        p = pair_low[j];
        q = pair_high[j];
      end else begin
        p = pair_high[j];
        q = pair_low[j];
      end
      push(client_of(p));
      repeat (dice.below(3))
        push(miss_in(0));
      push(server_of(q));
      rounds++;
    end
    wait_drained();
    wait_cycles(100);

    // Offsets from the banks
    foreach (installed[i])
      push(server_of(installed[i]));
    wait_drained();
    $display("BENCH INFO hazards: %0d installs looked up while their writes waited in slice 0", rounds);
    model.final_check(core_now, 1'b0);
  endtask

  // Admissions wait in the insert queue of slice 0 while a lookup comes in
  // every cycle. Each admitted flow is looked up at least 19 cycles later, a
  // tick or more after its insert was queued, which rewrites the age of the
  // queued entry, and again after that. Burst lengths vary, so that the flows
  // pass through every entry of the queue.
  localparam int INSERT_BURSTS = 24;

  task automatic check_queued_inserts();
    flow_plan_t fresh [$];
    flow_plan_t admitted [$];
    flow_plan_t p;

    for (int burst = 0; burst < INSERT_BURSTS; burst++) begin
      int count;
      count = 5 + dice.below(3);
      fresh.delete();
      for (int i = 0; i < count; i++) begin
        p = plan_flow(key_in_slice(0));
        fresh.push_back(p);
        admitted.push_back(p);
        push(ack_of(p));
        push(miss_in(0));
        push(miss_in(0));
      end
      repeat (8)
        push(miss_in(0));
      foreach (fresh[i]) begin
        push(client_of(fresh[i]));
        push(miss_in(0));
      end
      repeat (10)
        push(miss_in(0));
      foreach (fresh[i])
        push(server_of(fresh[i]));
      wait_drained();
      wait_cycles(200);
    end

    // States from the banks
    foreach (admitted[i])
      push(client_of(admitted[i]));
    wait_drained();
    cfg_write(A_AGING, {19'd0, 5'd8, 8'd200});
    wait_drained();
    wait_cycles(300);
    $display("BENCH INFO hazards: %0d admissions looked up while they waited in slice 0", admitted.size());
    model.final_check(core_now, 1'b0);
  endtask

  // ==========================================================================
  // Test: back-pressure on both outputs
  // ==========================================================================

  // An install's write is made in cycle 7 and queued in cycle 8, so it has
  // waited the write wait in cycle 8 + wait. The slice's request for an idle
  // cycle then passes the slice output register, the top's register at the
  // spine centre and the din_ready register, and the bench samples din_ready
  // one edge later. The bound is the first cycle in which a high din_ready
  // fails, one past the last cycle that the specification allows.
  localparam int IDLE_WAIT    = 3;
  localparam int IDLE_LATENCY = 8 + 3 + 1 + 1;

  // An install in slice s and others of the same slice behind it, followed
  // by misses of that slice in every cycle, so that lookups take every bank
  // cycle of the slice. The writes of the installs behind enter a queue that
  // is not empty, so they leave the wait of the first write running.
  localparam int INSTALLS_BEHIND = 12;

  task automatic check_idle_request(int s, int write_wait, int behind);
    flow_plan_t flows [$];
    for (int i = 0; i <= behind; i++) begin
      flows.push_back(plan_flow(key_in_slice(s)));
      push(ack_of(flows[i]));
    end
    wait_drained();
    wait_cycles(40 + 10 * behind);
    idle_request_bound = IDLE_LATENCY + write_wait;
    idle_request_tag = push_tagged(synack_of(flows[0]));
    for (int i = 1; i <= behind; i++)
      push(synack_of(flows[i]));
    repeat (IDLE_LATENCY + write_wait + 24)
      push(miss_in(s));
    wait_drained();
    if (idle_request_due != 0 || !accepted_at.exists(idle_request_tag))
      model.error($sformatf("slice %0d: the idle-cycle watch did not end", s));
    idle_request_tag = 0;
    wait_cycles(40);
  endtask

  task automatic run_backpressure();
    power_on();
    configure(KEY_B, 32'd512, {19'd0, 5'd5, 8'd2}, RESET_TABLE);
    traffic_on = 1'b1;
    dout_percent = 50;
    evt_percent = 50;
    wait_cycles(2500);
    dout_percent = 0;
    wait_cycles(400);
    dout_percent = 100;
    wait_cycles(300);
    evt_percent = 0;
    wait_cycles(1500);
    evt_percent = 100;
    wait_cycles(200);
    dout_percent = 20;
    evt_percent = 20;
    wait_cycles(2000);
    traffic_on = 1'b0;
    dout_percent = 100;
    evt_percent = 100;
    wait_drained();
    wait_cycles(1500);
    wait_events_quiet(512, 8000);
    model.final_check(core_now - 64, 1'b1);

    // Installs held from their bank by lookups, in every slice. Aging is
    // turned off first and the sweeps under way are left to end, so that the
    // install is the only work that waits.
    cfg_write(A_AGING, {19'd0, 5'd5, 8'd0});
    cfg_write(A_TABLE, {24'd0, 4'(IDLE_WAIT), 4'd8});
    wait_drained();
    wait_cycles(2000);
    for (int s = 0; s < SLICES; s++)
      check_idle_request(s, IDLE_WAIT, 0);
    $display("BENCH INFO backpressure: din_ready fell at most %0d cycles after an install held from its bank",
             idle_request_longest);
    idle_request_longest = 0;
    for (int s = 0; s < SLICES; s++)
      check_idle_request(s, IDLE_WAIT, INSTALLS_BEHIND);
    $display("BENCH INFO backpressure: din_ready fell at most %0d cycles after an install with %0d more behind it",
             idle_request_longest, INSTALLS_BEHIND);
    model.final_check(core_now, 1'b0);

    // Install bursts at full rate
    check_install_rate();

    // Age refreshes behind sweeps held by lookups, in every slice
    check_refresh_waits();

    // Sweeps that wait for the event port while lookups come at full rate
    check_sweep_rate("mass expiry", 1500, 4'd1, 1'b0, 6);
    check_sweep_rate("expiry with the event port held", 400, RESET_TABLE[7:4], 1'b1, 4);
  endtask

  // Installs at full rate in bursts of twelve to each slice in turn. At the
  // reset write wait of 15 the first write of a burst waits from cycle 8 to
  // the bank cycle after the burst's last lookup, 9 cycles, so no slice asks
  // for idle cycles. A burst's twelve writes fit in the 13 write entries
  // outside the reserve, so every window must accept 1,000. The flows are
  // admitted a round at a time, so that each cookie is checked in its own
  // epoch or the one after. Two rounds more than the window takes keep a
  // descriptor on offer to its end.
  localparam int INSTALL_BURST  = 12;
  localparam int INSTALL_ROUNDS = RATE_WINDOW / (SLICES * INSTALL_BURST) + 2;

  task automatic check_install_rate();
    flow_plan_t flows [$];
    flow_plan_t p;
    int         worst;
    real        mean;
    cfg_write(A_TABLE, RESET_TABLE);
    for (int r = 0; r < INSTALL_ROUNDS; r++) begin
      for (int s = 0; s < SLICES; s++)
        repeat (INSTALL_BURST) begin
          p = plan_flow(key_in_slice(s));
          flows.push_back(p);
          push(ack_of(p));
        end
      wait_drained();
    end
    wait_cycles(200);

    // Installs in the order of admission
    foreach (flows[i])
      push(synack_of(flows[i]));
    wait_cycles(2);
    measure_rate(1, "install bursts", RATE_WINDOW, 0, worst, mean);
    wait_drained();
    wait_cycles(100);
    model.final_check(core_now, 1'b0);
  endtask

  // A sweep that lookups keep from the banks counts towards sixteen times the
  // write wait. An age refresh that enters the empty write queue meanwhile
  // waits the write wait of its own, counted from its queueing in cycle 8,
  // so din_ready stays high up to cycle 10 + wait and is seen low by the
  // bench from cycle 12 + wait at the earliest. With a write wait of 15 the
  // sweep's limit is 240. A stream of misses of the slice starts just before
  // a tick, and the refresh joins the queue after the sweep has waited about
  // 100 cycles behind it.
  localparam int REFRESH_WAIT     = 15;
  localparam int REFRESH_TICK_BIT = 5;
  localparam int REFRESH_LEAD     = 96;

  task automatic check_refresh_wait(int s, flow_plan_t p);
    int period;
    period = 1 << REFRESH_TICK_BIT;
    wait_now(((core_now / period) + 1) * period - 1);
    repeat (REFRESH_LEAD)
      push(miss_in(s));
    idle_request_earliest = IDLE_LATENCY - 1 + REFRESH_WAIT;
    idle_request_bound = IDLE_LATENCY + REFRESH_WAIT;
    idle_request_tag = push_tagged(server_of(p));
    repeat (IDLE_LATENCY + REFRESH_WAIT + 24)
      push(miss_in(s));
    wait_drained();
    if (idle_request_due != 0 || !accepted_at.exists(idle_request_tag))
      model.error($sformatf("slice %0d: the idle-cycle watch of the age refresh did not end", s));
    idle_request_tag = 0;
    idle_request_earliest = 0;
  endtask

  task automatic check_refresh_waits();
    flow_plan_t flows [$];
    cfg_write(A_TABLE, {24'd0, 4'(REFRESH_WAIT), 4'd8});
    cfg_write(A_AGING, {19'd0, 5'(REFRESH_TICK_BIT), 8'd200});
    for (int s = 0; s < SLICES; s++) begin
      flows.push_back(plan_flow(key_in_slice(s)));
      push(ack_of(flows[s]));
    end
    wait_drained();
    foreach (flows[s])
      push(synack_of(flows[s]));
    wait_drained();
    idle_request_shortest = 0;
    idle_request_longest = 0;
    for (int s = 0; s < SLICES; s++)
      check_refresh_wait(s, flows[s]);
    $display("BENCH INFO backpressure: din_ready fell %0d to %0d cycles after an age refresh queued behind a held sweep",
             idle_request_shortest, idle_request_longest);
    wait_cycles(100);
    model.final_check(core_now, 1'b0);
  endtask

  // Flows admitted over every slice fall due together at one aging tick,
  // while lookups of unknown flows come in every cycle. Their expiries wait
  // for the event port, which takes a beat per cycle or is held back for two
  // tick periods. Lookups need no event room, so the input keeps its rate
  // apart from idle cycles for the slot writes of the expiries and for
  // sweep steps that lookups keep from the banks. Each such request ends
  // once its work has issued, within the few cycles that the lookups already
  // taken need to pass the banks, so din_ready may stay low for at most 32
  // cycles in a row and every window must accept at least 950.
  localparam int SWEEP_RATE_TICK_BIT = 8;
  localparam int SWEEP_RATE_FLOOR    = 950;
  localparam int SWEEP_STALL_LIMIT   = 32;

  task automatic check_sweep_rate(string what, int flows, bit [3:0] write_wait, bit hold_events, int windows);
    int  period;
    int  boundary;
    int  expiries;
    int  worst;
    real mean;
    period = 1 << SWEEP_RATE_TICK_BIT;
    core_reset(CORE_RESET_MIN, 1, 1'b1);
    configure(KEY_C, RESET_EPOCH_LEN, {19'd0, 5'(SWEEP_RATE_TICK_BIT), 8'd200}, {24'd0, write_wait, 4'd8});
    for (int i = 0; i < flows; i++)
      push(ack_of(plan_flow(key_in_slice(i % SLICES))));
    wait_drained();

    // Limit 1 after the next tick, so that every flow is due at the tick after
    boundary = ((core_now / period) + 1) * period;
    wait_now(boundary + 8);
    miss_feed = 1'b1;
    cfg_write(A_AGING, {19'd0, 5'(SWEEP_RATE_TICK_BIT), 8'd1});
    expiries = model.stat_expiry;
    wait_now(boundary + period - 32);
    if (hold_events)
      evt_percent = 0;
    measure_rate(windows, what, SWEEP_RATE_FLOOR, SWEEP_STALL_LIMIT, worst, mean);
    evt_percent = 100;
    miss_feed = 1'b0;
    wait_drained();
    wait_events_quiet(512, 12000);
    $display("BENCH INFO backpressure: %s of %0d flows, %0d expiries", what, flows, model.stat_expiry - expiries);
    model.final_check(core_now - 64, 1'b1);
  endtask

  // ==========================================================================
  // Test: aging, sleep and the sweep race
  // ==========================================================================

  task automatic wait_now(int target);
    while (core_now < target)
      @(posedge clk);
  endtask

  // Admits a flow into row 0 of a bank. Flows for banks 2 and 3 have row B 0,
  // and others fill their slots in banks 0 and 1 first.
  task automatic place_in_row0(int s, int bank, output flow_plan_t p);
    bit [95:0] k;
    bit [31:0] h;
    for (int tries = 0; tries < 8; tries++) begin
      if (bank < 2)
        k = key_in_row(s, 0);
      else begin
        do begin
          k = traffic.fresh_key();
          h = toeplitz(model.toep, k);
        end while (int'(slice_of(h)) != s || h[15:8] != 8'd0 || h[7:0] == 8'd0);
        for (int b = 0; b < 2; b++)
          if (!model.slot_used[s][b][h[7:0]])
            push(ack_of(plan_flow(key_in_row(s, int'(h[7:0])))));
        wait_drained();
      end
      p = plan_flow(k);
      push(ack_of(p));
      wait_drained();
      if (model.flows.exists(k) && model.flows[k].bank == bank && model.flows[k].row == 0)
        return;
    end
    model.error($sformatf("no flow placed in row 0 of bank %0d in slice %0d", bank, s));
  endtask

  task automatic run_aging();
    flow_plan_t alive [$];
    flow_plan_t idle [$];
    flow_plan_t crowd [$];
    flow_plan_t p;
    int         tick_counts;
    longint     race_end;
    realtime    idle_start, idle_end;
    int         idle_from_now;
    longint     idle_from_events;

    power_on();
    configure(KEY_A, RESET_EPOCH_LEN, {19'd0, 5'd6, 8'd2}, RESET_TABLE);
    tick_counts = 64;

    // Flows in every slice, half of them established
    for (int i = 0; i < 96; i++) begin
      p = plan_flow(key_in_slice(i % SLICES));
      if (i % 2 == 0)
        alive.push_back(p);
      else
        idle.push_back(p);
      push(ack_of(p));
    end
    wait_drained();
    for (int i = 0; i < 96; i += 2) begin
      push(synack_of(alive[i / 2]));
      if (i % 4 == 0)
        push(synack_of(idle[i / 2]));
    end
    wait_drained();

    // Keep one half in use while the other ages out
    repeat (14) begin
      foreach (alive[i])
        push((i % 2 == 0) ? client_of(alive[i]) : server_of(alive[i]));
      wait_drained();
      wait_cycles(150);
    end

    // Let every slice sleep after a sweep, then a lookup and a tick reach sleeping slices
    wait_now(((core_now / tick_counts) + 1) * tick_counts + 44);
    for (int i = 0; i < 8; i++)
      push(server_of(alive[i * 5]));
    wait_drained();

    // Power window: nothing offered for 2.5 us while the ticks sweep the slices
    wait_cycles(64);
    idle_start = $realtime;
    idle_from_now = core_now;
    idle_from_events = events_total;
    idle_watch = 1'b1;
    wait_now(((core_now / tick_counts) + 1) * tick_counts + 40);
    wait_cycles(2 * 8 * tick_counts);
    while ($realtime - idle_start < 2500.0)
      @(posedge clk);
    idle_watch = 1'b0;
    idle_end = $realtime;
    $display("BENCH INFO aging: idle window of %0d ticks and %0d events", core_now / tick_counts
             - idle_from_now / tick_counts, events_total - idle_from_events);
    if (core_now / tick_counts - idle_from_now / tick_counts < 2)
      model.error("fewer than two aging ticks in the idle window");
    $display("FIGURE idle_start_ns %0d", longint'($ceil(idle_start)));
    $display("FIGURE idle_end_ns %0d", longint'($floor(idle_end)));

    // Many flows of every slice fall due together; lookups run through their sweeps
    for (int i = 0; i < 400; i++) begin
      p = plan_flow(key_in_slice(i % SLICES));
      crowd.push_back(p);
      push(ack_of(p));
    end
    wait_drained();
    wait_now(((core_now / tick_counts) + 2) * tick_counts - 2);
    for (int i = 0; i < 400; i++) begin
      int j;
      flow_plan_t q;
      j = dice.below(crowd.size());
      q = crowd[j];
      crowd.delete(j);
      push(server_of(q));
      push(filler(slice_of_key(q.key)));
    end
    wait_drained();
    race_end = cycle;
    wait_cycles(2 * 8 * tick_counts);
    wait_events_quiet(2 * 8 * tick_counts, 12000);
    $display("BENCH INFO aging: %0d expiries, the last %0d cycles after the race began",
             model.stat_expiry, last_event_cycle - race_end);

    // Sweeps of a 64-count tick run back to back, so aging is turned off until
    // they have ended
    cfg_write(A_AGING, {19'd0, 5'd6, 8'd0});
    wait_drained();
    wait_cycles(2 * 8 * 128);

    // Lookups right behind the sweep step that expires their flow. With a limit
    // of one tick, flows admitted in one tick period expire at the next tick.
    // The tick comes every 1,024 cycles, longer than a sweep, so the first sweep
    // steps after it read row 0, where a flow stands in each bank. Misses keep
    // the slice busy across the tick. Short gaps then let the sweep take one
    // step at a time, expiring these flows in bank order, and three lookups of
    // each flow follow its gap.
    tick_counts = 128;
    cfg_write(A_AGING, {19'd0, 5'd7, 8'd1});
    wait_drained();
    wait_now(((core_now / tick_counts) + 1) * tick_counts + 4);
    for (int s = 0; s < SLICES; s++) begin
      flow_plan_t row0 [4];
      for (int b = 0; b < 4; b++)
        place_in_row0(s, b, row0[b]);
      wait_now(((core_now / tick_counts) + 1) * tick_counts - 6);
      repeat (120)
        push(miss_in(s));
      foreach (row0[b]) begin
        repeat (3)
          push(filler(s));
        repeat (3)
          push(server_of(row0[b]));
      end
      wait_drained();
    end
    wait_cycles(2 * 8 * tick_counts);
    wait_events_quiet(2 * 8 * tick_counts, 12000);
    $display("BENCH INFO aging: %0d expiries after the lookups behind the sweep", model.stat_expiry);
    model.final_check(core_now - 2 * tick_counts, 1'b1);

    // A limit lowered between ticks acts in the sweep of the next tick
    check_limit_between_ticks();

    // A tick during a sweep, and a limit of 32 ticks
    check_sweep_again();
    check_limit_32();
  endtask

  // Flows admitted in one tick period are one tick behind after the next
  // tick, which a limit of 3 keeps. The limit falls to 1 well after that
  // tick's sweep has ended (192 counts, 1,536 cycles of an idle engine), so
  // the flows are due, but no sweep runs until the tick after.
  localparam int SWEEP_TICK_BIT   = 9;
  localparam int SWEEP_END_COUNTS = 192;

  task automatic check_limit_between_ticks();
    int period;
    int boundary;
    int expiries;
    period = 1 << SWEEP_TICK_BIT;
    cfg_write(A_AGING, {19'd0, 5'(SWEEP_TICK_BIT), 8'd3});
    wait_drained();
    wait_now(((core_now / period) + 1) * period + 8);
    for (int i = 0; i < 16; i++)
      push(ack_of(plan_flow(key_in_slice(i % SLICES))));
    wait_drained();
    boundary = ((core_now / period) + 1) * period;
    wait_now(boundary + SWEEP_END_COUNTS);
    expiry_barred = 1'b1;
    cfg_write(A_AGING, {19'd0, 5'(SWEEP_TICK_BIT), 8'd1});
    wait_drained();
    expiries = model.stat_expiry;
    wait_now(boundary + period - model.tolerance - 2);
    expiry_barred = 1'b0;
    wait_now(boundary + period + SWEEP_END_COUNTS);
    wait_events_quiet(256, 8000);
    $display("BENCH INFO aging: %0d expiries in the sweep after a limit lowered between ticks",
             model.stat_expiry - expiries);
    model.final_check(core_now - SWEEP_END_COUNTS, 1'b1);
  endtask

  // A tick that comes while a sweep is under way makes the slice sweep again
  // once it ends. The event port is held back from before tick T - 1, so the
  // sweep of that tick stops at the expiries in rows 200 and up, and is still
  // there at tick T. Flows admitted after tick T - 1 into rows that the sweep
  // had passed fall due at tick T. Once the port is released, about 75 rows
  // and 28 expiries lie ahead up to row 32 of the next sweep, some 50 counts,
  // so the flows must have left 160 counts after the release, well before
  // tick T + 1.
  localparam int AGAIN_TICK_BIT = 8;
  localparam int AGAIN_DEADLINE = 160;

  task automatic check_sweep_again();
    int period;
    int boundary;
    int expiries;
    period = 1 << AGAIN_TICK_BIT;
    core_reset(CORE_RESET_MIN, 0, 1'b1);
    configure(KEY_A, RESET_EPOCH_LEN, {19'd0, 5'(AGAIN_TICK_BIT), 8'd1}, RESET_TABLE);

    // Flows due at tick T - 1, in bank 0 of slice 0
    boundary = ((core_now / period) + 1) * period;
    wait_now(boundary + 8);
    for (int i = 0; i < 12; i++)
      push(ack_of(plan_flow(key_in_row(0, 200 + 4 * i))));
    wait_drained();

    // Flows due at tick T, behind the sweep of tick T - 1
    evt_percent = 0;
    wait_now(boundary + period + 24);
    for (int i = 0; i < 16; i++)
      push(ack_of(plan_flow(key_in_row(0, 2 + 2 * i))));
    wait_drained();

    // Tick T comes while the sweep waits for the event port
    wait_now(boundary + 2 * period + 16);
    expiries = model.stat_expiry;
    evt_percent = 100;
    wait_now(boundary + 2 * period + 16 + AGAIN_DEADLINE);
    $display("BENCH INFO aging: %0d expiries after a tick during a sweep", model.stat_expiry - expiries);
    model.final_check(boundary + 2 * period + model.tolerance, 1'b1);
  endtask

  // A limit of 32 ticks, whose only set bit is bit 5. A tick comes every 4
  // counts, so sweeps run back to back, and a flow has left at most two sweep
  // lengths (192 counts) after it falls due.
  task automatic check_limit_32();
    int start;
    int expiries;
    cfg_write(A_AGING, {19'd0, 5'd2, 8'd32});
    wait_drained();
    start = core_now;
    expiries = model.stat_expiry;
    for (int i = 0; i < 32; i++)
      push(ack_of(plan_flow(key_in_slice(i % SLICES))));
    wait_drained();
    wait_now(start + 4 * 32 + 16 + 240);
    $display("BENCH INFO aging: %0d expiries with a limit of 32 ticks", model.stat_expiry - expiries);
    model.final_check(start + 4 * 32 + 16, 1'b1);
  endtask

  // ==========================================================================
  // Test: resets of each domain in mid-traffic
  // ==========================================================================

  task automatic run_traffic(int cycles);
    traffic_on = 1'b1;
    wait_cycles(cycles);
    traffic_on = 1'b0;
  endtask

  task automatic reconfigure();
    configure(KEY_A, 32'd256, {19'd0, 5'd5, 8'd3}, RESET_TABLE);
  endtask

  // Core resets that fall between two edges while a descriptor is on offer
  // in every cycle and results are in flight. Descriptors taken before the
  // quiet edge are discarded; none may be taken from it on.
  task automatic check_reset_entry();
    offer_in_reset = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      traffic_on = 1'b1;
      wait_cycles(150 + 7 * phase);
      core_reset(20, 2 * phase + 1, 1'b0);
      traffic_on = 1'b0;
      wait_ready_after_reset();
      reconfigure();
    end
    offer_in_reset = 1'b0;
    $display("BENCH INFO resets: %0d descriptors taken after rst_n fell, the last at edge %0d, results to edge %0d; none allowed from edge %0d",
             entry_transfers, entry_last_transfer, entry_last_result, RESET_QUIET_EDGE);
  endtask

  task automatic run_resets();
    bit [95:0] k;
    bit [31:0] isn, cookie;
    int        tag;

    power_on();
    reconfigure();
    run_traffic(400);
    check_reset_entry();

    // A core reset in each core cycle of a timebase transfer, in mid-traffic
    for (int phase = 0; phase < 8; phase++) begin
      traffic_on = 1'b1;
      if (phase == 3) begin
        // Event port held after a first beat across the reset
        traffic_on = 1'b0;
        wait_drained();
        configure(KEY_A, 32'd256, {19'd0, 5'd4, 8'd1}, RESET_TABLE);
        traffic_on = 1'b1;
        evt_stop_after_first = 1'b1;
        while (!evt_stopped && cycle < watchdog_cycles)
          @(posedge clk);
        wait_cycles(20);
      end
      if (phase == 5) begin
        // Every slice asleep, so the reset must open the gates
        traffic_on = 1'b0;
        wait_drained();
        wait_cycles(600);
      end
      if (phase == 6) begin
        traffic_on = 1'b0;
        wait_drained();
        k = traffic.fresh_key();
        isn = dice.next32();
        tag = push_tagged(traffic.client_syn(k, isn));
        wait_tag(tag);
        cookie = results_by_tag[tag].desc[123:92];
        traffic_on = 1'b1;
      end
      core_reset(CORE_RESET_MIN + phase % 2, phase, 1'b0);
      traffic_on = 1'b0;
      wait_ready_after_reset();
      evt_stop_after_first = 1'b0;
      evt_stopped = 1'b0;
      if (phase == 6) begin
        cfg_write(A_CONTROL, 32'h1);
        tag = push_tagged(traffic.client_ack(k, isn, cookie));
        wait_tag(tag);
        if (results_by_tag[tag].verdict == V_ADMIT)
          model.error("a cookie issued before the core reset was admitted");
      end
      reconfigure();
      run_traffic(250);
    end

    // Timebase resets alone leave the core running
    for (int phase = 1; phase < 8; phase += 4) begin
      traffic_on = 1'b1;
      wait_cycles(100);
      timebase_reset(TB_RESET_MIN, phase);
      cfg_read(A_TIME);
      wait_cycles(150);
      traffic_on = 1'b0;
      wait_drained();
      cfg_read(A_TIME);
    end
    run_traffic(300);
    wait_drained();
    wait_cycles(200);
    model.final_check(core_now, 1'b0);
  endtask

  // ==========================================================================
  // Test: both resets together
  // ==========================================================================

  // Four edges at offsets in ns from a timebase edge plus a phase
  task automatic both_resets(real core_at, int core_cycles, real tb_at, int tb_cycles, int phase);
    real times [4];
    int  order [4];
    real now_ns;
    times[0] = core_at;
    times[1] = core_at + period_ns * core_cycles + 0.29;
    times[2] = tb_at;
    times[3] = tb_at + 8.0 * tb_cycles + 0.41;
    order = '{0, 1, 2, 3};
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++)
        if (times[order[j]] < times[order[i]]) begin
          int t;
          t = order[i];
          order[i] = order[j];
          order[j] = t;
        end
    @(posedge tb_clk);
    #(period_ns * phase + 0.21);
    now_ns = 0.0;
    foreach (order[i]) begin
      #(times[order[i]] - now_ns);
      now_ns = times[order[i]];
      case (order[i])
        0: begin
          rst_n = 1'b0;
          rst_state = 1;
          rst_grace = 0;
        end
        1: rst_n = 1'b1;
        2: begin
          tb_rst_n = 1'b0;
          now_slack += 2;
        end
        default: begin
          tb_rst_n = 1'b1;
          tb_reset_cycle = cycle + 40;
        end
      endcase
    end
  endtask

  task automatic run_both_resets();
    power_on();
    reconfigure();
    run_traffic(300);
    for (int v = 0; v < 4; v++) begin
      traffic_on = 1'b1;
      $display("BENCH INFO both resets, case %0d at cycle %0d", v, cycle);
      case (v)
        0: both_resets(0.0, JOINT_RESET_MIN, 0.0, TB_RESET_MIN, 1);
        1: both_resets(0.0, JOINT_RESET_MIN + 16, 0.0, TB_RESET_MIN, 4);
        2: both_resets(3.0 * period_ns, JOINT_RESET_MIN, 0.0, TB_RESET_MIN, 6);
        default: both_resets(0.0, CORE_RESET_MIN, 100.0 * period_ns, TB_RESET_MIN, 3);
      endcase
      traffic_on = 1'b0;
      wait_ready_after_reset();
      cfg_read(A_TIME);
      reconfigure();
      run_traffic(300);
      cfg_read(A_TIME);
      wait_drained();
    end
    model.final_check(core_now, 1'b0);
  endtask

  // ==========================================================================
  // Test: timebase resets in every phase of the Gray transfer
  // ==========================================================================

  task automatic run_timebase();
    flow_plan_t issued [$];
    flow_plan_t p;
    int         tag;

    power_on();
    cfg_write(A_EPOCH_LEN, 32'd16384);
    cfg_write(A_AGING, {19'd0, 5'd12, 8'd1});
    write_key(KEY_B);
    cfg_write(A_CONTROL, 32'h1);
    wait_drained();

    // Flows admitted and cookies issued before the resets
    for (int i = 0; i < 32; i++)
      push(ack_of(plan_flow(key_in_slice(i % SLICES))));
    for (int i = 0; i < 24; i++) begin
      p = plan_flow(traffic.fresh_key());
      tag = push_tagged(traffic.client_syn(p.key, p.isn));
      wait_tag(tag);
      p.cookie = results_by_tag[tag].desc[123:92];
      issued.push_back(p);
    end
    wait_drained();

    traffic.mix_config = 20;
    traffic.mix_open = 20;
    for (int phase = 0; phase < 8; phase++) begin
      offer_percent = 60;
      traffic_on = 1'b1;
      wait_cycles(60 + 7 * phase);
      timebase_reset(TB_RESET_MIN + phase / 4, phase);
      cfg_read(A_TIME);
      wait_cycles(120);
      traffic_on = 1'b0;
      wait_drained();
      for (int i = 0; i < 3; i++)
        push(ack_of(issued.pop_front()));
      cfg_read(A_TIME);
      cfg_read(A_STATUS);
      wait_cycles(80);
      cfg_read(A_TIME);
      wait_drained();
    end
    wait_cycles(300);
    model.final_check(core_now, 1'b0);
  endtask

  // ==========================================================================
  // Test: window scaling of spliced connections
  // ==========================================================================

  // Result of one tagged descriptor, checked for its verdict
  task automatic result_of(stimulus_t st, bit [3:0] verdict, string what, output result_t r);
    int tag;
    tag = push_tagged(st);
    wait_tag(tag);
    r = results_by_tag[tag];
    if (r.verdict != verdict)
      model.error($sformatf("%s: %s, expected %s", what, verdict_name(r.verdict), verdict_name(verdict)));
  endtask

  // A connection whose SYN carries client_ws and whose server's SYN-ACK
  // carries server_ws, with the scales that the SYNACK and ADMIT results must carry
  task automatic scaled_connection(string label, bit [3:0] client_ws, bit [3:0] server_ws,
                                   bit [3:0] synack_ws, bit [3:0] admit_ws, output flow_plan_t p);
    result_t  r;
    tcp_t     t;
    bit [2:0] code;
    p = plan_flow(traffic.fresh_key());
    p.server_ws = server_ws;
    result_of(traffic.segment(1'b0, p.key, p.isn, 32'd0, F_SYN, 16'd1460, client_ws), V_SYNACK,
              $sformatf("wscale case %s, client SYN", label), r);
    t = r.desc;
    p.cookie = t.seq;
    if (t.wscale != synack_ws)
      model.error($sformatf("wscale case %s: SYNACK result wscale %0d for a SYN with wscale %0d, expected %0d",
                            label, t.wscale, client_ws, synack_ws));
    code = (synack_ws == 4'd15) ? 3'd0 : ws_code_of(client_ws);
    if (p.cookie[26:24] != code)
      model.error($sformatf("wscale case %s: cookie ws code %0d for a SYN with wscale %0d, expected %0d", label,
                            p.cookie[26:24], client_ws, code));
    result_of(ack_of(p), V_ADMIT, $sformatf("wscale case %s, cookie ACK", label), r);
    t = r.desc;
    if (t.wscale != admit_ws)
      model.error($sformatf("wscale case %s: ADMIT result wscale %0d, expected %0d", label, t.wscale, admit_ws));
    result_of(synack_of(p), V_INSTALL, $sformatf("wscale case %s, server SYN-ACK", label), r);
  endtask

  // A data segment of one side with the given window, which must leave as want
  task automatic check_window(string label, flow_plan_t p, bit dir, bit [15:0] window, bit [15:0] want);
    tcp_t      t;
    bit [15:0] payload;
    result_t   r;
    payload = 16'(dice.next32());
    if (dir)
      t = tcp_segment(1'b1, p.key, p.server_isn + 32'd1, p.isn + 32'd1, F_ACK, window, 16'd0, 4'd15, payload, 1'b0);
    else
      t = tcp_segment(1'b0, p.key, p.isn + 32'd1, p.cookie + 32'd1, F_ACK | F_PSH, window, 16'd0, 4'd15, payload,
                      1'b0);
    result_of('{desc: t, payload: payload, tag: 0}, V_SPLICE,
              $sformatf("wscale case %s, %s data", label, dir ? "server" : "client"), r);
    t = r.desc;
    if (t.window != want)
      model.error($sformatf("wscale case %s: %s window %0d left as %0d, expected %0d", label,
                            dir ? "server" : "client", window, t.window, want));
  endtask

  // The cases of a client without the option, a server without it, a client
  // scale the cookie cannot carry, and a SYNACK write between a SYN and its
  // ACK, then every combination through the model, ending in expiry events
  localparam int WSCALE_EPOCH_LENGTH = 256;

  task automatic run_wscale();
    flow_plan_t p;
    flow_plan_t d [3];
    int         e;

    power_on();

    // Proxy scale 13, at once while no key is valid
    cfg_write(A_SYNACK, 32'h000D_FFFF);
    configure(KEY_B, WSCALE_EPOCH_LENGTH, {19'd0, 5'd8, 8'd200}, RESET_TABLE);
    cfg_read(A_SYNACK);
    cfg_read(A_STATUS);

    // a: no option from the client, so none to it and none to the server
    scaled_connection("a", 4'd15, 4'd15, 4'd15, 4'd15, p);
    check_window("a", p, 1'b1, 16'd52057, 16'd52057);
    check_window("a", p, 1'b0, 16'd52057, 16'd52057);

    // b: client scale 1, no option from the server
    scaled_connection("b", 4'd1, 4'd15, 4'd13, 4'd1, p);
    check_window("b", p, 1'b0, 16'd40, 16'd80);
    check_window("b", p, 1'b0, 16'd40000, 16'd65535);
    check_window("b", p, 1'b1, 16'd52057, 16'd6);

    // c: client scale 14, which the cookie cannot carry
    scaled_connection("c", 4'd14, 4'd15, 4'd15, 4'd15, p);
    check_window("c", p, 1'b0, 16'd53, 16'd53);
    check_window("c", p, 1'b1, 16'd53, 16'd53);
    scaled_connection("c", 4'd7, 4'd5, 4'd15, 4'd15, p);
    check_window("c", p, 1'b0, 16'd53, 16'd53);
    check_window("c", p, 1'b1, 16'd53, 16'd53);

    // Both sides in force: the client's window is copied
    scaled_connection("both", 4'd2, 4'd3, 4'd13, 4'd2, p);
    check_window("both", p, 1'b0, 16'd1000, 16'd1000);
    check_window("both", p, 1'b1, 16'd65535, 16'd63);

    // d: scale 9 when the SYNs are answered, 3 written before their ACKs
    cfg_write(A_SYNACK, 32'h0009_FFFF);
    cfg_read(A_STATUS);
    read_epoch(e);
    wait_epoch(e + 1);
    cfg_read(A_STATUS);
    begin
      result_t r;
      tcp_t    t;
      for (int i = 0; i < 2; i++) begin
        d[i] = plan_flow(traffic.fresh_key());
        d[i].server_ws = 4'd0;
        result_of(traffic.segment(1'b0, d[i].key, d[i].isn, 32'd0, F_SYN, 16'd1460, 4'd2), V_SYNACK,
                  "wscale case d, client SYN", r);
        t = r.desc;
        d[i].cookie = t.seq;
        if (t.wscale != 4'd9)
          model.error($sformatf("wscale case d: SYNACK result wscale %0d, expected 9", t.wscale));
      end
      cfg_write(A_SYNACK, 32'h0003_FFFF);
      cfg_read(A_SYNACK);
      cfg_read(A_STATUS);

      // The first ACK in the same epoch, the second in the next
      result_of(ack_of(d[0]), V_ADMIT, "wscale case d, cookie ACK", r);
      result_of(synack_of(d[0]), V_INSTALL, "wscale case d, server SYN-ACK", r);
      check_window("d", d[0], 1'b1, 16'd14752, 16'd28);
      wait_epoch(e + 2);
      result_of(ack_of(d[1]), V_ADMIT, "wscale case d, cookie ACK of the epoch before", r);
      result_of(synack_of(d[1]), V_INSTALL, "wscale case d, server SYN-ACK", r);
      check_window("d", d[1], 1'b1, 16'd14752, 16'd28);
    end
    scaled_connection("d after the epoch", 4'd2, 4'd0, 4'd3, 4'd2, d[2]);
    check_window("d after the epoch", d[2], 1'b1, 16'd14752, 16'd1844);

    // A proxy scale of 15 sends no option, so no scale is in force; 14 is sent
    cfg_write(A_SYNACK, 32'h000F_FFFF);
    wait_epoch(e + 3);
    scaled_connection("proxy scale 15", 4'd2, 4'd3, 4'd15, 4'd15, p);
    check_window("proxy scale 15", p, 1'b1, 16'd1000, 16'd1000);
    check_window("proxy scale 15", p, 1'b0, 16'd1000, 16'd1000);
    cfg_write(A_SYNACK, 32'h000E_FFFF);
    wait_epoch(e + 4);
    scaled_connection("proxy scale 14", 4'd2, 4'd15, 4'd14, 4'd2, p);
    check_window("proxy scale 14", p, 1'b1, 16'd65535, 16'd3);
    check_window("proxy scale 14", p, 1'b0, 16'd1000, 16'd4000);

    // Random options on both sides through the model
    for (int i = 0; i < 96; i++) begin
      p = plan_flow(traffic.fresh_key());
      begin
        int tag;
        tag = push_tagged(traffic.client_syn(p.key, p.isn));
        wait_tag(tag);
        p.cookie = results_by_tag[tag].desc[123:92];
      end
      push(ack_of(p));
      if (i % 8 != 7)
        push(synack_of(p));
      repeat (3) begin
        push(client_of(p));
        push(server_of(p));
      end
    end
    wait_drained();

    // Every flow leaves as an expiry, with its scales in the event
    cfg_write(A_AGING, {19'd0, 5'd4, 8'd1});
    wait_drained();
    wait_cycles(2 * 8 * 16 * 8);
    wait_events_quiet(512, 12000);
    $display("BENCH INFO wscale: %0d expiries", model.stat_expiry);
    if (model.flows.num() != 0)
      model.error($sformatf("%0d flows never left as expiries", model.flows.num()));
    model.final_check(core_now - 64, 1'b1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("errors=%d", error_limit))
      error_limit = ERROR_LIMIT;
    traffic = new(model, 64'(seed) * 64'h0000_0100_0000_01B3 + 64'd5);
    dice = new(64'(seed) + 64'd77);
    case (test)
      "workload": watchdog_cycles = 70000;
      "fill":     watchdog_cycles = 200000;
      "hazards":  watchdog_cycles = 120000;
      "aging":    watchdog_cycles = 60000;
      "backpressure": watchdog_cycles = 60000;
      default:    watchdog_cycles = 30000;
    endcase
    $display("BENCH INFO test %s seed %0d period %0.4f ns", test, seed, period_ns);
    case (test)
      "workload":     run_workload();
      "latency":      run_latency();
      "cookies":      run_cookies();
      "config":       run_config();
      "fill":         run_fill();
      "hazards":      run_hazards();
      "backpressure": run_backpressure();
      "aging":        run_aging();
      "resets":       run_resets();
      "both_resets":  run_both_resets();
      "timebase":     run_timebase();
      "wscale":       run_wscale();
      default:        model.error($sformatf("unknown test %s", test));
    endcase
    finish_run("");
  end

endmodule
