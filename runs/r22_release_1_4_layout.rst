r22: release 1.4, sign-off of the layout with spares
====================================================

The layout of commit 864d5a3 (run r21) was signed off with
``signoff/bagan_jc-spare.toml``: release 1.3's synthesis netlist as
``files.synth``, release 1.3's five period goals, and ``[frozen]`` on
release 1.3's DEF keeping its ports, pins, pin order and outline. The first
whole run passed every check but ``record``, which had no row yet. The run
with ``--record`` then gave SIGNOFF PASS and wrote the rows of commit
0b61a2d. Both ran alone, at 12 cores, in 13 to 14 minutes, with 8.1 GB in
the largest process.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  frozen       4 of 4 items passed, 210 s
   PASS  slack        36 of 36 items passed, 274 s
   PASS  rtl          7 of 7 items passed, 516 s
   PASS  drc          3 of 3 items passed, 565 s
   PASS  constrained  19 of 19 items passed, 768 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bagan_jc-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``rtl`` notes that 831 of its 22,044 compare points (the Farrow products)
rest on random cycles, as in every release, and ``drc`` ran on sign-off's
own draw of 36 windows.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r19)
     - release 1.4
   * - setup at SS, ``func``
     - +2.9 ps
     - +9.9 ps, ``u_regs.tone_inc_q[12]`` to ``u_phase.u_unwrap.m[16]``
   * - hold at FF
     - +10.4 ps
     - +11.0 ps
   * - hold at FF at the ports (``hold-report``)
     - 9.8 ps
     - 10.5 ps, ``rx_yq_data[31]``
   * - power at TT, estimate
     - 59.55 mW
     - 59.60 mW (clock 4.70 mW, register files 29.78 mW)
   * - static drop on VDD, estimate
     - 2.31 %
     - 2.31 % (16.2 mV)
   * - ``clk_core`` skew and insertion at SS (own check, integration table)
     - 36.3 ps, 222.4 ps
     - 36.8 ps, 208.1 ps, with the 96 spare sinks
   * - ``clk_cfg`` insertion at SS
     - 200.2 ps
     - 176.0 ps
   * - SLVT share
     - 11.8 %
     - 11.5 % of all cells, 11.7 % of the function's
   * - cells: function, spares, ties
     - 47,643, 0, 0
     - 47,207, 800, 160
   * - cell area (sign-off)
     - 6,862.7 um2
     - 6,933.1 um2
   * - wire length
     - 239,565 um
     - 239,502 um

The spare cells cost no margin: setup, hold and port hold are all at least
release 1.3's. Power rose by 0.05 mW, with the 96 spare clock pins and the
spares' leakage in it.

Release 1.3's worst path
------------------------

Release 1.3's worst setup path runs from the configuration register
``u_regs.tone_inc_q`` (``clk_cfg``) into the unwrap of the clock-lane path
(``clk_core``). It is the worst path of release 1.4 too.
``make spare-register-sinks`` gives the place of each of its 24 bits and
the endpoint of its worst path, in the router's timing with sign-off's SS
parasitics:

.. code-block:: text

   register                         at (um)      slack  endpoint                                at (um)
   u_regs.tone_inc_q[12]$_DFFE_PP_  84.2 48.2      9.8  u_phase.u_unwrap.m[16]$_SDFFE_PP0P_/D   88.0 62.5
   u_regs.tone_inc_q[3]$_DFFE_PP_   87.0 48.5     11.6  u_phase.u_unwrap.m[16]$_SDFFE_PP0P_/D   88.0 62.5
   u_regs.tone_inc_q[2]$_DFFE_PP_   88.0 47.1     12.2  u_phase.u_unwrap.m[16]$_SDFFE_PP0P_/D   88.0 62.5
   u_regs.tone_inc_q[23]$_DFFE_PP_  78.4 46.3     63.3  u_phase.u_unwrap.m[28]$_SDFFE_PP0P_/D   82.8 64.7

The 24 bits sit at the middle of the core (x 76.6 to 89.2 um, y 45.5 to
51.4 um) and their sinks 12 to 18 um north of them (the unwrap's ``m``
register, x 82.8 to 88.0 um, y 62.5 to 65.5 um). The router reads 9.8 ps
where sign-off gives 9.9 ps. The path is a cycle of ``clk_core`` long,
since ``clk_cfg`` is divided from it. The 7 ps gained came with the new
placement and tree (the longest insertion is 24 ps shorter on ``clk_cfg``
and 14 ps on ``clk_core``), and we did not split them further.

Own checks, equivalence and hand-off
------------------------------------

``make spare-checks``: the six own checks pass (scan shift on all eight
chains, with ``spare flip-flops excused: 96, outside the scan chains by
design``), the spare check passes, its three bad inputs fail as they
should, and the floorplan and scan check passes with 64 plain spare
flip-flops excused. The spare check's spacing, worst over every function
cell, is 20.8 um (XOR2) to 23.1 um (OAI21) against the 25 um rule.

``make spare-equiv`` proves the routed netlist, spares, fill and taps
included, equal to the patched RTL (EQUIVALENT in 13 s, 154,513 fill and
tap instances dropped). ``spare-equiv-bad`` gives NOT-EQUIVALENT on the
write-data gate held open.

``make spare-handoff-checks``: the abstract check passes (498 pins at SS,
TT and FF, 42 of 42 straps), the view comparison passes on 100 figures
within 1 ps, and ``spare-lef-compare`` finds the LEF equal to release
1.3's in outline and all 496 signal pins. ``make spare-sdc-readback``
passes 72 of 72 figures. ``make spare-table-range`` finds no arc above its
tables at SS, TT or FF (36,723 below at SS, listed only).

``make spare-budget`` gives the slack where a metal-only change would land.
Its table is in the specification's Spare cells section.

DRC windows
-----------

Sign-off's own ``drc`` draws 36 of the die's 162 windows. We ran seeds 1
to 36 on this layout with ``make drc-windows DRC_CONFIG=bagan_jc-spare``,
four or five streams of 3 threads, never beside a whole sign-off: seeds 1
to 16 before and during the layout and check steps of run r23, stopped
when its first sign-off began (seeds 17 to 20 were cut off then and run
again), and seeds 17 to 36 after its release runs. Each passed with no
violation beyond the stock rules, in 7.5 to 8.5 minutes. With sign-off's
own draw they checked 149 of the 162 windows:

.. code-block:: text

   windows checked 149 of 162
   not checked: 0,0 0,1 3,2 4,2 5,2 6,2 3,6 5,6 5,7 6,7 0,8 5,8 17,8

All but one of the 13 hold no row cells: they lie over the register files
or in the row-less channels beside them. Window 17,8, the north-east
corner with 2,015 cells, was
drawn by no run. Window 4,5, which no seed drew on release 1.2, was drawn
on this layout. Seeds 37 to 40 were not run, for lack of time in the
session, so the rule of drawing every window with row cells or running 40
seeds is not met. The item stays open.

Not run
-------

* Seeds 37 to 40, and window 17,8.
* No metal-only change was made on this layout, so the procedure of
  ``doc/integration.rst`` is untried.
* The spare check's tests for open outputs, scan nets, dont_touch and the
  spacing rule have no committed bad input, and were seen to fail only on
  faults planted by hand.
