// Reset bench from an unknown start: after both resets no control output of the engine may be unknown.
`timescale 1ns / 1ps

module tb_reset;

  localparam real CORE_PERIOD = 0.9;
  localparam real AXIL_PERIOD = 1.8;
  localparam int RESET_AXIL_PERIODS = 3;
  localparam int RUN_CYCLES = 24;

  // CLOCKS
  // axil_clk is clk divided by two, with rising edges together; clk starts high so that neither starts on an edge.
  logic clk = 1'b1;
  logic axil_clk = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(AXIL_PERIOD / 2) axil_clk = ~axil_clk;

  // PORTS
  // Inputs stay at quiet values: no valid, no ready, functional mode.
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  `include "quiet_engine.svh"

  // CHECKS
  int samples;
  int held_samples;
  int unknown [string];
  real first_unknown [string];
  int held_errors [string];
  int data_unknown [string];
  int failures;

  function automatic void check_control(string name, logic [127:0] value);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
    end
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  // A data bus is read only in a cycle in which its valid is 1.
  function automatic void check_data(string name, logic [127:0] value, logic valid);
    if (!data_unknown.exists(name)) begin
      data_unknown[name] = 0;
    end
    if (valid === 1'b1) begin
      check_control(name, value);
    end else if ($isunknown(value)) begin
      data_unknown[name]++;
    end
  endfunction

  function automatic void check_held(string name, logic value);
    if (!held_errors.exists(name)) begin
      held_errors[name] = 0;
    end
    if (value !== 1'b0) begin
      if (held_errors[name] == 0) begin
        $display("reset four-state: %s is %b at %.2f ns while its reset is asserted, expected 0",
                 name, value, $realtime);
      end
      held_errors[name]++;
    end
  endfunction

  task automatic sample_held();
    held_samples++;
    check_held("s_axis_tready", s_axis_tready);
    check_held("m_axis_tvalid", m_axis_tvalid);
    check_held("s_axil_awready", s_axil_awready);
    check_held("s_axil_wready", s_axil_wready);
    check_held("s_axil_bvalid", s_axil_bvalid);
    check_held("s_axil_arready", s_axil_arready);
    check_held("s_axil_rvalid", s_axil_rvalid);
  endtask

  task automatic sample_released();
    samples++;
    check_control("s_axis_tready", s_axis_tready);
    check_control("m_axis_tvalid", m_axis_tvalid);
    check_control("m_axis_tlast", m_axis_tlast);
    check_control("s_axil_awready", s_axil_awready);
    check_control("s_axil_wready", s_axil_wready);
    check_control("s_axil_bresp", s_axil_bresp);
    check_control("s_axil_bvalid", s_axil_bvalid);
    check_control("s_axil_arready", s_axil_arready);
    check_control("s_axil_rresp", s_axil_rresp);
    check_control("s_axil_rvalid", s_axil_rvalid);
    check_control("irq", irq);
    check_data("m_axis_tdata", m_axis_tdata, m_axis_tvalid);
    check_data("s_axil_rdata", s_axil_rdata, s_axil_rvalid);
  endtask

  // UNKNOWN START
  // Before the reset the outputs must show unknown flops, or a pass would prove nothing.
  initial begin
    #(CORE_PERIOD / 18);
    if (!$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bresp,
                     s_axil_bvalid, s_axil_arready, s_axil_rresp, s_axil_rvalid, irq})) begin
      $fatal(1, "reset four-state: FAIL: no output is unknown before the reset, so the flops did not start unknown");
    end
  end

  // SEQUENCE
  // Both resets fall before the first clock edge and stay low for the minimum of three axil_clk periods.
  initial begin
    #(CORE_PERIOD / 9);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #(RESET_AXIL_PERIODS * AXIL_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("reset four-state: resets released at %.2f ns", $realtime);
    for (int cycle = 0; cycle <= RUN_CYCLES; cycle++) begin
      sample_released();
      @(negedge clk);
    end
    report();
  end

  initial begin
    wait (rst_n === 1'b0);
    @(negedge clk);
    while (rst_n === 1'b0) begin
      sample_held();
      @(negedge clk);
    end
  end

  task automatic report();
    failures = 0;
    $display("reset four-state: %0d ready and valid outputs sampled in %0d cycles during the reset", held_errors.num(),
             held_samples);
    if (held_samples == 0) begin
      failures++;
    end
    foreach (held_errors[name]) begin
      if (held_errors[name] > 0) begin
        failures++;
      end
    end
    foreach (unknown[name]) begin
      if (unknown[name] > 0) begin
        failures++;
        $display("reset four-state: %s unknown in %0d of %0d samples after the release, first at %.2f ns",
                 name, unknown[name], samples, first_unknown[name]);
      end
    end
    foreach (data_unknown[name]) begin
      $display("reset four-state: note: %s unknown in %0d samples while its valid was 0 (not read)",
               name, data_unknown[name]);
    end
    $display("reset four-state: note: scan_out is not checked in functional mode; it ended as %b", scan_out);
    if (failures > 0) begin
      $fatal(1, "reset four-state: FAIL: %0d ports unknown after the release or not held low during reset",
             failures);
    end
    $display("reset four-state: PASS: %0d ports known in all %0d samples after the release", unknown.num(),
             samples);
    $finish;
  endtask

endmodule
