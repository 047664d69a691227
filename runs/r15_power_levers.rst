r15: power analysis and levers for release 1.2
==============================================

Release 1.2 is release 1.1's function laid out again for lower power, on
the same outline and pins. We read release 1.1's sign-off power cell by
cell, tried each lever in a trial synthesis or at the clock-tree stage, and
routed only the combination that held timing. The layout stages take about a
minute on 8 threads, so each trial below ran from synthesis to the tree or
to the GDS. The power plan with the worked savings is in the Power section
of :doc:`../doc/plan`.

Where the power goes
--------------------

``scripts/power_breakdown.py`` on run r11's instance table (typical corner,
workload activity):

.. code-block:: text

   group (mW, cells)                    r11
   clock tree                  6.62     478
   flip-flops                 13.40    6911
   combinational               9.17   35838
   repair buffers              1.20    3785
   macros                      1.27       9
   total                      31.66   47021

Idle flip-flops on ``clk_cfg`` draw 0.69 uW, so a clock pin costs about
1.38 uW at 1.125 GHz and some 8.8 mW of the flip-flops' 13.4 mW is clock
pin. The 446 BUFx12f leaf buffers take 5.75 mW, 3.0 mW of it internal.

Clock gating
------------

The first trial synthesis with ``ICGx2_ASAP7_75t_L`` named as gate put in
none (``no enable can be taken``). Synthesis keeps an enable on its
multiplexer where a timing exception covers it, and the flow constraints'
false path from the reset ports to every register data pin covers every
enable. With synthesis-only constraints that time the reset ports as inputs
(``constraints/gated_synth.sdc``) it gated 311 bits in 28 gates: the delay
buffers' ``odd_q`` and ``even_q`` (256 bits) and the AXI write data,
addresses and strobes (55 bits). The configuration registers, the lane
readers and the phase path stayed ungated. A trial in a scratch copy of the
RTL whose reset chain had no test bypass gated 695 bits, so the bypass,
which reads the reset port, is what holds them. The tap registers were
gated in neither trial. The RTL is locked, so release 1.2 keeps 311 bits.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - tree (leaf buffers)
     - clk_core skew SS
     - clk_core latest flop SS
     - setup after tree
     - clock group at the tree stage
   * - release 1.0: BUFx12f, BUFx16f, BUFx24
     - 40.3 ps
     - 203.3 ps
     - +2.2 ps
     - 5.76 mW
   * - BUFx4f, BUFx6f, BUFx12f
     - 79.3 ps
     - 247.3 ps
     - +9.9 ps
     - not read
   * - same, macro leaves BUFx12f
     - 35.2 ps
     - 203.2 ps
     - +1.0 ps
     - not read
   * - BUFx4f, BUFx6f, macro leaves BUFx12f (kept)
     - 37.6 ps
     - 221.7 ps
     - +5.0 ps
     - 3.86 mW

Skews are over the flip-flops, by ``check-clock-tree``; the clock group is
from the router's power report at default data activity, which does not
change a clock's figure. In the first tree the register files' clock pins,
which the flow hangs on the nearest leaf after the tree is built, landed on
BUFx4f leaves, and the 17 flip-flops of ``u_delay_yq`` on the same leaf
arrived at 241 ps. ``CTS_MACRO_LEAF_BUF`` now gives such a leaf a BUFx12f.

Sizing on the routed paths
--------------------------

The router's ``repair_timing -recover_power`` changed no cell on the
routed layout, at a setup margin of 20 ps and of 5 ps, and at the tree
stage too. The hold repair that followed it in the first version put in
469 hold buffers to bring 31 ends from 8.1 to 10 ps, so it was taken out.
We wrote ``flow/vt_recovery.tcl``, which swaps cells to a higher threshold
on the routed database where the cell and its drivers keep 10 ps of setup
slack. Its first run compared slacks in ps with a margin in seconds, took
every cell down to 0 ps and left the flow's worst setup at 0.0 ps; the
margin is now read in ps. The kept run swapped 1,867 SLVT cells to RVT,
1,195 SLVT to LVT and 6,667 LVT to RVT, and the flow's worst setup stayed at
+7.5 ps (SLVT share 16.4 to 9.8 %). Flip-flops keep their flavor, because
their clock pins load the tree. Sizing down was not tried: it moves cells on
a routed layout.

Not done
--------

* The gated flip-flops' duty in the workload is taken from the RTL and the
  port activity (``odd_q`` and ``even_q`` load on alternate cycles, AXI
  handshakes at about 0.02), not measured at the gates.
* The long buses from the north-west Farrow stages to the east outputs
  were not changed: the data lanes' combinational power is spread over the
  Farrow and filter cones, and no single bus stood out in the breakdown.
