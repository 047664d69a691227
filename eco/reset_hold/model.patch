diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -109,14 +109,18 @@
 Settings may be changed between calls. The model reads each one in the
 cycle of the stage that uses it:
 
-* ``TONE_INC``, ``LOOP.KF``, ``LOOP.KH``, ``SCALE``, ``TONE_THR`` and
-  ``SETTLE`` with sample ``t`` in cycle ``t + 10``;
+* ``TONE_INC``, ``LOOP.KF``, ``TONE_THR`` and ``SETTLE`` by the unwrap and
+  detector with sample ``t`` in cycle ``t + 10``, ``LOOP.KH`` by the
+  high-pass one cycle later and ``SCALE`` by the scale two cycles later, so
+  a write first reaches ``KH`` one sample, and ``SCALE`` two samples, before
+  the others;
 * ``LOOP.STEP`` and ``LOOP.L`` in the cycle ``c`` of the LMS equations;
 * ``LMS_EN``, ``LMS_FREEZE``, ``BYPASS`` and ``TERR_INVERT`` one cycle
   earlier, in ``c - 1``, for the LMS;
 * ``BYPASS`` in the Farrow stage with ``X(c)``, so it reaches the output in
   ``c + 5``;
-* ``DELAY`` at once, as ``X(c) = L0(c - D)`` with the new ``D``.
+* ``DELAY`` at once, as ``X(c) = L0(c - D)`` with the new ``D``, the word
+  and its valid bit together, so a step skips or repeats whole cycles.
 
 A ``CONTROL`` value set before cycle ``w`` therefore bypasses the outputs
 from ``w + 5`` on and reaches the LMS update of cycle ``w + 1`` with all
@@ -124,6 +128,12 @@
 these fields in ``Core.lms_control``. Up to release 1.4 the model read all
 of them in cycle ``c``.
 
+The model works out sample ``t`` whole in cycle ``t + 10``. With the copies
+it takes ``KH`` one cycle, and ``SCALE`` two cycles, later than the other
+tracker settings (``s`` of 1 and 0 against 2 in the table below), which puts
+them on the samples that the high-pass and the scale see. Without the copies
+it reads all six in cycle ``t + 10``.
+
 The RTL adds its own synchronous stages between the register bank and the
 core, so after a change of setting the testbench should not compare until
 the pipeline has drained (128 cycles after a ``DELAY`` change). That holds
@@ -132,13 +142,14 @@
 Configuration crossing (release 1.6)
 ------------------------------------
 
-In release 1.6 and ``bagan_jc_lr`` 1.1 every field and command that the core
-uses passes a ``clk_core`` copy register first, so each acts one core cycle
-later than in release 1.5 and ``bagan_jc_lr`` 1.0. The model with copies is cycle-exact at every setting change,
-so that a bench can write in traffic at a chosen cycle and compare every
-output. A setting written before cycle ``w`` (the configuration register
-holds it from ``w``) is read by the core in cycle ``w + s``, where ``s``
-counts the copy and the RTL's own stages after it:
+From release 1.6 and ``bagan_jc_lr`` 1.1 every field and command that the
+core uses passes a ``clk_core`` copy register first, so each acts one core
+cycle later than in release 1.5 and ``bagan_jc_lr`` 1.0. The model with
+copies is cycle-exact at every setting change, so that a bench can write in
+traffic at a chosen cycle and compare every output. A setting written
+before cycle ``w`` (the configuration register holds it from ``w``) is read
+by the core in cycle ``w + s``, where ``s`` counts the copy and the RTL's
+own stages after it:
 
 .. list-table::
    :header-rows: 1
@@ -212,8 +223,9 @@
   holds half a tone and reads a phase up to 0.05 turn off, which stood in
   ``e`` as a step of up to 0.2 sample.
 * On PRESENT to LOST, ``m``, ``q`` and ``e`` go back to their values from
-  before the last PRESENT sample. The last pair before a dropout straddles
-  it and reads a phase up to a quarter turn off. Without the rollback,
+  before the last PRESENT sample (if that sample was the restart, ``e`` goes
+  back to 0). The last pair before a dropout straddles it and reads a phase
+  up to a quarter turn off. Without the rollback,
   ``e`` held that error through the dropout and ``m`` carried it past the
   restart for several thousand cycles.
 
