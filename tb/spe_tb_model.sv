// ----------------------------------------------------------------------------
// spe_tb_model.sv: reference model and scoreboard of the testbench
// ----------------------------------------------------------------------------

package spe_tb_model_pkg;

  import spe_tb_pkg::*;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    bit [223:0] desc;
    longint     cycle;
    int         now;
    int         events_done;
    bit [15:0]  payload;
    int         tag;
  } accepted_t;

  typedef struct {
    bit [95:0] key;
    bit [2:0]  slice;
    bit [7:0]  row_a;
    bit [7:0]  row_b;
    int        bank;
    int        row;
    bit [1:0]  state;
    bit [31:0] offset;
    bit [3:0]  pws;
    bit [3:0]  sws;
    bit [2:0]  cws;
    int        age_lo;
    int        age_hi;
    longint    admit_cycle;
    longint    bank_free_until;
    bit        gone;
    bit        loose;
  } flow_t;

  typedef struct {
    bit [2:0] kind;
    flow_t    flow;
  } expected_event_t;

  // Cookie unit: keys, MSS tables, epoch and staged writes
  typedef struct {
    bit [127:0] key_cur;
    bit [127:0] key_prev;
    bit         valid_cur;
    bit         valid_prev;
    mss_table_t mss_cur;
    mss_table_t mss_prev;
    bit [31:0]  len_cur;
    bit [3:0]   scale_cur;
    bit [3:0]   scale_prev;
    bit [127:0] key_staged;
    mss_table_t mss_staged;
    bit [31:0]  len_staged;
    bit [3:0]   scale_staged;
    bit         key_pending;
    bit         mss_pending;
    bit         len_pending;
    bit         scale_pending;
    bit [95:0]  key_hold;
    bit [15:0]  epoch;
    longint     start_lo;
    longint     start_hi;
  } cookie_state_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class spe_model;

    // Checking
    int     errors;
    int     error_limit;
    longint cycle;
    int     tolerance;
    int     window_max;
    int     insert_win;
    int     move_win;

    // Registers
    bit            enable;
    bit [31:0]     synack_reg;
    bit [31:0]     aging_reg;
    bit [31:0]     table_reg;
    bit [127:0]    toep;
    bit            admitted;
    bit [31:0]     shadow_len;
    bit [31:0]     shadow_mss [4];
    cookie_state_t cookie_unit;
    cookie_state_t unit_choices [$];
    int            current_now;
    longint        count [7];

    // Time read-back
    bit        time_seen;
    bit [31:0] time_last;
    bit        time_fresh;
    bit        time_loose;
    int        time_value;

    // Flow table
    flow_t           flows [bit [95:0]];
    flow_t           doomed [bit [95:0]];
    flow_t           expired [bit [95:0]];
    // Arrays by slice have an entry for each value of the 3-bit slice
    // field. Verilator loses the queue operations on an element of an
    // unpacked array whose size is not a power of two (six slices).
    expected_event_t expect_ev [8][$];
    bit              toggle [8];
    bit [95:0]       slot_key [8][4][256];
    bit              slot_used [8][4][256];
    bit [255:0]      age_offsets;

    // Figures
    int stat_moves;
    int stat_fail;
    int stat_evict;
    int stat_expiry;
    int first_loss_occupancy;
    int first_loss_slice;
    int first_loss_kind;
    int verdicts [16];
    int reasons [16];
    int epoch_steps;
    int window_hits;

    function new();
      errors = 0;
      error_limit = 5;
      cycle = 0;
      tolerance = 3;
      window_max = 32;
      // An insert waits in its queue while the event port is held back, so
      // the bank of a new or moved flow is left unchecked for this long.
      insert_win = 4096;
      move_win = 4096;
      stat_moves = 0;
      stat_fail = 0;
      stat_evict = 0;
      stat_expiry = 0;
      first_loss_occupancy = -1;
      first_loss_slice = -1;
      first_loss_kind = 0;
      epoch_steps = 0;
      window_hits = 0;
      foreach (verdicts[i]) verdicts[i] = 0;
      foreach (reasons[i]) reasons[i] = 0;
      reset(0, 0);
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void error(string text);
      errors++;
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
    endfunction

    function string describe(result_t r);
      tcp_t t;
      t = r.desc;
      if (t.kind == 2'd1)
        return $sformatf("%s r%0d cfg %s addr %02h data %08h", verdict_name(r.verdict), r.reason,
                         t.dir ? "wr" : "rd", r.desc[207:200], r.desc[31:0]);
      return $sformatf("%s r%0d sl%0d st%0d bk%0d win%0d k%0d d%0d %08h:%0d>%08h:%0d seq %08h ack %08h fl %02h win %04h cs %04h mss %0d ws %0d",
                       verdict_name(r.verdict), r.reason, r.slice, r.state, r.bank, r.window, t.kind, t.dir,
                       t.src_ip, t.src_port, t.dst_ip, t.dst_port, t.seq, t.ack, t.flags, t.window,
                       t.checksum, t.mss, t.wscale);
    endfunction

    function void compare(accepted_t entry, result_t got, result_t want, bit [239:0] care, string what);
      if (((got ^ want) & care) != '0)
        error($sformatf("%s (accepted at cycle %0d)\n    got  %s\n    want %s", what, entry.cycle,
                        describe(got), describe(want)));
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // now_lo and now_hi bound the core's time when the reset ends
    function void reset(int now_lo, int now_hi);
      enable = 1'b0;
      synack_reg = RESET_SYNACK;
      aging_reg = RESET_AGING;
      table_reg = RESET_TABLE;
      toep = RESET_TOEPLITZ;
      admitted = 1'b0;
      shadow_len = RESET_EPOCH_LEN;
      for (int i = 0; i < 4; i++)
        shadow_mss[i] = {reset_mss_table()[2 * i + 1], reset_mss_table()[2 * i]};
      cookie_unit.key_cur = '0;
      cookie_unit.key_prev = '0;
      cookie_unit.valid_cur = 1'b0;
      cookie_unit.valid_prev = 1'b0;
      cookie_unit.mss_cur = reset_mss_table();
      cookie_unit.mss_prev = reset_mss_table();
      cookie_unit.mss_staged = reset_mss_table();
      cookie_unit.len_cur = RESET_EPOCH_LEN;
      cookie_unit.len_staged = RESET_EPOCH_LEN;
      cookie_unit.scale_cur = RESET_SYNACK[19:16];
      cookie_unit.scale_prev = RESET_SYNACK[19:16];
      cookie_unit.scale_staged = RESET_SYNACK[19:16];
      cookie_unit.key_staged = '0;
      cookie_unit.key_pending = 1'b0;
      cookie_unit.mss_pending = 1'b0;
      cookie_unit.len_pending = 1'b0;
      cookie_unit.scale_pending = 1'b0;
      cookie_unit.key_hold = '0;
      cookie_unit.epoch = 16'd0;
      unit_choices.delete();
      current_now = now_lo;
      cookie_unit.start_lo = longint'(now_lo) - tolerance;
      cookie_unit.start_hi = longint'(now_hi) + tolerance;
      foreach (count[i]) count[i] = 0;
      time_seen = 1'b0;
      time_last = '0;
      time_fresh = 1'b0;
      time_loose = 1'b0;
      flows.delete();
      doomed.delete();
      expired.delete();
      for (int s = 0; s < SLICES; s++) begin
        expect_ev[s].delete();
        toggle[s] = 1'b0;
        for (int b = 0; b < 4; b++)
          for (int r = 0; r < 256; r++) begin
            slot_used[s][b][r] = 1'b0;
            slot_key[s][b][r] = '0;
          end
      end
      age_offsets = '1;
    endfunction

    // ------------------------------------------------------------------------
    // Time
    // ------------------------------------------------------------------------

    function int tick_bit();
      return int'(aging_reg[12:8]);
    endfunction

    function int age_limit();
      return int'(aging_reg[7:0]);
    endfunction

    function int tick_at(int now);
      return now >>> tick_bit();
    endfunction

    function int tick_lo(int now);
      return tick_at(now - tolerance);
    endfunction

    function int tick_hi(int now);
      return tick_at(now + tolerance);
    endfunction

    function bit may_expire(flow_t f, int now);
      if (age_limit() == 0)
        return 1'b0;
      return tick_hi(now) - f.age_lo >= age_limit();
    endfunction

    function bit must_expire(flow_t f, int now);
      if (age_limit() == 0)
        return 1'b0;
      return tick_lo(now) - f.age_hi >= age_limit();
    endfunction

    // ------------------------------------------------------------------------
    // Epochs
    // ------------------------------------------------------------------------

    static function void epoch_step(ref cookie_state_t c);
      c.start_lo += c.len_cur;
      c.start_hi += c.len_cur;
      c.epoch++;
      c.key_prev = c.key_cur;
      c.valid_prev = c.valid_cur;
      c.mss_prev = c.mss_cur;
      c.scale_prev = c.scale_cur;
      if (c.key_pending) begin
        c.key_cur = c.key_staged;
        c.valid_cur = 1'b1;
      end
      if (c.mss_pending)
        c.mss_cur = c.mss_staged;
      if (c.len_pending)
        c.len_cur = c.len_staged;
      if (c.scale_pending)
        c.scale_cur = c.scale_staged;
      c.key_pending = 1'b0;
      c.mss_pending = 1'b0;
      c.len_pending = 1'b0;
      c.scale_pending = 1'b0;
    endfunction

    // Steps that must have happened by now, and how many more may have
    function void step_range_of(cookie_state_t c, int now, output int must, output int may);
      must = 0;
      may = 0;
      for (int i = 0; i < 4; i++) begin
        longint b_lo, b_hi;
        b_lo = c.start_lo + c.len_cur;
        b_hi = c.start_hi + c.len_cur;
        if (may == 0 && longint'(now) - tolerance >= b_hi)
          must++;
        else if (longint'(now) + tolerance >= b_lo)
          may++;
        else
          break;
        epoch_step(c);
      end
    endfunction

    function void step_range(int now, output int must, output int may);
      step_range_of(cookie_unit, now, must, may);
    endfunction

    function void forced_steps(int now);
      int must, may;
      step_range(now, must, may);
      repeat (must) begin
        epoch_step(cookie_unit);
        epoch_steps++;
      end
    endfunction

    // Narrow the epoch start after a result that tells the epoch apart
    function void epoch_evidence(int now, int steps);
      repeat (steps) begin
        epoch_step(cookie_unit);
        epoch_steps++;
      end
      if (steps > 0) begin
        if (cookie_unit.start_hi > longint'(now) + tolerance)
          cookie_unit.start_hi = longint'(now) + tolerance;
      end else begin
        if (cookie_unit.start_lo < longint'(now) - tolerance - cookie_unit.len_cur + 1)
          cookie_unit.start_lo = longint'(now) - tolerance - cookie_unit.len_cur + 1;
      end
      if (cookie_unit.start_lo > cookie_unit.start_hi) begin
        error($sformatf("epoch %0d step out of time: start window %0d..%0d, now %0d, length %0d",
                        cookie_unit.epoch, cookie_unit.start_lo, cookie_unit.start_hi, now, cookie_unit.len_cur));
        cookie_unit.start_lo = longint'(now) - tolerance;
        cookie_unit.start_hi = longint'(now) + tolerance;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Cookies
    // ------------------------------------------------------------------------

    // Proxy scale sent with the cookies of the epoch that a cookie's code names
    function bit [3:0] scale_of_epoch(cookie_state_t c, bit [1:0] code);
      if (code == c.epoch[1:0])
        return c.scale_cur;
      return c.scale_prev;
    endfunction

    function result_t expect_syn(cookie_state_t c, result_t x);
      tcp_t      t, o;
      bit [2:0]  mss_code, ws_code;
      bit [31:0] cookie;
      t = x.desc;
      if (!c.valid_cur) begin
        x.verdict = V_DROP;
        x.reason = R_NOKEY;
        return x;
      end
      mss_code = mss_code_of(c.mss_cur, t.mss);
      ws_code = ws_code_of(t.wscale);

      // A proxy scale of 15 sends no option, so no scale is in force
      if (c.scale_cur == 4'd15)
        ws_code = 3'd0;
      cookie = make_cookie(c.key_cur, flow_key(t), c.epoch, mss_code, ws_code);
      o = t;
      o.src_ip = t.dst_ip;
      o.dst_ip = t.src_ip;
      o.src_port = t.dst_port;
      o.dst_port = t.src_port;
      o.seq = cookie;
      o.ack = t.seq + 32'd1;
      o.flags = 8'h12;
      o.window = synack_reg[15:0];
      o.wscale = (ws_code != 3'd0) ? c.scale_cur : 4'd15;
      o.mss = c.mss_cur[mss_code];
      o.checksum = 16'd0;
      x.verdict = V_SYNACK;
      x.reason = R_NONE;
      x.desc = o;
      return x;
    endfunction

    function result_t expect_cookie_ack(cookie_state_t c, result_t x);
      tcp_t       t, o;
      bit [31:0]  cookie;
      bit [15:0]  count_sel;
      bit [127:0] key_sel;
      bit         valid_sel;
      mss_table_t mss_sel;
      bit [63:0]  h;
      t = x.desc;
      cookie = t.ack - 32'd1;
      if (cookie[31:30] == c.epoch[1:0]) begin
        count_sel = c.epoch;
        key_sel = c.key_cur;
        valid_sel = c.valid_cur;
        mss_sel = c.mss_cur;
      end else if (cookie[31:30] == 2'(c.epoch - 16'd1)) begin
        count_sel = c.epoch - 16'd1;
        key_sel = c.key_prev;
        valid_sel = c.valid_prev;
        mss_sel = c.mss_prev;
      end else begin
        x.verdict = V_DROP;
        x.reason = R_EPOCH;
        return x;
      end
      if (!valid_sel) begin
        x.verdict = V_DROP;
        x.reason = R_NOKEY;
        return x;
      end
      h = cookie_hash(key_sel, flow_key(t), count_sel, cookie[29:27], cookie[26:24]);
      if (h[23:0] != cookie[23:0]) begin
        x.verdict = V_DROP;
        x.reason = R_HASH;
        return x;
      end
      o = t;
      o.mss = mss_sel[cookie[29:27]];
      o.wscale = ws_decode(cookie[26:24]);
      x.verdict = V_ADMIT;
      x.reason = R_NONE;
      x.desc = o;
      return x;
    endfunction

    function result_t expect_kind(cookie_state_t c, result_t x, int kind);
      case (kind)
        0:       return expect_syn(c, x);
        1:       return expect_cookie_ack(c, x);
        default: return expect_status(c, x);
      endcase
    endfunction

    // Candidates of one cookie state: the first that gives the result, and whether they differ
    function int match_state(cookie_state_t c, int now, result_t got, result_t x, int kind,
                             output result_t first, output bit differs);
      int      must, may, pick;
      result_t candidates [5];
      step_range_of(c, now, must, may);
      repeat (must) epoch_step(c);
      for (int k = 0; k <= may; k++) begin
        candidates[k] = expect_kind(c, x, kind);
        epoch_step(c);
      end
      pick = -1;
      for (int k = 0; k <= may; k++)
        if (pick < 0 && candidates[k] == got)
          pick = k;
      first = candidates[0];
      differs = 1'b0;
      if (pick >= 0)
        for (int k = 0; k <= may; k++)
          if (candidates[k] != candidates[pick])
            differs = 1'b1;
      return pick;
    endfunction

    // Picks the epoch candidate that the result shows; kind 0 SYN, 1 cookie ACK, 2 STATUS
    function result_t epoch_dependent(accepted_t entry, result_t got, result_t x, int kind, output bit ok);
      int      pick;
      bit      differs, alt_differs;
      result_t first, alt_first;

      pick = match_state(cookie_unit, entry.now, got, x, kind, first, differs);

      // A key written at once near a boundary may have landed on either side of it
      if (pick < 0)
        foreach (unit_choices[i]) begin
          int p;
          p = match_state(unit_choices[i], entry.now, got, x, kind, alt_first, alt_differs);
          if (p >= 0) begin
            cookie_unit = unit_choices[i];
            unit_choices.delete();
            pick = p;
            differs = 1'b1;
            break;
          end
        end
      ok = pick >= 0;
      if (!ok) begin
        $display("BENCH NOTE epoch %0d, start %0d..%0d, length %0d, now %0d, tolerance %0d",
                 cookie_unit.epoch, cookie_unit.start_lo, cookie_unit.start_hi, cookie_unit.len_cur, entry.now, tolerance);
        return first;
      end

      // Alternatives that cannot give this result are dropped
      for (int i = unit_choices.size() - 1; i >= 0; i--)
        if (match_state(unit_choices[i], entry.now, got, x, kind, alt_first, alt_differs) < 0)
          unit_choices.delete(i);

      if (differs && pick > 0 && $test$plusargs("verbose"))
        $display("BENCH NOTE epoch step to %0d shown at now %0d by kind %0d (cycle %0d): %s", cookie_unit.epoch + pick, entry.now,
                 kind, entry.cycle, describe(got));
      if (differs) begin
        int must, may;
        step_range(entry.now, must, may);
        repeat (must) begin
          epoch_step(cookie_unit);
          epoch_steps++;
        end
        epoch_evidence(entry.now, pick);
      end
      return got;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function bit [31:0] status_value(cookie_state_t c);
      return {c.epoch, 13'd0, admitted, c.key_pending | c.mss_pending | c.len_pending | c.scale_pending,
              c.valid_cur};
    endfunction

    function result_t expect_status(cookie_state_t c, result_t x);
      x.desc[31:0] = status_value(c);
      return x;
    endfunction

    function bit [31:0] read_value(bit [7:0] addr, output bit known);
      known = 1'b1;
      case (addr) inside
        A_CONTROL:          return {31'd0, enable};
        A_EPOCH_LEN:        return shadow_len;
        [A_KEY0:A_KEY3]:    return 32'd0;
        [A_MSS0:A_MSS3]:    return shadow_mss[addr - A_MSS0];
        A_SYNACK:           return synack_reg & 32'h000F_FFFF;
        A_AGING:            return aging_reg & 32'h0000_1FFF;
        A_TABLE:            return table_reg & 32'h0000_00FF;
        [A_TOEP0:A_TOEP3]:  return toep[32 * (addr - A_TOEP0) +: 32];
        [8'h20:8'h26]:      return 32'(count[(addr == 8'h26) ? 0 : addr - 8'h20 + 1]);
        A_STATUS, A_TIME, A_COUNT_EVT: return 32'd0;
        default: begin
          known = 1'b0;
          return 32'd0;
        end
      endcase
    endfunction

    function bit read_only(bit [7:0] addr);
      return addr == A_STATUS || addr == A_TIME || (addr >= 8'h20 && addr <= A_COUNT_EVT);
    endfunction

    function void write_register(bit [7:0] addr, bit [31:0] data);
      case (addr) inside
        A_CONTROL: enable = data[0];
        A_EPOCH_LEN: begin
          shadow_len = data;
          if (!cookie_unit.valid_cur)
            cookie_unit.len_cur = data;
          else begin
            cookie_unit.len_staged = data;
            cookie_unit.len_pending = 1'b1;
          end
        end
        [A_KEY0:8'h04]: cookie_unit.key_hold[32 * (addr - A_KEY0) +: 32] = data;
        A_KEY3: begin
          if (!cookie_unit.valid_cur) begin
            int            must, may;
            cookie_state_t c;
            step_range(current_now, must, may);
            unit_choices.delete();
            c = cookie_unit;
            for (int j = 1; j <= may; j++) begin
              cookie_state_t b;
              epoch_step(c);
              b = c;
              b.key_cur = {data, cookie_unit.key_hold};
              b.valid_cur = 1'b1;
              unit_choices.push_back(b);
            end
            cookie_unit.key_cur = {data, cookie_unit.key_hold};
            cookie_unit.valid_cur = 1'b1;
          end else begin
            cookie_unit.key_staged = {data, cookie_unit.key_hold};
            cookie_unit.key_pending = 1'b1;
          end
        end
        [A_MSS0:A_MSS3]: begin
          int i;
          i = int'(addr - A_MSS0);
          shadow_mss[i] = data;
          if (!cookie_unit.valid_cur) begin
            cookie_unit.mss_cur[2 * i] = data[15:0];
            cookie_unit.mss_cur[2 * i + 1] = data[31:16];
          end else begin
            if (!cookie_unit.mss_pending)
              cookie_unit.mss_staged = cookie_unit.mss_cur;
            cookie_unit.mss_staged[2 * i] = data[15:0];
            cookie_unit.mss_staged[2 * i + 1] = data[31:16];
            cookie_unit.mss_pending = 1'b1;
          end
        end
        A_SYNACK: begin
          synack_reg = data;
          if (!cookie_unit.valid_cur)
            cookie_unit.scale_cur = data[19:16];
          else begin
            cookie_unit.scale_staged = data[19:16];
            cookie_unit.scale_pending = 1'b1;
          end
        end
        A_AGING: begin
          if (data[12:8] != aging_reg[12:8]) begin
            foreach (flows[k]) begin
              flows[k].age_lo = -1000000;
              flows[k].age_hi = 1000000;
            end
            age_offsets = '1;
          end
          aging_reg = data;
        end
        A_TABLE: table_reg = data;
        [A_TOEP0:A_TOEP3]: toep[32 * (addr - A_TOEP0) +: 32] = data;
        default: ;
      endcase
    endfunction

    function void process_config(accepted_t entry, result_t got, int now_out, int events_started);
      result_t   x;
      bit [7:0]  addr;
      bit [31:0] data, value, prior;
      bit        wr, known, ok;
      bit [239:0] care;
      addr = entry.desc[207:200];
      data = entry.desc[31:0];
      wr = entry.desc[221];
      x = '0;
      x.verdict = V_CONFIG;
      x.desc = entry.desc;
      care = '1;
      if (!wr) begin
        value = read_value(addr, known);
        x.reason = known ? R_NONE : R_ADDRESS;
        x.desc[31:0] = value;
        if (addr == A_STATUS) begin
          x = epoch_dependent(entry, got, x, 2, ok);
          if (!ok)
            error($sformatf("STATUS read (accepted at cycle %0d): got %08h, want %08h", entry.cycle,
                            got.desc[31:0], x.desc[31:0]));
          care[31:0] = '0;
        end else if (addr == A_TIME) begin
          int v;
          v = int'(got.desc[31:0]);
          care[31:0] = '0;
          if (!time_loose && (v < entry.now - tolerance || v > now_out + tolerance))
            error($sformatf("TIME read %0d outside %0d..%0d (accepted at cycle %0d)", v,
                            entry.now - tolerance, now_out + tolerance, entry.cycle));
          time_loose = 1'b0;
          if (time_seen && got.desc[31:0] < time_last)
            error($sformatf("TIME stepped back from %0d to %0d", time_last, got.desc[31:0]));
          time_seen = 1'b1;
          time_last = got.desc[31:0];
          time_fresh = 1'b1;
          time_value = v;
        end else if (addr == A_COUNT_EVT) begin
          care[31:0] = '0;
          if (int'(got.desc[31:0]) < entry.events_done || int'(got.desc[31:0]) > events_started)
            error($sformatf("COUNT_EVENT %0d outside %0d..%0d (accepted at cycle %0d)",
                            got.desc[31:0], entry.events_done, events_started, entry.cycle));
        end
        compare(entry, got, x, care, "configuration read");
        return;
      end

      // Writes: the answer carries the write data or the value read back
      value = read_value(addr, known);
      care[31:0] = '0;
      if (!known) begin
        x.reason = R_ADDRESS;
        compare(entry, got, x, care, "write to an unknown address");
        if (got.desc[31:0] != data && got.desc[31:0] != 32'd0)
          error($sformatf("unknown-address write answered %08h", got.desc[31:0]));
        return;
      end
      if (read_only(addr)) begin
        x.desc[31:0] = 32'd0;
        compare(entry, got, x, '1, "write to a read-only register");
        return;
      end
      if (addr >= A_TOEP0 && addr <= A_TOEP3 && admitted) begin
        x.reason = R_REFUSED;
        compare(entry, got, x, care, "Toeplitz write after an admission");
        if (got.desc[31:0] != data && got.desc[31:0] != value)
          error($sformatf("refused write answered %08h", got.desc[31:0]));
        return;
      end
      forced_steps(entry.now);
      write_register(addr, data);
      prior = value;
      value = read_value(addr, known);
      compare(entry, got, x, care, "configuration write");
      if (got.desc[31:0] != data && got.desc[31:0] != value && got.desc[31:0] != prior)
        error($sformatf("write to %02h answered %08h, want %08h, %08h or %08h", addr, got.desc[31:0],
                        data, value, prior));
    endfunction

    // ------------------------------------------------------------------------
    // Flow table
    // ------------------------------------------------------------------------

    function int occupancy(int s);
      int n;
      n = 0;
      for (int b = 0; b < 4; b++)
        for (int r = 0; r < 256; r++)
          n += int'(slot_used[s][b][r]);
      return n;
    endfunction

    function void place(ref flow_t f, int bank, int row);
      f.bank = bank;
      f.row = row;
      slot_used[f.slice][bank][row] = 1'b1;
      slot_key[f.slice][bank][row] = f.key;
      flows[f.key] = f;
    endfunction

    function void unplace(flow_t f);
      if (f.bank >= 0 && slot_used[f.slice][f.bank][f.row] && slot_key[f.slice][f.bank][f.row] == f.key)
        slot_used[f.slice][f.bank][f.row] = 1'b0;
    endfunction

    function void lose(flow_t f, bit [2:0] kind);
      expected_event_t ev;
      if (first_loss_occupancy < 0) begin
        first_loss_occupancy = occupancy(f.slice);
        first_loss_slice = f.slice;
        first_loss_kind = kind;
      end
      f.bank = -1;
      f.gone = 1'b0;
      doomed[f.key] = f;
      flows.delete(f.key);
      ev.kind = kind;
      ev.flow = f;
      expect_ev[f.slice].push_back(ev);
      if (kind == E_FAIL)
        stat_fail++;
      else
        stat_evict++;
    endfunction

    // Insertion with bounded displacement as the slice performs it
    function void table_insert(flow_t g, longint cause);
      int    s, moves, pair, row, disp;
      flow_t held;
      s = g.slice;
      for (int b = 0; b < 4; b++) begin
        int r;
        r = (b < 2) ? g.row_a : g.row_b;
        if (!slot_used[s][b][r]) begin
          place(g, b, r);
          return;
        end
      end
      moves = int'(table_reg[3:0]);
      if (moves == 0) begin
        lose(g, E_FAIL);
        return;
      end
      held = g;
      pair = 0;
      row = g.row_a;
      disp = 0;
      forever begin
        int        bank;
        bit [95:0] victim_key;
        flow_t     victim;
        bank = (pair == 0) ? int'(toggle[s]) : 2 + int'(toggle[s]);
        victim_key = slot_key[s][bank][row];
        victim = flows[victim_key];
        flows.delete(victim_key);
        if (held.key != g.key)
          held.bank_free_until = cause + move_win;
        place(held, bank, row);
        toggle[s] = ~toggle[s];
        disp++;
        stat_moves++;
        held = victim;
        held.bank_free_until = cause + move_win;
        pair = (bank < 2) ? 1 : 0;
        row = (pair == 1) ? held.row_b : held.row_a;
        for (int i = 0; i < 2; i++) begin
          int b;
          b = 2 * pair + i;
          if (!slot_used[s][b][row]) begin
            place(held, b, row);
            return;
          end
        end
        if (disp >= moves) begin
          held.bank = -1;
          lose(held, (held.key == g.key) ? E_FAIL : E_EVICT);
          return;
        end
      end
    endfunction

    function void remove_flow(flow_t f);
      unplace(f);
      flows.delete(f.key);
    endfunction

    // ------------------------------------------------------------------------
    // TCP descriptors
    // ------------------------------------------------------------------------

    // Scaling is in force on the client's side when its SYN offered a scale
    // that the cookie carries, and on the server's side when its SYN-ACK
    // carried one too.
    function bit client_scaled(flow_t f);
      return f.cws != 3'd0;
    endfunction

    function bit server_scaled(flow_t f);
      return f.cws != 3'd0 && f.sws != 4'd15;
    endfunction

    function tcp_t splice_rewrite(tcp_t t, flow_t f);
      tcp_t o;
      int   server_shift, proxy_shift;
      o = t;
      if (t.dir == 1'b0) begin
        if (t.flags[4])
          o.ack = t.ack - f.offset;
        if (client_scaled(f) && !server_scaled(f))
          o.window = rescale(t.window, int'(f.cws) - 1, 0);
        o.checksum = csum_rewrite(t, o, 1'b0, t.flags[4], 1'b1);
      end else begin
        o.seq = t.seq + f.offset;
        server_shift = server_scaled(f) ? ((f.sws > 4'd14) ? 14 : int'(f.sws)) : 0;
        proxy_shift = client_scaled(f) ? int'(f.pws) : 0;
        o.window = rescale(t.window, server_shift, proxy_shift);
        o.checksum = csum_rewrite(t, o, 1'b1, 1'b0, 1'b1);
      end
      return o;
    endfunction

    function void check_checksum(accepted_t entry, result_t got, tcp_t want);
      tcp_t      t, o;
      bit [15:0] full;
      t = entry.desc;
      o = got.desc;
      if (o.checksum != want.checksum)
        error($sformatf("checksum %04h after rewrite, RFC 1624 over the rewritten words gives %04h (accepted at cycle %0d)",
                        o.checksum, want.checksum, entry.cycle));
      full = tcp_checksum(o, entry.payload);
      if (full != o.checksum && !(full == 16'hFFFF && o.checksum == 16'h0000)
          && !(full == 16'h0000 && o.checksum == 16'hFFFF))
        error($sformatf("checksum %04h after rewrite, recomputation gives %04h (accepted at cycle %0d)",
                        o.checksum, full, entry.cycle));
    endfunction

    function void refresh(ref flow_t f, int now);
      f.age_lo = tick_lo(now);
      f.age_hi = tick_hi(now);
    endfunction

    function void store(flow_t f, bit from_doomed);
      bit [95:0] k;
      k = f.key;
      if (from_doomed) begin
        doomed[k] = f;
        foreach (expect_ev[f.slice][i])
          if (expect_ev[f.slice][i].flow.key == k) begin
            expect_ev[f.slice][i].flow.age_hi = f.age_hi;
            expect_ev[f.slice][i].flow.loose = expect_ev[f.slice][i].flow.loose | f.loose;
          end
      end else
        flows[k] = f;
    endfunction

    function void count_result(result_t x);
      verdicts[x.verdict]++;
      reasons[x.reason]++;
      if (x.verdict <= V_INSTALL)
        count[x.verdict]++;
    endfunction

    function void process_tcp(accepted_t entry, result_t got);
      tcp_t       t, o;
      result_t    x;
      bit [95:0]  key;
      bit [31:0]  h;
      bit         syn, ack_flag, in_table, in_doomed, got_hit, hit_ok, miss_ok, known, ok;
      bit [239:0] care;
      flow_t      f;

      t = entry.desc;
      key = flow_key(t);
      h = toeplitz(toep, key);
      x = '0;
      x.desc = entry.desc;
      x.slice = slice_of(h);
      syn = t.flags[1];
      ack_flag = t.flags[4];
      care = '1;
      in_table = flows.exists(key);
      in_doomed = 1'b0;
      if (!in_table && doomed.exists(key))
        in_doomed = !doomed[key].gone;
      known = in_table || in_doomed;

      // Disabled engine
      if (!enable) begin
        x.verdict = V_PASS;
        x.reason = R_DISABLED;
        if (known)
          care[228:224] = '0;
        compare(entry, got, x, care, "disabled engine");
        count_result(x);
        return;
      end

      // Client SYN: a cookie of the current epoch
      if (t.dir == 1'b0 && syn && !ack_flag) begin
        if (known) begin
          care[228:224] = '0;
          got.state = x.state;
          got.bank = x.bank;
          got.window = x.window;
        end
        x = epoch_dependent(entry, got, x, 0, ok);
        if (!ok)
          compare(entry, got, x, care, "client SYN");
        if (known && got.state != 0 && in_table) begin
          f = flows[key];
          f.age_hi = tick_hi(entry.now);
          flows[key] = f;
        end
        count_result(x);
        return;
      end

      // Flags not expected from this side
      if (syn && (t.dir == 1'b0 || !ack_flag)) begin
        x.verdict = V_DROP;
        x.reason = R_FLAGS;
        if (known)
          care[228:224] = '0;
        compare(entry, got, x, care, "unexpected flags");
        count_result(x);
        return;
      end

      // Lookups
      got_hit = got.state != 2'd0 || got.window;
      if (in_table) begin
        f = flows[key];
        hit_ok = 1'b1;
        miss_ok = may_expire(f, entry.now);
      end else if (in_doomed) begin
        f = doomed[key];
        hit_ok = 1'b1;
        miss_ok = 1'b1;
      end else begin
        hit_ok = 1'b0;
        miss_ok = 1'b1;
      end

      if (hit_ok && (got_hit || !miss_ok)) begin
        bit win;
        win = got.window;
        if (!got_hit)
          win = 1'b0;
        if (win && entry.cycle - f.admit_cycle > window_max) begin
          error($sformatf("admission-window hit %0d cycles after the admission (accepted at cycle %0d)",
                          entry.cycle - f.admit_cycle, entry.cycle));
          win = 1'b0;
        end
        if (win)
          window_hits++;
        x.state = f.state;
        x.bank = (f.bank < 0) ? 2'd0 : 2'(f.bank);
        x.window = got.window;
        if (entry.cycle - f.admit_cycle > window_max)
          x.window = 1'b0;
        if (win || in_doomed || f.bank < 0 || entry.cycle < f.bank_free_until)
          care[226:225] = '0;
        if (t.dir == 1'b1 && syn) begin
          if (f.state == 2'd1 && !(win && got.verdict == V_HOLD)) begin
            x.verdict = V_INSTALL;
            x.state = 2'd2;
            compare(entry, got, x, care, "server SYN-ACK of a pending flow");
            f.offset = f.offset - t.seq;
            f.sws = t.wscale;
            f.state = 2'd2;
            if (in_doomed)
              f.loose = 1'b1;
          end else if (f.state == 2'd1) begin
            x.verdict = V_HOLD;
            compare(entry, got, x, care, "server SYN-ACK in the admission window");
          end else begin
            x.verdict = V_INSTALL;
            compare(entry, got, x, care, "server SYN-ACK of an established flow");
          end
        end else if (f.state == 2'd1) begin
          x.verdict = V_HOLD;
          compare(entry, got, x, care, "segment of a pending flow");
        end else begin
          o = splice_rewrite(t, f);
          x.verdict = V_SPLICE;
          x.desc = o;
          care[35:20] = '0;
          compare(entry, got, x, care, "spliced segment");
          check_checksum(entry, got, o);
        end
        refresh(f, entry.now);
        store(f, in_doomed);
        count_result(x);
        return;
      end

      if (!hit_ok && got_hit)
        error($sformatf("hit on a flow that the table does not hold (accepted at cycle %0d): %s",
                        entry.cycle, describe(got)));

      // A miss: an expiring flow leaves the model here and its event follows
      if (in_table) begin
        remove_flow(f);
        f.bank = -1;
        expired[key] = f;
      end else if (in_doomed) begin
        f.gone = 1'b1;
        doomed[key] = f;
      end

      if (t.dir == 1'b0 && ack_flag) begin
        x = epoch_dependent(entry, got, x, 1, ok);
        if (!ok)
          compare(entry, got, x, care, "cookie ACK");
        if (x.verdict == V_ADMIT) begin
          flow_t g;
          g.key = key;
          g.slice = x.slice;
          g.row_a = h[7:0];
          g.row_b = h[15:8];
          g.bank = -1;
          g.row = 0;
          g.state = 2'd1;
          g.offset = t.ack - 32'd1;
          g.cws = g.offset[26:24];
          g.pws = (g.cws != 3'd0) ? scale_of_epoch(cookie_unit, g.offset[31:30]) : 4'd15;
          g.sws = 4'd0;
          g.age_lo = tick_lo(entry.now);
          g.age_hi = tick_hi(entry.now);
          g.admit_cycle = entry.cycle;
          g.bank_free_until = entry.cycle + insert_win;
          g.gone = 1'b0;
          g.loose = 1'b0;
          admitted = 1'b1;
          table_insert(g, entry.cycle);
        end
      end else begin
        x.verdict = V_DROP;
        x.reason = R_NOFLOW;
        compare(entry, got, x, care, "segment without a flow");
      end
      count_result(x);
    endfunction

    // ------------------------------------------------------------------------
    // Results in acceptance order
    // ------------------------------------------------------------------------

    function void process(accepted_t entry, bit [239:0] bits, int now_out, int events_started);
      result_t got, x;
      got = bits;
      current_now = entry.now;
      forced_steps(entry.now);
      case (entry.desc[223:222])
        2'd0: process_tcp(entry, got);
        2'd1: process_config(entry, got, now_out, events_started);
        default: begin
          x = '0;
          x.verdict = V_PASS;
          x.reason = R_KIND;
          x.desc = entry.desc;
          compare(entry, got, x, '1, "descriptor kind 2 or 3");
          count_result(x);
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Events in order of arrival
    // ------------------------------------------------------------------------

    function void check_age(flow_t f, bit [7:0] age);
      bit [255:0] fit;
      if (f.age_hi - f.age_lo >= 255)
        return;
      fit = '0;
      for (int c = 0; c < 256; c++)
        if (age_offsets[c]) begin
          int d;
          d = (int'(age) - c - f.age_lo) & 255;
          if (d <= f.age_hi - f.age_lo)
            fit[c] = 1'b1;
        end
      if (fit == '0)
        error($sformatf("event age %0d does not match the last use of flow %024h (ticks %0d..%0d)",
                        age, f.key, f.age_lo, f.age_hi));
      else
        age_offsets = fit;
    endfunction

    function void check_event_fields(flow_t f, bit [2:0] kind, bit [127:0] b0, bit [127:0] b1);
      bit [127:0] w0, w1, c0, c1;
      w0 = {1'b1, kind, f.slice, f.state, f.pws, f.sws, 8'd0, f.cws, 4'd0, f.key};
      w1 = {1'b0, kind, f.slice, 89'd0, f.offset};
      c0 = '1;
      c1 = '1;
      c0[110:103] = '0;
      if (f.loose) begin
        c0[120:119] = '0;
        c0[114:111] = '0;
        c1[31:0] = '0;
      end
      if (((b0 ^ w0) & c0) != '0 || ((b1 ^ w1) & c1) != '0)
        error($sformatf("event kind %0d of flow %024h\n    got  %032h %032h\n    want %032h %032h",
                        kind, f.key, b0, b1, w0, w1));
      check_age(f, b0[110:103]);
    endfunction

    function void apply_event(bit [127:0] b0, bit [127:0] b1, int now_x);
      bit [2:0]  kind, s;
      bit [95:0] key;
      flow_t     f;
      kind = b0[126:124];
      s = b0[123:121];
      key = b0[95:0];
      if (b1[126:121] != b0[126:121])
        error($sformatf("event beats disagree on kind and slice: %032h %032h", b0, b1));
      if (kind == E_EXPIRY) begin
        if (expired.exists(key)) begin
          check_event_fields(expired[key], kind, b0, b1);
          expired.delete(key);
        end else if (flows.exists(key)) begin
          f = flows[key];
          if (f.slice != s)
            error($sformatf("expiry of flow %024h reports slice %0d, the flow is in slice %0d", key, s, f.slice));
          if (!may_expire(f, now_x))
            error($sformatf("flow %024h expired early: last use ticks %0d..%0d, tick now %0d..%0d, limit %0d",
                            key, f.age_lo, f.age_hi, tick_lo(now_x), tick_hi(now_x), age_limit()));
          check_event_fields(f, kind, b0, b1);
          remove_flow(f);
        end else
          error($sformatf("expiry of flow %024h in slice %0d that the table does not hold", key, s));
        stat_expiry++;
        return;
      end
      if (kind != E_FAIL && kind != E_EVICT) begin
        error($sformatf("event of kind %0d: %032h", kind, b0));
        return;
      end
      if (expect_ev[s].size() == 0) begin
        error($sformatf("unexpected event kind %0d of flow %024h in slice %0d", kind, key, s));
        return;
      end
      begin
        expected_event_t ev;
        ev = expect_ev[s].pop_front();
        if (ev.kind != kind || ev.flow.key != key)
          error($sformatf("slice %0d event kind %0d of flow %024h, expected kind %0d of flow %024h",
                          s, kind, key, ev.kind, ev.flow.key));
        else
          check_event_fields(ev.flow, kind, b0, b1);
        if (doomed.exists(ev.flow.key))
          doomed.delete(ev.flow.key);
      end
    endfunction

    // ------------------------------------------------------------------------
    // End of test
    // ------------------------------------------------------------------------

    // now_swept: a time by which the sweep of every earlier tick has ended
    function void final_check(int now_swept, bit aging_checked);
      int missing;
      missing = 0;
      for (int s = 0; s < SLICES; s++)
        foreach (expect_ev[s][i]) begin
          if (missing < 4)
            error($sformatf("event kind %0d of flow %024h in slice %0d never arrived",
                            expect_ev[s][i].kind, expect_ev[s][i].flow.key, s));
          missing++;
        end
      foreach (expired[k]) begin
        if (missing < 4)
          error($sformatf("flow %024h missed by a lookup as expired, but no expiry event arrived", k));
        missing++;
      end
      if (aging_checked)
        foreach (flows[k])
          if (must_expire(flows[k], now_swept)) begin
            if (missing < 4)
              error($sformatf("flow %024h in slice %0d bank %0d row %0d (admitted at cycle %0d) should have expired: last use ticks %0d..%0d, tick %0d, limit %0d",
                              k, flows[k].slice, flows[k].bank, flows[k].row, flows[k].admit_cycle, flows[k].age_lo,
                              flows[k].age_hi, tick_lo(now_swept), age_limit()));
            missing++;
          end
    endfunction

  endclass

endpackage
