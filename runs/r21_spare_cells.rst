r21: spare cells and Farrow regions for release 1.4
===================================================

Release 1.4 lays out release 1.3's synthesized netlist
(``build/fast/synth/bagan_jc.v``, 833.33 ps and 1,666.66 ps) again, with
the spare groups of the specification's Spare cells section. The variant's
settings are ``flow/spare/settings.mk``, and the groups are inserted by
``flow/spare_cells.tcl`` in the placement stage, right after timing-driven
global placement. This record covers the two layouts of the variant and the
trial of placement regions for the Farrow stages. The final layout's
sign-off is run r22.

First layout: spare clock pins left open
----------------------------------------

The first layout put the 32 groups in place (two grid points moved off a
macro's halo), with +9.8 ps of setup slack after placement against release
1.3's +12.9 ps. The second layout below reads +12.1 ps there, so the
difference is within what one placement differs from the next. It tied only the inputs of signal type, and the flip-flops' clock
pins are of clock type in the cells' LEF, so the 96 spare clock pins stayed
open. Our spare check found them at once:

.. code-block:: text

   group 0 pass | spacing 0 pass | input 96 FAIL | tie 0 | output 0 | clock 96 FAIL | scan 0 | kept 0
   FAIL input SPARE_g0_0_DFFHQNx1_22/CLK floating
   spare check FAILED: 192 faults

and so did a whole sign-off of that layout (SIGNOFF FAIL, 27 checks passed):

.. code-block:: text

   FAIL  structure    fail undriven: 96 undriven nets and pins not listed under [[allow]] what = "undriven":
                      SPARE_g0_0_DFFASRHQNx1_24.CLK, SPARE_g0_0_DFFHQNx1_22.CLK, ... and 91 more
   FAIL  constrained  fail clock/func: 96 register clock pins have no clock: SPARE_g0_0_DFFASRHQNx1_24/CLK, ...
                      fail registers: 96 registers are clocked in no mode: ...

The plan had been to tie the spare clock pins low and keep the flip-flops
off the tree. Sign-off's ``constrained`` check accepts no register that is
clocked in no mode, and ``[[allow]]`` offers no entry for one, so a tied
clock pin would fail it in the same way. The flip-flops therefore join the
root net of ``clk_core`` in the spare stage, and the tree builder balances
them with the core's other sinks. They are set dont_touch only once the
tree is built, because the tree builder stops on a dont_touch sink. The
plan and the spare check were changed to match: the check now holds each
spare clock pin to ``clk_core`` alone.

Second layout: the release candidate
------------------------------------

The layout of commit 864d5a3 closed in the flow with one ECO round, and
sign-off passed on it (run r22). Against release 1.3, in the router's own
timing after the ECO stage:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, router
     - -2.2 ps
     - +4.6 ps
   * - hold at FF, router
     - +10.3 ps
     - +10.5 ps
   * - cells, all (spares and ties)
     - 47,643
     - 48,167 (960)
   * - design area
     - 8,360 um2
     - 8,430 um2
   * - SLVT share, all cells
     - 11.8 %
     - 11.5 %

The function's cell count fell by 436 (47,207 against 47,643), because the
ECO stage of this layout had less to repair: its routed start was +4.6 ps
where release 1.3's was -2.0 ps. The spares themselves cost no margin that
we can see. The placement moved, and the worst path moved with it (run
r22).

Farrow regions
--------------

The floorplan document notes that each lane's Farrow stage sits beside its
delay buffer, far from its ``out_*`` pins. ``FARROW_REGIONS`` gives each
lane an inclusive region from ``FARROW_REGION_WEST`` (a share of the core
width) to the east edge of the core, in the band of the lane's east pins.
It takes the Farrow registers by their instance prefix, and with
``FARROW_REGION_LOGIC`` also the logic in front of their data pins back to
the previous register. Two findings came before any figure:

* The scan swap rebuilds every plain flip-flop, and the rebuilt cells had
  left their group, so the regions reached placement empty. The swap now
  puts each rebuilt register back into its group.
* The placer keeps every other cell out of a region, inclusive or not, so a
  region's area is lost to the rest of the core. The first geometry, from
  0.42 of the width, stopped global placement at 175 % utilization in the
  rest of the core.

``make farrow-trial`` builds the regions from 0.84 of the width, logic
included, to the clock tree on release 1.3's netlist and settings, and
sets them beside release 1.3's own stages (``scripts/farrow_figures.py``,
bus lengths as half-perimeter sums in um over the number of nets, lanes
``xi``, ``xq``, ``yi``, ``yq``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, placed
     - regions, placed
     - release 1.3, tree
     - regions, tree
   * - WNS, TNS (ps)
     - +12.9, 0
     - +9.6, 0
     - +2.6, 0
     - +1.9, 0
   * - worst slack to the ``out_*`` ports (ps)
     - 208, 184, 203, 229
     - 268, 309, 319, 268
     - 142, 152, 166, 217
     - 172, 288, 295, 167
   * - delayed-data bus (um)
     - 1,499, 897, 1,923, 898
     - 6,726, 5,186, 7,684, 5,328
     - 1,504, 899, 1,922, 898
     - 6,722, 5,187, 7,682, 5,322
   * - ``jitter`` bus into the multipliers (um)
     - 537, 103, 70, 172
     - 37, 90, 118, 82
     - 525, 104, 72, 178
     - 40, 98, 119, 84
   * - ``out_*`` bus (um)
     - 6,108, 3,526, 3,594, 1,673
     - 2,452, 1,161, 1,123, 2,498
     - 6,110, 3,521, 3,618, 1,670
     - 2,995, 1,218, 1,184, 3,769
   * - global route: usage, overflow, wire
     -
     -
     - 20.18 %, 0, 326,248 um
     - 21.48 %, 1, 340,213 um

The regions do what they are for: the output buses get two to three times
shorter and the output paths gain 30 to 135 ps. But the 64-bit read data of
each delay buffer and the lane's word multiplexer now run about 100 um east,
so the delayed-data buses grow four to eight times, the wire grows by 4 %,
and one edge overflows. The worst path is not a Farrow path. It is the
``clk_cfg`` to ``clk_core`` path from ``u_regs.tone_inc_q`` into the unwrap,
already the worst in release 1.3, which loses 0.7 ps as the regions'
area raises the utilization of the rest of the core. The output paths
never limited the block: their worst slack stays above 140 ps without the
regions.

Earlier variants of the same trial, run by hand at 6 threads with the
registers put back into their groups by a scratch step after the swap
(what the swap now does itself), gave -1.2 ps (registers only, from 0.90
of the width, 90 overflows) and -10.8 ps (logic included, from 0.80) after
the tree. With logic from 0.84 the worst path of one variant was
``scan_en`` into a Farrow flip-flop: the region also keeps out the buffers
of the ``scan_en`` tree, and a BUFx2 outside drove nine SE pins inside at
155 ps of slew.

The regions are therefore off in every release (``FARROW_REGIONS = 0``),
and release 1.4 keeps release 1.3's Farrow placement. Timing at the tree is
worse with them, so the rule for keeping them is not met. The finding stays
listed in the README and the floorplan document.

Checks that needed a change
---------------------------

* The floorplan and scan check failed on the 64 plain spare flip-flops
  ("is a plain DFFHQNx1"). It now excuses ``SPARE_*`` flip-flops by their
  prefix and prints their count, as the scan-shift check does.
* ``table-range`` stopped on the spares' open outputs, which the timer
  returns as a net without a name. Such a pin now counts as one without a
  net, as the script's own rule for open outputs already said.
* ``spare-equiv-bad`` first planted nothing, because the routed netlist
  writes the clock gate on one line and the planted edit of release 1.2
  matches the synthesis netlist's layout only. It has its own edit now
  (``tests/cases/spare_equiv_bad.sed``), and the tool then finds the
  difference.
* The placement check failed on the first layout's open clock pins. A
  prefix excuse was written and then taken out again, since the final
  layout clocks every spare and the check passes as it was.

What failed or went unchecked
-----------------------------

* One check run was started in ``build/fast`` without release 1.3's netlist
  and rebuilt release 1.3's first four stages from release 1.0's netlist.
  Those stages were built again with ``make fast-layout``, and the final
  DEF came out as before (sha256 37791338...).
* The trial's variants other than the committed one were not repeated with
  the committed scripts, so only their slack figures are given.
* No layout picture was drawn of the trial.
