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
  output logic [ENTRIES-1:0]    entry_empty,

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

  localparam logic [2:0] EMPTY = 3'd0;
  localparam logic [2:0] LOAD  = 3'd1;
  localparam logic [2:0] READ  = 3'd2;
  localparam logic [2:0] HELD  = 3'd3;
  localparam logic [2:0] OPEN  = 3'd4;
  localparam logic [2:0] SEND  = 3'd5;
  localparam logic [2:0] DONE  = 3'd6;

  logic [2:0]   state [ENTRIES];
  logic [6:0]   hdr [ENTRIES];
  logic [1:0]   class_code [ENTRIES];
  logic         ro [ENTRIES];
  logic [3:0]   dwords [ENTRIES];
  logic [3:0]   beats [ENTRIES];
  logic [5:0]   credits [ENTRIES];
  logic [7:0]   first [ENTRIES];
  logic [7:0]   second [ENTRIES];
  logic [7:0]   third [ENTRIES];
  logic [P-1:0] older [ENTRIES];

  logic [ENTRIES-1:0] load_here;
  logic [ENTRIES-1:0] record_here;
  logic [ENTRIES-1:0] second_here;
  logic [ENTRIES-1:0] third_here;
  logic [ENTRIES-1:0] unsent;
  logic [ENTRIES-1:0] unrequested;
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
  // The beats and credits are registered and reach the entry a cycle after the
  // load, because the select of one record in 128 and the spread to every entry
  // do not fit one cycle together. Nothing reads them before the entry is held,
  // two cycles later at the earliest. The first cell is written at once for the
  // read-ahead.
  assign record = records[load_hdr];

  always_ff @(posedge clk) begin
    load_beats <= record[11:8];
    load_credits <= record[17:12];
  end

  // second and third cells
  // Each lookup of the 256-entry next-cell table takes two cycles: the low four
  // bits pick a cell in each group of sixteen, the high four bits pick the group.
  // The second cell is written two cycles after the load and the third four
  // cycles after it, both ahead of the entry's first offer.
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

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int GROUP = e / P;
    localparam int BASE = GROUP * P;
    localparam int SLOT = e % P;
    localparam int NEIGHBOUR = GROUP / 2;

    logic             passes_all;
    logic             requested_first;
    logic [P-1:0]     pass;

    assign load_here[e] = load_valid & (load_entry == ENTRY_BITS'(e));
    assign record_here[e] = lookup_valid & (lookup_entry == ENTRY_BITS'(e));
    assign second_here[e] = second_valid & (second_entry == ENTRY_BITS'(e));
    assign third_here[e] = third_valid & (third_entry == ENTRY_BITS'(e));
    assign unsent[e] = (state[e] == LOAD) | (state[e] == READ) | (state[e] == HELD) | (state[e] == OPEN);
    assign unrequested[e] = (state[e] == LOAD) | (state[e] == READ) | (state[e] == HELD);
    assign granted_now[e] = (ahead_go[0] & candidate0[e]) | (ahead_go[1] & candidate1[e]);

    always_ff @(posedge clk) begin
      if (rst) begin
        state[e] <= EMPTY;
      end else begin
        case (state[e])
          EMPTY: begin
            if (load_here[e]) begin
              state[e] <= LOAD;
            end
          end
          LOAD: begin
            if (!ready[NEIGHBOUR]) begin
              state[e] <= DONE;
            end else if (granted_now[e]) begin
              state[e] <= READ;
            end
          end
          READ: begin
            if (!ready[NEIGHBOUR]) begin
              state[e] <= DONE;
            end else begin
              state[e] <= HELD;
            end
          end
          HELD: begin
            if (!ready[NEIGHBOUR]) begin
              state[e] <= DONE;
            end else if (request_now[e]) begin
              state[e] <= OPEN;
            end
          end
          OPEN: begin
            if (!ready[NEIGHBOUR]) begin
              state[e] <= DONE;
            end else if (accept_now[e]) begin
              state[e] <= SEND;
            end
          end
          SEND: begin
            if (send_done[e]) begin
              state[e] <= DONE;
            end
          end
          DONE: begin
            if (entry_clear[e]) begin
              state[e] <= EMPTY;
            end
          end
          default: begin
            state[e] <= EMPTY;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (load_here[e]) begin
        hdr[e] <= load_hdr;
        class_code[e] <= load_class;
        ro[e] <= load_ro;
        dwords[e] <= load_dwords;
        first[e] <= record[7:0];
      end
      if (record_here[e]) begin
        beats[e] <= load_beats;
        credits[e] <= load_credits;
      end
      if (second_here[e]) begin
        second[e] <= second_cell;
      end
      if (third_here[e]) begin
        third[e] <= third_cell;
      end
    end

    // a new entry is younger than every occupied entry of its group
    always_ff @(posedge clk) begin
      for (int i = 0; i < P; i++) begin
        if (load_here[e]) begin
          older[e][i] <= (i != SLOT) && (state[BASE+i] != EMPTY);
        end else if (load_here[BASE+i]) begin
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
      for (int i = 0; i < P; i++) begin
        if (older[e][i] && unsent[BASE+i] && !pass[i]) begin
          passes_all = 1'b0;
        end
        if (older[e][i] && unrequested[BASE+i]) begin
          requested_first = 1'b0;
        end
      end
    end

    // requests leave in age order within the group
    assign request_candidate[e] = (state[e] == HELD) & requested_first & ready[NEIGHBOUR];

    always_ff @(posedge clk) begin
      if (rst) begin
        acceptable[e] <= 1'b0;
      end else begin
        acceptable[e] <= (state[e] == OPEN) & passes_all & ready[NEIGHBOUR] & ~accept_now[e];
      end
    end

    assign entry_empty[e] = state[e] == EMPTY;
    assign entry_done[e] = state[e] == DONE;
    assign entry_hdr[7*e +: 7] = hdr[e];
    assign entry_second[8*e +: 8] = second[e];
    assign entry_third[8*e +: 8] = third[e];
    assign entry_beats[4*e +: 4] = beats[e];
    assign entry_class[2*e +: 2] = class_code[e];
    assign entry_dwords[4*e +: 4] = dwords[e];
  end

  // read-ahead candidates, one per bank
  // A bank granted in the last cycle sits out one cycle, because its registered
  // candidate was chosen before that grant.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_eligible
    assign eligible0[e] = (state[e] == LOAD) & ~first[e][7];
    assign eligible1[e] = (state[e] == LOAD) & first[e][7];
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

  always_comb begin
    request_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      request_now[e] = request_candidate[e] & group_grant[e/P];
      if (request_now[e]) begin
        request_word[0] = 1'b1;
        request_word[3:1] = ((e / P) / 2 < int'(own_slice)) ? 3'((e / P) / 2) : 3'((e / P) / 2 + 1);
        request_word[4] = 1'((e / P) % 2);
        request_word[6:5] = class_code[e];
        request_word[7] = ro[e];
        request_word[9:8] = 2'(e % P);
        request_word[13:10] = beats[e];
        request_word[19:14] = credits[e];
      end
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
