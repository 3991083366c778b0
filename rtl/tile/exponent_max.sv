// Largest exponent sum of the eight nonzero products of a channel and the lanes that reach it.
module exponent_max (
  input  logic [7:0][8:0] exponent_sum,
  input  logic [7:0] zero,
  output logic [8:0] maximum,
  output logic [7:0] is_max
);

  logic [7:0][7:0] not_below;
  logic [7:0][8:0] selected;

  // PAIRWISE COMPARISON
  for (genvar i = 0; i < 8; i++) begin : g_row
    assign not_below[i][i] = 1'b1;

    for (genvar j = i + 1; j < 8; j++) begin : g_pair
      logic greater;
      logic equal;

      assign greater = exponent_sum[i] > exponent_sum[j];
      assign equal = exponent_sum[i] == exponent_sum[j];
      assign not_below[i][j] = greater | equal | zero[j];
      assign not_below[j][i] = ~greater | zero[i];
    end
  end

  // SELECTION
  // Every lane that holds the maximum is selected, so the OR of the selected sums is the maximum itself.
  for (genvar i = 0; i < 8; i++) begin : g_select
    assign is_max[i] = ~zero[i] & (&not_below[i]);
    assign selected[i] = is_max[i] ? exponent_sum[i] : 9'd0;
  end

  always_comb begin
    maximum = 9'd0;
    for (int i = 0; i < 8; i++)
      maximum = maximum | selected[i];
  end

endmodule
