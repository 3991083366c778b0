// Activation buffer: four 256x64 macros side by side form one 256-bit word.
module activation_buffer_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd
);

  fakeram_256x64 u_act_ram_0 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd[63:0]),
    .rd_out  (rd[63:0])
  );

  fakeram_256x64 u_act_ram_1 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd[127:64]),
    .rd_out  (rd[127:64])
  );

  fakeram_256x64 u_act_ram_2 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd[191:128]),
    .rd_out  (rd[191:128])
  );

  fakeram_256x64 u_act_ram_3 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd[255:192]),
    .rd_out  (rd[255:192])
  );

endmodule
