r27: static drop with the long-reach delay buffers, on release 1.4's grid
=========================================================================

The long-reach derivative ``bagan_jc_lr`` replaces the four delay-buffer
macros ``fakeregfile_64x64`` (4.0 mW each, 8.36 x 28.0 um) by
``fakeregfile_128x64`` (6.5 mW each, 8.36 x 33.6 um). Each pair of delay
buffers is the densest load of the block, so we checked the static drop
before the derivative's outline is fixed. The router's own analysis ran on
release 1.4's routed database (``build/spare/final/bagan_jc.odb``) with the
delay buffers at 4.0 mW (the release as signed off) and at 6.5 mW, the
elastic buffers at 2.5 mW and every other cell at its power in release
1.4's sign-off instance table. Each register file also keeps its view's
leakage and pin switching (about 0.13 mW), as in the release's power
figure, so the 4.0 mW case totals 59.60 mW like run r22.

``make lr-ir-trial`` (``scripts/ir_trial.mk``, ``scripts/ir_trial.tcl``)
feeds each rail at sign-off's 72 source points (``[power]`` of
``signoff/bagan_jc-spare.toml``), each through a 1.6 um square on the M9
strap, with the resistances of ``flow/setup.tcl``. The solver takes each
routing layer's ``set_layer_rc`` figure, which is per length, times the
layer's minimum width as its sheet resistance, so M8 and M9 come out at
0.336 and 0.356 ohm/sq. The whole run takes about 90 s on 3 threads and writes
``build/ir_trial/report.txt``.

Worst nodes
-----------

.. code-block:: text

   case fakeregfile_64x64 at 6.5 mW, fakeregfile_32x46 at 2.5 mW, total 69.60 mW, supply 0.700 V
   VDD worst pin u_eb_xi.u_ram/VDD (fakeregfile_32x46) at 5.20 79.49 um, drop 16.21 mV, 2.316 %
   VDD worst delay buffer u_delay_yi.u_buffer.u_ram/VDD (fakeregfile_64x64) at 49.11 16.08 um, drop 11.58 mV, 1.654 %
   VSS worst pin clkbuf_leaf_251_clk_core/VSS (BUFx12f_ASAP7_75t_L) at 75.65 78.30 um, drop 12.64 mV, 1.806 %
   VSS worst delay buffer u_delay_xi.u_buffer.u_ram/VSS (fakeregfile_64x64) at 49.11 73.63 um, drop 12.27 mV, 1.753 %

.. list-table::
   :header-rows: 1

   * - rail
     - node
     - at (um)
     - 4.0 mW
     - 6.5 mW
   * - VDD
     - worst pin, ``u_eb_xi.u_ram``
     - 5.20 79.49
     - 16.12 mV, 2.30 %
     - 16.21 mV, 2.32 %
   * - VDD
     - worst delay buffer, ``u_delay_yi``
     - 49.11 16.08
     - 7.97 mV, 1.14 %
     - 11.58 mV, 1.65 %
   * - VSS
     - worst pin, ``clkbuf_leaf_251_clk_core``
     - 75.65 78.30
     - 11.52 mV, 1.65 %
     - 12.64 mV, 1.81 %
   * - VSS
     - worst delay buffer, ``u_delay_xi``
     - 49.11 73.63
     - 8.20 mV, 1.17 %
     - 12.27 mV, 1.75 %

The limit is 3 % of 0.7 V (21.0 mV) on each rail, and both rails keep it at
6.5 mW. The worst VDD node stays at the elastic buffer on the west edge,
which lies outside the bump array and has nothing to do with the pairs. On
VSS the worst node is a clock leaf buffer 4 um east of ``u_delay_xq``, and
the delay buffers come within 0.4 mV of it. Note that the router joins all
of a macro's M4 pin stripes in one node at the macro's centre, so a macro's
figure is that of its stripes together, not of its worst stripe. The 4.0 mW
case gives 16.12 mV on VDD where sign-off read 16.2 mV (run r22) with its
own sheet resistances (0.401 ohm/sq on M7 to M9).

Split by level
--------------

The router writes the voltage of instance pins only, so there is no map of
each layer to read. We split the drop instead by its sensitivity to each
level's resistance. For fixed load currents the drop at a pin is
homogeneous of first degree in the resistances, so the shares R dV/dR of
all levels add up to the drop itself. Each share is a central difference
of two more solves, with that level's resistance 10 % higher and 10 %
lower, read at the same pin. The shares add up to 99.2 % to 100.3 % of the
drop. A level's share is also what halving its resistance would about gain,
twice over, so it ranks the levers directly. The table gives the shares in
mV at 4.0 and 6.5 mW (M1 to V3 holds the rails and the stacked vias from M2
to M5, M4 the macros' pin stripes).

.. list-table::
   :header-rows: 1

   * - level
     - VDD worst 4.0
     - VDD worst 6.5
     - VDD delay buffer 4.0
     - VDD delay buffer 6.5
     - VSS worst 4.0
     - VSS worst 6.5
     - VSS delay buffer 4.0
     - VSS delay buffer 6.5
   * - M1 to V3
     - 0.29
     - 0.28
     - 0.00
     - 0.02
     - 6.93
     - 7.00
     - 0.00
     - 0.02
   * - M4
     - 0.77
     - 0.77
     - 0.41
     - 0.59
     - 0.09
     - 0.12
     - 0.32
     - 0.56
   * - V4
     - 0.55
     - 0.55
     - 0.39
     - 0.62
     - 0.46
     - 0.46
     - 0.31
     - 0.51
   * - M5
     - 2.21
     - 2.21
     - 0.97
     - 1.47
     - 0.49
     - 0.58
     - 1.51
     - 2.33
   * - V5
     - 0.27
     - 0.27
     - 0.13
     - 0.21
     - 0.13
     - 0.12
     - 0.15
     - 0.24
   * - M6
     - 3.27
     - 3.24
     - 1.12
     - 1.89
     - 0.17
     - 0.10
     - 1.31
     - 2.20
   * - V6
     - 0.24
     - 0.24
     - 0.14
     - 0.21
     - 0.11
     - 0.14
     - 0.19
     - 0.29
   * - M7
     - 1.51
     - 1.54
     - 1.15
     - 1.59
     - 0.88
     - 1.15
     - 0.98
     - 1.39
   * - V7
     - 0.14
     - 0.14
     - 0.10
     - 0.14
     - 0.05
     - 0.07
     - 0.09
     - 0.13
   * - M8
     - 5.17
     - 5.20
     - 0.90
     - 1.40
     - 0.54
     - 0.71
     - 0.78
     - 1.26
   * - V8
     - 0.35
     - 0.36
     - 0.20
     - 0.28
     - 0.10
     - 0.14
     - 0.15
     - 0.21
   * - M9
     - 1.39
     - 1.43
     - 2.46
     - 3.07
     - 1.58
     - 2.08
     - 2.40
     - 3.17
   * - sum
     - 16.15
     - 16.23
     - 7.98
     - 11.48
     - 11.53
     - 12.67
     - 8.20
     - 12.30

At the delay buffers the extra 2.5 mW spreads over every level from M4 up:
M9 takes a quarter of the drop, M5, M6, M7 and M8 an eighth to a sixth
each, and no via level more than 0.6 mV. The worst VDD pin is held by M8
and M6 along the west edge, and the worst VSS pin by the rails.

Widening near the pairs
-----------------------

To price the levers near the pairs, the run widens straps in the session
only (nothing is saved) at 6.5 mW and solves again. M5 and M7 are widened
within each delay buffer and its halo, M8 and M9 within 10 um around each
pair. Vias stay as laid out.

.. list-table::
   :header-rows: 1

   * - change
     - VDD worst
     - VDD delay buffer
     - VSS worst
     - VSS delay buffer
   * - as laid out
     - 16.21
     - 11.58
     - 12.64
     - 12.27
   * - M7 pairs 0.544 to 1.088 um
     - 16.20
     - 11.02
     - 12.44
     - 11.74
   * - M5 straps 0.12 to 0.216 um
     - 16.21
     - 10.92
     - 12.54
     - 11.20
   * - M8 and M9 straps 1.6 to 3.2 um
     - 16.08
     - 9.78
     - 11.66
     - 10.44
   * - all three
     - 16.07
     - 8.55
     - 11.48
     - 9.08

No change near the pairs moves the worst VDD node, and the limit needs
none. The derivative can keep the grid of ``flow/pdn.tcl``. If the pairs
are to keep some margin on VSS, where they come closest to the worst node,
the M5 straps of the delay buffers' macro grid can go to 0.216 um with
0.504 um spacing at the same 1.44 um pitch, for about 0.7 mV on VDD and
1.1 mV on VSS at the macro pins. Doubling the M7 pairs gains only 0.5 mV
and is not worth the tracks. The wider M8 and M9 straps gain the most
(1.8 mV at the pins, 1.0 mV at the worst VSS node) but leave 0.8 um
between the M9 straps of the two rails, so they should wait for the
derivative's own floorplan grid.

Not run
-------

* The larger footprint of ``fakeregfile_128x64`` was not laid out. The
  trial loads the 28.0 um macros with 6.5 mW, which errs on the safe side
  at the macro pins. At 33.6 um the north pair would end at y = 93.3 um,
  beyond release 1.4's 89.9 um die. The derivative has an outline and bump
  sites of its own (``flow/long_reach/settings.mk``,
  ``signoff/bagan_jc_lr.toml``), so the trial should be repeated on its
  grid once that is laid out.
* The logic power is release 1.4's. The derivative's own netlist and
  activity were not used.
* Sign-off was not run, and no layout stage. The widened straps were
  neither checked for DRC nor for current density, and no dynamic drop was
  computed.
