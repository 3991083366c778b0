--- a/tb/wgrad_tb.sv
+++ b/tb/wgrad_tb.sv
@@ -560,7 +560,11 @@
   endtask
 
   // AXI4-LITE MASTER
-  bit irq_enabled;
+  logic [1:0] irq_enabled;  // IRQ_ENABLE as last written
+
+  function automatic logic irq_model(input bit done, input bit tlast_error);
+    return (done & irq_enabled[0]) | (tlast_error & irq_enabled[1]);
+  endfunction
 
   // REQUESTS
   bit request_pending;
@@ -723,7 +727,7 @@
     if (response !== expected)
       fail($sformatf("write of 0x%08h to 0x%02h answered %0d, expected %0d", data, address, response, expected));
     if (address == ADDR_IRQ_ENABLE && response === OKAY && strobes[0])
-      irq_enabled = data[0];
+      irq_enabled = data[1:0];
   endtask
 
   task automatic serve_read(input logic [7:0] address, output logic [31:0] data);
@@ -917,7 +921,7 @@
       reg_read(ADDR_STATUS, status);
       if (status[1])
         fail($sformatf("%s: STATUS.DONE is set for a job whose start the register reset wiped", case_name));
-      expect_irq(1'b0);
+      expect_irq(irq_model(1'b0, expect_tlast_error));
       return;
     end
 
@@ -930,7 +934,7 @@
       fail($sformatf("%s: STATUS.BUSY still set with DONE (STATUS 0x%02h)", case_name, status));
     if (status[2] !== expect_tlast_error)
       fail($sformatf("%s: STATUS.TLAST_ERR is %b, expected %b", case_name, status[2], expect_tlast_error));
-    expect_irq(irq_enabled);
+    expect_irq(irq_model(1'b1, expect_tlast_error));
 
     reg_read(ADDR_TAPS, taps);
     reg_read(ADDR_ACTIVE, active);
@@ -1021,7 +1025,7 @@
     out_taken = 0;
     out_ready_percent = 100;
     out_low_every = 0;
-    irq_enabled = 1'b0;
+    irq_enabled = 2'b00;
 
     // Both resets fall just after time 0, so that every simulator sees an edge on them
     // whatever the start values.
@@ -1273,7 +1277,7 @@
     expect_reg(ADDR_STRIPS, 32'd1);
 
     reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_reg(ADDR_IRQ_ENABLE, 32'h1);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h3);
     reg_write(ADDR_IRQ_ENABLE, 32'h0);
     expect_reg(ADDR_IRQ_ENABLE, 32'h0);
     reg_write(ADDR_K, 32'hFFFF_FFFF);
@@ -1438,7 +1442,7 @@
       expect_reg(ADDR_ROWS, 32'd1);
       expect_reg(ADDR_STRIPS, 32'd1);
       expect_reg(ADDR_IRQ_ENABLE, 32'd0);
-      irq_enabled = 1'b0;
+      irq_enabled = 2'b00;
     end
   endtask
 
@@ -1547,7 +1551,7 @@
     axil_read(ADDR_ID, 1'b1, data, response, completed);
     if (!completed || response !== OKAY || data !== ID_VALUE)
       fail($sformatf("first read of ID after axil_rst_n gave 0x%08h, response %0d", data, response));
-    irq_enabled = 1'b0;
+    irq_enabled = 2'b00;
     expect_reg(ADDR_K, 32'd8);
     expect_reg(ADDR_ROWS, 32'd1);
     expect_reg(ADDR_STRIPS, 32'd1);
@@ -1572,7 +1576,7 @@
     axil_read(ADDR_STATUS, 1'b1, data, response, completed);
     if (!completed || response !== OKAY || data[1:0] !== 2'b00)
       fail($sformatf("first read of STATUS after axil_rst_n gave 0x%08h, response %0d", data, response));
-    irq_enabled = 1'b0;
+    irq_enabled = 2'b00;
 
     // a start written while that job still runs waits until it has drained
     @(negedge clk);
@@ -1606,7 +1610,7 @@
     axil_write(ADDR_IRQ_ENABLE, 32'h1, 4'hF, 1'b1, write_response, completed);
     if (!completed || write_response !== OKAY)
       fail("first write after axil_rst_n was not answered OKAY");
-    irq_enabled = 1'b1;
+    irq_enabled = 2'b01;
     expect_reg(ADDR_K, 32'd8);
     finish_job(1'b0, 1'b0, 1'b0);
     set_flow(0, 100);
@@ -1652,7 +1656,7 @@
       end
     join
     if (axil)
-      irq_enabled = 1'b0;
+      irq_enabled = 2'b00;
     axil_cycles(2);
     wait_core_ready();
     clk_cycles(START_WINDOW);
@@ -1701,6 +1705,277 @@
                  trial_counts[sweep][side][2], trial_counts[sweep][side][3]);
   endtask
 
+  // IRQ ON TLAST_ERR
+  localparam int IRQ_HOLD_CYCLES = 1500;
+
+  bit model_done;
+  bit model_tlast_error;
+
+  // While the watch is on, irq is checked at every change and every axil_clk edge.
+  bit irq_watch_on;
+  bit irq_watch_level;  // 0 checks only that irq is known
+  logic irq_watch_value;
+  string irq_watch_name;
+
+  always @(posedge axil_clk or irq) begin
+    if (irq_watch_on && ($isunknown(irq) || (irq_watch_level && irq !== irq_watch_value))) begin
+      fail($sformatf("%s: irq is %b, expected %s", irq_watch_name, irq,
+                     irq_watch_level ? $sformatf("%b", irq_watch_value) : "a known value"));
+      irq_watch_on = 1'b0;
+    end
+  end
+
+  task automatic irq_watch(input string name, input bit level, input logic value = 1'b0);
+    irq_watch_name = name;
+    irq_watch_level = level;
+    irq_watch_value = value;
+    irq_watch_on = 1'b1;
+    if ($isunknown(irq) || (level && irq !== value))
+      fail($sformatf("%s: irq is %b at the start of the watch, expected %b", name, irq, value));
+  endtask
+
+  // A write with irq checked at every edge, at its old level until s_axil_bvalid rises and at its new level from
+  // then on.
+  task automatic irq_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
+    logic [1:0] enable;
+    logic old_irq;
+    logic new_irq;
+    bit answered;
+    old_irq = irq_model(model_done, model_tlast_error);
+    enable = irq_enabled;
+    if (address == ADDR_IRQ_ENABLE && strobes[0])
+      enable = data[1:0];
+    if (address == ADDR_STATUS) begin
+      model_done = model_done & !data[1];
+      model_tlast_error = model_tlast_error & !data[2];
+    end
+    new_irq = (model_done & enable[0]) | (model_tlast_error & enable[1]);
+    answered = 1'b0;
+    fork
+      reg_write(address, data, OKAY, strobes);
+      for (int t = 0; t < AXIL_TIMEOUT && !answered; t++) begin
+        @(posedge axil_clk);
+        answered = s_axil_bvalid === 1'b1;
+        if (irq !== (answered ? new_irq : old_irq))
+          fail($sformatf("write of 0x%08h to 0x%02h, strobes %b: irq is %b %s s_axil_bvalid rises, expected %b", data,
+                         address, strobes, irq, answered ? "in the cycle" : "before", answered ? new_irq : old_irq));
+      end
+    join
+    expect_irq(new_irq);
+  endtask
+
+  task automatic expect_flags();
+    expect_reg(ADDR_STATUS, (model_done ? STATUS_DONE : 32'h0) | (model_tlast_error ? STATUS_TLAST_ERR : 32'h0),
+               STATUS_DONE | STATUS_TLAST_ERR);
+  endtask
+
+  // Every enable in turn, ending at the given one
+  task automatic irq_sweep(input logic [1:0] last);
+    logic [1:0] values [5] = '{2'd0, 2'd1, 2'd3, 2'd2, 2'd0};
+    expect_flags();
+    foreach (values[i]) begin
+      irq_write(ADDR_IRQ_ENABLE, 32'(values[i]));
+      expect_reg(ADDR_IRQ_ENABLE, 32'(values[i]));
+    end
+    irq_write(ADDR_IRQ_ENABLE, 32'(last));
+  endtask
+
+  task automatic wait_tlast_error();
+    logic [31:0] status;
+    status = 0;
+    for (int t = 0; t < 32 && !status[2]; t++)
+      reg_read(ADDR_STATUS, status);
+    if (!status[2])
+      fatal($sformatf("STATUS.TLAST_ERR not set after a job with a wrong tlast (STATUS 0x%02h)", status));
+    model_tlast_error = 1'b1;
+  endtask
+
+  // A small job whose tlast comes at beat 3 or never. A stop at m_axis beat 0 holds its drain for the given
+  // cycles, so that registers can be written while it is BUSY.
+  task automatic start_tlast_job(input bit early, input int hold_cycles);
+    load_case("small");
+    configure_job();
+    set_flow(0, 100);
+    if (hold_cycles > 0)
+      add_out_stop(0, hold_cycles);
+    arm_job();
+    if (early)
+      in_early_tlast_beat = 3;
+    else
+      in_tlast_beat = -1;
+    reg_write(ADDR_CTRL, 32'h1);
+    wait_input_beats(in_beats);
+    wait_tlast_error();
+  endtask
+
+  task automatic finish_tlast_job();
+    finish_job(1'b0, 1'b1, model_tlast_error);
+    model_done = 1'b1;
+    set_flow(0, 100);
+  endtask
+
+  task automatic expect_busy(input string what);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if (status[1:0] !== 2'b01)
+      fatal($sformatf("the held job was no longer BUSY after %s (STATUS 0x%02h)", what, status));
+  endtask
+
+  task automatic test_irq_tlast();
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit completed;
+    model_done = 1'b0;
+    model_tlast_error = 1'b0;
+
+    // reset value and read-back
+    expect_reg(ADDR_IRQ_ENABLE, 32'h0);
+    expect_flags();
+    expect_irq(1'b0);
+    irq_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h3);
+    irq_write(ADDR_IRQ_ENABLE, 32'h0);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h0);
+    irq_write(ADDR_IRQ_ENABLE, 32'h2);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h2);
+    irq_write(ADDR_IRQ_ENABLE, 32'h1);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h1);
+    irq_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h2);
+    irq_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h1);
+    irq_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h0);
+
+    // byte strobes
+    irq_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h0);
+    irq_write(ADDR_IRQ_ENABLE, 32'h0000_0003, 4'b0001);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h3);
+    irq_write(ADDR_IRQ_ENABLE, 32'h0, 4'b1110);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h3);
+    irq_write(ADDR_IRQ_ENABLE, 32'h1, 4'b0000);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h3);
+
+    // write and read in one cycle
+    axil_access(1'b1, ADDR_IRQ_ENABLE, 32'h1, 4'hF, 1'b1, ADDR_IRQ_ENABLE, 1'b0, write_response, data, read_response,
+                completed);
+    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h1)
+      fail($sformatf("write of IRQ_ENABLE = 1 and read of IRQ_ENABLE in one cycle read 0x%08h (responses %0d, %0d)",
+                     data, write_response, read_response));
+    irq_enabled = 2'b01;
+    expect_irq(1'b0);
+
+    // TLAST_ERR under DONE's enable, then the enable written while BUSY
+    start_tlast_job(1'b1, IRQ_HOLD_CYCLES);
+    expect_reg(ADDR_STATUS, STATUS_BUSY | STATUS_TLAST_ERR, STATUS_BUSY | STATUS_DONE | STATUS_TLAST_ERR);
+    expect_irq(1'b0);
+    irq_sweep(2'b10);
+    irq_write(ADDR_IRQ_ENABLE, 32'h0, 4'b1110);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h2);
+    irq_write(ADDR_STATUS, 32'h0);
+    irq_write(ADDR_STATUS, STATUS_BUSY | STATUS_CORE_RESET | STATUS_DRAINING);
+    expect_busy("the enable writes");
+    irq_write(ADDR_STATUS, STATUS_TLAST_ERR);
+    expect_flags();
+    expect_busy("the clear of TLAST_ERR");
+    finish_tlast_job();
+    irq_sweep(2'b10);
+    irq_write(ADDR_STATUS, STATUS_DONE);
+
+    // TLAST_ERR under its own enable, then cleared while DONE is set and enabled
+    start_tlast_job(1'b0, 200);
+    expect_busy("TLAST_ERR");
+    expect_irq(1'b1);
+    finish_tlast_job();
+    irq_sweep(2'b11);
+    irq_write(ADDR_STATUS, STATUS_TLAST_ERR);
+    expect_flags();
+    irq_sweep(2'b10);
+    irq_write(ADDR_STATUS, STATUS_DONE);
+    expect_flags();
+
+    // TLAST_ERR cleared while DONE is set but not enabled
+    irq_write(ADDR_IRQ_ENABLE, 32'h0);
+    start_tlast_job(1'b1, 0);
+    finish_tlast_job();
+    irq_write(ADDR_IRQ_ENABLE, 32'h2);
+    irq_write(ADDR_STATUS, STATUS_TLAST_ERR);
+    irq_write(ADDR_IRQ_ENABLE, 32'h3);
+    irq_write(ADDR_STATUS, STATUS_DONE);
+    expect_flags();
+
+    // both cleared in one write
+    start_tlast_job(1'b0, 0);
+    finish_tlast_job();
+    irq_write(ADDR_STATUS, STATUS_DONE | STATUS_TLAST_ERR);
+    expect_flags();
+
+    // DONE cleared under both enables, TLAST_ERR keeps irq
+    start_tlast_job(1'b1, 0);
+    finish_tlast_job();
+    irq_write(ADDR_STATUS, STATUS_DONE);
+    expect_flags();
+    irq_write(ADDR_IRQ_ENABLE, 32'h2);
+
+    // rst_n alone keeps the enable, TLAST_ERR and irq
+    irq_watch("rst_n alone", 1'b1, 1'b1);
+    core_reset(1'b0, phases[1]);
+    axil_read(ADDR_IRQ_ENABLE, 1'b1, data, read_response, completed);
+    if (!completed || read_response !== OKAY || data !== 32'h2)
+      fail($sformatf("first read of IRQ_ENABLE after rst_n gave 0x%08h, response %0d, expected 0x2", data,
+                     read_response));
+    wait_core_ready();
+    expect_reg(ADDR_STATUS, STATUS_TLAST_ERR, STATUS_BUSY | STATUS_DONE | STATUS_TLAST_ERR | STATUS_CORE_RESET);
+    expect_irq(1'b1);
+    irq_watch_on = 1'b0;
+
+    // axil_rst_n alone clears both, irq falls and is never unknown
+    irq_write(ADDR_IRQ_ENABLE, 32'h3);
+    irq_watch("axil_rst_n alone", 1'b0);
+    pulse_reset(1'b0, 1'b1, phases[2], RESET_AXIL_PERIODS);
+    irq_watch("after axil_rst_n", 1'b1, 1'b0);
+    axil_read(ADDR_IRQ_ENABLE, 1'b1, data, read_response, completed);
+    if (!completed || read_response !== OKAY || data !== 32'h0)
+      fail($sformatf("first read of IRQ_ENABLE after axil_rst_n gave 0x%08h, response %0d, expected 0x0", data,
+                     read_response));
+    irq_enabled = 2'b00;
+    model_done = 1'b0;
+    model_tlast_error = 1'b0;
+    expect_reg(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE | STATUS_TLAST_ERR);
+    irq_write(ADDR_IRQ_ENABLE, 32'h2);
+    irq_write(ADDR_IRQ_ENABLE, 32'h3);
+    expect_irq(1'b0);
+    irq_watch_on = 1'b0;
+
+    // a write of the enable as the first access after axil_rst_n
+    pulse_reset(1'b0, 1'b1, phases[3], RESET_AXIL_PERIODS);
+    irq_watch("after axil_rst_n", 1'b1, 1'b0);
+    axil_write(ADDR_IRQ_ENABLE, 32'h2, 4'hF, 1'b1, write_response, completed);
+    if (!completed || write_response !== OKAY)
+      fail($sformatf("first write of IRQ_ENABLE after axil_rst_n was answered %0d", write_response));
+    irq_enabled = 2'b10;
+    expect_reg(ADDR_IRQ_ENABLE, 32'h2);
+    expect_irq(1'b0);
+    irq_watch_on = 1'b0;
+    irq_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Both resets between two tests of one run, with IRQ_ENABLE set so that the next test sees it cleared
+  task automatic restart();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+    reg_write(ADDR_IRQ_ENABLE, 32'h3);
+    pulse_reset(1'b1, 1'b1, phases[0], RESET_AXIL_PERIODS);
+    irq_enabled = 2'b00;
+    axil_read(ADDR_ID, 1'b1, data, response, completed);
+    if (!completed || response !== OKAY || data !== ID_VALUE)
+      fail($sformatf("first read of ID after both resets gave 0x%08h, response %0d", data, response));
+    wait_core_ready();
+  endtask
+
   // MAIN
   initial begin
     string test;
@@ -1735,6 +2010,12 @@
       "reset_core": test_reset_core();
       "reset_axil": test_reset_axil();
       "reset_start": test_reset_start();
+      "irq_tlast": test_irq_tlast();
+      "registers_irq": begin
+        test_registers();
+        restart();
+        test_irq_tlast();
+      end
       "job": begin
         if (!$value$plusargs("case=%s", name))
           fatal("+test=job needs +case=NAME");
