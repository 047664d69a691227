r25: release 1.5's sign-off, checks, equivalence and DRC windows
================================================================

The layout of run r24 (``build/align/final``, which commit 8020d61 builds)
went through a whole sign-off with ``signoff/bagan_jc-align.toml``. The
first run failed only ``record``, since ``runs/signoff.csv`` had no row for
the new configuration; the second, with ``--record``, passed and wrote the
row:

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 832 of 22053 compare points rest on 20000 random cycles
   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed        (the three survivors of every release)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bagan_jc-align: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check keeps ports, pins, pin order, outline, base layers and
clock tree against release 1.4's DEF, and the layers V4 to V9, M5 to M9 and
Pad with no change; it counts 0 cells added, removed, resized or moved and
10 nets rerouted. Before M1 left the kept list, one run failed there on the
new vias' landings (run r24).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r22)
     - release 1.5
   * - setup at SS, worst (sign-off)
     - +9.9 ps, ``tone_inc_q[12]`` into the unwrap
     - +9.9 ps, the same path
   * - hold at FF, worst (sign-off)
     - +11.0 ps, ``rx_yq_data[31]``
     - +11.0 ps, the same path
   * - hold at FF by kind (``make align-hold-report``): register to
       register, input ports
     - 
     - 11.8 ps, 10.5 ps
   * - new paths, setup at SS and hold at FF (``make align-timing`` with
       this run's parasitics)
     - 
     - +163.6 ps (``lms_bypass``), +13.0 ps (``control_q[2]`` into it)
   * - ``clk_cfg`` to ``clk_core`` hold at FF (router's timing)
     - 25.2 ps
     - 13.7 ps, the new path above
   * - power at TT, static drop (estimates)
     - 59.60 mW, 2.31 %
     - 59.60 mW, 2.31 %
   * - bench latencies of the four fields (``FIGURE control_align_*``)
     - 
     - 0, 0, 0, 0 cycles

The loss of hold on the clock pair is the change's own path: ``control_q``
reaches the spare flip-flops through a few microns of wire and no gate.

Own checks, equivalence and hand-off
------------------------------------

``make align-checks``: the six own checks pass with release 1.5's patched
RTL, the four-state and cell bad inputs fail on this build, the spare check
passes with the three used spares from the stage's list (797 left: DFFHQNx1
62 of 64, DFFASRHQNx1 31 of 32, every other kind whole), its eight bad
inputs fail, and the scan-shift and floorplan checks name the three used
flip-flops as function flip-flops outside the scan chains.

``make align-equiv``: the three proofs are EQUIVALENT (the patched RTL
against its fresh synthesis, that against the sign-off netlist and that
against the routed netlist, spares and scan included, 154,513 fill and tap
instances dropped), each in under a minute. ``align-equiv-bad`` gives
NOT-EQUIVALENT for release 1.4's routed netlist, 387 tap data points
differing and the OR4 ``_47668_`` the first suspect. The direct proof of
the routed netlist against the RTL, guided by release 1.3's synthesis
stages, gave no verdict in 37 minutes and was stopped, and the bad input in
free register pairing ended INCONCLUSIVE, as the difference only shows once
the tone tracker has locked.

``make align-bench-test`` passes and ``align-bench-bad`` fails as it must on
release 1.4's RTL and model:

.. code-block:: text

   one CONTROL write acts on the LMS in different cycles: TERR_INVERT 0, LMS_EN -1, LMS_FREEZE -1, BYPASS -1
   LMS_EN set with xi's bit: xi took an update with the old sign -1 cycles from BVALID

``make align-handoff-checks``: the abstract check (42 of 42 straps) and the
view comparison (100 figures) pass, and the LEF equals release 1.4's in
outline and all 496 signal pins. ``make align-sdc-readback`` passes 72 of
72 figures, and ``make align-table-range`` finds no arc above its tables at
SS, TT or FF (36,721 below at SS, listed only).

DRC windows
-----------

The stage's route comparison lists the windows of sign-off's 18 by 9 grid
that the changed wires cross: 9,3 9,4 10,3 and 10,4. Seeded ``drc`` runs on
release 1.5 (``make drc-windows DRC_CONFIG=bagan_jc-align``, seeds 1 to 40,
3 cores each, never beside a whole sign-off) drew each of them, and no run
found a marker beyond the rules that stock blocks break:

.. list-table::
   :header-rows: 1

   * - window
     - seeds that drew it
   * - 9,3
     - 1, 5, 6, 8, 9, 11, 12, 14, 15 and 33 (10 runs)
   * - 9,4
     - 1, 4, 10, 12, 16, 21, 26, 27 and 37 (9 runs)
   * - 10,3
     - 3, 7, 12, 14, 17 and 9 more (14 runs)
   * - 10,4
     - 1, 4, 7, 8, 11 and 17 more (22 runs)

The 40 seeds and sign-off's own draw (run r25's whole sign-off) checked
150 of the 162 windows.
Window 17,8 (2,015 cells, north-east corner) was drawn by none of them, as
on release 1.4, so the 40 seeds stand for it; the change's wires lie some
more than 50 um from it. The windows left unchecked are 0,1 3,2 4,2 5,2 6,2 3,6 5,6 5,7 6,7 0,8 5,8 and 17,8.
