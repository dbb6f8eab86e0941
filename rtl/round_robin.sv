module round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-2:0] last;
  logic [WIDTH-1:0] above;

  // requests strictly after the last one granted
  assign above[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_above
    assign above[i] = above[i-1] | last[i-1];
  end

  // A request is granted unless a request ahead of it is present. Which
  // requests are ahead follows from last alone, so it settles before the
  // requests arrive and leaves them a single AND-OR to the grant.
  for (genvar i = 0; i < WIDTH; i++) begin : g_grant
    logic [WIDTH-1:0] ahead;

    for (genvar j = 0; j < WIDTH; j++) begin : g_ahead
      if (j < i) begin : g_lower
        assign ahead[j] = above[j] | ~above[i];
      end else if (j > i) begin : g_upper
        assign ahead[j] = above[j] & ~above[i];
      end else begin : g_self
        assign ahead[j] = 1'b0;
      end
    end

    assign grant[i] = request[i] & ~|(request & ahead);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= '0;
    end else if (advance && |request) begin
      last <= grant[WIDTH-2:0];
    end
  end

endmodule
