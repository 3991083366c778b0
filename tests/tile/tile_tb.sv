// Self-checking bench of one tile against the vectors of the tile vector generator.

module tile_tb;
  import wgrad_pkg::*;

  localparam int STIMULUS_WIDTH = 154;
  localparam int EXPECTED_WIDTH = TILE_PSUM_WIDTH + 18;
  localparam int DEPTH = 1 << 16;
  localparam int LAST_BIT = 153;
  localparam int RESET_BIT = 152;
  localparam int PERIOD = 900;
  localparam int REPORT_LIMIT = 10;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [127:0] op_data;
  logic [7:0] op_ctrl;
  logic [TILE_PSUM_WIDTH-1:0] ps_data;
  logic ps_valid;
  logic [15:0] sh_in;
  logic [15:0] sh_out;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  logic [STIMULUS_WIDTH-1:0] stimulus [DEPTH];
  logic [EXPECTED_WIDTH-1:0] expected [DEPTH];
  logic [31:0] summary [3];

  wgrad_tile u_tile (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .op_data  (op_data),
    .op_ctrl  (op_ctrl),
    .ps_data  (ps_data),
    .ps_valid (ps_valid),
    .sh_in    (sh_in),
    .sh_out   (sh_out),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // RUN
  initial begin
    string folder;
    int cycle;
    int errors;
    int taps;
    logic [STIMULUS_WIDTH-1:0] word;
    logic [EXPECTED_WIDTH-1:0] want;
    logic want_valid;
    logic want_sh_known;
    logic [15:0] want_sh_out;

    if (!$value$plusargs("vectors=%s", folder))
      folder = ".";
    for (int i = 0; i < 3; i++)
      summary[i] = '0;
    $readmemh({folder, "/summary.hex"}, summary);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    if (summary[0] == 0 || summary[0] > DEPTH || summary[2] != CHANNELS)
      $fatal(1, "vectors in %s missing or made for %0d channels, the tile has %0d", folder, summary[2], CHANNELS);

    errors = 0;
    taps = 0;
    scan_en = 1'b0;
    scan_in = '0;
    for (cycle = 0; cycle < int'(summary[0]); cycle++) begin
      word = stimulus[cycle];
      want = expected[cycle];
      if ($isunknown(word) || $isunknown(want))
        $fatal(1, "vector line %0d unreadable", cycle);
      if (word[LAST_BIT] != (cycle == int'(summary[0]) - 1))
        $fatal(1, "vector line %0d: end marker does not match the summary", cycle);

      rst_n = word[RESET_BIT];
      sh_in = word[151:136];
      op_ctrl = word[135:128];
      op_data = word[127:0];
      @(posedge clk);
      #(PERIOD / 4);

      want_valid = want[TILE_PSUM_WIDTH];
      want_sh_out = want[TILE_PSUM_WIDTH+16:TILE_PSUM_WIDTH+1];
      want_sh_known = want[TILE_PSUM_WIDTH+17];
      if (ps_valid !== want_valid || want_valid && ps_data !== want[TILE_PSUM_WIDTH-1:0]
          || want_sh_known && sh_out !== want_sh_out || scan_out !== 4'd0) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("cycle %0d: ps_valid %b ps_data %h sh_out %h scan_out %h, expected ps_valid %b ps_data %h sh_out %h",
                   cycle, ps_valid, ps_data, sh_out, scan_out, want_valid, want[TILE_PSUM_WIDTH-1:0], want_sh_out);
      end
      taps += int'(want_valid);
      @(negedge clk);
    end

    if (taps != int'(summary[1]))
      $fatal(1, "checked %0d taps, the vectors hold %0d", taps, summary[1]);
    if (errors != 0)
      $fatal(1, "FAIL: %0d of %0d cycles differ", errors, cycle);
    $display("PASS: %0d cycles, %0d taps, %0d channels", cycle, taps, CHANNELS);
    $finish;
  end

endmodule
