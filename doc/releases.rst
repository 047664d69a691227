bagan-jc release history
========================

Release 1.0 of ``bagan_jc`` is the block at 1.125 GHz (18 GS/s, 4.5 GS/s a
lane) as signed off in run r09. Every later release is built from it:
release 1.1 by a functional ECO on its routed database, releases 1.2 and 1.3
by new layouts of that function, release 1.4 by a layout with spare cells,
release 1.5 by a metal-only change on release 1.4, and releases 1.6 and 1.7
by changes of the RTL, laid out anew. ``bagan_jc_lr`` 1.0 is a derivative
block with release 1.5's function and longer delay buffers, and
``bagan_jc_lr`` 1.1 and 1.2 take the changes of releases 1.6 and 1.7.
The `README <../README.rst>`__ gives the figures of the current releases, and
this document keeps those of every release with their pictures. Runs (r09 and
so on) are the records of the `run table <../runs/README.rst>`__.

Releases
--------

======= ============== ======== ============================================================
release commit         runs     contents
======= ============== ======== ============================================================
1.0     b01b2b8        r09, r10 the block as signed off in r09
1.1     9706357        r11, r12 release 1.0 and ECO 1 (``TERR_INVERT``)
1.2     808785d        r15-r18  release 1.1's function with clock gates, a lighter clock tree
                                and threshold recovery, on the same outline and pins
1.3     2efb52c        r19, r20 release 1.2's function at 1.2 GHz, synthesized at the new periods
                                and laid out anew on the same outline and pins
1.4     0b61a2d        r21-r23  release 1.3's netlist laid out again with 32 spare cell groups for
                                metal-only changes, under release 1.3's abstract
1.5     8020d61        r24-r26  release 1.4 with a metal-only change: the four ``CONTROL`` fields
                                act on the LMS in one core cycle
lr 1.0  745ac8f        r27-r30  ``bagan_jc_lr``: release 1.5's function with 128-entry delay
                                buffers, on its own outline (layout of 98d1242, signed off in
                                r29)
1.6     f8883cc        r31-r33  release 1.5's function with every setting and command copied
                                into ``clk_core`` and a core read register, laid out anew on
                                release 1.4's outline, pins and spare groups
lr 1.1  f8883cc        r31-r33  ``bagan_jc_lr`` 1.0 with the same change, laid out anew on its
                                outline and pins without its clock ECO
1.7     cd44e6d        r34      release 1.6 with the AXI handshakes held from the fall of
                                ``rst_cfg_n`` and the delay buffers' half select and valid tap
                                on the read address's ``DELAY``, laid out anew on release 1.6's
                                outline, pins and spare groups
lr 1.2  cd44e6d        r34      ``bagan_jc_lr`` 1.1 with the AXI handshakes held from the fall of
                                ``rst_cfg_n``, laid out anew on its outline and pins
======= ============== ======== ============================================================

Runs r10, r12, r18, r20, r23, r26, r30, r33 and r34 record the releases
from a clean checkout. In each, ``make signoff`` rebuilt every layout of the
commit byte for byte (DEF sha256 abddc324... for 1.0, 853d44eb... for 1.1,
068b9fb9... for 1.2, 377913381134... for 1.3, e262e60d... for 1.4,
c65fc88f... for 1.5, bdafdb734301c7a7... for ``bagan_jc_lr`` 1.0,
a372a9e08adff2d7... for 1.6, 7cb7f9eb0ec73b93... for ``bagan_jc_lr`` 1.1,
117fc3e03509d5d2... for 1.7 and cae1f0c077f6eefc... for ``bagan_jc_lr``
1.2), ran the own checks and gave SIGNOFF PASS in each whole sign-off, and
``signoff run --release`` passed for every configuration (seven in run
r30 and nine in run r33 on that build; in run r34 the two new ones, on the
working build, whose DEFs are the same). From release 1.6 on, ``make
signoff`` rebuilds the earlier layouts and compares their DEFs with the
released hashes, and signs off the current releases alone in whole runs. Release
1.2's layouts are those of 6706d1a, where run r16 signed them off, and r18
is its release run.

The other runs of the table record how each release was reached. Run r12
compares release 1.1 with release 1.0, r15 records the power levers, r16
the release 1.2 layout, r19 the speed grade's analysis, attempts and
layout, r21 the spare stage and the Farrow regions, r22 release 1.4's
sign-off, r24 release 1.5's metal-only stage and the timing of both ways,
and r25 its sign-off and DRC windows. Run r27 is the drop trial before the
derivative's outline, r28 its first layouts, r29 its sign-off and r30 its
release run and DRC windows.

On the derivative's release commit, ``make signoff`` over seven layouts took
157 minutes (28.7 GiB of summed memory at its peak), ``--release`` of
``bagan_jc_lr`` 16 minutes and of the six ``bagan_jc`` configurations 94,
and the landing checks (27 steps) passed in 17.7 minutes.

On release 1.6's commit, ``make signoff`` over nine layouts and two whole
sign-offs took 91 minutes (20.8 GiB of summed memory at its peak),
``--release`` of the two new configurations 15 and 14 minutes and of the
seven earlier ones 90 minutes (29.2 GiB at the peak), and the landing
checks (35 steps) passed in 17.0 minutes on a clone of 7b2a577, which
changes documents only.

On release 1.7's commit, ``make signoff`` over eleven layouts and two whole
sign-offs took 101 minutes, ``--release`` of the two new configurations 13
and 14 minutes on the working build, and the landing checks (41 steps, now
with the delivered configurations' flow) passed in 22 minutes on a clone of
da07478.

Every target of the tables below is met, in both modes (``func`` and
``shift``) at the slow, typical and fast corners, for releases 1.0 to 1.5.
The project's own checks, the hand-off views and their checks (`hand-off
views <handoff.rst>`__) and the `integration notes <integration.rst>`__
cover the six layouts. The SDC read-back of the `own checks <checks.rst>`__
passes on releases 1.0, 1.1, 1.3, 1.4 and 1.5 and fails on release 1.2
(see `Open items of earlier releases`_).

Release 1.0
-----------

Figures are from the whole sign-off run r09 on the layout that commit
1fa9d2c and every later commit build (outline and pins frozen, RTL of
commit d25258a), which release 1.0 (run r10) rebuilt to the byte, unless a
row names another run. Power and IR drop rest on the register files'
typical-only views and are estimates. The own checks (Jitter figures)
define the last two rows.

==================== ============================== ============================== ==========================
target               limit                          result                         measured by
==================== ============================== ============================== ==========================
clock period         888.9 ps (1.125 GHz),          met                            sign-off slack
                     ``clk_core`` and converters
setup, ``func``      at least 0 at SS (0.63 V,      +11.6 ps                       sign-off slack
                     100 C), 25 ps uncertainty (45
                     on ``clk_cfg``), 5 % OCV
hold, SS and FF      at least 0, 8 ps uncertainty   +16.8 ps, +7.6 ps (register to sign-off slack;
                                                    register at FF: +9.1 ps)       ``make hold-report``
``shift`` at 200 MHz at least 0, setup and hold     +263.7 ps, +7.6 ps             sign-off slack
port budgets         lanes 400 ps, timing error     met                            sign-off sdc, slack,
                     445 ps, outputs 355 ps, AXI                                   clocks
                     890 ps, from the mean clock
                     arrival
skew, every domain   at most 80 ps                  41.2 ps (``clk_core``, SS);    own check; sign-off
                                                    14.4 ps (converters)           29.7 ps
insertion delay      at most 350 ps, core and each  209.8 ps (``clk_core``, SS);   own check
                     converter clock                100.5 ps (converters)
Gray bus spread      at most 100 ps across the bits 26.1 ps (SS)                   own check
Gray bus delay       at most 500 ps, launch to      132.2 ps (SS)                  own check; sign-off bound
                     synchronizer                                                  500 ps
SLVT share           at most 35 %                   15.2 %                         own check
outline              53 % starting utilization,     175.338 x 89.910 um            sign-off goal; floorplan
                     2:1, long east-west, die at    (15,765 um2), 53.0 % at the    stage, own check
                     most 15,800 um2                start, 57.4 % after repair
signal routing       M1 to M7, M8 and M9 power only M2 to M7                       sign-off routing
static IR drop       at most 3 % each rail          2.31 % (16.1 mV) at 60.1 mW,   sign-off ir
                                                    estimate
throughput           16 samples per core cycle      16                             bench, workload run
                     (18 GS/s)
clock-lane latency   at most 30 core cycles, buffer 25                             bench, status run
                     read to output
placed cells         about 53,000 (an estimate in   46,881 (``TMF_TAPS`` 6, the    sign-off placement
                     the statement of work)         largest allowed)
DRC, LVS             no marker beyond a stock       pass                           sign-off drc, lvs
                     block's
coverage, mutants    lines and branches 100 %;      100 %, 100 %; 29 of 30 and     sign-off coverage, mutants
                     mutants 85 % and 70 % caught   18 of 20 (r10)                 (CI)
jitter removed                                      19.4 to 20.5 dB per lane       reference model, nominal
                                                                                   scenario
error removed                                       9.15 dB                        bench ``lms`` run, figure
                                                                                   ``bench_jitter_removed_db``
                                                                                   (r09, r10)
==================== ============================== ============================== ==========================

``make layout-picture`` draws the floorplan and the clock trees of this
layout:

.. image:: layout.png
   :width: 640

.. image:: clock_trees.png
   :width: 100%

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, made on release 1.0's routed
database: a register field (``TERR_INVERT``) can negate each data lane's
timing error, for a timing recovery that returns it with the other sign.
Run r11 signed off the ECO's layout, and release run r12 released it beside
release 1.0 at commit 9706357. Where its figures differ from release 1.0's,
the column "release 1.1 (r11)" of release 1.2's table gives them. Release
1.1 has no picture of its own.

Release 1.2
-----------

Release 1.2 is release 1.1's function with clock gates, a lighter clock tree
and threshold recovery, laid out anew on the same outline and pins to draw
less power. It differs from release 1.1 in these figures only (whole
sign-off run r16, commit 6706d1a, goals from the power plan of the
`specification <plan.rst>`__, Power plan of release 1.2):

==================== ============================== ============================== ==========================
figure               limit or goal                  release 1.1 (r11)              release 1.2 (r16)
==================== ============================== ============================== ==========================
power at TT          at most 58.0 mW (goal)         60.16 mW                       57.27 mW, estimate
clock power          at most 5.0 mW (goal)          6.62 mW                        4.43 mW (28 clock gates)
static IR drop       at most 3 % each rail          2.31 %                         2.26 %, estimate
setup, ``func``, SS  at least 0                     +11.3 ps                       +14.3 ps
hold, FF             at least 0                     +7.8 ps                        +7.9 ps
skew, ``clk_core``   at most 80 ps                  41.2 ps (SS)                   34.0 ps (SS, gated sinks in)
insertion            at most 350 ps                 209.8 ps (SS)                  205.4 ps (SS)
placed cells         about 53,000                   47,012                         45,865
==================== ============================== ============================== ==========================

Release 1.2 meets its power goals (57.27 mW, 4.43 mW of clock power). It
has no picture of its own.

Release 1.3
-----------

Release 1.3 is the faster speed grade of release 1.2's function, with the
core and converter clocks at 1.2 GHz (19.2 GS/s), synthesized at the new
periods and laid out anew on the same outline and pins. It differs from
release 1.2 in these figures (whole sign-off run r19, commit 2efb52c, goals
on the five periods in ``signoff/bagan_jc-fast.toml``), and every other
limit keeps its figure:

==================== ============================== ============================== ==========================
figure               limit or goal                  release 1.2 (r16)              release 1.3 (r19)
==================== ============================== ============================== ==========================
periods              at most 833.4 ps, ``clk_cfg``  888.9 ps, 1,777.8 ps           833.33 ps, 1,666.66 ps
                     1,666.7 ps (goals)
setup, ``func``, SS  at least 0                     +14.3 ps                       +2.9 ps
hold, FF             at least 0                     +7.9 ps                        +10.4 ps (ports 9.8 ps)
power at TT          none for this grade            57.27 mW                       59.55 mW, estimate
static IR drop       at most 3 % each rail          2.26 %                         2.31 %, estimate
skew, ``clk_core``   at most 80 ps                  34.0 ps (SS)                   36.3 ps (SS)
insertion            at most 350 ps                 205.4 ps (SS)                  222.4 ps (SS)
SLVT share           at most 35 %                   9.8 %                          11.8 %
placed cells         about 53,000                   45,865                         47,643
throughput           16 samples per core cycle      16 (18 GS/s)                   16 (19.2 GS/s)
==================== ============================== ============================== ==========================

Release 1.3 meets its period goals at 1.2 GHz. ``make fast-layout-picture``
draws its floorplan and clock trees:

.. image:: layout_fast.png
   :width: 640

.. image:: clock_trees_fast.png
   :width: 100%

Release 1.4
-----------

Release 1.4 is release 1.3's netlist laid out again with 32 groups of spare
cells, so that a later change can be made in the metal layers alone, under
release 1.3's abstract. It differs from release 1.3 in these figures (whole
sign-off run r22, commit 0b61a2d, the same five period goals and
``[frozen]`` on release 1.3's DEF in ``signoff/bagan_jc-spare.toml``).
Placed cells are the function's, with the spares beside them:

==================== ============================== ============================== ==========================
figure               limit or goal                  release 1.3 (r19)              release 1.4 (r22)
==================== ============================== ============================== ==========================
setup, ``func``, SS  at least 0                     +2.9 ps                        +9.9 ps
hold, FF             at least 0                     +10.4 ps (ports 9.8 ps)        +11.0 ps (ports 10.5 ps)
power at TT          none for this grade            59.55 mW                       59.60 mW, estimate
static IR drop       at most 3 % each rail          2.31 %                         2.31 %, estimate
skew, ``clk_core``   at most 80 ps                  36.3 ps (SS)                   36.8 ps (SS, spare sinks in)
insertion            at most 350 ps                 222.4 ps (SS)                  208.1 ps (SS)
SLVT share           at most 35 %                   11.8 %                         11.5 % (11.7 % of the
                                                                                   function's cells)
placed cells         about 53,000                   47,643                         47,207, and 800 spares
                                                                                   with 160 tie cells
spare groups                                        none                           32 on an 8 by 4 grid, every
                                                                                   function cell within 25 um
                                                                                   of each kind
==================== ============================== ============================== ==========================

Release 1.4 meets its period goals at 1.2 GHz. Its spare check passes and
fails on its eight bad inputs, its routed netlist is proved equal to the
patched RTL, and its abstract equals release 1.3's.

The spare groups are the black outlines in the floorplan below (``make
spare-layout-picture``, the layout of commit 0b61a2d), which also draws the
clock trees. The specification (Spare cells) derives their mix and spacing,
and the integration notes (Release 1.4) say how a metal-only change is made
and checked on this layout.

.. image:: layout_spare.png
   :width: 640

.. image:: clock_trees_spare.png
   :width: 100%

Release 1.5
-----------

Release 1.5 is the first metal-only change: with three of release 1.4's
spares, the four fields of one ``CONTROL`` write act on the LMS in the same
core cycle. It differs from release 1.4 in the metal layers M1 to M4 alone
(whole sign-off run r25, the same five period goals and ``[frozen]`` on
release 1.4's DEF with its base layers, clock tree and the layers from V4
up kept, in ``signoff/bagan_jc-align.toml``). Every figure of release 1.4's
table keeps its value to the printed digit (setup +9.9 ps, hold +11.0 ps,
59.60 mW, 2.31 %), and these are new:

==================== ============================== ============================== ==========================
figure               limit or goal                  release 1.4 (r22)              release 1.5 (r25)
==================== ============================== ============================== ==========================
``CONTROL`` on the   the four fields in one core    ``TERR_INVERT`` one core cycle 0 cycles apart, each 0 core
LMS                  cycle                          after the other three          cycles after the response
new paths            at least 10 ps, setup at SS    none                           +163.6 ps, +13.0 ps
                     and hold at FF                                                (``make align-timing``)
``clk_cfg`` early    room at the pins, FF, router's 25.2 ps                        13.7 ps (``control_q[2]``
                     timing                                                        into its spare)
spares left          none                           800                            797 (DFFHQNx1 62 of 64,
                                                                                   DFFASRHQNx1 31 of 32)
masks changed        the fewest                     none                           7: M1 (via landings), V1,
                                                                                   M2, V2, M3, V3, M4
==================== ============================== ============================== ==========================

Sign-off's ``frozen`` check with ``base_layers`` shows that release 1.5 is
made in the metal layers alone, and its new paths keep more than 10 ps. Its
routed netlist is proved equal to its patched RTL, with release 1.4's
netlist failing the same proof. The bench's new ``control_align`` test
passes on it and fails on release 1.4, and every DRC window that its changed
wires cross was drawn (run r25).

The picture shows the three spares and the wires that moved (``make
align-picture``). The specification (One CONTROL write, one core cycle)
gives both ways' slack and the choice, and the integration notes (Release
1.5) what it means for the chip.

.. image:: layout_align.png
   :width: 640

bagan_jc_lr 1.0
---------------

``bagan_jc_lr`` 1.0 is a second block for a port on a longer fiber, where
the forwarded clock lags the data by up to 160 ns. It has release 1.5's
function at 1.2 GHz with 128-entry delay buffers (``fakeregfile_128x64``),
8-bit ``DELAY`` fields (4 to 255) and 254-stage valid lines, and is laid out
from its own synthesis on an outline of its own, with release 1.4's spare
groups and ``bagan_jc``'s pins spread over it in the same order. Its
patches are in ``derivative/long_reach``, its flow in ``flow/long_reach.mk``
and ``flow/long_reach/settings.mk``, and its configuration is
``signoff/bagan_jc_lr.toml`` with the locked limits at the 1.2 GHz periods.
Figures are from whole sign-off run r29 (98d1242) unless a row names
another run, and the release run r30 (745ac8f, the same DEF) gave the same
figures. Power and IR drop rest on the register files' typical-only views
and are estimates.

==================== ============================== ============================== ==========================
target               limit                          result                         measured by
==================== ============================== ============================== ==========================
clock periods        at most 833.4 ps, ``clk_cfg``  833.33 ps, 1,666.66 ps         sign-off goals
                     1,666.7 ps
setup, ``func``      at least 0 at SS, 25 ps of     +3.4 ps (TT +178.9 ps,         sign-off slack
                     uncertainty (45 ps on          FF +255.9 ps)
                     ``clk_cfg``), 5 % OCV
hold, SS and FF      at least 0, 8 ps uncertainty   +28.1 ps, +9.9 ps              sign-off slack
``shift`` at 200 MHz at least 0, setup and hold     +291.2 ps, +9.9 ps             sign-off slack
port budgets         those of ``bagan_jc``          met                            sign-off sdc, slack
skew, every domain   at most 80 ps                  60.0 ps (``clk_core``, SS),    own check; sign-off
                                                    41.5 ps (``clk_cfg``)          39.4 ps
insertion delay      at most 350 ps                 227.3 ps (``clk_core``, SS)    own check
Gray pointers        spread at most 100 ps, delay   18.2 ps, 143.1 ps              own check
                     at most 500 ps
SLVT share           at most 35 %                   12.1 %                         own check
outline              53 % starting utilization,     179.496 x 92.340 um            floorplan stage,
                     2:1, long east-west            (16,575 um2), 53.0 % at the    sign-off size
                                                    start, 58.7 % after repair
static IR drop       at most 3 % each rail          2.65 % (18.6 mV) at 71.3 mW,   sign-off ir
                                                    estimate
signal routing       M1 to M7                       M2 to M7                       sign-off routing
clock-lane latency   at most 30 core cycles         25                             bench, status run
throughput           16 samples per core cycle      16 (19.2 GS/s)                 bench, workload run
160 ns of lag        the nominal jitter removal     8.87 dB, nominal 8.87 dB       bench ``lr_lag160``
DRC, LVS             clean                          0 on sign-off's 36 windows     sign-off drc, lvs;
                                                    and on 40 seeds (161 of 180    ``make drc-windows``
                                                    windows, r30); LVS clean
placed cells         about 55,000 (an estimate)     50,070 (``TMF_TAPS`` 6)        sign-off placement
coverage, mutants    those of sign-off's checks     99.1 %, 98.7 % on 12 runs;     sign-off coverage,
                                                    93.3 % and 90.0 %              mutants
==================== ============================== ============================== ==========================

Every target of the table is met in whole sign-off run r29 (SIGNOFF PASS),
with the block's own checks, its hand-off views and their checks, the pin
order against ``bagan_jc``'s, and its routed netlist proved equal to its
patched RTL. Each of those checks fails on its bad input, the 160 ns bench
run fails on release 1.5, and the mid-traffic ``DELAY`` run fails with
``bagan_jc``'s half select. The release run (r30) rebuilt all seven layouts
from a clean checkout of 745ac8f to their DEFs, gave SIGNOFF PASS in the
seven whole sign-offs and ``--release`` PASS for ``bagan_jc_lr``. The
floorplan check reads the derivative's own settings
(``check-floorplan-respace-bad``).

The specification (Derivative ``bagan_jc_lr``) gives the sizes, covers and
band, and the integration notes (Derivative bagan_jc_lr) what differs for
the chip. ``make lr-layout-picture`` draws the floorplan and the clock
trees:

.. image:: layout_long_reach.png
   :width: 640

.. image:: clock_trees_long_reach.png
   :width: 100%

Release 1.6 and bagan_jc_lr 1.1
-------------------------------

Release 1.6 of ``bagan_jc`` and release 1.1 of ``bagan_jc_lr`` copy every
setting and command into a ``clk_core`` register before core logic reads
it, and read core-domain registers back through a core read register, so
that ``clk_cfg`` may arrive up to 40 ps either side of ``clk_core`` at the
pins (specification, Configuration crossing). Release 1.6 is laid out anew
on release 1.4's outline and pins with its 32 spare groups, and
``bagan_jc_lr`` 1.1 on the outline and pins of its release 1.0, without
that release's clock ECO. Both are signed off (r31, r32) and released at
commit f8883cc (release run r33), and the README carries their figures.
``make
crossing-layout-picture`` and ``make lr-crossing-layout-picture`` draw
their pictures:

.. image:: layout_crossing.png
   :width: 560

.. image:: layout_long_reach_crossing.png
   :width: 560

.. image:: clock_trees_crossing.png
   :width: 560

.. image:: clock_trees_long_reach_crossing.png
   :width: 560

Release 1.7 and bagan_jc_lr 1.2
-------------------------------

Release 1.7 of ``bagan_jc`` and release 1.2 of ``bagan_jc_lr`` take no
request on the AXI port from the fall of ``rst_cfg_n``: every ready and
valid output is held low from the reset chain's second asynchronous stage,
and a request still held at the release is taken after it (specification,
Configuration). In release 1.7 the delay buffers' half select and valid
tap take ``DELAY`` with the word that the read address fetched, so every
step of ``DELAY`` in traffic skips or repeats exactly, as in every
``bagan_jc_lr`` release (specification, Delay buffer). Releases 1.0 to 1.6
and ``bagan_jc_lr`` 1.0 and 1.1 handshake in the first three ``clk_cfg``
edges of a configuration reset applied alone and may leave a request taken
there unanswered, and releases 1.0 to 1.6 give one word with a wrong valid
bit (on an odd step, from the wrong half) at every ``DELAY`` step in
traffic. Both new releases are laid out anew on their predecessors'
settings, outlines and pins, signed off in run r34 and released at commit
cd44e6d, and the README carries their figures. ``make
reset-hold-layout-picture`` and ``make lr-reset-hold-layout-picture`` draw
their pictures:

.. image:: layout_reset_hold.png
   :width: 560

.. image:: layout_long_reach_reset_hold.png
   :width: 560

.. image:: clock_trees_reset_hold.png
   :width: 560

.. image:: clock_trees_long_reach_reset_hold.png
   :width: 560

Open items of earlier releases
------------------------------

These items concern releases 1.0 to 1.6 and ``bagan_jc_lr`` 1.0 and 1.1
only. The README lists the items that still touch the current releases.

* Releases 1.0 to 1.6 and ``bagan_jc_lr`` 1.0 and 1.1 handshake on the AXI
  port in the first three ``clk_cfg`` edges of a configuration reset
  applied alone, and a request taken there may act and never be answered
  (r34).
* In releases 1.0 to 1.6 every ``DELAY`` step in traffic gives one output
  word with the valid bit of the new delay, and an odd step takes that word
  from the other half of the packed pair (r34).
* Release 1.6's hold at FF is 7.8 ps at ``rx_yi_data[5]``, and the SDC
  read-back of ``bagan_jc_lr`` 1.1 misses 1 of 72 figures (the hand-off SDC
  and sign-off's constraints time ``s_axi_arvalid`` from different clock
  pins, r33).

* Releases 1.4 and 1.5 keep 9.9 ps from ``tone_inc_q`` into the unwrap and
  4.6 ps of room for a late ``clk_cfg`` in the router's timing, and release
  1.5's paths from ``control_q`` into its spares cut the room for an early
  ``clk_cfg`` at FF from 25.2 ps to 13.7 ps (integration notes, Release 1.4
  and Release 1.5; r22, r25). Sign-off's timing with ``clk_cfg`` 40 ps late
  fails release 1.5 by 30.1 ps, and 40 ps early by 27.0 ps at FF (r31).
* ``bagan_jc_lr`` 1.0 closes the same paths only with a clock ECO
  (``tone_inc_q`` two levels up the configuration tree, the unwrap's ``m``
  through one more buffer), leaving a late ``clk_cfg`` 0.4 ps at SS in the
  router's timing (integration notes, Derivative bagan_jc_lr; r29). At
  +40 ps and -40 ps it fails setup by 33.0 ps and 5.5 ps (r31).
* A metal-only change on release 1.4 or 1.5 can use only the groups'
  cells. A field's read-back joins a read multiplexer with 50.9 ps of
  slack, and a quarter of the core's endpoints at 833.33 ps keep less than
  the 100 ps that a spare at 25 um costs (specification, Spare cells).
  Release 1.5's one change keeps 163.6 ps of setup and 13.0 ps of hold.
* The placer keeps the Farrow registers of ``xi`` north-west (floorplan).
  Farrow regions between each delay buffer and its pins shorten the output
  buses two to three times, lengthen the delayed-data buses four to eight
  times and cost 0.7 ps at the clock tree on the worst path, so they are
  off (r21).
* Release 1.5's routed netlist is proved equal to its patched RTL only in
  three steps through a fresh synthesis and the sign-off netlist, with
  registers paired by name after the three used spares are renamed in
  copies. The direct proof gave no verdict in 37 minutes, and the bad input
  in free pairing none at all (r25).
* Release 1.5's three flip-flops lie outside the scan chains, so a
  single-capture test loses 12 stuck-at faults on their data and output
  nets, which two capture cycles reach. No test patterns were generated
  (specification, One CONTROL write, one core cycle). In release 1.6 they
  are ordinary scan flip-flops.
* The ``control_align`` test of release 1.5 uses one error value and sweeps
  of -4 to 6 cycles, and checks ``BYPASS`` at the outputs for one set and
  clear only. ``make lr-align-random-1.5`` adds four fixed random cases of
  error values and write cycles on release 1.5 and ``bagan_jc_lr`` 1.0.
* The spare check compares only used spares with release 1.4's DEF, taken
  from the build, and sees that their inputs are driven and outputs loaded
  but not by what. The floorplan and scan check names plain flip-flops of
  the DFFHQN kind only.
* DRC windows of release 1.5: 40 seeds and sign-off's draw checked 150 of
  162 windows, all clean, among them the four that the change crosses (9
  to 22 runs each). Window 17,8 (2,015 cells, north-east corner) and 11
  windows of register files and channels were not drawn (r25). On
  ``bagan_jc_lr`` 1.0, 40 seeds and sign-off's draw checked 161 of 180
  windows, all clean; the 19 others lie over the register files and the
  row-less channels beside them and hold no row cell (r30).
* ``bagan_jc_lr`` 1.0's sign-off bench runs 12 of its 19 runs, with 99.1 %
  and 98.7 % line and branch coverage, and its ``fill_q`` reset-constant
  mutant survives (r29).

* Release 1.2 fails the own SDC read-back on 1 of 72 figures, by 3.4 ps
  (``clk_adc_y``, a path with 148 ps of slack). The arc in question lies
  inside its tables, and the router's timer computes it 7 ps slower than
  sign-off's engine (run r18).
* Release 1.2 saves 2.89 mW, 9.1 % of the logic, short of the 10 % aim,
  because 84 % of the registers load every cycle in the locked RTL and
  clock gating reached 311 bits (specification, Power plan of release 1.2;
  run r15).
* Release 1.3 has 2.9 ps of setup slack, on a path from a configuration
  register into the unwrap, which leaves no room for ``clk_cfg`` to arrive
  later than ``clk_core`` (integration notes, Release 1.3; run r19).
  Release 1.4 has 9.9 ps on the same path, and 4.6 ps of room for
  ``clk_cfg`` in the router's timing, which is still thin.
* The reference model of releases 1.1 to 1.4 took ``TERR_INVERT`` in the
  same cycle as the other ``CONTROL`` fields, a cycle before the RTL and
  the specification, and the bench never compared an update at that cycle.
  Release 1.5's model reads all four a cycle late, as its RTL does.
* In releases 1.1 to 1.4, ``TERR_INVERT`` acts a core cycle after
  ``LMS_EN`` of the same write (`interface <interface.rst>`__). Release 1.5
  removes that note.
* The ECO's patched netlist is proved only in two steps through the fresh
  synthesis (run r13).
* The ECO's whole sign-off peaks at about 40 GiB of memory while its 15
  faults run side by side at 12 cores, so ``make signoff`` runs it at 8
  (run r18).
* DRC windows: 14 of the 162, over the register files and the row-less
  channels beside them, were drawn by no ``drc`` run on releases 1.0 and
  1.1 (r14). On release 1.2, 34 seeds left 13 unchecked, among them 4,5
  with 1,977 cells (r18). Release 1.3 had only sign-off's own draw of 36
  windows. On release 1.4, 36 seeds and sign-off's draw checked 149
  windows, 4,5 among them. Window 17,8 (2,015 cells, north-east corner) was
  drawn by none, and seeds 37 to 40 were not run (r22).
