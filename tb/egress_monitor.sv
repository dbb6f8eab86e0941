`timescale 1ns/1ps

module egress_monitor (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         tx_ready,
  input logic         tx_valid,
  input logic         tx_sop,
  input logic         tx_eop,
  input logic         tx_err,
  input logic [3:0]   tx_dw_count,
  input logic         tx_vc,
  input logic [511:0] tx_data,
  input logic [15:0]  offers,
  input logic [3:0]   nb_ready_in
);
  import delphos_vca_ref_pkg::*;
  import scoreboard_pkg::*;

  int     tx_beats = 0;
  int     offers_seen = 0;
  int     latency_min = 1000;
  int     latency_max = 0;
  int     tx_tlps = 0;
  int     ready_low_beats = 0;
  int     ready_low_max = 0;
  int     ready_low_cycles = 0;
  int     reset_hold = 0;
  int     offers_by [4][2];
  int     tx_log [$];

  // offers against the earliest cycle that the request and the column allow
  bit     prompt_check = 1'b0;
  int     prompt_offers = 0;
  int     prompt_late = 0;
  int     prompt_worst = 0;

  // beats on tx from the first to the last one counted
  bit     span_on = 1'b0;
  int     span_beats = 0;
  longint span_first = 0;
  longint span_last = 0;

  longint last_offer_cycle = -100;
  int     last_offer_beats = 0;
  int     last_offer_k = 0;
  longint entry_offer_cycle [4][2][4];
  longint nb_fall [4];
  logic [3:0] nb_ready_q = '0;

  bit     in_tlp = 1'b0;
  int     cur_id = -1;
  int     cur_k = 0;
  int     cur_beat = 0;
  int     cur_beats = 0;
  bit     cur_known = 1'b0;

  initial
    for (int k = 0; k < 4; k++) begin
      nb_fall[k] = 0;
      offers_by[k] = '{0, 0};
      for (int v = 0; v < 2; v++)
        for (int t = 0; t < 4; t++)
          entry_offer_cycle[k][v][t] = -100;
    end

  function automatic void release_neighbour(int k);
    foreach (reservations[n])
      if (reservations[n].k == k && reservations[n].active != 0 && reservations[n].result != 2)
        reservations[n].active = 0;
    for (int n = tx_expected.size() - 1; n >= 0; n--)
      if (tx_expected[n].k == k)
        tx_expected.delete(n);
  endfunction

  // TLPs taken from a neighbour that have not reached tx are lost with the reset
  function automatic void core_reset_seen();
    reservations.delete();
    foreach (tx_expected[n])
      set_gone(tx_expected[n].id);
    tx_expected.delete();
    if (in_tlp) begin
      tx_cut_seen++;
      if (cur_known)
        set_gone(cur_id);
    end
    in_tlp = 1'b0;
    last_offer_cycle = -100;
  endfunction

  // An older entry that the offered one must not pass holds it back until the entry is accepted, and also
  // while an offer of it is undecided, because the egress learns of a lapse only in the compare cycle.
  function automatic void check_offer_order(longint t, int k, int vc, int tag);
    int id;
    id = eg_id[k][vc][tag];
    for (int o = 0; o < PENDING_ENTRIES; o++) begin
      int older;
      bit pending;
      if (o == tag || eg_state[k][vc][o] != ENTRY_PENDING || eg_req_order[k][vc][o] > eg_req_order[k][vc][tag])
        continue;
      older = eg_id[k][vc][o];
      if (may_pass(rec[id].cls, rec[older].cls, rec[id].ro[0]))
        continue;
      pending = entry_offer_cycle[k][vc][o] >= eg_req_cycle[k][vc][o] && t <= entry_offer_cycle[k][vc][o] + COMPARE_CYCLE;
      if (pending)
        continue;
      if (entry_offer_cycle[k][vc][o] >= eg_req_cycle[k][vc][o])
        fail($sformatf("offer to neighbour %0d in cycle %0d of vc %0d tag %0d (%h, class %0d ro %0d) passes the older tag %0d (%h, class %0d), unsent since its offer in cycle %0d lapsed",
                       k, t, vc, tag, id, rec[id].cls, rec[id].ro, o, older, rec[older].cls, entry_offer_cycle[k][vc][o]));
      else
        fail($sformatf("offer to neighbour %0d in cycle %0d of vc %0d tag %0d (%h, class %0d ro %0d) passes the older tag %0d (%h, class %0d), never offered",
                       k, t, vc, tag, id, rec[id].cls, rec[id].ro, o, older, rec[older].cls));
    end
  endfunction

  function automatic void check_offer(longint t, int k, logic [3:0] offer);
    int vc;
    int tag;
    int id;
    int cls;
    longint column_free;
    reservation_t r;
    vc = int'(offer[1]);
    tag = int'(offer[3:2]);
    column_free = last_offer_cycle + last_offer_beats;
    offers_seen++;
    if (trace)
      note($sformatf("cycle %0d: offer to neighbour %0d vc %0d tag %0d", t, k, offer[1], offer[3:2]));
    offers_by[k][vc]++;
    if (t < last_offer_cycle + last_offer_beats) begin
      bit lapsed;
      lapsed = lapsed_offer_cycle == last_offer_cycle || nb_fall[last_offer_k] >= last_offer_cycle;
      if (!lapsed || t < last_offer_cycle + (last_offer_beats < REOFFER_CYCLE ? last_offer_beats : REOFFER_CYCLE))
        fail($sformatf("offer to neighbour %0d in cycle %0d, %0d cycles after a %0d-beat offer", k, t,
                       t - last_offer_cycle, last_offer_beats));
    end
    if (!nb_ready_in[k]) begin
      if (t > nb_fall[k] + 2)
        fail($sformatf("offer to neighbour %0d while it is not ready", k));
      last_offer_cycle = t;
      last_offer_beats = 1;
      return;
    end
    if (!fc_valid && t > fc_stop_cycle + 12)
      fail($sformatf("offer to neighbour %0d while flow control is not initialised", k));
    if (ready_low_cycles > 3)
      fail($sformatf("offer to neighbour %0d while tx_ready has been low for %0d cycles", k, ready_low_cycles));
    last_offer_cycle = t;
    last_offer_beats = 1;
    last_offer_k = k;
    if (tag >= PENDING_ENTRIES || eg_state[k][vc][tag] != ENTRY_PENDING) begin
      if (!(tag < PENDING_ENTRIES && eg_state[k][vc][tag] != ENTRY_PENDING && t <= eg_accept_cycle[k][vc][tag] + COMPARE_CYCLE))
        fail($sformatf("offer to neighbour %0d names vc %0d tag %0d, which holds no TLP", k, vc, tag));
      r = '0;
      r.cycle = t;
      r.k = k;
      r.vc = vc;
      r.tag = tag;
      r.id = -1;
      r.hpool = -1;
      r.dpool = -1;
      r.active = 1;
      reservations.push_back(r);
      return;
    end
    id = eg_id[k][vc][tag];
    cls = rec[id].cls;
    last_offer_beats = rec[id].beats;
    check_offer_order(t, k, vc, tag);
    entry_offer_cycle[k][vc][tag] = t;
    if (prompt_check) begin
      longint due;
      due = eg_req_cycle[k][vc][tag] + REQUEST_OFFER_CYCLES;
      if (column_free > due)
        due = column_free;
      prompt_offers++;
      if (t > due) begin
        prompt_late++;
        if (t - due > prompt_worst)
          prompt_worst = int'(t - due);
      end
    end
    r = '0;
    r.cycle = t;
    r.k = k;
    r.vc = vc;
    r.tag = tag;
    r.id = id;
    r.beats = rec[id].beats;
    r.hpool = header_pool(cls);
    r.dpool = data_pool(cls);
    r.dcredits = rec[id].credits;
    r.active = 1;
    if (!credit_ok(fc_limit[vc][r.hpool], fc_consumed[vc][r.hpool], reserved_now(vc, r.hpool, t), 1, r.hpool,
                   fc_infinite[6 * vc + r.hpool]))
      fail($sformatf("offer to neighbour %0d without header credit: pool %0d vc %0d limit %0d consumed %0d reserved %0d",
                     k, r.hpool, vc, fc_limit[vc][r.hpool], fc_consumed[vc][r.hpool], reserved_now(vc, r.hpool, t)));
    if (!credit_ok(fc_limit[vc][r.dpool], fc_consumed[vc][r.dpool], reserved_now(vc, r.dpool, t), r.dcredits, r.dpool,
                   fc_infinite[6 * vc + r.dpool]))
      fail($sformatf("offer to neighbour %0d without data credit: pool %0d vc %0d limit %0d consumed %0d reserved %0d need %0d",
                     k, r.dpool, vc, fc_limit[vc][r.dpool], fc_consumed[vc][r.dpool], reserved_now(vc, r.dpool, t),
                     r.dcredits));
    reservations.push_back(r);
  endfunction

  // a nullified TLP is not counted by the partner
  function automatic void release_tlp(int id);
    foreach (reservations[n])
      if (reservations[n].id == id && reservations[n].active != 0 && reservations[n].result == 1)
        reservations[n].active = 0;
  endfunction

  function automatic void consume(int id, int vc);
    int cls;
    credit_return_t back;
    cls = rec[id].cls;
    foreach (reservations[n])
      if (reservations[n].id == id && reservations[n].active != 0 && reservations[n].result == 1)
        reservations[n].active = 0;
    for (int which = 0; which < 2; which++) begin
      int pool;
      int amount;
      pool = which == 0 ? header_pool(cls) : data_pool(cls);
      amount = which == 0 ? 1 : rec[id].credits;
      fc_consumed[vc][pool] += amount;
      if (!fc_infinite[6 * vc + pool] && fc_consumed[vc][pool] > fc_limit[vc][pool])
        fail($sformatf("TLP %h left without credit: pool %0d vc %0d consumed %0d limit %0d", id, pool, vc,
                       fc_consumed[vc][pool], fc_limit[vc][pool]));
      if (amount > 0) begin
        back.due = link_cycle + fc_ret_delay;
        back.vc = vc;
        back.pool = pool;
        back.amount = amount;
        fc_returns.push_back(back);
      end
    end
  endfunction

  function automatic void start_tlp(longint t);
    int id;
    id = id_of_header(tx_data);
    cur_id = id;
    if (trace)
      note($sformatf("cycle %0d: tx sop of %h", t, id));
    cur_beat = 0;
    in_tlp = 1'b1;
    cur_known = rec.exists(id) && (id >> 13) != RX_ORIGIN && (id >> 13) != FOREIGN_ORIGIN;
    if (!cur_known) begin
      fail($sformatf("TLP on tx with unknown header id %h", id));
      cur_beats = 9;
      return;
    end
    cur_beats = rec[id].beats;
    cur_k = neighbour_of(rec[id].origin);
    tx_log.push_back(id);
    if (rec[id].state == ST_GONE && t <= nb_fall[cur_k] + 12)
      return;
    if (tx_expected.size() == 0 || tx_expected[0].id != id) begin
      fail($sformatf("TLP %h from neighbour %0d on tx without an accepted offer", id, cur_k));
    end else begin
      int latency;
      latency = int'(t - tx_expected[0].cycle);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != TRANSMIT_CYCLE)
        fail($sformatf("first tx beat of TLP %h came %0d cycles after its offer, not %0d", id, latency, TRANSMIT_CYCLE));
      void'(tx_expected.pop_front());
    end
    if (int'(tx_vc) != rec[id].vc)
      fail($sformatf("TLP %h on tx with vc %0d, expected %0d", id, tx_vc, rec[id].vc));
    mark_sent(id, "transmit");
  endfunction

  function automatic void check_tx_beat(longint t);
    bit cut;
    logic [511:0] mask;
    logic [511:0] want;
    int id;
    if (!in_tlp) begin
      if (!tx_sop) begin
        fail("tx beat without tx_sop outside a TLP");
        return;
      end
      start_tlp(t);
    end else if (tx_sop) begin
      fail($sformatf("tx_sop inside TLP %h at beat %0d", cur_id, cur_beat));
    end
    id = cur_id;
    if (tx_err && !tx_eop)
      fail("tx_err without tx_eop");
    // the closing beat of a TLP whose neighbour left carries no data
    cut = cur_known && tx_eop && tx_err && rec[id].state == ST_GONE;
    if (cur_known && !cut) begin
      if (int'(tx_vc) != rec[id].vc)
        fail($sformatf("tx_vc changed inside TLP %h", id));
      if (!tx_eop || cur_beat == cur_beats - 1) begin
        if (int'(tx_dw_count) != (cur_beat == cur_beats - 1 ? rec[id].last_dw : 0))
          fail($sformatf("beat %0d of TLP %h has tx_dw_count %0d", cur_beat, id, tx_dw_count));
        want = beat_of(id, cur_beat);
        mask = beat_mask(cur_beats, rec[id].last_dw, cur_beat);
        if (rec[id].ecc_kind == 2 && rec[id].ecc_beat == cur_beat && rec[id].ecc_word < 8)
          mask[64 * rec[id].ecc_word +: 64] = '0;
        if (((tx_data ^ want) & mask) != 0)
          fail($sformatf("data of tx beat %0d of TLP %h differs", cur_beat, id));
      end
      if (cur_beat == cur_beats - 1 && !tx_eop)
        fail($sformatf("TLP %h did not end with tx_eop on beat %0d", id, cur_beat));
    end
    cur_beat++;
    if (tx_eop) begin
      in_tlp = 1'b0;
      tx_tlps++;
      if (tx_err)
        tx_err_seen++;
      if (!cur_known)
        return;
      if (cur_beat < cur_beats || cut) begin
        tx_cut_seen++;
        if (!tx_err)
          fail($sformatf("TLP %h ended after %0d of %0d beats without tx_err", id, cur_beat, cur_beats));
        if (nb_ready_in[cur_k] && !(nb_fall[cur_k] + 12 >= t))
          fail($sformatf("TLP %h from neighbour %0d cut short while the neighbour is ready", id, cur_k));
        release_tlp(id);
        set_gone(id);
        return;
      end
      // kind 3 carries the crossbar error bit on its last beat
      if (tx_err != (rec[id].ecc_kind == 2 || rec[id].ecc_kind == 3))
        fail($sformatf("TLP %h ended with tx_err %0d, expected %0d", id, tx_err,
                       rec[id].ecc_kind == 2 || rec[id].ecc_kind == 3));
      mark_done(id);
      if (tx_err)
        release_tlp(id);
      else
        consume(id, rec[id].vc);
    end
  endfunction

  always @(posedge core_clk) begin
    longint t;
    t = core_cycle;
    if (armed) begin
      if (!core_rst_n) begin
        if (reset_hold == 0)
          core_reset_seen();
        reset_hold++;
        if (reset_hold > 3 && (tx_valid || tx_sop || tx_eop || tx_err || tx_data != 0 || tx_dw_count != 0 ||
                               tx_vc || offers != 0))
          fail("transmit or offer outputs not 0 while core_rst_n is asserted");
      end else begin
        reset_hold = 0;
        prune_reservations(t);
        for (int k = 0; k < 4; k++) begin
          if (!nb_ready_in[k] && nb_ready_q[k]) begin
            nb_fall[k] = t;
            release_neighbour(k);
          end
        end
        nb_ready_q = nb_ready_in;

        // offers of this cycle
        begin
          int count;
          count = 0;
          for (int k = 0; k < 4; k++)
            if (offers[4 * k]) begin
              count++;
              check_offer(t, k, offers[4 * k +: 4]);
            end
          if (count > 1)
            fail($sformatf("%0d offers in one cycle", count));
        end

        // transmit port
        if (tx_valid) begin
          tx_beats++;
          if (span_on) begin
            if (span_beats == 0)
              span_first = t;
            span_last = t;
            span_beats++;
          end
          check_tx_beat(t);
        end else if (in_tlp) begin
          if (cur_known && !nb_ready_in[cur_k])
            ;
          else
            fail($sformatf("gap in tx TLP %h after %0d beats", cur_id, cur_beat));
        end
        if (in_tlp && cur_known && !nb_ready_in[cur_k] && t > nb_fall[cur_k] + 8) begin
          fail($sformatf("TLP %h from neighbour %0d not ended with tx_err after the neighbour dropped", cur_id, cur_k));
          in_tlp = 1'b0;
        end
        while (tx_expected.size() > 0 && tx_expected[0].cycle + TRANSMIT_CYCLE < t) begin
          fail($sformatf("TLP %h accepted from neighbour %0d never started on tx", tx_expected[0].id, tx_expected[0].k));
          void'(tx_expected.pop_front());
        end
      end

      // tx_ready bound
      if (!tx_ready) begin
        ready_low_cycles++;
        if (tx_valid)
          ready_low_beats++;
        if (ready_low_beats > ready_low_max)
          ready_low_max = ready_low_beats;
        if (ready_low_beats == READY_LOW_BEATS + 1)
          fail($sformatf("more than %0d tx beats after tx_ready fell", READY_LOW_BEATS));
      end else begin
        ready_low_cycles = 0;
        ready_low_beats = 0;
      end
    end
  end

endmodule
