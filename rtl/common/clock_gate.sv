// Clock gate on the kit's integrated gating cell, enabled by enable or scan_en.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
