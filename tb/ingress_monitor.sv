`timescale 1ns/1ps

module ingress_monitor (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [19:0]  req_out,
  input logic [607:0] out_beat,
  input logic         ready_out,
  input logic [15:0]  offers,
  input logic [3:0]   nb_ready_in
);
  import delphos_vca_ref_pkg::*;
  import scoreboard_pkg::*;

  bit strict_accept = 1'b1;
  bit strict_reuse = 1'b0;
  int quick_reuses = 0;
  int accepted_count = 0;
  int lapsed_count = 0;
  int lapsed_acceptable = 0;

  // requests on a freed tag, against the cycle after its last beat
  bit     refill_check = 1'b0;
  int     refill_requests = 0;
  int     refill_late = 0;
  int     refill_worst = 0;

  // beats on xbar_out_beat from the first to the last one counted
  bit     span_on = 1'b0;
  int     span_beats = 0;
  longint span_first = 0;
  longint span_last = 0;

  // TLPs queued towards a neighbour when it left, by the cycle it left
  longint left_at [int];

  typedef struct packed {
    longint cycle;
    int     k;
    int     vc;
    int     tag;
  } seen_offer_t;

  seen_offer_t offer_log [$];

  longint req_order = 0;
  int     rr_last = 0;
  bit     rr_known = 1'b0;
  int     reset_hold = 0;
  bit     ready_seen = 1'b0;
  logic [3:0] nb_ready_q = '0;
  longint nb_fall [4];
  longint nb_fall_seen [4];
  longint nb_rise_seen [4];

  bit     str_active = 1'b0;
  int     str_k = 0;
  int     str_vc = 0;
  int     str_tag = 0;
  int     str_id = -1;
  int     str_beat = 0;
  int     str_beats = 0;
  longint str_start = 0;
  bit     str_bad = 1'b0;

  initial
    for (int k = 0; k < 4; k++) begin
      nb_fall[k] = 0;
      nb_fall_seen[k] = 0;
      nb_rise_seen[k] = 0;
    end

  function automatic void clear_entries(int k);
    for (int v = 0; v < 2; v++)
      for (int t = 0; t < PENDING_ENTRIES; t++)
        ig_state[k][v][t] = ENTRY_EMPTY;
  endfunction

  function automatic void core_reset_seen();
    for (int k = 0; k < 4; k++)
      clear_entries(k);
    // a TLP that completed just before the reset may still be crossing when the scrub starts
    foreach (rec[id])
      if ((id >> 13) == RX_ORIGIN && rec[id].done_cycle != 0 && (rec[id].state == ST_WAIT || rec[id].state == ST_OPT)) begin
        if (rec[id].done_cycle + 40 > core_cycle)
          set_optional(id);
        else
          set_gone(id);
      end
    str_active = 1'b0;
    offer_log.delete();
    ig_unknown.delete();
    ig_busy_until = 0;
    rr_known = 1'b0;
  endfunction

  // A TLP that completed at the receive port 60 cycles before the fall is queued on the core side by then.
  // Its first beat may still leave in the cycles right after the fall, from an offer made before it.
  function automatic void neighbour_fell(int k, longint t);
    clear_entries(k);
    nb_fall[k] = t;
    foreach (rec[id])
      if ((id >> 13) == RX_ORIGIN && rec[id].dest == slice_of(k) && rec[id].state == ST_WAIT) begin
        if (rec[id].sent == 0 && rec[id].done_cycle != 0 && rec[id].done_cycle + 60 <= t)
          left_at[id] = t;
        set_optional(id);
      end
  endfunction

  // TLPs that were queued when the neighbour left, or reached the core side while it was away, must have been dropped
  function automatic void neighbour_rose(int k, longint t);
    foreach (rec[id])
      if ((id >> 13) == RX_ORIGIN && rec[id].dest == slice_of(k) && rec[id].state == ST_OPT &&
          (rec[id].done_cycle >= nb_fall[k] + 60 && rec[id].done_cycle + 150 <= t ||
           rec[id].sent == 0 && left_at.exists(id) && left_at[id] == nb_fall[k]))
        set_gone(id);
  endfunction

  function automatic void check_request(longint t);
    int dest;
    int k;
    int vc;
    int cls;
    int tag;
    int beats;
    int credits;
    int free_entries;
    dest = int'(req_out[3:1]);
    vc = int'(req_out[4]);
    cls = int'(req_out[6:5]);
    tag = int'(req_out[9:8]);
    beats = int'(req_out[13:10]);
    credits = int'(req_out[19:14]);
    k = neighbour_of(dest);
    if (k < 0) begin
      fail($sformatf("request to slice %0d, not a neighbour", dest));
      return;
    end
    // a request sent before the fall was seen is dropped with the entries
    if (!nb_ready_q[k]) begin
      if (t > nb_fall_seen[k] + 3)
        fail($sformatf("request to neighbour %0d while it is not ready", k));
      return;
    end
    if (cls == 3 || tag >= PENDING_ENTRIES || beats < 1 || beats > MAX_BEATS || credits > 32) begin
      fail($sformatf("malformed request %h", req_out));
      return;
    end
    if (ig_state[k][vc][tag] == ENTRY_PENDING)
      fail($sformatf("request reuses tag %0d of neighbour %0d vc %0d before its TLP was sent", tag, k, vc));
    if (ig_state[k][vc][tag] == ENTRY_SENT && t < ig_accept_cycle[k][vc][tag] + FIRST_BEAT_CYCLE)
      fail($sformatf("request reuses tag %0d of neighbour %0d vc %0d before its first beat left", tag, k, vc));
    if (ig_state[k][vc][tag] == ENTRY_SENT) begin
      longint last_beat;
      last_beat = ig_accept_cycle[k][vc][tag] + FIRST_BEAT_CYCLE + ig_beats[k][vc][tag] - 1;
      if (strict_reuse && t <= last_beat)
        fail($sformatf("request reuses tag %0d of neighbour %0d vc %0d in cycle %0d, its %0d-beat TLP has its last beat in cycle %0d",
                       tag, k, vc, t, ig_beats[k][vc][tag], last_beat));
      if (t <= last_beat + 2 * MAX_BEATS)
        quick_reuses++;
      if (refill_check) begin
        refill_requests++;
        if (t > last_beat + 1) begin
          refill_late++;
          if (t - last_beat > refill_worst)
            refill_worst = int'(t - last_beat);
        end
      end
    end
    free_entries = 0;
    for (int n = 0; n < PENDING_ENTRIES; n++)
      if (ig_state[k][vc][n] != ENTRY_PENDING)
        free_entries++;
    if (cls == CLASS_NP && free_entries < 2)
      fail($sformatf("non-posted request took the last free entry of neighbour %0d vc %0d", k, vc));
    if (trace)
      note($sformatf("cycle %0d: request to neighbour %0d vc %0d tag %0d class %0d beats %0d", t, k, vc, tag, cls, beats));
    ig_state[k][vc][tag] = ENTRY_PENDING;
    ig_cls[k][vc][tag] = cls;
    ig_ro[k][vc][tag] = int'(req_out[7]);
    ig_beats[k][vc][tag] = beats;
    ig_credits[k][vc][tag] = credits;
    ig_req_cycle[k][vc][tag] = t;
    ig_req_order[k][vc][tag] = req_order++;
  endfunction

  function automatic bit order_allows(int k, int vc, int tag);
    for (int o = 0; o < PENDING_ENTRIES; o++)
      if (o != tag && ig_state[k][vc][o] == ENTRY_PENDING && ig_req_order[k][vc][o] < ig_req_order[k][vc][tag] &&
          !may_pass(ig_cls[k][vc][tag], ig_cls[k][vc][o], ig_ro[k][vc][tag][0]))
        return 1'b0;
    return 1'b1;
  endfunction

  // the order after a neighbour leaves or comes back is not judged
  function automatic bit settling(longint c);
    for (int k = 0; k < 4; k++)
      if (nb_fall_seen[k] + 24 >= c || nb_rise_seen[k] + 24 >= c)
        return 1'b1;
    return c < dut_ready_cycle + 24;
  endfunction

  function automatic int rr_position(int k);
    return (k - rr_last + 3) % 4;
  endfunction

  // offers of cycle c against the beat of cycle c + FIRST_BEAT_CYCLE
  function automatic void resolve_offers(longint c, logic [607:0] b);
    seen_offer_t now [$];
    bit sure [4];
    bit maybe [4];
    int taken;
    int bk;
    while (offer_log.size() > 0 && offer_log[0].cycle <= c) begin
      seen_offer_t o;
      o = offer_log.pop_front();
      if (o.cycle == c)
        now.push_back(o);
    end
    while (ig_unknown.size() > 0 && ig_unknown[0].cycle <= c)
      void'(ig_unknown.pop_front());
    for (int k = 0; k < 4; k++) begin
      sure[k] = 1'b0;
      maybe[k] = 1'b0;
    end
    foreach (now[n]) begin
      int k;
      bit pending;
      k = now[n].k;
      pending = ig_state[k][now[n].vc][now[n].tag] == ENTRY_PENDING && ig_req_cycle[k][now[n].vc][now[n].tag] < c;
      if (pending && ig_busy_until < c + FIRST_BEAT_CYCLE) begin
        if (order_allows(k, now[n].vc, now[n].tag))
          sure[k] = 1'b1;
        else
          maybe[k] = 1'b1;
      end
    end
    taken = -1;
    bk = neighbour_of(int'(b[591:589]));
    if (b[576] && b[577] && !str_active) begin
      foreach (now[n])
        if (now[n].k == bk && now[n].vc == int'(b[579]) && now[n].tag == int'(b[593:592]))
          taken = n;
      if (taken < 0)
        fail($sformatf("first beat to slice %0d vc %0d tag %0d without an offer %0d cycles before",
                       b[591:589], b[579], b[593:592], FIRST_BEAT_CYCLE));
    end
    if (taken >= 0) begin
      int k;
      int vc;
      int tag;
      k = now[taken].k;
      vc = now[taken].vc;
      tag = now[taken].tag;
      if (!sure[k] && !maybe[k] && nb_fall_seen[k] < c)
        fail($sformatf("offer from neighbour %0d vc %0d tag %0d accepted though %s", k, vc, tag,
                       ig_state[k][vc][tag] != ENTRY_PENDING ? "the entry holds no unsent TLP" :
                       "the output was still busy"));
      if (rr_known && strict_accept && !settling(c))
        for (int o = 0; o < 4; o++)
          if (sure[o] && rr_position(o) < rr_position(k))
            fail($sformatf("offer from neighbour %0d taken before neighbour %0d, against round-robin order after %0d",
                           k, o, rr_last));
      if (trace)
        note($sformatf("cycle %0d: offer of neighbour %0d vc %0d tag %0d taken", c, k, vc, tag));
      ig_state[k][vc][tag] = ENTRY_SENT;
      ig_accept_cycle[k][vc][tag] = c;
      ig_busy_until = c + FIRST_BEAT_CYCLE + ig_beats[k][vc][tag] - 1;
      rr_last = k;
      rr_known = 1'b1;
      accepted_count++;
      str_active = 1'b1;
      str_k = k;
      str_vc = vc;
      str_tag = tag;
      str_beat = 0;
      str_beats = ig_beats[k][vc][tag];
      str_start = c + FIRST_BEAT_CYCLE;
      str_id = -1;
      str_bad = 1'b0;
    end else begin
      lapsed_count += now.size();
      for (int o = 0; o < 4; o++)
        if (sure[o])
          lapsed_acceptable++;
    end
  endfunction

  function automatic void check_beat(longint t, logic [607:0] b);
    logic [511:0] data;
    logic [511:0] want;
    logic [511:0] mask;
    int k;
    int id;
    int status;
    int last_dw;
    bit double_word [8];
    if (!str_active) begin
      if (b[576])
        fail($sformatf("beat on xbar_out_beat outside an accepted TLP (dest %0d)", b[591:589]));
      return;
    end
    k = str_k;
    if (!b[576]) begin
      if (!nb_ready_q[k] || t <= nb_fall_seen[k] + 4) begin
        str_active = 1'b0;
        return;
      end
      fail($sformatf("gap in the TLP to neighbour %0d after %0d of %0d beats", k, str_beat, str_beats));
      str_active = 1'b0;
      return;
    end
    data = b[511:0];
    for (int w = 0; w < 8; w++) begin
      logic [63:0] word;
      word = data[64*w +: 64];
      status = ecc_correct(word, b[512 + 8*w +: 8]);
      double_word[w] = status == 2;
      if (status == 1)
        ig_single_errors++;
      if (status == 2)
        ig_double_errors++;
      data[64*w +: 64] = word;
    end
    if (b[577] != (str_beat == 0) || b[578] != (str_beat == str_beats - 1))
      fail($sformatf("beat %0d of %0d to neighbour %0d has sop %0d eop %0d", str_beat, str_beats, k, b[577], b[578]));
    if (int'(b[579]) != str_vc || int'(b[581:580]) != ig_cls[k][str_vc][str_tag] ||
        int'(b[588:586]) != own_slice || int'(b[591:589]) != slice_of(k) || b[594] || b[607:595] != 0)
      fail($sformatf("beat %0d to neighbour %0d has control field %h", str_beat, k, b[607:576]));
    if (str_beat == 0) begin
      if (int'(b[593:592]) != str_tag)
        fail("first beat carries another tag than the accepted offer");
      id = id_of_header(data);
      str_id = id;
      if (!rec.exists(id) || (id >> 13) != RX_ORIGIN) begin
        fail($sformatf("TLP to neighbour %0d with unknown header id %h", k, id));
        str_bad = 1'b1;
      end else begin
        if (rec[id].dest != slice_of(k) || rec[id].vc != str_vc)
          fail($sformatf("TLP %h routed to slice %0d vc %0d, expected slice %0d vc %0d", id, slice_of(k), str_vc,
                         rec[id].dest, rec[id].vc));
        if (rec[id].cls != ig_cls[k][str_vc][str_tag] || rec[id].beats != str_beats ||
            rec[id].credits != ig_credits[k][str_vc][str_tag] || rec[id].ro != ig_ro[k][str_vc][str_tag])
          fail($sformatf("request fields of TLP %h disagree with its header: class %0d/%0d beats %0d/%0d credits %0d/%0d ro %0d/%0d",
                         id, ig_cls[k][str_vc][str_tag], rec[id].cls, str_beats, rec[id].beats,
                         ig_credits[k][str_vc][str_tag], rec[id].credits, ig_ro[k][str_vc][str_tag], rec[id].ro));
        if (left_at.exists(id) && rec[id].done_cycle + 60 <= left_at[id] && rec[id].state == ST_GONE) begin
          fail($sformatf("TLP %h was queued towards neighbour %0d when it left in cycle %0d and is sent after it came back",
                         id, k, left_at[id]));
          rec[id].sent = 1;
        end else begin
          mark_sent(id, $sformatf("ingress to neighbour %0d", k));
        end
      end
    end
    id = str_id;
    if (!str_bad && rec.exists(id)) begin
      last_dw = rec[id].last_dw;
      if (int'(b[585:582]) != (str_beat == str_beats - 1 ? last_dw : 0))
        fail($sformatf("beat %0d of TLP %h has dw_count %0d", str_beat, id, b[585:582]));
      want = beat_of(id, str_beat);
      mask = beat_mask(str_beats, last_dw, str_beat);
      for (int w = 0; w < 8; w++)
        if (double_word[w])
          mask[64*w +: 64] = '0;
      if (((data ^ want) & mask) != 0) begin
        fail($sformatf("data of beat %0d of TLP %h to neighbour %0d differs", str_beat, id, k));
        str_bad = 1'b1;
      end
    end
    str_beat++;
    if (str_beat == str_beats) begin
      str_active = 1'b0;
      if (rec.exists(id) && (id >> 13) == RX_ORIGIN)
        mark_done(id);
    end
  endfunction

  always @(posedge core_clk) begin
    longint t;
    t = core_cycle;
    if (!armed) begin
      ready_seen = 1'b0;
      nb_ready_q = '0;
    end else if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_cycle = t;
      end
      if (reset_hold == 0)
        core_reset_seen();
      reset_hold++;
      dut_ready = 1'b0;
      ready_seen = 1'b0;
      if (reset_hold > 3 && (req_out != 0 || out_beat != 0 || ready_out))
        fail("switch-core outputs not 0 while core_rst_n is asserted");
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_release_cycle = t;
      end
      reset_hold = 0;
      if (ready_out && !ready_seen) begin
        ready_seen = 1'b1;
        dut_ready = 1'b1;
        dut_ready_cycle = t;
      end else if (!ready_out && ready_seen) begin
        fail("xbar_ready_out fell without a core reset");
        ready_seen = 1'b0;
        dut_ready = 1'b0;
        core_reset_seen();
      end
      for (int k = 0; k < 4; k++) begin
        if (!nb_ready_in[k] && nb_ready_q[k]) begin
          nb_fall_seen[k] = t;
          neighbour_fell(k, t);
        end
        if (nb_ready_in[k] && !nb_ready_q[k] && t > 20) begin
          nb_rise_seen[k] = t;
          clear_entries(k);
          neighbour_rose(k, t);
        end
      end
      nb_ready_q = nb_ready_in;
      if (ready_seen) begin
        resolve_offers(t - FIRST_BEAT_CYCLE, out_beat);
        check_beat(t, out_beat);
        if (req_out[0])
          check_request(t);
        for (int k = 0; k < 4; k++)
          if (offers[4*k]) begin
            seen_offer_t o;
            offer_t u;
            o.cycle = t;
            o.k = k;
            o.vc = int'(offers[4*k + 1]);
            o.tag = int'(offers[4*k + 3 -: 2]);
            offer_log.push_back(o);
            u.cycle = t;
            u.k = k;
            u.beats = o.tag < PENDING_ENTRIES && ig_state[k][o.vc][o.tag] == ENTRY_PENDING ? ig_beats[k][o.vc][o.tag] : 1;
            ig_unknown.push_back(u);
            ig_last_offer_cycle[k] = t;
          end
        if (out_beat[576]) begin
          ig_sent_beats++;
          if (span_on) begin
            if (span_beats == 0)
              span_first = t;
            span_last = t;
            span_beats++;
          end
        end
      end else if (out_beat != 0 || req_out != 0) begin
        fail("beat or request on the switch-core channel before xbar_ready_out");
      end
    end
  end

endmodule
