// Reset synchronizer: asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // TEST BYPASS
  // The bypass is one kit cell, kept through synthesis and layout, so that case analysis of test_mode cuts the raw
  // reset in functional mode. The stages clear with the raw reset, so (test_mode & rst_n) | stages[1] selects the
  // raw reset in test mode and the synchronized one otherwise.
  AO21x1_ASAP7_75t_R u_bypass (
    .Y  (rst_sync_n),
    .A1 (test_mode),
    .A2 (rst_n),
    .B  (stages[1])
  );

endmodule
