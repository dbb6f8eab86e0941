module tlp_route (
  input  logic             four_dw,
  input  logic [43:0]      address_long,
  input  logic [11:0]      address_short,
  input  logic [7:0]       bus,
  input  logic [4:0][7:0]  bus_secondary,
  input  logic [4:0][7:0]  bus_subordinate,
  input  logic [4:0][43:0] window_base,
  input  logic [4:0][43:0] window_limit,
  output logic [4:0]       window_hit,
  output logic [4:0]       bus_hit
);

  for (genvar b = 0; b < 5; b++) begin : g_bridge
    logic long_hit;
    logic short_hit;

    // both layouts are compared at once, so the format bit selects only the result
    assign long_hit = address_long >= window_base[b] && address_long <= window_limit[b];
    assign short_hit = {32'd0, address_short} >= window_base[b] && {32'd0, address_short} <= window_limit[b];
    assign window_hit[b] = four_dw ? long_hit : short_hit;
    assign bus_hit[b] = bus >= bus_secondary[b] && bus <= bus_subordinate[b];
  end

endmodule
