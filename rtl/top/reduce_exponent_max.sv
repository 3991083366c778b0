// Largest of the tile exponents of one channel, and the flag of a non-finite tile sum.
module reduce_exponent_max
  import wgrad_pkg::*;
(
  input  logic [TILES-1:0][8:0] exponent,
  output logic [8:0] maximum,
  output logic not_a_number
);

  logic [TILES-1:0] largest;

  // NON-FINITE TILES
  always_comb begin
    not_a_number = 1'b0;
    for (int j = 0; j < TILES; j++) begin
      not_a_number |= &exponent[j];
    end
  end

  // ALL-PAIRS SELECTION
  // Every pair is compared at once instead of a tree of maxima, which would chain three compare-and-select steps.
  // Tile j is taken if it is above every lower tile and not below any higher one, so ties take the lowest tile.
  always_comb begin
    maximum = '0;
    for (int j = 0; j < TILES; j++) begin
      largest[j] = 1'b1;
      for (int k = 0; k < TILES; k++) begin
        if (k < j) begin
          largest[j] &= exponent[j] > exponent[k];
        end else if (k > j) begin
          largest[j] &= exponent[j] >= exponent[k];
        end
      end
      maximum |= {9{largest[j]}} & exponent[j];
    end
  end

endmodule
