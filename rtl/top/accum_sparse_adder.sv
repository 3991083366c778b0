// Sparse carry-lookahead adder with conditional-sum groups of four bits.
module accum_sparse_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum,
  output logic carry_out
);

  // The prefix tree forms only the carry into every fourth bit, and each group of four selects one of its two
  // precomputed sums by that carry (Low- and Ultra Low-Power Arithmetic Units: Design and Comparison, section 3.4).
  localparam int GROUPS = (WIDTH + 3) / 4;
  localparam int PADDED = 4 * GROUPS;
  localparam int LEVELS = $clog2(GROUPS + 1);

  logic [PADDED-1:0] a_padded;
  logic [PADDED-1:0] b_padded;
  logic [PADDED-1:0] generate_bit;
  logic [PADDED-1:0] propagate_bit;
  logic [GROUPS:0] group_carry;
  logic [PADDED-1:0] sum_carry_clear;
  logic [PADDED-1:0] sum_carry_set;
  logic [PADDED-1:0] sum_padded;

  // BIT SIGNALS
  always_comb begin
    a_padded = PADDED'(a);
    b_padded = PADDED'(b);
    generate_bit = a_padded & b_padded;
    propagate_bit = a_padded ^ b_padded;
  end

  // CARRY TREE
  // Position 0 of the tree is the carry input and position k + 1 is group k, so after the last level position k
  // holds the carry into group k.
  always_comb begin
    logic [GROUPS:0] tree_generate;
    logic [GROUPS:0] tree_propagate;
    logic [GROUPS:0] next_generate;
    logic [GROUPS:0] next_propagate;
    tree_generate[0] = carry_in;
    tree_propagate[0] = 1'b0;
    for (int k = 0; k < GROUPS; k++) begin
      tree_generate[k+1] = generate_bit[4*k+3]
                         | propagate_bit[4*k+3] & generate_bit[4*k+2]
                         | propagate_bit[4*k+3] & propagate_bit[4*k+2] & generate_bit[4*k+1]
                         | propagate_bit[4*k+3] & propagate_bit[4*k+2] & propagate_bit[4*k+1] & generate_bit[4*k];
      tree_propagate[k+1] = &propagate_bit[4*k +: 4];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int k = 0; k <= GROUPS; k++) begin
        if (k >= (1 << level)) begin
          next_generate[k] = tree_generate[k] | tree_propagate[k] & tree_generate[k-(1<<level)];
          next_propagate[k] = tree_propagate[k] & tree_propagate[k-(1<<level)];
        end else begin
          next_generate[k] = tree_generate[k];
          next_propagate[k] = tree_propagate[k];
        end
      end
      tree_generate = next_generate;
      tree_propagate = next_propagate;
    end
    group_carry = tree_generate;
  end

  // CONDITIONAL SUMS
  always_comb begin
    for (int k = 0; k < GROUPS; k++) begin
      logic carry_clear;
      logic carry_set;
      carry_clear = 1'b0;
      carry_set = 1'b1;
      for (int t = 4 * k; t < 4 * k + 4; t++) begin
        sum_carry_clear[t] = propagate_bit[t] ^ carry_clear;
        sum_carry_set[t] = propagate_bit[t] ^ carry_set;
        carry_clear = generate_bit[t] | propagate_bit[t] & carry_clear;
        carry_set = generate_bit[t] | propagate_bit[t] & carry_set;
      end
      sum_padded[4*k +: 4] = group_carry[k] ? sum_carry_set[4*k +: 4] : sum_carry_clear[4*k +: 4];
    end
  end

  // OUTPUTS
  // The padding bits are zero, so the carry out of the top bit shows as the first padding bit of the sum.
  if (PADDED == WIDTH) begin : g_full_groups
    assign carry_out = group_carry[GROUPS];
  end else begin : g_partial_group
    assign carry_out = sum_padded[WIDTH];
  end

  assign sum = sum_padded[WIDTH-1:0];

endmodule
