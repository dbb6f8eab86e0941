module occ (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic       functional;
  logic       shift_meta;
  logic       select;
  logic       test_enable;
  logic       capture;
  logic [1:0] pulses;
  logic       gate_open;
  logic       functional_hold;
  logic       enable;
  logic       mux_clk;

  assign functional = !test_mode;

  // The mux select and the gate's test enable come from flops on clk and
  // change a cycle apart, the select only while the gate is closed. It moves
  // to scan_clk before the test enable rises and back after it falls, so a
  // delay difference between the two branches passes no pulse.
  // shift_meta is the first synchronizer stage. On each edge of scan_en only
  // one flop depends on it, select on the rise and test_enable on the fall.
  assign capture = !shift_meta && !select && !pulses[1];

  always_ff @(posedge clk or posedge functional) begin
    if (functional) begin
      shift_meta  <= 1'b0;
      select      <= 1'b0;
      test_enable <= 1'b0;
      pulses      <= 2'd0;
      gate_open   <= 1'b0;
    end else begin
      shift_meta  <= scan_en;
      select      <= test_enable || (shift_meta && (select || !gate_open));
      test_enable <= shift_meta && select && !gate_open;

      // two pulses once the mux passes clk
      if (shift_meta) begin
        pulses <= 2'd0;
      end else if (capture) begin
        pulses <= pulses + 2'd1;
      end
      gate_open <= capture;
    end
  end

  // Functional mode opens the gate through a flop that it sets, not through
  // test_mode alone: a gate enable that is constant under case analysis
  // passes no clock edge in static timing, which would leave the domain
  // untimed. In test mode the term is 0 whatever the flop holds.
  always_ff @(posedge clk or posedge functional) begin
    if (functional) begin
      functional_hold <= 1'b1;
    end else begin
      functional_hold <= 1'b0;
    end
  end

  assign enable = gate_open | (functional_hold & functional);

  // mux and gate
  clock_mux occ_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (select),
    .clk_out (mux_clk)
  );

  clock_gate occ_gate (
    .clk_in      (mux_clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_out     (clk_out)
  );

endmodule
