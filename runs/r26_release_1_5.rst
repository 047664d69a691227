r26: release 1.5, the release run
=================================

Commit 8020d61 was cloned into an empty folder, with ``build/`` linked to an
empty cache folder, and ``make signoff`` ran from start to end with no step
by hand. It rebuilt the six layouts, ran the own checks on each with the
bad inputs of the four-state and cell checks (and of the spare check on
releases 1.4 and 1.5), the equivalence of the gated netlists and of the
routed netlists of releases 1.4 and 1.5, the six whole sign-offs (the ECO's
at 8 cores, the others at 12) and the table ranges of releases 1.3 to 1.5.
Then ``signoff run --release`` ran for the six configurations on that
build, one at a time. Seeded DRC runs on release 1.5 (seeds 13 to 24, run
r25) ran beside the layout and check steps and were stopped when the first
whole sign-off began. No other whole sign-off ran at the same time.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - largest process (GiB)
     - result
   * - release 1.0 layout
     - 90
     - 1.9
     - DEF abddc324...
   * - release 1.1 layout
     - 890
     - 1.9
     - DEF 853d44eb...
   * - release 1.2 layout
     - 262
     - 1.9
     - DEF 068b9fb9...
   * - release 1.3 layout
     - 262
     - 1.9
     - DEF 37791338...
   * - release 1.4 layout
     - 262
     - 2.0
     - DEF e262e60d...
   * - release 1.5 layout, the metal-only stage and its sign-off netlist
     - 49
     - 1.3
     - DEF c65fc88f..., equal to run r25's
   * - own checks, releases 1.0 to 1.5
     - 16 to 35 each
     - 0.6
     - all pass, and every bad input fails as it must
   * - equivalence, releases 1.2 to 1.5
     - 57, 63, 77, 38
     - 1.1
     - EQUIVALENT, and NOT-EQUIVALENT on each bad input
   * - sign-off, release 1.0
     - 689
     - 6.2
     - SIGNOFF PASS, 29 checks
   * - sign-off, release 1.1, 8 cores
     - 1,439
     - 7.3
     - SIGNOFF PASS, 32 checks
   * - sign-off, release 1.2
     - 824
     - 7.4
     - SIGNOFF PASS, 30 checks
   * - sign-off, release 1.3
     - 690
     - 8.5
     - SIGNOFF PASS, 30 checks
   * - sign-off, release 1.4
     - 813
     - 8.2
     - SIGNOFF PASS, 30 checks
   * - sign-off, release 1.5
     - 826
     - 7.4
     - SIGNOFF PASS, 30 checks, the period goals, ``[frozen]`` with the base
       layers and the record included
   * - table ranges, releases 1.3 to 1.5
     - 82, 85, 88
     - 0.6
     - no arc above its tables at SS, TT or FF
   * - ``--release``, release 1.0
     - 838
     - 6.8
     - SIGNOFF PASS, 29 checks
   * - ``--release``, release 1.1, 8 cores
     - 1,294
     - 6.9
     - SIGNOFF PASS, 32 checks
   * - ``--release``, release 1.2
     - 855
     - 7.9
     - SIGNOFF PASS, 30 checks
   * - ``--release``, release 1.3
     - 734
     - 7.6
     - SIGNOFF PASS, 30 checks
   * - ``--release``, release 1.4
     - 674
     - 6.8
     - SIGNOFF PASS, 30 checks
   * - ``--release``, release 1.5
     - 703
     - 6.7
     - SIGNOFF PASS, 30 checks

``make signoff`` took 129 minutes and the six release runs 85. The summed
resident size of every process of the run, sampled every 5 s, peaked at
28.9 GiB, while the ECO's faults ran in its sign-off at 8 cores. The
landing checks (``.ci/run`` with an empty ``HOME``, 22 steps, release 1.5's
model tests and ``control_align`` runs among them) passed in 16.8 minutes on
a clone of the same sources, beside release 1.1's release run at 8 cores.

.. code-block:: text

   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-terr_invert: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bagan_jc-power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-align: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the same six lines with ``--release`` (``build/release/NAME``).

Release 1.5 is therefore released at commit 8020d61, and releases 1.0 to
1.4 still rebuild to their DEFs and pass on it. The disk had 60 GB free
before the run and 26 GB after, and the temporary folder held no sign-off
copy afterwards.

Not run
-------

* The hand-off views, their checks, the SDC read-back, the hold report and
  the integration tables were not rebuilt on this build; they are those of
  run r25 on the same DEF.
* The commits after 8020d61 change documents and records only.
