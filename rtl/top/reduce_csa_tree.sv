// Carry-save tree that reduces the eight aligned tile sums of a channel to two operands.
module reduce_csa_tree #(
  parameter int WIDTH = 34
) (
  input  logic [7:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Sums are taken modulo 2^WIDTH, which is exact because the true total fits WIDTH bits.
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                     input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] majority;
    majority = x & y | x & z | y & z;
    compress[0] = x ^ y ^ z;
    compress[1] = {majority[WIDTH-2:0], 1'b0};
  endfunction

  logic [1:0][WIDTH-1:0] level1_a;
  logic [1:0][WIDTH-1:0] level1_b;
  logic [1:0][WIDTH-1:0] level2_a;
  logic [1:0][WIDTH-1:0] level2_b;
  logic [1:0][WIDTH-1:0] level3;
  logic [1:0][WIDTH-1:0] level4;

  // EIGHT TO SIX
  assign level1_a = compress(operand[0], operand[1], operand[2]);
  assign level1_b = compress(operand[3], operand[4], operand[5]);

  // SIX TO FOUR
  assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
  assign level2_b = compress(level1_b[1], operand[6], operand[7]);

  // FOUR TO THREE
  assign level3 = compress(level2_a[0], level2_a[1], level2_b[0]);

  // THREE TO TWO
  assign level4 = compress(level3[0], level3[1], level2_b[1]);

  assign sum = level4[0];
  assign carry = level4[1];

endmodule
