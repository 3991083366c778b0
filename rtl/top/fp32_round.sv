// Rounding of a normalized significand to FP32, with flush to zero and overflow to infinity.
module fp32_round #(
  parameter int EXPONENT_WIDTH = 11
) (
  input  logic sign,
  input  logic signed [EXPONENT_WIDTH-1:0] exponent,  // biased, of the leading one
  input  logic [22:0] fraction,                       // the 23 bits below the leading one
  input  logic guard,
  input  logic sticky,
  output logic [31:0] result
);

  logic round_up;
  logic [22:0] fraction_rounded;
  logic fraction_carry;
  logic signed [EXPONENT_WIDTH-1:0] exponent_next;
  logic signed [EXPONENT_WIDTH-1:0] exponent_rounded;

  // ROUND TO NEAREST EVEN
  assign round_up = guard & (sticky | fraction[0]);

  accum_sparse_adder #(
    .WIDTH(23)
  ) u_increment (
    .a(fraction),
    .b(23'd0),
    .carry_in(round_up),
    .sum(fraction_rounded),
    .carry_out(fraction_carry)
  );

  // EXPONENT
  // A carry out of the fraction leaves it zero, which is the significand 1.0 of the next exponent.
  assign exponent_next = exponent + EXPONENT_WIDTH'(1);
  assign exponent_rounded = fraction_carry ? exponent_next : exponent;

  // RANGE
  always_comb begin
    if (exponent_rounded < 1) begin
      result = {sign, 31'd0};
    end else if (exponent_rounded > 254) begin
      result = {sign, 8'hFF, 23'd0};
    end else begin
      result = {sign, exponent_rounded[7:0], fraction_rounded};
    end
  end

endmodule
