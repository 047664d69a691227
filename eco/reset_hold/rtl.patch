diff -ruN a/rtl/bagan_jc.sv b/rtl/bagan_jc.sv
--- a/rtl/bagan_jc.sv
+++ b/rtl/bagan_jc.sv
@@ -82,6 +82,7 @@
   // domain resets
   logic rst_core_sync_n;
   logic rst_cfg_sync_n;
+  logic rst_cfg_early_n;
   logic rst_adc_x_sync_n;
   logic rst_adc_y_sync_n;
   logic rst_adc_c_sync_n;
@@ -185,35 +186,40 @@
       .clk       (clk_core),
       .rst_port_n(rst_core_n),
       .test_mode (test_mode),
-      .rst_n     (rst_core_sync_n)
+      .rst_n     (rst_core_sync_n),
+      .early_rst_n()
   );
 
   jc_reset_sync u_reset_cfg (
       .clk       (clk_cfg),
       .rst_port_n(rst_cfg_n),
       .test_mode (test_mode),
-      .rst_n     (rst_cfg_sync_n)
+      .rst_n     (rst_cfg_sync_n),
+      .early_rst_n(rst_cfg_early_n)
   );
 
   jc_reset_sync u_reset_adc_x (
       .clk       (clk_adc_x),
       .rst_port_n(rst_adc_x_n),
       .test_mode (test_mode),
-      .rst_n     (rst_adc_x_sync_n)
+      .rst_n     (rst_adc_x_sync_n),
+      .early_rst_n()
   );
 
   jc_reset_sync u_reset_adc_y (
       .clk       (clk_adc_y),
       .rst_port_n(rst_adc_y_n),
       .test_mode (test_mode),
-      .rst_n     (rst_adc_y_sync_n)
+      .rst_n     (rst_adc_y_sync_n),
+      .early_rst_n()
   );
 
   jc_reset_sync u_reset_adc_c (
       .clk       (clk_adc_c),
       .rst_port_n(rst_adc_c_n),
       .test_mode (test_mode),
-      .rst_n     (rst_adc_c_sync_n)
+      .rst_n     (rst_adc_c_sync_n),
+      .early_rst_n()
   );
 
   // converter-reset flags in the core
@@ -727,6 +733,7 @@
   ) u_regs (
       .clk          (clk_cfg),
       .rst_n        (rst_cfg_sync_n),
+      .early_rst_n  (rst_cfg_early_n),
       .s_axi_awaddr (s_axi_awaddr),
       .s_axi_awvalid(s_axi_awvalid),
       .s_axi_awready(s_axi_awready),
diff -ruN a/rtl/jc_delay_buf.sv b/rtl/jc_delay_buf.sv
--- a/rtl/jc_delay_buf.sv
+++ b/rtl/jc_delay_buf.sv
@@ -20,6 +20,8 @@
   logic [6:0]   read_sum;
   logic [5:0]   raddr_q;
   logic         upper_q;
+  logic         upper_read_q;
+  logic [6:0]   delay_q;
   logic         ren_q;
   logic [63:0]  rdata;
   logic [127:2] valid_line_q;
@@ -53,8 +55,10 @@
     waddr_q <= cycle_q[6:1];
   end
 
-  // In cycle c the address is (c + 1 - D) / 2 and the upper half holds the
-  // word when c - D is odd. Both are registered from cycle c - 1.
+  // In cycle c the address is (c + 1 - D) / 2, registered from cycle c - 1.
+  // The word it reads leaves the macro in cycle c + 1, so the half select
+  // and the valid tap take D of cycle c - 1 too, through registers of their
+  // own, and every word keeps its own valid bit when D changes.
   assign read_sum = cycle_q + 7'd2 - delay;
 
   always_ff @(posedge clk) begin
@@ -64,7 +68,9 @@
       ren_q <= 1'b1;
     end
     raddr_q <= read_sum[6:1];
-    upper_q <= ~read_sum[0];
+    upper_q <= read_sum[0];
+    upper_read_q <= upper_q;
+    delay_q <= delay;
   end
 
   jc_ram_db u_buffer (
@@ -77,7 +83,7 @@
       .rdata(rdata)
   );
 
-  assign word_data = upper_q ? rdata[63:32] : rdata[31:0];
+  assign word_data = upper_read_q ? rdata[63:32] : rdata[31:0];
 
   // Valid line: stage k holds the L0 valid bit of cycle c + 1 - k, so tap D
   // registered gives the valid bit of X(c).
@@ -87,7 +93,7 @@
       word_valid_q <= 1'b0;
     end else begin
       valid_line_q <= {valid_line_q[126:2], l0_valid};
-      word_valid_q <= valid_tap[delay];
+      word_valid_q <= valid_tap[delay_q];
     end
   end
 
diff -ruN a/rtl/jc_regs.sv b/rtl/jc_regs.sv
--- a/rtl/jc_regs.sv
+++ b/rtl/jc_regs.sv
@@ -5,12 +5,17 @@
 // one configuration cycle with their data held in the write registers, and
 // their response waits one more cycle so that the command has acted first.
 // Core-domain registers are read through the core side's read register,
-// configuration-domain registers through the multiplexer here.
+// configuration-domain registers through the multiplexer here. From the fall
+// of rst_cfg_n, early_rst_n holds every ready and valid output and every take
+// low, until rst_n, which reaches these registers at the third clk_cfg edge
+// after the fall, has cleared them: no request is taken or answered during
+// the reset, and one still held at its release is taken after it.
 module jc_regs #(
     parameter int TMF_TAPS = 4
 ) (
     input  logic                     clk,
     input  logic                     rst_n,
+    input  logic                     early_rst_n,
 
     input  logic [11:0]              s_axi_awaddr,
     input  logic                     s_axi_awvalid,
@@ -136,7 +141,7 @@
   end
 
   // write channel
-  assign write_take = write_ready_q & s_axi_awvalid & s_axi_wvalid;
+  assign write_take = early_rst_n & write_ready_q & s_axi_awvalid & s_axi_wvalid;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -283,13 +288,13 @@
     end
   end
 
-  assign s_axi_awready = write_ready_q;
-  assign s_axi_wready = write_ready_q;
-  assign s_axi_bvalid = bvalid_q;
+  assign s_axi_awready = early_rst_n & write_ready_q;
+  assign s_axi_wready = early_rst_n & write_ready_q;
+  assign s_axi_bvalid = early_rst_n & bvalid_q;
   assign s_axi_bresp = bresp_q;
 
   // read channel
-  assign read_take = read_ready_q & s_axi_arvalid;
+  assign read_take = early_rst_n & read_ready_q & s_axi_arvalid;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -375,8 +380,8 @@
     end
   end
 
-  assign s_axi_arready = read_ready_q;
-  assign s_axi_rvalid = rvalid_q;
+  assign s_axi_arready = early_rst_n & read_ready_q;
+  assign s_axi_rvalid = early_rst_n & rvalid_q;
   assign s_axi_rresp = rresp_q;
   assign s_axi_rdata = rdata_q;
   assign read_address = read_address_q;
diff -ruN a/rtl/jc_reset_sync.sv b/rtl/jc_reset_sync.sv
--- a/rtl/jc_reset_sync.sv
+++ b/rtl/jc_reset_sync.sv
@@ -1,9 +1,11 @@
-// Reset chain of one clock domain
+// Reset chain of one clock domain. rst_n reaches the domain's logic at the
+// third clock edge after the port falls; early_rst_n falls with the port.
 module jc_reset_sync (
     input  logic clk,
     input  logic rst_port_n,
     input  logic test_mode,
-    output logic rst_n
+    output logic rst_n,
+    output logic early_rst_n
 );
 
   logic async_stage1_q;
@@ -37,4 +39,9 @@
   assign port_in_test = rst_port_n | ~test_mode;
   assign rst_n = port_in_test & (plain_stage2_q | test_mode);
 
+  // The same reset taken from the second asynchronous stage: low as soon as
+  // the port falls, two clock edges before rst_n, and released two edges
+  // before it. Logic that must stop at once holds on it.
+  assign early_rst_n = port_in_test & (async_stage2_q | test_mode);
+
 endmodule
