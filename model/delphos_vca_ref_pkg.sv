`timescale 1ns/1ps

package delphos_vca_ref_pkg;

  localparam int CLASS_P   = 0;
  localparam int CLASS_NP  = 1;
  localparam int CLASS_CPL = 2;

  localparam int POOL_PH   = 0;
  localparam int POOL_PD   = 1;
  localparam int POOL_NPH  = 2;
  localparam int POOL_NPD  = 3;
  localparam int POOL_CPLH = 4;
  localparam int POOL_CPLD = 5;

  // the value of the block specification, the same in all five slices
  localparam int PENDING_ENTRIES = 2;
  localparam int MAX_BEATS = 9;

  // offer pipeline, cycles counted from the offer
  localparam int FIRST_BEAT_CYCLE = 3;
  localparam int COMPARE_CYCLE = 4;
  localparam int REOFFER_CYCLE = 5;
  localparam int TRANSMIT_CYCLE = 6;

  // an egress offers an entry at the earliest this many cycles after its request
  localparam int REQUEST_OFFER_CYCLES = 3;

  // tx beats allowed from the first cycle with tx_ready low
  localparam int READY_LOW_BEATS = 16;

  // shortest low time of xbar_ready_out after it falls
  localparam int READY_OUT_LOW_CYCLES = 16;

  // link register shadow, raw register values
  typedef struct packed {
    logic [31:0]      link_ctrl;
    logic [4:0][31:0] bus;
    logic [4:0][31:0] base_lo;
    logic [4:0][31:0] base_hi;
    logic [4:0][31:0] limit_lo;
    logic [4:0][31:0] limit_hi;
  } link_regs_t;

  typedef struct packed {
    logic       known;
    logic       discard;
    logic [2:0] dest;
    logic       vc;
    logic [1:0] cls;
    logic       ro;
    logic       has_data;
    logic [3:0] beats;
    logic [5:0] credits;
    logic [3:0] last_dw;
  } route_t;

  function automatic link_regs_t link_regs_reset();
    link_regs_t regs;
    regs = '0;
    regs.link_ctrl = 32'h0000_FE00;
    return regs;
  endfunction

  function automatic logic [7:0] hdr_byte(logic [127:0] hdr, int n);
    return hdr[8*n +: 8];
  endfunction

  // header fields

  function automatic logic [2:0] tlp_fmt(logic [127:0] hdr);
    return hdr[7:5];
  endfunction

  function automatic logic [4:0] tlp_type(logic [127:0] hdr);
    return hdr[4:0];
  endfunction

  function automatic int tlp_tc(logic [127:0] hdr);
    return int'(hdr[14:12]);
  endfunction

  function automatic logic tlp_ro(logic [127:0] hdr);
    return hdr[21];
  endfunction

  function automatic int tlp_length(logic [127:0] hdr);
    int len;
    len = int'({hdr[17:16], hdr[31:24]});
    if (len == 0)
      len = 1024;
    return len;
  endfunction

  function automatic bit tlp_has_data(logic [127:0] hdr);
    return hdr[6];
  endfunction

  function automatic int tlp_header_dw(logic [127:0] hdr);
    return hdr[5] ? 4 : 3;
  endfunction

  // kinds: 0 memory, 1 io, 2 config, 3 completion, 4 message, -1 other
  function automatic int tlp_kind(logic [127:0] hdr);
    logic [2:0] fmt;
    logic [4:0] typ;
    fmt = tlp_fmt(hdr);
    typ = tlp_type(hdr);
    if (fmt[2])
      return -1;
    if (typ == 5'b00000)
      return 0;
    if (typ == 5'b00010 && !fmt[0])
      return 1;
    if ((typ == 5'b00100 || typ == 5'b00101) && !fmt[0])
      return 2;
    if (typ == 5'b01010 && !fmt[0])
      return 3;
    if (typ[4:3] == 2'b10 && fmt[0])
      return 4;
    return -1;
  endfunction

  function automatic int tlp_class(logic [127:0] hdr);
    case (tlp_kind(hdr))
      0: return tlp_has_data(hdr) ? CLASS_P : CLASS_NP;
      1, 2: return CLASS_NP;
      3: return CLASS_CPL;
      4: return CLASS_P;
      default: return CLASS_NP;
    endcase
  endfunction

  function automatic int tlp_total_dw(logic [127:0] hdr);
    return tlp_header_dw(hdr) + (tlp_has_data(hdr) ? tlp_length(hdr) : 0);
  endfunction

  function automatic int tlp_beats(logic [127:0] hdr);
    return (tlp_total_dw(hdr) + 15) / 16;
  endfunction

  // dwords in the last beat, 0 means 16
  function automatic int tlp_last_dw(logic [127:0] hdr);
    return tlp_total_dw(hdr) % 16;
  endfunction

  function automatic int tlp_data_credits(logic [127:0] hdr);
    return tlp_has_data(hdr) ? (tlp_length(hdr) + 3) / 4 : 0;
  endfunction

  function automatic logic [63:0] tlp_address(logic [127:0] hdr);
    logic [63:0] addr;
    addr = '0;
    if (tlp_header_dw(hdr) == 4) begin
      for (int n = 0; n < 4; n++)
        addr[63 - 8*n -: 8] = hdr_byte(hdr, 8 + n);
      for (int n = 0; n < 4; n++)
        addr[31 - 8*n -: 8] = hdr_byte(hdr, 12 + n);
    end else begin
      for (int n = 0; n < 4; n++)
        addr[31 - 8*n -: 8] = hdr_byte(hdr, 8 + n);
    end
    addr[1:0] = 2'b00;
    return addr;
  endfunction

  function automatic logic [63:0] window_base(link_regs_t regs, int b);
    return {regs.base_hi[b], regs.base_lo[b][31:20], 20'h00000};
  endfunction

  // the limit register names the last megabyte of the window
  function automatic logic [63:0] window_limit(link_regs_t regs, int b);
    return {regs.limit_hi[b], regs.limit_lo[b][31:20], 20'hFFFFF};
  endfunction

  // routing against the bridge registers
  function automatic int route_dest(logic [127:0] hdr, link_regs_t regs);
    int upstream;
    int kind;
    logic [63:0] addr;
    logic [7:0] bus;
    upstream = int'(regs.link_ctrl[6:4]);
    kind = tlp_kind(hdr);
    if (kind == 0 || kind == 1) begin
      addr = tlp_address(hdr);
      for (int b = 0; b < 5; b++)
        if (b != upstream && addr >= window_base(regs, b) && addr <= window_limit(regs, b))
          return b;
      return upstream;
    end
    if (kind == 2 || kind == 3) begin
      bus = hdr_byte(hdr, 8);
      for (int b = 0; b < 5; b++)
        if (b != upstream && bus >= regs.bus[b][7:0] && bus <= regs.bus[b][15:8])
          return b;
      return upstream;
    end
    return upstream;
  endfunction

  function automatic route_t parse_tlp(logic [127:0] hdr, link_regs_t regs);
    route_t r;
    r = '0;
    r.known = tlp_kind(hdr) >= 0;
    r.dest = 3'(route_dest(hdr, regs));
    r.vc = regs.link_ctrl[8 + tlp_tc(hdr)];
    r.cls = 2'(tlp_class(hdr));
    r.ro = tlp_ro(hdr);
    r.has_data = tlp_has_data(hdr);
    r.beats = 4'(tlp_beats(hdr));
    r.credits = 6'(tlp_data_credits(hdr));
    r.last_dw = 4'(tlp_last_dw(hdr));
    r.discard = !r.known || r.dest == regs.link_ctrl[2:0];
    return r;
  endfunction

  // SEC-DED (72,64)

  function automatic int ecc_position(int bit_index);
    int pos;
    int count;
    pos = 2;
    count = -1;
    while (count < bit_index) begin
      pos++;
      if ((pos & (pos - 1)) != 0)
        count++;
    end
    return pos;
  endfunction

  function automatic logic [6:0][63:0] ecc_masks();
    logic [6:0][63:0] masks;
    masks = '0;
    for (int j = 0; j < 64; j++)
      for (int i = 0; i < 7; i++)
        masks[i][j] = ecc_position(j)[i];
    return masks;
  endfunction

  localparam logic [6:0][63:0] ECC_MASK = ecc_masks();

  function automatic logic [7:0] ecc_encode(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 7; i++)
      check[i] = ^(data & ECC_MASK[i]);
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  // status: 0 clean, 1 single error corrected, 2 uncorrectable
  function automatic int ecc_correct(inout logic [63:0] data, input logic [7:0] check);
    logic [6:0] syndrome;
    logic parity;
    for (int i = 0; i < 7; i++)
      syndrome[i] = check[i] ^ ^(data & ECC_MASK[i]);
    parity = ^data ^ ^check;
    if (syndrome == 0 && !parity)
      return 0;
    if (!parity)
      return 2;
    if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0)
      return 1;
    for (int j = 0; j < 64; j++)
      if (ecc_position(j) == int'(syndrome)) begin
        data[j] = !data[j];
        return 1;
      end
    return 2;
  endfunction

  function automatic logic [63:0] ecc_encode_beat(logic [511:0] data);
    logic [63:0] check;
    for (int w = 0; w < 8; w++)
      check[8*w +: 8] = ecc_encode(data[64*w +: 64]);
    return check;
  endfunction

  // ordering table, later row against earlier column; ro lets posted requests and completions pass a
  // posted request, never a non-posted one
  function automatic bit may_pass(int later, int earlier, bit ro);
    if (earlier == CLASS_P)
      return ro && later != CLASS_NP;
    if (earlier == CLASS_NP)
      return 1'b1;
    return later != CLASS_CPL;
  endfunction

  function automatic int header_pool(int cls);
    return 2 * cls;
  endfunction

  function automatic int data_pool(int cls);
    return 2 * cls + 1;
  endfunction

  function automatic bit is_header_pool(int pool);
    return pool % 2 == 0;
  endfunction

  function automatic int pool_width(int pool);
    return is_header_pool(pool) ? 8 : 12;
  endfunction

  // link partner credit check, all counts taken modulo the pool width
  function automatic bit credit_ok(int limit, int consumed, int reserved, int need, int pool, bit infinite);
    int range;
    int left;
    if (infinite)
      return 1'b1;
    range = 1 << pool_width(pool);
    left = (limit - consumed - reserved - need) & (range - 1);
    return left < range / 2;
  endfunction

  function automatic int init_rx_credit(int vc, int pool);
    case (pool)
      POOL_PH:   return vc == 0 ? 16 : 8;
      POOL_PD:   return vc == 0 ? 384 : 64;
      POOL_NPH:  return vc == 0 ? 16 : 4;
      POOL_NPD:  return vc == 0 ? 16 : 4;
      POOL_CPLH: return vc == 0 ? 16 : 4;
      default:   return vc == 0 ? 128 : 32;
    endcase
  endfunction

endpackage
