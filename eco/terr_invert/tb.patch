--- a/tb/README.rst
+++ b/tb/README.rst
@@ -71,8 +71,8 @@
 Runs
 ----
 
-Each run is one ``+test=NAME``. All ten take about 5 s of processor time in
-Verilator, most of it in ``lms`` and ``align``.
+Each run is one ``+test=NAME``. All eleven take about 6 s of processor time
+in Verilator, most of it in ``lms`` and ``align``.
 
 .. list-table::
    :header-rows: 1
@@ -142,6 +142,14 @@
        tap read back, one injection marking exactly one word, and on each
        converter a short overflow and a burst of edges that must end in a
        sequence error
+   * - ``terr_invert``
+     - ``CONTROL.TERR_INVERT`` at reset, read back bit by bit (bit 3 reads
+       0) and cleared by ``rst_cfg_n``; single LMS updates that show which
+       sign each lane used, swept across a ``CONTROL`` write (printed as
+       ``FIGURE terr_invert_latency_cycles``), each bit set and cleared
+       alone, errors of -128 and 127, bits kept through a core reset; then
+       a closed loop against the model with the errors of ``xi`` and ``yq``
+       returned inverted, their bits set and ``xi``'s cleared in traffic
 
 The clock-lane latency is measured with a tap of 1.0 on ``xi`` and a phase
 step of 0.4 turn on a clean tone. Before the step the estimate is exactly
@@ -166,6 +174,45 @@
 Hilbert pair and the CORDIC of the specification, computed in the bench from
 the tone's samples.
 
+The polarity trials of ``terr_invert`` hold ``terr_valid`` high with every
+error at zero, so no tap moves, and drive one cycle with a nonzero error on
+chosen lanes. A phase step of 0.2 turn on a clean tone just before keeps
+``|e|`` above 64 LSB. Each lane that got an error then moves every tap by
+``R_k >>> STEP`` with the sign the LMS used, so the bench reads the taps
+before and after and requires all lanes to have moved by the same amounts.
+Comparing the direction with the sign of the estimate and of the error
+tells whether the update took ``s(T)`` or ``s(-T)``. A lane with no error
+must not move at all.
+
+For the latency we place that cycle at every distance from -6 to 12 core
+cycles from the one that ends with the edge at which the bench sees
+``BVALID`` of a ``CONTROL`` write that sets ``xi``'s bit. Updates must take
+the old sign up to some distance and the new one from there on, and that
+distance is the figure. ``LMS_FREEZE`` is swept the same way and printed as
+``FIGURE terr_invert_freeze_latency_cycles``. The specification gives no
+cycle for either, so a difference between the two is an error only with
+``+strict_control_timing``.
+
+The closed-loop part runs the ``polarity`` case of ``tests/cases/terr_invert/``
+with ``xi`` and ``yq`` returned as ``sat_8(-terr)`` and their bits set, and
+clears ``xi``'s bit after the taps have converged. It is compared with the
+model bit for bit like the other model runs, and the error power that each
+lane removes is compared with the model's normal run, in which no error is
+inverted and no bit set. Until the toggle the two runs are the same, so the
+figures agree exactly. The tolerance (0.9 dB) is the largest change of a
+lane's figure from one 2,048-cycle window to the next in the normal run once
+it has converged, so a lane outside it has not converged as a normal lane
+does. After the toggle ``xi`` must fall below the normal run by more than
+the tolerance, and the other lanes must stay within it.
+
+``+invert_bits_clear`` runs the ``polarity_clear`` case instead, in which
+the two bits stay clear. Its taps run to the end of their range, the model
+comparison still passes, and the run must end in ``BENCH FAIL`` with one
+error, from the convergence check. Regenerate the vectors after a change of
+the model, once ``make eco-src`` has patched it::
+
+   python3 tests/cases/terr_invert/gen_polarity.py
+
 A sequence error needs a writer that laps its reader before the overflow
 reaches the core. The bench makes one with a burst of converter edges at
 about five times the core rate, which adds 24 words in a few core cycles.
--- a/tb/bagan_jc_tb.sv
+++ b/tb/bagan_jc_tb.sv
@@ -407,6 +407,14 @@
   int residual_to [RESIDUAL_LIMIT];
   longint residual_sum [RESIDUAL_LIMIT] = '{0, 0, 0};
   longint residual_samples [RESIDUAL_LIMIT] = '{0, 0, 0};
+  longint residual_lane_sum [RESIDUAL_LIMIT][4];
+  longint residual_lane_samples [RESIDUAL_LIMIT][4];
+
+  // Lanes whose closed-loop error is returned with the other sign, and a one-cycle
+  // error that replaces the fixed one in core cycle terr_pulse_cycle
+  logic [3:0] terr_return_inverted = '0;
+  longint terr_pulse_cycle = -1;
+  logic [7:0] terr_pulse [4] = '{8'd0, 8'd0, 8'd0, 8'd0};
 
   // Output watch: the first cycle in which a lane leaves or regains the pattern
   int watch_lane = -1;
@@ -502,6 +510,7 @@
       terr_drive = terr_fixed;
       terr_valid <= #DRIVE terr_fixed_valid;
       if (!terr_fixed_valid) for (int lane = 0; lane < 4; lane++) terr_drive[lane] = terr_noise[8 * lane +: 8];
+      else if (cycle + 1 == terr_pulse_cycle) terr_drive = terr_pulse;
     end
     terr_xi <= #DRIVE terr_drive[0];
     terr_xq <= #DRIVE terr_drive[1];
@@ -616,6 +625,8 @@
                              - sign_extend10(sample10(ideal_memory[source % stim_words], lane, k));
                 residual_sum[window] += longint'(difference * difference);
                 residual_samples[window]++;
+                residual_lane_sum[window][lane] += longint'(difference * difference);
+                residual_lane_samples[window][lane]++;
               end
             end
           end
@@ -626,6 +637,7 @@
           source = model_cycle - 6 - lane_delay[lane] - model_start;
           if (out_valid[lane] && source >= 1) begin
             terr_next[lane] = timing_error(lane, out_data[lane], source);
+            if (terr_return_inverted[lane]) terr_next[lane] = negate_terr(terr_next[lane]);
             terr_next_valid = 1'b1;
           end
         end
@@ -642,6 +654,7 @@
   int bready_delay = 0;
   longint last_write_take = -1;
   longint last_read_take = -1;
+  longint last_write_response = -1;
   longint write_response_cycles = 0;
 
   function automatic bit core_address(logic [11:0] address);
@@ -708,6 +721,7 @@
       end
     end
     response_edge = core_cycle;
+    last_write_response = response_edge;
     write_response_cycles = (response_edge - take_edge) / 2;
     if (axi_timing_check && bready_delay == 0 && write_response_cycles != (core_address(address) ? 2 : 1))
       fail($sformatf("write to %h: response %0d configuration cycles after the take, not %0d",
@@ -1004,6 +1018,10 @@
     for (int i = 0; i < RESIDUAL_LIMIT; i++) begin
       residual_from[i] = 0;
       residual_to[i] = 0;
+      for (int lane = 0; lane < 4; lane++) begin
+        residual_lane_sum[i][lane] = 0;
+        residual_lane_samples[i][lane] = 0;
+      end
     end
     note($sformatf("test %s, seed %0d, core period %.4f ns", test_name, seed, period_ns));
     watchdog_ns = 1000.0 * period_ns * real'(watchdog_cycles(test_name));
--- a/tb/bagan_jc_tb_tests.svh
+++ b/tb/bagan_jc_tb_tests.svh
@@ -4,6 +4,7 @@
   case (name)
     "lms": return 200000;
     "align": return 200000;
+    "terr_invert": return 100000;
     default: return 60000;
   endcase
 endfunction
@@ -20,6 +21,7 @@
     "reset_adc": test_reset_adc();
     "reset_all": test_reset_all();
     "status": test_status();
+    "terr_invert": test_terr_invert();
     default: fail($sformatf("unknown test %s", name));
   endcase
 endtask
@@ -96,13 +98,13 @@
 // word n reaches L0 in the same cycle, and compares every output cycle with the model.
 int param [1024];
 
-task automatic load_case(string case_name, string stream_name);
+task automatic load_case(string case_name, string stream_name, string folder);
   int position, count;
   for (int i = 0; i < 1024; i++) param[i] = 0;
-  $readmemh($sformatf("tests/cases/bench/%s_param.hex", case_name), param);
+  $readmemh($sformatf("%s/%s_param.hex", folder, case_name), param);
   $readmemh($sformatf("tests/cases/bench/%s_stim.hex", stream_name), stim_memory);
   $readmemh($sformatf("tests/cases/bench/%s_ideal.hex", stream_name), ideal_memory);
-  $readmemh($sformatf("tests/cases/bench/%s_expect.hex", case_name), expect_memory);
+  $readmemh($sformatf("%s/%s_expect.hex", folder, case_name), expect_memory);
   if (param[0] != 32'h4A435631) fail($sformatf("%s_param.hex has no valid header", case_name));
   stim_words = param[1];
   model_start = param[2];
@@ -223,11 +225,11 @@
   end
 endtask
 
-task automatic model_run(string case_name, string stream_name);
+task automatic model_run(string case_name, string stream_name, string folder = "tests/cases/bench");
   longint window_valid, window_cycles, last;
   int position;
   real power_before, power_after;
-  load_case(case_name, stream_name);
+  load_case(case_name, stream_name, folder);
   for (int lane = 0; lane < 5; lane++) lane_source[lane] = SOURCE_FILE;
   start_all();
   read_check(ADDR_ID, '1, ID_VALUE, "ID after reset");
@@ -269,9 +271,10 @@
     power_before = real'(residual_sum[0]) / real'(residual_samples[0]);
     power_after = real'(residual_sum[1]) / real'(residual_samples[1]);
     note($sformatf("residual error power %.3f before the LMS, %.3f converged", power_before, power_after));
-    $display("FIGURE jitter_removed_db %.2f", 10.0 * $log10(power_before / power_after));
+    $display("FIGURE %sjitter_removed_db %.2f", case_name == "lms" ? "" : {case_name, "_"},
+             10.0 * $log10(power_before / power_after));
   end
-  if (residual_count >= 3 && residual_samples[2] > 0)
+  if (case_name == "lms" && residual_count >= 3 && residual_samples[2] > 0)
     note($sformatf("residual error power %.3f after bypass is cleared", real'(residual_sum[2]) / real'(residual_samples[2])));
 
   if (case_name == "workload") begin
@@ -1396,3 +1399,342 @@
   read_check(ADDR_LOOP, '1, 32'h000004CA, "reset value");
   read_check(ADDR_TONE_THR, '1, 32'h02000100, "reset value");
 endtask
+
+// Timing-error polarity per data lane (CONTROL.TERR_INVERT)
+// The field is checked at the registers, then by single LMS updates whose direction
+// shows which sign a cycle used, and last in a closed-loop run whose recovery returns
+// the errors of xi and yq with the other sign. +invert_bits_clear runs that case with
+// the two bits clear, which must fail its convergence check.
+function automatic logic [31:0] invert_bits(logic [3:0] lanes);
+  return 32'(lanes) << CONTROL_TERR_INVERT;
+endfunction
+
+task automatic test_terr_invert();
+  lane_source[LANE_CK] = SOURCE_TONE;
+  bring_up_pattern();
+  find_taps();
+  check_polarity_register();
+  check_polarity_timing();
+  check_polarity_tap_write();
+  check_polarity_lanes();
+  polarity_model_run($test$plusargs("invert_bits_clear") ? "polarity_clear" : "polarity");
+endtask
+
+// Reset value, every bit alone and with the others, bit 3 reserved, and the reset by
+// rst_cfg_n alone
+task automatic check_polarity_register();
+  logic [31:0] values [11] = '{32'h10, 32'h20, 32'h40, 32'h80, 32'hE0, 32'hD0, 32'hB0, 32'h70,
+                                32'h08, 32'hF8, 32'h0F};
+  read_check(ADDR_CONTROL, '1, 32'h0, "CONTROL after all resets");
+  for (int i = 0; i < 11; i++) begin
+    write_expect(ADDR_CONTROL, values[i]);
+    read_check(ADDR_CONTROL, '1, values[i] & 32'hF7, $sformatf("CONTROL written with %h", values[i]));
+  end
+  write_expect(ADDR_CONTROL, 32'hF0);
+  hold_cfg_reset(16);
+  read_check(ADDR_CONTROL, '1, 32'h0, "CONTROL after rst_cfg_n with TERR_INVERT set");
+  write_expect(ADDR_SETTLE, 32'd16);
+endtask
+
+// A phase step of 0.2 turn on the clean tone leaves |e| at several hundred for hundreds
+// of cycles. The steps alternate in direction, so both signs of the regressor are used.
+bit kick_up = 1'b1;
+
+task automatic kick_estimate();
+  tone_event_turns = kick_up ? 0.2 : -0.2;
+  kick_up = !kick_up;
+  tone_event_kind = TONE_EVENT_STEP;
+  tone_event_index = adc_index[CONV_C] + 8;
+  core_cycles(60);
+  tone_event_kind = 0;
+endtask
+
+// One LMS update per lane from a one-cycle error (trial_pulse) among cycles of valid zero
+// error. The pulse goes `offset` core cycles after a configuration edge, and `value` is
+// written four configuration cycles after that edge, to CONTROL or, with written_lane
+// set, to tap 0 of that lane. Each lane that moves moves every tap by R_k >>> STEP with
+// its own sign, so all must move by the same amounts. trial_used is +1 for an update with
+// s(T), -1 for s(-T) and 0 for none, judged from the signs of the estimate and the error.
+// trial_distance is the pulse's LMS cycle less the cycle that ends with BVALID seen.
+logic [7:0] trial_pulse [4];
+int trial_used [4];
+int trial_distance;
+int trial_unit [6];
+logic [31:0] trial_second [4][6];
+
+task automatic polarity_trial(logic [31:0] old_control, logic [31:0] value, int offset, int written_lane = -1);
+  logic [31:0] first [4][6];
+  logic [31:0] estimate [2];
+  int step [4][6];
+  int direction, reference, pulse_sign, judged;
+  longint start, pulse;
+  write_expect(ADDR_CONTROL, old_control);
+  kick_estimate();
+  read_expect(ADDR_ESTIMATE, estimate[0]);
+  for (int lane = 0; lane < 4; lane++)
+    for (int tap = 0; tap < tmf_taps; tap++) read_expect(tap_address(lane, tap), first[lane][tap]);
+  @(posedge clk_cfg);
+  start = core_cycle;
+  pulse = start + offset;
+  terr_pulse = trial_pulse;
+  terr_pulse_cycle = pulse;
+  repeat (4) @(posedge clk_cfg);
+  write_expect(written_lane < 0 ? ADDR_CONTROL : tap_address(written_lane, 0), value);
+  while (core_cycle < pulse + 8) @(posedge clk_core);
+  terr_pulse_cycle = -1;
+  trial_distance = int'(pulse + 2 - last_write_response);
+  read_expect(ADDR_ESTIMATE, estimate[1]);
+  for (int lane = 0; lane < 4; lane++)
+    for (int tap = 0; tap < tmf_taps; tap++) read_expect(tap_address(lane, tap), trial_second[lane][tap]);
+
+  direction = int'(signed'(estimate[0][11:0])) > 0 ? 1 : -1;
+  for (int i = 0; i < 2; i++)
+    if (int'(signed'(estimate[i][11:0])) * direction < 64)
+      fail($sformatf("polarity trial: ESTIMATE %h and %h, not both beyond 64 LSB on one side", estimate[0], estimate[1]));
+  reference = -1;
+  for (int lane = 0; lane < 4; lane++) begin
+    judged = lane == written_lane ? 1 : 0;
+    trial_used[lane] = 0;
+    for (int tap = judged; tap < tmf_taps; tap++) begin
+      step[lane][tap] = int'(signed'(trial_second[lane][tap])) - int'(signed'(first[lane][tap]));
+      if (step[lane][tap] != 0) trial_used[lane] = 1;
+    end
+    if (trial_used[lane] != 0 && trial_pulse[lane] == 0)
+      fail($sformatf("polarity trial: TAP[%0d] moved by %0d without an error", lane, step[lane][judged]));
+    pulse_sign = trial_pulse[lane][7] ? -1 : 1;
+    if (trial_used[lane] != 0) trial_used[lane] = (step[lane][judged] > 0 ? 1 : -1) * direction * pulse_sign;
+    if (trial_used[lane] != 0 && reference < 0 && lane != written_lane) begin
+      reference = lane;
+      for (int tap = 0; tap < tmf_taps; tap++) trial_unit[tap] = step[lane][tap] * trial_used[lane] * pulse_sign;
+    end
+  end
+  for (int lane = 0; lane < 4; lane++) begin
+    pulse_sign = trial_pulse[lane][7] ? -1 : 1;
+    if (trial_used[lane] != 0 && reference >= 0)
+      for (int tap = lane == written_lane ? 1 : 0; tap < tmf_taps; tap++)
+        if (step[lane][tap] != trial_used[lane] * pulse_sign * trial_unit[tap])
+          fail($sformatf("polarity trial: TAP[%0d][%0d] moved by %0d, TAP[%0d][%0d] by %0d", lane, tap,
+                         step[lane][tap], reference, tap, step[reference][tap]));
+  end
+endtask
+
+// Signs that a trial must show, +1 for s(T), -1 for s(-T), 0 for no update
+task automatic expect_used(int xi, int xq, int yi, int yq, string what);
+  int expected [4];
+  expected = '{xi, xq, yi, yq};
+  for (int lane = 0; lane < 4; lane++)
+    if (trial_used[lane] != expected[lane])
+      fail($sformatf("%s: %s updated with sign %0d relative to s(T), expected %0d", what, lane_name(lane),
+                     trial_used[lane], expected[lane]));
+endtask
+
+// Trial placed by its distance from BVALID. Writes to core addresses are answered one
+// configuration cycle later than those to CONTROL.
+int response_lead;
+int polarity_latency;
+
+task automatic polarity_trial_at(logic [31:0] old_control, logic [31:0] value, int distance, int written_lane = -1);
+  polarity_trial(old_control, value, response_lead - 2 + distance + (written_lane < 0 ? 0 : 2), written_lane);
+  if (trial_distance != distance)
+    fail($sformatf("polarity trial: pulse %0d cycles from BVALID, placed for %0d", trial_distance, distance));
+endtask
+
+// Write-to-update latency
+// xi's bit is set by a write while yq's stays set, with the pulse swept in single core
+// cycles across the write response. Every update before some distance from BVALID must
+// take the old sign and every one from there on the new one. LMS_FREEZE is swept the
+// same way for comparison. The specification gives no cycle for either, so a difference
+// is only printed; +strict_control_timing makes it an error.
+task automatic check_polarity_timing();
+  int used_xi [19];
+  bit stopped [19];
+  int freeze_latency;
+  set_lane_checks(1'b0, 1'b1);
+  pattern_check[LANE_YI] = 1'b1;
+  continuity_check[LANE_YI] = 1'b1;
+  terr_fixed = '{8'd0, 8'd0, 8'd0, 8'd0};
+  terr_fixed_valid = 1'b1;
+  clear_status();
+
+  trial_pulse = '{8'd1, 8'd1, 8'd0, 8'd1};
+  polarity_trial(CONTROL_LMS_EN | invert_bits(4'b1000), CONTROL_LMS_EN | invert_bits(4'b1001), 40);
+  expect_used(-1, 1, 0, -1, "xi's bit set 40 cycles before the update");
+  response_lead = 40 + 2 - trial_distance;
+  note($sformatf("CONTROL write: BVALID seen %0d core cycles after the trial's reference edge", response_lead));
+
+  for (int distance = -6; distance <= 12; distance++) begin
+    polarity_trial_at(CONTROL_LMS_EN | invert_bits(4'b1000), CONTROL_LMS_EN | invert_bits(4'b1001), distance);
+    expect_used(trial_used[0], 1, 0, -1, $sformatf("xi's bit set, update %0d cycles from BVALID", distance));
+    used_xi[distance + 6] = trial_used[0];
+  end
+  polarity_latency = 99;
+  for (int distance = 12; distance >= -6; distance--) if (used_xi[distance + 6] == -1) polarity_latency = distance;
+  for (int distance = -6; distance <= 12; distance++)
+    if (used_xi[distance + 6] != (distance < polarity_latency ? 1 : -1))
+      fail($sformatf("xi's bit set by a write: sign %0d in the update %0d cycles from BVALID, first new sign at %0d",
+                     used_xi[distance + 6], distance, polarity_latency));
+  note($sformatf("first LMS update with the new TERR_INVERT in the core cycle %0d after the one that ends with BVALID seen",
+                 polarity_latency));
+  $display("FIGURE terr_invert_latency_cycles %0d", polarity_latency);
+
+  pattern_check[LANE_YI] = 1'b0;
+  continuity_check[LANE_YI] = 1'b0;
+  trial_pulse = '{8'd1, 8'd1, 8'd1, 8'd1};
+  for (int distance = -6; distance <= 12; distance++) begin
+    polarity_trial_at(CONTROL_LMS_EN, CONTROL_LMS_EN | CONTROL_LMS_FREEZE, distance);
+    stopped[distance + 6] = trial_used[0] == 0;
+    expect_used(trial_used[0] == 0 ? 0 : 1, trial_used[0] == 0 ? 0 : 1, trial_used[0] == 0 ? 0 : 1,
+                trial_used[0] == 0 ? 0 : 1, $sformatf("LMS_FREEZE set, update %0d cycles from BVALID", distance));
+  end
+  freeze_latency = 99;
+  for (int distance = 12; distance >= -6; distance--) if (stopped[distance + 6]) freeze_latency = distance;
+  for (int distance = -6; distance <= 12; distance++)
+    if (stopped[distance + 6] != (distance >= freeze_latency))
+      fail($sformatf("LMS_FREEZE set by a write: the update %0d cycles from BVALID %s, first held at %0d", distance,
+                     stopped[distance + 6] ? "held" : "made", freeze_latency));
+  note($sformatf("first update held by LMS_FREEZE in the core cycle %0d after the one that ends with BVALID seen",
+                 freeze_latency));
+  $display("FIGURE terr_invert_freeze_latency_cycles %0d", freeze_latency);
+  if (freeze_latency != polarity_latency && $test$plusargs("strict_control_timing"))
+    fail($sformatf("a CONTROL write acts on TERR_INVERT %0d and on LMS_FREEZE %0d cycles from BVALID",
+                   polarity_latency, freeze_latency));
+
+  // The other way, on both sides of the boundary
+  trial_pulse = '{8'd1, 8'd1, 8'd0, 8'd1};
+  polarity_trial_at(CONTROL_LMS_EN | invert_bits(4'b1001), CONTROL_LMS_EN | invert_bits(4'b1000), polarity_latency - 1);
+  expect_used(-1, 1, 0, -1, "xi's bit cleared, last update with the old sign");
+  polarity_trial_at(CONTROL_LMS_EN | invert_bits(4'b1001), CONTROL_LMS_EN | invert_bits(4'b1000), polarity_latency);
+  expect_used(1, 1, 0, -1, "xi's bit cleared, first update with the new sign");
+endtask
+
+// Tap writes against updates of an inverted lane. A write and an update of the same tap
+// in one cycle leave the written value, and the update of the lane's other taps stands.
+// Tap 0 of xi is cleared before each trial and then written with 0x1234 while a pulse
+// sweeps across the write, so it must read 0x1234 up to the write's cycle and 0x1234
+// moved by the inverted update after it. Any other value is an update that won.
+task automatic check_polarity_tap_write();
+  int value, moved, first_moved;
+  trial_pulse = '{8'd1, 8'd1, 8'd0, 8'd0};
+  first_moved = 99;
+  for (int distance = -8; distance <= 6; distance++) begin
+    write_expect(tap_address(LANE_XI, 0), 32'h0);
+    polarity_trial_at(CONTROL_LMS_EN | invert_bits(4'b0001), 32'h1234, distance, LANE_XI);
+    expect_used(-1, 1, 0, 0, $sformatf("xi's bit set, tap 0 written %0d cycles from the update", distance));
+    value = int'(signed'(trial_second[LANE_XI][0]));
+    moved = value == 32'h1234 - trial_unit[0];
+    if (value != 32'h1234 && !moved)
+      fail($sformatf("TAP[0][0] written with 1234 around an update of %0d: reads %h", -trial_unit[0], trial_second[LANE_XI][0]));
+    if (moved && first_moved == 99) first_moved = distance;
+    if (!moved && first_moved != 99)
+      fail($sformatf("TAP[0][0] written with 1234: moved at distance %0d but not at %0d", first_moved, distance));
+  end
+  if (first_moved == 99 || first_moved == -8)
+    fail($sformatf("TAP[0][0] written with 1234: no boundary between kept and moved values in the sweep (%0d)", first_moved));
+  note($sformatf("tap write to xi against its inverted update: the update shows from %0d cycles after BVALID", first_moved));
+endtask
+
+// Each lane's bit set among clear ones and cleared among set ones, with errors of
+// -128, 127, -1 and 1, then a core reset with bits set: CONTROL and its effect stay.
+task automatic check_polarity_lanes();
+  logic [7:0] values [4] = '{8'h80, 8'h7F, 8'hFF, 8'h01};
+  set_lane_checks(1'b0, 1'b1);
+  for (int lane = 0; lane < 4; lane++) begin
+    for (int other = 0; other < 4; other++) trial_pulse[other] = values[(other + lane) % 4];
+    polarity_trial_at(CONTROL_LMS_EN, CONTROL_LMS_EN | invert_bits(4'(1 << lane)), polarity_latency + 3);
+    expect_used(lane == 0 ? -1 : 1, lane == 1 ? -1 : 1, lane == 2 ? -1 : 1, lane == 3 ? -1 : 1,
+                $sformatf("%s's bit set alone", lane_name(lane)));
+    polarity_trial_at(CONTROL_LMS_EN | invert_bits(4'hF), CONTROL_LMS_EN | invert_bits(4'hF ^ 4'(1 << lane)),
+                      polarity_latency + 3);
+    expect_used(lane == 0 ? 1 : -1, lane == 1 ? 1 : -1, lane == 2 ? 1 : -1, lane == 3 ? 1 : -1,
+                $sformatf("%s's bit cleared alone", lane_name(lane)));
+  end
+  read_check(ADDR_STATUS, 32'hFFFFFF, 32'h0, "STATUS after the polarity trials");
+  read_check(ADDR_STATE, 32'h7F, 32'h3F, "STATE after the polarity trials");
+
+  write_expect(ADDR_CONTROL, CONTROL_LMS_EN | invert_bits(4'b0110));
+  set_lane_checks(1'b0, 1'b0);
+  hold_core_reset(16);
+  read_check(ADDR_CONTROL, '1, CONTROL_LMS_EN | invert_bits(4'b0110), "CONTROL after a core reset");
+  align(3'b111);
+  wait_outputs_valid(4'hF);
+  wait_tone_present();
+  stay_valid = 4'hF;
+  trial_pulse = '{8'd1, 8'd1, 8'd1, 8'd1};
+  polarity_trial(CONTROL_LMS_EN | invert_bits(4'b0110), CONTROL_LMS_EN | invert_bits(4'b0110), 40);
+  expect_used(1, -1, -1, 1, "bits of xq and yi kept through a core reset");
+
+  write_expect(ADDR_CONTROL, 32'h0);
+  terr_fixed_valid = 1'b0;
+  for (int lane = 0; lane < 4; lane++) for (int tap = 0; tap < tmf_taps; tap++) write_expect(tap_address(lane, tap), 32'h0);
+  core_cycles(40);
+  for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
+  set_lane_checks(1'b1, 1'b1);
+  core_cycles(100);
+  read_check(ADDR_STATUS, ~(32'h7 << STATUS_ADC_RESET), 32'h0, "STATUS at the end of the polarity trials");
+endtask
+
+// Closed loop against the model with the errors of xi and yq returned inverted
+task automatic polarity_model_run(string case_name);
+  set_lane_checks(1'b0, 1'b0);
+  terr_return_inverted = 4'b1001;
+  model_run(case_name, "jitter", "tests/cases/terr_invert");
+  terr_return_inverted = '0;
+  read_check(ADDR_STATE, 32'h1F, 32'h1F, "lanes at the end of the closed-loop run");
+  check_polarity_convergence();
+endtask
+
+// Error power removed per lane, against the model's normal run, in which no error returns
+// inverted and no bit is set. The tolerance comes with the normal run's figures: it is the
+// largest change of a lane's figure from one converged window to the next in that run.
+// After the toggle xi must fall below the normal run by more than the tolerance.
+task automatic check_polarity_convergence();
+  int figures [64];
+  real tolerance, normal_db [4], measured_db [4];
+  real normal_power [3][4];
+  real measured_power [3][4];
+  string missed, window_name;
+  int position;
+  for (int i = 0; i < 64; i++) figures[i] = 0;
+  $readmemh("tests/cases/terr_invert/polarity_normal.hex", figures);
+  if (figures[0] != 32'h4A435649 || figures[2] != 3 || residual_count != 3) begin
+    fail($sformatf("polarity_normal.hex: header %h, %0d windows for %0d in the run", figures[0], figures[2], residual_count));
+    return;
+  end
+  tolerance = real'(figures[1]) / 100.0;
+  position = 3;
+  for (int window = 0; window < 3; window++) begin
+    if (figures[position] != residual_from[window] || figures[position + 1] != residual_to[window])
+      fail($sformatf("polarity_normal.hex: window %0d is %0d to %0d, the run's %0d to %0d", window, figures[position],
+                     figures[position + 1], residual_from[window], residual_to[window]));
+    position += 2;
+    for (int lane = 0; lane < 4; lane++) begin
+      normal_power[window][lane] = real'(longint'(figures[position + 1]) << 32 | longint'(unsigned'(figures[position])))
+                                   / real'(figures[position + 2]);
+      measured_power[window][lane] = residual_lane_samples[window][lane] == 0 ? 0.0
+                                     : real'(residual_lane_sum[window][lane]) / real'(residual_lane_samples[window][lane]);
+      position += 3;
+    end
+  end
+
+  missed = "";
+  for (int window = 1; window < 3; window++) begin
+    window_name = window == 1 ? "converged" : "after the toggle";
+    for (int lane = 0; lane < 4; lane++) begin
+      normal_db[lane] = 10.0 * $log10(normal_power[0][lane] / normal_power[window][lane]);
+      measured_db[lane] = measured_power[window][lane] > 0.0
+                          ? 10.0 * $log10(measured_power[0][lane] / measured_power[window][lane]) : -99.0;
+      if (window == 2 && lane == LANE_XI) begin
+        if (measured_db[lane] > normal_db[lane] - tolerance)
+          missed = {missed, $sformatf(" %s %s %.2f dB, not below %.2f dB;", lane_name(lane), window_name,
+                                      measured_db[lane], normal_db[lane] - tolerance)};
+      end else if (measured_db[lane] > normal_db[lane] + tolerance || measured_db[lane] < normal_db[lane] - tolerance) begin
+        missed = {missed, $sformatf(" %s %s %.2f dB, normal run %.2f dB;", lane_name(lane), window_name,
+                                    measured_db[lane], normal_db[lane])};
+      end
+    end
+    note($sformatf("error power removed %s: %.2f %.2f %.2f %.2f dB, normal run %.2f %.2f %.2f %.2f dB", window_name,
+                   measured_db[0], measured_db[1], measured_db[2], measured_db[3],
+                   normal_db[0], normal_db[1], normal_db[2], normal_db[3]));
+  end
+  if (missed != "") fail($sformatf("convergence with errors returned inverted on xi and yq:%s tolerance %.1f dB", missed, tolerance));
+endtask
--- a/tb/jc_tb_pkg.sv
+++ b/tb/jc_tb_pkg.sv
@@ -30,6 +30,11 @@
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
+  // CONTROL fields
+  localparam logic [31:0] CONTROL_LMS_EN     = 32'h1;
+  localparam logic [31:0] CONTROL_LMS_FREEZE = 32'h2;
+  localparam int CONTROL_TERR_INVERT = 4;
+
   // STATUS fields
   localparam int STATUS_OVERFLOW  = 0;
   localparam int STATUS_UNDERFLOW = 5;
@@ -123,4 +128,9 @@
     return int'(signed'(value));
   endfunction
 
+  // Timing error as a recovery with the other sign convention returns it
+  function automatic logic [7:0] negate_terr(logic [7:0] value);
+    return value == 8'h80 ? 8'h7F : 8'(-value);
+  endfunction
+
 endpackage
