// Exact product of two BF16 values with its exponent sum and class flags.
module lane_product (
  input  logic [15:0] gradient,
  input  logic [15:0] activation,
  output logic [15:0] product,
  output logic [8:0] exponent_sum,
  output logic sign,
  output logic zero,
  output logic nonfinite
);

  logic [7:0] gradient_exponent;
  logic [7:0] activation_exponent;
  logic [15:0] mantissa_product;

  assign gradient_exponent = gradient[14:7];
  assign activation_exponent = activation[14:7];

  // CLASS
  assign zero = gradient_exponent == 8'd0 || activation_exponent == 8'd0;
  assign nonfinite = &gradient_exponent || &activation_exponent;
  assign sign = gradient[15] ^ activation[15];

  // MANTISSA PRODUCT
  assign mantissa_product = {1'b1, gradient[6:0]} * {1'b1, activation[6:0]};
  assign product = zero ? 16'd0 : mantissa_product;

  // EXPONENT
  // The sum feeds the exponent maximum, the longest path of the stage, so it takes the fast adder.
  sparse_adder #(.WIDTH(9)) u_exponent_adder (
    .a        ({1'b0, gradient_exponent}),
    .b        ({1'b0, activation_exponent}),
    .carry_in (1'b0),
    .sum      (exponent_sum)
  );

endmodule
