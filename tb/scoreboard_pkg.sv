`timescale 1ns/1ps

package scoreboard_pkg;
  import delphos_vca_ref_pkg::*;

  localparam int ST_WAIT = 1;
  localparam int ST_OPT  = 2;
  localparam int ST_GONE = 3;
  localparam int ST_DONE = 4;

  localparam int RX_ORIGIN = 7;
  localparam int FOREIGN_ORIGIN = 6;

  // run state
  int      errors = 0;
  int      max_errors = 20;
  longint  core_cycle = 0;
  longint  link_cycle = 0;
  bit      armed = 1'b0;
  bit      trace = 1'b0;
  int      own_slice = 2;
  link_regs_t regs = link_regs_reset();
  bit      core_in_reset = 1'b1;
  longint  core_reset_cycle = 0;
  longint  core_release_cycle = 0;
  bit      link_in_reset = 1'b1;
  bit      dut_ready = 1'b0;
  longint  dut_ready_cycle = 0;
  bit      nb_resume = 1'b0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic int slice_of(int k);
    return k < own_slice ? k : k + 1;
  endfunction

  function automatic int neighbour_of(int slice);
    if (slice == own_slice || slice > 4 || slice < 0)
      return -1;
    return slice < own_slice ? slice : slice - 1;
  endfunction

  // TLP records

  typedef struct packed {
    int     state;
    int     origin;
    int     dest;
    int     vc;
    int     cls;
    int     ro;
    int     beats;
    int     credits;
    int     last_dw;
    int     seq;
    int     sent;
    int     ecc_kind;
    int     ecc_beat;
    int     ecc_word;
    int     ecc_bit;
    longint done_cycle;
  } rec_t;

  rec_t          rec [int];
  logic [4607:0] body [int];
  int            live [128][$];
  int            serial [8];
  int            waiting_all = 0;
  int            waiting_code [8];
  int            order_seq [8];

  function automatic int live_key(int origin, int dest, int vc);
    return 16 * origin + 2 * dest + vc;
  endfunction

  // a TLP that may still arrive but no longer holds others back
  // first beat of a TLP has left its ingress: check the ordering table
  // awaited TLPs, all or those whose id carries the origin code
  function automatic logic [511:0] beat_of(int id, int n);
    return body[id][512*n +: 512];
  endfunction

  function automatic logic [127:0] header_of(int id);
    return body[id][127:0];
  endfunction

  function automatic int id_of_header(logic [511:0] first_beat);
    return int'({first_beat[39:32], first_beat[47:40]});
  endfunction

  // mask of the dwords that carry the TLP in beat n
  // crossbar beat
  // our ingress entries as mirrored from xbar_req_out
  localparam int ENTRY_EMPTY = 0;
  localparam int ENTRY_PENDING = 1;
  localparam int ENTRY_SENT = 2;

  int     ig_state [4][2][4];
  int     ig_cls [4][2][4];
  int     ig_ro [4][2][4];
  int     ig_beats [4][2][4];
  int     ig_credits [4][2][4];
  longint ig_req_cycle [4][2][4];
  longint ig_req_order [4][2][4];
  longint ig_accept_cycle [4][2][4];
  longint ig_busy_until = 0;
  longint ig_last_offer_cycle [4];
  int     ig_single_errors = 0;
  int     ig_double_errors = 0;
  int     ig_sent_beats = 0;

  typedef struct packed {
    longint cycle;
    int     k;
    int     beats;
  } offer_t;

  offer_t ig_unknown [$];

  // bench neighbours' ingress entries towards us
  int     eg_state [4][2][4];
  int     eg_id [4][2][4];
  longint eg_req_order [4][2][4];
  longint eg_req_cycle [4][2][4];
  longint eg_accept_cycle [4][2][4];

  // offers made by our egress
  typedef struct packed {
    longint cycle;
    int     k;
    int     vc;
    int     tag;
    int     id;
    int     beats;
    int     hpool;
    int     dpool;
    int     dcredits;
    int     result;
    int     active;
  } reservation_t;

  reservation_t reservations [$];
  longint       lapsed_offer_cycle = -1;
  bit           offer_lapsed [longint];

  typedef struct packed {
    longint cycle;
    int     k;
    int     id;
  } accepted_t;

  accepted_t tx_expected [$];

  // link partner credits, unwrapped
  int     fc_limit [2][6];
  int     fc_consumed [2][6];
  logic [11:0] fc_infinite = '0;
  bit     fc_valid = 1'b0;
  int     fc_ret_delay = 4;
  bit     fc_stopping = 1'b0;
  longint fc_stop_cycle = 0;

  // neighbour readiness as driven by the bench
  bit     nb_ready [4];
  longint nb_drop_cycle [4];
  longint nb_rise_cycle [4];

  // a receive TLP that completes while its way out is unsettled may be dropped
  // coordinated offers towards our ingress
  bit     coop_want [2][4];
  int     coop_last [2];

  // bench neighbour settings
  localparam int MODE_OLDEST = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_COOP   = 2;
  localparam int MODE_DIRECT = 3;

  bit nb_ready_cmd [4];
  bit nb_send_on [4];
  int nb_gen_pct [4];
  int nb_gen_cap [4];
  int nb_gen_size [4];
  int nb_gen_weight [4][2][3];
  int nb_lapse_pct [4];
  int nb_foreign_pct [4];
  int nb_foreign_match_pct [4];
  int nb_foreign_req_pct [4];
  int nb_ecc_next [4];
  int nb_ecc_next_beat [4];
  int nb_ecc_next_word [4];
  int nb_ecc_next_bit [4];
  bit nb_offer_on [4];
  int nb_offer_pct [4];
  int nb_offer_mode [4];
  int nb_offer_wait_min [4];
  int nb_offer_wait_max [4];
  bit nb_block_np [4];
  int nb_busy_beats [4];
  bit nb_direct_go [4];
  int nb_direct_vc [4];
  int nb_direct_tag [4];
  int nb_lapsed_here [4];
  int nb_lapses_seen [4];
  int nb_offers_made [4];
  int nb_accepted_here [4];

  // expected error counts on transmit
  int     tx_single_injected = 0;
  int     tx_double_injected = 0;
  int     tx_err_seen = 0;
  int     tx_cut_seen = 0;

  // credits handed back by the link partner model
  typedef struct packed {
    longint due;
    int     vc;
    int     pool;
    int     amount;
  } credit_return_t;

  credit_return_t fc_returns [$];

  // every variable starts from a known value, whatever the simulator fills in
  class board;

    static function void fail(string msg);
      errors++;
      $display("ERROR at %s: %s", now_text(), msg);
      if (errors >= max_errors) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    static function void note(string msg);
      $display("note at %s: %s", now_text(), msg);
    endfunction

    static function int new_id(int code);
      int id;
      id = (code << 13) | (serial[code] & 13'h1FFF);
      serial[code]++;
      if (rec.exists(id) && rec[id].state == ST_WAIT)
        fail($sformatf("tlp id %h reused while still awaited", id));
      return id;
    endfunction

    static function void add_tlp(int id, rec_t r, logic [4607:0] data);
      r.seq = order_seq[r.origin];
      order_seq[r.origin]++;
      rec[id] = r;
      body[id] = data;
      if (r.state == ST_WAIT) begin
        live[live_key(r.origin, r.dest, r.vc)].push_back(id);
        waiting_all++;
        waiting_code[id >> 13]++;
      end
    endfunction

    static function void leave_wait(int id);
      waiting_all--;
      waiting_code[id >> 13]--;
    endfunction

    static function void drop_live(int id);
      int key;
      key = live_key(rec[id].origin, rec[id].dest, rec[id].vc);
      foreach (live[key][n])
        if (live[key][n] == id) begin
          live[key].delete(n);
          return;
        end
    endfunction

    static function void set_optional(int id);
      if (rec.exists(id) && rec[id].state == ST_WAIT) begin
        drop_live(id);
        leave_wait(id);
        rec[id].state = ST_OPT;
      end
    endfunction

    static function void set_gone(int id);
      if (rec.exists(id) && (rec[id].state == ST_WAIT || rec[id].state == ST_OPT)) begin
        if (rec[id].state == ST_WAIT) begin
          drop_live(id);
          leave_wait(id);
        end
        rec[id].state = ST_GONE;
      end
    endfunction

    static function void mark_sent(int id, string where);
      int key;
      int pos;
      if (!rec.exists(id)) begin
        fail($sformatf("%s: tlp id %h is not known", where, id));
        return;
      end
      if (rec[id].state == ST_GONE) begin
        fail($sformatf("%s: tlp id %h was dropped and must not be delivered", where, id));
        return;
      end
      if (rec[id].state == ST_DONE || rec[id].sent != 0) begin
        fail($sformatf("%s: tlp id %h delivered twice", where, id));
        return;
      end
      rec[id].sent = 1;
      if (rec[id].state != ST_WAIT)
        return;
      key = live_key(rec[id].origin, rec[id].dest, rec[id].vc);
      pos = -1;
      foreach (live[key][n])
        if (live[key][n] == id && pos < 0)
          pos = n;
      for (int n = 0; n < pos; n++) begin
        int earlier;
        earlier = live[key][n];
        if (!may_pass(rec[id].cls, rec[earlier].cls, rec[id].ro[0]))
          fail($sformatf("%s: tlp %h (class %0d ro %0d) passed earlier tlp %h (class %0d) from %0d to %0d vc %0d",
                         where, id, rec[id].cls, rec[id].ro, earlier, rec[earlier].cls,
                         rec[id].origin, rec[id].dest, rec[id].vc));
      end
      if (pos >= 0)
        live[key].delete(pos);
    endfunction

    static function void mark_done(int id);
      if (rec.exists(id)) begin
        if (rec[id].state == ST_WAIT)
          leave_wait(id);
        rec[id].state = ST_DONE;
      end
    endfunction

    static function int count_waiting(int code);
      return code < 0 ? waiting_all : waiting_code[code];
    endfunction

    static function void report_waiting(string where);
      int shown;
      shown = 0;
      foreach (rec[id])
        if (rec[id].state == ST_WAIT && shown < 8) begin
          fail($sformatf("%s: tlp %h from %0d to %0d vc %0d class %0d beats %0d never delivered (sent %0d)",
                         where, id, rec[id].origin, rec[id].dest, rec[id].vc, rec[id].cls,
                         rec[id].beats, rec[id].sent));
          shown++;
        end
    endfunction

    static function logic [511:0] beat_mask(int beats, int last_dw, int n);
      logic [511:0] mask;
      int dwords;
      dwords = (n == beats - 1 && last_dw != 0) ? last_dw : 16;
      mask = '0;
      for (int d = 0; d < 16; d++)
        if (d < dwords)
          mask[32*d +: 32] = '1;
      return mask;
    endfunction

    static function logic [607:0] xbar_beat(logic [511:0] data, bit sop, bit eop, int vc, int cls,
                                               int dw_count, int source, int dest, int tag, bit err);
      logic [607:0] beat;
      beat = '0;
      beat[511:0] = data;
      beat[575:512] = ecc_encode_beat(data);
      beat[576] = 1'b1;
      beat[577] = sop;
      beat[578] = eop;
      beat[579] = vc[0];
      beat[581:580] = cls[1:0];
      beat[585:582] = dw_count[3:0];
      beat[588:586] = source[2:0];
      beat[591:589] = dest[2:0];
      beat[593:592] = tag[1:0];
      beat[594] = err;
      return beat;
    endfunction

    static function void settle_rx_tlp(int id);
      int k;
      if (!rec.exists(id) || rec[id].state != ST_WAIT)
        return;
      k = neighbour_of(rec[id].dest);
      if (core_in_reset || !dut_ready || core_cycle < dut_ready_cycle + 50)
        set_optional(id);
      else if (k >= 0 && (!nb_ready[k] || core_cycle < nb_rise_cycle[k] + 50))
        set_optional(id);
    endfunction

    static function void nb_defaults();
      for (int k = 0; k < 4; k++) begin
        nb_ready_cmd[k] = 1'b1;
        nb_send_on[k] = 1'b0;
        nb_gen_pct[k] = 30;
        nb_gen_cap[k] = 10;
        nb_gen_size[k] = 0;
        nb_gen_weight[k] = '{'{50, 15, 15}, '{10, 5, 5}};
        nb_lapse_pct[k] = 0;
        nb_foreign_pct[k] = 0;
        nb_foreign_match_pct[k] = 0;
        nb_foreign_req_pct[k] = 0;
        nb_ecc_next[k] = 0;
        nb_ecc_next_beat[k] = 0;
        nb_ecc_next_word[k] = 0;
        nb_ecc_next_bit[k] = 0;
        nb_offer_on[k] = 1'b1;
        nb_offer_pct[k] = 100;
        nb_offer_mode[k] = MODE_OLDEST;
        nb_offer_wait_min[k] = 0;
        nb_offer_wait_max[k] = 0;
        nb_block_np[k] = 1'b0;
        nb_busy_beats[k] = 0;
        nb_direct_go[k] = 1'b0;
        nb_direct_vc[k] = 0;
        nb_direct_tag[k] = 0;
        nb_lapsed_here[k] = 0;
        nb_lapses_seen[k] = 0;
        nb_offers_made[k] = 0;
        nb_accepted_here[k] = 0;
      end
    endfunction

    static function int reserved_now(int vc, int pool, longint cycle);
      int sum;
      sum = 0;
      foreach (reservations[n]) begin
        reservation_t r;
        r = reservations[n];
        if (r.active == 0 || r.vc != vc)
          continue;
        if (r.result == 2 && r.cycle + COMPARE_CYCLE <= cycle)
          continue;
        if (r.hpool == pool)
          sum += 1;
        if (r.dpool == pool)
          sum += r.dcredits;
      end
      return sum;
    endfunction

    static function void prune_reservations(longint cycle);
      while (reservations.size() > 0 && (reservations[0].active == 0 ||
             (reservations[0].result == 2 && reservations[0].cycle + COMPARE_CYCLE <= cycle)))
        void'(reservations.pop_front());
    endfunction

    static function bit any_reserved(longint cycle);
      foreach (reservations[n])
        if (reservations[n].active != 0 && !(reservations[n].result == 2 && reservations[n].cycle + COMPARE_CYCLE <= cycle))
          return 1'b1;
      return 1'b0;
    endfunction

    static function void init_state();
      for (int k = 0; k < 4; k++) begin
        nb_ready[k] = 1'b0;
        nb_drop_cycle[k] = 0;
        nb_rise_cycle[k] = 0;
        ig_last_offer_cycle[k] = 0;
        for (int v = 0; v < 2; v++)
          for (int t = 0; t < 4; t++) begin
            ig_state[k][v][t] = ENTRY_EMPTY;
            ig_cls[k][v][t] = 0;
            ig_ro[k][v][t] = 0;
            ig_beats[k][v][t] = 1;
            ig_credits[k][v][t] = 0;
            ig_req_cycle[k][v][t] = 0;
            ig_req_order[k][v][t] = 0;
            ig_accept_cycle[k][v][t] = 0;
            eg_state[k][v][t] = ENTRY_EMPTY;
            eg_id[k][v][t] = 0;
            eg_req_order[k][v][t] = 0;
            eg_req_cycle[k][v][t] = 0;
            eg_accept_cycle[k][v][t] = 0;
          end
      end
      waiting_all = 0;
      for (int n = 0; n < 8; n++) begin
        waiting_code[n] = 0;
        serial[n] = 0;
        order_seq[n] = 0;
      end
      for (int v = 0; v < 2; v++)
        for (int p = 0; p < 6; p++) begin
          fc_limit[v][p] = 0;
          fc_consumed[v][p] = 0;
        end
      for (int n = 0; n < 2; n++) begin
        coop_last[n] = 0;
        for (int k = 0; k < 4; k++)
          coop_want[n][k] = 1'b0;
      end
      errors = 0;
      armed = 1'b0;
      ig_busy_until = 0;
      ig_single_errors = 0;
      ig_double_errors = 0;
      ig_sent_beats = 0;
      fc_infinite = '0;
      fc_valid = 1'b0;
      fc_stopping = 1'b0;
      fc_stop_cycle = 0;
      fc_ret_delay = 4;
      tx_single_injected = 0;
      tx_double_injected = 0;
      tx_err_seen = 0;
      tx_cut_seen = 0;
      core_in_reset = 1'b1;
      link_in_reset = 1'b1;
      dut_ready = 1'b0;
      dut_ready_cycle = 0;
      nb_resume = 1'b0;
      regs = link_regs_reset();
      nb_defaults();
    endfunction

  endclass

  function automatic void fail(string msg);
    board::fail(msg);
  endfunction

  function automatic void note(string msg);
    board::note(msg);
  endfunction

  function automatic int new_id(int code);
    return board::new_id(code);
  endfunction

  function automatic void add_tlp(int id, rec_t r, logic [4607:0] data);
    board::add_tlp(id, r, data);
  endfunction

  function automatic void drop_live(int id);
    board::drop_live(id);
  endfunction

  function automatic void set_optional(int id);
    board::set_optional(id);
  endfunction

  function automatic void set_gone(int id);
    board::set_gone(id);
  endfunction

  function automatic void mark_sent(int id, string where);
    board::mark_sent(id, where);
  endfunction

  function automatic void mark_done(int id);
    board::mark_done(id);
  endfunction

  function automatic int count_waiting(int code);
    return board::count_waiting(code);
  endfunction

  function automatic void report_waiting(string where);
    board::report_waiting(where);
  endfunction

  function automatic logic [511:0] beat_mask(int beats, int last_dw, int n);
    return board::beat_mask(beats, last_dw, n);
  endfunction

  function automatic logic [607:0] xbar_beat(logic [511:0] data, bit sop, bit eop, int vc, int cls, int dw_count, int source, int dest, int tag, bit err);
    return board::xbar_beat(data, sop, eop, vc, cls, dw_count, source, dest, tag, err);
  endfunction

  function automatic void settle_rx_tlp(int id);
    board::settle_rx_tlp(id);
  endfunction

  function automatic void nb_defaults();
    board::nb_defaults();
  endfunction

  function automatic int reserved_now(int vc, int pool, longint cycle);
    return board::reserved_now(vc, pool, cycle);
  endfunction

  function automatic void prune_reservations(longint cycle);
    board::prune_reservations(cycle);
  endfunction

  function automatic bit any_reserved(longint cycle);
    return board::any_reserved(cycle);
  endfunction

  function automatic void init_state();
    board::init_state();
  endfunction

endpackage
