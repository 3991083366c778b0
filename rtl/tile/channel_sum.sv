// Exact 31-bit sum of the eight signed, aligned products of a channel.
module channel_sum (
  input  logic [7:0][26:0] aligned,
  input  logic [7:0] sign,
  output logic [30:0] sum
);

  localparam int WIDTH = 31;

  logic [7:0][WIDTH-1:0] row;
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;
  logic [WIDTH-1:0] third_sum;
  logic [WIDTH-1:0] third_carry;
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] half_carry;

  // ADDENDS
  // Each negative lane is its ones' complement plus a correction bit at bit 0. The sign extension of the eight rows
  // is folded into ~sign at bit 27 and a constant 2^30 in row 0, which is exact modulo 2^31.
  for (genvar i = 0; i < 8; i++) begin : g_row
    if (i == 0) begin : g_constant
      assign row[i] = {1'b1, 2'b00, ~sign[i], aligned[i]};
    end else begin : g_plain
      assign row[i] = {3'b000, ~sign[i], aligned[i]};
    end
  end

  // CARRY-SAVE TREE
  // The eight correction bits fill the free bit-0 positions: the carry-in of each compressor row, bit 0 of each
  // carry row, and the carry-in of the final adder. A half-adder row frees the eighth position.
  compressor_4to2 #(.WIDTH(WIDTH)) u_first (
    .in0      (row[0]),
    .in1      (row[1]),
    .in2      (row[2]),
    .in3      (row[3]),
    .carry_in (sign[0]),
    .sum      (first_sum),
    .carry    (first_carry)
  );

  compressor_4to2 #(.WIDTH(WIDTH)) u_second (
    .in0      (row[4]),
    .in1      (row[5]),
    .in2      (row[6]),
    .in3      (row[7]),
    .carry_in (sign[1]),
    .sum      (second_sum),
    .carry    (second_carry)
  );

  compressor_4to2 #(.WIDTH(WIDTH)) u_third (
    .in0      (first_sum),
    .in1      ({first_carry[WIDTH-2:0], sign[2]}),
    .in2      (second_sum),
    .in3      ({second_carry[WIDTH-2:0], sign[3]}),
    .carry_in (sign[4]),
    .sum      (third_sum),
    .carry    (third_carry)
  );

  assign half_sum = third_sum ^ {third_carry[WIDTH-2:0], sign[5]};
  assign half_carry = third_sum & {third_carry[WIDTH-2:0], sign[5]};

  // FINAL ADDER
  sparse_adder #(.WIDTH(WIDTH)) u_adder (
    .a        (half_sum),
    .b        ({half_carry[WIDTH-2:0], sign[6]}),
    .carry_in (sign[7]),
    .sum      (sum)
  );

endmodule
