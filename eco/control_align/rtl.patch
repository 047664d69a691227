diff -ru a/rtl/bagan_jc.sv b/rtl/bagan_jc.sv
--- a/rtl/bagan_jc.sv
+++ b/rtl/bagan_jc.sv
@@ -129,6 +129,9 @@
   logic        lms_enable;
   logic        lms_freeze;
   logic        bypass;
+  logic        lms_enable_q;
+  logic        lms_freeze_n_q;
+  logic        lms_bypass_n_q;
   logic [3:0]  terr_invert;
   logic [27:0] delay;
   logic [19:0] offset;
@@ -496,6 +499,18 @@
     end
   end
 
+  // LMS settings, one core cycle late
+  // They reach the filters in the same update as each lane's TERR_INVERT,
+  // while BYPASS keeps its own timing at the Farrow outputs. The freeze and
+  // bypass registers hold their bits inverted, as the flip-flops that carry
+  // them have an inverted output only. None takes a reset: each follows the
+  // cleared CONTROL one core cycle later.
+  always_ff @(posedge clk_core) begin
+    lms_enable_q <= lms_enable;
+    lms_freeze_n_q <= !lms_freeze;
+    lms_bypass_n_q <= !bypass;
+  end
+
   jc_regressor #(
       .TAPS(TMF_TAPS)
   ) u_regressor (
@@ -528,9 +543,9 @@
       .terr       (terr_xi),
       .terr_valid (terr_valid),
       .word_valid (word_valid[XI]),
-      .lms_enable (lms_enable),
-      .lms_freeze (lms_freeze),
-      .bypass     (bypass),
+      .lms_enable (lms_enable_q),
+      .lms_freeze (!lms_freeze_n_q),
+      .bypass     (!lms_bypass_n_q),
       .terr_invert(terr_invert[XI]),
       .step       (step),
       .tap_write  (tap_write[XI]),
@@ -572,9 +587,9 @@
       .terr       (terr_xq),
       .terr_valid (terr_valid),
       .word_valid (word_valid[XQ]),
-      .lms_enable (lms_enable),
-      .lms_freeze (lms_freeze),
-      .bypass     (bypass),
+      .lms_enable (lms_enable_q),
+      .lms_freeze (!lms_freeze_n_q),
+      .bypass     (!lms_bypass_n_q),
       .terr_invert(terr_invert[XQ]),
       .step       (step),
       .tap_write  (tap_write[XQ]),
@@ -616,9 +631,9 @@
       .terr       (terr_yi),
       .terr_valid (terr_valid),
       .word_valid (word_valid[YI]),
-      .lms_enable (lms_enable),
-      .lms_freeze (lms_freeze),
-      .bypass     (bypass),
+      .lms_enable (lms_enable_q),
+      .lms_freeze (!lms_freeze_n_q),
+      .bypass     (!lms_bypass_n_q),
       .terr_invert(terr_invert[YI]),
       .step       (step),
       .tap_write  (tap_write[YI]),
@@ -660,9 +675,9 @@
       .terr       (terr_yq),
       .terr_valid (terr_valid),
       .word_valid (word_valid[YQ]),
-      .lms_enable (lms_enable),
-      .lms_freeze (lms_freeze),
-      .bypass     (bypass),
+      .lms_enable (lms_enable_q),
+      .lms_freeze (!lms_freeze_n_q),
+      .bypass     (!lms_bypass_n_q),
       .terr_invert(terr_invert[YQ]),
       .step       (step),
       .tap_write  (tap_write[YQ]),
