`timescale 1ps / 1ps

module engine_tb;
  import wgrad_pkg::*;

  localparam int CLK_HALF_PS = 450;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int MAX_ROWS = 6;
  localparam int MAX_STRIPS = 56;
  localparam int MAX_WIDTH = 64 * MAX_STRIPS;

  logic         clk = 1'b0;
  logic         axil_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axil_rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         irq;
  logic [7:0]   scan_out;

  always #(CLK_HALF_PS * 1ps) clk = ~clk;

  // The register clock is the core clock divided by two, as outside the engine.
  always @(posedge clk) axil_clk = ~axil_clk;

  wgrad_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
  endtask

  // AXI4-LITE MASTER
  // Inputs change at the falling edge, and a handshake seen at the falling edge
  // completes at the next rising edge.
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input logic [1:0] expected);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    @(negedge axil_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      @(negedge axil_clk);
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
    end while (s_axil_awvalid || s_axil_wvalid);
    do begin
      response_taken = s_axil_bvalid;
      if (response_taken && s_axil_bresp !== expected)
        fail($sformatf("write 0x%02h: response %0d, expected %0d", address, s_axil_bresp, expected));
      @(negedge axil_clk);
    end while (!response_taken);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, input logic [1:0] expected);
    bit address_taken;
    bit data_taken;
    @(negedge axil_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
      address_taken = s_axil_arready;
      @(negedge axil_clk);
    end while (!address_taken);
    s_axil_arvalid = 1'b0;
    do begin
      data_taken = s_axil_rvalid;
      data = s_axil_rdata;
      if (data_taken && s_axil_rresp !== expected)
        fail($sformatf("read 0x%02h: response %0d, expected %0d", address, s_axil_rresp, expected));
      @(negedge axil_clk);
    end while (!data_taken);
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    axil_read(address, data, OKAY);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read 0x%02h = 0x%08h, expected 0x%08h", address, data, value));
  endtask

  // JOB DATA
  // Mostly zeros with a few ones, minus ones, twos and halves, at random places.
  logic [15:0] x_value [CHANNELS][MAX_ROWS][MAX_WIDTH];
  logic [15:0] dy_value [K_MAX][MAX_ROWS][MAX_WIDTH];
  real         expected [CHANNELS][9 * K_MAX];

  function automatic logic [15:0] sparse_value(int density);
    logic [15:0] choices [4] = '{16'h3F80, 16'hBF80, 16'h4000, 16'h3F00};
    if (($urandom % 100) >= density) return 16'h0000;
    return choices[$urandom % 4];
  endfunction

  // Exact for the values of this bench: a double with no bits below the FP32 fraction.
  function automatic logic [31:0] fp32_bits(real v);
    logic [63:0] d;
    d = $realtobits(v);
    if (d[62:0] == '0) return {d[63], 31'd0};
    return {d[63], 8'(int'(d[62:52]) - 1023 + 127), d[51:29]};
  endfunction

  function automatic real power_of_two(int e);
    real p = 1.0;
    for (int i = 0; i < e; i++) p = p * 2.0;
    for (int i = 0; i > e; i--) p = p / 2.0;
    return p;
  endfunction

  function automatic real bf16_real(logic [15:0] v);
    real magnitude;
    if (v[14:7] == 0) return 0.0;
    magnitude = (128.0 + v[6:0]) * power_of_two(int'(v[14:7]) - 134);
    return v[15] ? -magnitude : magnitude;
  endfunction

  function automatic logic [15:0] dy_at(int k, int row, int column, int rows, int width);
    if (row < 0 || row >= rows || column < 0 || column >= width) return 16'h0000;
    return dy_value[k][row][column];
  endfunction

  task automatic make_job(int k_count, int rows, int strips, int density);
    int width = 64 * strips;
    for (int c = 0; c < CHANNELS; c++)
      for (int y = 0; y < rows; y++)
        for (int x = 0; x < width; x++)
          x_value[c][y][x] = sparse_value(density);
    for (int k = 0; k < k_count; k++)
      for (int y = 0; y < rows; y++)
        for (int x = 0; x < width; x++)
          dy_value[k][y][x] = sparse_value(density);

    // Entry 9k+3r+t pairs activation row y with output-gradient row y+r-1 shifted by t-1.
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 9 * K_MAX; i++)
        expected[c][i] = 0.0;
    if (density == 0) return;
    for (int k = 0; k < k_count; k++)
      for (int r = 0; r < 3; r++)
        for (int t = 0; t < 3; t++)
          for (int c = 0; c < CHANNELS; c++)
            for (int y = 0; y < rows; y++)
              for (int x = 0; x < width; x++)
                expected[c][9 * k + 3 * r + t] += bf16_real(x_value[c][y][x])
                                                 * bf16_real(dy_at(k, y + r - 1, x + t - 1, rows, width));
  endtask

  // STREAM DRIVER
  logic [255:0] beats [$];
  bit           beat_last [$];
  int           stream_length = 0;

  task automatic push_row(int k, int row, int strip, int rows, int width);
    logic [255:0] beat;
    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < 16; m++)
        beat[16 * m +: 16] = dy_at(k, row, 64 * strip + 16 * b + m - 1, rows, width);
      beats.push_back(beat);
      beat_last.push_back(0);
    end
    beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat[15:0] = dy_at(k, row, 64 * strip + 63, rows, width);
    beat[31:16] = dy_at(k, row, 64 * strip + 64, rows, width);
    beats.push_back(beat);
    beat_last.push_back(0);
  endtask

  task automatic make_stream(int k_count, int rows, int strips);
    int width = 64 * strips;
    logic [255:0] beat;
    beats.delete();
    beat_last.delete();
    for (int n = 0; n < strips; n++)
      for (int y = 0; y < rows; y++) begin
        for (int c = 0; c < CHANNELS; c++)
          for (int b = 0; b < 4; b++) begin
            for (int m = 0; m < 16; m++)
              beat[16 * m +: 16] = x_value[c][y][64 * n + 16 * b + m];
            beats.push_back(beat);
            beat_last.push_back(0);
          end
        if (y == 0) begin
          for (int k = 0; k < k_count; k++) push_row(k, 0, n, rows, width);
          if (rows > 1)
            for (int k = 0; k < k_count; k++) push_row(k, 1, n, rows, width);
        end else if (y + 1 < rows) begin
          for (int k = 0; k < k_count; k++) push_row(k, y + 1, n, rows, width);
        end
      end
    beat_last[beat_last.size() - 1] = 1;
    stream_length = beats.size();
  endtask

  int  stream_gaps = 0;
  bit  stream_go = 0;
  int  stream_sent = 0;
  bit  stream_taken = 0;

  // Paced source: one pause before a given beat, or one idle cycle in idle_period.
  bit  paced = 0;
  int  pause_beat = -1;
  int  pause_left = 0;
  int  idle_period = 0;
  int  idle_phase = 0;
  int  paced_cycle = -1;    // cycles since the engine first raised tready
  bit  idle_due = 0;
  bit  source_idle;

  always @(negedge clk) begin
    if (stream_taken) begin
      stream_sent++;
      void'(beats.pop_front());
      void'(beat_last.pop_front());
    end

    // A paced source starts in the first cycle in which the engine is ready, so that the idle pattern's phase
    // counts from the START as the stream port sees it. An idle cycle that falls due while a beat is held waits
    // until the beat is taken, because a valid beat is never withdrawn.
    source_idle = 0;
    if (paced && stream_go) begin
      if (paced_cycle < 0 && s_axis_tready) paced_cycle = 0;
      if (paced_cycle < 0) begin
        source_idle = 1;
      end else begin
        if (idle_period > 0 && paced_cycle >= idle_phase && (paced_cycle - idle_phase) % idle_period == 0)
          idle_due = 1;
        paced_cycle++;
        if (pause_left > 0 && stream_length - beats.size() == pause_beat) begin
          source_idle = 1;
          pause_left--;
        end else if (idle_due && (!s_axis_tvalid || stream_taken)) begin
          source_idle = 1;
          idle_due = 0;
        end
      end
    end

    if (stream_go && beats.size() > 0 && !source_idle && (stream_gaps == 0 || ($urandom % 100) >= stream_gaps)) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[0];
      s_axis_tlast = beat_last[0];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
    stream_taken = s_axis_tvalid && s_axis_tready;
  end

  // GRADIENT STREAM MONITOR
  int           drain_stalls = 0;
  logic [127:0] drained [$];
  bit           drained_last [$];

  always @(negedge clk) begin
    m_axis_tready = (drain_stalls == 0) || (($urandom % 100) >= drain_stalls);
    if (m_axis_tvalid && m_axis_tready) begin
      drained.push_back(m_axis_tdata);
      drained_last.push_back(m_axis_tlast);
    end
  end

  task automatic check_drain(int k_count, string name);
    int groups = (9 * k_count + 3) / 4;
    int mismatches = 0;
    if (drained.size() != CHANNELS * groups) begin
      fail($sformatf("%s: %0d gradient beats, expected %0d", name, drained.size(), CHANNELS * groups));
      return;
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int j = 0; j < groups; j++) begin
        int beat = c * groups + j;
        if (drained_last[beat] != (beat == CHANNELS * groups - 1)) fail($sformatf("%s: tlast on beat %0d", name, beat));
        for (int m = 0; m < 4; m++) begin
          int i = 4 * j + m;
          logic [31:0] want = (i < 9 * k_count) ? fp32_bits(expected[c][i]) : 32'd0;
          if (drained[beat][32 * m +: 32] !== want) begin
            if (mismatches < 8) fail($sformatf("%s: channel %0d entry %0d = 0x%08h, expected 0x%08h",
                                               name, c, i, drained[beat][32 * m +: 32], want));
            mismatches++;
          end
        end
      end
    if (mismatches > 0) fail($sformatf("%s: %0d entries differ", name, mismatches));
  endtask

  // TILE LATENCY IN EVERY INSTANCE
  // Each tile's ps_valid is compared on every cycle with its operand valid bit d cycles earlier, for every d in the
  // window; only the tile's own latency agrees throughout. Cycles within the window of a reset are left out.
  localparam int LATENCY_WINDOW = 15;
  localparam int LATENCY_LIMIT = 8;

  wire [TILES-1:0] probe_op_valid = {dut.u_tile_7.op_ctrl[CTRL_VALID], dut.u_tile_6.op_ctrl[CTRL_VALID],
                                     dut.u_tile_5.op_ctrl[CTRL_VALID], dut.u_tile_4.op_ctrl[CTRL_VALID],
                                     dut.u_tile_3.op_ctrl[CTRL_VALID], dut.u_tile_2.op_ctrl[CTRL_VALID],
                                     dut.u_tile_1.op_ctrl[CTRL_VALID], dut.u_tile_0.op_ctrl[CTRL_VALID]};
  wire [TILES-1:0] probe_ps_valid = {dut.u_tile_7.ps_valid, dut.u_tile_6.ps_valid, dut.u_tile_5.ps_valid,
                                     dut.u_tile_4.ps_valid, dut.u_tile_3.ps_valid, dut.u_tile_2.ps_valid,
                                     dut.u_tile_1.ps_valid, dut.u_tile_0.ps_valid};
  wire [TILES-1:0] probe_rst_n = {dut.u_tile_7.rst_n, dut.u_tile_6.rst_n, dut.u_tile_5.rst_n, dut.u_tile_4.rst_n,
                                  dut.u_tile_3.rst_n, dut.u_tile_2.rst_n, dut.u_tile_1.rst_n, dut.u_tile_0.rst_n};

  logic [LATENCY_WINDOW:1] op_valid_history [TILES];
  logic [LATENCY_WINDOW:1] latency_agrees [TILES] = '{default: '1};
  int released_cycles [TILES] = '{default: 0};
  int partial_sums_seen [TILES] = '{default: 0};

  always @(negedge clk) begin
    for (int j = 0; j < TILES; j++) begin
      if (probe_rst_n[j] !== 1'b1) begin
        released_cycles[j] = 0;
      end else if (released_cycles[j] <= LATENCY_WINDOW) begin
        released_cycles[j]++;
      end else begin
        for (int d = 1; d <= LATENCY_WINDOW; d++)
          if (probe_ps_valid[j] !== op_valid_history[j][d])
            latency_agrees[j][d] = 1'b0;
        partial_sums_seen[j] += int'(probe_ps_valid[j] === 1'b1);
      end
      op_valid_history[j] = {op_valid_history[j][LATENCY_WINDOW-1:1], probe_op_valid[j]};
    end
  end

  task automatic check_tile_latency();
    int expected_latency;
    int latency;
    if (!$value$plusargs("latency=%d", expected_latency))
      expected_latency = TILE_LATENCY;
    for (int j = 0; j < TILES; j++) begin
      latency = 0;
      for (int d = 1; d <= LATENCY_WINDOW; d++)
        if (latency_agrees[j][d])
          latency = latency == 0 ? d : -1;
      if (partial_sums_seen[j] == 0)
        fail($sformatf("tile %0d: no partial sum seen", j));
      else if (latency <= 0)
        fail($sformatf("tile %0d: no single latency within %0d cycles fits its partial sums", j, LATENCY_WINDOW));
      else if (latency != expected_latency || latency > LATENCY_LIMIT)
        fail($sformatf("tile %0d: latency %0d, expected %0d, limit %0d", j, latency, expected_latency, LATENCY_LIMIT));
      else
        $display("tile %0d: latency %0d cycles over %0d partial sums", j, latency, partial_sums_seen[j]);
    end
  endtask

  // JOBS
  task automatic wait_done(int limit_cycles, string name);
    logic [31:0] status;
    int cycles = 0;
    do begin
      repeat (16) @(posedge axil_clk);
      cycles += 32;
      axil_read(8'h0C, status, OKAY);
    end while (!status[1] && cycles < limit_cycles);
    if (!status[1]) fail($sformatf("%s: no DONE after %0d cycles", name, limit_cycles));
    if (status[0]) fail($sformatf("%s: BUSY with DONE", name));
  endtask

  task automatic configure(int k_count, int rows, int strips);
    axil_write(8'h14, k_count, 4'hF, OKAY);
    axil_write(8'h18, rows, 4'hF, OKAY);
    axil_write(8'h1C, strips, 4'hF, OKAY);
  endtask

  task automatic run_job(int k_count, int rows, int strips, int density, string name, bit check_rate);
    logic [31:0] taps;
    logic [31:0] active;
    real rate;
    make_job(k_count, rows, strips, density);
    make_stream(k_count, rows, strips);
    drained.delete();
    drained_last.delete();
    configure(k_count, rows, strips);
    axil_write(8'h0C, 32'h6, 4'hF, OKAY);
    axil_write(8'h08, 32'h1, 4'hF, OKAY);
    stream_go = 1;
    wait_done(40 * (9 * k_count * rows * strips + 200), name);
    stream_go = 0;
    if (beats.size() != 0) fail($sformatf("%s: %0d input beats not taken", name, beats.size()));
    check_drain(k_count, name);
    axil_read(8'h20, taps, OKAY);
    axil_read(8'h24, active, OKAY);
    if (taps != 9 * k_count * rows * strips)
      fail($sformatf("%s: TAPS %0d, expected %0d", name, taps, 9 * k_count * rows * strips));
    rate = 64.0 * CHANNELS * taps / active;
    $display("%s: K %0d H %0d S %0d, TAPS %0d ACTIVE %0d, %0.2f MACs a cycle",
             name, k_count, rows, strips, taps, active, rate);
    if (check_rate && active != taps)
      fail($sformatf("%s: ACTIVE %0d differs from TAPS %0d at full stream rate", name, active, taps));
    expect_read(8'h0C, 32'h2, 32'h7);
  endtask

  // STREAM RATE
  // Jobs at C = CHANNELS, two rows and two strips. The source may fall short of one beat a cycle by the margin N of
  // the input rate rule, (5K + 4C) beats in every 9K - N cycles, and every pass must still follow the one before it.
  localparam int RATE_K [2] = '{8, 9};

  task automatic run_paced_job(int k_count, int beat, int pause, int period, int phase, string name,
                               int rows = 2, int strips = 2);
    paced = 1;
    pause_beat = beat;
    pause_left = pause;
    idle_period = period;
    idle_phase = phase;
    paced_cycle = -1;
    idle_due = 0;
    run_job(k_count, rows, strips, 20, name, 1);
    paced = 0;
  endtask

  task automatic run_rate();
    int margin;
    int beat;
    if (!$value$plusargs("rate_margin=%d", margin)) margin = 3;
    $display("rate margin N = %0d cycles", margin);

    // SINGLE PAUSE
    foreach (RATE_K[i])
      for (int position = 4; position <= 6; position++) begin
        beat = position * CHANNELS + 10 * RATE_K[i];
        for (int pause = 1; pause <= 4 * RATE_K[i] - 4 * CHANNELS - margin; pause++)
          run_paced_job(RATE_K[i], beat, pause, 0, 0, $sformatf("pause %0d before beat %0d", pause, beat));
      end

    // IDLE PATTERNS
    foreach (RATE_K[i])
      for (int period = 8; period <= 9; period++)
        for (int phase = 0; phase < period; phase++)
          run_paced_job(RATE_K[i], -1, 0, period, phase, $sformatf("idle 1 in %0d phase %0d", period, phase));
  endtask

  // A wider search of one shape: one pause of each allowed length before every step-th beat, and the idle patterns.
  task automatic run_rate_sweep();
    int margin;
    int k_count;
    int rows;
    int strips;
    int step;
    int beats_in_job;
    if (!$value$plusargs("rate_margin=%d", margin)) margin = 3;
    if (!$value$plusargs("k=%d", k_count)) k_count = 8;
    if (!$value$plusargs("rows=%d", rows)) rows = 2;
    if (!$value$plusargs("strips=%d", strips)) strips = 2;
    if (!$value$plusargs("step=%d", step)) step = 5;
    $display("rate sweep: margin N = %0d cycles, K %0d H %0d S %0d, a pause before every %0d beats", margin, k_count,
             rows, strips, step);
    beats_in_job = strips * rows * (4 * CHANNELS + 5 * k_count);
    for (int beat = 1; beat < beats_in_job; beat += step)
      for (int pause = 1; pause <= 4 * k_count - 4 * CHANNELS - margin; pause++)
        run_paced_job(k_count, beat, pause, 0, 0, $sformatf("pause %0d before beat %0d", pause, beat), rows, strips);
    for (int period = 8; period <= 9; period++)
      for (int phase = 0; phase < period; phase++)
        run_paced_job(k_count, -1, 0, period, phase, $sformatf("idle 1 in %0d phase %0d", period, phase), rows, strips);
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  logic [31:0] value;
  logic        ready_seen;
  int          sent_before;
  string       test;

  initial begin
    if (!$value$plusargs("seed=%d", value)) value = 1;
    void'($urandom(value));

    // RESET
    // Both resets fall just after time 0, so that the reset synchronizers see an edge whatever state they start in.
    #1ps;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // STREAM RATE RUN
    if ($value$plusargs("test=%s", test) && test == "rate") begin
      run_rate();
      finish_bench();
    end
    if (test == "rate_sweep") begin
      run_rate_sweep();
      finish_bench();
    end

    // IDENTITY AND CAPABILITIES
    expect_read(8'h00, 32'h5747_0100);
    expect_read(8'h04, {10'd0, 5'd22, 5'd8, 8'd64, 4'(CHANNELS)});
    expect_read(8'h14, 32'd8);
    expect_read(8'h18, 32'd1);
    expect_read(8'h1C, 32'd1);
    expect_read(8'h0C, 32'd0);

    // REFUSED REQUESTS
    axil_read(8'h28, value, SLVERR);
    axil_read(8'h02, value, SLVERR);
    axil_write(8'h30, 32'h1, 4'hF, SLVERR);
    axil_write(8'h14, 32'd7, 4'hF, OKAY);
    axil_write(8'h08, 32'h1, 4'hF, SLVERR);
    axil_write(8'h14, 32'd23, 4'hF, OKAY);
    axil_write(8'h08, 32'h1, 4'hF, SLVERR);
    axil_write(8'h14, 32'd8, 4'hF, OKAY);
    axil_write(8'h18, 32'd0, 4'hF, OKAY);
    axil_write(8'h08, 32'h1, 4'hF, SLVERR);
    axil_write(8'h18, 32'd1, 4'hF, OKAY);
    axil_write(8'h1C, 32'd0, 4'hF, OKAY);
    axil_write(8'h08, 32'h1, 4'hF, SLVERR);
    axil_write(8'h1C, 32'd1, 4'hF, OKAY);
    axil_write(8'h08, 32'h0, 4'hF, OKAY);
    expect_read(8'h0C, 32'd0);

    // BYTE ENABLES
    axil_write(8'h18, 32'h0000_0305, 4'h1, OKAY);
    expect_read(8'h18, 32'h5);
    axil_write(8'h18, 32'h0000_0305, 4'h2, OKAY);
    expect_read(8'h18, 32'h305);
    axil_write(8'h10, 32'h1, 4'h0, OKAY);
    expect_read(8'h10, 32'h0);
    axil_write(8'h10, 32'h1, 4'h1, OKAY);
    expect_read(8'h10, 32'h1);

    // JOBS AT FULL STREAM RATE
    run_job(8, 3, 2, 20, "small", 1);
    if (irq !== 1'b1) fail("irq not raised with DONE and IRQ_ENABLE");
    axil_write(8'h0C, 32'h2, 4'hF, OKAY);
    if (irq !== 1'b0) fail("irq still raised after DONE was cleared");
    run_job(8, 5, 3, 10, "strips", 1);
    run_job(22, 2, 2, 10, "largest K", 1);

    // COUNTS PAST 16 BITS
    run_job(22, 6, 56, 0, "long", 1);

    // STALLS ON BOTH STREAMS
    stream_gaps = 30;
    drain_stalls = 40;
    run_job(9, 1, 3, 30, "stalls", 0);
    stream_gaps = 0;
    drain_stalls = 0;

    // CONFIGURATION HELD WHILE BUSY
    make_job(8, 2, 1, 20);
    make_stream(8, 2, 1);
    drained.delete();
    drained_last.delete();
    configure(8, 2, 1);
    axil_write(8'h0C, 32'h6, 4'hF, OKAY);
    axil_write(8'h08, 32'h1, 4'hF, OKAY);
    axil_write(8'h14, 32'd9, 4'hF, SLVERR);
    axil_write(8'h18, 32'd3, 4'hF, SLVERR);
    axil_write(8'h08, 32'h1, 4'hF, SLVERR);
    expect_read(8'h14, 32'd8);
    expect_read(8'h0C, 32'h1, 32'h3);

    // TLAST ERROR
    // The early tlast on the third beat sets the flag; the job goes on by count.
    beat_last[2] = 1;
    stream_go = 1;
    wait_done(40 * (9 * 8 * 2 + 200), "tlast");
    stream_go = 0;
    check_drain(8, "tlast");
    expect_read(8'h0C, 32'h6, 32'h7);
    axil_write(8'h0C, 32'h6, 4'hF, OKAY);
    expect_read(8'h0C, 32'h0, 32'h7);

    // CORE RESET DURING A JOB
    make_job(8, 4, 2, 20);
    make_stream(8, 4, 2);
    configure(8, 4, 2);
    axil_write(8'h08, 32'h1, 4'hF, OKAY);
    sent_before = stream_sent;
    stream_go = 1;
    wait (stream_sent > sent_before);
    repeat (300) @(posedge clk);
    ready_seen = s_axis_tready;
    #300ps;
    rst_n = 1'b0;
    #1ps;
    if (s_axis_tready !== 1'b0) fail("s_axis_tready not low in the cycle of the core reset");
    if (!ready_seen) $display("note: tready was low before the core reset");
    stream_go = 0;
    repeat (4) @(posedge axil_clk);
    expect_read(8'h0C, 32'h8, 32'hF);
    axil_write(8'h08, 32'h1, 4'hF, SLVERR);
    expect_read(8'h14, 32'd8);
    repeat (4) @(negedge axil_clk);
    rst_n = 1'b1;
    repeat (8) @(posedge axil_clk);
    expect_read(8'h0C, 32'h0, 32'hF);
    run_job(8, 2, 2, 20, "after core reset", 1);

    // CORE RESET DURING THE DRAIN
    drain_stalls = 100;
    make_job(8, 1, 1, 20);
    make_stream(8, 1, 1);
    drained.delete();
    drained_last.delete();
    configure(8, 1, 1);
    axil_write(8'h0C, 32'h6, 4'hF, OKAY);
    axil_write(8'h08, 32'h1, 4'hF, OKAY);
    stream_go = 1;
    wait (m_axis_tvalid === 1'b1);
    stream_go = 0;
    @(posedge clk);
    #300ps;
    rst_n = 1'b0;
    #1ps;
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low in the cycle of the core reset");
    repeat (4) @(negedge axil_clk);
    rst_n = 1'b1;
    drain_stalls = 0;
    repeat (8) @(negedge axil_clk);
    if (drained.size() != 0) fail("gradient beat taken from a stalled drain");
    expect_read(8'h0C, 32'h0, 32'h1F);

    // REGISTER RESET DURING A JOB
    // The job runs on and drains, but DONE stays clear.
    make_job(8, 3, 1, 20);
    make_stream(8, 3, 1);
    drained.delete();
    drained_last.delete();
    configure(8, 3, 1);
    axil_write(8'h10, 32'h1, 4'hF, OKAY);
    axil_write(8'h08, 32'h1, 4'hF, OKAY);
    sent_before = stream_sent;
    stream_go = 1;
    wait (stream_sent > sent_before);
    repeat (100) @(posedge clk);
    #300ps;
    axil_rst_n = 1'b0;
    #1ps;
    if (s_axil_awready !== 1'b0 || s_axil_arready !== 1'b0)
      fail("AXI4-Lite ready not low in the cycle of the register reset");
    repeat (4) @(negedge axil_clk);
    axil_rst_n = 1'b1;
    expect_read(8'h10, 32'h0);
    expect_read(8'h18, 32'h1);
    repeat (3000) @(posedge clk);
    stream_go = 0;
    check_drain(8, "register reset");
    expect_read(8'h0C, 32'h0, 32'h7);
    run_job(8, 1, 1, 20, "after register reset", 1);
    check_tile_latency();
    finish_bench();
  end

  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 400;
    #(limit_us * 1us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
