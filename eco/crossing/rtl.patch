diff -ruN a/rtl/bagan_jc.sv b/rtl/bagan_jc.sv
--- a/rtl/bagan_jc.sv
+++ b/rtl/bagan_jc.sv
@@ -151,6 +151,29 @@
   logic        tap_strobe;
   logic [23:0] command_data;
   logic [4:0]  tap_select;
+  logic        cfg_lms_enable;
+  logic        cfg_lms_freeze;
+  logic        cfg_bypass;
+  logic [3:0]  cfg_terr_invert;
+  logic [27:0] cfg_delay;
+  logic [19:0] cfg_offset;
+  logic [4:0]  cfg_offset_ck;
+  logic [23:0] cfg_tone_inc;
+  logic [3:0]  cfg_kh;
+  logic [3:0]  cfg_kf;
+  logic [3:0]  cfg_step;
+  logic [5:0]  cfg_latency;
+  logic [7:0]  cfg_scale;
+  logic [12:0] cfg_thr_off;
+  logic [12:0] cfg_thr_on;
+  logic [15:0] cfg_settle;
+  logic        cfg_align_strobe;
+  logic        cfg_clear_strobe;
+  logic        cfg_tap_strobe;
+  logic [23:0] cfg_command_data;
+  logic [4:0]  cfg_tap_select;
+  logic [9:0]  cfg_read_address;
+  logic [31:0] core_rdata;
   logic [23:0] status;
   logic [2:0]  align;
   logic [3:0]  tap_write;
@@ -698,7 +721,7 @@
       .out_valid (out_yq_valid)
   );
 
-  // configuration
+  // configuration, and its copies in the core
   jc_regs #(
       .TMF_TAPS(TMF_TAPS)
   ) u_regs (
@@ -722,39 +745,92 @@
       .s_axi_rvalid (s_axi_rvalid),
       .s_axi_rready (s_axi_rready),
       .core_rst_n   (rst_core_sync_n),
-      .status       (status),
-      .aligned      (aligned),
-      .tone_present (tone_present),
-      .settling     (settling),
-      .fill         (fill[YQ:XI]),
-      .fill_ck      (fill[CK]),
-      .capture      (capture[YQ:XI]),
-      .capture_ck   (capture[CK]),
-      .estimate     (phase_estimate),
-      .magnitude    (magnitude),
-      .taps         (taps),
-      .lms_enable   (lms_enable),
-      .lms_freeze   (lms_freeze),
-      .bypass       (bypass),
-      .terr_invert  (terr_invert),
-      .delay        (delay),
-      .offset       (offset),
-      .offset_ck    (offset_ck),
-      .tone_inc     (tone_inc),
-      .kh           (kh),
-      .kf           (kf),
-      .step         (step),
-      .latency      (latency),
-      .scale        (scale),
-      .thr_off      (thr_off),
-      .thr_on       (thr_on),
-      .settle       (settle),
+      .core_rdata   (core_rdata),
+      .read_address (cfg_read_address),
+      .lms_enable   (cfg_lms_enable),
+      .lms_freeze   (cfg_lms_freeze),
+      .bypass       (cfg_bypass),
+      .terr_invert  (cfg_terr_invert),
+      .delay        (cfg_delay),
+      .offset       (cfg_offset),
+      .offset_ck    (cfg_offset_ck),
+      .tone_inc     (cfg_tone_inc),
+      .kh           (cfg_kh),
+      .kf           (cfg_kf),
+      .step         (cfg_step),
+      .latency      (cfg_latency),
+      .scale        (cfg_scale),
+      .thr_off      (cfg_thr_off),
+      .thr_on       (cfg_thr_on),
+      .settle       (cfg_settle),
       .inject_strobe(inject_strobe),
-      .align_strobe (align_strobe),
-      .clear_strobe (clear_strobe),
-      .tap_strobe   (tap_strobe),
-      .command_data (command_data),
-      .tap_select   (tap_select)
+      .align_strobe (cfg_align_strobe),
+      .clear_strobe (cfg_clear_strobe),
+      .tap_strobe   (cfg_tap_strobe),
+      .command_data (cfg_command_data),
+      .tap_select   (cfg_tap_select)
+  );
+
+  jc_crossing #(
+      .TMF_TAPS  (TMF_TAPS),
+      .DELAY_BITS(7)
+  ) u_crossing (
+      .clk             (clk_core),
+      .cfg_lms_enable  (cfg_lms_enable),
+      .cfg_lms_freeze  (cfg_lms_freeze),
+      .cfg_bypass      (cfg_bypass),
+      .cfg_terr_invert (cfg_terr_invert),
+      .cfg_delay       (cfg_delay),
+      .cfg_offset      (cfg_offset),
+      .cfg_offset_ck   (cfg_offset_ck),
+      .cfg_tone_inc    (cfg_tone_inc),
+      .cfg_kh          (cfg_kh),
+      .cfg_kf          (cfg_kf),
+      .cfg_step        (cfg_step),
+      .cfg_latency     (cfg_latency),
+      .cfg_scale       (cfg_scale),
+      .cfg_thr_off     (cfg_thr_off),
+      .cfg_thr_on      (cfg_thr_on),
+      .cfg_settle      (cfg_settle),
+      .cfg_align_strobe(cfg_align_strobe),
+      .cfg_clear_strobe(cfg_clear_strobe),
+      .cfg_tap_strobe  (cfg_tap_strobe),
+      .cfg_command_data(cfg_command_data),
+      .cfg_tap_select  (cfg_tap_select),
+      .cfg_read_address(cfg_read_address),
+      .lms_enable      (lms_enable),
+      .lms_freeze      (lms_freeze),
+      .bypass          (bypass),
+      .terr_invert     (terr_invert),
+      .delay           (delay),
+      .offset          (offset),
+      .offset_ck       (offset_ck),
+      .tone_inc        (tone_inc),
+      .kh              (kh),
+      .kf              (kf),
+      .step            (step),
+      .latency         (latency),
+      .scale           (scale),
+      .thr_off         (thr_off),
+      .thr_on          (thr_on),
+      .settle          (settle),
+      .align_strobe    (align_strobe),
+      .clear_strobe    (clear_strobe),
+      .tap_strobe      (tap_strobe),
+      .command_data    (command_data),
+      .tap_select      (tap_select),
+      .status          (status),
+      .aligned         (aligned),
+      .tone_present    (tone_present),
+      .settling        (settling),
+      .fill            (fill[YQ:XI]),
+      .fill_ck         (fill[CK]),
+      .capture         (capture[YQ:XI]),
+      .capture_ck      (capture[CK]),
+      .estimate        (phase_estimate),
+      .magnitude       (magnitude),
+      .taps            (taps),
+      .read_data       (core_rdata)
   );
 
   jc_status u_status (
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -15,4 +15,5 @@
 rtl/jc_farrow.sv
 rtl/jc_status.sv
 rtl/jc_regs.sv
+rtl/jc_crossing.sv
 rtl/bagan_jc.sv
diff -ruN a/rtl/jc_crossing.sv b/rtl/jc_crossing.sv
--- a/rtl/jc_crossing.sv
+++ b/rtl/jc_crossing.sv
@@ -0,0 +1,165 @@
+// Core side of the configuration crossing. Every setting, command strobe and
+// command word that the core uses is copied into a clk_core register with no
+// logic in front of it, and the core reads only the copies. Core-domain
+// registers are read back through a multiplexer here, steered by the
+// configuration side's registered read address, into a read register that
+// the configuration side samples one core cycle later.
+module jc_crossing #(
+    parameter int TMF_TAPS   = 4,
+    parameter int DELAY_BITS = 7
+) (
+    input  logic                      clk,
+
+    input  logic                      cfg_lms_enable,
+    input  logic                      cfg_lms_freeze,
+    input  logic                      cfg_bypass,
+    input  logic [3:0]                cfg_terr_invert,
+    input  logic [4*DELAY_BITS-1:0]   cfg_delay,
+    input  logic [19:0]               cfg_offset,
+    input  logic [4:0]                cfg_offset_ck,
+    input  logic [23:0]               cfg_tone_inc,
+    input  logic [3:0]                cfg_kh,
+    input  logic [3:0]                cfg_kf,
+    input  logic [3:0]                cfg_step,
+    input  logic [5:0]                cfg_latency,
+    input  logic [7:0]                cfg_scale,
+    input  logic [12:0]               cfg_thr_off,
+    input  logic [12:0]               cfg_thr_on,
+    input  logic [15:0]               cfg_settle,
+    input  logic                      cfg_align_strobe,
+    input  logic                      cfg_clear_strobe,
+    input  logic                      cfg_tap_strobe,
+    input  logic [23:0]               cfg_command_data,
+    input  logic [4:0]                cfg_tap_select,
+    input  logic [9:0]                cfg_read_address,
+
+    output logic                      lms_enable,
+    output logic                      lms_freeze,
+    output logic                      bypass,
+    output logic [3:0]                terr_invert,
+    output logic [4*DELAY_BITS-1:0]   delay,
+    output logic [19:0]               offset,
+    output logic [4:0]                offset_ck,
+    output logic [23:0]               tone_inc,
+    output logic [3:0]                kh,
+    output logic [3:0]                kf,
+    output logic [3:0]                step,
+    output logic [5:0]                latency,
+    output logic [7:0]                scale,
+    output logic [12:0]               thr_off,
+    output logic [12:0]               thr_on,
+    output logic [15:0]               settle,
+    output logic                      align_strobe,
+    output logic                      clear_strobe,
+    output logic                      tap_strobe,
+    output logic [23:0]               command_data,
+    output logic [4:0]                tap_select,
+
+    input  logic [23:0]               status,
+    input  logic [4:0]                aligned,
+    input  logic                      tone_present,
+    input  logic                      settling,
+    input  logic [19:0]               fill,
+    input  logic [4:0]                fill_ck,
+    input  logic [19:0]               capture,
+    input  logic [4:0]                capture_ck,
+    input  logic [11:0]               estimate,
+    input  logic [12:0]               magnitude,
+    input  logic [4*TMF_TAPS*16-1:0]  taps,
+    output logic [31:0]               read_data
+);
+
+  // word addresses of the core domain
+  localparam logic [9:0] ADDR_ALIGN      = 10'h040;
+  localparam logic [9:0] ADDR_STATUS     = 10'h041;
+  localparam logic [9:0] ADDR_STATE      = 10'h042;
+  localparam logic [9:0] ADDR_FILL       = 10'h043;
+  localparam logic [9:0] ADDR_FILL_CK    = 10'h044;
+  localparam logic [9:0] ADDR_CAPTURE    = 10'h045;
+  localparam logic [9:0] ADDR_CAPTURE_CK = 10'h046;
+  localparam logic [9:0] ADDR_ESTIMATE   = 10'h047;
+
+  logic [15:0] tap_value;
+  logic [31:0] read_value;
+
+  // copies
+  // No reset: they load every core cycle, so a write made while the core is
+  // in reset is in place when the core leaves it.
+  always_ff @(posedge clk) begin
+    lms_enable <= cfg_lms_enable;
+    lms_freeze <= cfg_lms_freeze;
+    bypass <= cfg_bypass;
+    terr_invert <= cfg_terr_invert;
+    delay <= cfg_delay;
+    offset <= cfg_offset;
+    offset_ck <= cfg_offset_ck;
+    tone_inc <= cfg_tone_inc;
+    kh <= cfg_kh;
+    kf <= cfg_kf;
+    step <= cfg_step;
+    latency <= cfg_latency;
+    scale <= cfg_scale;
+    thr_off <= cfg_thr_off;
+    thr_on <= cfg_thr_on;
+    settle <= cfg_settle;
+    align_strobe <= cfg_align_strobe;
+    clear_strobe <= cfg_clear_strobe;
+    tap_strobe <= cfg_tap_strobe;
+    command_data <= cfg_command_data;
+    tap_select <= cfg_tap_select;
+  end
+
+  // read multiplexer
+  always_comb begin
+    tap_value = '0;
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int k = 0; k < TMF_TAPS; k++) begin
+        if (cfg_read_address[4:3] == 2'(lane) && cfg_read_address[2:0] == 3'(k)) begin
+          tap_value = taps[(lane*TMF_TAPS+k)*16+:16];
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    read_value = '0;
+    case (cfg_read_address)
+      ADDR_ALIGN: begin
+        read_value = '0;
+      end
+      ADDR_STATUS: begin
+        read_value = {8'd0, status};
+      end
+      ADDR_STATE: begin
+        read_value = {25'd0, settling, tone_present, aligned};
+      end
+      ADDR_FILL: begin
+        for (int lane = 0; lane < 4; lane++) begin
+          read_value[8*lane+:5] = fill[5*lane+:5];
+        end
+      end
+      ADDR_FILL_CK: begin
+        read_value = {27'd0, fill_ck};
+      end
+      ADDR_CAPTURE: begin
+        for (int lane = 0; lane < 4; lane++) begin
+          read_value[8*lane+:5] = capture[5*lane+:5];
+        end
+      end
+      ADDR_CAPTURE_CK: begin
+        read_value = {27'd0, capture_ck};
+      end
+      ADDR_ESTIMATE: begin
+        read_value = {3'd0, magnitude, 4'd0, estimate};
+      end
+      default: begin
+        read_value = {{16{tap_value[15]}}, tap_value};
+      end
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    read_data <= read_value;
+  end
+
+endmodule
diff -ruN a/rtl/jc_regs.sv b/rtl/jc_regs.sv
--- a/rtl/jc_regs.sv
+++ b/rtl/jc_regs.sv
@@ -4,6 +4,8 @@
 // an AXI input to an AXI output. Commands for the core leave as a strobe of
 // one configuration cycle with their data held in the write registers, and
 // their response waits one more cycle so that the command has acted first.
+// Core-domain registers are read through the core side's read register,
+// configuration-domain registers through the multiplexer here.
 module jc_regs #(
     parameter int TMF_TAPS = 4
 ) (
@@ -29,17 +31,8 @@
     input  logic                     s_axi_rready,
 
     input  logic                     core_rst_n,
-    input  logic [23:0]              status,
-    input  logic [4:0]               aligned,
-    input  logic                     tone_present,
-    input  logic                     settling,
-    input  logic [19:0]              fill,
-    input  logic [4:0]               fill_ck,
-    input  logic [19:0]              capture,
-    input  logic [4:0]               capture_ck,
-    input  logic [11:0]              estimate,
-    input  logic [12:0]              magnitude,
-    input  logic [4*TMF_TAPS*16-1:0] taps,
+    input  logic [31:0]              core_rdata,
+    output logic [9:0]               read_address,
 
     output logic                     lms_enable,
     output logic                     lms_freeze,
@@ -116,6 +109,7 @@
   logic [1:0]       bresp_q;
   logic             read_ready_q;
   logic [9:0]       read_address_q;
+  logic             read_core_q;
   logic             rvalid_q;
   logic [1:0]       rresp_q;
   logic [31:0]      rdata_q;
@@ -131,12 +125,10 @@
   logic             write_fields_ok;
   logic             write_error;
   logic             read_take;
-  logic             read_core;
   logic             read_tap;
   logic             read_mapped;
   logic             read_error;
   logic [31:0]      read_value;
-  logic [15:0]      tap_value;
 
   // core-in-reset flag, sampled over the synchronous core path
   always_ff @(posedge clk) begin
@@ -310,25 +302,14 @@
   always_ff @(posedge clk) begin
     if (s_axi_arvalid & ~read_ready_q & ~rvalid_q) begin
       read_address_q <= s_axi_araddr[11:2];
+      read_core_q <= s_axi_araddr[11:2] >= ADDR_ALIGN;
     end
   end
 
   // read decode
-  assign read_core = read_address_q >= ADDR_ALIGN;
   assign read_tap = (read_address_q[9:5] == ADDR_TAP_BLOCK) & (int'(read_address_q[2:0]) < TMF_TAPS);
 
   always_comb begin
-    tap_value = '0;
-    for (int lane = 0; lane < 4; lane++) begin
-      for (int k = 0; k < TMF_TAPS; k++) begin
-        if (read_address_q[4:3] == 2'(lane) && read_address_q[2:0] == 3'(k)) begin
-          tap_value = taps[(lane*TMF_TAPS+k)*16+:16];
-        end
-      end
-    end
-  end
-
-  always_comb begin
     read_mapped = 1'b1;
     read_value = '0;
     case (read_address_q)
@@ -366,42 +347,17 @@
       ADDR_SETTLE: begin
         read_value = {16'd0, settle_q};
       end
-      ADDR_INJECT, ADDR_ALIGN: begin
-        read_value = '0;
-      end
-      ADDR_STATUS: begin
-        read_value = {8'd0, status};
-      end
-      ADDR_STATE: begin
-        read_value = {25'd0, settling, tone_present, aligned};
-      end
-      ADDR_FILL: begin
-        for (int lane = 0; lane < 4; lane++) begin
-          read_value[8*lane+:5] = fill[5*lane+:5];
-        end
-      end
-      ADDR_FILL_CK: begin
-        read_value = {27'd0, fill_ck};
-      end
-      ADDR_CAPTURE: begin
-        for (int lane = 0; lane < 4; lane++) begin
-          read_value[8*lane+:5] = capture[5*lane+:5];
-        end
-      end
-      ADDR_CAPTURE_CK: begin
-        read_value = {27'd0, capture_ck};
-      end
+      ADDR_INJECT, ADDR_ALIGN, ADDR_STATUS, ADDR_STATE, ADDR_FILL, ADDR_FILL_CK, ADDR_CAPTURE, ADDR_CAPTURE_CK,
       ADDR_ESTIMATE: begin
-        read_value = {3'd0, magnitude, 4'd0, estimate};
+        read_value = '0;
       end
       default: begin
         read_mapped = read_tap;
-        read_value = {{16{tap_value[15]}}, tap_value};
       end
     endcase
   end
 
-  assign read_error = ~read_mapped | (read_core & core_reset_q);
+  assign read_error = ~read_mapped | (read_core_q & core_reset_q);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -412,7 +368,7 @@
       if (read_take) begin
         rvalid_q <= 1'b1;
         rresp_q <= read_error ? SLVERR : OKAY;
-        rdata_q <= read_error ? 32'd0 : read_value;
+        rdata_q <= read_error ? 32'd0 : read_core_q ? core_rdata : read_value;
       end else if (s_axi_rready) begin
         rvalid_q <= 1'b0;
       end
@@ -423,6 +379,7 @@
   assign s_axi_rvalid = rvalid_q;
   assign s_axi_rresp = rresp_q;
   assign s_axi_rdata = rdata_q;
+  assign read_address = read_address_q;
 
   // settings
   assign lms_enable = control_q[0];
