module next_cell_select (
  input  logic [15:0]        low,
  input  logic [15:0]        high,
  input  logic [256*8-1:0]   next_cells,
  output logic [7:0]         next_cell
);

  // entry selects
  // low[k] is set when bits 3:0 of the cell number are k, and high[g] when bits
  // 7:4 are g. Each line then drives 16 entry selects and each entry select the
  // 8 bits of its own entry, where a binary select bit drives about a thousand
  // multiplexer inputs.
  logic [255:0] entry_select;

  for (genvar c = 0; c < 256; c++) begin : g_entry
    assign entry_select[c] = low[c % 16] & high[c / 16];
  end

  always_comb begin
    next_cell = '0;
    for (int c = 0; c < 256; c++) begin
      next_cell = next_cell | ({8{entry_select[c]}} & next_cells[8*c +: 8]);
    end
  end

endmodule
