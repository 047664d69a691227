r30: bagan_jc_lr 1.0, the release run
=====================================

Commit 745ac8f was cloned into an empty folder, with ``build/`` linked to an
empty cache folder, and ``make signoff`` ran from start to end with no step
by hand. It rebuilt the seven layouts (releases 1.0 to 1.5 and
``bagan_jc_lr``), ran the own checks on each with their bad inputs, the
equivalence of the gated netlists and of the routed netlists of releases
1.4, 1.5 and ``bagan_jc_lr``, all 19 of the derivative's bench runs with
their bad inputs, the derivative's hand-off checks and pin order, the
seven whole sign-offs (the ECO's at 8 cores, the others at 12) and the
table ranges of releases 1.3 to 1.5. Then ``signoff run --release`` ran for
``bagan_jc_lr`` on that build, the seeded DRC runs on the derivative
followed, and ``--release`` for the six ``bagan_jc`` configurations after
them, one at a time. Seeds 1 to 8 of the DRC runs ran beside the layout and
check steps and were stopped when the first whole sign-off began; no DRC
run shared the machine with a whole sign-off. The commits after 745ac8f
change the DRC window map, the floorplan check and records; no layout
input.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - largest process (GiB)
     - result
   * - release 1.0 layout
     - 78
     - 1.9
     - DEF abddc324...
   * - release 1.1 layout
     - 826
     - 1.9
     - DEF 853d44eb...
   * - release 1.2 layout
     - 266
     - 1.9
     - DEF 068b9fb9...
   * - release 1.3 layout
     - 283
     - 1.9
     - DEF 37791338...
   * - release 1.4 layout
     - 256
     - 2.0
     - DEF e262e60d...
   * - release 1.5 layout, the metal-only stage and its sign-off netlist
     - 46
     - 1.3
     - DEF c65fc88f...
   * - ``bagan_jc_lr`` sources, synthesis and layout with the clock ECO
     - 267
     - 2.1
     - DEF bdafdb734301c7a7..., equal to run r29's
   * - own checks, releases 1.0 to 1.5
     - 14 to 47 each
     - 0.6
     - all pass, and every bad input fails as it must
   * - own checks, ``bagan_jc_lr``
     - 47
     - 0.6
     - all pass, the spare check's ten bad inputs fail
   * - equivalence, releases 1.2 to 1.5
     - 70, 65, 85, 39
     - 1.1
     - EQUIVALENT, and NOT-EQUIVALENT on each bad input
   * - equivalence, ``bagan_jc_lr``
     - 100
     - 1.2
     - EQUIVALENT (direct), NOT-EQUIVALENT on its bad input
   * - bench of ``bagan_jc_lr``, 19 runs, and its three bad inputs
     - 11
     - 0.2
     - 19 BENCH PASS; 16.000 samples per cycle; 160 ns lag 8.87 dB against
       8.87 dB nominal; release 1.5 fails the 160 ns run with 4,149 errors;
       the late half select fails the ``DELAY`` change run
   * - hand-off checks and pin order, ``bagan_jc_lr``
     - 37
     - 0.9
     - abstract check and view comparison (100 figures) pass; same pins on
       the same edges in the same order; the bad order fails
   * - sign-off, release 1.0
     - 798
     - 6.1
     - SIGNOFF PASS, 29 checks
   * - sign-off, release 1.1, 8 cores
     - 1,479
     - 8.2
     - SIGNOFF PASS, 32 checks
   * - sign-off, release 1.2
     - 800
     - 8.3
     - SIGNOFF PASS, 30 checks
   * - sign-off, release 1.3
     - 808
     - 8.3
     - SIGNOFF PASS, 30 checks
   * - sign-off, release 1.4
     - 761
     - 8.4
     - SIGNOFF PASS, 30 checks
   * - sign-off, release 1.5
     - 855
     - 6.4
     - SIGNOFF PASS, 30 checks
   * - sign-off, ``bagan_jc_lr``
     - 1,015
     - 5.8
     - SIGNOFF PASS, 29 checks; every figure equal to run r29's but the
       simulator's run time
   * - table ranges, releases 1.3 to 1.5
     - 76, 86, 83
     - 0.6
     - no arc above its tables at SS, TT or FF
   * - ``--release``, ``bagan_jc_lr``
     - 944
     - 5.7
     - SIGNOFF PASS, 29 checks, ``record 27 of 27 items passed``,
       ``"release": true``
   * - ``--release``, release 1.0
     - 754
     - 6.3
     - SIGNOFF PASS, 29 checks, record 18 of 18
   * - ``--release``, release 1.1, 8 cores
     - 1,532
     - 7.0
     - SIGNOFF PASS, 32 checks, record 21 of 21
   * - ``--release``, release 1.2
     - 842
     - 8.1
     - SIGNOFF PASS, 30 checks, record 21 of 21
   * - ``--release``, release 1.3
     - 856
     - 6.8
     - SIGNOFF PASS, 30 checks, record 21 of 21
   * - ``--release``, release 1.4
     - 823
     - 8.0
     - SIGNOFF PASS, 30 checks, record 21 of 21
   * - ``--release``, release 1.5
     - 852
     - 6.9
     - SIGNOFF PASS, 30 checks, record 25 of 25

``make signoff`` took 9,396 s (157 minutes). The summed resident size of
every process of ``make signoff``, sampled every 5 s, peaked at 28.7 GiB,
during the ECO's sign-off at 8 cores. The landing checks (``.ci/run`` with
an empty ``HOME``, 27 steps) passed in 1,059 s on a clone of ec1a177,
beside the ECO's sign-off.

.. code-block:: text

   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-terr_invert: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bagan_jc-power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-align: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc_lr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the same seven lines with ``--release`` (``build/release/NAME``). The
six ``bagan_jc`` release runs followed the DRC runs and took 94 minutes in
all. The summed resident size of the release runs and of the DRC runs
between them peaked at 28.5 GiB.

``bagan_jc_lr`` 1.0 is therefore released at commit 745ac8f, whose layout
is that of 98d1242 signed off in run r29, and releases 1.0 to 1.5 still
rebuild to their DEFs and pass on it.

DRC windows of ``bagan_jc_lr``
------------------------------

The die of 179.496 x 92.340 um holds sign-off's grid of 18 by 10 windows
of about 10 um (180 windows), and each ``drc`` run checks 36 of them.
``make drc-windows DRC_CONFIG=bagan_jc_lr`` ran seeds 1 to 40 on the
signed-off GDS (DEF bdafdb73...), 3 cores each, two runs side by side
for seeds 1 to 8 and four for the rest.

Every one of the 40 runs passed (``PASS  drc  3 of 3 items passed``), with
no marker beyond the rules that stock blocks break. With sign-off's own
draw (run r29's whole sign-off) they checked 161 of the 180 windows
(``scripts/drc_windows.py``, the map below, north up; each figure is the
number of runs that drew the window):

.. code-block:: text

    0  6 10  2  4  2  0  5  8  7  6  8  6  8  5  6  9  4
    1  8  8  8  6  0  0  3 10 16  9 15 18 14 12 10 14  5
    9  6  0  0  2  2  0  7 11 11 13 15  5 13  9  5  8  4
   10 10  2  0  0  2  1  9 11 18 15 10 10 13 17 15  7  4
    0  7  6  9 16 11 22 17 14  9 14 19 16 16 15 12 16  5
    1  9 10 13 10 12 12 12 15 13 15 13 18 17 13 14 12  9
    7 11  0  0  1  1  0  2 13 10 13 12 14 13 11 13 11  6
    8  8  1  0  0  0  0  6 10 12  8  8 15 18 12  4  6  8
    2  7  8 16  9  2  0  4 11  7 18  9 11 15  4 18 14  3
    1  5  1  8  2  0  1  6  7  8  5  7  7  4  1 15  8  1

   windows checked 161 of 180
   seeds covering the same windows: 1 3 5 6 8 15 16 17 18 21 24 26 29 30 31 37 39

No run drew these 19 windows (column, row from the south-west corner):
5,0 6,1 3,2 4,2 5,2 6,2 2,3 3,3 6,3 0,5 3,6 4,6 2,7 3,7 6,7 5,8 6,8 0,9
and 6,9. None of them holds a row cell: they lie over the nine register
files (the delay buffers in columns 4 to 7, the elastic buffers in
columns 0 to 3) and the row-less channels beside them, with 2 to 100 % of
their area under placement blockage. Every window that holds a row cell
was drawn by at least one run. The 19 stay unchecked by the deck, and the
wiring over the register files in them was not looked at by any DRC run.
Six windows were drawn by one run only (0,0 by seed 37, 0,4 by 5, 0,8 by
15, 2,0 by 30, 2,2 by 21, 4,3 by 31).

Not run
-------

* The hand-off views of releases 1.0 to 1.5, their checks, the SDC
  read-back, the hold report and the integration tables were not rebuilt
  on this build; they are those of their own runs on the same DEFs.
* The floorplan check of commit ec1a177, which reads the settings that
  make applies to each layout, ran on the working build's placed layouts
  of releases 1.0 and 1.2 to 1.5 (release 1.5 with its used spares) and of
  ``bagan_jc_lr``, the same DEFs, and passed; ``check-floorplan-bad`` and
  the new ``check-floorplan-respace-bad`` failed as they must. Release 1.1
  has no floorplan check of its own (its placement is release 1.0's). The
  release run used the check of 745ac8f, which read ``flow/settings.mk``.
