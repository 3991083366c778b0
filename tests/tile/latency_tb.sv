// Bench that measures the cycles from an operation at the tile's operand pins to its partial sum at the output pins.
`timescale 1ps / 1ps

module latency_tb;
  import wgrad_pkg::*;

  localparam int PERIOD = 900;
  localparam int LIMIT = 8;
  localparam int WINDOW = 16;
  localparam int OPERATIONS = 8;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] op_data = '0;
  logic [7:0] op_ctrl = '0;
  logic [TILE_PSUM_WIDTH-1:0] ps_data;
  logic ps_valid;
  logic [15:0] sh_out;
  logic [3:0] scan_out;

  wgrad_tile u_tile (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .op_data  (op_data),
    .op_ctrl  (op_ctrl),
    .ps_data  (ps_data),
    .ps_valid (ps_valid),
    .sh_in    (16'd0),
    .sh_out   (sh_out),
    .scan_in  (4'd0),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s", message);
  endtask

  // OPERANDS
  // Every lane holds the same output gradient and channel c holds 2^c, so each channel sums eight equal products.
  function automatic logic [15:0] gradient_of(input int index);
    return {1'(index % 2), 8'(100 + 3 * index), 7'(17 * index + 5)};
  endfunction

  function automatic logic [TILE_PSUM_WIDTH-1:0] expected_sum(input logic [15:0] gradient);
    logic [TILE_PSUM_WIDTH-1:0] word;
    logic [30:0] magnitude;
    magnitude = 31'(128 + gradient[6:0]) << 22;
    for (int c = 0; c < CHANNELS; c++)
      word[PSUM_WIDTH*c +: PSUM_WIDTH] = {9'(gradient[14:7]) + 9'(127 + c), gradient[15] ? -magnitude : magnitude};
    return word;
  endfunction

  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // MEASUREMENT
  // Inputs change and outputs are read at the falling edge. The operation is driven at the falling edge of cycle n
  // and sampled at the end of it, so the count of falling edges up to ps_valid is the latency in cycles.
  task automatic measure(input int index, output int latency);
    logic [15:0] gradient;
    logic [TILE_PSUM_WIDTH-1:0] want;
    logic [TILE_PSUM_WIDTH-1:0] previous;

    gradient = gradient_of(index);
    want = expected_sum(gradient);
    op_ctrl = 8'((1 << CTRL_VALID) | (1 << CTRL_LOAD_DY));
    op_data = {LANES{gradient}};
    latency = 0;
    previous = ps_data;
    for (int cycle = 1; cycle <= WINDOW && latency == 0; cycle++) begin
      @(negedge clk);
      op_ctrl = '0;
      op_data = noise();
      if (ps_valid === 1'b1)
        latency = cycle;
      else if (ps_valid !== 1'b0)
        fail($sformatf("operation %0d: ps_valid is %b %0d cycles after the operation", index, ps_valid, cycle));
      else
        previous = ps_data;
    end

    if (latency == 0) begin
      fail($sformatf("operation %0d: no ps_valid within %0d cycles", index, WINDOW));
      return;
    end
    if (ps_data !== want)
      fail($sformatf("operation %0d: ps_data %h with ps_valid, expected %h", index, ps_data, want));
    if (previous === want)
      fail($sformatf("operation %0d: ps_data held the sum a cycle before ps_valid", index));
    @(negedge clk);
    if (ps_valid !== 1'b0)
      fail($sformatf("operation %0d: ps_valid is %b in the cycle after the partial sum", index, ps_valid));
    $display("operation %0d: latency %0d cycles", index, latency);
  endtask

  // RUN
  initial begin
    int expected;
    int latency;
    int first;

    if (!$value$plusargs("latency=%d", expected))
      expected = TILE_LATENCY;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      op_ctrl = 8'((1 << CTRL_LOAD_ACT) | (c << CTRL_CHAN_LSB));
      op_data = {LANES{16'(16'h3F80 + (c << 7))}};
      @(negedge clk);
    end
    op_ctrl = 8'(1 << CTRL_SWAP);
    op_data = noise();
    @(negedge clk);
    op_ctrl = '0;
    repeat (WINDOW) begin
      @(negedge clk);
      if (ps_valid !== 1'b0)
        fail($sformatf("ps_valid is %b with no operation", ps_valid));
    end

    first = 0;
    for (int i = 0; i < OPERATIONS; i++) begin
      measure(i, latency);
      if (first == 0)
        first = latency;
      else if (latency != first)
        fail($sformatf("operation %0d: latency %0d, operation 0 had %0d", i, latency, first));
      repeat (WINDOW) @(negedge clk);
    end

    $display("latency: measured %0d, expected %0d, limit %0d", first, expected, LIMIT);
    if (first != expected)
      fail($sformatf("measured latency %0d differs from the expected %0d", first, expected));
    if (first > LIMIT)
      fail($sformatf("measured latency %0d is above the limit of %0d", first, LIMIT));
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: tile latency %0d cycles in %0d operations", first, OPERATIONS);
    $finish;
  end

endmodule
