// ----------------------------------------------------------------------------
// spe_pkg.sv: codes, formats and helpers of the engine top
// ----------------------------------------------------------------------------

package spe_pkg;

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------
  localparam logic [3:0] VERDICT_PASS    = 4'd0;
  localparam logic [3:0] VERDICT_SYNACK  = 4'd1;
  localparam logic [3:0] VERDICT_ADMIT   = 4'd2;
  localparam logic [3:0] VERDICT_DROP    = 4'd3;
  localparam logic [3:0] VERDICT_SPLICE  = 4'd4;
  localparam logic [3:0] VERDICT_HOLD    = 4'd5;
  localparam logic [3:0] VERDICT_INSTALL = 4'd6;
  localparam logic [3:0] VERDICT_CONFIG  = 4'd7;

  // --------------------------------------------------------------------------
  // Reasons
  // --------------------------------------------------------------------------
  localparam logic [3:0] REASON_NONE     = 4'd0;
  localparam logic [3:0] REASON_HASH     = 4'd1;
  localparam logic [3:0] REASON_EPOCH    = 4'd2;
  localparam logic [3:0] REASON_KEY      = 4'd3;
  localparam logic [3:0] REASON_NO_FLOW  = 4'd4;
  localparam logic [3:0] REASON_FLAGS    = 4'd5;
  localparam logic [3:0] REASON_DISABLED = 4'd6;
  localparam logic [3:0] REASON_KIND     = 4'd7;
  localparam logic [3:0] REASON_REFUSED  = 4'd8;
  localparam logic [3:0] REASON_ADDRESS  = 4'd9;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_CONTROL       = 8'h00;
  localparam logic [7:0] ADDR_EPOCH_LENGTH  = 8'h01;
  localparam logic [7:0] ADDR_SIPHASH_KEY0  = 8'h02;
  localparam logic [7:0] ADDR_MSS_TABLE0    = 8'h06;
  localparam logic [7:0] ADDR_MSS_TABLE3    = 8'h09;
  localparam logic [7:0] ADDR_SYNACK        = 8'h0A;
  localparam logic [7:0] ADDR_AGING         = 8'h0B;
  localparam logic [7:0] ADDR_TABLE         = 8'h0C;
  localparam logic [7:0] ADDR_TOEPLITZ0     = 8'h0D;
  localparam logic [7:0] ADDR_TOEPLITZ3     = 8'h10;
  localparam logic [7:0] ADDR_STATUS        = 8'h11;
  localparam logic [7:0] ADDR_TIME          = 8'h12;
  localparam logic [7:0] ADDR_COUNT_SYNACK  = 8'h20;
  localparam logic [7:0] ADDR_COUNT_EVENT   = 8'h27;

  // --------------------------------------------------------------------------
  // Register reset values
  // --------------------------------------------------------------------------
  localparam logic [31:0]  RESET_EPOCH_LENGTH = 32'h0800_0000;
  localparam logic [19:0]  RESET_SYNACK       = 20'h7_FFFF;
  localparam logic [12:0]  RESET_AGING        = 13'h1480;
  localparam logic [7:0]   RESET_TABLE        = 8'hF8;
  localparam logic [127:0] RESET_TOEPLITZ     = 128'h6D5A_56DA_255B_0EC2_4167_253D_43A3_8FB0;
  localparam logic [127:0] RESET_MSS_TABLE    = {16'd1460, 16'd1452, 16'd1440, 16'd1400,
                                                 16'd1360, 16'd1300, 16'd1220, 16'd536};

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  kind;
    logic        dir;
    logic        spare;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [7:0]  flags;
    logic [15:0] window;
    logic [15:0] checksum;
    logic [15:0] mss;
    logic [3:0]  wscale;
  } descriptor_t;

  localparam int FLAG_SYN = 1;
  localparam int FLAG_ACK = 4;

  // Result fields ahead of the descriptor
  typedef struct packed {
    logic [3:0] verdict;
    logic [3:0] reason;
    logic [2:0] slice;
    logic [1:0] state;
    logic [1:0] bank;
    logic       window;
  } result_t;

  // --------------------------------------------------------------------------
  // Pipeline records
  // --------------------------------------------------------------------------
  // Handling chosen at classification. A fixed verdict needs no lookup. For a
  // cookie check the reason holds the outcome of the epoch and key choice.
  typedef struct packed {
    logic       tcp;
    logic       config_op;
    logic       fixed;
    logic [3:0] verdict;
    logic [3:0] reason;
    logic       lookup;
    logic       install;
    logic       cookie_check;
  } class_t;

  // Descriptor with what the later stages need of its classification. The
  // proxy window scale is the one sent to the client, 15 when none was sent.
  typedef struct packed {
    class_t      cls;
    logic [31:0] hash;
    logic [15:0] mss_value;
    logic [3:0]  proxy_ws;
    logic [7:0]  cookie_top;
    descriptor_t desc;
  } stage_t;

  // Response of the flow table as the verdict needs it
  typedef struct packed {
    logic       hit;
    logic [1:0] state;
    logic [1:0] bank;
  } found_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [95:0] flow_key(input descriptor_t desc);
    if (desc.dir) begin
      return {desc.dst_ip, desc.src_ip, desc.dst_port, desc.src_port};
    end
    return {desc.src_ip, desc.dst_ip, desc.src_port, desc.dst_port};
  endfunction

  // Slice of an index hash: the high bits of hash[31:16] times the slice count
  function automatic logic [2:0] slice_of(input logic [31:0] hash, input int slices);
    logic [18:0] product;
    product = 19'(hash[31:16]) * 19'(slices);
    return product[18:16];
  endfunction

  // Ones' complement sum of four 16-bit words. Carries out of bit 15 of the
  // carry-save stages wrap to bit 0, which keeps the sum modulo 65535 and never
  // turns a nonzero sum into 0x0000. The last add selects between the sum and
  // the sum plus one by its own carry, so the end-around carry costs no second
  // adder in series.
  function automatic logic [15:0] ones_sum4(input logic [15:0] a, input logic [15:0] b,
                                            input logic [15:0] c, input logic [15:0] d);
    logic [15:0] sum1;
    logic [15:0] carry1;
    logic [15:0] sum2;
    logic [15:0] carry2;
    logic [16:0] plain;
    logic [15:0] wrapped;
    sum1    = a ^ b ^ c;
    carry1  = (a & b) | (a & c) | (b & c);
    carry1  = {carry1[14:0], carry1[15]};
    sum2    = sum1 ^ carry1 ^ d;
    carry2  = (sum1 & carry1) | (sum1 & d) | (carry1 & d);
    carry2  = {carry2[14:0], carry2[15]};
    plain   = 17'(sum2) + 17'(carry2);
    wrapped = sum2 + carry2 + 16'd1;
    return plain[16] ? wrapped : plain[15:0];
  endfunction

endpackage
