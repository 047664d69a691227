--- a/tb/README.rst
+++ b/tb/README.rst
@@ -71,8 +71,8 @@
 Runs
 ----
 
-Each run is one ``+test=NAME``. All eleven take about 6 s of processor time
-in Verilator, most of it in ``lms`` and ``align``.
+Each run is one ``+test=NAME``. All twelve take about 7 s of processor time
+in Verilator, most of it in ``lms``, ``align`` and ``control_align``.
 
 .. list-table::
    :header-rows: 1
@@ -150,6 +150,15 @@
        alone, errors of -128 and 127, bits kept through a core reset; then
        a closed loop against the model with the errors of ``xi`` and ``yq``
        returned inverted, their bits set and ``xi``'s cleared in traffic
+   * - ``control_align``
+     - the update in which ``TERR_INVERT``, ``LMS_EN``, ``LMS_FREEZE`` and
+       ``BYPASS`` act, each swept alone across a ``CONTROL`` write (printed
+       as ``FIGURE control_align_invert_latency_cycles`` and likewise
+       ``enable``, ``freeze`` and ``bypass``, all 0); ``LMS_EN`` set
+       together with each lane's bit and with all four, ``LMS_FREEZE``
+       cleared and set with a change of the bits; then a closed loop
+       against the model with ``CONTROL`` written in traffic at exact
+       cycles
 
 The clock-lane latency is measured with a tap of 1.0 on ``xi`` and a phase
 step of 0.4 turn on a clean tone. Before the step the estimate is exactly
@@ -213,6 +222,48 @@
 
    python3 tests/cases/terr_invert/gen_polarity.py
 
+From release 1.5 the four fields of one ``CONTROL`` write act on the LMS
+update of one core cycle, the one that ends with the edge at which the
+master sees ``BVALID``. ``control_align`` uses the single-update trials of
+``terr_invert`` and places the update from -4 to 6 core cycles around that
+cycle. Every lane must show the old fields up to some distance and the new
+ones from there on, and that distance must be 0 in every sweep. A lane that
+moves with the sign of its old bit while the new LMS settings already hold
+is reported as taking an update with the old sign. Release 1.4 does that in
+the cycle before ``BVALID`` when one write enables the LMS and sets a bit, and
+its ``LMS_EN``, ``LMS_FREEZE`` and ``BYPASS`` sweeps give -1. The two
+figures of ``terr_invert`` are both 0 from release 1.5.
+
+The closed-loop part runs the ``align`` case of
+``tests/cases/control_align/``. The recovery returns the errors of ``xi``
+and ``yq`` inverted, and one write enables the LMS with their bits. Later,
+while the LMS is frozen, the recovery switches to ``xq`` and ``yi``, and
+one write clears ``LMS_FREEZE`` and moves the bits to those lanes. Then
+``BYPASS`` is set for 40 cycles. These four writes are timed, and the
+timing error stays valid around them. The bench places each one so that
+the master sees ``BVALID`` at the edge that ends the model cycle after the
+one in which the model takes the write. The taps are read after each freeze
+and compared with the model bit for bit, as are the outputs, which also
+fixes the cycle in which ``BYPASS`` reaches the outputs. The generator
+checks that release 1.4's timing around any of the four writes changes
+the taps of every lane, and that ``BYPASS`` one cycle earlier or later
+changes the outputs.
+
+Configuration edges fall on every other core cycle, and the first valid
+output can land on either parity. The generator therefore also writes the
+``align_late`` case, in which every timed write comes one cycle later. The
+two cases agree up to the first timed write, and at that point the bench
+loads the late one if the edges fall on the other parity (with
+``+seed=4``, for example). Regenerate both after a change of the model,
+once ``make align-src`` has patched it::
+
+   python3 tests/cases/control_align/gen_align.py
+
+``make align-bench-test`` runs the test on release 1.5's sources.
+``make align-bench-bad`` runs it on release 1.4's RTL, which must fail with
+the old-sign updates, the -1 latencies and tap reads that differ from the
+model, and with no other error.
+
 A sequence error needs a writer that laps its reader before the overflow
 reaches the core. The bench makes one with a burst of converter edges at
 about five times the core rate, which adds 24 words in a few core cycles.
--- a/tb/bagan_jc_tb_tests.svh
+++ b/tb/bagan_jc_tb_tests.svh
@@ -5,6 +5,7 @@
     "lms": return 200000;
     "align": return 200000;
     "terr_invert": return 100000;
+    "control_align": return 150000;
     default: return 60000;
   endcase
 endfunction
@@ -22,6 +23,7 @@
     "reset_all": test_reset_all();
     "status": test_status();
     "terr_invert": test_terr_invert();
+    "control_align": test_control_align();
     default: fail($sformatf("unknown test %s", name));
   endcase
 endtask
@@ -201,7 +203,8 @@
     value = param[position + 3];
     mask = param[position + 4];
     position += 5;
-    while (!model_locked || core_cycle - model_shift < cycle) @(posedge clk_cfg);
+    // A timed write starts early and waits for its own edge
+    while (!model_locked || core_cycle - model_shift < cycle - (kind == 5 ? 16 : 0)) @(posedge clk_cfg);
     case (kind)
       1: begin
         write_expect(12'(address), value);
@@ -220,6 +223,17 @@
         estimate_sum = 0;
         estimate_count = 0;
       end
+      5: begin
+        if (late_case != "" && ((model_shift + cycle + 1 - core_cycle - write_lead) & 1) != 0) begin
+          note($sformatf("configuration edges on the other parity, so case %s takes over", late_case));
+          load_case(late_case, late_stream, late_folder);
+          late_case = "";
+          cycle = param[position - 5];
+          value = param[position - 2];
+        end
+        timed_write(cycle, 12'(address), value);
+      end
+      6: terr_return_inverted = 4'(value);
       default: fail($sformatf("unknown script entry %0d", kind));
     endcase
   end
@@ -1738,3 +1752,151 @@
   end
   if (missed != "") fail($sformatf("convergence with errors returned inverted on xi and yq:%s tolerance %.1f dB", missed, tolerance));
 endtask
+
+// CONTROL on the LMS in one core cycle (release 1.5)
+task automatic test_control_align();
+  lane_source[LANE_CK] = SOURCE_TONE;
+  bring_up_pattern();
+  find_taps();
+  check_control_latencies();
+  check_control_writes();
+  control_model_run();
+endtask
+
+// Signs that trials must show under a CONTROL value, as expect_used takes them
+function automatic void control_signs(logic [31:0] control, output int signs [4]);
+  for (int lane = 0; lane < 4; lane++) begin
+    if (!control[0] || control[1] || control[2]) signs[lane] = 0;
+    else signs[lane] = control[CONTROL_TERR_INVERT + lane] ? -1 : 1;
+  end
+endfunction
+
+// Trials at -4 to 6 core cycles from BVALID of a write from old_control to new_control.
+// All lanes must show the old fields up to one distance and the new ones from there on,
+// so a lane that takes the new LMS settings with its old sign fails the trial.
+localparam int SWEEP_FIRST = -4;
+localparam int SWEEP_LAST = 6;
+int sweep_latency;
+
+task automatic sweep_control(string what, logic [31:0] old_control, logic [31:0] new_control, string figure = "");
+  int old_signs [4], new_signs [4];
+  int seen [SWEEP_LAST - SWEEP_FIRST + 1];
+  bit old_fields, new_fields;
+  control_signs(old_control, old_signs);
+  control_signs(new_control, new_signs);
+  trial_pulse = '{8'd1, 8'd1, 8'd1, 8'd1};
+  sweep_latency = 99;
+  for (int distance = SWEEP_FIRST; distance <= SWEEP_LAST; distance++) begin
+    polarity_trial_at(old_control, new_control, distance);
+    old_fields = 1'b1;
+    new_fields = 1'b1;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (trial_used[lane] != old_signs[lane]) old_fields = 1'b0;
+      if (trial_used[lane] != new_signs[lane]) new_fields = 1'b0;
+    end
+    seen[distance - SWEEP_FIRST] = new_fields ? 1 : old_fields ? 0 : -1;
+    if (new_fields && sweep_latency == 99) sweep_latency = distance;
+    if (!old_fields && !new_fields) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (trial_used[lane] == old_signs[lane] || trial_used[lane] == new_signs[lane]) continue;
+        if (trial_used[lane] != 0 && trial_used[lane] == (old_control[CONTROL_TERR_INVERT + lane] ? -1 : 1))
+          fail($sformatf("%s: %s took an update with the old sign %0d cycles from BVALID", what, lane_name(lane),
+                         distance));
+        else
+          fail($sformatf("%s: %s updated with sign %0d %0d cycles from BVALID, %0d before the write and %0d after it",
+                         what, lane_name(lane), trial_used[lane], distance, old_signs[lane], new_signs[lane]));
+      end
+    end
+  end
+  for (int distance = sweep_latency + 1; distance <= SWEEP_LAST; distance++)
+    if (seen[distance - SWEEP_FIRST] == 0)
+      fail($sformatf("%s: the update %0d cycles from BVALID shows the old fields, the first with the new ones is at %0d",
+                     what, distance, sweep_latency));
+  if (sweep_latency == 99)
+    fail($sformatf("%s: no trial from %0d to %0d cycles from BVALID shows the new fields", what, SWEEP_FIRST, SWEEP_LAST));
+  else if (sweep_latency != 0)
+    fail($sformatf("%s: acts on the LMS %0d core cycles from BVALID, not 0", what, sweep_latency));
+  if (figure != "") $display("FIGURE control_align_%s_latency_cycles %0d", figure, sweep_latency);
+endtask
+
+// Latency of each field alone
+task automatic check_control_latencies();
+  int invert_latency, enable_latency, freeze_latency, bypass_latency;
+  set_lane_checks(1'b0, 1'b1);
+  terr_fixed = '{8'd0, 8'd0, 8'd0, 8'd0};
+  terr_fixed_valid = 1'b1;
+  clear_status();
+
+  trial_pulse = '{8'd1, 8'd1, 8'd1, 8'd1};
+  polarity_trial(CONTROL_LMS_EN | invert_bits(4'b1000), CONTROL_LMS_EN | invert_bits(4'b1001), 40);
+  expect_used(-1, 1, 1, -1, "xi's bit set 40 cycles before the update");
+  response_lead = 40 + 2 - trial_distance;
+
+  sweep_control("TERR_INVERT of xi set", CONTROL_LMS_EN | invert_bits(4'b1000), CONTROL_LMS_EN | invert_bits(4'b1001),
+                "invert");
+  invert_latency = sweep_latency;
+  sweep_control("LMS_EN set", 32'h0, CONTROL_LMS_EN, "enable");
+  enable_latency = sweep_latency;
+  sweep_control("LMS_FREEZE set", CONTROL_LMS_EN, CONTROL_LMS_EN | CONTROL_LMS_FREEZE, "freeze");
+  freeze_latency = sweep_latency;
+  sweep_control("BYPASS set", CONTROL_LMS_EN, CONTROL_LMS_EN | CONTROL_BYPASS, "bypass");
+  bypass_latency = sweep_latency;
+  if (enable_latency != invert_latency || freeze_latency != invert_latency || bypass_latency != invert_latency)
+    fail($sformatf("one CONTROL write acts on the LMS in different cycles: TERR_INVERT %0d, LMS_EN %0d, LMS_FREEZE %0d, BYPASS %0d",
+                   invert_latency, enable_latency, freeze_latency, bypass_latency));
+endtask
+
+// Writes that change the LMS settings and TERR_INVERT together
+task automatic check_control_writes();
+  for (int lane = 0; lane < 4; lane++)
+    sweep_control($sformatf("LMS_EN set with %s's bit", lane_name(lane)), 32'h0, CONTROL_LMS_EN | invert_bits(4'(1 << lane)));
+  sweep_control("LMS_EN set with every bit", 32'h0, CONTROL_LMS_EN | invert_bits(4'hF));
+  sweep_control("LMS_FREEZE cleared with the bits from 0110 to 1001", CONTROL_LMS_EN | CONTROL_LMS_FREEZE | invert_bits(4'b0110),
+                CONTROL_LMS_EN | invert_bits(4'b1001));
+  sweep_control("LMS_FREEZE set with the bits from 1001 to 0110", CONTROL_LMS_EN | invert_bits(4'b1001),
+                CONTROL_LMS_EN | CONTROL_LMS_FREEZE | invert_bits(4'b0110));
+  read_check(ADDR_STATUS, 32'hFFFFFF, 32'h0, "STATUS after the CONTROL trials");
+endtask
+
+// Closed loop against the model
+// Writes of kind 5 in the case's script are timed. The master must see BVALID at the edge
+// that ends the model cycle after the one in which the model takes the write, so that the
+// LMS update of that cycle is the first with the new fields. Configuration edges fall on
+// every other core cycle, so the late case, whose timed writes are one cycle later, takes
+// over when they fall on the other parity. The two cases agree up to the first timed write.
+int write_lead;
+string late_case = "";
+string late_stream;
+string late_folder;
+
+task automatic timed_write(int cycle, logic [11:0] address, logic [31:0] value);
+  longint response;
+  response = model_shift + cycle + 1;
+  while (core_cycle + write_lead < response) @(posedge clk_cfg);
+  if (core_cycle + write_lead != response) begin
+    fail($sformatf("timed write of %h for model cycle %0d: started %0d core cycles late", value, cycle,
+                   core_cycle + write_lead - response));
+    return;
+  end
+  write_expect(address, value);
+  if (last_write_response != response)
+    fail($sformatf("timed write of %h for model cycle %0d: BVALID seen in model cycle %0d", value, cycle,
+                   last_write_response - model_shift - 1));
+endtask
+
+task automatic control_model_run();
+  longint start;
+  set_lane_checks(1'b0, 1'b0);
+  @(posedge clk_cfg);
+  start = core_cycle;
+  write_expect(ADDR_CONTROL, 32'h0);
+  write_lead = int'(last_write_response - start);
+  terr_return_inverted = 4'b1001;
+  late_case = "align_late";
+  late_stream = "jitter";
+  late_folder = "tests/cases/control_align";
+  model_run("align", "jitter", "tests/cases/control_align");
+  late_case = "";
+  terr_return_inverted = '0;
+  read_check(ADDR_STATE, 32'h1F, 32'h1F, "lanes at the end of the closed-loop run");
+endtask
--- a/tb/jc_tb_pkg.sv
+++ b/tb/jc_tb_pkg.sv
@@ -33,6 +33,7 @@
   // CONTROL fields
   localparam logic [31:0] CONTROL_LMS_EN     = 32'h1;
   localparam logic [31:0] CONTROL_LMS_FREEZE = 32'h2;
+  localparam logic [31:0] CONTROL_BYPASS     = 32'h4;
   localparam int CONTROL_TERR_INVERT = 4;
 
   // STATUS fields
