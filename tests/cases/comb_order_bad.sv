module comb_order_bad #(
  parameter int ENTRIES = 3
) (
  input  logic               resolve,
  input  logic [1:0]         resolve_tag,
  input  logic [ENTRIES-1:0] valid,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0] held
);
  logic [ENTRIES-1:0] resolving;

  // resolving[j] for j above e still holds the previous run's value
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      resolving[e] = resolve && (resolve_tag == 2'(e));
      held[e] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e && valid[j] && older[j][e] && resolving[j]) begin
          held[e] = 1'b1;
        end
      end
    end
  end
endmodule
