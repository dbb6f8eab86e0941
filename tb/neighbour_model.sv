`timescale 1ns/1ps

module neighbour_model #(
  parameter int K = 0
) (
  input  logic         core_clk,
  input  logic [3:0]   offer_in,
  input  logic         dut_ready_in,
  output logic [607:0] beat,
  output logic [19:0]  req,
  output logic [3:0]   offer_out,
  output logic         ready
);
  import delphos_vca_ref_pkg::*;
  import scoreboard_pkg::*;
  import tlp_gen_pkg::*;

  int pend [2][$];

  logic [3:0] offer_q = '0;
  logic       dut_ready_q = 1'b0;
  bit         was_absent = 1'b1;
  bit         ready_now = 1'b0;

  bit     str_active = 1'b0;
  bit     str_foreign = 1'b0;
  int     str_id = 0;
  int     str_beat = 0;
  int     str_beats = 0;
  int     str_vc = 0;
  int     str_tag = 0;
  int     str_cls = 0;
  int     str_dest = 0;
  int     str_last_dw = 0;
  longint busy_until = 0;

  bit     release_pending = 1'b0;
  int     release_vc = 0;
  int     release_tag = 0;

  typedef struct packed {
    longint cycle;
    bit     foreign;
    int     id;
    int     vc;
    int     tag;
    int     beats;
  } start_t;

  // accepted offers whose first beat is still to come
  start_t starts [$];

  typedef struct packed {
    longint cycle;
    int     vc;
    int     tag;
    int     beats;
    bit     known;
    bit     lapsed;
  } inflight_t;

  inflight_t inflight [$];
  longint    next_offer_ok = 0;
  longint    latest_offer = -100;
  longint    req_order = 0;
  int        req_vc_turn = 0;
  int        offer_vc_turn = 0;

  // wait from a request of our ingress to the offer, drawn once per request
  longint    wait_request [2][4];
  int        wait_cycles [2][4];

  initial begin
    beat = '0;
    req = '0;
    offer_out = '0;
    ready = 1'b0;
    for (int v = 0; v < 2; v++)
      for (int t = 0; t < 4; t++) begin
        wait_request[v][t] = -1;
        wait_cycles[v][t] = 0;
        if (t < PENDING_ENTRIES) begin
          eg_state[K][v][t] = ENTRY_EMPTY;
          eg_id[K][v][t] = 0;
        end
      end
  end

  always @(posedge core_clk) begin
    offer_q <= offer_in;
    dut_ready_q <= dut_ready_in;
  end

  function automatic int my_slice();
    return slice_of(K);
  endfunction

  // everything of ours towards the other slice is dropped
  function automatic void drop_all();
    for (int v = 0; v < 2; v++) begin
      foreach (pend[v][n])
        set_gone(pend[v][n]);
      pend[v].delete();
      for (int t = 0; t < PENDING_ENTRIES; t++) begin
        if (eg_state[K][v][t] != ENTRY_EMPTY)
          set_gone(eg_id[K][v][t]);
        eg_state[K][v][t] = ENTRY_EMPTY;
      end
    end
    if (str_active && !str_foreign)
      set_gone(str_id);
    str_active = 1'b0;
    starts.delete();
    release_pending = 1'b0;
    busy_until = 0;
    inflight.delete();
    next_offer_ok = 0;
    latest_offer = -100;
  endfunction

  function automatic int free_tags(int vc);
    int n;
    n = 0;
    for (int t = 0; t < PENDING_ENTRIES; t++)
      if (eg_state[K][vc][t] == ENTRY_EMPTY)
        n++;
    return n;
  endfunction

  function automatic bit may_accept_order(int vc, int tag);
    int id;
    id = eg_id[K][vc][tag];
    for (int t = 0; t < PENDING_ENTRIES; t++)
      if (t != tag && eg_state[K][vc][t] == ENTRY_PENDING) begin
        int other;
        other = eg_id[K][vc][t];
        if (eg_req_order[K][vc][t] < eg_req_order[K][vc][tag] && !may_pass(rec[id].cls, rec[other].cls, rec[id].ro[0]))
          return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic void mark_reservation(longint cycle, int result);
    foreach (reservations[n])
      if (reservations[n].cycle == cycle && reservations[n].k == K && reservations[n].result == 0)
        reservations[n].result = result;
  endfunction

  // our slice's offer from the previous cycle, decided in this one
  function automatic void decide(longint t);
    int vc;
    int tag;
    bit ok;
    bit free;
    accepted_t acc;
    start_t start;
    vc = int'(offer_q[1]);
    tag = int'(offer_q[3:2]);
    free = busy_until < t - 1 + FIRST_BEAT_CYCLE;
    ok = tag < PENDING_ENTRIES && eg_state[K][vc][tag] == ENTRY_PENDING && free;
    if (ok)
      ok = may_accept_order(vc, tag);
    if (ok && nb_lapse_pct[K] > 0 && $urandom_range(0, 99) < nb_lapse_pct[K])
      ok = 1'b0;
    mark_reservation(t - 1, ok ? 1 : 2);
    if (!ok) begin
      lapsed_offer_cycle = t - 1;
      offer_lapsed[t - 1] = 1'b1;
      nb_lapsed_here[K]++;
    end
    if (trace)
      note($sformatf("cycle %0d: neighbour %0d %s offer vc %0d tag %0d (%h)", t, K, ok ? "accepts" : "lets lapse", vc, tag,
                     eg_id[K][vc][tag]));
    start.cycle = t - 1 + FIRST_BEAT_CYCLE;
    start.vc = vc;
    start.tag = tag;
    if (ok) begin
      eg_state[K][vc][tag] = ENTRY_SENT;
      eg_accept_cycle[K][vc][tag] = t - 1;
      start.foreign = 1'b0;
      start.id = eg_id[K][vc][tag];
      start.beats = rec[start.id].beats;
      starts.push_back(start);
      busy_until = start.cycle + start.beats - 1;
      acc.cycle = t - 1;
      acc.k = K;
      acc.id = start.id;
      tx_expected.push_back(acc);
      nb_accepted_here[K]++;
    end else if (free && nb_foreign_match_pct[K] > 0 && $urandom_range(0, 99) < nb_foreign_match_pct[K]) begin
      start.foreign = 1'b1;
      start.id = 0;
      start.beats = $urandom_range(1, 9);
      starts.push_back(start);
      busy_until = start.cycle + start.beats - 1;
    end
  endfunction

  function automatic int foreign_dest();
    int s;
    do
      s = $urandom_range(0, 4);
    while (s == own_slice || s == my_slice());
    return s;
  endfunction

  function automatic logic [607:0] next_beat();
    logic [607:0] b;
    logic [511:0] data;
    int dw;
    if (str_foreign) begin
      for (int w = 0; w < 16; w++)
        data[32*w +: 32] = $urandom;
      dw = str_beat == str_beats - 1 ? $urandom_range(0, 15) : 0;
      b = xbar_beat(data, str_beat == 0, str_beat == str_beats - 1, str_vc, str_cls, dw,
                    my_slice(), str_dest, str_tag, 1'b0);
    end else begin
      data = beat_of(str_id, str_beat);
      dw = str_beat == str_beats - 1 ? str_last_dw : 0;
      b = xbar_beat(data, str_beat == 0, str_beat == str_beats - 1, str_vc, str_cls, dw,
                    my_slice(), own_slice, str_tag, rec[str_id].ecc_kind == 3 && str_beat == str_beats - 1);
      if ((rec[str_id].ecc_kind == 1 || rec[str_id].ecc_kind == 2) && rec[str_id].ecc_beat == str_beat) begin
        int w;
        int bit0;
        w = rec[str_id].ecc_word;
        bit0 = rec[str_id].ecc_bit;
        // word 8 stands for the check bits of word 0
        if (w == 8) begin
          b[512 + (bit0 % 8)] = !b[512 + (bit0 % 8)];
          if (rec[str_id].ecc_kind == 2)
            b[512 + ((bit0 + 3) % 8)] = !b[512 + ((bit0 + 3) % 8)];
        end else begin
          b[64 * w + bit0] = !b[64 * w + bit0];
          if (rec[str_id].ecc_kind == 2)
            b[64 * w + ((bit0 + 17) % 64)] = !b[64 * w + ((bit0 + 17) % 64)];
        end
      end
    end
    str_beat++;
    if (str_beat == str_beats) begin
      str_active = 1'b0;
      // the tag is free from the next cycle on
      if (!str_foreign) begin
        release_pending = 1'b1;
        release_vc = str_vc;
        release_tag = str_tag;
      end
    end
    return b;
  endfunction

  function automatic void start_stream(bit foreign, int id, int vc, int tag, int beats);
    str_active = 1'b1;
    str_foreign = foreign;
    str_id = id;
    str_vc = vc;
    str_tag = tag;
    str_beat = 0;
    str_beats = beats;
    if (foreign) begin
      str_cls = $urandom_range(0, 2);
      str_dest = foreign_dest();
    end else begin
      str_cls = rec[id].cls;
      str_last_dw = rec[id].last_dw;
    end
  endfunction

  function automatic logic [19:0] make_request(longint t);
    logic [19:0] r;
    r = '0;
    if (nb_foreign_req_pct[K] > 0 && $urandom_range(0, 99) < nb_foreign_req_pct[K]) begin
      r[0] = 1'b1;
      r[3:1] = 3'(foreign_dest());
      r[4] = 1'($urandom);
      r[6:5] = 2'($urandom_range(0, 2));
      r[7] = 1'($urandom);
      r[9:8] = 2'($urandom_range(0, PENDING_ENTRIES - 1));
      r[13:10] = 4'($urandom_range(1, 9));
      r[19:14] = 6'($urandom_range(0, 32));
      return r;
    end
    for (int turn = 0; turn < 2; turn++) begin
      int vc;
      vc = (req_vc_turn + turn) % 2;
      foreach (pend[vc][i]) begin
        int id;
        bit can;
        id = pend[vc][i];
        can = free_tags(vc) >= (rec[id].cls == CLASS_NP ? 2 : 1);
        for (int j = 0; j < i && can; j++)
          if (!may_pass(rec[id].cls, rec[pend[vc][j]].cls, rec[id].ro[0]))
            can = 1'b0;
        if (can) begin
          int tag;
          tag = 0;
          while (eg_state[K][vc][tag] != ENTRY_EMPTY)
            tag++;
          eg_state[K][vc][tag] = ENTRY_PENDING;
          eg_id[K][vc][tag] = id;
          eg_req_order[K][vc][tag] = req_order++;
          eg_req_cycle[K][vc][tag] = t;
          pend[vc].delete(i);
          if (trace)
            note($sformatf("cycle %0d: neighbour %0d requests vc %0d tag %0d for %h", t, K, vc, tag, id));
          r[0] = 1'b1;
          r[3:1] = 3'(own_slice);
          r[4] = vc[0];
          r[6:5] = 2'(rec[id].cls);
          r[7] = rec[id].ro[0];
          r[9:8] = 2'(tag);
          r[13:10] = 4'(rec[id].beats);
          r[19:14] = 6'(rec[id].credits);
          req_vc_turn = 1 - vc;
          return r;
        end
      end
    end
    return r;
  endfunction

  function automatic bit entry_offered(int vc, int tag);
    foreach (inflight[n])
      if (inflight[n].vc == vc && inflight[n].tag == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  // An older entry whose offer is still open stops holding back a younger one once its first beat, if
  // accepted, is on xbar_out_beat by the younger offer's decision cycle. The ingress counts an accepted
  // entry as unsent until then.
  function automatic bit offer_covers(longint t, int vc, int tag);
    bit covers;
    covers = 1'b0;
    foreach (inflight[n])
      if (inflight[n].vc == vc && inflight[n].tag == tag)
        covers = !inflight[n].lapsed && inflight[n].cycle + FIRST_BEAT_CYCLE <= t + 1;
    return covers;
  endfunction

  // with no wait set, an entry can be offered from the second cycle after its request
  function automatic bit offer_due(longint t, int v, int tg);
    if (nb_offer_wait_max[K] == 0)
      return ig_req_cycle[K][v][tg] < t - 1;
    if (wait_request[v][tg] != ig_req_cycle[K][v][tg]) begin
      wait_request[v][tg] = ig_req_cycle[K][v][tg];
      wait_cycles[v][tg] = $urandom_range(nb_offer_wait_min[K], nb_offer_wait_max[K]);
    end
    return t >= ig_req_cycle[K][v][tg] + wait_cycles[v][tg];
  endfunction

  // an entry of our ingress that this egress would offer now, or -1
  function automatic int pick_entry(longint t);
    int best;
    longint best_order;
    int choices[$];
    best = -1;
    best_order = 0;
    if (nb_offer_mode[K] == MODE_RANDOM) begin
      for (int v = 0; v < 2; v++)
        for (int tg = 0; tg < PENDING_ENTRIES; tg++)
          if (ig_state[K][v][tg] == ENTRY_PENDING && offer_due(t, v, tg) && !entry_offered(v, tg))
            choices.push_back(4 * v + tg);
      if (choices.size() == 0)
        return -1;
      return choices[$urandom_range(0, choices.size() - 1)];
    end
    for (int turn = 0; turn < 2; turn++) begin
      int v;
      v = (offer_vc_turn + turn) % 2;
      for (int tg = 0; tg < PENDING_ENTRIES; tg++) begin
        bit can;
        if (ig_state[K][v][tg] != ENTRY_PENDING || !offer_due(t, v, tg) || entry_offered(v, tg))
          continue;
        if (nb_block_np[K] && ig_cls[K][v][tg] == CLASS_NP)
          continue;
        can = 1'b1;
        for (int o = 0; o < PENDING_ENTRIES; o++)
          if (o != tg && ig_state[K][v][o] == ENTRY_PENDING && ig_req_order[K][v][o] < ig_req_order[K][v][tg] &&
              !may_pass(ig_cls[K][v][tg], ig_cls[K][v][o], ig_ro[K][v][tg][0]) && !offer_covers(t, v, o))
            can = 1'b0;
        if (can && (best < 0 || ig_req_order[K][v][tg] < best_order)) begin
          best = 4 * v + tg;
          best_order = ig_req_order[K][v][tg];
        end
      end
      if (best >= 0)
        return best;
    end
    return -1;
  endfunction

  // the slot on our ingress output is free when an offer now would start right after the last beat
  function automatic bit coop_slot_free(longint t);
    longint last_beat;
    last_beat = ig_busy_until;
    foreach (ig_unknown[n])
      if (ig_unknown[n].cycle + FIRST_BEAT_CYCLE + ig_unknown[n].beats - 1 > last_beat)
        last_beat = ig_unknown[n].cycle + FIRST_BEAT_CYCLE + ig_unknown[n].beats - 1;
    return last_beat < t + FIRST_BEAT_CYCLE;
  endfunction

  function automatic int coop_winner(longint t);
    int prev;
    int last;
    prev = int'((t - 1) & 1);
    last = coop_last[prev];
    if (!coop_slot_free(t))
      return -1;
    for (int n = 1; n <= 4; n++)
      if (coop_want[prev][(last + n) % 4])
        return (last + n) % 4;
    return -1;
  endfunction

  // The outcome of an offer is known in its compare cycle, and the entry can be offered again from the
  // cycle after. Only a lapse of the latest offer frees the output, because a later offer already holds it.
  function automatic logic [3:0] make_offer(longint t);
    int pick;
    int beats;
    foreach (inflight[n])
      if (!inflight[n].known && inflight[n].cycle + COMPARE_CYCLE <= t) begin
        inflight[n].known = 1'b1;
        if (!(ig_state[K][inflight[n].vc][inflight[n].tag] == ENTRY_SENT &&
              ig_accept_cycle[K][inflight[n].vc][inflight[n].tag] == inflight[n].cycle)) begin
          inflight[n].lapsed = 1'b1;
          nb_lapses_seen[K]++;
          if (inflight[n].cycle == latest_offer && inflight[n].cycle + REOFFER_CYCLE < next_offer_ok)
            next_offer_ok = inflight[n].cycle + REOFFER_CYCLE;
        end
      end
    while (inflight.size() > 0 && inflight[0].cycle + REOFFER_CYCLE <= t)
      void'(inflight.pop_front());
    if (nb_offer_mode[K] == MODE_DIRECT) begin
      int v;
      int tg;
      v = nb_direct_vc[K];
      tg = nb_direct_tag[K];
      if (!nb_direct_go[K] || !dut_ready || t < next_offer_ok || ig_state[K][v][tg] != ENTRY_PENDING)
        return 4'b0000;
      nb_direct_go[K] = 1'b0;
      inflight.push_back('{cycle: t, vc: v, tag: tg, beats: ig_beats[K][v][tg], known: 1'b0, lapsed: 1'b0});
      latest_offer = t;
      next_offer_ok = t + ig_beats[K][v][tg];
      nb_offers_made[K]++;
      return {2'(tg), 1'(v), 1'b1};
    end
    pick = (nb_offer_on[K] && dut_ready) ? pick_entry(t) : -1;
    if (nb_offer_mode[K] == MODE_COOP) begin
      int winner;
      coop_want[int'(t & 1)][K] = pick >= 0;
      winner = coop_winner(t);
      coop_last[int'(t & 1)] = winner >= 0 ? winner : coop_last[int'((t - 1) & 1)];
      if (winner != K)
        return 4'b0000;
    end
    if (pick < 0 || t < next_offer_ok || (nb_offer_pct[K] < 100 && $urandom_range(0, 99) >= nb_offer_pct[K]))
      return 4'b0000;
    beats = ig_beats[K][pick / 4][pick % 4];
    inflight.push_back('{cycle: t, vc: pick / 4, tag: pick % 4, beats: beats, known: 1'b0, lapsed: 1'b0});
    latest_offer = t;
    next_offer_ok = t + beats;
    offer_vc_turn = 1 - pick / 4;
    nb_offers_made[K]++;
    return {2'(pick % 4), 1'(pick / 4), 1'b1};
  endfunction

  function automatic void generate_tlp();
    int total;
    int pick;
    int held;
    int id;
    held = pend[0].size() + pend[1].size();
    for (int v = 0; v < 2; v++)
      for (int t = 0; t < PENDING_ENTRIES; t++)
        if (eg_state[K][v][t] != ENTRY_EMPTY)
          held++;
    if (held >= nb_gen_cap[K] || $urandom_range(0, 99) >= nb_gen_pct[K])
      return;
    total = 0;
    for (int v = 0; v < 2; v++)
      for (int c = 0; c < 3; c++)
        total += nb_gen_weight[K][v][c];
    if (total == 0)
      return;
    pick = $urandom_range(0, total - 1);
    for (int v = 0; v < 2; v++)
      for (int c = 0; c < 3; c++) begin
        if (pick >= 0 && pick < nb_gen_weight[K][v][c]) begin
          id = make_tx_tlp(my_slice(), v, c, nb_gen_size[K]);
          if (nb_ecc_next[K] != 0) begin
            rec[id].ecc_kind = nb_ecc_next[K];
            rec[id].ecc_beat = nb_ecc_next_beat[K] < rec[id].beats ? nb_ecc_next_beat[K] : rec[id].beats - 1;
            rec[id].ecc_word = nb_ecc_next_word[K];
            rec[id].ecc_bit = nb_ecc_next_bit[K];
            if (nb_ecc_next[K] == 1)
              tx_single_injected++;
            else
              tx_double_injected++;
            nb_ecc_next[K] = 0;
          end
          pend[v].push_back(id);
        end
        pick -= nb_gen_weight[K][v][c];
      end
  endfunction

  always @(negedge core_clk) begin
    longint t;
    t = core_cycle;
    if (!armed) begin
      beat <= '0;
      req <= '0;
      offer_out <= '0;
      ready <= 1'b0;
    end else begin
      if (nb_ready_cmd[K] != ready_now) begin
        ready_now = nb_ready_cmd[K];
        nb_ready[K] = nb_ready_cmd[K];
        if (nb_ready_cmd[K]) begin
          nb_rise_cycle[K] = t;
        end else begin
          nb_drop_cycle[K] = t;
          drop_all();
        end
      end
      ready <= ready_now;
      if (!ready_now || !dut_ready_q || !nb_resume) begin
        if (!was_absent && ready_now)
          drop_all();
        coop_want[int'(t & 1)][K] = 1'b0;
        was_absent = 1'b1;
        beat <= '0;
        req <= '0;
        offer_out <= '0;
      end else begin
        was_absent = 1'b0;
        if (release_pending) begin
          eg_state[K][release_vc][release_tag] = ENTRY_EMPTY;
          release_pending = 1'b0;
        end
        if (str_active) begin
          beat <= next_beat();
        end else if (starts.size() > 0 && starts[0].cycle == t) begin
          start_t start;
          start = starts.pop_front();
          start_stream(start.foreign, start.id, start.vc, start.tag, start.beats);
          beat <= next_beat();
        end else if (busy_until < t && (nb_busy_beats[K] > 0 ||
                                        (nb_foreign_pct[K] > 0 && $urandom_range(0, 99) < nb_foreign_pct[K]))) begin
          start_stream(1'b1, 0, $urandom_range(0, 1), $urandom_range(0, PENDING_ENTRIES - 1),
                       nb_busy_beats[K] > 0 ? nb_busy_beats[K] : $urandom_range(1, 9));
          nb_busy_beats[K] = 0;
          busy_until = t + str_beats - 1;
          beat <= next_beat();
        end else begin
          beat <= '0;
        end
        if (offer_q[0])
          decide(t);
        req <= make_request(t);
        offer_out <= make_offer(t);
        if (nb_send_on[K])
          generate_tlp();
      end
    end
  end

endmodule
