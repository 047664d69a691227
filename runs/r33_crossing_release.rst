r33: releases 1.6 and bagan_jc_lr 1.1, the release run
======================================================

Commit f8883cc was cloned into an empty folder, with ``build/`` linked to an
empty cache folder, and ``make signoff`` ran from start to end with no step
by hand. It rebuilt the seven earlier layouts (releases 1.0 to 1.5 and
``bagan_jc_lr`` 1.0) and compared their DEFs with the released hashes
(``runs/released_defs.sha256``), then laid out release 1.6 and
``bagan_jc_lr`` 1.1 and ran on each the own checks with their bad inputs,
equivalence of the routed netlist with its bad input, the model tests, the
bench with its bad inputs, the hand-off checks, the whole sign-off, the
clock pair at +40 ps and -40 ps and the table ranges. Then ``signoff run
--release`` ran on that build for the two new configurations and, one at a
time, for the seven earlier ones; then seeds 41 to 60 of the DRC windows on
``bagan_jc_lr`` 1.1. No DRC run and no other sign-off shared the machine
with a whole sign-off. The layouts ran at the flow's pinned 8 threads, the
whole sign-offs and ``--release`` runs at 12 (the ECO's configuration at 8).
The commits after f8883cc change documents and records only; no layout,
check or sign-off input.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - largest process (GiB)
     - result
   * - release 1.0 layout
     - 84
     - 1.9
     - DEF abddc324..., as released
   * - release 1.1 layout
     - 779
     - 1.9
     - DEF 853d44eb..., as released
   * - release 1.2 layout
     - 222
     - 1.9
     - DEF 068b9fb9..., as released
   * - release 1.3 layout
     - 223
     - 1.9
     - DEF 37791338..., as released
   * - release 1.4 layout
     - 221
     - 1.9
     - DEF e262e60d..., as released
   * - release 1.5 layout, the metal-only stage and its sign-off netlist
     - 31
     - 1.3
     - DEF c65fc88f..., as released
   * - ``bagan_jc_lr`` 1.0 sources, synthesis and layout with the clock ECO
     - 227
     - 2.0
     - DEF bdafdb73..., as released
   * - ``make released-defs released-defs-bad``
     - 1
     - 0.0
     - seven ``OK``; the copy of release 1.0's DEF with one changed byte
       gives ``FAILED``, as it must
   * - release 1.6 sources, synthesis and layout
     - 212
     - 1.9
     - DEF a372a9e08adff2d7..., equal to run r31's
   * - ``bagan_jc_lr`` 1.1 sources, synthesis and layout
     - 207
     - 2.0
     - DEF 7cb7f9eb0ec73b93..., equal to run r31's
   * - own checks, release 1.6 and ``bagan_jc_lr`` 1.1
     - 51, 45
     - 0.6
     - placement and floorplan, cells, clock tree at SS and FF, Gray
       pointers at SS and FF, four-state reset, scan shift, spares: all
       pass, and every bad input fails as it must
   * - equivalence of the routed netlists
     - 67, 66
     - 1.0
     - EQUIVALENT on both, NOT-EQUIVALENT on each bad input
   * - model tests and bench
     - 32, 47
     - 0.3
     - 66 and 74 model tests pass; 18 and 25 bench runs ``BENCH PASS``;
       release 1.5's RTL fails ``crossing_latency`` with 3,671 errors and
       the F1 bad input fails ``crossing_core_reset`` with 30, on each
   * - hand-off views and checks
     - 25, 37
     - 0.9
     - abstract check and view comparison pass; abstracts equal to release
       1.4's and ``bagan_jc_lr`` 1.0's in outline and pins, the same pins
       in the same order; the bad LEF and the bad order fail
   * - whole sign-off, release 1.6
     - 1,136
     - 6.9
     - SIGNOFF PASS, 30 checks
   * - whole sign-off, ``bagan_jc_lr`` 1.1
     - 1,033
     - 6.7
     - SIGNOFF PASS, 30 checks
   * - clock pair, +40 ps and -40 ps on both
     - 573
     - 1.6
     - all four pass (setup at SS, hold at SS and FF, ``func``)
   * - table ranges, both
     - 139
     - 0.6
     - no arc above its tables at SS, TT or FF
   * - ``--release``, release 1.6
     - 884
     - 6.7
     - SIGNOFF PASS, 30 checks, ``record 25 of 25 items passed``,
       ``"release": true``
   * - ``--release``, ``bagan_jc_lr`` 1.1
     - 835
     - 6.2
     - SIGNOFF PASS, 30 checks, record 26 of 26, ``"release": true``
   * - ``--release``, ``bagan_jc_lr`` 1.0
     - 863
     - 5.9
     - SIGNOFF PASS, 29 checks, record 27 of 27, ``"release": true``
   * - ``--release``, release 1.5
     - 659
     - 6.8
     - SIGNOFF PASS, 30 checks, record 25 of 25, ``"release": true``
   * - ``--release``, release 1.4
     - 691
     - 7.6
     - SIGNOFF PASS, 30 checks, record 21 of 21, ``"release": true``
   * - ``--release``, release 1.3
     - 705
     - 8.2
     - SIGNOFF PASS, 30 checks, record 21 of 21, ``"release": true``
   * - ``--release``, release 1.2
     - 709
     - 8.0
     - SIGNOFF PASS, 30 checks, record 21 of 21, ``"release": true``
   * - ``--release``, release 1.1, 8 cores
     - 1,112
     - 8.0
     - SIGNOFF PASS, 32 checks, record 21 of 21, ``"release": true``
   * - ``--release``, release 1.0
     - 649
     - 6.1
     - SIGNOFF PASS, 29 checks, record 18 of 18, ``"release": true``

``make signoff`` took 5,459 s (91 minutes). The summed resident size of
its processes, sampled every 5 s, peaked at 20.8 GiB, during the whole
sign-off of ``bagan_jc_lr`` 1.1. The nine ``--release`` runs took 7,107 s
(118 minutes) one after the other, 1,719 s for the two new configurations
and 5,388 s for the seven earlier ones. The summed resident size of the
driver's processes peaked at 29.2 GiB, during the ECO's ``--release`` run
at 8 cores.

.. code-block:: text

   SIGNOFF PASS bagan_jc-crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc_lr-crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults

and with ``--release`` (``build/release/NAME``):

.. code-block:: text

   SIGNOFF PASS bagan_jc-crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc_lr-crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc_lr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-align: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-terr_invert: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole sign-offs give 30 checks where run r32's ``--record`` runs gave
29, since ``record`` now finds r32's figures in ``runs/signoff.csv``. Every
other figure of the two reports equals run r32's, apart from the
simulator's run time (8.3 s against 8.6 s, and 4.6 s against 4.7 s) and
the checks' times: setup +13.4 and +13.2 ps at SS, hold +7.8 and +11.9 ps
at FF, 60.87 and 72.27 mW and 2.30 % and 2.63 % of drop (estimates on the
register files' typical views), coverage 99.1 %/98.7 % and 98.6 %/97.8 %,
mutants 28 of 30 and 18 of 20 with the same four survivors. The clock pair
gives the same worst slacks as the in-phase run at both edges, because on
both layouts the worst setup and hold paths do not run between
``clk_cfg`` and ``clk_core``.

The landing checks (``.ci/run`` with an empty ``HOME``, 35 steps) passed
in 1,022 s on a clone of 7b2a577 (this commit's integration tables, a
document change), beside the layout steps of ``make signoff`` and before
its first whole sign-off, and again in 917 s on a clone of 82f8a99, the
commit of this record, with nothing else on the machine.

The GDS files are not byte-equal to the working build's: compared record
by record, they differ in 266 and 262 records, each the date of the
library header or of a structure header; the DEFs, which the release
compares, are equal.

Release 1.6 of ``bagan_jc`` and ``bagan_jc_lr`` 1.1 are therefore released
at commit f8883cc, whose layouts are those of run r31 signed off in run
r32, and releases 1.0 to 1.5 and ``bagan_jc_lr`` 1.0 still rebuild to their
DEFs on it.

DRC windows of bagan_jc_lr 1.1
------------------------------

Window 7,3 (1,079 row cells) was drawn by none of run r32's 40 seeds, so
after the last ``--release`` run ``make drc-windows
DRC_CONFIG=bagan_jc_lr-crossing`` ran seeds 41 to 60 on this build's GDS
(3 cores each, five side by side, 27 minutes, nothing else on the
machine). All 20 gave ``PASS drc``. Their windows with sign-off's draw
(``scripts/drc_windows.py`` on the 20 runs and the whole sign-off, north
up; the ``--release`` run drew the same 36 windows as the whole sign-off):

.. code-block:: text

    0  1  0  3  1  0  0  3  4  3  2  7  6  3  0 10  6  0
    2  4 11  8  3  0  0  4  7  6  5  6  8  9  7  8  8  2
    3  1  1  0  0  0  0  4  8  9  3  9  8  6  5  6  2  2
    4  4  1  0  0  1  1  6  9  7  7  8  4  6  2  5 10  2
    0  2  3  4  8  3  6  6  8  3  5  4  4  6 10  5  3  4
    0  6  6  6  4  3  6  5  6  6  5  4 11 10  7  9  3  4
    5  5  3  0  1  0  0  0  4  3  6  5  9  7  8  3 10  3
    2  9  0  0  0  0  0  4  7  4  5  4  5  9 11  2  5  6
    0  3  6  1  5  0  0  2  4  3  5  5  7 14  6 12  8  2
    0  2  2  3  2  0  1  5  3  5  4  1  2  1  3  9  4  5

   windows checked 150 of 180

Of the 19 windows that run r32 lists as undrawn, seeds 41 to 60 drew two,
2,3 (seeds 42, 45, 50) and 4,3 (seed 54), neither with a row cell. With run
r32's 40 seeds the 60 seeds and sign-off's draw have checked 163 of the 180
windows, all clean. Window 7,3 is still undrawn, and so are the 16 windows
with no row cell (5,0 6,1 3,2 4,2 5,2 6,2 3,3 6,3 0,5 3,6 4,6 3,7 6,7 6,8
0,9 6,9). The union was taken from run r32's list, since the clips of
seeds 1 to 40 are no longer kept.

SDC read-back of bagan_jc_lr 1.1
--------------------------------

The one figure that the SDC read-back misses (own checks, run r32), the
worst ``clk_cfg`` setup in ``shift`` at SS, is the path from
``s_axi_arvalid`` into ``u_regs.rdata_q[21]``: 3,476.8 ps in sign-off and
3,482.2 ps with the hand-off SDC on sign-off's parasitics. Both constraints
give the port 890 ps, but sign-off's constraints for the layout
(``timing/shift/SS/effective.sdc`` of the report) count it from the clock
pin of ``u_regs.inject_strobe_q[4]``, and the hand-off SDC from that of
``u_regs.loop_q[9]``, so the two budgets start from different clock
arrivals. The files were read on the working build (the same DEF); the two
pins' arrivals were not reported apart, and the hand-off SDC was not
changed.

Not run
-------

* The earlier releases' own checks and equivalence, and their whole
  sign-offs without ``--release``, were not run on this build (``make
  signoff-all`` would run them); their ``--release`` runs are listed above.
* The clock pair's bad targets on releases 1.5 and ``bagan_jc_lr`` 1.0
  (``make clock-pair-bad``) and the integration tables were not run on this
  build; they are those of runs r31 and r32 on the same DEFs.
* No DRC seeds ran on release 1.6 on this build; those of run r32 ran on
  the same GDS contents.
