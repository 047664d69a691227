--- a/model/README.rst
+++ b/model/README.rst
@@ -23,6 +23,9 @@
 ``model.run`` closes the LMS loop through a model of downstream timing
 recovery and prints the jitter of each data lane before and after
 correction. ``--cycles``, ``--seed`` and ``--loop-latency`` change the run.
+``--inverted-return MASK`` makes the recovery of the lanes in ``MASK`` (bit
+0 for ``xi``) return its error with the other sign, and ``--terr-invert
+MASK`` sets ``CONTROL.TERR_INVERT``.
 
 .. list-table::
    :header-rows: 1
@@ -86,8 +89,9 @@
 
 ``Config`` has one attribute per register field, at its reset value, plus
 ``tmf_taps`` (the ``TMF_TAPS`` parameter, 4 by default). ``loop_latency``
-is ``LOOP.L``. ``Config.registers()`` gives the register words by address
-and ``Config.from_registers()`` reads them back. A setting that the
+is ``LOOP.L`` and ``terr_invert`` is ``CONTROL.TERR_INVERT``, with bit ``l``
+for data lane ``l``. ``Config.registers()`` gives the register words by
+address and ``Config.from_registers()`` reads them back. A setting that the
 register bank refuses raises ``ValueError``, and so does a write to a tap
 at or above ``TMF_TAPS``.
 
@@ -102,8 +106,8 @@
 
 * ``TONE_INC``, ``LOOP.KF``, ``LOOP.KH``, ``SCALE``, ``TONE_THR`` and
   ``SETTLE`` with sample ``t`` in cycle ``t + 10``;
-* ``LMS_EN``, ``LMS_FREEZE``, ``BYPASS``, ``LOOP.STEP`` and ``LOOP.L`` in the
-  cycle ``c`` of the LMS equations;
+* ``LMS_EN``, ``LMS_FREEZE``, ``BYPASS``, ``TERR_INVERT``, ``LOOP.STEP`` and
+  ``LOOP.L`` in the cycle ``c`` of the LMS equations;
 * ``BYPASS`` in the Farrow stage with ``X(c)``, so it reaches the output in
   ``c + 5``;
 * ``DELAY`` at once, as ``X(c) = L0(c - D)`` with the new ``D``.
@@ -173,6 +177,14 @@
 comes from the output registers in cycle ``p - 2``. A lane whose output is
 not valid gives 0, and ``terr_valid`` is 1 when any lane gave a value.
 
+A recovery whose detector uses the other convention returns
+``sat_8(-terr)``. ``TimingErrorSource`` and ``run_closed_loop`` take a
+mask of such lanes (``inverted``). With the same lanes set in
+``TERR_INVERT`` the run is the normal run bit for bit, because
+``s(-sat_8(-t)) = s(t)`` for every 8-bit ``t``. With them clear, those
+lanes drive their taps to the end of their range and the corrected jitter
+grows to several times the input's.
+
 The output in cycle ``o`` holds the word that was in L0 in cycle
 ``o - 6 - D``, corrected with ``J`` computed from ``E(o - 10 - k)``. Its
 error arrives as ``T(o + 4)``, and ``R_k(c) = E(c - L - k - 2)`` lines up
--- a/model/jc_model.py
+++ b/model/jc_model.py
@@ -78,12 +78,14 @@
 
     tmf_taps is the TMF_TAPS parameter of bagan_jc. The offsets are only
     used by the L0 helper, since the core model starts at the L0 registers.
-    loop_latency is LOOP.L.
+    loop_latency is LOOP.L. terr_invert is CONTROL.TERR_INVERT, bit l for
+    data lane l.
     """
 
     lms_en: int = 0
     lms_freeze: int = 0
     bypass: int = 0
+    terr_invert: int = 0
     delay: list = field(default_factory=lambda: [19, 19, 19, 19])
     offset: list = field(default_factory=lambda: [12, 12, 12, 12])
     offset_ck: int = 12
@@ -110,7 +112,7 @@
             raise ValueError("TMF_TAPS must be 2 to 6")
         limits = {"kh": 15, "kf": 15, "step": 15, "loop_latency": 63,
                   "scale": 255, "thr_off": 8191, "thr_on": 8191,
-                  "settle": 65535}
+                  "settle": 65535, "terr_invert": 15}
         for name, high in limits.items():
             value = getattr(self, name)
             if not 0 <= value <= high:
@@ -119,7 +121,7 @@
     def registers(self):
         """Register words by address, as software would write them."""
         return {
-            0x004: self.lms_en | self.lms_freeze << 1 | self.bypass << 2,
+            0x004: self.lms_en | self.lms_freeze << 1 | self.bypass << 2 | self.terr_invert << 4,
             0x008: sum(value << (8 * lane) for lane, value in enumerate(self.delay)),
             0x00C: sum(value << (8 * lane) for lane, value in enumerate(self.offset)),
             0x010: self.offset_ck,
@@ -137,6 +139,7 @@
         if 0x004 in words:
             word = words[0x004]
             config.lms_en, config.lms_freeze, config.bypass = word & 1, word >> 1 & 1, word >> 2 & 1
+            config.terr_invert = word >> 4 & 15
         if 0x008 in words:
             config.delay = [words[0x008] >> (8 * lane) & 0x7F for lane in range(4)]
         if 0x00C in words:
@@ -413,6 +416,8 @@
             lane_taps = self.taps[lane]
             terr_value = wrap(terr_now[lane], 8)
             sign = (terr_value > 0) - (terr_value < 0)
+            if config.terr_invert >> lane & 1:
+                sign = -sign
             if run and x_now[lane][1] and sign:
                 for k in range(config.tmf_taps):
                     regressor = self.estimates[first + k][0]
--- a/model/measure.py
+++ b/model/measure.py
@@ -28,14 +28,15 @@
     terr: np.ndarray
 
 
-def run_closed_loop(scenario, config, changes=None):
+def run_closed_loop(scenario, config, changes=None, inverted=0):
     """Run a scenario with the timing-error source closing the LMS loop.
 
     changes maps a cycle to a dict of Config fields set before that cycle.
+    inverted has a bit per data lane whose error returns with the other sign.
     """
     stimulus = generate(scenario)
     core = Core(config)
-    source = TimingErrorSource(stimulus, config)
+    source = TimingErrorSource(stimulus, config, inverted)
     changes = changes or {}
     cycles = scenario.cycles
     taps = config.tmf_taps
--- a/model/run.py
+++ b/model/run.py
@@ -27,16 +27,22 @@
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--loop-latency", type=int, default=LOOP_LATENCY,
                         help="LOOP.L (default %(default)s)")
+    parser.add_argument("--inverted-return", type=lambda text: int(text, 0), default=0,
+                        help="lanes whose timing error returns with the other sign, a bit per lane")
+    parser.add_argument("--terr-invert", type=lambda text: int(text, 0), default=0,
+                        help="CONTROL.TERR_INVERT, a bit per lane")
     arguments = parser.parse_args(argv)
 
     scenario = Scenario(cycles=arguments.cycles, seed=arguments.seed, **PRESETS[arguments.scenario])
-    config = Config(lms_en=1, loop_latency=arguments.loop_latency)
+    config = Config(lms_en=1, loop_latency=arguments.loop_latency, terr_invert=arguments.terr_invert)
     config.delay = [19 + scenario.clock_lag] * 4
     windows, changes = schedule(scenario.cycles)
-    run = run_closed_loop(scenario, config, changes)
+    run = run_closed_loop(scenario, config, changes, arguments.inverted_return)
 
     print(f"scenario {arguments.scenario}, {scenario.cycles} cycles, seed {scenario.seed}, "
           f"LOOP.L {config.loop_latency}, DELAY {config.delay[0]}")
+    if arguments.inverted_return or config.terr_invert:
+        print(f"errors returned inverted on lanes {arguments.inverted_return:#x}, TERR_INVERT {config.terr_invert:#x}")
     print("rms timing jitter in sample periods (222 ps)")
     print(format_table(jitter_table(run, windows)))
 
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -236,12 +236,14 @@
     p - TERR_LATENCY. A lane whose output is not valid, or whose ideal words
     are unknown, gives 0. terr_valid is 1 when any lane gave a value.
     The output in cycle o holds the data word that was in L0 in cycle
-    o - 6 - D.
+    o - 6 - D. A lane whose bit is set in inverted stands for a recovery
+    with the other sign convention and returns sat_8(-terr).
     """
 
-    def __init__(self, stimulus, config):
+    def __init__(self, stimulus, config, inverted=0):
         self.stimulus = stimulus
         self.config = config
+        self.inverted = inverted
         self.pending = deque([((0, 0, 0, 0), 0)] * TERR_LATENCY)
 
     def port(self):
@@ -259,8 +261,9 @@
             usable = (outputs.valid[lane] and 1 <= source < len(ideal) - 1
                       and known[source - 1:source + 2, lane].all())
             if usable:
-                values.append(timing_error(outputs.data[lane], int(ideal[source - 1, lane]),
-                                           int(ideal[source, lane]), int(ideal[source + 1, lane])))
+                value = timing_error(outputs.data[lane], int(ideal[source - 1, lane]),
+                                     int(ideal[source, lane]), int(ideal[source + 1, lane]))
+                values.append(sat(-value, 8) if self.inverted >> lane & 1 else value)
                 any_valid = 1
             else:
                 values.append(0)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,5 +1,6 @@
 """Tests of the reference model in model/."""
 
+import hashlib
 import math
 import sys
 from pathlib import Path
@@ -297,3 +298,133 @@
     assert ok[restart + 1024] == 1
     assert (run.taps[lost[0] + 1:restart + 1025] == run.taps[lost[0] + 1]).all()
     assert (run.taps[restart + 1100] != run.taps[restart + 1025]).any()
+
+
+# Timing-error polarity (CONTROL.TERR_INVERT)
+
+def polarity_run(config, cycles=600):
+    """Open-loop run over every error value, with freeze, bypass and a tap write.
+
+    The errors come from a fixed integer sequence, so the run does not depend
+    on NumPy. Returns the Outputs of every cycle.
+    """
+    core = Core(config)
+    words, valid = steady_inputs(cycles, wobble=0.03)
+    state = 12345
+    history = []
+    for cycle in range(cycles):
+        errors = []
+        for lane in range(4):
+            state = (1103515245 * state + 12345) % 2 ** 31
+            errors.append(wrap(state >> 16, 8) if state % 5 else 0)
+        if cycle % 97 == 0:
+            errors = [-128, 127, 0, -1]
+        config.lms_freeze = int(300 <= cycle < 340)
+        config.bypass = int(400 <= cycle < 430)
+        write = (2, 1, 0x1234) if cycle == 500 else None
+        history.append(core.step(list(zip(words[cycle], valid[cycle])), terr=tuple(errors),
+                                 terr_valid=int(cycle % 13 != 0), tap_write=write))
+    return history
+
+
+def run_digest(history):
+    digest = hashlib.sha256()
+    for out in history:
+        digest.update(repr((out.data, out.valid, out.taps, out.jitter, out.estimate, out.estimate_ok)).encode())
+    return digest.hexdigest()
+
+
+# polarity_run(Config(lms_en=1, settle=0, loop_latency=3, step=3)) on release 1.0's
+# model, which has no TERR_INVERT
+RELEASE_1_0_DIGEST = "038048ab4a31101ee1600a16f683780e98051fb262a7073cdbb1fcbed7ec7717"
+
+
+def test_terr_invert_reset_value_keeps_release_behaviour():
+    config = Config()
+    assert config.terr_invert == 0
+    assert config.registers()[0x004] == 0
+    assert Config.from_registers({0x004: 0x7}).terr_invert == 0
+    history = polarity_run(Config(lms_en=1, settle=0, loop_latency=3, step=3))
+    assert any(out.taps != history[0].taps for out in history)
+    assert run_digest(history) == RELEASE_1_0_DIGEST
+
+
+def test_terr_invert_register_field():
+    assert Config(terr_invert=0b1001).registers()[0x004] == 0x90
+    assert Config(lms_en=1, terr_invert=0b0110).registers()[0x004] == 0x61
+    config = Config.from_registers({0x004: 0xFF})
+    assert (config.lms_en, config.lms_freeze, config.bypass, config.terr_invert) == (1, 1, 1, 15)
+    assert Config.from_registers({0x004: 0x08}).registers()[0x004] == 0
+    with pytest.raises(ValueError):
+        Core(Config(terr_invert=16))
+
+
+def test_terr_invert_update_sign():
+    # xi inverted, xq normal, yi inverted with a zero error, and yq inverted
+    # at -128, whose negation still counts as positive
+    config = Config(lms_en=1, settle=0, loop_latency=5, step=2, terr_invert=0b1101)
+    core = Core(config)
+    words, valid = steady_inputs(300, wobble=0.03)
+    history = [core.step(list(zip(words[cycle], valid[cycle])), terr=(5, -3, 0, -128), terr_valid=1)
+               for cycle in range(300)]
+    moved = 0
+    for cycle in range(60, 299):
+        now, after = history[cycle], history[cycle + 1]
+        for lane, sign in enumerate((-1, -1, 0, 1)):
+            for k in range(4):
+                regressor = history[cycle - 5 - k - 2].estimate
+                assert after.taps[lane][k] == now.taps[lane][k] + sign * (regressor >> 2)
+                moved += after.taps[lane][k] != now.taps[lane][k]
+    assert moved > 1000
+
+
+def zero_error_run(config):
+    core = Core(config)
+    words, valid = steady_inputs(300, wobble=0.03)
+    history = [core.step(list(zip(words[cycle], valid[cycle])), terr=(0, 0, 0, 0), terr_valid=1)
+               for cycle in range(300)]
+    assert any(out.estimate for out in history)
+    return history
+
+
+def test_terr_invert_zero_error_gives_no_update():
+    for mask in (0, 0b1111):
+        history = zero_error_run(Config(lms_en=1, settle=0, terr_invert=mask))
+        assert all(out.taps == [[0] * 4] * 4 for out in history)
+
+
+@pytest.fixture(scope="module")
+def polarity_runs():
+    """Closed-loop runs with the errors of xi and yq returned inverted."""
+    scenario = Scenario(cycles=12000, seed=2)
+    windows, changes = schedule(scenario.cycles)
+    runs = {}
+    for name, returned, mask in (("normal", 0, 0), ("set", 0b1001, 0b1001), ("clear", 0b1001, 0)):
+        config = Config(lms_en=1, loop_latency=12, terr_invert=mask)
+        runs[name] = run_closed_loop(scenario, config, changes, inverted=returned)
+    return runs, windows
+
+
+def test_inverted_return_with_bit_set_equals_normal_run(polarity_runs):
+    runs, windows = polarity_runs
+    normal, inverted = runs["normal"], runs["set"]
+    assert normal.terr[:, [0, 3]].any()
+    assert (inverted.terr[:, [0, 3]] == np.clip(-normal.terr[:, [0, 3]], -128, 127)).all()
+    assert (inverted.terr[:, [1, 2]] == normal.terr[:, [1, 2]]).all()
+    assert (inverted.data == normal.data).all()
+    assert (inverted.valid == normal.valid).all()
+    assert (inverted.taps == normal.taps).all()
+
+
+def test_inverted_return_with_bit_clear_diverges(polarity_runs):
+    runs, windows = polarity_runs
+    normal, clear = runs["normal"], runs["clear"]
+    rows = jitter_table(clear, windows)
+    print()
+    print(format_table(rows))
+    for lane in (1, 2):
+        assert (clear.taps[:, lane] == normal.taps[:, lane]).all()
+        assert rows[lane]["corrected"] < rows[lane]["before"] / 4
+    for lane in (0, 3):
+        assert (clear.taps[:, lane] != normal.taps[:, lane]).any()
+        assert rows[lane]["corrected"] > 2 * rows[lane]["before"]
