module mirror_queue #(
  parameter int PENDING_ENTRIES = 3
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            clear,

  input  logic            alloc,
  input  logic [1:0]      alloc_tag,
  input  logic [1:0]      alloc_class,
  input  logic            alloc_ro,
  input  logic [3:0]      alloc_beats,
  input  logic [5:0]      alloc_need,

  input  logic            grant,
  input  logic            resolve,
  input  logic [1:0]      resolve_tag,
  input  logic            resolve_accept,

  input  logic [2:0][7:0]  avail_header,
  input  logic [2:0][11:0] avail_data,
  input  logic [2:0]       infinite_header,
  input  logic [2:0]       infinite_data,
  input  logic [2:0]       plenty,
  input  logic [2:0]       grant_class_now,
  input  logic [2:0]       grant_class_prev,

  output logic            candidate,
  output logic [1:0]      candidate_tag,
  output logic [1:0]      candidate_class,
  output logic [5:0]      candidate_need,
  output logic [3:0]      candidate_beats,
  output logic [3:0]      candidate_spacing,
  output logic            candidate_room,
  output logic            candidate_behind
);

  localparam int E = PENDING_ENTRIES;

  logic [E-1:0]       valid;
  logic [E-1:0]       inflight;
  logic [E-1:0][1:0]  class_code;
  logic [E-1:0]       ro;
  logic [E-1:0][3:0]  beats;
  logic [E-1:0][5:0]  need;
  logic [E-1:0][3:0]  spacing;
  logic [E-1:0][E-1:0] older;

  // credit compare, exact for needs below 2**split
  function automatic logic data_ok(input logic [11:0] avail, input logic [6:0] amount);
    logic borrow;
    logic zero;
    borrow = avail[6:0] < amount;
    zero = avail[10:7] == 4'd0;
    data_ok = borrow ? !(avail[11] ^ zero) : !avail[11];
  endfunction

  function automatic logic header_ok(input logic [7:0] avail, input logic [2:0] amount);
    logic borrow;
    logic zero;
    borrow = avail[2:0] < amount;
    zero = avail[6:3] == 4'd0;
    header_ok = borrow ? !(avail[7] ^ zero) : !avail[7];
  endfunction

  // credit checks one cycle ahead, headers per pool and data per entry
  logic [2:0][3:0] header_pass_next;
  logic [2:0][3:0] header_pass;
  logic [2:0]      header_any_next;
  logic [2:0]      header_any;
  logic [2:0]      data_any_next;
  logic [2:0]      data_any;
  logic [2:0]      data_twelve_next;
  logic [2:0]      data_twelve;
  logic [E-1:0]    alloc_hit;
  logic [E-1:0]    data_exact_next;
  logic [E-1:0]    data_margin_next;
  logic [E-1:0]    data_exact;
  logic [E-1:0]    data_margin;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int n = 0; n < 4; n++) begin
        header_pass_next[c][n] = infinite_header[c] || header_ok(avail_header[c], 3'(n + 1));
      end
      header_any_next[c] = infinite_header[c] || header_ok(avail_header[c], 3'd0);
      data_any_next[c] = infinite_data[c] || data_ok(avail_data[c], 7'd0);
      data_twelve_next[c] = infinite_data[c] || data_ok(avail_data[c], 7'd12);
    end

    for (int e = 0; e < E; e++) begin
      logic [1:0]  entry_class;
      logic [5:0]  entry_need;
      logic [11:0] data;
      logic        data_free;

      alloc_hit[e] = alloc && (alloc_tag == 2'(e));
      entry_class = alloc_hit[e] ? alloc_class : class_code[e];
      entry_need = alloc_hit[e] ? alloc_need : need[e];
      data = avail_data[0];
      data_free = infinite_data[0];
      if (entry_class == 2'd1) begin
        data = avail_data[1];
        data_free = infinite_data[1];
      end
      if (entry_class == 2'd2) begin
        data = avail_data[2];
        data_free = infinite_data[2];
      end

      // the pass bits lag the pool by up to three offers, and the spacing
      // below keeps those offers within 12 data credits together
      data_exact_next[e] = data_free || data_ok(data, {1'b0, entry_need});
      data_margin_next[e] = data_free || data_ok(data, {1'b0, entry_need} + 7'd12);
    end
  end

  // column spacing, widened when the data need exceeds the grant margin
  logic [3:0] alloc_beats_min;
  logic [3:0] alloc_spacing;

  always_comb begin
    alloc_beats_min = (alloc_beats == 4'd0) ? 4'd1 : alloc_beats;
    alloc_spacing = alloc_beats_min;
    if (alloc_need > 6'd12 && alloc_beats_min < 4'd4) begin
      alloc_spacing = 4'd4;
    end else if (alloc_need > 6'd8 && alloc_beats_min < 4'd3) begin
      alloc_spacing = 4'd3;
    end else if (alloc_need > 6'd4 && alloc_beats_min < 4'd2) begin
      alloc_spacing = 4'd2;
    end
  end

  // presented candidate, see the selection below
  logic [E-1:0] offered;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      offered[e] = candidate && (candidate_tag == 2'(e));
    end
  end

  // eligibility and the oldest eligible entry, with the request of this
  // cycle as the youngest contender, once as the queue stands and once as it
  // stands if the candidate presented now is granted
  logic [E-1:0] resolving;
  logic [E-1:0] blocked;
  logic [E-1:0] blocked_granted;
  logic [E-1:0] held;
  logic [E-1:0] credit;
  logic [E-1:0] room;
  logic [E-1:0] credit_back;
  logic [E-1:0] room_back;
  logic [E-1:0] eligible;
  logic [E-1:0] eligible_granted;
  logic [E-1:0] pick;
  logic [E-1:0] pick_granted;
  logic [E-1:0][E-1:0] passes;
  logic [E-1:0] incoming_passes;
  logic         incoming_blocked;
  logic         incoming_blocked_granted;
  logic         incoming_held;
  logic         incoming_credit;
  logic         incoming_eligible;
  logic         incoming_eligible_granted;
  logic         incoming_pick;
  logic         incoming_pick_granted;

  always_comb begin
    // every entry's resolve flag first: the loop below reads it for all entries
    for (int e = 0; e < E; e++) begin
      resolving[e] = resolve && (resolve_tag == 2'(e));
    end

    for (int e = 0; e < E; e++) begin
      logic [3:0] header;
      logic [3:0] header_back;
      logic       data_back;
      logic       twelve_back;
      logic [1:0] uncounted;
      logic       match_now;
      logic       match_prev;

      match_now = ((class_code[e] == 2'd0) && grant_class_now[0])
                || ((class_code[e] == 2'd1) && grant_class_now[1])
                || ((class_code[e] == 2'd2) && grant_class_now[2]);
      match_prev = ((class_code[e] == 2'd0) && grant_class_prev[0])
                 || ((class_code[e] == 2'd1) && grant_class_prev[1])
                 || ((class_code[e] == 2'd2) && grant_class_prev[2]);
      header = header_pass[0];
      if (class_code[e] == 2'd1) begin
        header = header_pass[1];
      end
      if (class_code[e] == 2'd2) begin
        header = header_pass[2];
      end
      uncounted = 2'(match_now) + 2'(match_prev);
      credit[e] = header[uncounted] && ((uncounted == 2'd0) ? data_exact[e] : data_margin[e]);
      room[e] = header[uncounted + 2'd1] && data_margin[e];

      // the same checks for a lapsing entry, whose own reservation is still
      // in the pool and is released before it can be offered again
      header_back = {header[2:0], header_any[0]};
      data_back = data_any[0];
      twelve_back = data_twelve[0];
      if (class_code[e] == 2'd1) begin
        header_back[0] = header_any[1];
        data_back = data_any[1];
        twelve_back = data_twelve[1];
      end
      if (class_code[e] == 2'd2) begin
        header_back[0] = header_any[2];
        data_back = data_any[2];
        twelve_back = data_twelve[2];
      end
      credit_back[e] = header_back[uncounted] && ((uncounted == 2'd0) ? data_back : twelve_back);
      room_back[e] = header_back[uncounted + 2'd1] && twelve_back;

      // an entry resolving now blocks only if it lapses, see held
      blocked[e] = 1'b0;
      blocked_granted[e] = 1'b0;
      held[e] = 1'b0;
      passes[e] = '0;
      for (int j = 0; j < E; j++) begin
        logic conflict;
        conflict = ((class_code[j] == 2'd0) && (!ro[e] || (class_code[e] == 2'd1)))
                 || ((class_code[j] == 2'd2) && (class_code[e] == 2'd2));
        if (j != e && valid[j] && older[j][e] && conflict) begin
          if (resolving[j]) begin
            held[e] = 1'b1;
          end else if (!inflight[j]) begin
            blocked[e] = 1'b1;
            blocked_granted[e] |= !offered[j];
          end else begin
            passes[e][j] = 1'b1;
          end
        end
      end
      eligible[e] = valid[e] && !inflight[e] && !alloc_hit[e] && !blocked[e] && credit[e];
      eligible_granted[e] = valid[e] && !inflight[e] && !offered[e] && !alloc_hit[e] && !blocked_granted[e] && credit[e];
    end

    incoming_blocked = 1'b0;
    incoming_blocked_granted = 1'b0;
    incoming_held = 1'b0;
    incoming_passes = '0;
    for (int j = 0; j < E; j++) begin
      logic conflict;
      conflict = ((class_code[j] == 2'd0) && (!alloc_ro || (alloc_class == 2'd1)))
               || ((class_code[j] == 2'd2) && (alloc_class == 2'd2));
      if (valid[j] && !alloc_hit[j] && conflict) begin
        if (resolving[j]) begin
          incoming_held = 1'b1;
        end else if (!inflight[j]) begin
          incoming_blocked = 1'b1;
          incoming_blocked_granted |= !offered[j];
        end else begin
          incoming_passes[j] = 1'b1;
        end
      end
    end
    incoming_credit = (alloc_need <= 6'd32)
                   && ((alloc_class == 2'd0 && plenty[0])
                    || (alloc_class == 2'd1 && plenty[1])
                    || (alloc_class == 2'd2 && plenty[2]));
    incoming_eligible = (alloc_hit != '0) && !incoming_blocked && incoming_credit;
    incoming_eligible_granted = (alloc_hit != '0) && !incoming_blocked_granted && incoming_credit;

    for (int e = 0; e < E; e++) begin
      pick[e] = eligible[e];
      pick_granted[e] = eligible_granted[e];
      for (int j = 0; j < E; j++) begin
        if (j != e && eligible[j] && older[j][e]) begin
          pick[e] = 1'b0;
        end
        if (j != e && eligible_granted[j] && older[j][e]) begin
          pick_granted[e] = 1'b0;
        end
      end
    end
    incoming_pick = incoming_eligible && (eligible == '0);
    incoming_pick_granted = incoming_eligible_granted && (eligible_granted == '0);
  end

  // three candidates for the next cycle
  // The grant of the candidate presented now and the accept of the offer
  // resolving now both arrive late, so each case is registered on its own and
  // the two outcomes, registered, choose among them in the next cycle. Both
  // picks assume an accept. On a lapse a pick that leaves an eligible entry or
  // the request behind the lapsing entry gives way to the lapsing entry, which
  // is then offered again at once if nothing older holds it.
  typedef struct packed {
    logic [1:0] tag;
    logic [1:0] class_code;
    logic [5:0] need;
    logic [3:0] beats;
    logic [3:0] spacing;
    logic       room;
  } choice_t;

  choice_t    first_next;
  choice_t    granted_next;
  choice_t    lapsed_next;
  logic       first_valid_next;
  logic       granted_valid_next;
  logic       first_held_next;
  logic       granted_held_next;
  logic       lapsed_ok;
  logic       lapsed_granted_ok;
  logic [E-1:0] first_passes_next;
  logic [E-1:0] granted_passes_next;
  logic [E-1:0] lapsed_passes_next;

  always_comb begin
    first_valid_next = !clear && ((eligible != '0) || incoming_eligible);
    granted_valid_next = !clear && ((eligible_granted != '0) || incoming_eligible_granted);
    first_held_next = (incoming_eligible && incoming_held) || ((eligible & held) != '0);
    granted_held_next = (incoming_eligible_granted && incoming_held) || ((eligible_granted & held) != '0);

    first_next = '0;
    granted_next = '0;
    if (incoming_pick) begin
      first_next = {alloc_tag, alloc_class, alloc_need, alloc_beats_min, alloc_spacing, 1'b1};
    end
    if (incoming_pick_granted) begin
      granted_next = {alloc_tag, alloc_class, alloc_need, alloc_beats_min, alloc_spacing, 1'b1};
    end
    lapsed_next = '0;
    lapsed_ok = 1'b0;
    lapsed_granted_ok = 1'b0;
    first_passes_next = incoming_pick ? incoming_passes : '0;
    granted_passes_next = incoming_pick_granted ? incoming_passes : '0;
    lapsed_passes_next = '0;
    for (int e = 0; e < E; e++) begin
      first_next |= pick[e] ? {2'(e), class_code[e], need[e], beats[e], spacing[e], room[e]} : '0;
      granted_next |= pick_granted[e] ? {2'(e), class_code[e], need[e], beats[e], spacing[e], room[e]} : '0;
      lapsed_next |= resolving[e] ? {2'(e), class_code[e], need[e], beats[e], spacing[e], room_back[e]} : '0;
      first_passes_next |= pick[e] ? passes[e] : '0;
      granted_passes_next |= pick_granted[e] ? passes[e] : '0;
      lapsed_passes_next |= resolving[e] ? passes[e] : '0;
      lapsed_ok |= resolving[e] && valid[e] && !blocked[e] && credit_back[e];
      lapsed_granted_ok |= resolving[e] && valid[e] && !blocked_granted[e] && credit_back[e];
    end
    lapsed_ok &= !clear;
    lapsed_granted_ok &= !clear;
  end

  choice_t first;
  choice_t granted_choice;
  choice_t lapsed;
  logic    first_valid;
  logic    first_lapse_valid;
  logic    first_lapse_use;
  logic    granted_valid;
  logic    granted_lapse_valid;
  logic    granted_lapse_use;
  logic    was_granted;
  logic    was_lapse;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      first_lapse_valid <= 1'b0;
      first_lapse_use <= 1'b0;
      granted_valid <= 1'b0;
      granted_lapse_valid <= 1'b0;
      granted_lapse_use <= 1'b0;
      was_granted <= 1'b0;
      was_lapse <= 1'b0;
    end else begin
      first_valid <= first_valid_next;
      first_lapse_use <= lapsed_ok && (first_held_next || !first_valid_next);
      first_lapse_valid <= lapsed_ok || (first_valid_next && !first_held_next);
      granted_valid <= granted_valid_next;
      granted_lapse_use <= lapsed_granted_ok && (granted_held_next || !granted_valid_next);
      granted_lapse_valid <= lapsed_granted_ok || (granted_valid_next && !granted_held_next);
      was_granted <= grant;
      was_lapse <= resolve && !resolve_accept;
    end
  end

  // in-flight older entries that each choice passes, see candidate_behind
  logic [E-1:0] first_passes;
  logic [E-1:0] granted_passes;
  logic [E-1:0] lapsed_passes;

  always_ff @(posedge clk) begin
    first <= first_next;
    granted_choice <= granted_next;
    lapsed <= lapsed_next;
    first_passes <= first_passes_next;
    granted_passes <= granted_passes_next;
    lapsed_passes <= lapsed_passes_next;
  end

  // selection by the registered grant and lapse
  choice_t chosen;
  logic    lapse_use;

  always_comb begin
    lapse_use = was_lapse && (was_granted ? granted_lapse_use : first_lapse_use);
    case ({was_granted, was_lapse})
      2'b00: candidate = first_valid;
      2'b01: candidate = first_lapse_valid;
      2'b10: candidate = granted_valid;
      default: candidate = granted_lapse_valid;
    endcase
    chosen = lapse_use ? lapsed : (was_granted ? granted_choice : first);
    candidate_tag = chosen.tag;
    candidate_class = chosen.class_code;
    candidate_need = chosen.need;
    candidate_beats = chosen.beats;
    candidate_spacing = chosen.spacing;
    candidate_room = chosen.room;
  end

  // The candidate was chosen a cycle ago, while the entry resolving now was
  // still in flight. If that entry lapses, the candidate must not be granted
  // in this cycle, because it would pass an unsent TLP with no offer pending.
  logic [E-1:0] chosen_passes;

  always_comb begin
    chosen_passes = lapse_use ? lapsed_passes : (was_granted ? granted_passes : first_passes);
    candidate_behind = candidate && ((chosen_passes & resolving) != '0);
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
      inflight <= '0;
    end else begin
      for (int e = 0; e < E; e++) begin
        if (alloc_hit[e]) begin
          valid[e] <= 1'b1;
          inflight[e] <= 1'b0;
        end else if (resolving[e]) begin
          inflight[e] <= 1'b0;
          if (resolve_accept) begin
            valid[e] <= 1'b0;
          end
        end else if (grant && (candidate_tag == 2'(e))) begin
          inflight[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      if (alloc_hit[e]) begin
        class_code[e] <= alloc_class;
        ro[e] <= alloc_ro;
        beats[e] <= alloc_beats_min;
        need[e] <= alloc_need;
        spacing[e] <= alloc_spacing;
      end
    end
  end

  // arrival order, a new entry is younger than every other
  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      for (int j = 0; j < E; j++) begin
        if (j != e) begin
          if (alloc_hit[e]) begin
            older[j][e] <= 1'b1;
            older[e][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pass <= '0;
      header_any <= '0;
      data_any <= '0;
      data_twelve <= '0;
      data_exact <= '0;
      data_margin <= '0;
    end else begin
      header_pass <= header_pass_next;
      header_any <= header_any_next;
      data_any <= data_any_next;
      data_twelve <= data_twelve_next;
      data_exact <= data_exact_next;
      data_margin <= data_margin_next;
    end
  end

endmodule
