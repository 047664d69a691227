r28: bagan_jc_lr, first layouts and bench
=========================================

The derivative's sources are release 1.5's patched sources with the patches
of ``derivative/long_reach`` (``make lr-src``), synthesized at release 1.3's
periods with its clock gates and laid out with release 1.4's settings on an
outline of their own (``make lr-layout``, 8 threads). Three layouts were
made before the one that was signed off (r29).

First layout: the wrong macro view
----------------------------------

The first layout passed through every stage with +4.4 ps of hold at FF in
the router's timing, but sign-off found 306 hold misses at FF (worst
-29.6 ps, into the delay buffers' ``wdata_in`` and ``ren_in``) and a setup
miss of 61.5 ps from ``rdata_out`` into the Farrow stage. The router had
read ``fakeregfile_64x64.lib`` for the 128x64 cells, which therefore had no
timing view in the flow at all:

.. code-block:: text

   read /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

The base settings take ``MACRO_LIB_FILES`` from the environment first, and
the parent make exports ``bagan_jc``'s list. The derivative's settings now
set the list in full. That run was stopped.

Bench: the half select
----------------------

The bench's mid-traffic ``DELAY`` test found one wrong word, shown valid,
on every lane at each odd step (255 to 4, 4 to 255, 100 to 101 and 101 to
100), while even steps were exact:

.. code-block:: text

   ERROR: DELAY from 255 to 4: xi shows 2 breaks in its words (0 after word 157 in cycle 470
          253 after word 157 in cycle 471), expected one of 252

The half select of the packed word and the valid tap took ``DELAY`` one
cycle after the read address. The derivative's RTL patch registers
``DELAY`` once more for both (nine flip-flops a lane), and the test then
passes. ``make lr-delay-change-bad`` puts ``bagan_jc``'s select back and
sees the test fail with 16 errors. ``bagan_jc`` keeps its behaviour, which
``doc/plan.rst`` now states (Delay buffer).

Second layout: sign-off
-----------------------

The layout of the fixed RTL, with the right views, gave this whole
sign-off at 12 threads (17 minutes):

.. code-block:: text

   PASS  bench        19 of 19 items passed, 287 s
   FAIL  slack        35 of 36 items passed, 338 s
           fail setup/func/SS: -0.002994 ns (at least 0), u_regs.tone_inc_q[5]$_DFFE_PP_/QN to
           u_phase.u_unwrap.m[29]$_SDFFE_PP0P_/D; 3 of 15554 endpoints miss, by 0.005758 ns in all
   PASS  ir           2 of 2 items passed, 727 s
   PASS  mutants      2 of 2 items passed, 729 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bagan_jc_lr (not signed off): 27 passed; failed: slack, record

The three misses are configuration-to-core paths from ``tone_inc_q`` into
the unwrap's ``m`` register, timed against 833.33 ps as review finding D1
asks. ``clk_cfg`` reaches ``tone_inc_q`` at 211 ps and ``clk_core``
reaches ``m[29]`` at 181 ps, so 30 ps of skew work against the path. The
unwrap's own paths out of ``m`` keep 60 ps or more. The ECO on the routed
database now takes a setting, ``ECO_CLOCK_DELAY``, whose registers get one
more clock buffer where their paths out keep 40 ps.

The pins of this layout came from the floorplan's own rules, which keep
each bus in front of its macro but order the bits by wire length, so the
order differed from ``bagan_jc``'s on every edge (``scripts/pin_edges.py``).
The floorplan now spreads ``bagan_jc``'s frozen pins over the new outline
(``PIN_RESPACE``): every pin keeps its edge, layer and track offset, and
its place along the edge scales with the edge.

.. list-table::
   :header-rows: 1

   * - figure
     - second layout (this run)
   * - setup at SS, ``func``
     - -3.0 ps
   * - hold at FF
     - +10.8 ps
   * - power at TT
     - 70.78 mW, estimate
   * - static IR drop
     - 2.62 % (18.4 mV), estimate
   * - skew, latency (SS)
     - 26.5 ps, 196.6 ps
   * - placed cells
     - 49,709
   * - die
     - 179.496 x 92.340 um, 16,575 um2

Not run: handoff views and DRC seeds on this layout, which was replaced.
