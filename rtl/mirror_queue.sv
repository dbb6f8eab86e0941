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
  output logic            candidate_room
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

  // eligibility and the oldest eligible entry, with the request of this
  // cycle as the youngest contender
  logic [E-1:0] resolving;
  logic [E-1:0] blocked;
  logic [E-1:0] held;
  logic [E-1:0] credit;
  logic [E-1:0] room;
  logic [E-1:0] eligible;
  logic [E-1:0] pick;
  logic         incoming_blocked;
  logic         incoming_held;
  logic         incoming_credit;
  logic         incoming_eligible;
  logic         incoming_pick;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      logic [3:0] header;
      logic [1:0] uncounted;
      logic       match_now;
      logic       match_prev;

      resolving[e] = resolve && (resolve_tag == 2'(e));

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

      // an entry resolving now blocks only if it lapses, see held
      blocked[e] = 1'b0;
      held[e] = 1'b0;
      for (int j = 0; j < E; j++) begin
        logic conflict;
        conflict = ((class_code[j] == 2'd0) && (!ro[e] || (class_code[e] == 2'd1)))
                 || ((class_code[j] == 2'd2) && (class_code[e] == 2'd2));
        if (j != e && valid[j] && older[j][e] && conflict) begin
          if (resolving[j]) begin
            held[e] = 1'b1;
          end else if (!inflight[j]) begin
            blocked[e] = 1'b1;
          end
        end
      end
      eligible[e] = valid[e] && !inflight[e] && !alloc_hit[e] && !blocked[e] && credit[e];
    end

    incoming_blocked = 1'b0;
    incoming_held = 1'b0;
    for (int j = 0; j < E; j++) begin
      logic conflict;
      conflict = ((class_code[j] == 2'd0) && (!alloc_ro || (alloc_class == 2'd1)))
               || ((class_code[j] == 2'd2) && (alloc_class == 2'd2));
      if (valid[j] && !alloc_hit[j] && conflict) begin
        if (resolving[j]) begin
          incoming_held = 1'b1;
        end else if (!inflight[j]) begin
          incoming_blocked = 1'b1;
        end
      end
    end
    incoming_credit = (alloc_need <= 6'd32)
                   && ((alloc_class == 2'd0 && plenty[0])
                    || (alloc_class == 2'd1 && plenty[1])
                    || (alloc_class == 2'd2 && plenty[2]));
    incoming_eligible = (alloc_hit != '0) && !incoming_blocked && incoming_credit;

    for (int e = 0; e < E; e++) begin
      pick[e] = eligible[e];
      for (int j = 0; j < E; j++) begin
        if (j != e && eligible[j] && older[j][e]) begin
          pick[e] = 1'b0;
        end
      end
    end
    incoming_pick = incoming_eligible && (eligible == '0);
  end

  // candidate for the pick in the next cycle
  // The pick assumes that the offer resolving now is accepted, because
  // resolve_accept arrives late. On a lapse it withdraws the candidate, one
  // gate ahead of its register, whenever an eligible entry or the request must
  // stay behind the lapsing entry. The test leaves out the pick to stay as
  // shallow as candidate_next. The lapsed entry is eligible again in the next
  // cycle.
  logic       candidate_next;
  logic       candidate_held;
  logic [1:0] tag_next;
  logic [1:0] class_next;
  logic [5:0] need_next;
  logic [3:0] beats_next;
  logic [3:0] spacing_next;
  logic       room_next;

  always_comb begin
    candidate_next = !clear && ((eligible != '0) || incoming_eligible);
    candidate_held = (incoming_eligible && incoming_held) || ((eligible & held) != '0);
    tag_next = incoming_pick ? alloc_tag : 2'd0;
    class_next = incoming_pick ? alloc_class : 2'd0;
    need_next = incoming_pick ? alloc_need : 6'd0;
    beats_next = incoming_pick ? alloc_beats_min : 4'd0;
    spacing_next = incoming_pick ? alloc_spacing : 4'd0;
    room_next = incoming_pick;
    for (int e = 0; e < E; e++) begin
      tag_next |= pick[e] ? 2'(e) : 2'd0;
      class_next |= pick[e] ? class_code[e] : 2'd0;
      need_next |= pick[e] ? need[e] : 6'd0;
      beats_next |= pick[e] ? beats[e] : 4'd0;
      spacing_next |= pick[e] ? spacing[e] : 4'd0;
      room_next |= pick[e] && room[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= 1'b0;
    end else begin
      candidate <= candidate_next && (resolve_accept || !candidate_held);
    end
  end

  always_ff @(posedge clk) begin
    candidate_tag <= tag_next;
    candidate_class <= class_next;
    candidate_need <= need_next;
    candidate_beats <= beats_next;
    candidate_spacing <= spacing_next;
    candidate_room <= room_next;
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
      data_exact <= '0;
      data_margin <= '0;
    end else begin
      header_pass <= header_pass_next;
      data_exact <= data_exact_next;
      data_margin <= data_margin_next;
    end
  end

endmodule
