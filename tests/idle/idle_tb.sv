`timescale 1ns / 1ps

module idle_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;

  localparam logic [31:0] ID_VALUE = 32'h5747_0100;
  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h08;
  localparam logic [31:0] STATUS_DRAINING = 32'h10;

  localparam logic [1:0] OKAY = 2'd0;

  // BENCH LIMITS
  localparam int RESET_AXIL_PERIODS = 5;
  localparam int SETTLE_CYCLES = 100;  // from the reset release to the window
  localparam int AXIL_TIMEOUT = 200;
  localparam int MAX_ERRORS = 20;

  // Inputs change a tenth of a clk period after the edge, as in the main testbench.
  localparam real DRIVE_DELAY = 0.1;

  // CLOCKS AND RESETS
  real period_ns;
  int idle_cycles;
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;

  // PORTS
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic [7:0] scan_out;

  wgrad_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(3'b000),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(3'b000),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // RESULT
  int errors;
  bit finished;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_run();
  endfunction

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // axil_clk is clk divided by two, toggling a twentieth of a period after clk like the main testbench's divider.
  initial begin
    axil_clk = 1'b0;
    forever begin
      @(posedge clk);
      #(period_ns * 0.05);
      axil_clk = ~axil_clk;
    end
  end

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axil_cycles(input int count);
    repeat (count) @(posedge axil_clk);
  endtask

  // AXI4-LITE READ
  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    bit address_taken;
    bit data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    data = 'x;
    @(posedge axil_clk);
    #(period_ns * DRIVE_DELAY);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int t = 0; t < AXIL_TIMEOUT; t++) begin
      @(posedge axil_clk);
      if (!data_taken && s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        data_taken = 1'b1;
        if (s_axil_rresp !== OKAY)
          fail($sformatf("read of 0x%02h answered %b", address, s_axil_rresp));
      end
      if (s_axil_arready === 1'b1)
        address_taken = 1'b1;
      #(period_ns * DRIVE_DELAY);
      s_axil_arvalid = !address_taken;
      s_axil_rready = !data_taken;
      if (address_taken && data_taken) begin
        s_axil_araddr = '0;
        return;
      end
    end
    fatal($sformatf("read of 0x%02h has no response after %0d axil_clk cycles", address, AXIL_TIMEOUT));
  endtask

  // IDLE OUTPUTS
  // Nothing may be offered or signalled while no job runs.
  bit window_on;
  int window_edges;

  always @(posedge clk) begin
    if (window_on) begin
      window_edges++;
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b with no job", s_axis_tready));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b with no job", m_axis_tvalid));
      if (irq !== 1'b0)
        fail($sformatf("irq is %b with no job", irq));
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("an AXI4-Lite response is valid with no access");
    end
  end

  // MAIN
  initial begin
    logic [31:0] data;
    real window_from_ns;
    real window_to_ns;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 1000;

    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    // Both resets fall just after time 0, so that every simulator sees an edge on them whatever the start values.
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    #0.05;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    axil_cycles(RESET_AXIL_PERIODS);
    #(0.2 * period_ns);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // power window
    clk_cycles(SETTLE_CYCLES);
    window_from_ns = $realtime;
    window_on = 1'b1;
    clk_cycles(idle_cycles);
    window_on = 1'b0;
    window_to_ns = $realtime;
    if (window_edges != idle_cycles)
      fail($sformatf("%0d clk edges seen in a window of %0d cycles", window_edges, idle_cycles));
    $display("FIGURE idle_from_ns %0.3f", window_from_ns);
    $display("FIGURE idle_to_ns %0.3f", window_to_ns);

    // The state is read only after the window, so that the access adds nothing to it.
    register_read(ADDR_STATUS, data);
    if ($isunknown(data))
      fail($sformatf("STATUS reads 0x%08h", data));
    else if (data & (STATUS_BUSY | STATUS_CORE_RESET | STATUS_DRAINING))
      fail($sformatf("STATUS reads 0x%08h, so the engine is not idle", data));
    else
      $display("STATUS 0x%08h after %0d idle cycles", data, idle_cycles);
    register_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));

    clk_cycles(20);
    finish_run();
  end

  // WATCHDOG
  initial begin
    int limit;
    if (!$value$plusargs("idle_cycles=%d", limit))
      limit = 1000;
    limit += 2000;
    @(posedge clk);
    #(limit * period_ns);
    fatal($sformatf("watchdog: the run took more than %0d clk cycles", limit));
  end

endmodule
