--- a/rtl/top/engine_registers.sv
+++ b/rtl/top/engine_registers.sv
@@ -72,7 +72,7 @@
   logic        busy;
   logic        done;
   logic        tlast_error;
-  logic        irq_enable;
+  logic [1:0]  irq_enable;
   logic [31:0] taps_reg;
   logic [31:0] active_reg;
 
@@ -187,13 +187,13 @@
 
   always_ff @(posedge config_clk) begin
     if (!rst_n) begin
-      irq_enable <= 1'b0;
+      irq_enable <= 2'b00;
       cfg_k <= 5'(K_MIN);
       cfg_rows <= 10'd1;
       cfg_strips <= 10'd1;
     end else begin
       if (select_irq_enable & w_strb[0]) begin
-        irq_enable <= w_data[0];
+        irq_enable <= w_data[1:0];
       end
       if (select_k & !busy & w_strb[0]) begin
         cfg_k <= w_data[4:0];
@@ -249,7 +249,7 @@
     end
   end
 
-  assign irq = done & irq_enable;
+  assign irq = (done & irq_enable[0]) | (tlast_error & irq_enable[1]);
 
   // PERFORMANCE COPY
   logic counts_enable;
@@ -286,7 +286,7 @@
       ADDR_CAPS: read_data = CAPS_VALUE;
       ADDR_CTRL: read_data = '0;
       ADDR_STATUS: read_data = {27'd0, draining, core_reset, tlast_error, done, busy};
-      ADDR_IRQ_ENABLE: read_data = {31'd0, irq_enable};
+      ADDR_IRQ_ENABLE: read_data = {30'd0, irq_enable};
       ADDR_K: read_data = {27'd0, cfg_k};
       ADDR_ROWS: read_data = {22'd0, cfg_rows};
       ADDR_STRIPS: read_data = {22'd0, cfg_strips};
