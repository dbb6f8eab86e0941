module queue_manager #(
  parameter int PENDING_ENTRIES = 3
) (
  input  logic              core_clk_gated,
  // one registered copy of the core reset for the manager's own registers
  // and one for each of its five units, all at the same depth
  input  logic [5:0]        core_reset,
  input  logic              core_joint_reset,
  input  logic              scan_en,

  input  logic              core_reg_req,
  input  logic              core_reg_write,
  input  logic [9:0]        core_reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       core_reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       reg_rdata,
  output logic              reg_ok,
  output logic [2:0]        own_slice,

  input  logic              tlp_valid,
  input  logic [6:0]        tlp_hdr,
  output logic              tlp_pop,
  input  logic [128*23-1:0] release_records,
  input  logic [256*8-1:0]  next_cells,
  output logic [1:0]        free_cell_push,
  output logic [6:0]        free_cell_row0,
  output logic [6:0]        free_cell_row1,
  output logic              free_hdr_push,
  output logic [6:0]        free_hdr,
  output logic              free_credit_valid,
  output logic              free_credit_vc,
  output logic [1:0]        free_credit_class,
  output logic [5:0]        free_credit_data,

  output logic [1:0]        cell_rd_en,
  output logic [6:0]        cell_rd_row0,
  output logic [6:0]        cell_rd_row1,
  input  logic [575:0]      cell_rd_data0,
  input  logic [575:0]      cell_rd_data1,
  output logic              hdr_rd_en,
  output logic [6:0]        hdr_rd_addr,
  input  logic [191:0]      hdr_rd_data,

  output logic [607:0]      xbar_out_beat,
  output logic [19:0]       xbar_req_out,
  output logic              xbar_ready_out,
  input  logic [3:0]        xbar_gnt_in0,
  input  logic [3:0]        xbar_gnt_in1,
  input  logic [3:0]        xbar_gnt_in2,
  input  logic [3:0]        xbar_gnt_in3,
  input  logic              xbar_ready_in0,
  input  logic              xbar_ready_in1,
  input  logic              xbar_ready_in2,
  input  logic              xbar_ready_in3
);

  localparam int ENTRIES = 8 * PENDING_ENTRIES;
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  localparam logic [9:0] CORE_CTRL = 10'h040;
  localparam logic [9:0] HDR_ERRORS = 10'h04A;

  logic clk;
  logic rst;

  assign clk = core_clk_gated;
  assign rst = core_reset[0];

  // neighbour inputs behind the pins
  // one copy of the ready inputs per unit, to keep each copy's load local
  logic [15:0] grant;
  logic [3:0]  ready_in;
  logic [3:0]  check_ready;
  logic [3:0]  queues_ready;
  logic [3:0]  entries_ready;
  logic [3:0]  sender_ready;

  assign ready_in = {xbar_ready_in3, xbar_ready_in2, xbar_ready_in1, xbar_ready_in0};

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      check_ready <= '0;
      queues_ready <= '0;
      entries_ready <= '0;
      sender_ready <= '0;
    end else begin
      grant <= {xbar_gnt_in3, xbar_gnt_in2, xbar_gnt_in1, xbar_gnt_in0};
      check_ready <= ready_in;
      queues_ready <= ready_in;
      entries_ready <= ready_in;
      sender_ready <= ready_in;
    end
  end

  // core registers
  logic        access;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic        corrected;
  logic        uncorrectable;
  logic        clear_errors;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      reg_ok <= 1'b0;
      reg_rdata <= '0;
    end else begin
      access <= core_reg_req;
      reg_ok <= access & ((core_reg_addr == CORE_CTRL) | (core_reg_addr == HDR_ERRORS));
      reg_rdata <= '0;
      if (access && !core_reg_write && core_reg_addr == CORE_CTRL) begin
        reg_rdata <= {29'd0, own_slice};
      end
      if (access && !core_reg_write && core_reg_addr == HDR_ERRORS) begin
        reg_rdata <= {uncorrectable_count, corrected_count};
      end
    end
  end

  // the slice number is configuration, so a core reset alone keeps it
  always_ff @(posedge clk) begin
    if (core_joint_reset) begin
      own_slice <= '0;
    end else if (!rst && access && core_reg_write && core_reg_addr == CORE_CTRL) begin
      own_slice <= core_reg_wdata[2:0];
    end
  end

  assign clear_errors = access & core_reg_write & (core_reg_addr == HDR_ERRORS);

  always_ff @(posedge clk) begin
    if (rst || clear_errors) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (corrected && corrected_count != 16'hffff) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (uncorrectable && uncorrectable_count != 16'hffff) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end
    end
  end

  // release record fields used before a TLP is released
  logic [255:0]        release_kinds;
  logic [128*18-1:0]   release_fields;

  for (genvar h = 0; h < 128; h++) begin : g_record
    assign release_kinds[2*h +: 2] = release_records[23*h+21 +: 2];
    assign release_fields[18*h +: 18] = release_records[23*h +: 18];
  end

  // handover and header check
  logic        scrubbing;
  logic [2:0]  discard_room;
  logic        enqueue_valid;
  logic [6:0]  enqueue_hdr;
  logic [4:0]  enqueue_queue;
  logic [2:0]  enqueue_group;
  logic        enqueue_ro;
  logic [3:0]  enqueue_dwords;
  logic        discard_valid;
  logic [6:0]  discard_hdr;

  header_check header_check (
    .clk             (clk),
    .rst             (core_reset[1]),
    .enable          (~scrubbing),
    .own_slice       (own_slice),
    .ready           (check_ready),
    .tlp_valid       (tlp_valid),
    .tlp_hdr         (tlp_hdr),
    .tlp_pop         (tlp_pop),
    .hdr_rd_en       (hdr_rd_en),
    .hdr_rd_addr     (hdr_rd_addr),
    .hdr_rd_data     (hdr_rd_data),
    .release_kinds   (release_kinds),
    .discard_room    (discard_room),
    .enqueue_valid   (enqueue_valid),
    .enqueue_hdr     (enqueue_hdr),
    .enqueue_queue   (enqueue_queue),
    .enqueue_group   (enqueue_group),
    .enqueue_ro      (enqueue_ro),
    .enqueue_dwords  (enqueue_dwords),
    .discard_valid   (discard_valid),
    .discard_hdr     (discard_hdr),
    .corrected       (corrected),
    .uncorrectable   (uncorrectable)
  );

  // queues and loader
  logic [ENTRIES-1:0]    entry_waiting;
  logic [ENTRIES-1:0]    entry_empty_next;
  logic [ENTRIES*2-1:0]  entry_class_next;
  logic [ENTRIES*2-1:0]  entry_class;
  logic                  load_valid;
  logic [ENTRY_BITS-1:0] load_entry;
  logic [6:0]            load_hdr;
  logic [1:0]            load_class;
  logic                  load_ro;
  logic [3:0]            load_dwords;
  logic                  drain_valid;
  logic [6:0]            drain_hdr;
  logic                  drain_take;

  tlp_queues #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) tlp_queues (
    .clk            (clk),
    .rst            (core_reset[2]),
    .scan_en        (scan_en),
    .ready          (queues_ready),
    .enqueue_valid  (enqueue_valid),
    .enqueue_hdr    (enqueue_hdr),
    .enqueue_queue  (enqueue_queue),
    .enqueue_group  (enqueue_group),
    .enqueue_ro     (enqueue_ro),
    .enqueue_dwords (enqueue_dwords),
    .entry_waiting    (entry_waiting),
    .entry_empty_next (entry_empty_next),
    .entry_class_next (entry_class_next),
    .load_valid     (load_valid),
    .load_entry     (load_entry),
    .load_hdr       (load_hdr),
    .load_class     (load_class),
    .load_ro        (load_ro),
    .load_dwords    (load_dwords),
    .drain_valid    (drain_valid),
    .drain_hdr      (drain_hdr),
    .drain_take     (drain_take)
  );

  // ingress entries
  logic [1:0]               ahead_valid;
  logic [6:0]               ahead_row0;
  logic [6:0]               ahead_row1;
  logic [1:0]               ahead_go;
  logic [ENTRIES-1:0]       acceptable;
  logic [ENTRIES-1:0]       accept_now;
  logic [ENTRIES-1:0]       send_done;
  logic [ENTRIES*576-1:0]   entry_beat;
  logic [ENTRIES*8-1:0]     entry_second;
  logic [ENTRIES*8-1:0]     entry_third;
  logic [ENTRIES*4-1:0]     entry_beats;
  logic [ENTRIES*4-1:0]     entry_dwords;
  logic [ENTRIES-1:0]       entry_done;
  logic [ENTRIES*7-1:0]     entry_hdr;
  logic [ENTRIES-1:0]       entry_clear;

  ingress_entries #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) ingress_entries (
    .clk             (clk),
    .rst             (core_reset[3]),
    .scan_en         (scan_en),
    .ready           (entries_ready),
    .own_slice       (own_slice),
    .load_valid      (load_valid),
    .load_entry      (load_entry),
    .load_hdr        (load_hdr),
    .load_class      (load_class),
    .load_ro         (load_ro),
    .load_dwords     (load_dwords),
    .release_fields  (release_fields),
    .next_cells      (next_cells),
    .entry_waiting   (entry_waiting),
    .entry_empty_next (entry_empty_next),
    .entry_class_next (entry_class_next),
    .ahead_valid     (ahead_valid),
    .ahead_row0      (ahead_row0),
    .ahead_row1      (ahead_row1),
    .ahead_go        (ahead_go),
    .cell_rd_data0   (cell_rd_data0),
    .cell_rd_data1   (cell_rd_data1),
    .xbar_req_out    (xbar_req_out),
    .acceptable      (acceptable),
    .accept_now      (accept_now),
    .send_done       (send_done),
    .entry_beat      (entry_beat),
    .entry_second    (entry_second),
    .entry_third     (entry_third),
    .entry_beats     (entry_beats),
    .entry_class     (entry_class),
    .entry_dwords    (entry_dwords),
    .entry_done      (entry_done),
    .entry_hdr       (entry_hdr),
    .entry_clear     (entry_clear)
  );

  // offers and streaming
  xbar_sender #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) xbar_sender (
    .clk           (clk),
    .rst           (core_reset[4]),
    .own_slice     (own_slice),
    .ready         (sender_ready),
    .grant         (grant),
    .acceptable    (acceptable),
    .entry_beat    (entry_beat),
    .entry_second  (entry_second),
    .entry_third   (entry_third),
    .entry_beats   (entry_beats),
    .entry_class   (entry_class),
    .entry_dwords  (entry_dwords),
    .accept_now    (accept_now),
    .send_done     (send_done),
    .next_cells    (next_cells),
    .ahead_valid   (ahead_valid),
    .ahead_row0    (ahead_row0),
    .ahead_row1    (ahead_row1),
    .ahead_go      (ahead_go),
    .cell_rd_en    (cell_rd_en),
    .cell_rd_row0  (cell_rd_row0),
    .cell_rd_row1  (cell_rd_row1),
    .cell_rd_data0 (cell_rd_data0),
    .cell_rd_data1 (cell_rd_data1),
    .xbar_out_beat (xbar_out_beat)
  );

  // releases and the scrub
  release_walker #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) release_walker (
    .clk               (clk),
    .rst               (core_reset[5]),
    .joint_rst         (core_joint_reset),
    .hold_valid        (tlp_pop),
    .hold_hdr          (tlp_hdr),
    .discard_valid     (discard_valid),
    .discard_hdr       (discard_hdr),
    .discard_room      (discard_room),
    .entry_done        (entry_done),
    .entry_hdr         (entry_hdr),
    .entry_clear       (entry_clear),
    .drain_valid       (drain_valid),
    .drain_hdr         (drain_hdr),
    .drain_take        (drain_take),
    .release_records   (release_records),
    .next_cells        (next_cells),
    .free_cell_push    (free_cell_push),
    .free_cell_row0    (free_cell_row0),
    .free_cell_row1    (free_cell_row1),
    .free_hdr_push     (free_hdr_push),
    .free_hdr          (free_hdr),
    .free_credit_valid (free_credit_valid),
    .free_credit_vc    (free_credit_vc),
    .free_credit_class (free_credit_class),
    .free_credit_data  (free_credit_data),
    .scrubbing         (scrubbing)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_ready_out <= 1'b0;
    end else begin
      xbar_ready_out <= ~scrubbing;
    end
  end

endmodule
