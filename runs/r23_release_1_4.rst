r23: release 1.4, the release run
=================================

Commit 0b61a2d was cloned into an empty folder, with ``build/`` linked to an
empty cache folder, and ``make signoff`` ran from start to end with no step
by hand. It rebuilt the five layouts, ran the own checks on each, the
equivalence of the gated netlists and of release 1.4's routed netlist, the
five whole sign-offs (the ECO's at 8 cores, the others at 12) and the table
ranges of releases 1.3 and 1.4. Then ``signoff run --release`` ran for the
five configurations on that build, one at a time. Sixteen seeded DRC runs
on release 1.4 (run r22) ran beside the layout and check steps and were
stopped when the first whole sign-off began; the landing checks
(``.ci/run``, passed in 15.5 minutes, 19 steps) ran beside the first two
sign-offs. No other whole sign-off ran at the same time.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - largest process (GiB)
     - result
   * - release 1.0 layout
     - 72
     - 1.9
     - DEF abddc324...
   * - release 1.1 layout
     - 788
     - 1.9
     - DEF 853d44eb...
   * - release 1.2 layout
     - 259
     - 1.9
     - DEF 068b9fb9...
   * - release 1.3 layout
     - 288
     - 1.9
     - DEF 37791338...
   * - release 1.4 layout
     - 251
     - 2.0
     - DEF e262e60d..., equal to run r22's
   * - own checks, releases 1.0 to 1.4
     - 13 to 21 each
     - 0.6
     - all pass; release 1.4 also the spare check and its three bad inputs
   * - equivalence, releases 1.2, 1.3, 1.4
     - 66, 64, 81
     - 1.1
     - EQUIVALENT, and NOT-EQUIVALENT on each bad input
   * - sign-off, release 1.0
     - 761
     - 6.5
     - SIGNOFF PASS, 29 checks
   * - sign-off, release 1.1, 8 cores
     - 1,224
     - 6.5
     - SIGNOFF PASS, 32 checks
   * - sign-off, release 1.2
     - 853
     - 8.2
     - SIGNOFF PASS, 30 checks
   * - sign-off, release 1.3
     - 766
     - 8.4
     - SIGNOFF PASS, 30 checks
   * - sign-off, release 1.4
     - 784
     - 8.3
     - SIGNOFF PASS, 30 checks, the period goals, ``[frozen]`` and the record
       included
   * - table ranges, releases 1.3 and 1.4
     - 69, 70
     - 0.6
     - no arc above its tables at SS, TT or FF
   * - ``--release``, release 1.0
     - 678
     - 6.8
     - SIGNOFF PASS, 29 checks
   * - ``--release``, release 1.1, 8 cores
     - 1,295
     - 7.9
     - SIGNOFF PASS, 32 checks
   * - ``--release``, release 1.2
     - 733
     - 8.2
     - SIGNOFF PASS, 30 checks
   * - ``--release``, release 1.3
     - 689
     - 7.2
     - SIGNOFF PASS, 30 checks
   * - ``--release``, release 1.4
     - 710
     - 8.2
     - SIGNOFF PASS, 30 checks

``make signoff`` took 108 minutes and the five release runs 68. The summed
resident size of every process of the run, sampled every 5 s, peaked at
29.1 GiB, while the ECO's faults ran in its release run at 8 cores.

.. code-block:: text

   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-terr_invert: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bagan_jc-power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the same five lines with ``--release`` (``build/release/NAME``).

Release 1.4 is therefore released at commit 0b61a2d, and releases 1.0 to
1.3 still rebuild to their DEFs and pass on it. The disk had 110 GB free
before the run and 80 GB after, and the temporary folder held no sign-off
copy afterwards.

Not run
-------

* The hand-off views, their checks, the SDC read-back and the integration
  tables were not rebuilt on this build; they are those of run r22 on the
  same DEF.
