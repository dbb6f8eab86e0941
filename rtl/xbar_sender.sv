module xbar_sender #(
  parameter int PENDING_ENTRIES = 3,
  localparam int ENTRIES = 8 * PENDING_ENTRIES,
  localparam int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [2:0]             own_slice,
  input  logic [3:0]             ready,
  input  logic [15:0]            grant,

  input  logic [ENTRIES-1:0]     acceptable,
  input  logic [ENTRIES*576-1:0] entry_beat,
  input  logic [ENTRIES*8-1:0]   entry_second,
  input  logic [ENTRIES*8-1:0]   entry_third,
  input  logic [ENTRIES*4-1:0]   entry_beats,
  input  logic [ENTRIES*2-1:0]   entry_class,
  input  logic [ENTRIES*4-1:0]   entry_dwords,
  output logic [ENTRIES-1:0]     accept_now,
  output logic [ENTRIES-1:0]     send_done,

  input  logic [256*8-1:0]       next_cells,
  input  logic [1:0]             ahead_valid,
  input  logic [6:0]             ahead_row0,
  input  logic [6:0]             ahead_row1,
  output logic [1:0]             ahead_go,
  output logic [1:0]             cell_rd_en,
  output logic [6:0]             cell_rd_row0,
  output logic [6:0]             cell_rd_row1,
  input  logic [575:0]           cell_rd_data0,
  input  logic [575:0]           cell_rd_data1,

  output logic [607:0]           xbar_out_beat
);

  localparam int P = PENDING_ENTRIES;
  localparam int GROUP_ENTRIES = 2 * P;

  logic [2:0]   slice [4];

  // offers, pre-selected per neighbour from the grant register alone
  logic [3:0]   offer_ok;
  logic [3:0]   winner;
  logic [7:0]   offer_second [4];
  logic [7:0]   offer_third [4];
  logic [3:0]   offer_beats [4];
  logic [1:0]   offer_class [4];
  logic [3:0]   offer_dwords [4];
  logic [GROUP_ENTRIES-1:0] offer_select [4];

  logic         accept;
  logic [7:0]   accept_second;
  logic [7:0]   accept_third;
  logic [3:0]   accept_beats;
  logic [1:0]   accept_class;
  logic [3:0]   accept_dwords;
  logic         accept_vc;
  logic [1:0]   accept_tag;
  logic [1:0]   accept_neighbour;
  logic [ENTRY_BITS-1:0] accept_entry;

  // decision register
  logic         decided;
  logic         decided_read;
  logic         decided_single;
  logic [7:0]   decided_second;
  logic [7:0]   decided_third;
  logic [3:0]   decided_beats;
  logic [1:0]   decided_class;
  logic [3:0]   decided_dwords;
  logic         decided_vc;
  logic [1:0]   decided_tag;
  logic [1:0]   decided_neighbour;
  logic [ENTRY_BITS-1:0] decided_entry;

  // stream state
  logic         free;
  logic [3:0]   busy_count;
  logic [3:0]   reads_left;
  logic         data_due;
  logic         data_last;
  logic [1:0]   stream_neighbour;
  logic         stream_vc;
  logic [1:0]   stream_class;
  logic [1:0]   stream_tag;
  logic [3:0]   stream_dwords;
  logic [ENTRY_BITS-1:0] stream_entry;
  logic         stream_cut;
  logic         last_out;
  logic [ENTRY_BITS-1:0] last_entry;

  logic         next_read;
  logic [15:0]  next_low;
  logic [15:0]  next_high;
  logic [7:0]   cell_after;
  logic [7:0]   cell_next;
  logic [7:0]   read_cell;
  logic         stream_read;
  logic [7:0]   stream_cell;
  logic [1:0]   stream_bank;
  logic         granted_first;
  logic [607:576] beat_next;

  for (genvar k = 0; k < 4; k++) begin : g_neighbour
    logic       valid;
    logic       vc;
    logic [1:0] tag;

    assign valid = grant[4*k];
    assign vc = grant[4*k+1];
    assign tag = grant[4*k+2 +: 2];
    assign slice[k] = (3'(k) < own_slice) ? 3'(k) : 3'(k + 1);

    for (genvar i = 0; i < GROUP_ENTRIES; i++) begin : g_select
      assign offer_select[k][i] = (vc == 1'(i / P)) & (tag == 2'(i % P));
    end

    assign offer_ok[k] = valid & ready[k] & free & |(offer_select[k] & acceptable[GROUP_ENTRIES*k +: GROUP_ENTRIES]);

    always_comb begin
      offer_second[k] = '0;
      offer_third[k] = '0;
      offer_beats[k] = '0;
      offer_class[k] = '0;
      offer_dwords[k] = '0;
      for (int i = 0; i < GROUP_ENTRIES; i++) begin
        offer_second[k] = offer_second[k] | ({8{offer_select[k][i]}} & entry_second[8*(GROUP_ENTRIES*k+i) +: 8]);
        offer_third[k] = offer_third[k] | ({8{offer_select[k][i]}} & entry_third[8*(GROUP_ENTRIES*k+i) +: 8]);
        offer_beats[k] = offer_beats[k] | ({4{offer_select[k][i]}} & entry_beats[4*(GROUP_ENTRIES*k+i) +: 4]);
        offer_class[k] = offer_class[k] | ({2{offer_select[k][i]}} & entry_class[2*(GROUP_ENTRIES*k+i) +: 2]);
        offer_dwords[k] = offer_dwords[k] | ({4{offer_select[k][i]}} & entry_dwords[4*(GROUP_ENTRIES*k+i) +: 4]);
      end
    end

    for (genvar i = 0; i < GROUP_ENTRIES; i++) begin : g_accept
      assign accept_now[GROUP_ENTRIES*k+i] = winner[k] & offer_select[k][i];
    end
  end

  // one offer per cycle, round-robin between neighbours
  round_robin #(
    .WIDTH (4)
  ) offer_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (offer_ok),
    .advance (1'b1),
    .grant   (winner)
  );

  always_comb begin
    accept_second = '0;
    accept_third = '0;
    accept_beats = '0;
    accept_class = '0;
    accept_dwords = '0;
    accept_vc = 1'b0;
    accept_tag = '0;
    accept_neighbour = '0;
    for (int k = 0; k < 4; k++) begin
      accept_second = accept_second | ({8{winner[k]}} & offer_second[k]);
      accept_third = accept_third | ({8{winner[k]}} & offer_third[k]);
      accept_beats = accept_beats | ({4{winner[k]}} & offer_beats[k]);
      accept_class = accept_class | ({2{winner[k]}} & offer_class[k]);
      accept_dwords = accept_dwords | ({4{winner[k]}} & offer_dwords[k]);
      accept_vc = accept_vc | (winner[k] & grant[4*k+1]);
      accept_tag = accept_tag | ({2{winner[k]}} & grant[4*k+2 +: 2]);
      accept_neighbour = accept_neighbour | ({2{winner[k]}} & 2'(k));
    end
  end

  assign accept = |winner;
  assign accept_entry = ENTRY_BITS'(accept_neighbour * GROUP_ENTRIES) + ENTRY_BITS'(accept_vc * P) + ENTRY_BITS'(accept_tag);

  // decision register
  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b0;
      decided_read <= 1'b0;
    end else begin
      decided <= accept;
      decided_read <= accept & |accept_beats[3:1];
    end
    decided_single <= accept_beats == 4'd1;
    decided_second <= accept_second;
    decided_third <= accept_third;
    decided_beats <= accept_beats;
    decided_class <= accept_class;
    decided_dwords <= accept_dwords;
    decided_vc <= accept_vc;
    decided_tag <= accept_tag;
    decided_neighbour <= accept_neighbour;
    decided_entry <= accept_entry;
  end

  // cell reads
  // The stream reads the second cell in the cycle after the decision and one cell
  // per cycle after that. It has priority on its bank, and a read-ahead may take the
  // other bank.
  assign stream_read = decided_read | next_read;
  assign stream_cell = decided_read ? decided_second : read_cell;
  assign stream_bank = {stream_read & stream_cell[7], stream_read & ~stream_cell[7]};

  assign ahead_go[0] = ahead_valid[0] & ~stream_bank[0] & (~ahead_valid[1] | stream_bank[1] | ~granted_first);
  assign ahead_go[1] = ahead_valid[1] & ~stream_bank[1] & ~ahead_go[0];
  assign cell_rd_en = stream_bank | ahead_go;
  assign cell_rd_row0 = stream_bank[0] ? stream_cell[6:0] : ahead_row0;
  assign cell_rd_row1 = stream_bank[1] ? stream_cell[6:0] : ahead_row1;

  // alternate the banks when both read-ahead candidates are free
  always_ff @(posedge clk) begin
    if (rst) begin
      granted_first <= 1'b0;
    end else if (|ahead_go) begin
      granted_first <= ahead_go[0];
    end
  end

  // one tlp at a time, decisions spaced by its beats
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 1'b1;
      busy_count <= '0;
    end else if (accept) begin
      free <= accept_beats == 4'd1;
      busy_count <= accept_beats - 4'd1;
    end else begin
      free <= (busy_count <= 4'd1);
      if (busy_count != 4'd0) begin
        busy_count <= busy_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_left <= '0;
      next_read <= 1'b0;
      data_due <= 1'b0;
      stream_cut <= 1'b0;
      last_out <= 1'b0;
    end else begin
      if (decided) begin
        reads_left <= decided_read ? decided_beats - 4'd2 : 4'd0;
        next_read <= decided_read & (decided_beats > 4'd2);
        stream_cut <= ~ready[decided_neighbour];
      end else begin
        if (next_read) begin
          reads_left <= reads_left - 4'd1;
          next_read <= reads_left != 4'd1;
        end
        stream_cut <= stream_cut | ~ready[stream_neighbour];
      end
      data_due <= stream_read;
      last_out <= (decided & decided_single) | (data_due & data_last);
    end
    data_last <= decided_read ? decided_beats == 4'd2 : reads_left == 4'd1;
    if (decided) begin
      stream_neighbour <= decided_neighbour;
      stream_vc <= decided_vc;
      stream_class <= decided_class;
      stream_tag <= decided_tag;
      stream_dwords <= decided_dwords;
      stream_entry <= decided_entry;
      last_entry <= decided_entry;
    end else begin
      last_entry <= stream_entry;
    end
  end

  // The cell after the one being read is looked up a cycle ahead, so a read address
  // is always a register. The lookup is selected by that cell number held as two
  // one-hot halves, because the binary number would need a buffer tree to every
  // multiplexer input of the table inside this one-cycle loop.
  next_cell_select read_lookup (
    .low        (next_low),
    .high       (next_high),
    .next_cells (next_cells),
    .next_cell  (cell_after)
  );

  assign cell_next = decided ? decided_third : cell_after;

  always_ff @(posedge clk) begin
    if (decided || next_read) begin
      next_low <= 16'd1 << cell_next[3:0];
      next_high <= 16'd1 << cell_next[7:4];
      read_cell <= cell_next;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_done
    assign send_done[e] = last_out & (last_entry == ENTRY_BITS'(e));
  end

  // beat register behind the pins
  // A decision and a due cell never meet in one cycle, so the data bits are a plain
  // and-or of the first beats and the two banks. Each 64-bit slice has its own copy
  // of the selects to keep their nets local to the slice's pins and macros. The data
  // bits have no reset and load 0 from the second cycle of a reset, once the selects
  // are clear.
  for (genvar s = 0; s < 9; s++) begin : g_slice
    logic [ENTRIES-1:0] first_select;
    logic [1:0]         bank_select;
    logic [63:0]        data_next;

    // keep stops yosys from merging the copies back into one register
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        first_select <= '0;
        bank_select <= '0;
      end else begin
        first_select <= accept_now;
        bank_select <= stream_bank;
      end
    end

    always_comb begin
      data_next = ({64{bank_select[0]}} & cell_rd_data0[64*s +: 64])
                | ({64{bank_select[1]}} & cell_rd_data1[64*s +: 64]);
      for (int e = 0; e < ENTRIES; e++) begin
        data_next = data_next | ({64{first_select[e]}} & entry_beat[576*e+64*s +: 64]);
      end
    end

    always_ff @(posedge clk) begin
      xbar_out_beat[64*s +: 64] <= data_next;
    end
  end

  always_comb begin
    beat_next = '0;
    if (decided) begin
      beat_next[576] = ready[decided_neighbour];
      beat_next[577] = 1'b1;
      beat_next[578] = decided_single;
      beat_next[579] = decided_vc;
      beat_next[581:580] = decided_class;
      beat_next[585:582] = decided_single ? decided_dwords : 4'd0;
      beat_next[588:586] = own_slice;
      beat_next[591:589] = slice[decided_neighbour];
      beat_next[593:592] = decided_tag;
    end else if (data_due) begin
      beat_next[576] = ~stream_cut & ready[stream_neighbour];
      beat_next[578] = data_last;
      beat_next[579] = stream_vc;
      beat_next[581:580] = stream_class;
      beat_next[585:582] = data_last ? stream_dwords : 4'd0;
      beat_next[588:586] = own_slice;
      beat_next[591:589] = slice[stream_neighbour];
      beat_next[593:592] = stream_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_out_beat[607:576] <= '0;
    end else begin
      xbar_out_beat[607:576] <= beat_next;
    end
  end

endmodule
