// ----------------------------------------------------------------------------
// spe_tb_traffic.sv: connection traffic generator of the testbench
// ----------------------------------------------------------------------------

package spe_tb_traffic_pkg;

  import spe_tb_pkg::*;
  import spe_tb_model_pkg::*;

  typedef struct {
    bit [223:0] desc;
    bit [15:0]  payload;
    int         tag;
  } stimulus_t;

  // Stages of a generated connection
  localparam int S_SYN         = 0;
  localparam int S_COOKIE      = 1;
  localparam int S_ACK_SENT    = 2;
  localparam int S_ADMITTED    = 3;
  localparam int S_SYNACK_SENT = 4;
  localparam int S_OPEN        = 5;
  localparam int S_RETIRED     = 9;

  typedef struct {
    bit [95:0] key;
    int        stage;
    bit [31:0] client_isn;
    bit [31:0] cookie;
    bit [31:0] server_isn;
    bit [31:0] client_sent;
    bit [31:0] server_sent;
    bit [3:0]  server_ws;
    int        packets_left;
  } connection_t;

  class spe_traffic;

    spe_model    model;
    rng          dice;
    int          now;
    longint      cycle;
    connection_t conn [bit [95:0]];
    bit [95:0]   cookie_known [$];
    bit [95:0]   admitted [$];
    bit [95:0]   open_flows [$];

    // Share of each kind of descriptor, in percent of the draw
    int mix_syn;
    int mix_ack;
    int mix_bad_ack;
    int mix_synack;
    int mix_hold;
    int mix_open;
    int mix_config;
    int mix_other_kind;
    int mix_no_flow;
    int open_limit;
    int cookie_limit;
    int connection_limit;

    // Figures
    int sent [string];

    function new(spe_model model, bit [63:0] seed);
      this.model = model;
      dice = new(seed);
      now = 0;
      cycle = 0;
      mix_syn = 26;
      mix_ack = 10;
      mix_bad_ack = 4;
      mix_synack = 8;
      mix_hold = 4;
      mix_open = 36;
      mix_config = 4;
      mix_other_kind = 2;
      mix_no_flow = 3;
      open_limit = 48;
      cookie_limit = 64;
      connection_limit = 0;
    endfunction

    function void reset();
      conn.delete();
      cookie_known.delete();
      admitted.delete();
      open_flows.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Field choices
    // ------------------------------------------------------------------------

    function bit [95:0] fresh_key();
      bit [95:0] k;
      bit [31:0] servers [4];
      bit [15:0] ports [4];
      servers = '{32'hC000_0210, 32'hC000_0211, 32'hC633_6405, 32'hCB00_7123};
      ports = '{16'd80, 16'd443, 16'd8080, 16'd25};
      forever begin
        k = {8'd10 + 8'(dice.below(100)), 24'(dice.next32()), servers[dice.below(4)],
             16'd1024 + 16'(dice.below(64000)), ports[dice.below(4)]};
        if (!conn.exists(k) && !model.flows.exists(k) && !model.doomed.exists(k) && !model.expired.exists(k))
          return k;
      end
    endfunction

    function bit [15:0] mss_option();
      bit [15:0] choices [12];
      choices = '{16'd0, 16'd536, 16'd1000, 16'd1220, 16'd1300, 16'd1380, 16'd1400, 16'd1440,
                  16'd1452, 16'd1460, 16'd8960, 16'd0};
      choices[11] = 16'(dice.next32());
      return choices[dice.below(12)];
    endfunction

    function bit [3:0] ws_option();
      if (dice.chance(30))
        return 4'd15;
      return 4'(dice.below(15));
    endfunction

    function stimulus_t wrap(tcp_t t, bit [15:0] payload);
      stimulus_t s;
      s.desc = t;
      s.payload = payload;
      s.tag = 0;
      return s;
    endfunction

    function stimulus_t segment(bit dir, bit [95:0] key, bit [31:0] seq, bit [31:0] ack,
                                bit [7:0] flags, bit [15:0] mss, bit [3:0] ws);
      bit [15:0] payload;
      payload = 16'(dice.next32());
      return wrap(tcp_segment(dir, key, seq, ack, flags, 16'(dice.next32()), mss, ws, payload,
                              dice.chance(10)), payload);
    endfunction

    // ------------------------------------------------------------------------
    // Descriptor builders
    // ------------------------------------------------------------------------

    function stimulus_t client_syn(bit [95:0] key, bit [31:0] isn);
      return segment(1'b0, key, isn, 32'd0, F_SYN, mss_option(), ws_option());
    endfunction

    function stimulus_t client_ack(bit [95:0] key, bit [31:0] isn, bit [31:0] cookie);
      return segment(1'b0, key, isn + 32'd1, cookie + 32'd1, F_ACK, 16'd0, 4'd15);
    endfunction

    function stimulus_t client_data(bit [95:0] key, bit [31:0] seq, bit [31:0] ack);
      bit [7:0] flags;
      flags = F_ACK | F_PSH;
      if (dice.chance(5))
        flags = F_ACK | F_FIN;
      if (dice.chance(3))
        flags = F_RST;
      return segment(1'b0, key, seq, ack, flags, 16'd0, 4'd15);
    endfunction

    function stimulus_t server_synack(bit [95:0] key, bit [31:0] isn, bit [31:0] ack, bit [3:0] ws);
      return segment(1'b1, key, isn, ack, F_SYN | F_ACK, 16'd1460, ws);
    endfunction

    function stimulus_t server_data(bit [95:0] key, bit [31:0] seq, bit [31:0] ack);
      bit [7:0] flags;
      flags = F_ACK;
      if (dice.chance(40))
        flags = F_ACK | F_PSH;
      if (dice.chance(4))
        flags = F_ACK | F_FIN;
      return segment(1'b1, key, seq, ack, flags, 16'd0, 4'd15);
    endfunction

    function stimulus_t config_read(bit [7:0] addr);
      stimulus_t s;
      s.desc = config_desc(1'b0, addr, dice.next32(), {dice.next64(), dice.next64(), dice.next64(), dice.next32()});
      s.payload = 16'd0;
      s.tag = 0;
      return s;
    endfunction

    function stimulus_t config_write(bit [7:0] addr, bit [31:0] data);
      stimulus_t s;
      s.desc = config_desc(1'b1, addr, data, {dice.next64(), dice.next64(), dice.next64(), dice.next32()});
      s.payload = 16'd0;
      s.tag = 0;
      return s;
    endfunction

    function stimulus_t other_kind();
      stimulus_t s;
      s.desc = {dice.next64(), dice.next64(), dice.next64(), dice.next32()};
      s.desc[223:222] = 2'd2 + 2'(dice.below(2));
      s.payload = 16'd0;
      s.tag = 0;
      return s;
    endfunction

    // ------------------------------------------------------------------------
    // Safety against outcomes that the model cannot order
    // ------------------------------------------------------------------------

    // A flow that a sweep may be expiring gets no more traffic
    function bit touchable(bit [95:0] key);
      if (model.doomed.exists(key) || model.expired.exists(key))
        return 1'b0;
      if (model.flows.exists(key))
        return !model.may_expire(model.flows[key], now + 8);
      return 1'b1;
    endfunction

    // An admission must not race a sweep for one of its slots
    function bit admission_safe(bit [95:0] key);
      bit [31:0] h;
      int        s;
      h = toeplitz(model.toep, key);
      s = slice_of(h);
      for (int b = 0; b < 4; b++) begin
        int row;
        row = (b < 2) ? h[7:0] : h[15:8];
        if (model.slot_used[s][b][row]) begin
          bit [95:0] k;
          k = model.slot_key[s][b][row];
          if (model.flows.exists(k))
            if (model.may_expire(model.flows[k], now + 16))
              return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Admitted and open connections together stay within connection_limit
    function void limit_connections();
      while (connection_limit > 0 && admitted.size() + open_flows.size() > connection_limit)
        retire((open_flows.size() > 0) ? open_flows[0] : admitted[0]);
    endfunction

    function void retire(bit [95:0] key);
      if (conn.exists(key))
        conn[key].stage = S_RETIRED;
      foreach (open_flows[i])
        if (open_flows[i] == key) begin
          open_flows.delete(i);
          break;
        end
      foreach (admitted[i])
        if (admitted[i] == key) begin
          admitted.delete(i);
          break;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Next descriptor of the mix
    // ------------------------------------------------------------------------

    function stimulus_t next();
      int pick;
      pick = dice.below(100);

      if (pick < mix_syn)
        return new_syn();
      pick -= mix_syn;

      if (pick < mix_ack) begin
        if (cookie_known.size() > 0) begin
          int        i;
          bit [95:0] k;
          i = dice.below(cookie_known.size());
          k = cookie_known[i];
          if (admission_safe(k)) begin
            cookie_known.delete(i);
            conn[k].stage = S_ACK_SENT;
            sent["ack"]++;
            if (dice.chance(8)) begin
              conn[k].stage = S_RETIRED;
              return client_ack(k, conn[k].client_isn, conn[k].cookie ^ (32'h1 << dice.below(24)));
            end
            return client_ack(k, conn[k].client_isn, conn[k].cookie);
          end
        end
        return new_syn();
      end
      pick -= mix_ack;

      if (pick < mix_bad_ack) begin
        sent["bad_ack"]++;
        return client_ack(fresh_key(), dice.next32(), dice.next32());
      end
      pick -= mix_bad_ack;

      if (pick < mix_synack) begin
        if (admitted.size() > 0) begin
          int        i;
          bit [95:0] k;
          i = dice.below(admitted.size());
          k = admitted[i];
          admitted.delete(i);
          if (touchable(k)) begin
            conn[k].stage = S_SYNACK_SENT;
            sent["synack"]++;
            return server_synack(k, conn[k].server_isn, conn[k].client_isn + 32'd1, conn[k].server_ws);
          end
          conn[k].stage = S_RETIRED;
        end
        return new_syn();
      end
      pick -= mix_synack;

      if (pick < mix_hold) begin
        if (admitted.size() > 0) begin
          bit [95:0] k;
          k = admitted[dice.below(admitted.size())];
          if (touchable(k)) begin
            sent["hold"]++;
            if (dice.chance(50))
              return client_ack(k, conn[k].client_isn, conn[k].cookie);
            return client_data(k, conn[k].client_isn + 32'd1, conn[k].cookie + 32'd1);
          end
          retire(k);
        end
        return new_syn();
      end
      pick -= mix_hold;

      if (pick < mix_open) begin
        if (open_flows.size() > 0) begin
          int        i;
          bit [95:0] k;
          i = dice.below(open_flows.size());
          k = open_flows[i];
          if (!touchable(k)) begin
            retire(k);
            return new_syn();
          end
          conn[k].packets_left--;
          if (conn[k].packets_left <= 0)
            retire(k);
          sent["open"]++;
          if (dice.chance(50)) begin
            stimulus_t s;
            s = client_data(k, conn[k].client_isn + 32'd1 + conn[k].client_sent,
                            conn[k].cookie + 32'd1 + conn[k].server_sent);
            conn[k].client_sent += 32'(dice.below(1460));
            return s;
          end else begin
            stimulus_t s;
            s = server_data(k, conn[k].server_isn + 32'd1 + conn[k].server_sent,
                            conn[k].client_isn + 32'd1 + conn[k].client_sent);
            conn[k].server_sent += 32'(dice.below(1460));
            return s;
          end
        end
        return new_syn();
      end
      pick -= mix_open;

      if (pick < mix_config) begin
        bit [7:0] addrs [8];
        sent["config"]++;
        addrs = '{A_STATUS, A_TIME, 8'h20, A_CONTROL, A_AGING, A_TABLE, A_SYNACK, 8'h00};
        addrs[2] = 8'h20 + 8'(dice.below(8));
        addrs[7] = 8'(dice.below(19));
        return config_read(addrs[dice.below(8)]);
      end
      pick -= mix_config;

      if (pick < mix_other_kind) begin
        sent["other_kind"]++;
        return other_kind();
      end
      pick -= mix_other_kind;

      if (pick < mix_no_flow) begin
        sent["no_flow"]++;
        return dice.chance(50) ? client_data(fresh_key(), dice.next32(), dice.next32())
                            : server_data(fresh_key(), dice.next32(), dice.next32());
      end

      // Flags not expected from their side
      sent["flags"]++;
      if (dice.chance(50))
        return segment(1'b0, fresh_key(), dice.next32(), dice.next32(), F_SYN | F_ACK, 16'd0, 4'd15);
      return segment(1'b1, fresh_key(), dice.next32(), 32'd0, F_SYN, 16'd1460, 4'd7);
    endfunction

    function stimulus_t new_syn();
      connection_t c;
      c.key = fresh_key();
      c.stage = S_SYN;
      c.client_isn = dice.next32();
      c.cookie = '0;
      c.server_isn = dice.next32();
      c.client_sent = '0;
      c.server_sent = '0;
      c.server_ws = ws_option();
      c.packets_left = 0;
      conn[c.key] = c;
      sent["syn"]++;
      return client_syn(c.key, c.client_isn);
    endfunction

    // ------------------------------------------------------------------------
    // Results, in order
    // ------------------------------------------------------------------------

    function void observe(accepted_t e, result_t res);
      tcp_t      t;
      bit [95:0] k;
      if (e.desc[223:222] != 2'd0)
        return;
      t = e.desc;
      k = flow_key(t);
      if (!conn.exists(k))
        return;
      case (res.verdict)
        V_SYNACK: begin
          if (conn[k].stage == S_SYN) begin
            tcp_t o;
            o = res.desc;
            conn[k].cookie = o.seq;
            conn[k].stage = S_COOKIE;
            cookie_known.push_back(k);
            if (cookie_known.size() > cookie_limit) begin
              conn.delete(cookie_known[0]);
              void'(cookie_known.pop_front());
            end
          end
        end
        V_ADMIT: begin
          conn[k].stage = S_ADMITTED;
          admitted.push_back(k);
          if (admitted.size() > open_limit) begin
            conn[admitted[0]].stage = S_RETIRED;
            void'(admitted.pop_front());
          end
          limit_connections();
        end
        V_INSTALL: begin
          if (conn[k].stage == S_SYNACK_SENT) begin
            conn[k].stage = S_OPEN;
            conn[k].packets_left = 4 + dice.below(36);
            open_flows.push_back(k);
            if (open_flows.size() > open_limit)
              retire(open_flows[0]);
            limit_connections();
          end
        end
        V_HOLD: begin
          if (conn[k].stage == S_SYNACK_SENT && t.dir == 1'b1) begin
            conn[k].stage = S_ADMITTED;
            admitted.push_back(k);
            limit_connections();
          end
        end
        V_DROP: begin
          if (conn[k].stage >= S_ADMITTED && conn[k].stage != S_RETIRED)
            retire(k);
          if (conn[k].stage == S_SYN || conn[k].stage == S_ACK_SENT)
            conn.delete(k);
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
