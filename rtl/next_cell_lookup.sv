module next_cell_lookup (
  input  logic               clk,
  input  logic [7:0]         number,
  input  logic [256*8-1:0]   next_cells,
  output logic [7:0]         next_cell
);

  logic [3:0] low [4];
  logic [3:0] high;
  logic [3:0] group_select;
  logic [7:0] group_cell [16];

  // The number is registered in four copies of its low bits, one per
  // quarter of the table, so that no buffer tree sits ahead of the multiplexers.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    (* keep *)
    always_ff @(posedge clk) begin
      low[q] <= number[3:0];
    end
  end

  always_ff @(posedge clk) begin
    high <= number[7:4];
    group_select <= high;
  end

  // a cell in each group of sixteen, then the group
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [8*16-1:0] group;

    assign group = next_cells[128*g +: 128];

    always_ff @(posedge clk) begin
      group_cell[g] <= group[8*low[g/4] +: 8];
    end
  end

  assign next_cell = group_cell[group_select];

endmodule
