module header_check (
  input  logic              clk,
  input  logic              rst,
  input  logic              enable,
  input  logic [2:0]        own_slice,
  input  logic [3:0]        ready,

  input  logic              tlp_valid,
  input  logic [6:0]        tlp_hdr,
  output logic              tlp_pop,
  output logic              hdr_rd_en,
  output logic [6:0]        hdr_rd_addr,
  input  logic [191:0]      hdr_rd_data,
  input  logic [255:0]      release_kinds,

  input  logic [2:0]        discard_room,
  output logic              enqueue_valid,
  output logic [6:0]        enqueue_hdr,
  output logic [4:0]        enqueue_queue,
  output logic [2:0]        enqueue_group,
  output logic              enqueue_ro,
  output logic [3:0]        enqueue_dwords,
  output logic              discard_valid,
  output logic [6:0]        discard_hdr,
  output logic              corrected,
  output logic              uncorrectable
);

  logic         read_valid;
  logic [6:0]   read_hdr;
  logic         decoded_valid;
  logic [6:0]   decoded_hdr;
  logic         decoded_forward;
  logic         decoded_single;
  logic         decoded_double;
  logic [2:0]   decoded_destination;
  logic         decoded_vc;
  logic [1:0]   decoded_class;
  logic         decoded_ro;
  logic [3:0]   decoded_dwords;
  logic         route_valid;
  logic         route_keep;
  logic [6:0]   route_hdr;
  logic [4:0]   route_queue;
  logic [2:0]   route_group;
  logic         route_ro;
  logic [3:0]   route_dwords;

  logic [1:0]   kinds [128];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0]  fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   single_error;
  logic [2:0]   double_error;
  logic [1:0]   neighbour;
  logic         destination_ok;
  logic         keep;
  logic [2:0]   in_flight;

  // handover
  // A pop needs room in the discard fifo for this TLP and for each one still in the pipeline.
  assign in_flight = {2'b00, read_valid} + {2'b00, decoded_valid} + {2'b00, route_valid};
  assign tlp_pop = tlp_valid & enable & ~rst & (discard_room > in_flight);
  assign hdr_rd_en = tlp_pop;
  assign hdr_rd_addr = tlp_hdr;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= tlp_pop;
    end
    read_hdr <= tlp_hdr;
  end

  // words 0 and 1 hold only the TLP header, so only their error flags are used
  for (genvar w = 0; w < 2; w++) begin : g_word
    /* verilator lint_off PINCONNECTEMPTY */
    secded_decode_64_57 decode (
      .data_in      (hdr_rd_data[64*w +: 57]),
      .check_in     (hdr_rd_data[64*w+57 +: 7]),
      .data_out     (),
      .single_error (single_error[w]),
      .double_error (double_error[w])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  secded_decode_64_57 decode_fields (
    .data_in      (hdr_rd_data[128 +: 57]),
    .check_in     (hdr_rd_data[185 +: 7]),
    .data_out     (fields),
    .single_error (single_error[2]),
    .double_error (double_error[2])
  );

  for (genvar h = 0; h < 128; h++) begin : g_kind
    assign kinds[h] = release_kinds[2*h +: 2];
  end

  // corrected fields
  // The header macro's clock-to-output and the correction take most of a
  // cycle, so the fields are registered here and routed in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= read_valid;
    end
    decoded_hdr <= read_hdr;
    decoded_forward <= kinds[read_hdr] == 2'd0;
    decoded_single <= |single_error;
    decoded_double <= |double_error;
    decoded_destination <= fields[16:14];
    decoded_vc <= fields[17];
    decoded_class <= fields[19:18];
    decoded_ro <= fields[20];
    decoded_dwords <= fields[42:39];
  end

  // routing
  always_comb begin
    if (decoded_destination < own_slice) begin
      neighbour = decoded_destination[1:0];
    end else begin
      neighbour = 2'(decoded_destination - 3'd1);
    end
  end

  assign destination_ok = (decoded_destination != own_slice) & (decoded_destination <= 3'd4)
                        & (decoded_class != 2'd3);
  assign keep = decoded_forward & ~decoded_double & destination_ok & ready[neighbour];

  always_ff @(posedge clk) begin
    if (rst) begin
      route_valid <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      route_valid <= decoded_valid;
      corrected <= decoded_valid & decoded_forward & decoded_single & ~decoded_double;
      uncorrectable <= decoded_valid & decoded_forward & decoded_double;
    end
    route_keep <= keep;
    route_hdr <= decoded_hdr;
    route_queue <= 5'({neighbour, decoded_vc}) * 5'd3 + 5'(decoded_class);
    route_group <= {neighbour, decoded_vc};
    route_ro <= decoded_ro;
    route_dwords <= decoded_dwords;
  end

  assign enqueue_valid = route_valid & route_keep;
  assign enqueue_hdr = route_hdr;
  assign enqueue_queue = route_queue;
  assign enqueue_group = route_group;
  assign enqueue_ro = route_ro;
  assign enqueue_dwords = route_dwords;
  assign discard_valid = route_valid & ~route_keep;
  assign discard_hdr = route_hdr;

endmodule
