diff -ru a/rtl/bagan_jc.sv b/rtl/bagan_jc.sv
--- a/rtl/bagan_jc.sv
+++ b/rtl/bagan_jc.sv
@@ -129,6 +129,7 @@
   logic        lms_enable;
   logic        lms_freeze;
   logic        bypass;
+  logic [3:0]  terr_invert;
   logic [27:0] delay;
   logic [19:0] offset;
   logic [4:0]  offset_ck;
@@ -530,6 +531,7 @@
       .lms_enable (lms_enable),
       .lms_freeze (lms_freeze),
       .bypass     (bypass),
+      .terr_invert(terr_invert[XI]),
       .step       (step),
       .tap_write  (tap_write[XI]),
       .tap_index  (tap_index),
@@ -573,6 +575,7 @@
       .lms_enable (lms_enable),
       .lms_freeze (lms_freeze),
       .bypass     (bypass),
+      .terr_invert(terr_invert[XQ]),
       .step       (step),
       .tap_write  (tap_write[XQ]),
       .tap_index  (tap_index),
@@ -616,6 +619,7 @@
       .lms_enable (lms_enable),
       .lms_freeze (lms_freeze),
       .bypass     (bypass),
+      .terr_invert(terr_invert[YI]),
       .step       (step),
       .tap_write  (tap_write[YI]),
       .tap_index  (tap_index),
@@ -659,6 +663,7 @@
       .lms_enable (lms_enable),
       .lms_freeze (lms_freeze),
       .bypass     (bypass),
+      .terr_invert(terr_invert[YQ]),
       .step       (step),
       .tap_write  (tap_write[YQ]),
       .tap_index  (tap_index),
@@ -716,6 +721,7 @@
       .lms_enable   (lms_enable),
       .lms_freeze   (lms_freeze),
       .bypass       (bypass),
+      .terr_invert  (terr_invert),
       .delay        (delay),
       .offset       (offset),
       .offset_ck    (offset_ck),
diff -ru a/rtl/jc_regs.sv b/rtl/jc_regs.sv
--- a/rtl/jc_regs.sv
+++ b/rtl/jc_regs.sv
@@ -44,6 +44,7 @@
     output logic                     lms_enable,
     output logic                     lms_freeze,
     output logic                     bypass,
+    output logic [3:0]               terr_invert,
     output logic [27:0]              delay,
     output logic [19:0]              offset,
     output logic [4:0]               offset_ck,
@@ -93,6 +94,7 @@
 
   // configuration registers
   logic [2:0]       control_q;
+  logic [3:0]       terr_invert_q;
   logic [3:0][6:0]  delay_q;
   logic [3:0][4:0]  offset_q;
   logic [4:0]       offset_ck_q;
@@ -203,6 +205,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       control_q <= '0;
+      terr_invert_q <= '0;
       delay_q <= {4{7'd19}};
       offset_q <= {4{5'd12}};
       offset_ck_q <= 5'd12;
@@ -216,6 +219,7 @@
       case (write_address_q)
         ADDR_CONTROL: begin
           control_q <= write_data_q[2:0];
+          terr_invert_q <= write_data_q[7:4];
         end
         ADDR_DELAY: begin
           for (int lane = 0; lane < 4; lane++) begin
@@ -332,7 +336,7 @@
         read_value = ID_VALUE;
       end
       ADDR_CONTROL: begin
-        read_value = {29'd0, control_q};
+        read_value = {24'd0, terr_invert_q, 1'b0, control_q};
       end
       ADDR_DELAY: begin
         for (int lane = 0; lane < 4; lane++) begin
@@ -424,6 +428,7 @@
   assign lms_enable = control_q[0];
   assign lms_freeze = control_q[1];
   assign bypass = control_q[2];
+  assign terr_invert = terr_invert_q;
   assign delay = delay_q;
   assign offset = offset_q;
   assign offset_ck = offset_ck_q;
diff -ru a/rtl/jc_tmf.sv b/rtl/jc_tmf.sv
--- a/rtl/jc_tmf.sv
+++ b/rtl/jc_tmf.sv
@@ -3,7 +3,9 @@
 // sums the products in two stages and rounds into J(c+4), and a transport
 // register gives JF(c+5). Each tap moves by its regressor shifted by STEP in
 // the direction of the lane's timing error, saturating at 16 bits, and an
-// AXI tap write wins over an update in the same cycle.
+// AXI tap write wins over an update in the same cycle. With terr_invert set,
+// the update takes the sign of the negated error. The sign is registered
+// beside the transport register, so the choice adds no gate to the update.
 module jc_tmf #(
     parameter int TAPS = 4
 ) (
@@ -18,6 +20,7 @@
     input  logic               lms_enable,
     input  logic               lms_freeze,
     input  logic               bypass,
+    input  logic               terr_invert,
     input  logic [3:0]         step,
     input  logic               tap_write,
     input  logic [2:0]         tap_index,
@@ -43,6 +46,7 @@
   logic               terr_valid_transport;
   logic               update;
   logic               raise;
+  logic               sign_transport;
 
   // E(c - k)
   assign operand[0] = estimate;
@@ -109,6 +113,7 @@
   always_ff @(posedge clk) begin
     terr_capture <= terr;
     terr_transport <= terr_capture;
+    sign_transport <= terr_capture[7] ^ terr_invert;
   end
 
   always_ff @(posedge clk) begin
@@ -124,7 +129,7 @@
   // sign-error LMS
   assign update = lms_enable && !lms_freeze && !bypass && estimate_ok && word_valid
       && terr_valid_transport && terr_transport != 8'sd0;
-  assign raise = !terr_transport[7];
+  assign raise = !sign_transport;
 
   for (genvar k = 0; k < TAPS; k++) begin : g_tap
     logic signed [11:0] shifted;
