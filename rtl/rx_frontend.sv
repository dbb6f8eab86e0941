module rx_frontend (
  input  logic         link_clk_gated,
  input  logic         link_reset,
  input  logic         link_joint_reset,
  input  logic         scan_en,

  // receive pins
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [511:0] rx_data,

  // register bus
  input  logic         link_reg_req,
  input  logic         link_reg_write,
  input  logic [9:0]   link_reg_addr,
  input  logic [31:0]  link_reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ok,

  // free lists
  output logic [1:0]   cell_pop,
  input  logic [1:0]   cell_head_valid,
  input  logic [6:0]   cell_head_row0,
  input  logic [6:0]   cell_head_row1,
  input  logic         cell_bank_prefer,
  output logic         hdr_pop,
  input  logic         hdr_head_valid,
  input  logic [6:0]   hdr_head,

  // buffer and table writes
  output logic         cell_wr_en,
  output logic [7:0]   cell_wr_cell,
  output logic [575:0] cell_wr_data,
  output logic         hdr_wr_en,
  output logic [6:0]   hdr_wr_addr,
  output logic [191:0] hdr_wr_data,
  output logic         next_wr_en,
  output logic [7:0]   next_wr_cell,
  output logic [7:0]   next_wr_next,
  output logic         handover_push,
  output logic [6:0]   handover_hdr,
  output logic [22:0]  handover_record
);

  logic clk;

  assign clk = link_clk_gated;

  // link registers
  logic [2:0]       own_slice;
  logic [2:0]       upstream_slice;
  logic [7:0]       tc_vc;
  logic [4:0][7:0]  bus_secondary;
  logic [4:0][7:0]  bus_subordinate;
  logic [4:0][43:0] window_base;
  logic [4:0][43:0] window_limit;
  logic [1:0]       discard_count;

  link_registers registers (
    .clk             (clk),
    .rst             (link_reset),
    .joint_rst       (link_joint_reset),
    .link_reg_req    (link_reg_req),
    .link_reg_write  (link_reg_write),
    .link_reg_addr   (link_reg_addr),
    .link_reg_wdata  (link_reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ok          (reg_ok),
    .discard_count   (discard_count),
    .own_slice       (own_slice),
    .upstream_slice  (upstream_slice),
    .tc_vc           (tc_vc),
    .bus_secondary   (bus_secondary),
    .bus_subordinate (bus_subordinate),
    .window_base     (window_base),
    .window_limit    (window_limit)
  );

  // pin registers
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [511:0] in_data;
  logic         pin_clk;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
      in_eop <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_sop <= rx_sop;
      in_eop <= rx_eop;
    end
  end

  clock_gate pin_gate (
    .clk_in      (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .clk_out     (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    in_data <= rx_data;
  end

  // header parse and bridge compares
  logic        parse_supported;
  logic        parse_route_address;
  logic        parse_route_id;
  logic [1:0]  parse_class;
  logic        parse_vc;
  logic        parse_ro;
  logic        parse_oversize;
  logic [3:0]  parse_beats;
  logic [3:0]  parse_last_dwords;
  logic [5:0]  parse_credits;
  logic        parse_four_dw;
  logic [43:0] parse_address_long;
  logic [11:0] parse_address_short;
  logic [7:0]  parse_bus;
  logic [4:0]  parse_window_hit;
  logic [4:0]  parse_bus_hit;

  tlp_parse parse (
    .header        (in_data[127:0]),
    .tc_vc         (tc_vc),
    .supported     (parse_supported),
    .route_address (parse_route_address),
    .route_id      (parse_route_id),
    .class_code    (parse_class),
    .vc            (parse_vc),
    .ro            (parse_ro),
    .oversize      (parse_oversize),
    .beats         (parse_beats),
    .last_dwords   (parse_last_dwords),
    .data_credits  (parse_credits),
    .four_dw       (parse_four_dw),
    .address_long  (parse_address_long),
    .address_short (parse_address_short),
    .bus           (parse_bus)
  );

  tlp_route route (
    .four_dw         (parse_four_dw),
    .address_long    (parse_address_long),
    .address_short   (parse_address_short),
    .bus             (parse_bus),
    .bus_secondary   (bus_secondary),
    .bus_subordinate (bus_subordinate),
    .window_base     (window_base),
    .window_limit    (window_limit),
    .window_hit      (parse_window_hit),
    .bus_hit         (parse_bus_hit)
  );

  // check bits
  logic [63:0] in_check;

  for (genvar w = 0; w < 8; w++) begin : g_encode
    secded_encode_72_64 encode (
      .data_in   (in_data[64*w +: 64]),
      .check_out (in_check[8*w +: 8])
    );
  end

  // allocation
  // link_reset is asserted asynchronously, so the allocation state, which
  // outlives it, only looks at a synchronized copy
  logic       reset_seen_ahead;
  logic       link_reset_seen;
  logic       open;
  logic       open_live;
  logic [3:0] open_cells;
  logic       last_bank;
  logic [7:0] last_cell;
  logic       sop_beat;
  logic       more_beat;
  logic       reset_cut;
  logic       cut;
  logic       start;
  logic       drop;
  logic       bank;
  logic       store;
  logic [7:0] new_cell;
  logic       tlp_end;

  sync_2ff #(
    .WIDTH (1)
  ) reset_sync (
    .clk (clk),
    .rst (link_joint_reset),
    .d   (link_reset),
    .q   (reset_seen_ahead)
  );

  always_ff @(posedge clk) begin
    if (link_joint_reset) begin
      link_reset_seen <= 1'b0;
    end else begin
      link_reset_seen <= reset_seen_ahead;
    end
  end

  // decision for the beat at the pins, taken from the state after the beat
  // in the pin registers; only in_valid samples link_reset, so the decision
  // registers are qualified with it
  logic       open_after;
  logic       live_after;
  logic       room_after;
  logic       last_bank_after;
  logic       start_ok;
  logic       any_cell;
  logic       bank_sop;
  logic       bank_more;
  logic       store_more;
  logic       in_start;
  logic       in_bank;
  logic [1:0] in_pop;

  assign open_after = start ? !in_eop : open && !(sop_beat || (more_beat && in_eop) || reset_cut);
  assign live_after = open_after && !reset_seen_ahead;
  assign room_after = store ? (start || open_cells != 4'd8) : open_cells != 4'd9;
  assign last_bank_after = store ? bank : last_bank;

  // banks alternate; a TLP holds nine cells at most
  assign any_cell = cell_head_valid != 2'b00;
  assign start_ok = hdr_head_valid && any_cell;
  assign bank_sop = cell_head_valid[cell_bank_prefer] ? cell_bank_prefer : !cell_bank_prefer;
  assign bank_more = cell_head_valid[!last_bank_after] ? !last_bank_after : last_bank_after;
  assign store_more = live_after && room_after && any_cell;

  always_ff @(posedge clk) begin
    in_start <= rx_sop && start_ok;
    in_bank <= rx_sop ? bank_sop : bank_more;
    in_pop <= rx_sop ? {start_ok && bank_sop, start_ok && !bank_sop}
                     : {store_more && bank_more, store_more && !bank_more};
  end

  // the beat in the pin registers
  assign open_live = open && !link_reset_seen;
  assign reset_cut = open && link_reset_seen;
  assign sop_beat = in_valid && in_sop;
  assign more_beat = in_valid && !in_sop && open_live;
  assign cut = sop_beat && open_live;
  assign start = in_valid && in_start;
  assign drop = sop_beat && !start;
  assign tlp_end = (start || more_beat) && in_eop;
  assign bank = in_bank;
  assign store = in_valid && in_pop != 2'b00;
  assign new_cell = {bank, bank ? cell_head_row1 : cell_head_row0};

  assign cell_pop = in_valid ? in_pop : 2'b00;
  assign hdr_pop = start;

  always_ff @(posedge clk) begin
    if (link_joint_reset) begin
      open <= 1'b0;
    end else begin
      open <= open_after;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      open_cells <= start ? 4'd1 : open_cells + 4'd1;
      last_bank <= bank;
      last_cell <= new_cell;
    end
  end

  // stage 2: cell and next-cell writes, routing
  logic         beat_start;
  logic         beat_store;
  logic         beat_link;
  logic         beat_lost;
  logic         beat_end;
  logic         beat_cut;
  logic         beat_cut_reset;
  logic         beat_drop;
  logic [7:0]   beat_cell;
  logic [7:0]   beat_prev_cell;
  logic [6:0]   beat_hdr;
  logic [511:0] beat_data;
  logic [63:0]  beat_check;
  logic         beat_clk;

  // these events carry taken cells and headers, so only the joint reset clears them
  always_ff @(posedge clk) begin
    if (link_joint_reset) begin
      beat_start <= 1'b0;
      beat_store <= 1'b0;
      beat_link <= 1'b0;
      beat_lost <= 1'b0;
      beat_end <= 1'b0;
      beat_cut <= 1'b0;
      beat_cut_reset <= 1'b0;
      beat_drop <= 1'b0;
    end else begin
      beat_start <= start;
      beat_store <= store;
      beat_link <= store && !start;
      beat_lost <= more_beat && !store;
      beat_end <= tlp_end;
      beat_cut <= cut || reset_cut;
      beat_cut_reset <= reset_cut;
      beat_drop <= drop;
    end
  end

  always_ff @(posedge clk) begin
    beat_cell <= new_cell;
    beat_prev_cell <= last_cell;
    beat_hdr <= hdr_head;
  end

  clock_gate beat_gate (
    .clk_in      (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .clk_out     (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
    beat_check <= in_check;
  end

  assign cell_wr_en = beat_store;
  assign cell_wr_cell = beat_cell;
  assign cell_wr_data = {beat_check, beat_data};

  assign next_wr_en = beat_link;
  assign next_wr_cell = beat_prev_cell;
  assign next_wr_next = beat_cell;

  // parse results of the first beat
  logic       first_supported;
  logic       first_route_address;
  logic       first_route_id;
  logic [1:0] first_class;
  logic       first_vc;
  logic       first_ro;
  logic       first_oversize;
  logic [3:0] first_beats;
  logic [3:0] first_last_dwords;
  logic [5:0] first_credits;
  logic [4:0] first_window_hit;
  logic [4:0] first_bus_hit;
  logic       first_clk;

  clock_gate first_gate (
    .clk_in      (clk),
    .enable      (in_valid && in_sop),
    .test_enable (scan_en),
    .clk_out     (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_supported <= parse_supported;
    first_route_address <= parse_route_address;
    first_route_id <= parse_route_id;
    first_class <= parse_class;
    first_vc <= parse_vc;
    first_ro <= parse_ro;
    first_oversize <= parse_oversize;
    first_beats <= parse_beats;
    first_last_dwords <= parse_last_dwords;
    first_credits <= parse_credits;
    first_window_hit <= parse_window_hit;
    first_bus_hit <= parse_bus_hit;
  end

  // destination: first bridge that claims the TLP, else upstream
  logic [4:0] eligible;
  logic [2:0] destination;
  logic       discard_header;

  for (genvar b = 0; b < 5; b++) begin : g_bridge
    assign eligible[b] = upstream_slice != 3'(b)
                      && ((first_route_address && first_window_hit[b]) || (first_route_id && first_bus_hit[b]));
  end

  always_comb begin
    destination = upstream_slice;
    for (int b = 4; b >= 0; b--) begin
      if (eligible[b]) begin
        destination = 3'(b);
      end
    end
  end

  assign discard_header = !first_supported || first_oversize || destination == own_slice;

  // stage 3: header entry, TLP accounting
  logic         entry_start;
  logic         entry_grow;
  logic         entry_lost;
  logic         entry_end;
  logic         entry_cut;
  logic         entry_cut_reset;
  logic         entry_drop;
  logic [6:0]   entry_hdr;
  logic [7:0]   entry_first;
  logic [127:0] entry_header;
  logic [2:0]   entry_destination;
  logic         entry_vc;
  logic [1:0]   entry_class;
  logic         entry_ro;
  logic [3:0]   entry_beats;
  logic [5:0]   entry_credits;
  logic [3:0]   entry_last_dwords;
  logic         entry_discard;
  logic         entry_clk;

  always_ff @(posedge clk) begin
    if (link_joint_reset) begin
      entry_start <= 1'b0;
      entry_grow <= 1'b0;
      entry_lost <= 1'b0;
      entry_end <= 1'b0;
      entry_cut <= 1'b0;
      entry_cut_reset <= 1'b0;
      entry_drop <= 1'b0;
    end else begin
      entry_start <= beat_start;
      entry_grow <= beat_link;
      entry_lost <= beat_lost;
      entry_end <= beat_end;
      entry_cut <= beat_cut;
      entry_cut_reset <= beat_cut_reset;
      entry_drop <= beat_drop;
    end
  end

  clock_gate entry_gate (
    .clk_in      (clk),
    .enable      (beat_start),
    .test_enable (scan_en),
    .clk_out     (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_hdr <= beat_hdr;
    entry_first <= beat_cell;
    entry_header <= beat_data[127:0];
    entry_destination <= destination;
    entry_vc <= first_vc;
    entry_class <= first_class;
    entry_ro <= first_ro;
    entry_beats <= first_beats;
    entry_credits <= first_credits;
    entry_last_dwords <= first_last_dwords;
    entry_discard <= discard_header;
  end

  // header entry, three (64,57) words
  logic [170:0] entry_fields;

  assign entry_fields = {14'd0, entry_last_dwords, entry_first, entry_credits, entry_beats,
                         entry_ro, entry_class, entry_vc, entry_destination, entry_header};

  for (genvar w = 0; w < 3; w++) begin : g_header_word
    assign hdr_wr_data[64*w +: 57] = entry_fields[57*w +: 57];

    secded_encode_64_57 encode (
      .data_in   (entry_fields[57*w +: 57]),
      .check_out (hdr_wr_data[64*w+57 +: 7])
    );
  end

  assign hdr_wr_en = entry_start;
  assign hdr_wr_addr = entry_hdr;

  // the TLP being received, after this event
  logic [6:0]  tlp_hdr;
  logic [7:0]  tlp_first;
  logic [3:0]  tlp_cells;
  logic [1:0]  tlp_class;
  logic        tlp_vc;
  logic [5:0]  tlp_credits;
  logic [3:0]  tlp_beats;
  logic        tlp_discard;
  logic [6:0]  next_hdr;
  logic [7:0]  next_first;
  logic [3:0]  next_cells;
  logic [1:0]  next_class;
  logic        next_vc;
  logic [5:0]  next_credits;
  logic [3:0]  next_beats;
  logic        next_discard;

  assign next_hdr = entry_start ? entry_hdr : tlp_hdr;
  assign next_first = entry_start ? entry_first : tlp_first;
  assign next_cells = entry_start ? 4'd1 : tlp_cells + 4'(entry_grow);
  assign next_class = entry_start ? entry_class : tlp_class;
  assign next_vc = entry_start ? entry_vc : tlp_vc;
  assign next_credits = entry_start ? entry_credits : tlp_credits;
  assign next_beats = entry_start ? entry_beats : tlp_beats;
  assign next_discard = entry_start ? entry_discard : tlp_discard || entry_lost;

  always_ff @(posedge clk) begin
    tlp_hdr <= next_hdr;
    tlp_first <= next_first;
    tlp_cells <= next_cells;
    tlp_class <= next_class;
    tlp_vc <= next_vc;
    tlp_credits <= next_credits;
    tlp_beats <= next_beats;
    tlp_discard <= next_discard;
  end

  // release records: a cut closes the open TLP, an end the current one
  logic [22:0] cut_record;
  logic [22:0] end_record;
  logic [1:0]  end_kind;

  assign cut_record = {entry_cut_reset ? 2'd2 : 2'd1, tlp_class, tlp_vc, tlp_credits, tlp_cells, tlp_first};
  assign end_kind = (next_discard || next_cells != next_beats) ? 2'd1 : 2'd0;
  assign end_record = {end_kind, next_class, next_vc, next_credits, next_cells, next_first};

  // stage 4: handover
  // a one-beat TLP that cuts an open one closes two TLPs at once; the
  // second waits here, and the cycle that opens the next TLP drains it
  logic        deferred_valid;
  logic [6:0]  deferred_hdr;
  logic [22:0] deferred_record;

  always_ff @(posedge clk) begin
    if (link_joint_reset) begin
      handover_push <= 1'b0;
      deferred_valid <= 1'b0;
    end else begin
      handover_push <= deferred_valid || entry_cut || entry_end;
      deferred_valid <= (deferred_valid && (entry_cut || entry_end)) || (entry_cut && entry_end);
    end
  end

  always_ff @(posedge clk) begin
    if (deferred_valid) begin
      handover_hdr <= deferred_hdr;
      handover_record <= deferred_record;
    end else if (entry_cut) begin
      handover_hdr <= tlp_hdr;
      handover_record <= cut_record;
    end else begin
      handover_hdr <= next_hdr;
      handover_record <= end_record;
    end
    if (deferred_valid && entry_cut) begin
      deferred_hdr <= tlp_hdr;
      deferred_record <= cut_record;
    end else begin
      deferred_hdr <= next_hdr;
      deferred_record <= end_record;
    end
  end

  assign discard_count = 2'(entry_drop) + 2'(handover_push && handover_record[22:21] == 2'd1);

endmodule
