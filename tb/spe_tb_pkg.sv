// ----------------------------------------------------------------------------
// spe_tb_pkg.sv: formats, hashes and descriptor builders of the testbench
// ----------------------------------------------------------------------------

package spe_tb_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================

  // Another slice count is set at compile time with SPE_TB_SLICES
`ifdef SPE_TB_SLICES
  localparam int SLICES = `SPE_TB_SLICES;
`else
  localparam int SLICES = 8;
`endif

  // Verdicts
  localparam bit [3:0] V_PASS    = 4'd0;
  localparam bit [3:0] V_SYNACK  = 4'd1;
  localparam bit [3:0] V_ADMIT   = 4'd2;
  localparam bit [3:0] V_DROP    = 4'd3;
  localparam bit [3:0] V_SPLICE  = 4'd4;
  localparam bit [3:0] V_HOLD    = 4'd5;
  localparam bit [3:0] V_INSTALL = 4'd6;
  localparam bit [3:0] V_CONFIG  = 4'd7;

  // Reasons
  localparam bit [3:0] R_NONE     = 4'd0;
  localparam bit [3:0] R_HASH     = 4'd1;
  localparam bit [3:0] R_EPOCH    = 4'd2;
  localparam bit [3:0] R_NOKEY    = 4'd3;
  localparam bit [3:0] R_NOFLOW   = 4'd4;
  localparam bit [3:0] R_FLAGS    = 4'd5;
  localparam bit [3:0] R_DISABLED = 4'd6;
  localparam bit [3:0] R_KIND     = 4'd7;
  localparam bit [3:0] R_REFUSED  = 4'd8;
  localparam bit [3:0] R_ADDRESS  = 4'd9;

  // TCP flags
  localparam bit [7:0] F_FIN = 8'h01;
  localparam bit [7:0] F_SYN = 8'h02;
  localparam bit [7:0] F_RST = 8'h04;
  localparam bit [7:0] F_PSH = 8'h08;
  localparam bit [7:0] F_ACK = 8'h10;

  // Register addresses
  localparam bit [7:0] A_CONTROL   = 8'h00;
  localparam bit [7:0] A_EPOCH_LEN = 8'h01;
  localparam bit [7:0] A_KEY0      = 8'h02;
  localparam bit [7:0] A_KEY3      = 8'h05;
  localparam bit [7:0] A_MSS0      = 8'h06;
  localparam bit [7:0] A_MSS3      = 8'h09;
  localparam bit [7:0] A_SYNACK    = 8'h0A;
  localparam bit [7:0] A_AGING     = 8'h0B;
  localparam bit [7:0] A_TABLE     = 8'h0C;
  localparam bit [7:0] A_TOEP0     = 8'h0D;
  localparam bit [7:0] A_TOEP1     = 8'h0E;
  localparam bit [7:0] A_TOEP3     = 8'h10;
  localparam bit [7:0] A_STATUS    = 8'h11;
  localparam bit [7:0] A_TIME      = 8'h12;
  localparam bit [7:0] A_COUNT0    = 8'h20;
  localparam bit [7:0] A_COUNT_EVT = 8'h27;

  // Event kinds
  localparam bit [2:0] E_FAIL   = 3'd1;
  localparam bit [2:0] E_EVICT  = 3'd2;
  localparam bit [2:0] E_EXPIRY = 3'd3;

  // Reset values
  localparam bit [31:0]  RESET_EPOCH_LEN = 32'h0800_0000;
  localparam bit [31:0]  RESET_SYNACK    = 32'h0007_FFFF;
  localparam bit [31:0]  RESET_AGING     = 32'h0000_1480;
  localparam bit [31:0]  RESET_TABLE     = 32'h0000_00F8;
  localparam bit [127:0] RESET_TOEPLITZ  = 128'h6D5A56DA_255B0EC2_4167253D_43A38FB0;

  typedef bit [15:0] mss_table_t [8];

  function automatic mss_table_t reset_mss_table();
    mss_table_t t;
    t[0] = 16'd536;
    t[1] = 16'd1220;
    t[2] = 16'd1300;
    t[3] = 16'd1360;
    t[4] = 16'd1400;
    t[5] = 16'd1440;
    t[6] = 16'd1452;
    t[7] = 16'd1460;
    return t;
  endfunction

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  typedef struct packed {
    bit [1:0]  kind;
    bit        dir;
    bit        spare;
    bit [31:0] src_ip;
    bit [31:0] dst_ip;
    bit [15:0] src_port;
    bit [15:0] dst_port;
    bit [31:0] seq;
    bit [31:0] ack;
    bit [7:0]  flags;
    bit [15:0] window;
    bit [15:0] checksum;
    bit [15:0] mss;
    bit [3:0]  wscale;
  } tcp_t;

  typedef struct packed {
    bit [3:0]   verdict;
    bit [3:0]   reason;
    bit [2:0]   slice;
    bit [1:0]   state;
    bit [1:0]   bank;
    bit         window;
    bit [223:0] desc;
  } result_t;

  function automatic bit [95:0] flow_key(tcp_t t);
    if (t.dir == 1'b0)
      return {t.src_ip, t.dst_ip, t.src_port, t.dst_port};
    return {t.dst_ip, t.src_ip, t.dst_port, t.src_port};
  endfunction

  function automatic string verdict_name(bit [3:0] v);
    case (v)
      V_PASS:    return "PASS";
      V_SYNACK:  return "SYNACK";
      V_ADMIT:   return "ADMIT";
      V_DROP:    return "DROP";
      V_SPLICE:  return "SPLICE";
      V_HOLD:    return "HOLD";
      V_INSTALL: return "INSTALL";
      V_CONFIG:  return "CONFIG";
      default:   return $sformatf("V%0d", v);
    endcase
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // A private generator keeps the stimulus identical on RTL and netlists.
  class rng;
    bit [63:0] s;

    function new(bit [63:0] seed);
      s = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (s == 0)
        s = 64'h1;
    endfunction

    function bit [63:0] next64();
      s ^= s << 13;
      s ^= s >> 7;
      s ^= s << 17;
      return s;
    endfunction

    function bit [31:0] next32();
      bit [63:0] v;
      v = next64();
      return v[63:32];
    endfunction

    // Uniform in [0, n)
    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next32() % n);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // SipHash and Toeplitz
  // ==========================================================================

  function automatic bit [63:0] rotl64(bit [63:0] x, int b);
    return (x << b) | (x >> (64 - b));
  endfunction

  function automatic void sip_round(inout bit [63:0] v0, inout bit [63:0] v1,
                                    inout bit [63:0] v2, inout bit [63:0] v3);
    v0 += v1;
    v1 = rotl64(v1, 13);
    v1 ^= v0;
    v0 = rotl64(v0, 32);
    v2 += v3;
    v3 = rotl64(v3, 16);
    v3 ^= v2;
    v0 += v3;
    v3 = rotl64(v3, 21);
    v3 ^= v0;
    v2 += v1;
    v1 = rotl64(v1, 17);
    v1 ^= v2;
    v2 = rotl64(v2, 32);
  endfunction

  // Two-block SipHash-c-d; m1 carries the length byte already
  function automatic bit [63:0] siphash(bit [127:0] key, bit [63:0] m0, bit [63:0] m1,
                                        int c_rounds, int d_rounds);
    bit [63:0] v0, v1, v2, v3;
    v0 = key[63:0]   ^ 64'h736f6d6570736575;
    v1 = key[127:64] ^ 64'h646f72616e646f6d;
    v2 = key[63:0]   ^ 64'h6c7967656e657261;
    v3 = key[127:64] ^ 64'h7465646279746573;
    v3 ^= m0;
    repeat (c_rounds) sip_round(v0, v1, v2, v3);
    v0 ^= m0;
    v3 ^= m1;
    repeat (c_rounds) sip_round(v0, v1, v2, v3);
    v0 ^= m1;
    v2 ^= 64'hff;
    repeat (d_rounds) sip_round(v0, v1, v2, v3);
    return v0 ^ v1 ^ v2 ^ v3;
  endfunction

  // Cookie message of 15 bytes as two little-endian words
  function automatic bit [127:0] cookie_message(bit [95:0] key, bit [15:0] epoch,
                                                bit [2:0] mss_code, bit [2:0] ws_code);
    bit [7:0]  b [15];
    bit [63:0] m0, m1;
    for (int i = 0; i < 12; i++)
      b[i] = key[95 - 8 * i -: 8];
    b[12] = epoch[15:8];
    b[13] = epoch[7:0];
    b[14] = {2'b00, mss_code, ws_code};
    m0 = '0;
    m1 = '0;
    for (int i = 0; i < 8; i++)
      m0[8 * i +: 8] = b[i];
    for (int i = 0; i < 7; i++)
      m1[8 * i +: 8] = b[8 + i];
    m1[63:56] = 8'd15;
    return {m1, m0};
  endfunction

  function automatic bit [63:0] cookie_hash(bit [127:0] sip_key, bit [95:0] key, bit [15:0] epoch,
                                            bit [2:0] mss_code, bit [2:0] ws_code);
    bit [127:0] m;
    m = cookie_message(key, epoch, mss_code, ws_code);
    return siphash(sip_key, m[63:0], m[127:64], 1, 3);
  endfunction

  function automatic bit [31:0] make_cookie(bit [127:0] sip_key, bit [95:0] key, bit [15:0] epoch,
                                            bit [2:0] mss_code, bit [2:0] ws_code);
    bit [63:0] h;
    h = cookie_hash(sip_key, key, epoch, mss_code, ws_code);
    return {epoch[1:0], mss_code, ws_code, h[23:0]};
  endfunction

  function automatic bit [31:0] toeplitz(bit [127:0] t, bit [95:0] k);
    bit [31:0] h;
    h = '0;
    for (int i = 95; i >= 0; i--)
      if (k[i])
        h ^= t[127 - (95 - i) -: 32];
    return h;
  endfunction

  function automatic bit [2:0] slice_of(bit [31:0] h);
    bit [31:0] p;
    p = h[31:16] * SLICES;
    return p[18:16];
  endfunction

  // ==========================================================================
  // Options and codes
  // ==========================================================================

  function automatic bit [2:0] mss_code_of(mss_table_t t, bit [15:0] mss);
    bit [2:0] code;
    code = 3'd0;
    if (mss == 16'd0)
      return code;
    for (int i = 0; i < 8; i++)
      if (t[i] <= mss)
        code = 3'(i);
    return code;
  endfunction

  // Scales of 7 to 14 do not fit the code, so such a client gets no option
  function automatic bit [2:0] ws_code_of(bit [3:0] wscale);
    if (wscale > 4'd6)
      return 3'd0;
    return 3'(wscale) + 3'd1;
  endfunction

  function automatic bit [3:0] ws_decode(bit [2:0] code);
    if (code == 3'd0)
      return 4'd15;
    return 4'(code) - 4'd1;
  endfunction

  // ==========================================================================
  // Checksums
  // ==========================================================================

  function automatic bit [15:0] oc_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] s;
    s = {1'b0, a} + {1'b0, b};
    return s[15:0] + {15'd0, s[16]};
  endfunction

  // Full checksum over the pseudo-header, the fixed header and a payload sum
  function automatic bit [15:0] tcp_checksum(tcp_t t, bit [15:0] payload);
    bit [15:0] s;
    s = 16'd0;
    s = oc_add(s, t.src_ip[31:16]);
    s = oc_add(s, t.src_ip[15:0]);
    s = oc_add(s, t.dst_ip[31:16]);
    s = oc_add(s, t.dst_ip[15:0]);
    s = oc_add(s, 16'd6);
    s = oc_add(s, 16'd20);
    s = oc_add(s, t.src_port);
    s = oc_add(s, t.dst_port);
    s = oc_add(s, t.seq[31:16]);
    s = oc_add(s, t.seq[15:0]);
    s = oc_add(s, t.ack[31:16]);
    s = oc_add(s, t.ack[15:0]);
    s = oc_add(s, {8'h50, t.flags});
    s = oc_add(s, t.window);
    s = oc_add(s, payload);
    return ~s;
  endfunction

  // RFC 1624 equation 3 for one 16-bit word
  function automatic bit [15:0] csum_update(bit [15:0] hc, bit [15:0] m_old, bit [15:0] m_new);
    bit [15:0] s;
    s = oc_add(~hc, ~m_old);
    s = oc_add(s, m_new);
    return ~s;
  endfunction

  // Incremental update over every word of the rewritten fields, changed or not
  function automatic bit [15:0] csum_rewrite(tcp_t a, tcp_t b, bit seq_words, bit ack_words,
                                             bit window_word);
    bit [15:0] hc;
    hc = a.checksum;
    if (seq_words) begin
      hc = csum_update(hc, a.seq[31:16], b.seq[31:16]);
      hc = csum_update(hc, a.seq[15:0], b.seq[15:0]);
    end
    if (ack_words) begin
      hc = csum_update(hc, a.ack[31:16], b.ack[31:16]);
      hc = csum_update(hc, a.ack[15:0], b.ack[15:0]);
    end
    if (window_word)
      hc = csum_update(hc, a.window, b.window);
    return hc;
  endfunction

  // Window field scaled up by a shift and down by another, capped at 65535
  function automatic bit [15:0] rescale(bit [15:0] window, int up, int down);
    bit [31:0] scaled;
    scaled = ({16'd0, window} << up) >> down;
    return (scaled > 32'd65535) ? 16'hFFFF : scaled[15:0];
  endfunction

  // ==========================================================================
  // Descriptor builders
  // ==========================================================================

  function automatic tcp_t tcp_segment(bit dir, bit [95:0] key, bit [31:0] seq, bit [31:0] ack,
                                       bit [7:0] flags, bit [15:0] window, bit [15:0] mss,
                                       bit [3:0] wscale, bit [15:0] payload, bit spare);
    tcp_t t;
    t.kind = 2'd0;
    t.dir = dir;
    t.spare = spare;
    if (dir == 1'b0) begin
      t.src_ip = key[95:64];
      t.dst_ip = key[63:32];
      t.src_port = key[31:16];
      t.dst_port = key[15:0];
    end else begin
      t.src_ip = key[63:32];
      t.dst_ip = key[95:64];
      t.src_port = key[15:0];
      t.dst_port = key[31:16];
    end
    t.seq = seq;
    t.ack = ack;
    t.flags = flags;
    t.window = window;
    t.mss = mss;
    t.wscale = wscale;
    t.checksum = 16'd0;
    t.checksum = tcp_checksum(t, payload);
    return t;
  endfunction

  function automatic bit [223:0] config_desc(bit write, bit [7:0] addr, bit [31:0] data,
                                             bit [223:0] filler);
    bit [223:0] d;
    d = filler;
    d[223:222] = 2'd1;
    d[221] = write;
    d[207:200] = addr;
    d[31:0] = data;
    return d;
  endfunction

endpackage
