// Sparse-tree carry-lookahead adder (Low- and Ultra Low-Power Arithmetic Units: Design and Comparison, section 3.4).
module sparse_adder #(
  parameter int WIDTH = 31
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int GROUP = 4;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;
  localparam int LEVELS = $clog2(GROUPS);

  logic [PADDED-1:0] padded_a;
  logic [PADDED-1:0] padded_b;
  logic [PADDED-1:0] generate_bit;
  logic [PADDED-1:0] propagate_bit;
  logic [GROUPS-1:0] group_generate;
  logic [GROUPS-1:0] group_propagate;
  logic [LEVELS:0][GROUPS-1:0] tree_generate;
  logic [LEVELS:0][GROUPS-1:0] tree_propagate;
  logic [GROUPS-1:0] group_carry;
  logic [PADDED-1:0] sum_without_carry;
  logic [PADDED-1:0] sum_with_carry;
  logic [PADDED-1:0] padded_sum;

  assign padded_a = PADDED'(a);
  assign padded_b = PADDED'(b);
  assign generate_bit = padded_a & padded_b;
  assign propagate_bit = padded_a ^ padded_b;

  // GROUP GENERATE AND PROPAGATE
  for (genvar k = 0; k < GROUPS; k++) begin : g_group
    logic [GROUP-1:0] g;
    logic [GROUP-1:0] p;

    assign g = generate_bit[GROUP*k +: GROUP];
    assign p = propagate_bit[GROUP*k +: GROUP];
    assign group_generate[k] = g[3] | p[3] & g[2] | p[3] & p[2] & g[1] | p[3] & p[2] & p[1] & g[0];
    assign group_propagate[k] = &p;
  end

  // CARRY TREE
  // Element 0 is the carry-in; element k carries group k - 1, so after the tree element k is the carry into group k.
  assign tree_generate[0] = {group_generate[GROUPS-2:0], carry_in};
  assign tree_propagate[0] = {group_propagate[GROUPS-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar k = 0; k < GROUPS; k++) begin : g_node
      if (k >= SPAN) begin : g_combine
        assign tree_generate[level+1][k] = tree_generate[level][k] | tree_propagate[level][k] & tree_generate[level][k-SPAN];
        assign tree_propagate[level+1][k] = tree_propagate[level][k] & tree_propagate[level][k-SPAN];
      end else begin : g_pass
        assign tree_generate[level+1][k] = tree_generate[level][k];
        assign tree_propagate[level+1][k] = tree_propagate[level][k];
      end
    end
  end

  assign group_carry = tree_generate[LEVELS];

  // CONDITIONAL SUMS
  for (genvar k = 0; k < GROUPS; k++) begin : g_select
    logic [GROUP:0] carry_zero;
    logic [GROUP:0] carry_one;

    assign carry_zero[0] = 1'b0;
    assign carry_one[0] = 1'b1;

    for (genvar j = 0; j < GROUP; j++) begin : g_bit
      assign carry_zero[j+1] = generate_bit[GROUP*k+j] | propagate_bit[GROUP*k+j] & carry_zero[j];
      assign carry_one[j+1] = generate_bit[GROUP*k+j] | propagate_bit[GROUP*k+j] & carry_one[j];
      assign sum_without_carry[GROUP*k+j] = propagate_bit[GROUP*k+j] ^ carry_zero[j];
      assign sum_with_carry[GROUP*k+j] = propagate_bit[GROUP*k+j] ^ carry_one[j];
    end

    assign padded_sum[GROUP*k +: GROUP] = group_carry[k] ? sum_with_carry[GROUP*k +: GROUP] : sum_without_carry[GROUP*k +: GROUP];
  end

  assign sum = padded_sum[WIDTH-1:0];

endmodule
