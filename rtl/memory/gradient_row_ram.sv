// Output-gradient buffer: eight 256x128 macros, macro j for tile j, each with its own port.
module gradient_row_ram (
  input  logic             clk,
  input  logic [7:0]       ce,
  input  logic [7:0]       we,
  input  logic [7:0][7:0]  addr,
  input  logic [7:0][127:0] wd,
  output logic [7:0][127:0] rd
);

  fakeram_256x128 u_row_ram_0 (
    .clk     (clk),
    .ce_in   (ce[0]),
    .we_in   (we[0]),
    .addr_in (addr[0]),
    .wd_in   (wd[0]),
    .rd_out  (rd[0])
  );

  fakeram_256x128 u_row_ram_1 (
    .clk     (clk),
    .ce_in   (ce[1]),
    .we_in   (we[1]),
    .addr_in (addr[1]),
    .wd_in   (wd[1]),
    .rd_out  (rd[1])
  );

  fakeram_256x128 u_row_ram_2 (
    .clk     (clk),
    .ce_in   (ce[2]),
    .we_in   (we[2]),
    .addr_in (addr[2]),
    .wd_in   (wd[2]),
    .rd_out  (rd[2])
  );

  fakeram_256x128 u_row_ram_3 (
    .clk     (clk),
    .ce_in   (ce[3]),
    .we_in   (we[3]),
    .addr_in (addr[3]),
    .wd_in   (wd[3]),
    .rd_out  (rd[3])
  );

  fakeram_256x128 u_row_ram_4 (
    .clk     (clk),
    .ce_in   (ce[4]),
    .we_in   (we[4]),
    .addr_in (addr[4]),
    .wd_in   (wd[4]),
    .rd_out  (rd[4])
  );

  fakeram_256x128 u_row_ram_5 (
    .clk     (clk),
    .ce_in   (ce[5]),
    .we_in   (we[5]),
    .addr_in (addr[5]),
    .wd_in   (wd[5]),
    .rd_out  (rd[5])
  );

  fakeram_256x128 u_row_ram_6 (
    .clk     (clk),
    .ce_in   (ce[6]),
    .we_in   (we[6]),
    .addr_in (addr[6]),
    .wd_in   (wd[6]),
    .rd_out  (rd[6])
  );

  fakeram_256x128 u_row_ram_7 (
    .clk     (clk),
    .ce_in   (ce[7]),
    .we_in   (we[7]),
    .addr_in (addr[7]),
    .wd_in   (wd[7]),
    .rd_out  (rd[7])
  );

endmodule
