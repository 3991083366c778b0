// Sum of the eight tile partial sums of one channel, rounded once to FP32.
module reduce_channel
  import wgrad_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [TILES-1:0][PSUM_WIDTH-1:0] partial_sum,
  input  logic [ROUNDED_STAGE-1:0] stage_valid,  // bit 0 at the inputs, bit k for the registers of stage k
  output logic [31:0] rounded
);

  // CAPTURE
  logic capture_clk;
  logic [TILES-1:0][8:0] exponent_1;
  logic [TILES-1:0][30:0] sum_1;

  clock_gate u_capture_gate (.clk, .enable(stage_valid[0]), .scan_en, .gated_clk(capture_clk));

  always_ff @(posedge capture_clk) begin
    for (int j = 0; j < TILES; j++) begin
      exponent_1[j] <= partial_sum[j][PSUM_WIDTH-1 -: 9];
      sum_1[j] <= partial_sum[j][30:0];
    end
  end

  // LARGEST EXPONENT
  logic maximum_clk;
  logic [8:0] maximum;
  logic not_a_number;
  logic [8:0] top_exponent_2;
  logic nan_2;
  logic [TILES-1:0][8:0] exponent_2;
  logic [TILES-1:0][30:0] sum_2;

  reduce_exponent_max u_maximum (.exponent(exponent_1), .maximum, .not_a_number);

  clock_gate u_maximum_gate (.clk, .enable(stage_valid[1]), .scan_en, .gated_clk(maximum_clk));

  always_ff @(posedge maximum_clk) begin
    top_exponent_2 <= maximum;
    nan_2 <= not_a_number;
    exponent_2 <= exponent_1;
    sum_2 <= sum_1;
  end

  // ALIGNMENT
  // The five low bits of the shift need only the five low bits of the exponents, and the shifter takes them from
  // the lowest, which settles first. A difference of 32 or more, found beside the shifter, leaves only the sign,
  // as a shift of 31 or more would.
  logic align_clk;
  logic [TILES-1:0][4:0] fine_shift;
  logic [TILES-1:0] beyond;
  logic [TILES-1:0][30:0] aligned;
  logic [8:0] top_exponent_3;
  logic nan_3;
  logic [TILES-1:0][30:0] aligned_3;

  always_comb begin
    for (int j = 0; j < TILES; j++) begin
      logic [30:0] shifted;
      fine_shift[j] = top_exponent_2[4:0] - exponent_2[j][4:0];
      beyond[j] = top_exponent_2 - exponent_2[j] > 9'd31;
      shifted = sum_2[j];
      for (int b = 0; b < 5; b++) begin
        if (fine_shift[j][b]) begin
          shifted = $signed(shifted) >>> (1 << b);
        end
      end
      aligned[j] = beyond[j] ? {31{sum_2[j][30]}} : shifted;
    end
  end

  clock_gate u_align_gate (.clk, .enable(stage_valid[2]), .scan_en, .gated_clk(align_clk));

  always_ff @(posedge align_clk) begin
    top_exponent_3 <= top_exponent_2;
    nan_3 <= nan_2;
    aligned_3 <= aligned;
  end

  // CARRY-SAVE TREE
  logic tree_clk;
  logic [7:0][33:0] extended;
  logic [33:0] tree_sum;
  logic [33:0] tree_carry;
  logic [8:0] top_exponent_4;
  logic nan_4;
  logic [33:0] tree_sum_4;
  logic [33:2] tree_carry_4;

  always_comb begin
    for (int j = 0; j < TILES; j++) begin
      extended[j] = {{3{aligned_3[j][30]}}, aligned_3[j]};
    end
  end

  reduce_csa_tree #(.WIDTH(34)) u_tree (.operand(extended), .sum(tree_sum), .carry(tree_carry));

  clock_gate u_tree_gate (.clk, .enable(stage_valid[3]), .scan_en, .gated_clk(tree_clk));

  always_ff @(posedge tree_clk) begin
    top_exponent_4 <= top_exponent_3;
    nan_4 <= nan_3;
    tree_sum_4 <= tree_sum;
    tree_carry_4 <= tree_carry[33:2];
  end

  // FINAL ADD
  // The two lowest carry bits of the tree are always zero, so they are not stored.
  logic total_clk;
  logic [33:0] total;
  logic [8:0] top_exponent_5;
  logic nan_5;
  logic [33:0] total_5;

  accum_sparse_adder #(
    .WIDTH(34)
  ) u_total (
    .a(tree_sum_4),
    .b({tree_carry_4, 2'b00}),
    .carry_in(1'b0),
    .sum(total),
    .carry_out()
  );

  clock_gate u_total_gate (.clk, .enable(stage_valid[4]), .scan_en, .gated_clk(total_clk));

  always_ff @(posedge total_clk) begin
    top_exponent_5 <= top_exponent_4;
    nan_5 <= nan_4;
    total_5 <= total;
  end

  // MAGNITUDE
  // The total is below 2^33 in magnitude, so 33 bits hold its negation.
  logic magnitude_clk;
  logic negative;
  logic [32:0] magnitude;
  logic [8:0] top_exponent_6;
  logic nan_6;
  logic negative_6;
  logic [32:0] magnitude_6;

  assign negative = total_5[33];

  accum_sparse_adder #(
    .WIDTH(33)
  ) u_negate (
    .a(total_5[32:0] ^ {33{negative}}),
    .b(33'd0),
    .carry_in(negative),
    .sum(magnitude),
    .carry_out()
  );

  clock_gate u_magnitude_gate (.clk, .enable(stage_valid[5]), .scan_en, .gated_clk(magnitude_clk));

  always_ff @(posedge magnitude_clk) begin
    top_exponent_6 <= top_exponent_5;
    nan_6 <= nan_5;
    negative_6 <= negative;
    magnitude_6 <= magnitude;
  end

  // LEADING ZEROS
  logic zeros_clk;
  logic [5:0] zeros;
  logic [8:0] top_exponent_7;
  logic nan_7;
  logic negative_7;
  logic [32:0] magnitude_7;
  logic [5:0] zeros_7;

  accum_leading_zeros #(.WIDTH(33)) u_zeros (.value(magnitude_6), .count(zeros));

  clock_gate u_zeros_gate (.clk, .enable(stage_valid[6]), .scan_en, .gated_clk(zeros_clk));

  always_ff @(posedge zeros_clk) begin
    top_exponent_7 <= top_exponent_6;
    nan_7 <= nan_6;
    negative_7 <= negative_6;
    magnitude_7 <= magnitude_6;
    zeros_7 <= zeros;
  end

  // NORMALIZATION
  // The leading one moves to bit 32, so the value is 1.f * 2^(E_top - 153 + 32 - zeros) and its biased FP32
  // exponent is E_top - 121 - zeros.
  logic normal_clk;
  logic [32:0] normalized;
  logic signed [10:0] exponent;
  logic nan_8;
  logic zero_8;
  logic negative_8;
  logic signed [10:0] exponent_8;
  logic [22:0] fraction_8;
  logic guard_8;
  logic sticky_8;

  assign normalized = magnitude_7 << zeros_7;
  assign exponent = $signed({2'b00, top_exponent_7}) - 11'sd121 - $signed({5'b00000, zeros_7});

  clock_gate u_normal_gate (.clk, .enable(stage_valid[7]), .scan_en, .gated_clk(normal_clk));

  always_ff @(posedge normal_clk) begin
    nan_8 <= nan_7;
    zero_8 <= zeros_7 == 6'd33;
    negative_8 <= negative_7;
    exponent_8 <= exponent;
    fraction_8 <= normalized[31:9];
    guard_8 <= normalized[8];
    sticky_8 <= |normalized[7:0];
  end

  // ROUNDING
  logic round_clk;
  logic [31:0] finite;

  fp32_round #(
    .EXPONENT_WIDTH(11)
  ) u_round (
    .sign(negative_8),
    .exponent(exponent_8),
    .fraction(fraction_8),
    .guard(guard_8),
    .sticky(sticky_8),
    .result(finite)
  );

  clock_gate u_round_gate (.clk, .enable(stage_valid[8]), .scan_en, .gated_clk(round_clk));

  always_ff @(posedge round_clk) begin
    if (nan_8) begin
      rounded <= 32'h7FC0_0000;
    end else if (zero_8) begin
      rounded <= 32'h0000_0000;
    end else begin
      rounded <= finite;
    end
  end

endmodule
