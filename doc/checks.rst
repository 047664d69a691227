Own checks
==========

Sign-off judges most of bagan_jc, but it does not trace scan chains and does
not measure some targets of the specification. We cover those with six short
checks of our own. ``make checks`` runs them all and prints one line per
check, and each check has its own target. A check prints what it read and a
table, and exits nonzero on a miss. A check that cannot run (a missing file,
an unparsed line, a missing result) fails as well.

By default the checks read the latest stage that has been built: the final
layout if there is one, otherwise the ECO, routed or clock-tree stage, and
the placed layout last. The inputs can be named on the command line, for
example ``make check-gray CHECK_DB=build/cts/cts.odb``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - target
     - reads
     - limit
     - shown to fail on
   * - ``check-scan-shift``
     - stitched netlist (``CHECK_NETLIST``), with the PDK's cell models
     - every chain delivers its bits after exactly its length in
       flip-flops, with the inversions of its path, on its own clock alone
     - ``tests/cases/scan_shift_bad.sed``: one xi write-sequence
       flip-flop with scan enable tied low (chain 5)
   * - ``check-reset-x``
     - RTL and the macro models
     - no output unknown in any cycle after the resets end, with idle
       and with random inputs
     - ``tests/cases/reset_x_bad.sed``: ``s_axi_bvalid`` left out of
       its reset
   * - ``check-gray``
     - layout database (``CHECK_DB``) with its SPEF (``CHECK_SPEF``) or
       estimated wires, at SS and FF
     - per Gray bus: spread at most 100 ps, longest bit at most 500 ps
     - ``tests/cases/gray_bad.tcl``: one first stage of the xi write
       pointer moved to the east edge
   * - ``check-clock-tree``
     - layout database after the clock tree, at SS and FF
     - skew at most 80 ps per clock, insertion delay at most 350 ps for
       ``clk_core`` and the converter clocks
     - ``tests/cases/clock_tree_bad.tcl``: one core flip-flop hung on
       the clock port
   * - ``check-cells``
     - layout database of any stage
     - SLVT at most 35 % of the cells, utilization from 52 to 61 %, core
       2:1 within 1 %
     - ``tests/cases/cells_bad.tcl``: every LVT cell swapped to SLVT
   * - ``check-place``
     - placed database (``PLACE_DB``) and the layout SDC
     - no SDC query that matches nothing and no timer warning while the
       SDC is read, no unconstrained endpoint or unclocked register,
       clean cell placement, macros fixed, R0 or MY, on the site grid,
       inside the core and apart, every supply pin on its net and both
       grids connected
     - ``tests/cases/place_bad.sdc`` and ``place_bad.tcl``: a false path
       to a missing register, an output without its budget, an elastic
       buffer pushed onto its neighbour off the site grid, and a cell
       without VDD

The statement of work also asks for flat timing across a hierarchy.
``bagan_jc`` is one flat level, so sign-off's own timing is already flat
and no separate script is needed.

``make checks-bad`` runs every check on its planted fault. Each bad target
passes only when its check fails and names the fault.

From release 1.1 the same checks run on the ECO's layout too
(``make eco-checks``, results in ``build/terr_invert/checks``), with the
patched RTL for the four-state simulation. The placement gate reads release
1.0's placed database there, because the ECO starts from the routed one.
Each check was seen failing on its planted fault on release 1.0's layout.
The four-state and cell checks also run their bad inputs on every later
release's own build, because those two read inputs that differ from
release to release. ``check-reset-x-bad`` plants its fault in whichever
``jc_regs.sv`` the run's file list holds, which is the patched copy from
release 1.1 on, and ``tests/cases/cells_bad.tcl`` swaps LVT and then RVT
cells to SLVT until 60 % of the cells are SLVT, so the fault crosses the
35 % limit on any netlist. The swap prints the share it reached.

Release 1.2 gets the same checks and the floorplan and scan check
(``make power-checks``, results in ``build/power/checks``). Its flip-flops
behind clock gates count in the skew and insertion figures, and the scan
checks follow a gated clock back through its gate to the port.

Release 1.3 gets the same checks and the floorplan and scan check
(``make fast-checks``, results in ``build/fast/checks``), with the flow SDC
of its grade.

Release 1.4 gets the same checks, the floorplan and scan check and the
spare check (``make spare-checks``, results in ``build/spare/checks``). Its
spare flip-flops (instance names ``SPARE_*``) are on no scan chain by
design, so the scan-shift check and the floorplan and scan check excuse
them by that prefix alone and print their count (96 and 64, the second
counting the plain flip-flops only). The clock-tree check counts them as
sinks of ``clk_core``, which they are. The four-state reset check runs on
the RTL, which has no spares. Nothing else is excused.

Release 1.5 is a metal-only change of release 1.4 and gets the same checks
on its layout (``make align-checks``, results in ``build/align/checks``),
with release 1.5's patched RTL for the four-state simulation and release
1.4's placed database for the placement gate and the floorplan check. The
stage writes the spares it used to ``build/align/eco/used_spares.txt``
(instance name first on each line), and ``SPARE_USED`` hands that list to
the checks. The spare check then exempts the used spares from the tests
for tied inputs, open outputs, clocks and scan nets, holds them to the cell
and place they have in release 1.4's DEF (``SPARE_REFERENCE_DEF``) and to
dont_touch, judges the group counts and the spacing rule on the unused
spares alone, and prints the spares left of each kind. A tie net that the
change left without loads is reported, not failed. The scan-shift check and
the floorplan and scan check name each used spare flip-flop as a function
flip-flop outside the scan chains instead of excusing it.

The spare check also looks at how each used spare is wired. Every input,
the clock pin included, must be on a net with a driver (a cell output or an
input port), and every output must be on a net with at least one load or a
port. A pin with no net fails as well. Two bad inputs plant these faults on
the spare buffers ``SPARE_g1_1_BUFx2_4`` and ``SPARE_g1_1_BUFx2_5``, which
they add to the release's own used list, so that nothing else fails.
``tests/cases/spares_bad_used_floating.tcl`` gives each buffer one load of
a nearby function net and leaves one input without a net and the other on
a net that nothing drives. ``tests/cases/spares_bad_used_unloaded.tcl``
feeds both buffers from a function net and leaves one output without a net
and the other on an empty net. ``check-spares-bad`` expects both faults of
each in the report. Note that ``spares_bad_used.tcl`` lists two spares that
it does not wire, so their outputs are now reported as unloaded too. A
block without a reference layout (``SPARE_REFERENCE_DEF`` empty) runs the
bad inputs against the checked layout's own DEF.

Release 1.6 and bagan_jc_lr 1.1 are new layouts of the RTL with the
registered configuration crossing. They get the same checks, the floorplan
and scan check and the spare check (``make crossing-checks`` and ``make
lr-crossing-checks``, results in ``build/crossing/checks`` and
``build/long_reach_crossing/checks``), with each release's patched RTL for
the four-state simulation and each layout's own placed database for the
placement gate. Both also run ``check-scan-shift-bad`` on their own
netlist. No spare is used
in either layout, so ``SPARE_USED`` is empty and the spare check is given no
reference layout (``SPARE_REFERENCE_DEF`` empty). Release 1.4's DEF would be
the wrong reference, because both layouts place their spare groups anew.
The bad inputs that bring their own used list therefore compare with the
checked layout's own DEF. A later metal-only change of either release takes
that release's final DEF as its reference.

bagan_jc_lr 1.1 freezes bagan_jc_lr 1.0's die, core and pins instead of
drawing its outline with ``PIN_RESPACE``, so ``check-floorplan-respace-bad``
does not apply to it. ``lr-crossing-floorplan-bad`` runs bagan_jc's planted
faults on its placed DEF instead (see the table under Other checks).

Checks of the ECO and the release
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - target
     - what it checks
     - shown to fail on
   * - ``eco-model``
     - the reference model with ``TERR_INVERT`` (patched copy)
     - planted model mutants (run once, not kept)
   * - ``eco-bench``
     - the ECO's bench, coverage and mutants through sign-off
     - ``eco-bench-bad``: the polarity run with the bits left clear
   * - ``eco-equiv``
     - the fresh synthesis against the patched RTL, by the equivalence tool
       (``eco-equiv-patched`` runs the same on the patched synthesis
       netlist, but found no verdict in 15 minutes)
     - ``eco-equiv-bad``: ``tests/cases/eco_equiv_bad.sed`` puts xi's sign
       register on a constant; the tool finds the difference and names that
       register's data as the suspect (about 15 minutes, so not in CI)
   * - patch verification in ``scripts/eco_cones.py``
     - the patched netlist against the fresh synthesis on two fresh draws
       of 65,536 patterns, at every changed endpoint
     - the same early patch (32 endpoints differed on the first draw)
   * - ``lms-slack``
     - a report, not a check: worst setup at SS and hold at FF into each
       lane's taps, on both layouts with the parasitics of their last
       sign-off
     - stops on a lane without tap registers or paths
   * - ``drc-windows``
     - which of the die's DRC windows the seeded ``drc`` runs checked, on
       sign-off's grid of about 10 um (18 by 9, 162 windows, on bagan_jc;
       18 by 10, 180 windows, on bagan_jc_lr), the die read from the
       first run's DEF
     - a window not checked by any run fails it; bagan_jc's die given for
       run r29's draw on bagan_jc_lr stops it (a clip fits no window)
   * - ``eco-equiv-chain``
     - the ECO's sign-off netlist against the fresh synthesis, register by
       register; with ``eco-equiv`` the proof reaches the patched RTL
     - ``eco-equiv-chain-bad``: xi's sign register on a constant (run r13)
   * - sign-off faults of ``bagan_jc-terr_invert``
     - 15 mutants of the ECO's added RTL lines, each planted in the patched
       copy, must fail the bench's ``terr_invert`` test
     - each fault is itself the bad input; 15 of 15 caught
   * - ``power-equiv``
     - release 1.2's gated netlist against the patched RTL, clock gates read
       as enables
     - ``power-equiv-bad``: the write-data gate held open
   * - ``fast-equiv``
     - release 1.3's gated netlist, synthesized at 1.2 GHz, against the
       patched RTL, clock gates read as enables
     - ``fast-equiv-bad``: the write-data gate held open
   * - ``table-range`` (``fast-table-range`` on release 1.3)
     - every timing arc's input slew and output load against the index range
       of its Liberty tables, at SS, TT and FF, with sign-off's parasitics;
       ``--allow-below`` lists loads and slews under the smallest index
       without failing
     - ``table-range-bad``: 500 fF more on the net of a full adder's output
       (``tests/cases/table_range_bad.awk``), reported above the load range
   * - ``check-spares`` (in ``spare-checks``)
     - release 1.4's spare groups on the routed layout: each group's kinds
       and counts, every function cell within ``SPARE_MAX_DISTANCE``
       (25 um) of a spare of each kind, data inputs on the group's own tie
       cells (at most 12 loads each), outputs open, flip-flops clocked by
       ``clk_core`` alone and off the scan nets, dont_touch, and each used
       spare with its inputs driven and its outputs loaded
     - ``check-spares-bad``: group ``SPARE_g2_1`` removed, input
       ``SPARE_g5_2_NAND2x1_6/B`` left floating, flip-flop
       ``SPARE_g3_1_DFFHQNx1_22`` taken off its clock, a spare inverter's
       output joined to a function net, a spare flip-flop's data on
       ``scan_en``, dont_touch cleared on a spare and a tie net, the XOR2
       spares of column 0 moved 30 um east (a removed group still meets the
       spacing rule, because its neighbours cover it), a used list with
       a moved and an unknown spare, and used spare buffers with a floating
       input or an unloaded output, each planted in the check's own session
       (``tests/cases/spares_bad_*.tcl``) and each reported
   * - ``spare-equiv``
     - release 1.4's routed netlist, spares, fill and scan included, against
       the patched RTL, clock gates read as enables
     - ``spare-equiv-bad``: the write-data gate held open in the routed
       netlist (``tests/cases/spare_equiv_bad.sed``)
   * - ``spare-budget``, ``spare-register-sinks``, ``farrow-trial``
     - reports, not checks: setup slack where a metal-only change would land,
       where the registers of release 1.3's worst path and their sinks sit,
       and the Farrow regions laid out beside release 1.3
     - each stops on a group, register or bus that it does not find
   * - ``align-model``, ``align-bench-test``
     - release 1.5's reference model (the LMS reads the four ``CONTROL``
       fields one cycle after the settings) and the bench's
       ``control_align`` test on release 1.5's patched copy
     - ``align-bench-bad``: the same test on release 1.4's RTL and model
       must end in ``BENCH FAIL`` with updates of the old sign and the
       fields at different latencies
   * - ``align-equiv``
     - release 1.5's routed netlist against its patched RTL in three proofs:
       the RTL against its fresh synthesis, that against the sign-off
       netlist, and that against the routed netlist, spares and scan
       included, the last two with the registers paired by name
     - ``align-equiv-bad``: release 1.4's routed netlist in place of the
       routed one comes out NOT-EQUIVALENT, with the OR4 of the change
       named as the suspect
   * - ``align-timing``
     - a report, not a check: setup at SS and hold at FF of the paths
       through each used spare, with release 1.4's sign-off parasitics and
       the stage's extraction of the rewired nets; it also times a trial
       rewiring in a scratch folder
     - stops on a spare without a timed path
   * - route comparison in the metal-only stage (``scripts/route_diff.py``)
     - the nets whose wires changed, the layers and vias they changed on,
       and the DRC windows the changed wires cross; a net that the change
       does not touch may not change, nor may the supply nets
     - ``align-route-diff-bad``: one M5 wire of ``_09018_``, which the
       change does not touch, moved by one track
       (``tests/cases/route_diff_bad.sed``); the comparison names the net
   * - ``power-lef-compare``
     - release 1.2's abstract against release 1.1's: outline, pins, layers
       and shapes
     - ``power-lef-compare-bad``: ``out_xi_data[0]`` one track up
   * - ``crossing-equiv``, ``lr-crossing-equiv``
     - the routed netlists of release 1.6 and bagan_jc_lr 1.1, spares and
       scan included, each against its patched RTL with the hints of the
       synthesis that its layout started from, clock gates read as enables
       (about 15 s each at 4 threads); the proof stops after 3600 s and the
       run is killed after 4200 s, and either ends in a failure
     - ``crossing-equiv-bad``, ``lr-crossing-equiv-bad``: the data input of
       the core read register's bit 0 (``u_crossing.read_data[0]``) tied
       low, one line of the netlist (``tests/cases/crossing_equiv_bad.sed``);
       the tool must find the difference at ``s_axi_rdata[0]``
   * - ``crossing-lef-compare``
     - release 1.6's abstract against release 1.4's, which is written again
       from release 1.4's final layout into ``build/crossing/reference`` so
       that no earlier hand-off is needed: outline, pins, layers and shapes
     - ``crossing-lef-compare-bad``: ``out_xi_data[0]`` one track up
       (``tests/cases/lef_compare_bad.sed``)
   * - ``lr-crossing-lef-compare``, ``lr-crossing-pin-order``
     - bagan_jc_lr 1.1's abstract against bagan_jc_lr 1.0's, written again
       from its final layout into ``build/long_reach_crossing/reference``:
       outline, pins, layers and shapes, then the pins by edge and order
     - ``lr-crossing-pin-order-bad``: ``clk_adc_x`` and ``clk_adc_y``
       swapped (``tests/cases/pin_order_bad.sed``), reported as a west edge
       out of order
   * - ``released-defs`` (in ``make signoff``)
     - the DEFs of releases 1.0 to 1.5 and bagan_jc_lr 1.0 in the build
       against their released sha256 (``runs/released_defs.sha256``)
     - ``released-defs-bad``: a copy of release 1.0's DEF with one changed
       byte, reported as FAILED
   * - ``clock-pair`` (in ``make signoff``)
     - sign-off's slack on releases 1.6 and bagan_jc_lr 1.1 with ``clk_cfg``'s
       source latency at +40 ps and -40 ps (``constraints/clk_cfg_late.sdc``,
       ``clk_cfg_early.sdc``), read by ``scripts/clock_pair.py``: setup at SS
       and hold at SS and FF in ``func`` must pass, and a missing report or
       item counts as a failure
     - ``clock-pair-bad``: releases 1.5 and bagan_jc_lr 1.0 must miss at one
       edge at least, each run judged (both miss at both edges, run r31)

Scan shift
----------

The netlist is traced from each ``scan_in`` port through scan inputs,
buffers and inverters to its ``scan_out`` port. That gives the length of
each chain and whether it inverts (SDFH has only QN, so every flip-flop
inverts, as does every inverter that repair put on the path). A generated
package carries these figures into ``scripts/scan_shift_tb.sv``.

The testbench holds ``scan_en`` and ``test_mode`` high and every reset
inactive. It clocks one domain at a time at 200 MHz, with the other clocks
stopped, and sends a pseudo-random stream into each chain of that domain.
The cells start unknown, so the first known bit at ``scan_out`` must come
after exactly the chain's length. The next 64 bits must equal the stream,
inverted where the chain inverts. A flip-flop whose scan enable is stuck,
a chain that strays into another domain or a broken link all give wrong
bits there.

The PDK ships cell models for RVT only. The LVT and SLVT cells are
simulated as their RVT twins through generated wrappers. The models run
without timing, so the check proves connectivity and order, not shift
timing, which sign-off times in the shift mode.

Reset
-----

``scripts/reset_x_tb.sv`` holds every reset low for 20 configuration
cycles, releases them together and then checks every output of the block
at each edge of its clock: 200 core cycles with the inputs idle, then 3000
cycles with random lane data, timing errors and AXI traffic. The random
phase opens with an align of all lanes, so data reaches the outputs (the
``nonzero`` column of the table shows how often). The seed is
``RESET_X_SEED`` (1 by default).

Timing checks
-------------

Both timing checks run one session per corner with the SDC of the layout
flow. Clocks are propagated once a tree is built, and stay ideal on a
placed layout, where a clock port still drives every register.

The delay of a Gray bit runs from the launch register's clock pin to the
D pin of the synchronizer's first stage, without clock latency. There are
ten buses: the write pointer of each lane into the core and its read
pointer back into the converter domain.

Clock latency is measured from the clock port to each register clock pin
with the derates of the SDC removed. Skew is the spread over the
flip-flops of a clock. Macro clock pins are listed apart and count towards
insertion delay but not towards skew, because the tree builder balances a
macro against its own internal clock delay.

Cells and placement gate
------------------------

Utilization counts cells, taps and macros over the core, as sign-off
reports it, and leaves out fill and decap cells. Before the scan swap a
plain flip-flop counts at the size of its scan twin, as when the outline
was sized, so every stage reads from the starting 53 % upwards. The band
allows one point for the outline's rounding to rows and sites and eight
for taps, repair and the clock tree.

The placement gate reads the SDC again in its own session. Every object
query of the SDC is watched, so one that matches nothing fails the check
even if the timer stays silent. The placement stage already runs
``check_placement``, and the power-grid stage checks the grid before any
cell is placed. The gate repeats both on the placed layout, where the
cells' own supply pins must be joined too.

Other checks
------------

Some checks of the project sit beside the layout steps that they judge,
and each is shown to fail on a planted input as well:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - checks
     - shown to fail on
   * - ``check-floorplan`` (CI)
     - the placed design and the settings against the floorplan and scan
       targets (utilization, frozen outline and pins, keep-outs, pin
       sides, macro orientation, chains, routing layers); the settings are
       those that make applies to the layout, the variant's over
       ``flow/settings.mk``, written to ``check_floorplan/settings.mk`` in
       its build folder. On ``bagan_jc_lr``, whose outline the floorplan
       stage draws (``PIN_RESPACE``), the settings may freeze no outline
       or pins and must name the pin file and its die; the DEF's outline
       and utilization are judged as on ``bagan_jc``
     - ``check-floorplan-bad``; on ``bagan_jc_lr``
       ``check-floorplan-respace-bad``, a frozen die beside
       ``PIN_RESPACE`` and a ``PIN_RESPACE`` without its pin file
       (``tests/cases/floorplan_respace_bad.settings.mk``)
   * - floorplan stage
     - stops when the netlist needs more than 56 % of the frozen core
     - ``check-floorplan-fit-bad`` (CI), a core 8 % narrower
   * - ``lr-crossing-floorplan-bad``
     - the floorplan check on bagan_jc_lr 1.1's placed DEF, with the
       derivative's spare prefix and delay buffer cell
     - bagan_jc's planted faults (``tests/cases/floorplan_bad.sed`` and
       ``floorplan_bad.settings.mk``); the settings, macros, keep-outs, pins
       and scan must each fail, and no spare flip-flop or delay buffer may
       be reported
   * - ``ci-sync-random`` (CI)
     - bench runs ``align`` and ``reset_adc`` with random synchronizer
       resolution on four seeds (``tb/README.rst``)
     - ``ci-sync-random-bad``
   * - ``check-abstract``, ``compare-views``
     - the hand-off views (``doc/handoff.rst``)
     - ``check-abstract-bad``, ``compare-views-bad``

Results
-------

On the final layout of run r09 all six checks pass.

.. list-table::
   :header-rows: 1

   * - check
     - figure at SS
     - figure at FF
   * - scan shift
     - 8 chains (4 x 1560 to 1562, 255, 154, 154, 78 flip-flops), no wrong bit
     -
   * - reset
     - no unknown output, idle and random
     -
   * - Gray buses, worst spread and bit
     - 26.1 ps, 132.2 ps
     - 11.3 ps, 60.1 ps
   * - ``clk_core`` skew and insertion
     - 41.2 ps, 209.8 ps
     - 29.0 ps, 130.9 ps
   * - SLVT share, utilization
     - 15.2 %, 57.4 %
     -

Equivalence
-----------

Sign-off's ``equiv`` proves every compare point from the synthesis netlist
to the final netlist, in release 1.0 and in the ECO (6 of 6 items). Its
``rtl`` check compares the final netlist with the RTL and leaves the
products of the Farrow stages to 64 random runs of 20,000 cycles, so it is
not a full proof:

=========== =============================== ===
release     compare points on random runs   run
=========== =============================== ===
1.0         829 of 22,020                   r09
1.1 (ECO)   827 of 22,044                   r11
=========== =============================== ===

The proof from RTL to netlist is the equivalence tool's. Synthesis proves
its own netlist, ``ci-equiv`` proves release 1.0's placed netlist against
the RTL, and ``eco-equiv`` proves the ECO's fresh synthesis against the
patched RTL.

For the ECO, sign-off's ``files.synth`` is release 1.0's synthesis netlist
with the same patch as the layout, not the fresh synthesis. The fresh
synthesis rebuilds two multipliers that the change does not touch, and
``equiv`` left 25 of their points undecided against the layout (18 with
``patience = 8``, run r11). The direct proof of the patched netlist against
the patched RTL, ``eco-equiv-patched``, found no verdict in 15 minutes (run
r12), and a later try with the fresh synthesis's stages left 491 points
undecided after an hour. It is proved in two steps instead (run r13):
``eco-equiv`` proves the fresh synthesis against the patched RTL, and
``eco-equiv-chain`` proves the patched netlist against the same fresh
synthesis, register by register, in 15 s at 4 threads.
``eco-equiv-chain-bad`` must fail, with xi's sign register tied to a
constant.

Release 1.2's netlist is a new synthesis with clock gates, and
``power-equiv`` proves it against the patched RTL with the hints of that
synthesis, reading each gate as the enable of its flip-flops (13 s, run
r16). It runs in ``make signoff``, because CI is already near its
20-minute aim.

SDC read-back
-------------

``make sdc-readback`` and ``make eco-sdc-readback`` read each written SDC
back on the final netlist and SPEF in the timer and compare the worst setup
and hold of every path group with sign-off's. The tolerance is 4 ps plus
3 % of the path's arrival with the hand-off SPEF, and 4 ps with sign-off's
own SPEF. On both layouts all 72 figures of both modes at SS, TT and FF
pass, and ``sdc-readback-bad`` fails on a planted wrong period and a
dropped false path (run r12).

On release 1.2 (``make power-sdc-readback``) 71 of the 72 figures pass.
``clk_adc_y`` setup at SS reads 140.3 ps against sign-off's 147.7 ps, 3.4 ps
beyond the tolerance with sign-off's own SPEF, on a path with 148 ps of
slack whose last full adder drives a register-file pin at a slew where the
two timers differ by 7.3 ps (run r16). The item is open. The read-back
times each gate input alone, as sign-off does (``tools/pnr_readback.tcl``),
since the router's default timed full adders in the CORDIC up to 10 ps
slower with ``scan_en`` held at 0.

The tolerance grows with the path because a fixed 12 ps failed on the ECO
layout's read-back path of 1.67 ns, which moved by 50.3 ps with the
hand-off SPEF. That is an extraction difference, since the same path moved
by 0.5 ps with sign-off's SPEF. The hand-off notes (``doc/handoff.rst``)
give release 1.0's figures and the sources of the difference.

Release 1.6 and bagan_jc_lr 1.1 write their hand-off views beside each
layout, in ``build/crossing/views/handoff`` and
``build/long_reach_crossing/views/handoff``, as release 1.5 does (``make
crossing-handoff-checks``, ``make lr-crossing-handoff-checks``).
``crossing-sdc-readback`` and ``crossing-table-range``, and the same targets
with ``lr-crossing-``, read the parasitics of each release's own sign-off run
in ``build/crossing/signoff_full`` and ``build/long_reach_crossing/signoff_full``.
On release 1.6 all 72 figures pass. On bagan_jc_lr 1.1, 71 of the 72 pass.
``clk_cfg`` setup at SS in the shift mode reads 3476.8 ps in sign-off and
3482.2 ps in the control session, 1.4 ps beyond the control tolerance. The
path is the same on every side, from ``s_axi_arvalid`` to
``u_regs.rdata_q[21]``, with 1.63 ns of arrival, and the hand-off side stays
within its tolerance (3475.1 ps). The item is open.

Jitter figures
--------------

The README gives two figures for the jitter that the block removes.

The reference model's figure (``python3 -m model.run --scenario nominal``)
is the rms timing offset of each lane's samples against the ideal signal,
before and after correction, over 60,000 cycles with the tone at 1.125 GHz
and 100 LSB. It is 19.4 to 20.5 dB per lane.

The bench figure ``bench_jitter_removed_db`` comes from the bench's ``lms``
run. It is the power of the sample error against the unjittered samples
(8-bit quantization included), all lanes, over the first 512 cycles with
zero taps against the 2,048 cycles before bypass, in about 12,000 cycles of
the bench's jittered stream. It is 9.15 dB in runs r09 and r10.
