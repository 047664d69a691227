r29: bagan_jc_lr 1.0, sign-off
===============================

The layout of commit 98d1242 (DEF sha256 bdafdb734301c7a7...) was signed off with
``signoff/bagan_jc_lr.toml`` at 12 threads, with ``--record`` since the
configuration had no rows yet. It ran alone beside the own checks at 2
threads.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 447 s
   PASS  slack        36 of 36 items passed, 616 s
   PASS  drc          3 of 3 items passed, 627 s
           note: the deck ran on 36 of the die's 180 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 629 s
           note: not a full proof: 829 of 23756 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 660 s
   PASS  mutants      2 of 2 items passed, 779 s
           note: survivor 5 (all): jc_delay_buf.sv:64: u_delay_yi.ren_q stuck at 1
           note: survivor 25 (all): jc_lane_rd.sv:121: bit 2 of a constant inverted in 'if (!rst_n) begin'
           note: survivor 90 (control): jc_regressor.sv:28: 'history[j] <= '0' stuck at 0
           note: survivor 101 (control): jc_lane_wr.sv:142: u_lane_wr_ck.judged stuck at 1
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bagan_jc_lr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Attempts on the configuration-to-core paths
-------------------------------------------

The only miss of the second layout (r28) was setup at SS on three paths
from ``tone_inc_q`` (``clk_cfg``) into the unwrap's ``m`` register
(``clk_core``), each against 833.33 ps. The launch clock arrived 30 ps after
the capture clock, and the unwrap's logic between them is already SLVT.
Each attempt below is a setting of the ECO on the routed database; the
flow's figures are its own timing after the ECO rounds.

.. list-table::
   :header-rows: 1

   * - attempt
     - setup at SS, flow
     - setup at SS, sign-off
     - ``clk_core`` skew (own check)
     - kept
   * - none (r28)
     - -9.4 ps
     - -3.0 ps
     - not run
     - no
   * - ``m*`` clocks through one BUFx2 (50 registers)
     - -1.0 ps
     - +3.3 ps, SIGNOFF PASS
     - 94.9 ps, over the 80 ps limit
     - no
   * - ``tone_inc_q`` two levels up, one buffer for all 24
     - -24.0 ps
     - not run
     - not run
     - no
   * - ``tone_inc_q`` two levels up, one buffer per leaf net
     - -14.2 ps
     - not run
     - not run
     - no
   * - ``tone_inc_q`` three levels up
     - -32.9 ps, TNS -23.6 ns
     - not run
     - not run
     - no
   * - ``tone_inc_q`` two levels up and ``m[*]`` through one BUFx4f
     - 0.0 ps
     - +3.4 ps
     - 60.0 ps
     - yes

The tap three levels up loads the net between the balance buffers and the
configuration tree's root, which makes every ``clk_cfg`` sink later. The
one-buffer tap two levels up drove registers spread over the west half, and
its slew ate the gain.

D1: the paths between the two clocks
------------------------------------

The constraints give ``clk_core`` 833.33 ps and ``clk_cfg`` exactly twice
that, and sign-off's SS timing log holds no warning. The worst core-to-
configuration path is in sign-off's SS report; the report of this run lists
no configuration-to-core path among its worst, so that direction is shown
from r28. The worst sign-off paths in both directions at SS, func mode, from
``build/long_reach/signoff_full/timing/func/SS/setup.rpt``:

.. code-block:: text

   core to configuration (r29):
   Startpoint: u_tmf_xq.tap[2][15]$_SDFFE_PP0P_ (clocked by clk_core)
   Endpoint: u_regs.rdata_q[20]$_DFFE_PP_ (clocked by clk_cfg)
                              0.8333    0.8333   clock clk_core (rise edge)
                              1.6667    1.6667   clock clk_cfg (rise edge)
                                        0.0418   slack (MET)

   configuration to core (r28, the same paths before the clock ECO):
   Startpoint: u_regs.tone_inc_q[5]$_DFFE_PP_ (clocked by clk_cfg)
   Endpoint: u_phase.u_unwrap.m[29]$_SDFFE_PP0P_ (clocked by clk_core)
                              0.0000    0.0000   clock clk_cfg (rise edge)
                              0.8333    0.8333   clock clk_core (rise edge)
                                       -0.0030   slack (VIOLATED)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r28 (second layout)
     - r29 (released)
   * - setup at SS, ``func``
     - -3.0 ps
     - +3.4 ps (``u_phase.u_unwrap.theta_t11`` to ``estimate``)
   * - hold at SS, FF
     - not read, +10.8 ps
     - +28.1 ps, +9.9 ps
   * - ``shift`` setup at SS, hold at FF
     - +265.5 ps, +10.8 ps
     - +291.2 ps, +9.9 ps
   * - skew, sign-off's figure
     - 26.5 ps
     - 39.4 ps
   * - ``clk_core`` skew, own check (SS)
     - not run
     - 60.0 ps
   * - power at TT
     - 70.78 mW
     - 71.35 mW, estimate
   * - static IR drop
     - 2.62 %
     - 2.65 % (18.6 mV), estimate
   * - placed cells
     - 49,709
     - 50,070
   * - cell area
     - 7,279 um2
     - 7,360 um2

The own checks, the hand-off views, the pin order and the equivalence ran
on this layout (``make lr-checks``, ``lr-handoff-checks``,
``lr-pin-order``, ``lr-equiv``, each with its bad input):

.. code-block:: text

   checks: 6 passed, 0 failed              (scan shift, four-state reset, Gray, clock tree, cells, place)
   clk_core   SS  6926 flops  167.3  227.3  skew 60.0  pass
   SLVT share   12.1 %     at most 35 %           pass
   spare check passed                      (and its ten bad inputs failed)
   floorplan check passed
   abstract check passed; view comparison passed: 100 figures
   pin order check passed: same pins on the same edges in the same order
   lr-equiv:     Verdict: EQUIVALENT     lr-equiv-bad: Verdict: NOT-EQUIVALENT
   lr-bench-160-bad: release 1.5 failed with 4149 errors, all of the expected kinds
   lr-delay-change-bad: failed as expected

``signoff run --release`` then ran on the same build at 10 threads
(21 minutes) and gave ``SIGNOFF PASS bagan_jc_lr: 29 passed``, with
``record 27 of 27 items passed`` and ``"release": true`` in its report. The
landing checks ran on a clean clone of 98d1242 with an empty HOME:
``ci: 27 passed, 0 failed`` in 1,076 s. Release 1.4 was rebuilt with this
commit's flow scripts in a folder of its own (``make spare-layout``, 8
threads) and its DEF is e262e60d..., the released one.

Not run: DRC seeds beyond sign-off's own draw, the release run from a
clean checkout (``make signoff`` over the seven layouts), and the rebuild
of releases 1.0 to 1.3 and 1.5 with this commit's scripts.
