r20: release 1.3, the release run
=================================

Commit 2efb52c was cloned into an empty folder, with ``build/`` linked to an
empty cache folder, and ``make signoff`` ran from start to end. It rebuilt
the four layouts, ran the own checks and the two gated netlists'
equivalence, the four whole sign-offs (the ECO's at 8 cores, the others at
12) and release 1.3's table ranges. Then ``signoff run --release`` ran for
the four configurations on that build, one at a time. Beside the layout
steps ran eight seeded DRC runs on release 1.2 (run r18), and beside the
first sign-off the landing checks (``.ci/run``, passed in 17.7 minutes), so
the times below are longer than on an idle machine. No other whole
sign-off ran at the same time.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - peak of the run (GiB)
     - result
   * - release 1.0 layout
     - 85
     - 1.9
     - DEF abddc324... (as r09)
   * - release 1.1 layout
     - 747
     - 1.8
     - DEF 853d44eb... (as r11)
   * - release 1.2 layout
     - 270
     - 1.8
     - DEF 068b9fb9... (as r16)
   * - release 1.3 layout
     - 266
     - 1.9
     - DEF 37791338... (as r19)
   * - own checks of the four layouts
     - 14, 15, 16, 18
     - 0.6
     - 6 of 6 each, and the floorplan and scan check on 1.2 and 1.3
   * - ``power-equiv``, ``fast-equiv`` and their bad inputs
     - 70, 69
     - 1.4
     - equivalent; each bad input not equivalent
   * - sign-off, release 1.0
     - 886
     - 18.6
     - SIGNOFF PASS, 29 checks
   * - sign-off, release 1.1, 8 cores
     - 1,397
     - 29.9
     - SIGNOFF PASS, 32 checks, ``faults`` 15 of 15
   * - sign-off, release 1.2
     - 679
     - 19.0
     - SIGNOFF PASS, 30 checks
   * - sign-off, release 1.3
     - 940
     - 18.9
     - SIGNOFF PASS, 30 checks, the period goals and the record included
   * - ``fast-table-range``
     - 94
     - 0.6
     - no arc above its tables at SS, TT or FF
   * - ``--release``, release 1.0
     - 926
     - 18.1
     - SIGNOFF PASS, 29 checks
   * - ``--release``, release 1.1, 8 cores
     - 1,272
     - 28.3
     - SIGNOFF PASS, 32 checks
   * - ``--release``, release 1.2
     - 777
     - 19.7
     - SIGNOFF PASS, 30 checks
   * - ``--release``, release 1.3
     - 726
     - 19.5
     - SIGNOFF PASS, 30 checks

``make signoff`` took 93 minutes and the four release runs 61. At 8 cores the ECO's faults peaked at
29.9 GiB, against 40.5 GiB at 12 cores in run r18.

.. code-block:: text

   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-terr_invert: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bagan_jc-power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

and with ``--release`` (``build/release/NAME``):

.. code-block:: text

   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-terr_invert: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bagan_jc-power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is therefore released at commit 2efb52c, and releases 1.0 to
1.2 still rebuild to their DEFs and pass on it. The disk had 45 GB free
before the run and 36 GB after, and the temporary folder held no sign-off
copy afterwards.

Not run
-------

* The hand-off views, their checks, the SDC read-back and the integration
  tables were not rebuilt on this build; they are those of run r19 on the
  same DEF.
* No seeded DRC run beyond sign-off's own draw was made on release 1.3.
