// Bench of a TLAST_ERR set that lands one axil_clk cycle before, in and after the cycle of its own clear.
`timescale 1ns / 1ps

module tlast_clear_tb;

  localparam real CORE_PERIOD = 0.9;
  localparam real DRIVE_DELAY = 0.09;  // inputs change this long after the edge that decides them
  localparam int RESET_AXIL_PERIODS = 4;
  localparam int AXIL_TIMEOUT = 200;
  localparam int BEAT_TIMEOUT = 5000;
  localparam int DONE_POLLS = 2000;
  localparam int WINDOW = 48;  // axil_clk cycles traced in a trial
  localparam int READY_CYCLES = 8;
  localparam int JOB_K = 8;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CAPS = 8'h04;
  localparam logic [7:0] ADDR_CTRL = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] ADDR_K = 8'h14;
  localparam logic [7:0] ADDR_ROWS = 8'h18;
  localparam logic [7:0] ADDR_STRIPS = 8'h1C;

  localparam logic [31:0] ID_VALUE = 32'h5747_0100;
  localparam logic [31:0] STATUS_DONE = 32'h02;
  localparam logic [31:0] STATUS_TLAST_ERR = 32'h04;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h08;
  localparam logic [1:0] OKAY = 2'd0;

  // CLOCKS
  // The divider toggles a twentieth of a period after clk, like a flop's output, so that no flop of either domain
  // samples the other in the same time step.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  int axil_cycle;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    forever begin
      @(posedge clk);
      #(CORE_PERIOD / 20);
      axil_clk = ~axil_clk;
    end
  end

  always @(posedge axil_clk) axil_cycle <= axil_cycle + 1;

  // ENGINE
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  `include "quiet_engine.svh"

  // RESULT
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("tlast clear: FAIL: %s", message);
  endfunction

  function automatic void fatal(string message);
    fail(message);
    $fatal(1, "tlast clear: FAIL: %0d errors", errors);
  endfunction

  function automatic string signed_text(int value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // CYCLE TRACE
  // Outputs of the register domain are sampled in the middle of each axil_clk cycle, where cycle n follows edge n.
  bit tracing;
  int trace_start;
  logic irq_trace [WINDOW];
  logic bvalid_trace [WINDOW];

  always @(negedge axil_clk) begin
    if (tracing && axil_cycle >= trace_start && axil_cycle < trace_start + WINDOW) begin
      irq_trace[axil_cycle - trace_start] = irq;
      bvalid_trace[axil_cycle - trace_start] = s_axil_bvalid;
    end
  end

  task automatic start_trace(input int first);
    for (int i = 0; i < WINDOW; i++) begin
      irq_trace[i] = 1'bx;
      bvalid_trace[i] = 1'bx;
    end
    trace_start = first;
    tracing = 1'b1;
  endtask

  function automatic int first_cycle(input bit of_irq, input logic value, input int from);
    for (int i = from - trace_start; i < WINDOW; i++) begin
      if (i >= 0 && (of_irq ? irq_trace[i] : bvalid_trace[i]) === value)
        return trace_start + i;
    end
    return -1;
  endfunction

  function automatic string irq_text();
    string text;
    text = "";
    for (int i = 0; i < WINDOW; i++)
      text = {text, irq_trace[i] === 1'b1 ? "1" : irq_trace[i] === 1'b0 ? "0" : "x"};
    return text;
  endfunction

  // Waits for the given cycle and returns just after its edge, where inputs may change.
  task automatic to_cycle(input int target);
    while (axil_cycle < target) begin
      @(posedge axil_clk);
      #(DRIVE_DELAY);
    end
  endtask

  // AXI4-LITE MASTER
  // Called just after an axil_clk edge. A handshake is seen in the middle of a cycle and takes place at the next edge.
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response,
                                output int response_cycle);
    bit address_taken;
    bit data_taken;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    for (int t = 0; t < AXIL_TIMEOUT; t++) begin
      @(negedge axil_clk);
      if (s_axil_bvalid === 1'b1) begin
        if (!address_taken || !data_taken)
          fail($sformatf("bvalid for 0x%02h before its address and data were taken", address));
        response = s_axil_bresp;
        response_cycle = axil_cycle;
        @(posedge axil_clk);
        #(DRIVE_DELAY);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
      address_taken |= s_axil_awready === 1'b1;
      data_taken |= s_axil_wready === 1'b1;
      @(posedge axil_clk);
      #(DRIVE_DELAY);
      s_axil_awvalid = !address_taken;
      s_axil_wvalid = !data_taken;
    end
    fatal($sformatf("write of 0x%08h to 0x%02h has no response after %0d cycles", data, address, AXIL_TIMEOUT));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit address_taken;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int t = 0; t < AXIL_TIMEOUT; t++) begin
      @(negedge axil_clk);
      if (s_axil_rvalid === 1'b1) begin
        if (!address_taken)
          fail($sformatf("rvalid for 0x%02h before its address was taken", address));
        if (s_axil_rresp !== OKAY)
          fail($sformatf("read of 0x%02h answered %0d", address, s_axil_rresp));
        data = s_axil_rdata;
        @(posedge axil_clk);
        #(DRIVE_DELAY);
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
      address_taken |= s_axil_arready === 1'b1;
      @(posedge axil_clk);
      #(DRIVE_DELAY);
      s_axil_arvalid = !address_taken;
    end
    fatal($sformatf("read of 0x%02h has no response after %0d cycles", address, AXIL_TIMEOUT));
  endtask

  task automatic write_okay(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    int response_cycle;
    write_register(address, data, response, response_cycle);
    if (response !== OKAY)
      fatal($sformatf("write of 0x%08h to 0x%02h answered %0d", data, address, response));
  endtask

  // INPUT STREAM
  int channels;
  int job_beats;

  // Waits at clk edges until the beat on the port has been taken.
  task automatic wait_taken(input int beat);
    logic ready;
    for (int t = 0; t < BEAT_TIMEOUT; t++) begin
      @(negedge clk);
      ready = s_axis_tready;
      @(posedge clk);
      if (ready === 1'b1)
        return;
    end
    fatal($sformatf("input beat %0d not taken in %0d clk cycles", beat, BEAT_TIMEOUT));
  endtask

  task automatic send_rest();
    @(posedge clk);
    #(DRIVE_DELAY);
    for (int beat = 1; beat < job_beats; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 256'(beat);
      s_axis_tlast = beat == job_beats - 1;
      wait_taken(beat);
      #(DRIVE_DELAY);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Offers beat 0 with tlast, which marks the job's last beat far too early, and takes it at the next clk edge.
  task automatic send_bad_beat(output int bad_cycle);
    logic ready;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b1;
    bad_cycle = axil_cycle;
    @(negedge clk);
    ready = s_axis_tready;
    @(posedge clk);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    if (ready !== 1'b1)
      fatal($sformatf("s_axis_tready fell before the bad beat of cycle %0d", bad_cycle));
  endtask

  // JOBS
  task automatic start_job();
    int ready_count;
    write_okay(ADDR_CTRL, 32'h1);
    ready_count = 0;
    for (int t = 0; ready_count < READY_CYCLES; t++) begin
      if (t > BEAT_TIMEOUT)
        fatal("s_axis_tready did not rise after START");
      @(negedge clk);
      ready_count = s_axis_tready === 1'b1 ? ready_count + 1 : 0;
    end
    @(posedge axil_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic finish_job();
    logic [31:0] status;
    send_rest();
    @(posedge axil_clk);
    #(DRIVE_DELAY);
    status = '0;
    for (int t = 0; t < DONE_POLLS && !status[1]; t++)
      read_register(ADDR_STATUS, status);
    if (!status[1] || status[0])
      fatal($sformatf("job did not end: STATUS 0x%02h", status));
    write_okay(ADDR_STATUS, STATUS_DONE);
  endtask

  task automatic expect_tlast_error(input string when, input logic expected);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[2] !== expected || irq !== expected)
      fail($sformatf("%s: STATUS.TLAST_ERR is %b and irq is %b, expected %b", when, status[2], irq, expected));
  endtask

  // CALIBRATION
  // The crossing's latency is not specified, so a job with one bad beat and no write measures it, and a clear of the
  // flag then measures the write's latency from its valids to bvalid.
  int set_latency;
  int write_latency;

  task automatic calibrate();
    int bad_cycle;
    int set_cycle;
    int write_cycle;
    int effect_cycle;
    int response_cycle;
    logic [1:0] response;

    start_job();
    bad_cycle = axil_cycle;
    start_trace(bad_cycle);
    send_bad_beat(bad_cycle);
    to_cycle(trace_start + WINDOW);
    tracing = 1'b0;
    set_cycle = first_cycle(1'b1, 1'b1, trace_start);
    if (set_cycle < 0 || first_cycle(1'b1, 1'b0, set_cycle) >= 0)
      fatal($sformatf("calibration: irq does not rise and stay high after the bad beat of cycle %0d (irq %s)",
                      bad_cycle, irq_text()));
    set_latency = set_cycle - bad_cycle;
    expect_tlast_error("calibration, after the bad beat", 1'b1);

    to_cycle(axil_cycle + 2);
    write_cycle = axil_cycle;
    start_trace(write_cycle);
    write_register(ADDR_STATUS, STATUS_TLAST_ERR, response, response_cycle);
    to_cycle(trace_start + WINDOW);
    tracing = 1'b0;
    effect_cycle = first_cycle(1'b0, 1'b1, trace_start);
    if (response !== OKAY || effect_cycle < 0)
      fatal($sformatf("calibration: the clear of TLAST_ERR answered %0d, bvalid rose in cycle %0d", response,
                      effect_cycle));
    write_latency = effect_cycle - write_cycle;
    if (first_cycle(1'b1, 1'b0, trace_start) != effect_cycle)
      fail($sformatf("calibration: irq fell in cycle %0d, bvalid rose in cycle %0d (irq %s)",
                     first_cycle(1'b1, 1'b0, trace_start), effect_cycle, irq_text()));
    expect_tlast_error("calibration, after the clear", 1'b0);
    $display("tlast clear: calibration: TLAST_ERR and irq rise %0d axil_clk cycles after the bad beat's cycle, bvalid %0d cycles after the write's valids",
             set_latency, write_latency);
    finish_job();
  endtask

  // TRIALS
  // A trial starts a job, offers the bad beat and writes 1 to TLAST_ERR so that the write's effect, the cycle in which
  // bvalid rises, lands at the planned offset from the set. Offsets are then measured on the trace: the set is seen
  // where irq rises, which it cannot do while TLAST_ERR is already 1 and the clear comes no earlier than the set.
  int hits_clear [int];  // offsets seen with TLAST_ERR clear before the write
  int hits_set [int];    // offsets seen with TLAST_ERR already set
  int trial_number;

  // A trial that follows a failed one may find TLAST_ERR other than the order of trials leaves it.
  task automatic prepare(input string name, input logic needed);
    logic [31:0] status;
    int bad_cycle;
    read_register(ADDR_STATUS, status);
    if (status[2] === needed)
      return;
    $display("tlast clear: %s: TLAST_ERR is %b, %s first", name, status[2],
             needed ? "a job with a bad beat sets it" : "a write clears it");
    if (needed) begin
      start_job();
      send_bad_beat(bad_cycle);
      to_cycle(bad_cycle + set_latency + 2);
      finish_job();
    end
    else begin
      write_okay(ADDR_STATUS, STATUS_TLAST_ERR);
    end
  endtask

  task automatic run_trial(input int planned_offset, input logic planned_before);
    logic [31:0] status;
    logic flag_before;
    int base;
    int bad_cycle;
    int write_cycle;
    int distance;
    int effect_cycle;
    int response_cycle;
    int set_cycle;
    int expected_set;
    int offset;
    logic [1:0] response;
    logic expected_after;
    logic expected_irq;
    string name;
    string seen;

    trial_number++;
    name = $sformatf("trial %0d (planned offset %s, TLAST_ERR %b before)", trial_number,
                     signed_text(planned_offset), planned_before);
    prepare(name, planned_before);
    start_job();
    read_register(ADDR_STATUS, status);
    flag_before = status[2];
    if (flag_before !== planned_before)
      fatal($sformatf("%s: TLAST_ERR is %b before the trial", name, flag_before));

    // schedule
    base = axil_cycle + 2;
    distance = set_latency + planned_offset - write_latency;
    bad_cycle = distance >= 0 ? base : base - distance;
    write_cycle = distance >= 0 ? base + distance : base;
    expected_set = bad_cycle + set_latency;
    if (expected_set + 4 >= base + WINDOW || write_cycle + write_latency + 4 >= base + WINDOW)
      fatal($sformatf("%s: the calibrated latencies reach beyond the trace of %0d cycles", name, WINDOW));
    start_trace(base);
    fork
      begin
        to_cycle(bad_cycle);
        send_bad_beat(bad_cycle);
      end
      begin
        to_cycle(write_cycle);
        write_register(ADDR_STATUS, STATUS_TLAST_ERR, response, response_cycle);
      end
    join
    to_cycle(trace_start + WINDOW);
    tracing = 1'b0;
    if (response !== OKAY)
      fail($sformatf("%s: the write of 1 to TLAST_ERR answered %0d", name, response));

    // measure
    effect_cycle = first_cycle(1'b0, 1'b1, trace_start);
    if (flag_before === 1'b1) begin
      set_cycle = first_cycle(1'b1, 1'b0, trace_start);
      set_cycle = set_cycle < 0 ? -1 : first_cycle(1'b1, 1'b1, set_cycle);
    end
    else begin
      set_cycle = first_cycle(1'b1, 1'b1, trace_start);
    end
    if (effect_cycle < 0) begin
      fatal($sformatf("%s: bvalid did not rise", name));
    end
    if (set_cycle >= 0) begin
      offset = effect_cycle - set_cycle;
      seen = $sformatf("set in cycle %0d, offset %s", set_cycle, signed_text(offset));
      if (flag_before === 1'b1)
        hits_set[offset]++;
      else
        hits_clear[offset]++;
    end
    else if (flag_before === 1'b1) begin
      // Hidden under the earlier flag, the set is taken where the calibration puts it.
      set_cycle = expected_set;
      offset = effect_cycle - set_cycle;
      seen = $sformatf("set not visible (cycle %0d by the calibration, offset %s)", set_cycle, signed_text(offset));
    end
    else begin
      seen = $sformatf("set lost (cycle %0d by the calibration)", expected_set);
      fail($sformatf("%s: the set was lost, irq never rose after the bad beat (irq %s)", name, irq_text()));
    end

    // check
    if (set_cycle < 0) begin
      expected_after = planned_offset <= 0;
    end
    else begin
      expected_after = set_cycle >= effect_cycle;
      for (int cycle = trace_start; cycle < trace_start + WINDOW; cycle++) begin
        if (flag_before === 1'b1)
          expected_irq = cycle < effect_cycle || (expected_after && cycle >= set_cycle);
        else
          expected_irq = cycle >= set_cycle && (expected_after || cycle < effect_cycle);
        if (irq_trace[cycle - trace_start] !== expected_irq) begin
          fail($sformatf("%s: irq is %b in cycle %0d, expected %b with the effect in cycle %0d (irq %s from cycle %0d)",
                         name, irq_trace[cycle - trace_start], cycle, expected_irq, effect_cycle, irq_text(),
                         trace_start));
          break;
        end
      end
    end
    $display("tlast clear: %s: bad beat in cycle %0d, write in cycle %0d, effect in cycle %0d, %s", name, bad_cycle,
             write_cycle, effect_cycle, seen);
    expect_tlast_error($sformatf("%s, after the write", name), expected_after);
    finish_job();
  endtask

  function automatic string hits_text(input bit clear_before);
    string text;
    text = "";
    for (int offset = -WINDOW; offset <= WINDOW; offset++) begin
      if (clear_before ? hits_clear.exists(offset) : hits_set.exists(offset))
        text = {text, " ", signed_text(offset)};
    end
    return text == "" ? " none" : text;
  endfunction

  // SEQUENCE
  // The trials run in an order that leaves TLAST_ERR as the next one needs it.
  initial begin
    logic [31:0] data;
    #(CORE_PERIOD / 18);
    m_axis_tready = 1'b1;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (RESET_AXIL_PERIODS) @(posedge axil_clk);
    #(CORE_PERIOD / 2);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (2) @(posedge axil_clk);
    #(DRIVE_DELAY);

    read_register(ADDR_ID, data);
    if (data !== ID_VALUE)
      fatal($sformatf("ID reads 0x%08h", data));
    read_register(ADDR_CAPS, data);
    channels = int'(data[3:0]);
    if (channels < 2 || channels > 5)
      fatal($sformatf("CAPS reads 0x%08h", data));
    job_beats = 4 * channels + 5 * JOB_K;
    data = STATUS_CORE_RESET;
    for (int t = 0; t < 32 && data[3]; t++)
      read_register(ADDR_STATUS, data);
    if (data[3])
      fatal("STATUS.CORE_RESET stays 1 after the reset");
    write_okay(ADDR_K, JOB_K);
    write_okay(ADDR_ROWS, 32'd1);
    write_okay(ADDR_STRIPS, 32'd1);
    write_okay(ADDR_IRQ_ENABLE, 32'h2);
    read_register(ADDR_IRQ_ENABLE, data);
    if (data !== 32'h2)
      fatal($sformatf("IRQ_ENABLE reads 0x%08h after a write of 0x2", data));
    expect_tlast_error("after the reset", 1'b0);
    $display("tlast clear: C = %0d, jobs of K = %0d, H = 1, S = 1 (%0d input beats), IRQ_ENABLE = 0x2", channels,
             JOB_K, job_beats);

    calibrate();
    run_trial(1, 1'b0);
    run_trial(-1, 1'b0);
    run_trial(-1, 1'b1);
    run_trial(1, 1'b1);
    run_trial(0, 1'b0);
    run_trial(0, 1'b1);
    write_okay(ADDR_STATUS, STATUS_TLAST_ERR);
    expect_tlast_error("after the last clear", 1'b0);

    $display("tlast clear: offsets seen with TLAST_ERR clear before the write:%s", hits_text(1'b1));
    $display("tlast clear: offsets seen with TLAST_ERR set before the write:%s", hits_text(1'b0));
    if (!hits_clear.exists(0))
      fail("offset 0 not hit with TLAST_ERR clear before the write");
    if (errors > 0)
      $fatal(1, "tlast clear: FAIL: %0d errors", errors);
    $display("tlast clear: PASS: %0d trials, set and clear in one cycle leave TLAST_ERR and irq at 1", trial_number);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200000 * CORE_PERIOD);
    fatal("the run took more than 200000 clk cycles");
  end

endmodule
