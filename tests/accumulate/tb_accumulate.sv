// Self-checking testbench of the accumulation unit, driven by a file of jobs and expected beats.
`timescale 1ns / 1ps

module tb_accumulate;
  import wgrad_pkg::*;

  localparam int DATA_WIDTH = TILES * TILE_PSUM_WIDTH;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic job_start = 1'b0;
  logic [4:0] job_k = 5'd8;
  logic [19:0] job_passes = 20'd1;
  logic [DATA_WIDTH-1:0] tile_ps_data = '0;
  logic tile_ps_valid = 1'b0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic draining;
  logic job_finished;

  always #0.45 clk = ~clk;

  wgrad_accumulate dut (
    .clk,
    .rst_n,
    .scan_en(1'b0),
    .job_start,
    .job_k,
    .job_passes,
    .tile_ps_data,
    .tile_ps_valid,
    .m_axis_tdata,
    .m_axis_tvalid,
    .m_axis_tlast,
    .m_axis_tready,
    .draining,
    .job_finished
  );

  // CHECK STATE
  int errors = 0;
  int passed_jobs = 0;
  int failed_jobs = 0;
  int ready_percent = 100;
  bit in_drain = 1'b0;
  int beats_taken = 0;
  int finished_pulses = 0;
  int bank_reads = 0;
  int bank_writes = 0;
  logic [128:0] expected [$];
  logic [128:0] offered;
  bit was_stalled = 1'b0;
  longint cycle = 0;
  longint first_beat_cycle;
  longint last_beat_cycle;
  bit last_taken = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", message);
    end
  endtask

  // STREAM MONITOR
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      bank_reads += $countones(dut.read_enable_q);
      bank_writes += $countones(dut.write_enable_q);
      if (job_finished) begin
        finished_pulses++;
        if (!last_taken) begin
          fail("job_finished without the last beat taken in the cycle before");
        end
      end else if (last_taken) begin
        fail("no job_finished in the cycle after the last beat");
      end
      last_taken = 1'b0;
      if (was_stalled && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != offered)) begin
        fail("beat changed or withdrawn before it was taken");
      end
      if (m_axis_tvalid && !draining) begin
        fail("beat offered while not draining");
      end
      if (m_axis_tvalid && !in_drain) begin
        fail("beat offered before the last tap");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (beats_taken >= expected.size()) begin
          fail("beat beyond the expected count");
        end else if ({m_axis_tlast, m_axis_tdata} !== expected[beats_taken]) begin
          fail($sformatf("beat %0d: got %0b %h, expected %0b %h", beats_taken, m_axis_tlast, m_axis_tdata,
                         expected[beats_taken][128], expected[beats_taken][127:0]));
        end
        if (beats_taken == 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        last_taken = m_axis_tlast;
        beats_taken++;
      end
      was_stalled = m_axis_tvalid && !m_axis_tready;
      offered = {m_axis_tlast, m_axis_tdata};
    end else begin
      was_stalled = 1'b0;
      last_taken = 1'b0;
    end
    m_axis_tready <= $urandom_range(99) < ready_percent;
  end

  // STIMULUS
  // Inputs change at the falling edge, away from the rising edge at which the unit samples them.
  function automatic logic [DATA_WIDTH-1:0] garbage();
    logic [DATA_WIDTH-1:0] value;
    for (int w = 0; w < DATA_WIDTH; w += 32) begin
      value[w +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      tile_ps_valid = 1'b0;
      tile_ps_data = garbage();
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    tile_ps_valid = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      if (m_axis_tvalid || draining || job_finished) begin
        fail("stream active after a reset");
      end
    end
  endtask

  // JOBS
  initial begin
    string path;
    string word;
    string note;
    int file;
    int k;
    int passes;
    int drain_reset;
    int count;
    int job_errors;
    int last;
    bit aborted;
    logic [DATA_WIDTH-1:0] data;
    logic [127:0] beat;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    forever begin
      if ($fscanf(file, "%s", word) != 1) begin
        $fatal(1, "case file ends without finish");
      end
      if (word == "finish") begin
        break;
      end
      if (word != "job" || $fscanf(file, "%d %d %d %d", k, passes, ready_percent, drain_reset) != 4) begin
        $fatal(1, "unreadable job line: %s", word);
      end

      job_errors = errors;
      expected.delete();
      beats_taken = 0;
      finished_pulses = 0;
      bank_reads = 0;
      bank_writes = 0;
      aborted = 1'b0;
      @(negedge clk);
      job_start = 1'b1;
      job_k = 5'(k);
      job_passes = 20'(passes);
      @(negedge clk);
      job_start = 1'b0;
      tile_ps_valid = 1'b0;

      // Taps and idle cycles, then the expected beats.
      forever begin
        if ($fscanf(file, "%s", word) != 1) begin
          $fatal(1, "case file ends inside a job");
        end
        if (word == "end") begin
          break;
        end else if (word == "idle") begin
          void'($fscanf(file, "%d", count));
          idle_cycles(count);
        end else if (word == "tap") begin
          if ($fscanf(file, "%h", data) != 1) begin
            $fatal(1, "unreadable tap");
          end
          @(negedge clk);
          tile_ps_valid = 1'b1;
          tile_ps_data = data;
        end else if (word == "abort") begin
          core_reset();
          aborted = 1'b1;
        end else if (word == "beat") begin
          if ($fscanf(file, "%h %d", beat, last) != 2) begin
            $fatal(1, "unreadable beat");
          end
          expected.push_back({1'(last), beat});
        end else begin
          $fatal(1, "unknown word %s", word);
        end
      end
      idle_cycles(1);

      // Drain.
      if (!aborted) begin
        in_drain = 1'b1;
        count = 0;
        if (drain_reset >= 0) begin
          while (beats_taken < drain_reset && count < DRAIN_TIMEOUT) begin
            idle_cycles(1);
            count++;
          end
          core_reset();
        end else begin
          while (finished_pulses == 0 && count < DRAIN_TIMEOUT) begin
            idle_cycles(1);
            count++;
          end
          idle_cycles(2);
          if (beats_taken != expected.size()) begin
            fail($sformatf("%0d beats taken, %0d expected", beats_taken, expected.size()));
          end
          if (finished_pulses != 1) begin
            fail($sformatf("%0d job_finished pulses", finished_pulses));
          end
          if (draining) begin
            fail("draining after job_finished");
          end
          if (ready_percent == 100 && last_beat_cycle - first_beat_cycle + 1 != longint'(expected.size())) begin
            fail($sformatf("%0d beats over %0d cycles with the stream always ready", expected.size(),
                           last_beat_cycle - first_beat_cycle + 1));
          end
          if (bank_reads != passes * CHANNELS * (9 * k / 2) || bank_writes != passes * CHANNELS * (9 * k / 2)) begin
            fail($sformatf("%0d bank reads and %0d writes, %0d each expected", bank_reads, bank_writes,
                           passes * CHANNELS * (9 * k / 2)));
          end
        end
        if (count >= DRAIN_TIMEOUT) begin
          fail("drain timed out");
        end
        in_drain = 1'b0;
      end

      if (errors == job_errors) begin
        passed_jobs++;
      end else begin
        failed_jobs++;
      end
      note = aborted ? ", reset in a pass" : drain_reset >= 0 ? ", reset in the drain" : "";
      $display("job K=%0d passes=%0d ready=%0d%%%s: %s", k, passes, ready_percent, note,
               errors == job_errors ? "pass" : "FAIL");
    end

    $display("jobs at C = %0d", CHANNELS);
    $display("accumulate: %0d passed, %0d failed", passed_jobs, failed_jobs);
    if (errors != 0 || passed_jobs == 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
