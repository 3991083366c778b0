// Shift bench of the engine's eight scan chains against their traced lengths and inversions.
`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 5.0;
  localparam int RESET_AXIL_PERIODS = 3;
  localparam int REPORT_LIMIT = 5;

  // CLOCKS
  // In shift mode both clocks run at the same 200 MHz, here in phase.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) axil_clk = ~axil_clk;

  // PORTS
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  `include "quiet_engine.svh"

  // EXPECTATIONS
  int length [CHAINS];
  int inverted [CHAINS];
  int margin;
  int cycles;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int errors [CHAINS];

  string expected_file;
  int expected_lines;

  initial begin
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "scan shift: FAIL: no +expected=FILE of traced chain lengths and inversions");
    end
    expected_lines = $fopen(expected_file, "r");
    if (expected_lines == 0) begin
      $fatal(1, "scan shift: FAIL: cannot read %s", expected_file);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(expected_lines, "%d %d", length[i], inverted[i]) != 2) begin
        $fatal(1, "scan shift: FAIL: %s has no line for chain %0d", expected_file, i);
      end
      if (length[i] < 1 || inverted[i] < 0 || inverted[i] > 1) begin
        $fatal(1, "scan shift: FAIL: chain %0d has length %0d and inversion %0d", i, length[i], inverted[i]);
      end
    end
    $fclose(expected_lines);
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] + margin > cycles) begin
        cycles = length[i] + margin;
      end
    end
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = new[cycles];
      for (int n = 0; n < cycles; n++) begin
        pattern[i][n] = 1'($urandom);
      end
    end
  end

  // RESET
  // Both resets are held for the minimum of three axil_clk periods with test_mode set, which bypasses
  // the reset synchronizers, and released before the shift.
  initial begin
    #(SHIFT_PERIOD / 4);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(RESET_AXIL_PERIODS * SHIFT_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
  end

  // SHIFT
  // Before rising edge m the bench reads what edge m - 1 shifted out, which is the bit driven before edge m - L,
  // and then drives bit m.
  int expected;

  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    for (int m = 0; m <= cycles; m++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (m >= length[i]) begin
          expected = pattern[i][m - length[i]] ^ inverted[i];
          checked[i]++;
          if (scan_out[i] !== 1'(expected)) begin
            errors[i]++;
            if (errors[i] <= REPORT_LIMIT) begin
              $display("scan shift: chain %0d: bit %0d of the pattern came out as %b after %0d shifts, expected %0d",
                       i, m - length[i], scan_out[i], m, expected);
            end
          end
        end
        if (m < cycles) begin
          scan_in[i] = pattern[i][m];
        end
      end
      @(negedge clk);
    end
    report();
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan shift: chain %0d: length %0d, inverted %0d, %0d bits checked, %0d wrong",
               i, length[i], inverted[i], checked[i], errors[i]);
      if (errors[i] > 0 || checked[i] < margin) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "scan shift: FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("scan shift: PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  endtask

endmodule
