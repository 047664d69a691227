diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -109,8 +109,11 @@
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
@@ -124,6 +127,12 @@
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
@@ -212,8 +221,9 @@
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
 
