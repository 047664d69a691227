diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -47,6 +47,9 @@
 ``jc_model.Core(config)`` starts in the reset state: history reads 0, taps
 are 0 and the tracker is LOST. ``Core.step(l0, terr, terr_valid,
 tap_write)`` runs cycle ``c`` and returns the ``Outputs`` of that cycle.
+From release 1.6 (and ``bagan_jc_lr`` 1.1) the core reads every setting and
+command through copies of its own (see below). ``Core(config,
+copies=False)`` gives the timing of the model up to release 1.5.
 
 .. list-table::
    :header-rows: 1
@@ -62,8 +65,10 @@
    * - ``terr_valid``
      - the ``terr_valid`` port in cycle ``c``; it becomes ``TV(c + 2)``
    * - ``tap_write``
-     - ``None`` or ``(lane, k, value)``, a tap write that acts in cycle
-       ``c``, so that ``W_k(c + 1) = value``
+     - ``None`` or ``(lane, k, value)``, a tap write whose command reaches
+       the core in cycle ``c``. It passes the core's copy and acts in cycle
+       ``c + 1``, so that ``W_k(c + 2) = value`` (without the copies it acts
+       in ``c``)
 
 Nothing in ``Outputs`` depends on the inputs of the same call, because
 every value is a register.
@@ -121,7 +126,68 @@
 
 The RTL adds its own synchronous stages between the register bank and the
 core, so after a change of setting the testbench should not compare until
-the pipeline has drained (128 cycles after a ``DELAY`` change).
+the pipeline has drained (128 cycles after a ``DELAY`` change). That holds
+for the model without copies, whose timing is described above.
+
+Configuration crossing (release 1.6)
+------------------------------------
+
+In release 1.6 and ``bagan_jc_lr`` 1.1 every field and command that the core
+uses passes a ``clk_core`` copy register first, so each acts one core cycle
+later than in release 1.5 and ``bagan_jc_lr`` 1.0. The model with copies is cycle-exact at every setting change,
+so that a bench can write in traffic at a chosen cycle and compare every
+output. A setting written before cycle ``w`` (the configuration register
+holds it from ``w``) is read by the core in cycle ``w + s``, where ``s``
+counts the copy and the RTL's own stages after it:
+
+.. list-table::
+   :header-rows: 1
+
+   * - fields
+     - ``s``
+   * - ``SCALE``
+     - 0
+   * - ``LMS_EN``, ``LMS_FREEZE``, ``BYPASS``, ``TERR_INVERT`` at the
+       Farrow stage, ``LOOP.KH``, ``LOOP.STEP``
+     - 1
+   * - ``LMS_EN``, ``LMS_FREEZE``, ``BYPASS``, ``TERR_INVERT`` at the LMS,
+       ``TONE_INC``, ``LOOP.KF``, ``TONE_THR``, ``SETTLE``
+     - 2
+   * - ``DELAY``
+     - 3
+   * - ``LOOP.L``, for tap ``k`` of the LMS update
+     - ``3 + k``
+
+``SETTING_STAGES`` and ``LOOP_L_STAGE`` in ``jc_model.py`` hold these. The
+stages behind the copies are release 1.5's, which has no copies and reads
+each field one cycle earlier. They were found by running the crossing
+bench's timed writes on release 1.5's RTL: with every write placed one
+cycle earlier than the model's, all outputs matched, field by field.
+``SETTLE`` is read only when the tracker restarts, which happens at most on
+every other sample, so a timed write shows a move of one cycle in one
+direction only. The runs show that it is read no earlier than in cycle
+``w + 2``; ``w + 3`` would give the same outputs. For
+``SCALE`` the multiply sits one stage after the tracker, so its copy adds
+nothing against the stage at which the model reads the other tracker
+fields. ``LOOP.L`` selects the estimate once and the taps take it down a
+shift chain, so tap ``k`` sees a new ``L`` ``k`` cycles after tap 0.
+
+A write of a tap, an ``ALIGN`` or a ``STATUS`` clear taken at the
+``clk_cfg`` edge that starts cycle ``w`` reaches the core's command register
+in ``w + 1``, and the tap register takes it at the end of ``w + 2``. The
+generator of the crossing runs passes such a tap write as ``tap_write`` in
+cycle ``w + 1``.
+
+A read of a core-domain register whose address is registered at the edge
+that starts cycle ``a`` returns the state of cycle ``a + Core.read_snapshot``:
+``a`` with the copies, ``a + 1`` without. ``read_word(outputs, address)``
+gives that word from the ``Outputs`` of the cycle for ``TAP``,
+``ESTIMATE`` (the ``e`` register and its magnitude), ``STATE``'s tone bits
+and ``ALIGN``. It returns ``None`` for the registers of the lane readers
+and ``STATUS``, which the model does not hold.
+
+The copies take no reset and load in every cycle, so ``Core.reset()``
+leaves them equal to the settings.
 
 Arithmetic beyond the specification
 -----------------------------------
diff -ruN a/model/jc_model.py b/model/jc_model.py
--- a/model/jc_model.py
+++ b/model/jc_model.py
@@ -1,7 +1,7 @@
 """Cycle-exact model of the bagan_jc core after the lane readers."""
 
 from collections import deque
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, fields
 
 LANES = ("xi", "xq", "yi", "yq", "ck")
 DATA_LANES = LANES[:4]
@@ -21,6 +21,20 @@
 LOST = "LOST"
 PRESENT = "PRESENT"
 
+# Cycles from a setting's register to the core stage that reads it, with the
+# core copies of release 1.6: one for the copy and the RTL's own stages after
+# it. Fields not named here take 1. LOOP.L is read for tap k of the cycle-c
+# update LOOP_L_STAGE + k cycles after its register.
+SETTING_STAGES = {"tone_inc": 2, "kf": 2, "thr_off": 2, "thr_on": 2, "settle": 2, "scale": 0, "delay": 3}
+LOOP_L_STAGE = 3
+SETTING_DEPTH = 3 + 6
+
+# Core-domain registers as the read-back sees them
+ADDR_ALIGN = 0x100
+ADDR_STATE = 0x108
+ADDR_ESTIMATE = 0x11C
+ADDR_TAP = 0x200
+
 
 # Integer helpers
 
@@ -340,16 +354,25 @@
 class Core:
     """Every clk_core unit after the lane readers, one call per cycle."""
 
-    def __init__(self, config=None):
+    def __init__(self, config=None, copies=True):
         self.config = config if config is not None else Config()
         self.config.check()
+        self.copies = copies
+        self.history = deque(maxlen=SETTING_DEPTH)
+        self.settings = StagedSettings(self) if copies else self.config
         self.reset()
 
     def reset(self):
-        """State after rst_core_n: histories read 0, taps 0, tracker LOST."""
-        taps = self.config.tmf_taps
-        self.clock = ClockPath(self.config)
+        """State after rst_core_n: histories read 0, taps 0, tracker LOST.
+
+        The copies take no reset and load in every cycle of it, so they
+        leave the reset equal to the settings.
+        """
+        self.load_copies(every=True)
+        taps = self.settings.tmf_taps
+        self.clock = ClockPath(self.settings)
         self.cycle = 0
+        self.tap_command = None
 
         # E(c - k) at index k, deep enough for any LOOP.L
         self.estimates = deque([(0, 0)] * ESTIMATE_HISTORY, maxlen=ESTIMATE_HISTORY)
@@ -366,11 +389,34 @@
         # takes no reset, so it starts out equal to the settings.
         self.lms_control = self.control_fields()
 
+    def load_copies(self, every=False):
+        """Core copies of the settings, loaded at the end of every cycle.
+
+        Entry j of the history holds the settings of j + 1 cycles ago. With
+        every, the whole history takes the settings, as a reset leaves it.
+        """
+        if self.copies:
+            snapshot = {item.name: getattr(self.config, item.name) for item in fields(Config)}
+            snapshot["delay"] = list(snapshot["delay"])
+            for _ in range(SETTING_DEPTH if every else 1):
+                self.history.appendleft(snapshot)
+
+    def setting(self, name, stage):
+        """A field as the core stage reads it, stage cycles after its register."""
+        if not self.copies:
+            return getattr(self.config, name)
+        return getattr(self.config, name) if stage == 0 else self.history[stage - 1][name]
+
     def control_fields(self):
-        """LMS_EN, LMS_FREEZE, BYPASS and TERR_INVERT as the settings hold them."""
-        config = self.config
+        """LMS_EN, LMS_FREEZE, BYPASS and TERR_INVERT as the core reads them."""
+        config = self.settings
         return config.lms_en, config.lms_freeze, config.bypass, config.terr_invert
 
+    @property
+    def read_snapshot(self):
+        """Cycles from the read's address edge to the cycle whose state it returns."""
+        return 0 if self.copies else 1
+
     def step(self, l0, terr=(0, 0, 0, 0), terr_valid=0, tap_write=None):
         """Run core cycle c.
 
@@ -378,9 +424,11 @@
         the L0 registers in cycle c. terr and terr_valid are the port values
         in cycle c, so they become T(c + 2) and TV(c + 2). tap_write is None
         or (lane, k, value), a tap write that acts in cycle c, so that
-        W_k(c + 1) = value. Returns the Outputs of cycle c.
+        W_k(c + 1) = value. With the copies, every setting reaches the
+        core one cycle after it is set and the tap write acts in cycle c + 1.
+        Returns the Outputs of cycle c.
         """
-        config = self.config
+        config = self.settings
         estimate = self.clock.estimate
         self.estimates.appendleft((estimate.e, estimate.ok))
 
@@ -420,7 +468,7 @@
         # Sign-error LMS
         lms_en, lms_freeze, bypass, terr_invert = self.lms_control
         run = lms_en and not lms_freeze and not bypass and estimate.ok and terr_valid_now
-        first = config.loop_latency + 2
+        first = [self.setting("loop_latency", LOOP_L_STAGE + k) + 2 + k for k in range(config.tmf_taps)]
         for lane in range(4):
             lane_taps = self.taps[lane]
             terr_value = wrap(terr_now[lane], 8)
@@ -429,12 +477,14 @@
                 sign = -sign
             if run and x_now[lane][1] and sign:
                 for k in range(config.tmf_taps):
-                    regressor = self.estimates[first + k][0]
+                    regressor = self.estimates[first[k]][0]
                     lane_taps[k] = sat(lane_taps[k] + sign * (regressor >> config.step), 16)
+        if tap_write is not None and not 0 <= tap_write[1] < config.tmf_taps:
+            raise ValueError(f"tap {tap_write[1]} does not exist")
+        if self.copies:
+            tap_write, self.tap_command = self.tap_command, tap_write
         if tap_write is not None:
             lane, k, value = tap_write
-            if not 0 <= k < config.tmf_taps:
-                raise ValueError(f"tap {k} does not exist")
             self.taps[lane][k] = wrap(value, 16)
 
         # Input registers
@@ -447,6 +497,7 @@
             history.pop()
             history.appendleft((word, int(bool(valid))))
         self.clock.step(*l0[CLOCK_LANE])
+        self.load_copies()
 
         self.cycle += 1
         return outputs
@@ -457,7 +508,7 @@
         if not valid:
             return 0, 0
         samples = unpack_samples(word)
-        if self.config.bypass:
+        if self.settings.bypass:
             return pack_output([4 * x for x in samples]), 1
         after = unpack_samples(x_now[0])[0] if x_now[1] else 0
         before = unpack_samples(x_before[0])[3] if x_before[1] else 0
@@ -469,6 +520,40 @@
         return pack_output(result), 1
 
 
+class StagedSettings:
+    """The settings as the core reads them, each field from its own stage."""
+
+    def __init__(self, core):
+        self._core = core
+
+    def __getattr__(self, name):
+        if name.startswith("_"):
+            raise AttributeError(name)
+        if name == "tmf_taps":
+            return self._core.config.tmf_taps
+        return self._core.setting(name, SETTING_STAGES.get(name, 1))
+
+
+def read_word(outputs, address, tmf_taps=4):
+    """Word that a read of a core-domain register returns from the state of one cycle.
+
+    outputs is the Outputs of the cycle that the read samples: with the
+    copies, the cycle that starts at the edge at which the read address is
+    registered (Core.read_snapshot). Returns None for the registers of the
+    lane readers and STATUS, which the model does not hold.
+    """
+    if address == ADDR_ALIGN:
+        return 0
+    if address == ADDR_STATE:
+        return int(outputs.tracker == PRESENT) << 5 | outputs.settling << 6
+    if address == ADDR_ESTIMATE:
+        return (outputs.magnitude & 0x1FFF) << 16 | outputs.e & 0xFFF
+    lane, k = (address - ADDR_TAP) // 0x20, (address - ADDR_TAP) % 0x20 // 4
+    if ADDR_TAP <= address < ADDR_TAP + 0x80 and k < tmf_taps:
+        return outputs.taps[lane][k] & 0xFFFFFFFF
+    return None
+
+
 def simulate(config, l0_words, l0_valid, terr=None, terr_valid=None, tap_writes=None):
     """Open-loop run of a Core from reset.
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,8 +10,8 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
 
-from model.jc_model import (CORDIC_ANGLES, LOST, PRESENT, ClockPath, Config, Core,  # noqa: E402
-                            cordic, hilbert, pack_output, pack_samples, simulate,
+from model.jc_model import (CORDIC_ANGLES, LOOP_L_STAGE, LOST, PRESENT, SETTING_STAGES,  # noqa: E402
+                            ClockPath, Config, Core, cordic, hilbert, pack_output, pack_samples, read_word, simulate,
                             unpack_output, unpack_samples, wrap)
 from model.measure import format_table, jitter_table, run_closed_loop, schedule  # noqa: E402
 from model.scenario import Scenario, generate, timing_error  # noqa: E402
@@ -205,14 +205,15 @@
         history.append(outputs)
 
     # Both T and EOK are present from cycle 40 on, so taps move by exactly
-    # s(c) * (R_k(c) >>> STEP) with R_k(c) = E(c - L - k - 2).
+    # s(c) * (R_k(c) >>> STEP) with R_k(c) = E(c - L - k - 2). The write
+    # passes the core's copy and acts in cycle 251.
     for cycle in range(60, 299):
         now, after = history[cycle], history[cycle + 1]
         for lane, sign in enumerate((1, -1, 0, 1)):
             for k in range(4):
                 regressor = history[cycle - 5 - k - 2].estimate
                 expected = now.taps[lane][k] + sign * (regressor >> 2)
-                if (cycle, lane, k) == (250, 1, 2):
+                if (cycle, lane, k) == (251, 1, 2):
                     expected = -7
                 assert after.taps[lane][k] == expected
 
@@ -261,10 +262,11 @@
     start = int(run.taps.shape[0] * 0.77)
     release = int(run.taps.shape[0] * 0.87)
 
-    # The LMS sees BYPASS one cycle after the settings (from release 1.5), so
-    # the update of cycle start is still made and that of cycle release is not
-    held = start + 1
-    assert (run.taps[held:release + 2] == run.taps[held]).all()
+    # The LMS sees BYPASS two cycles after the settings (its copy from
+    # release 1.6, then its LMS register), so the updates of cycles start and
+    # start + 1 are still made and those up to release + 1 are not
+    held = start + 2
+    assert (run.taps[held:release + 3] == run.taps[held]).all()
     assert (run.taps[release + 40] != run.taps[start]).any()
     rows = jitter_table(run, windows)
     for row in rows:
@@ -310,11 +312,11 @@
     """Open-loop run over every error value, with freeze, bypass and a tap write.
 
     The errors come from a fixed integer sequence, so the run does not depend
-    on NumPy. With same_cycle the LMS reads CONTROL in the cycle of the
-    settings, as the model did up to release 1.4. Returns the Outputs of
-    every cycle.
+    on NumPy. With same_cycle the core has no copies and the LMS reads
+    CONTROL in the cycle of the settings, as the model did up to release 1.4.
+    Returns the Outputs of every cycle.
     """
-    core = Core(config)
+    core = Core(config, copies=not same_cycle)
     words, valid = steady_inputs(cycles, wobble=0.03)
     state = 12345
     history = []
@@ -356,7 +358,8 @@
     assert any(out.taps != history[0].taps for out in history)
     assert run_digest(history) == RELEASE_1_0_DIGEST
 
-    # The run's freeze and bypass reach the LMS a cycle later from release 1.5
+    # The run's freeze and bypass reach the LMS a cycle later from release 1.5,
+    # and every setting and the tap write one more from release 1.6
     history = polarity_run(Config(lms_en=1, settle=0, loop_latency=3, step=3))
     assert run_digest(history) != RELEASE_1_0_DIGEST
 
@@ -442,7 +445,7 @@
         assert rows[lane]["corrected"] > 2 * rows[lane]["before"]
 
 
-# CONTROL fields on the LMS (release 1.5)
+# CONTROL fields on the LMS (release 1.5, one cycle later from release 1.6)
 
 CONTROL_LOOP_LATENCY = 5
 CONTROL_STEP = 2
@@ -504,23 +507,132 @@
 
 @pytest.mark.parametrize("before, after", CONTROL_WRITES)
 def test_control_fields_act_in_one_update(before, after):
-    # Settings made before cycle 100 reach the update of cycle 101, all four
+    # Settings made before cycle 100 reach the update of cycle 102, all four
     # fields together, so no update mixes old and new fields
     change = 100
     history = control_run(before, after, change)
-    for cycle in range(change - 6, change + 7):
-        fields = before if cycle <= change else after
+    for cycle in range(change - 6, change + 8):
+        fields = before if cycle <= change + 1 else after
         assert update_signs(history, cycle) == expected_signs(fields), f"cycle {cycle}"
 
 
 def test_bypass_keeps_its_output_timing():
-    # BYPASS set before cycle 100 reaches the outputs in cycle 105 and the LMS
-    # in cycle 101, and cleared before cycle 130 in cycles 135 and 131
+    # BYPASS set before cycle 100 reaches the outputs in cycle 106 and the LMS
+    # in cycle 102, and cleared before cycle 130 in cycles 136 and 132
     bypassed = pack_output([-240, -80, 80, 240])
     history = control_run((1, 0, 0, 0), (1, 0, 1, 0), 100, unit_taps=True)
     released = control_run((1, 0, 1, 0), (1, 0, 0, 0), 130, unit_taps=True)
     for lane in range(4):
-        assert [out.data[lane] == bypassed for out in history[100:110]] == [False] * 5 + [True] * 5
-        assert [out.data[lane] == bypassed for out in released[130:140]] == [True] * 5 + [False] * 5
-    assert update_signs(history, 100) == [1] * 4 and update_signs(history, 101) == [0] * 4
-    assert update_signs(released, 130) == [0] * 4 and update_signs(released, 131) == [1] * 4
+        assert [out.data[lane] == bypassed for out in history[100:110]] == [False] * 6 + [True] * 4
+        assert [out.data[lane] == bypassed for out in released[130:140]] == [True] * 6 + [False] * 4
+    assert update_signs(history, 101) == [1] * 4 and update_signs(history, 102) == [0] * 4
+    assert update_signs(released, 131) == [0] * 4 and update_signs(released, 132) == [1] * 4
+
+
+# Configuration crossing (release 1.6)
+
+CROSSING_BASE = dict(lms_en=1, settle=0, loop_latency=4, step=3)
+CROSSING_CYCLES = 420
+CROSSING_CHANGE = 200
+
+# Each field changed alone; THR_ON needs a tracker held LOST by a high THR_ON
+# first, and SETTLE a restart in the cycle it lands, which THR_ON gives.
+CROSSING_FIELDS = [
+    ("lms_en", {}, {"lms_en": 0}),
+    ("lms_freeze", {}, {"lms_freeze": 1}),
+    ("bypass", {}, {"bypass": 1}),
+    ("terr_invert", {}, {"terr_invert": 0b1011}),
+    ("delay", {}, {"delay": [21, 18, 19, 23]}),
+    ("tone_inc", {}, {"tone_inc": 30000}),
+    ("kh", {}, {"kh": 3}),
+    ("kf", {"kf": 15}, {"kf": 2}),
+    ("step", {}, {"step": 1}),
+    ("loop_latency", {}, {"loop_latency": 9}),
+    ("scale", {}, {"scale": 250}),
+    ("thr_off", {}, {"thr_off": 8191}),
+    ("thr_on", {"thr_on": 8191}, {"thr_on": 512}),
+    ("settle", {"thr_on": 512, "thr_off": 8191}, {"settle": 40}),
+    ("tap write", {}, {}),
+]
+
+
+def crossing_run(base, change, at, copies, tap_write_at=None):
+    """Open-loop run from tap 0 at 9000 on every lane, with change set before cycle at."""
+    config = Config(**dict(CROSSING_BASE, **base))
+    core = Core(config, copies=copies)
+    core.taps = [[9000, 0, 0, 0] for _ in range(4)]
+    words, valid = steady_inputs(CROSSING_CYCLES, wobble=0.03)
+    history = []
+    for cycle in range(CROSSING_CYCLES):
+        # Data that moves every cycle, so that DELAY shows at the outputs
+        words[cycle][:4] = [pack_samples([cycle % 100 - 50, 20, -20, 7])] * 4
+        if cycle == at:
+            for name, value in change.items():
+                setattr(config, name, value)
+        write = (2, 1, -3000) if cycle == tap_write_at else None
+        history.append(core.step(list(zip(words[cycle], valid[cycle])), terr=CONTROL_ERRORS,
+                                 terr_valid=1, tap_write=write))
+    return history
+
+
+@pytest.mark.parametrize("name, base, change", CROSSING_FIELDS, ids=[item[0] for item in CROSSING_FIELDS])
+def test_crossing_reads_each_field_at_its_stage(name, base, change):
+    # With the copies, a field set before cycle w gives release 1.5's model
+    # run with the field set before w + its stage, and set a cycle later
+    # gives another run. LOOP.L reaches each tap at a stage of its own.
+    tap = name == "tap write"
+    stage = 1 if tap else SETTING_STAGES.get(name, 1)
+    at = CROSSING_CHANGE
+    copies = crossing_run(base, change, at, copies=True, tap_write_at=at if tap else None)
+    later = crossing_run(base, change, at + 1, copies=True, tap_write_at=at + 1 if tap else None)
+    unchanged = crossing_run(base, {}, at, copies=True)
+    assert copies != later
+    assert copies != unchanged
+    if name != "loop_latency":
+        release_1_5 = crossing_run(base, change, at + stage, copies=False,
+                                   tap_write_at=at + stage if tap else None)
+        assert copies == release_1_5
+
+
+def test_crossing_loop_latency_reaches_taps_one_cycle_apart():
+    # Tap k of the update of cycle c reads E(c - L - k - 2) with the L set
+    # LOOP_L_STAGE + k cycles before c
+    at, old, new = CROSSING_CHANGE, CROSSING_BASE["loop_latency"], 9
+    history = crossing_run({}, {"loop_latency": new}, at, copies=True)
+    for cycle in range(at - 4, at + LOOP_L_STAGE + 10):
+        for k in range(4):
+            latency = new if cycle - LOOP_L_STAGE - k >= at else old
+            unit = history[cycle - latency - k - 2].estimate >> CROSSING_BASE["step"]
+            moved = history[cycle + 1].taps[0][k] - history[cycle].taps[0][k]
+            assert moved == unit, f"cycle {cycle} tap {k}"
+
+
+def test_crossing_copies_take_no_reset():
+    # A setting made while the core is in reset is in place when it leaves
+    config = Config(**CROSSING_BASE)
+    core = Core(config)
+    words, valid = steady_inputs(80, wobble=0.03)
+    for cycle in range(40):
+        core.step(list(zip(words[cycle], valid[cycle])))
+    config.bypass = 1
+    config.delay = [30] * 4
+    core.reset()
+    assert core.settings.bypass == 1 and core.settings.delay == [30] * 4
+    assert core.control_fields() == (1, 0, 1, 0)
+
+
+def test_crossing_read_snapshot():
+    # A read whose address is registered at the edge that starts cycle a
+    # returns the state of cycle a, one cycle earlier than in release 1.5
+    assert Core(Config()).read_snapshot == 0
+    assert Core(Config(), copies=False).read_snapshot == 1
+    history = crossing_run({}, {}, 0, copies=True)
+    out = history[300]
+    assert read_word(out, 0x200 + 0x20 * 2 + 4 * 3) == out.taps[2][3] & 0xFFFFFFFF
+    assert read_word(out, 0x11C) == (out.magnitude << 16 | out.e & 0xFFF)
+    assert read_word(out, 0x108) == (out.tracker == PRESENT) << 5 | out.settling << 6
+    assert read_word(out, 0x100) == 0
+    assert read_word(out, 0x10C) is None
+    assert read_word(out, 0x200 + 4 * 4) is None
+    moving = [read_word(history[cycle], 0x200) for cycle in range(290, 300)]
+    assert len(set(moving)) > 5
