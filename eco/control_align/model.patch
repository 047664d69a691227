--- a/model/README.rst
+++ b/model/README.rst
@@ -106,12 +106,19 @@
 
 * ``TONE_INC``, ``LOOP.KF``, ``LOOP.KH``, ``SCALE``, ``TONE_THR`` and
   ``SETTLE`` with sample ``t`` in cycle ``t + 10``;
-* ``LMS_EN``, ``LMS_FREEZE``, ``BYPASS``, ``TERR_INVERT``, ``LOOP.STEP`` and
-  ``LOOP.L`` in the cycle ``c`` of the LMS equations;
+* ``LOOP.STEP`` and ``LOOP.L`` in the cycle ``c`` of the LMS equations;
+* ``LMS_EN``, ``LMS_FREEZE``, ``BYPASS`` and ``TERR_INVERT`` one cycle
+  earlier, in ``c - 1``, for the LMS;
 * ``BYPASS`` in the Farrow stage with ``X(c)``, so it reaches the output in
   ``c + 5``;
 * ``DELAY`` at once, as ``X(c) = L0(c - D)`` with the new ``D``.
 
+A ``CONTROL`` value set before cycle ``w`` therefore bypasses the outputs
+from ``w + 5`` on and reaches the LMS update of cycle ``w + 1`` with all
+four fields, as the RTL does from release 1.5. The LMS keeps its copy of
+these fields in ``Core.lms_control``. Up to release 1.4 the model read all
+of them in cycle ``c``.
+
 The RTL adds its own synchronous stages between the register bank and the
 core, so after a change of setting the testbench should not compare until
 the pipeline has drained (128 cycles after a ``DELAY`` change).
--- a/model/jc_model.py
+++ b/model/jc_model.py
@@ -362,6 +362,15 @@
         self.x_previous = [[(0, 0), (0, 0)] for _ in DATA_LANES]
         self.output_line = [deque([(0, 0)] * FARROW_LATENCY) for _ in DATA_LANES]
 
+        # The LMS reads CONTROL's LMS fields one cycle late. That register
+        # takes no reset, so it starts out equal to the settings.
+        self.lms_control = self.control_fields()
+
+    def control_fields(self):
+        """LMS_EN, LMS_FREEZE, BYPASS and TERR_INVERT as the settings hold them."""
+        config = self.config
+        return config.lms_en, config.lms_freeze, config.bypass, config.terr_invert
+
     def step(self, l0, terr=(0, 0, 0, 0), terr_valid=0, tap_write=None):
         """Run core cycle c.
 
@@ -409,14 +418,14 @@
             line.append(sat((total + (1 << 13)) >> 14, 12))
 
         # Sign-error LMS
-        run = (config.lms_en and not config.lms_freeze and not config.bypass
-               and estimate.ok and terr_valid_now)
+        lms_en, lms_freeze, bypass, terr_invert = self.lms_control
+        run = lms_en and not lms_freeze and not bypass and estimate.ok and terr_valid_now
         first = config.loop_latency + 2
         for lane in range(4):
             lane_taps = self.taps[lane]
             terr_value = wrap(terr_now[lane], 8)
             sign = (terr_value > 0) - (terr_value < 0)
-            if config.terr_invert >> lane & 1:
+            if terr_invert >> lane & 1:
                 sign = -sign
             if run and x_now[lane][1] and sign:
                 for k in range(config.tmf_taps):
@@ -429,6 +438,7 @@
             self.taps[lane][k] = wrap(value, 16)
 
         # Input registers
+        self.lms_control = self.control_fields()
         self.terr_line.popleft()
         self.terr_line.append((tuple(terr), int(bool(terr_valid))))
         for lane in range(4):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -260,7 +260,11 @@
     run, windows = nominal_run
     start = int(run.taps.shape[0] * 0.77)
     release = int(run.taps.shape[0] * 0.87)
-    assert (run.taps[start:release + 1] == run.taps[start]).all()
+
+    # The LMS sees BYPASS one cycle after the settings (from release 1.5), so
+    # the update of cycle start is still made and that of cycle release is not
+    held = start + 1
+    assert (run.taps[held:release + 2] == run.taps[held]).all()
     assert (run.taps[release + 40] != run.taps[start]).any()
     rows = jitter_table(run, windows)
     for row in rows:
@@ -302,11 +306,13 @@
 
 # Timing-error polarity (CONTROL.TERR_INVERT)
 
-def polarity_run(config, cycles=600):
+def polarity_run(config, cycles=600, same_cycle=False):
     """Open-loop run over every error value, with freeze, bypass and a tap write.
 
     The errors come from a fixed integer sequence, so the run does not depend
-    on NumPy. Returns the Outputs of every cycle.
+    on NumPy. With same_cycle the LMS reads CONTROL in the cycle of the
+    settings, as the model did up to release 1.4. Returns the Outputs of
+    every cycle.
     """
     core = Core(config)
     words, valid = steady_inputs(cycles, wobble=0.03)
@@ -322,6 +328,8 @@
         config.lms_freeze = int(300 <= cycle < 340)
         config.bypass = int(400 <= cycle < 430)
         write = (2, 1, 0x1234) if cycle == 500 else None
+        if same_cycle:
+            core.lms_control = core.control_fields()
         history.append(core.step(list(zip(words[cycle], valid[cycle])), terr=tuple(errors),
                                  terr_valid=int(cycle % 13 != 0), tap_write=write))
     return history
@@ -344,10 +352,14 @@
     assert config.terr_invert == 0
     assert config.registers()[0x004] == 0
     assert Config.from_registers({0x004: 0x7}).terr_invert == 0
-    history = polarity_run(Config(lms_en=1, settle=0, loop_latency=3, step=3))
+    history = polarity_run(Config(lms_en=1, settle=0, loop_latency=3, step=3), same_cycle=True)
     assert any(out.taps != history[0].taps for out in history)
     assert run_digest(history) == RELEASE_1_0_DIGEST
 
+    # The run's freeze and bypass reach the LMS a cycle later from release 1.5
+    history = polarity_run(Config(lms_en=1, settle=0, loop_latency=3, step=3))
+    assert run_digest(history) != RELEASE_1_0_DIGEST
+
 
 def test_terr_invert_register_field():
     assert Config(terr_invert=0b1001).registers()[0x004] == 0x90
@@ -428,3 +440,87 @@
     for lane in (0, 3):
         assert (clear.taps[:, lane] != normal.taps[:, lane]).any()
         assert rows[lane]["corrected"] > 2 * rows[lane]["before"]
+
+
+# CONTROL fields on the LMS (release 1.5)
+
+CONTROL_LOOP_LATENCY = 5
+CONTROL_STEP = 2
+CONTROL_ERRORS = (5, -3, 7, -128)
+
+
+def control_run(before, after, change, cycles=160, unit_taps=False):
+    """Open-loop run whose CONTROL goes from before to after ahead of cycle change.
+
+    before and after are (LMS_EN, LMS_FREEZE, BYPASS, TERR_INVERT). With
+    unit_taps, tap 0 of every lane is written with 1.0 in the first cycles.
+    """
+    config = Config(settle=0, loop_latency=CONTROL_LOOP_LATENCY, step=CONTROL_STEP)
+    core = Core(config)
+    words, valid = steady_inputs(cycles, wobble=0.03)
+    history = []
+    for cycle in range(cycles):
+        fields = after if cycle >= change else before
+        config.lms_en, config.lms_freeze, config.bypass, config.terr_invert = fields
+        write = (cycle, 0, 16384) if unit_taps and cycle < 4 else None
+        history.append(core.step(list(zip(words[cycle], valid[cycle])), terr=CONTROL_ERRORS,
+                                 terr_valid=1, tap_write=write))
+    return history
+
+
+def update_signs(history, cycle):
+    """Sign of the update of each lane in cycle, relative to s(T): +1, -1 or 0 for none."""
+    unit = [history[cycle - CONTROL_LOOP_LATENCY - k - 2].estimate >> CONTROL_STEP for k in range(4)]
+    assert any(unit)
+    signs = []
+    for lane, error in enumerate(CONTROL_ERRORS):
+        moved = [after - now for now, after in zip(history[cycle].taps[lane], history[cycle + 1].taps[lane])]
+        sign = 1 if error > 0 else -1
+        if moved == [0] * 4:
+            signs.append(0)
+        elif moved == [sign * value for value in unit]:
+            signs.append(1)
+        else:
+            assert moved == [-sign * value for value in unit], f"lane {lane} moved by {moved} in cycle {cycle}"
+            signs.append(-1)
+    return signs
+
+
+def expected_signs(fields):
+    lms_en, lms_freeze, bypass, terr_invert = fields
+    if not lms_en or lms_freeze or bypass:
+        return [0] * 4
+    return [-1 if terr_invert >> lane & 1 else 1 for lane in range(4)]
+
+
+CONTROL_WRITES = [((0, 0, 0, 0), (1, 0, 0, mask)) for mask in range(16)] + [
+    ((1, 1, 0, 0b0110), (1, 0, 0, 0b1001)),
+    ((1, 0, 0, 0b0011), (1, 1, 0, 0b1100)),
+    ((1, 0, 0, 0b1010), (0, 0, 0, 0b0101)),
+    ((1, 0, 1, 0b0001), (1, 0, 0, 0b1110)),
+    ((1, 0, 0, 0b1110), (1, 0, 1, 0b0001)),
+]
+
+
+@pytest.mark.parametrize("before, after", CONTROL_WRITES)
+def test_control_fields_act_in_one_update(before, after):
+    # Settings made before cycle 100 reach the update of cycle 101, all four
+    # fields together, so no update mixes old and new fields
+    change = 100
+    history = control_run(before, after, change)
+    for cycle in range(change - 6, change + 7):
+        fields = before if cycle <= change else after
+        assert update_signs(history, cycle) == expected_signs(fields), f"cycle {cycle}"
+
+
+def test_bypass_keeps_its_output_timing():
+    # BYPASS set before cycle 100 reaches the outputs in cycle 105 and the LMS
+    # in cycle 101, and cleared before cycle 130 in cycles 135 and 131
+    bypassed = pack_output([-240, -80, 80, 240])
+    history = control_run((1, 0, 0, 0), (1, 0, 1, 0), 100, unit_taps=True)
+    released = control_run((1, 0, 1, 0), (1, 0, 0, 0), 130, unit_taps=True)
+    for lane in range(4):
+        assert [out.data[lane] == bypassed for out in history[100:110]] == [False] * 5 + [True] * 5
+        assert [out.data[lane] == bypassed for out in released[130:140]] == [True] * 5 + [False] * 5
+    assert update_signs(history, 100) == [1] * 4 and update_signs(history, 101) == [0] * 4
+    assert update_signs(released, 130) == [0] * 4 and update_signs(released, 131) == [1] * 4
