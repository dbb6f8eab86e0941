module release_walker #(
  parameter int PENDING_ENTRIES = 3,
  localparam int ENTRIES = 8 * PENDING_ENTRIES
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 joint_rst,

  input  logic                 hold_valid,
  input  logic [6:0]           hold_hdr,
  input  logic                 discard_valid,
  input  logic [6:0]           discard_hdr,
  output logic [2:0]           discard_room,
  input  logic [ENTRIES-1:0]   entry_done,
  input  logic [ENTRIES*7-1:0] entry_hdr,
  output logic [ENTRIES-1:0]   entry_clear,
  input  logic                 drain_valid,
  input  logic [6:0]           drain_hdr,
  output logic                 drain_take,

  input  logic [128*23-1:0]    release_records,
  input  logic [256*8-1:0]     next_cells,
  output logic [1:0]           free_cell_push,
  output logic [6:0]           free_cell_row0,
  output logic [6:0]           free_cell_row1,
  output logic                 free_hdr_push,
  output logic [6:0]           free_hdr,
  output logic                 free_credit_valid,
  output logic                 free_credit_vc,
  output logic [1:0]           free_credit_class,
  output logic [5:0]           free_credit_data,
  output logic                 scrubbing
);

  logic [22:0]  records [128];
  logic [127:0] held;
  logic         run;

  // the walker stages survive a core reset and stand still during it
  logic         pick_valid;
  logic [6:0]   pick_hdr;
  logic         record_valid;
  logic [6:0]   record_hdr;
  logic [22:0]  record;
  logic         walk_valid;
  logic         walk_bank;
  logic [15:0]  walk_low;
  logic [15:0]  walk_high;
  logic [3:0]   walk_left;
  logic [7:0]   walk_after;
  logic [7:0]   walk_next;
  logic         walk_step;

  logic         walk_room;
  logic         record_go;
  logic         record_room;
  logic         pick_go;
  logic         pick_room;

  logic [6:0]   fifo [4];
  logic [1:0]   fifo_write;
  logic [1:0]   fifo_read;
  logic [2:0]   fifo_count;

  logic [2:0]   source_request;
  logic [2:0]   source_grant;
  logic [ENTRIES-1:0] entry_choice;
  logic [6:0]   entry_pick;
  logic         take;
  logic [6:0]   take_hdr;

  logic [6:0]   scan;
  logic         scan_done;
  logic         scan_take;
  logic [6:0]   pick_hdr_next;

  for (genvar h = 0; h < 128; h++) begin : g_record
    assign records[h] = release_records[23*h +: 23];
  end

  assign run = ~rst;

  // stage handshakes
  assign walk_room = ~walk_valid | (walk_left == 4'd1);
  assign record_go = run & record_valid & walk_room;
  assign record_room = ~record_valid | record_go;
  assign pick_go = run & pick_valid & record_room;
  assign pick_room = ~pick_valid | pick_go;

  // discard fifo from the header check
  assign discard_room = 3'd4 - fifo_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (discard_valid) begin
        fifo[fifo_write] <= discard_hdr;
        fifo_write <= fifo_write + 2'd1;
      end
      if (take && source_grant[0]) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(discard_valid) - 3'(take & source_grant[0]);
    end
  end

  // job sources, the scrub alone while it runs
  assign source_request = {drain_valid, |entry_done, fifo_count != 3'd0} & {3{~scrubbing}};
  assign take = run & pick_room & |source_request;

  round_robin #(
    .WIDTH (3)
  ) source_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (source_request),
    .advance (take),
    .grant   (source_grant)
  );

  round_robin #(
    .WIDTH (ENTRIES)
  ) entry_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (entry_done),
    .advance (take & source_grant[1]),
    .grant   (entry_choice)
  );

  always_comb begin
    entry_pick = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_pick = entry_pick | ({7{entry_choice[e]}} & entry_hdr[7*e +: 7]);
    end
  end

  assign entry_clear = entry_choice & {ENTRIES{take & source_grant[1]}};
  assign drain_take = take & source_grant[2];
  assign take_hdr = ({7{source_grant[0]}} & fifo[fifo_read])
                  | ({7{source_grant[1]}} & entry_pick)
                  | ({7{source_grant[2]}} & drain_hdr);

  // scrub after a core reset
  assign scan_take = scrubbing & run & ~scan_done & held[scan] & pick_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrubbing <= 1'b1;
      scan <= '0;
      scan_done <= 1'b0;
    end else if (scrubbing) begin
      if (!scan_done && (!held[scan] || pick_room)) begin
        scan <= scan + 7'd1;
        scan_done <= scan == 7'd127;
      end
      if (scan_done && !pick_valid && !record_valid && !walk_valid) begin
        scrubbing <= 1'b0;
      end
    end
  end

  assign pick_hdr_next = scan_take ? scan : take_hdr;

  // headers held by the core, cleared only when the walker takes them
  always_ff @(posedge clk) begin
    if (joint_rst) begin
      held <= '0;
    end else begin
      for (int h = 0; h < 128; h++) begin
        if (hold_valid && hold_hdr == 7'(h)) begin
          held[h] <= 1'b1;
        end else if ((take || scan_take) && pick_hdr_next == 7'(h)) begin
          held[h] <= 1'b0;
        end
      end
    end
  end

  // next cell of the walk
  // The table is selected by the cell number held as two one-hot halves, not as
  // a binary number, because the lookup closes a one-cycle loop and each low bit
  // of a binary number would fan out to about a thousand multiplexer inputs.
  next_cell_select walk_lookup (
    .low        (walk_low),
    .high       (walk_high),
    .next_cells (next_cells),
    .next_cell  (walk_after)
  );

  assign walk_next = record_go ? record[7:0] : walk_after;
  assign walk_step = record_go | (run & walk_valid);

  always_ff @(posedge clk) begin
    if (joint_rst) begin
      pick_valid <= 1'b0;
      record_valid <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      if (take || scan_take) begin
        pick_valid <= 1'b1;
        pick_hdr <= pick_hdr_next;
      end else if (pick_go) begin
        pick_valid <= 1'b0;
      end
      if (pick_go) begin
        record_valid <= 1'b1;
        record_hdr <= pick_hdr;
        record <= records[pick_hdr];
      end else if (record_go) begin
        record_valid <= 1'b0;
      end
      if (record_go) begin
        walk_valid <= record[11:8] != 4'd0;
        walk_left <= record[11:8];
      end else if (run && walk_valid) begin
        walk_valid <= walk_left != 4'd1;
        walk_left <= walk_left - 4'd1;
      end
      if (walk_step) begin
        walk_bank <= walk_next[7];
        walk_low <= 16'd1 << walk_next[3:0];
        walk_high <= 16'd1 << walk_next[7:4];
      end
    end
  end

  // returns to the buffer manager
  // Each free list takes the row from a register of its own, because a list
  // writes it to all 128 of its rows. keep stops yosys from merging the two.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!joint_rst && walk_step) begin
      free_cell_row0 <= walk_next[6:0];
      free_cell_row1 <= walk_next[6:0];
    end
  end

  assign free_cell_push = {2{run & walk_valid}} & {walk_bank, ~walk_bank};
  assign free_hdr_push = record_go;
  assign free_hdr = record_hdr;
  assign free_credit_valid = record_go & (record[22:21] != 2'd2);
  assign free_credit_vc = record[18];
  assign free_credit_class = record[20:19];
  assign free_credit_data = record[17:12];

endmodule
