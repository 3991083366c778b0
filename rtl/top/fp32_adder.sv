// Pipelined FP32 addition with round to nearest even, subnormals read and written as zero.
module fp32_adder
  import wgrad_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [ADD_STAGES-1:0] stage_valid,  // bit 0 at the inputs, bit k for the registers of stage k
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum                     // formed from the last registers, not registered here
);

  // OPERANDS
  logic augend_special;
  logic addend_special;
  logic augend_nan;
  logic addend_nan;
  logic augend_infinite;
  logic addend_infinite;
  logic [30:0] augend_magnitude;
  logic [30:0] addend_magnitude;
  logic augend_larger;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [7:0] augend_lead;
  logic [7:0] addend_lead;
  logic [7:0] shift;

  always_comb begin
    augend_special = &augend[30:23];
    addend_special = &addend[30:23];
    augend_nan = augend_special & (|augend[22:0]);
    addend_nan = addend_special & (|addend[22:0]);
    augend_infinite = augend_special & ~(|augend[22:0]);
    addend_infinite = addend_special & ~(|addend[22:0]);
    augend_magnitude = (|augend[30:23]) ? augend[30:0] : 31'd0;
    addend_magnitude = (|addend[30:23]) ? addend[30:0] : 31'd0;
  end

  // SWAP
  // Both exponent differences are formed beside the compare, which then only selects one of them.
  always_comb begin
    augend_larger = augend_magnitude >= addend_magnitude;
    augend_lead = augend_magnitude[30:23] - addend_magnitude[30:23];
    addend_lead = addend_magnitude[30:23] - augend_magnitude[30:23];
    larger = augend_larger ? augend_magnitude : addend_magnitude;
    smaller = augend_larger ? addend_magnitude : augend_magnitude;
    shift = augend_larger ? augend_lead : addend_lead;
  end

  logic swap_clk;
  logic [7:0] big_exponent_1;
  logic [23:0] big_significand_1;
  logic [23:0] small_significand_1;
  logic [7:0] shift_1;
  logic subtract_1;
  logic sign_1;
  logic nan_1;
  logic infinite_1;
  logic infinite_sign_1;
  logic zero_sign_1;

  clock_gate u_swap_gate (.clk, .enable(stage_valid[0]), .scan_en, .gated_clk(swap_clk));

  always_ff @(posedge swap_clk) begin
    big_exponent_1 <= larger[30:23];
    big_significand_1 <= {|larger[30:23], larger[22:0]};
    small_significand_1 <= {|smaller[30:23], smaller[22:0]};
    shift_1 <= shift;
    subtract_1 <= augend[31] ^ addend[31];
    sign_1 <= augend_larger ? augend[31] : addend[31];
    nan_1 <= augend_nan | addend_nan | augend_infinite & addend_infinite & (augend[31] ^ addend[31]);
    infinite_1 <= augend_infinite | addend_infinite;
    infinite_sign_1 <= augend_infinite ? augend[31] : addend[31];
    zero_sign_1 <= augend[31] & addend[31];
  end

  // ALIGNMENT
  // The smaller significand keeps a guard and a round bit, and every bit shifted below them joins the sticky bit.
  logic align_clk;
  logic [50:0] shifted;
  logic [26:0] aligned;
  logic [7:0] big_exponent_2;
  logic [23:0] big_significand_2;
  logic [26:0] aligned_2;
  logic subtract_2;
  logic sign_2;
  logic nan_2;
  logic infinite_2;
  logic infinite_sign_2;
  logic zero_sign_2;

  always_comb begin
    shifted = {small_significand_1, 27'd0} >> shift_1[4:0];
    if (|shift_1[7:5]) begin
      aligned = {26'd0, |small_significand_1};
    end else begin
      aligned = {shifted[50:25], |shifted[24:0]};
    end
  end

  clock_gate u_align_gate (.clk, .enable(stage_valid[1]), .scan_en, .gated_clk(align_clk));

  always_ff @(posedge align_clk) begin
    big_exponent_2 <= big_exponent_1;
    big_significand_2 <= big_significand_1;
    aligned_2 <= aligned;
    subtract_2 <= subtract_1;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    infinite_2 <= infinite_1;
    infinite_sign_2 <= infinite_sign_1;
    zero_sign_2 <= zero_sign_1;
  end

  // ADDITION
  // The larger magnitude comes first, so a difference is never negative.
  logic total_clk;
  logic [27:0] total;
  logic [7:0] big_exponent_3;
  logic [27:0] total_3;
  logic sign_3;
  logic nan_3;
  logic infinite_3;
  logic infinite_sign_3;
  logic zero_sign_3;

  accum_sparse_adder #(
    .WIDTH(28)
  ) u_add (
    .a({1'b0, big_significand_2, 3'b000}),
    .b({1'b0, aligned_2} ^ {28{subtract_2}}),
    .carry_in(subtract_2),
    .sum(total),
    .carry_out()
  );

  clock_gate u_total_gate (.clk, .enable(stage_valid[2]), .scan_en, .gated_clk(total_clk));

  always_ff @(posedge total_clk) begin
    big_exponent_3 <= big_exponent_2;
    total_3 <= total;
    sign_3 <= sign_2;
    nan_3 <= nan_2;
    infinite_3 <= infinite_2;
    infinite_sign_3 <= infinite_sign_2;
    zero_sign_3 <= zero_sign_2;
  end

  // LEADING ZEROS
  logic zeros_clk;
  logic [4:0] zeros;
  logic [7:0] big_exponent_4;
  logic [27:0] total_4;
  logic [4:0] zeros_4;
  logic sign_4;
  logic nan_4;
  logic infinite_4;
  logic infinite_sign_4;
  logic zero_sign_4;

  accum_leading_zeros #(.WIDTH(28)) u_zeros (.value(total_3), .count(zeros));

  clock_gate u_zeros_gate (.clk, .enable(stage_valid[3]), .scan_en, .gated_clk(zeros_clk));

  always_ff @(posedge zeros_clk) begin
    big_exponent_4 <= big_exponent_3;
    total_4 <= total_3;
    zeros_4 <= zeros;
    sign_4 <= sign_3;
    nan_4 <= nan_3;
    infinite_4 <= infinite_3;
    infinite_sign_4 <= infinite_sign_3;
    zero_sign_4 <= zero_sign_3;
  end

  // NORMALIZATION
  // The sum has its binary point below bit 26, so a leading one at bit 27 raises the exponent by one.
  logic normal_clk;
  logic [27:0] normalized;
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_5;
  logic [22:0] fraction_5;
  logic guard_5;
  logic sticky_5;
  logic zero_5;
  logic sign_5;
  logic nan_5;
  logic infinite_5;
  logic infinite_sign_5;
  logic zero_sign_5;

  assign normalized = total_4 << zeros_4;
  assign exponent = $signed({2'b00, big_exponent_4}) + 10'sd1 - $signed({5'b00000, zeros_4});

  clock_gate u_normal_gate (.clk, .enable(stage_valid[4]), .scan_en, .gated_clk(normal_clk));

  always_ff @(posedge normal_clk) begin
    exponent_5 <= exponent;
    fraction_5 <= normalized[26:4];
    guard_5 <= normalized[3];
    sticky_5 <= |normalized[2:0];
    zero_5 <= zeros_4 == 5'd28;
    sign_5 <= sign_4;
    nan_5 <= nan_4;
    infinite_5 <= infinite_4;
    infinite_sign_5 <= infinite_sign_4;
    zero_sign_5 <= zero_sign_4;
  end

  // ROUNDING AND SPECIAL VALUES
  logic [31:0] finite;

  fp32_round #(
    .EXPONENT_WIDTH(10)
  ) u_round (
    .sign(sign_5),
    .exponent(exponent_5),
    .fraction(fraction_5),
    .guard(guard_5),
    .sticky(sticky_5),
    .result(finite)
  );

  always_comb begin
    if (nan_5) begin
      sum = 32'h7FC0_0000;
    end else if (infinite_5) begin
      sum = {infinite_sign_5, 8'hFF, 23'd0};
    end else if (zero_5) begin
      sum = {zero_sign_5, 31'd0};
    end else begin
      sum = finite;
    end
  end

endmodule
