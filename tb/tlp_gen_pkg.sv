`timescale 1ns/1ps

package tlp_gen_pkg;
  import delphos_vca_ref_pkg::*;
  import scoreboard_pkg::*;

  localparam int SIZE_MIX      = 0;
  localparam int SIZE_ONE_BEAT = 1;
  localparam int SIZE_BIG      = 2;
  localparam int SIZE_ODD      = 3;
  localparam int SIZE_SMALL    = 4;

  localparam int KIND_MEM  = 0;
  localparam int KIND_IO   = 1;
  localparam int KIND_CFG  = 2;
  localparam int KIND_CPL  = 3;
  localparam int KIND_MSG  = 4;
  localparam int KIND_BAD  = 5;

  int ro_pct = 20;

  // share of posted TLPs towards the upstream slice that are messages
  int upstream_msg_pct = 30;

  // a TLP for the receive port that the bridges route to dest; -1 when none was found
  // a TLP from neighbour slice origin for our transmit port
  // a TLP whose type the receive side must reject
  class generator;

    static function int pick_length(int mode, int header_dw);
      int roll;
      case (mode)
        SIZE_ONE_BEAT: return $urandom_range(1, 16 - header_dw);
        SIZE_BIG:      return 128;
        SIZE_ODD:      return 2 * $urandom_range(0, 63) + 1;
        SIZE_SMALL:    return $urandom_range(1, 32);
        default: begin
          roll = $urandom_range(0, 99);
          if (roll < 30)
            return $urandom_range(1, 16 - header_dw);
          if (roll < 65)
            return $urandom_range(13, 64);
          return $urandom_range(65, 128);
        end
      endcase
    endfunction

    static function logic [63:0] random_address(int dest);
      logic [63:0] base;
      logic [63:0] limit;
      logic [63:0] span;
      logic [63:0] offset;
      int roll;
      roll = $urandom_range(0, 3);
      if (roll != 0 && dest >= 0 && dest < 5) begin
        base = window_base(regs, dest);
        limit = window_limit(regs, dest);
        if (limit > base + 64'h20_0000) begin
          // the last megabyte of a window is left out, see the limit convention
          span = limit - base - 64'h10_0000;
          offset = {$urandom, $urandom} % span;
          return (base + offset) & ~64'h3;
        end
      end
      case ($urandom_range(0, 3))
        0: return {32'h0, $urandom} & ~64'h3;
        1: return {32'h0, 4'h7, 28'($urandom)} & ~64'h3;
        2: return {$urandom, $urandom} & ~64'h3;
        default: return {16'h0000, 16'($urandom_range(1, 255)), $urandom} & ~64'h3;
      endcase
    endfunction

    static function logic [127:0] build_header(int kind, bit with_data, int len, int tc, bit ro, int id,
                                                  logic [63:0] addr, logic [7:0] bus);
      logic [127:0] hdr;
      logic [2:0] fmt;
      logic [4:0] typ;
      logic [9:0] len10;
      hdr = '0;
      typ = 5'b00000;
      fmt = 3'b000;
      case (kind)
        KIND_MEM: begin
          fmt = {1'b0, with_data, addr[63:32] != 0};
          typ = 5'b00000;
        end
        KIND_IO: begin
          fmt = {1'b0, with_data, 1'b0};
          typ = 5'b00010;
        end
        KIND_CFG: begin
          fmt = {1'b0, with_data, 1'b0};
          typ = $urandom_range(0, 1) ? 5'b00101 : 5'b00100;
        end
        KIND_CPL: begin
          fmt = {1'b0, with_data, 1'b0};
          typ = 5'b01010;
        end
        KIND_MSG: begin
          fmt = {1'b0, with_data, 1'b1};
          typ = {2'b10, 3'($urandom_range(0, 1) ? 3'b000 : 3'b100)};
        end
        default: begin
          fmt = 3'b000;
          typ = 5'b00011;
        end
      endcase
      len10 = 10'(len);
      hdr[7:0] = {fmt, typ};
      hdr[15:8] = {1'b0, 3'(tc), 4'b0000};
      hdr[23:16] = {2'b00, ro, 1'($urandom_range(0, 1)), 2'b00, len10[9:8]};
      hdr[31:24] = len10[7:0];
      hdr[39:32] = 8'(id >> 8);
      hdr[47:40] = 8'(id);
      hdr[55:48] = 8'($urandom);
      hdr[63:56] = 8'($urandom);
      hdr[127:64] = {$urandom, $urandom};
      if (kind == KIND_MEM || kind == KIND_IO) begin
        if (fmt[0]) begin
          for (int n = 0; n < 4; n++)
            hdr[64 + 8*n +: 8] = addr[63 - 8*n -: 8];
          for (int n = 0; n < 4; n++)
            hdr[96 + 8*n +: 8] = addr[31 - 8*n -: 8];
          hdr[121:120] = 2'b00;
        end else begin
          for (int n = 0; n < 4; n++)
            hdr[64 + 8*n +: 8] = addr[31 - 8*n -: 8];
          hdr[89:88] = 2'b00;
          hdr[127:96] = '0;
        end
      end
      if (kind == KIND_CFG || kind == KIND_CPL) begin
        hdr[71:64] = bus;
        hdr[127:96] = '0;
      end
      if (kind == KIND_BAD)
        hdr[127:96] = '0;
      return hdr;
    endfunction

    static function logic [4607:0] build_body(logic [127:0] hdr);
      logic [4607:0] data;
      int header_bytes;
      int total_bytes;
      header_bytes = 4 * tlp_header_dw(hdr);
      total_bytes = 4 * tlp_total_dw(hdr);
      for (int w = 0; w < 144; w++)
        data[32*w +: 32] = $urandom;
      data[127:0] = hdr;
      if (header_bytes == 12)
        data[127:96] = $urandom;
      for (int n = 0; n < 576; n++)
        if (n >= total_bytes && n < 64 * tlp_beats(hdr))
          data[8*n +: 8] = 8'h00;
      return data;
    endfunction

    static function int pick_tc(int vc);
      int choices[$];
      for (int t = 0; t < 8; t++)
        if (int'(regs.link_ctrl[8 + t]) == vc)
          choices.push_back(t);
      if (choices.size() == 0)
        return -1;
      return choices[$urandom_range(0, choices.size() - 1)];
    endfunction

    static function int pick_kind(int cls, int dest);
      int roll;
      roll = $urandom_range(0, 99);
      case (cls)
        CLASS_P:  return (dest == int'(regs.link_ctrl[6:4]) && roll < upstream_msg_pct) ? KIND_MSG : KIND_MEM;
        CLASS_NP: return roll < 55 ? KIND_MEM : (roll < 80 ? KIND_CFG : KIND_IO);
        default:  return KIND_CPL;
      endcase
    endfunction

    static function int make_rx_tlp(int dest, int vc, int cls, int size_mode);
      logic [127:0] hdr;
      route_t route;
      rec_t r;
      int tc;
      int kind;
      int len;
      bit with_data;
      bit ro;
      int id;
      logic [63:0] addr;
      logic [7:0] bus;
      tc = pick_tc(vc);
      if (tc < 0)
        return -1;
      id = new_id(RX_ORIGIN);
      for (int attempt = 0; attempt < 48; attempt++) begin
        kind = pick_kind(cls, dest);
        ro = $urandom_range(0, 99) < ro_pct;
        with_data = 1'b1;
        len = 1;
        case (kind)
          KIND_MEM: with_data = cls == CLASS_P;
          KIND_IO, KIND_CFG: with_data = $urandom_range(0, 1);
          KIND_CPL: with_data = $urandom_range(0, 9) < 7;
          KIND_MSG: with_data = $urandom_range(0, 1);
          default: with_data = 1'b0;
        endcase
        addr = random_address(dest);
        if (kind == KIND_IO)
          addr[63:32] = '0;
        bus = 8'($urandom_range(0, 9) < 8 && dest >= 0 && dest < 5 ? regs.bus[dest][7:0] + $urandom_range(0, 15) : $urandom);
        if (kind == KIND_MEM || kind == KIND_CPL || kind == KIND_MSG)
          len = pick_length(size_mode, kind == KIND_CPL ? 3 : (addr[63:32] != 0 || kind == KIND_MSG ? 4 : 3));
        if (!with_data && kind == KIND_MEM)
          len = $urandom_range(1, 128);
        hdr = build_header(kind, with_data, len, tc, ro, id, addr, bus);
        route = parse_tlp(hdr, regs);
        if (int'(route.dest) != dest || int'(route.cls) != cls || int'(route.vc) != vc || !route.known)
          continue;
        r = '0;
        r.state = route.discard ? ST_GONE : ST_WAIT;
        r.origin = own_slice;
        r.dest = dest;
        r.vc = vc;
        r.cls = cls;
        r.ro = ro;
        r.beats = route.beats;
        r.credits = route.credits;
        r.last_dw = route.last_dw;
        add_tlp(id, r, build_body(hdr));
        return id;
      end
      return -1;
    endfunction

    static function int make_tx_tlp(int origin, int vc, int cls, int size_mode);
      logic [127:0] hdr;
      rec_t r;
      int kind;
      int len;
      bit with_data;
      bit ro;
      int id;
      logic [63:0] addr;
      id = new_id(origin);
      kind = cls == CLASS_P ? ($urandom_range(0, 4) == 0 ? KIND_MSG : KIND_MEM)
           : cls == CLASS_NP ? ($urandom_range(0, 2) == 0 ? KIND_CFG : KIND_MEM) : KIND_CPL;
      ro = $urandom_range(0, 99) < ro_pct;
      addr = {$urandom_range(0, 1) ? 32'h0 : $urandom, $urandom} & ~64'h3;
      with_data = cls == CLASS_P || (cls == CLASS_CPL && $urandom_range(0, 9) < 7) || (kind == KIND_CFG && $urandom_range(0, 1));
      if (kind == KIND_MSG)
        with_data = $urandom_range(0, 1);
      len = 1;
      if (with_data && kind != KIND_CFG)
        len = pick_length(size_mode, (kind == KIND_CPL || kind == KIND_CFG) ? 3 : (addr[63:32] != 0 || kind == KIND_MSG ? 4 : 3));
      if (!with_data && kind == KIND_MEM)
        len = $urandom_range(1, 128);
      hdr = build_header(kind, with_data, len, $urandom_range(0, 7), ro, id, addr, 8'($urandom));
      r = '0;
      r.state = ST_WAIT;
      r.origin = origin;
      r.dest = own_slice;
      r.vc = vc;
      r.cls = tlp_class(hdr);
      r.ro = ro;
      r.beats = tlp_beats(hdr);
      r.credits = tlp_data_credits(hdr);
      r.last_dw = tlp_last_dw(hdr);
      add_tlp(id, r, build_body(hdr));
      return id;
    endfunction

    static function int make_bad_type_tlp(int vc);
      logic [127:0] hdr;
      rec_t r;
      int id;
      id = new_id(RX_ORIGIN);
      hdr = build_header(KIND_BAD, 1'b0, 1, pick_tc(vc), 1'b0, id, '0, '0);
      r = '0;
      r.state = ST_GONE;
      r.origin = own_slice;
      r.dest = own_slice;
      r.vc = vc;
      r.cls = -1;
      r.beats = 1;
      r.last_dw = 3;
      add_tlp(id, r, build_body(hdr));
      return id;
    endfunction

  endclass

  function automatic int pick_length(int mode, int header_dw);
    return generator::pick_length(mode, header_dw);
  endfunction

  function automatic logic [63:0] random_address(int dest);
    return generator::random_address(dest);
  endfunction

  function automatic logic [127:0] build_header(int kind, bit with_data, int len, int tc, bit ro, int id, logic [63:0] addr, logic [7:0] bus);
    return generator::build_header(kind, with_data, len, tc, ro, id, addr, bus);
  endfunction

  function automatic logic [4607:0] build_body(logic [127:0] hdr);
    return generator::build_body(hdr);
  endfunction

  function automatic int pick_tc(int vc);
    return generator::pick_tc(vc);
  endfunction

  function automatic int pick_kind(int cls, int dest);
    return generator::pick_kind(cls, dest);
  endfunction

  function automatic int make_rx_tlp(int dest, int vc, int cls, int size_mode);
    return generator::make_rx_tlp(dest, vc, cls, size_mode);
  endfunction

  function automatic int make_tx_tlp(int origin, int vc, int cls, int size_mode);
    return generator::make_tx_tlp(origin, vc, cls, size_mode);
  endfunction

  function automatic int make_bad_type_tlp(int vc);
    return generator::make_bad_type_tlp(vc);
  endfunction

endpackage
