module ingress_entries #(
  parameter int PENDING_ENTRIES = 3,
  localparam int ENTRIES = 8 * PENDING_ENTRIES,
  localparam int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [3:0]              ready,
  input  logic [2:0]              own_slice,

  input  logic                    load_valid,
  input  logic [ENTRY_BITS-1:0]   load_entry,
  input  logic [6:0]            load_hdr,
  input  logic [1:0]            load_class,
  input  logic                    load_ro,
  input  logic [3:0]              load_dwords,
  input  logic [128*18-1:0]       release_fields,
  input  logic [256*8-1:0]        next_cells,
  output logic [ENTRIES-1:0]    entry_waiting,
  output logic [ENTRIES-1:0]    entry_empty_next,
  output logic [ENTRIES*2-1:0]  entry_class_next,

  output logic [1:0]            ahead_valid,
  output logic [6:0]            ahead_row0,
  output logic [6:0]            ahead_row1,
  input  logic [1:0]            ahead_go,
  input  logic [575:0]            cell_rd_data0,
  input  logic [575:0]            cell_rd_data1,

  output logic [19:0]             xbar_req_out,

  output logic [ENTRIES-1:0]    acceptable,
  input  logic [ENTRIES-1:0]    accept_now,
  input  logic [ENTRIES-1:0]    send_done,
  output logic [ENTRIES*576-1:0]  entry_beat,
  output logic [ENTRIES*8-1:0]    entry_second,
  output logic [ENTRIES*8-1:0]    entry_third,
  output logic [ENTRIES*4-1:0]    entry_beats,
  output logic [ENTRIES*2-1:0]    entry_class,
  output logic [ENTRIES*4-1:0]    entry_dwords,

  output logic [ENTRIES-1:0]    entry_done,
  output logic [ENTRIES*7-1:0]    entry_hdr,
  input  logic [ENTRIES-1:0]    entry_clear
);

  localparam int P = PENDING_ENTRIES;

  // stage states, a TLP from its load until its request
  localparam logic [2:0] EMPTY = 3'd0;
  localparam logic [2:0] LOAD  = 3'd1;
  localparam logic [2:0] READ  = 3'd2;
  localparam logic [2:0] HELD  = 3'd3;
  localparam logic [2:0] DROP  = 3'd4;

  // entry states, a TLP from its request until its last beat
  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] OPEN    = 2'd1;
  localparam logic [1:0] SEND    = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;

  logic [2:0]   stage_state [ENTRIES];
  logic [6:0]   stage_hdr [ENTRIES];
  logic [1:0]   stage_class [ENTRIES];
  logic         stage_ro [ENTRIES];
  logic [3:0]   stage_dwords [ENTRIES];
  logic [3:0]   stage_beats [ENTRIES];
  logic [5:0]   credits [ENTRIES];
  logic [7:0]   first [ENTRIES];
  logic [7:0]   stage_second [ENTRIES];
  logic [7:0]   stage_third [ENTRIES];
  logic [P-1:0] loaded_before [ENTRIES];

  logic [1:0]   state [ENTRIES];
  logic [6:0]   hdr [ENTRIES];
  logic [1:0]   class_code [ENTRIES];
  logic         ro [ENTRIES];
  logic [3:0]   dwords [ENTRIES];
  logic [3:0]   beats [ENTRIES];
  logic [7:0]   second [ENTRIES];
  logic [7:0]   third [ENTRIES];
  logic [P-1:0] older [ENTRIES];

  logic [ENTRIES-1:0] requested;
  logic [ENTRIES-1:0] done;
  logic [6:0]         done_hdr [ENTRIES];

  logic [ENTRIES-1:0] load_here;
  logic [ENTRIES-1:0] record_here;
  logic [ENTRIES-1:0] second_here;
  logic [ENTRIES-1:0] third_here;
  logic [ENTRIES-1:0] third_wait;
  logic [ENTRIES-1:0] unsent;
  logic [ENTRIES-1:0] unrequested;
  logic [ENTRIES-1:0] not_open;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] request_candidate;
  logic [ENTRIES-1:0] request_now;
  logic [ENTRIES-1:0] granted_now;

  logic [ENTRIES-1:0] eligible0;
  logic [ENTRIES-1:0] eligible1;
  logic [ENTRIES-1:0] choice0;
  logic [ENTRIES-1:0] choice1;
  logic [ENTRIES-1:0] candidate0;
  logic [ENTRIES-1:0] candidate1;
  logic [1:0]         candidate_valid;
  logic [1:0]         granted_last;
  logic [6:0]         row0;
  logic [6:0]         row1;

  logic [17:0] records [128];
  logic [17:0] record;
  logic [3:0]  load_beats;
  logic [5:0]  load_credits;
  logic        lookup_valid;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic        second_valid;
  logic [ENTRY_BITS-1:0] second_entry;
  logic [7:0]  second_cell;
  logic        third_lookup_valid;
  logic [ENTRY_BITS-1:0] third_lookup_entry;
  logic        third_valid;
  logic [ENTRY_BITS-1:0] third_entry;
  logic [7:0]  third_cell;

  for (genvar h = 0; h < 128; h++) begin : g_record
    assign records[h] = release_fields[18*h +: 18];
  end

  // fields from the release record
  // The beats and credits are registered and reach the stage a cycle after the
  // load, because the select of one record in 128 and the spread to every entry
  // do not fit one cycle together. The request reads them three cycles after the
  // load at the earliest. The first cell is written at once for the read-ahead.
  assign record = records[load_hdr];

  always_ff @(posedge clk) begin
    load_beats <= record[11:8];
    load_credits <= record[17:12];
  end

  // second and third cells
  // Each lookup of the 256-entry next-cell table takes two cycles: the low four
  // bits pick a cell in each group of sixteen, the high four bits pick the group.
  // The second cell is written two cycles after the load and the third four
  // cycles after it. A stage does not request while its third cell is one cycle
  // away, so both are in place when the stage is copied into the entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      second_valid <= 1'b0;
      third_lookup_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      lookup_valid <= load_valid;
      second_valid <= lookup_valid;
      third_lookup_valid <= second_valid;
      third_valid <= third_lookup_valid;
    end
    lookup_entry <= load_entry;
    second_entry <= lookup_entry;
    third_lookup_entry <= second_entry;
    third_entry <= third_lookup_entry;
  end

  next_cell_lookup second_lookup (
    .clk        (clk),
    .number     (record[7:0]),
    .next_cells (next_cells),
    .next_cell  (second_cell)
  );

  next_cell_lookup third_lookup (
    .clk        (clk),
    .number     (second_cell),
    .next_cells (next_cells),
    .next_cell  (third_cell)
  );

  // Each entry holds two TLPs. The stage takes the next TLP of its tag while the
  // entry still waits for an offer or streams, looks up its record and cells and
  // reads its first beat, and requests in the cycle of the entry's last beat. The
  // stage is copied into the entry in the cycle after the request. A released TLP
  // waits in the done slot for the release walker. While the slot is taken, a
  // finished or discarded TLP stays in the entry and the stage does not request,
  // so an offer is never refused for want of the slot.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int GROUP = e / P;
    localparam int BASE = GROUP * P;
    localparam int SLOT = e % P;
    localparam int NEIGHBOUR = GROUP / 2;

    logic             passes_all;
    logic             requested_first;
    logic             other_free;
    logic [P-1:0]     pass;
    logic             release_send;
    logic             release_held;
    logic             release_stage;
    logic [1:0]       class_next;

    assign load_here[e] = load_valid & (load_entry == ENTRY_BITS'(e));
    assign record_here[e] = lookup_valid & (lookup_entry == ENTRY_BITS'(e));
    assign second_here[e] = second_valid & (second_entry == ENTRY_BITS'(e));
    assign third_here[e] = third_valid & (third_entry == ENTRY_BITS'(e));
    assign third_wait[e] = third_lookup_valid & (third_lookup_entry == ENTRY_BITS'(e));
    assign unsent[e] = (state[e] == OPEN) & ~requested[e];
    assign unrequested[e] = (stage_state[e] == LOAD) | (stage_state[e] == READ) | (stage_state[e] == HELD);
    assign not_open[e] = state[e] != OPEN;
    assign entry_free[e] = (state[e] == IDLE) | ((state[e] == SEND) & send_done[e] & ~done[e]);
    assign granted_now[e] = (ahead_go[0] & candidate0[e]) | (ahead_go[1] & candidate1[e]);

    // releases, at most one per cycle by construction
    assign release_send = (state[e] == SEND) & send_done[e] & ~done[e];
    assign release_held = (state[e] == RELEASE) & ~done[e];
    assign release_stage = (stage_state[e] == DROP) & (state[e] == IDLE) & ~done[e];

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_state[e] <= EMPTY;
      end else begin
        case (stage_state[e])
          EMPTY: begin
            if (load_here[e]) begin
              stage_state[e] <= LOAD;
            end
          end
          LOAD: begin
            if (!ready[NEIGHBOUR]) begin
              stage_state[e] <= DROP;
            end else if (granted_now[e]) begin
              stage_state[e] <= READ;
            end
          end
          READ: begin
            if (!ready[NEIGHBOUR]) begin
              stage_state[e] <= DROP;
            end else if (request_now[e]) begin
              stage_state[e] <= EMPTY;
            end else begin
              stage_state[e] <= HELD;
            end
          end
          HELD: begin
            if (!ready[NEIGHBOUR]) begin
              stage_state[e] <= DROP;
            end else if (request_now[e]) begin
              stage_state[e] <= EMPTY;
            end
          end
          DROP: begin
            if (release_stage) begin
              stage_state[e] <= EMPTY;
            end
          end
          default: begin
            stage_state[e] <= EMPTY;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state[e] <= IDLE;
      end else begin
        case (state[e])
          IDLE: begin
            if (request_now[e]) begin
              state[e] <= OPEN;
            end
          end
          OPEN: begin
            if (!ready[NEIGHBOUR]) begin
              state[e] <= RELEASE;
            end else if (accept_now[e]) begin
              state[e] <= SEND;
            end
          end
          SEND: begin
            if (request_now[e]) begin
              state[e] <= OPEN;
            end else if (send_done[e]) begin
              state[e] <= done[e] ? RELEASE : IDLE;
            end
          end
          RELEASE: begin
            if (!done[e]) begin
              state[e] <= IDLE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        requested[e] <= 1'b0;
        done[e] <= 1'b0;
      end else begin
        requested[e] <= request_now[e];
        if (release_send || release_held || release_stage) begin
          done[e] <= 1'b1;
        end else if (entry_clear[e]) begin
          done[e] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (release_send || release_held || release_stage) begin
        done_hdr[e] <= release_stage ? stage_hdr[e] : hdr[e];
      end
    end

    // stage fields
    always_ff @(posedge clk) begin
      if (load_here[e]) begin
        stage_hdr[e] <= load_hdr;
        stage_class[e] <= load_class;
        stage_ro[e] <= load_ro;
        stage_dwords[e] <= load_dwords;
        first[e] <= record[7:0];
      end
      if (record_here[e]) begin
        stage_beats[e] <= load_beats;
        credits[e] <= load_credits;
      end
      if (second_here[e]) begin
        stage_second[e] <= second_cell;
      end
      if (third_here[e]) begin
        stage_third[e] <= third_cell;
      end
    end

    // entry fields, copied in the cycle after the request
    always_ff @(posedge clk) begin
      if (requested[e]) begin
        hdr[e] <= stage_hdr[e];
        class_code[e] <= stage_class[e];
        ro[e] <= stage_ro[e];
        dwords[e] <= stage_dwords[e];
        beats[e] <= stage_beats[e];
        second[e] <= stage_second[e];
        third[e] <= stage_third[e];
      end
    end

    // a new stage is younger than every occupied stage of its group
    always_ff @(posedge clk) begin
      for (int i = 0; i < P; i++) begin
        if (load_here[e]) begin
          loaded_before[e][i] <= (i != SLOT) && (stage_state[BASE+i] != EMPTY);
        end else if (load_here[BASE+i]) begin
          loaded_before[e][i] <= 1'b0;
        end
      end
    end

    // a new request is younger than every open entry of its group
    always_ff @(posedge clk) begin
      for (int i = 0; i < P; i++) begin
        if (requested[e]) begin
          older[e][i] <= (i != SLOT) && (state[BASE+i] == OPEN);
        end else if (requested[BASE+i]) begin
          older[e][i] <= 1'b0;
        end
      end
    end

    // may this entry pass each older one
    // ro lets only a posted request or a completion pass a posted request
    always_comb begin
      for (int i = 0; i < P; i++) begin
        case (class_code[BASE+i])
          2'd0: pass[i] = ro[e] & (class_code[e] != 2'd1);
          2'd1: pass[i] = 1'b1;
          default: pass[i] = class_code[e] != 2'd2;
        endcase
      end
    end

    always_comb begin
      passes_all = 1'b1;
      requested_first = 1'b1;
      other_free = 1'b0;
      for (int i = 0; i < P; i++) begin
        if (older[e][i] && unsent[BASE+i] && !pass[i]) begin
          passes_all = 1'b0;
        end
        if (loaded_before[e][i] && unrequested[BASE+i]) begin
          requested_first = 1'b0;
        end
        if (i != SLOT && not_open[BASE+i]) begin
          other_free = 1'b1;
        end
      end
    end

    // requests leave in load order within the group, and a non-posted request
    // leaves another tag of the group free
    assign request_candidate[e] = ((stage_state[e] == READ) | (stage_state[e] == HELD)) & ~third_wait[e]
                                & requested_first & entry_free[e] & ((stage_class[e] != 2'd1) | other_free)
                                & ready[NEIGHBOUR];

    always_ff @(posedge clk) begin
      if (rst) begin
        acceptable[e] <= 1'b0;
      end else begin
        acceptable[e] <= (state[e] == OPEN) & ~requested[e] & passes_all & ready[NEIGHBOUR] & ~accept_now[e];
      end
    end

    // A stage is not loaded behind a non-posted TLP that waits for its offer,
    // because posted TLPs and completions must be able to pass it.
    // The loader registers these, so they are given for the next cycle. A
    // stage that requests now is not empty in the next cycle either.
    assign class_next = requested[e] ? stage_class[e] : class_code[e];
    assign entry_class_next[2*e +: 2] = class_next;
    assign entry_empty_next[e] = (((stage_state[e] == EMPTY) & ~load_here[e]) | ((stage_state[e] == DROP) & release_stage))
                               & ~((state[e] == OPEN) & ready[NEIGHBOUR] & ~accept_now[e] & (class_next == 2'd1));

    assign entry_waiting[e] = ~not_open[e];
    assign entry_done[e] = done[e];
    assign entry_hdr[7*e +: 7] = done_hdr[e];
    assign entry_second[8*e +: 8] = second[e];
    assign entry_third[8*e +: 8] = third[e];
    assign entry_beats[4*e +: 4] = beats[e];
    assign entry_class[2*e +: 2] = class_code[e];
    assign entry_dwords[4*e +: 4] = dwords[e];
  end

  // read-ahead candidates, one per bank
  // A bank granted in the last cycle sits out one cycle, because its registered
  // candidate was chosen before that grant. A stage reads only once its entry is
  // past the offer, since the first beat register is shared and the sender takes
  // the entry's beat in the cycle after the accept.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_eligible
    assign eligible0[e] = (stage_state[e] == LOAD) & not_open[e] & ~first[e][7];
    assign eligible1[e] = (stage_state[e] == LOAD) & not_open[e] & first[e][7];
  end

  round_robin #(
    .WIDTH (ENTRIES)
  ) ahead_arbiter0 (
    .clk     (clk),
    .rst     (rst),
    .request (eligible0),
    .advance (ahead_go[0]),
    .grant   (choice0)
  );

  round_robin #(
    .WIDTH (ENTRIES)
  ) ahead_arbiter1 (
    .clk     (clk),
    .rst     (rst),
    .request (eligible1),
    .advance (ahead_go[1]),
    .grant   (choice1)
  );

  always_comb begin
    row0 = '0;
    row1 = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      row0 = row0 | ({7{choice0[e]}} & first[e][6:0]);
      row1 = row1 | ({7{choice1[e]}} & first[e][6:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= '0;
      granted_last <= '0;
    end else begin
      candidate_valid <= {|eligible1, |eligible0};
      granted_last <= ahead_go;
    end
    candidate0 <= choice0;
    candidate1 <= choice1;
    ahead_row0 <= row0;
    ahead_row1 <= row1;
  end

  assign ahead_valid = candidate_valid & ~granted_last;

  // first beats, written from the bank that was read the cycle before
  // Each 64-bit slice has its own copy of the capture enables, bank select and
  // clock gates, so their nets stay with the slice's macro and pins instead of
  // crossing the die.
  for (genvar s = 0; s < 9; s++) begin : g_slice
    logic [ENTRIES-1:0] capture;
    logic               capture_bank;

    // keep stops yosys from merging the copies back into one register
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        capture <= '0;
      end else begin
        capture <= granted_now;
      end
      capture_bank <= ahead_go[1];
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_beat
      logic        beat_clk;
      logic [63:0] beat;

      clock_gate gate (
        .clk_in      (clk),
        .enable      (capture[e]),
        .test_enable (scan_en),
        .clk_out     (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat <= capture_bank ? cell_rd_data1[64*s +: 64] : cell_rd_data0[64*s +: 64];
      end

      assign entry_beat[576*e+64*s +: 64] = beat;
    end
  end

  // requests, round-robin between groups
  logic [7:0] group_request;
  logic [7:0] group_grant;
  logic [19:0] request_word;

  for (genvar g = 0; g < 8; g++) begin : g_request
    assign group_request[g] = |request_candidate[g*P +: P];
  end

  round_robin #(
    .WIDTH (8)
  ) request_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (group_request),
    .advance (1'b1),
    .grant   (group_grant)
  );

  // Each group's request word is formed beside the arbiter, which then picks
  // one of eight.
  logic [19:0] group_word [8];

  for (genvar g = 0; g < 8; g++) begin : g_word
    always_comb begin
      group_word[g] = '0;
      for (int i = 0; i < P; i++) begin
        if (request_candidate[g*P+i]) begin
          group_word[g][0] = 1'b1;
          group_word[g][3:1] = (g / 2 < int'(own_slice)) ? 3'(g / 2) : 3'(g / 2 + 1);
          group_word[g][4] = 1'(g % 2);
          group_word[g][6:5] = stage_class[g*P+i];
          group_word[g][7] = stage_ro[g*P+i];
          group_word[g][9:8] = 2'(i);
          group_word[g][13:10] = stage_beats[g*P+i];
          group_word[g][19:14] = credits[g*P+i];
        end
      end
    end
  end

  always_comb begin
    request_word = '0;
    for (int g = 0; g < 8; g++) begin
      request_word = request_word | ({20{group_grant[g]}} & group_word[g]);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      request_now[e] = request_candidate[e] & group_grant[e/P];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_req_out <= '0;
    end else begin
      xbar_req_out <= request_word;
    end
  end

endmodule
