r16: release 1.2 layout and its sign-off
========================================

Release 1.2 is the patched RTL of release 1.1, synthesized with clock gates
(``make power-synth``) and laid out anew under ``build/power`` with the
settings of ``flow/power/settings.mk`` (``make power-layout``): BUFx4f and
BUFx6f leaf buffers, BUFx12f on the leaves that carry a register file, and
threshold recovery on the routed database down to 10 ps of setup slack
(run r15 says how each was chosen). The whole sign-off of
``signoff/bagan_jc-power.toml`` passed with 29 checks and was recorded
(commit 6706d1a holds the row).

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  power        7 of 7 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS bagan_jc-power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Results against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 (r11)
     - release 1.2 (r16)
   * - power at TT, workload (estimate)
     - 60.16 mW
     - 57.27 mW (goal 58.0)
   * - clock power (tree and gates)
     - 6.62 mW
     - 4.43 mW (goal 5.0)
   * - flip-flops
     - 13.40 mW
     - 13.33 mW
   * - combinational logic and repair buffers
     - 10.37 mW
     - 9.73 mW
   * - leakage
     - 1.27 mW
     - 1.23 mW
   * - static drop (estimate)
     - 2.31 %
     - 2.26 %
   * - worst setup, SS
     - +11.3 ps
     - +14.3 ps
   * - worst hold, FF
     - +7.8 ps
     - +7.9 ps
   * - placed cells
     - 47,012
     - 45,865
   * - cell area
     - 6,924 um2
     - 6,749 um2
   * - wire length
     - 236,795 um
     - 230,839 um
   * - clock gates
     - 0
     - 28 (311 register bits)
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The logic draws 2.89 mW less, 9.1 % of release 1.1's 31.66 mW, against the
plan's 2.6 mW. ``scripts/power_breakdown.py`` on both instance tables:

.. code-block:: text

   group (mW, cells)                    r11               r16
   clock tree                  6.62     478      4.32     493
   clock gates                 0.00       0      0.11      28
   flip-flops                 13.40    6911     13.33    6911
   combinational               9.17   35838      8.49   34521
   repair buffers              1.20    3785      1.24    3912
   macros                      1.27       9      1.28       9
   total                      31.66   47021     28.77   45874

The lighter tree gave 2.3 mW, more than the 1.9 mW read at the tree stage.
Clock gating gave little: the gated flip-flops of the delay buffers fell
from 1.27 to 1.18 mW and those of the registers from 0.20 to 0.16 mW, while
the 28 gates draw 0.11 mW, so the gates about pay for themselves and save
only their share of the tree. The combinational logic fell by 0.68 mW with
the threshold recovery and 1,317 fewer cells.

Checks on the new layout
------------------------

* Own checks (``make power-checks``): scan shift through all eight chains,
  four-state reset, Gray buses, clock tree, cell mix and placement gate
  pass, and so does the floorplan and scan check. The gated flip-flops count
  in the clock-tree check: on the final layout ``clk_core`` has 34.0 ps of
  skew over its 6,267 flip-flops at SS and at most 205.4 ps of insertion
  (release 1.1: 209.8 ps).
  The scan checks first failed, because they traced clocks through buffers
  only; they now step through a clock gate.
* Equivalence: ``make power-equiv`` proves the gated netlist against the
  patched RTL in 13 s at 4 threads, with the gates read as enables;
  ``make power-equiv-bad`` (the write-data gate held open) is found not
  equivalent. Sign-off's ``equiv`` and ``rtl`` pass.
* Hand-off (``make power-handoff-checks``): the abstract check (0
  violations), the view comparison (100 figures) and the LEF comparison with
  release 1.1 (outline 175.338 x 89.91 um, 496 signal pins, all equal) pass;
  ``power-lef-compare-bad`` fails on a pin moved by one track.

What failed and is open
-----------------------

* The SDC read-back (``make power-sdc-readback``) first failed 2 of 72
  figures. With sign-off's own SPEF, the hand-off SDC gave ``clk_core``
  setup at SS of -13.5 ps against sign-off's +14.3 ps, on a path from
  ``u_phase.u_cordic.y_reg[0][11]`` to ``a_reg[1][7]`` through a chain of
  full adders. The router's timer times inputs of a gate that carry one
  signal as switching together, and with ``scan_en`` held at 0 it did so
  for these adders, up to 10 ps more a cell (``_57051_``: 28.9 against
  38.8 ps); the flow's own sessions leave ``scan_en`` free and did not.
  Sign-off's timer has no such model. The read-back now times each input
  alone (``tools/pnr_readback.tcl``), and ``clk_core`` reads +14.2 ps.
* One figure still fails: ``clk_adc_y`` setup at SS reads 140.3 ps against
  sign-off's 147.7 ps, 3.4 ps beyond the 4 ps tolerance with sign-off's own
  SPEF. The path ends in ``u_eb_yi.u_ram/wdata_in[32]``, and its last full
  adder (``_44760_``, FAx1 RVT) drives 6.8 fF at a 97 ps input slew, where
  the two timers give 275.1 and 267.8 ps. The path has 148 ps of slack. The
  item is open; the tolerance was not changed.
* DRC windows of the new layout: the 14 seeds of ``make drc-windows`` run
  after this record (run r17).
