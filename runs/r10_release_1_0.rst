r10: release 1.0
================

A fresh clone of commit b01b2b8, with an empty build folder, ran the two
release commands one after the other:

.. code-block:: text

   make signoff                                     10 min 56 s
   signoff run signoff/bagan_jc.toml --release \
     --out build/signoff_release                    10 min 12 s

``make signoff`` built the netlist, the layout to GDS, ran the six own
checks and the whole sign-off. The final DEF is byte for byte the one of r09
(sha256 abddc324...), so the layout is the one that r09 measured.

.. code-block:: text

   checks: 6 passed, 0 failed
   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   (--release)
   PASS  lock         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 5 (all): rtl/jc_delay_buf.sv:60: u_delay_yi.ren_q stuck at 1
           note: survivor 90 (control): rtl/jc_regressor.sv:28: 'history[j] <= '0' stuck at 0, in the logic of u_regressor.history
           note: survivor 101 (control): rtl/jc_lane_wr.sv:142: u_lane_wr_ck.judged stuck at 1
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release report holds ``"release": true`` and no check left out.

On the same build, ``make handoff`` rewrote every view in 26 s, and the
view checks passed: ``check-abstract`` (498 pins agree with each Liberty
view, 42 of 42 straps joined, no short, 0 router violations, one connected
route to each edge), ``compare-views`` (100 figures within 1 ps) and both
bad targets. ``make integration-figures`` and ``make layout-picture`` wrote
the committed tables and pictures again unchanged (the pictures pixel for
pixel; only the PNG's date chunks differ). ``make hold-report`` gave the
figures of r09.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - setup slack, func SS / shift SS
     - +11.6 / +263.7 ps
     - +11.6 / +263.7 ps
   * - hold slack, SS / FF
     - +16.8 / +7.6 ps
     - +16.8 / +7.6 ps
   * - placed cells, utilization
     - 46,881, 57.4 %
     - 46,881, 57.4 %
   * - power, static drop (estimates)
     - 60.1 mW, 2.31 %
     - 60.1 mW, 2.31 %
   * - mutants caught, all / control
     - 28 of 30, 18 of 20 (bench of ec618e0)
     - 29 of 30, 18 of 20
   * - coverage, lines / branches
     - 100 / 100 %
     - 100 / 100 %

The one change is the mutant caught by the bench's new step (the reset
value of ``FILL``). The CI of the same commit, from a clean clone with an
empty home folder, printed ``ci: 15 passed, 0 failed`` in 6 min 53 s.

Surviving mutants
-----------------

None of the three survivors above can change a port within the bench's
runs. The ECO's whole sign-off (r11) leaves the same three in release 1.1.

* ``u_delay_yi.ren_q`` stuck at 1 changes only the memory's read data while
  the core is in reset and in the cycle after it. The memory is not written
  then, and every word read stays invalid until the valid line has
  refilled, at least four cycles after an align that itself takes 17 or
  more. The Farrow stage zeroes invalid words and counts their neighbours
  as zero, so no port differs.
* The regressor's drawn mutant leaves one history entry (index 53)
  unreset. It shifts out 17 cycles after the release, while the LMS cannot
  update earlier than about 48 cycles after a core reset, because it needs
  the tone and a fresh align. The bench's LMS step after a core reset
  catches a history left wholly unreset, but not this one entry.
* The ``ck`` writer's fill judgement stuck on differs only in the cycle
  after its read pointer jumps. The overflow that follows ends within about
  ten core cycles, while the reader counts overflow only when ALIGNED, at
  least 17 cycles after an align.
