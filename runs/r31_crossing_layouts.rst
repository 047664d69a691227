r31: releases 1.6 and bagan_jc_lr 1.1, first layouts and sign-off
==================================================================

Release 1.6 of ``bagan_jc`` and release 1.1 of ``bagan_jc_lr`` copy every
setting and command into a ``clk_core`` register before core logic reads
it, and read core-domain registers back through a core read register
(``doc/plan.rst``, Configuration crossing). The RTL patches are those of
commit 2f34fb5. Both were synthesized at the 1.2 GHz periods with release
1.3's script and clock gates and laid out once, with the flow constraints
of ``constraints/crossing_flow.sdc`` (90 ps of setup and 53 ps of hold
uncertainty between ``clk_cfg`` and ``clk_core``, the 40 ps window of the
clock pair and 5 ps more on the constraints' 45 and 8 ps), at 8 threads,
side by side (``make crossing-layout``, ``make lr-crossing-layout``). Each
took about four minutes. Neither needed a second layout or an ECO.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - ``bagan_jc_lr`` 1.1
   * - cells after synthesis, macros aside
     - 41,593
     - 42,185
   * - registers (earlier release's own synthesis)
     - 7,131 (6,914)
     - 7,700 (7,479)
   * - registers of ``u_crossing`` (copies and core read register)
     - 216, none behind a clock gate
     - 220, none behind a clock gate
   * - clock gates
     - 28 for 312 bits
     - 29 for 313 bits
   * - outline kept
     - release 1.4's, 175.338 x 89.910 um
     - ``bagan_jc_lr`` 1.0's, 179.496 x 92.340 um
   * - starting utilization (earlier release)
     - 53.6 % (52.6 %)
     - 53.7 % (53.0 %)

Die, rows, the nine macros and all 496 signal pins of each floorplan equal
those of release 1.4's and ``bagan_jc_lr`` 1.0's routed DEFs.

Layouts
-------

The router's final timing read +1.1 ps of setup at SS, on a ``scan_en``
path that its constraints time from ``clk_cfg`` with the flow's 90 ps
(sign-off holds ``scan_en`` low in ``func``), and +6.2 ps and +11.8 ps of
hold at FF. The layouts hold fewer hold buffers than their predecessors
(2,926 against release 1.4's 3,166, and 4,101 against ``bagan_jc_lr``
1.0's 4,479). Global routing of release 1.6 left 6 gcells over capacity
after its first pass and none after repair, and that of ``bagan_jc_lr`` 1.1
none at all (no congestion report was written). Detailed routing ended with
0 violations on both. DEFs: release 1.6 a372a9e08adff2d7...,
``bagan_jc_lr`` 1.1 7cb7f9eb0ec73b93....

.. image:: ../doc/layout_crossing.png
   :width: 560

.. image:: ../doc/layout_long_reach_crossing.png
   :width: 560

The pictures are drawn by ``make crossing-layout-picture`` and ``make
lr-crossing-layout-picture`` (``flow/picture.py``).

Sign-off
--------

Each layout had one whole sign-off at 8 threads, on the commits before the
bench of the new runs landed (967 s and 1,372 s). Every check passed but
``record``, which has no row for a new configuration until a run with
``--record``:

.. code-block:: text

   SIGNOFF FAIL bagan_jc-crossing (not signed off): 29 passed; failed: record
   SIGNOFF FAIL bagan_jc_lr-crossing (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (r25)
     - release 1.6
     - ``bagan_jc_lr`` 1.0 (r29)
     - ``bagan_jc_lr`` 1.1
   * - setup at SS, worst path
     - +9.9 ps, ``tone_inc_q`` into the unwrap's ``m``
     - +13.4 ps, inside the CORDIC
     - +3.4 ps, ``tone_inc_q`` into ``m``, after a clock ECO
     - +13.2 ps, inside the CORDIC
   * - setup at TT, FF
     - 
     - +192.6 ps, +259.3 ps
     - +178.9 ps, +255.9 ps
     - +183.5 ps, +256.9 ps
   * - hold at SS, FF
     - +11.0 ps at FF
     - +20.5 ps, +7.8 ps (``rx_yi_data[5]``, a port)
     - +28.1 ps, +9.9 ps
     - +27.9 ps, +11.9 ps
   * - ``shift`` setup at SS
     - 
     - +238.4 ps
     - +291.2 ps
     - +276.1 ps
   * - power at TT, estimate
     - 59.60 mW
     - 60.87 mW (clock 5.37 mW)
     - 71.35 mW
     - 72.27 mW (clock 5.69 mW)
   * - static drop, estimate
     - 2.31 %
     - 2.30 % (16.1 mV)
     - 2.65 %
     - 2.63 % (18.4 mV)
   * - placed cells, utilization
     - 
     - 48,652, 58.9 %
     - 50,070
     - 50,934, 59.7 %
   * - cell area
     - 6,933 um2
     - 7,129 um2
     - 7,360 um2
     - 7,511 um2
   * - sign-off skew, insertion
     - 
     - 29.0 ps, 193.8 ps
     - 39.4 ps
     - 25.9 ps, 191.0 ps
   * - coverage, mutants
     - 100 %, 100 %; 28 of 30, 18 of 20
     - 100 %, 100 %; 28 of 30, 18 of 20
     - 99.1 %, 98.7 %; 28 of 30, 18 of 20
     - 99.1 %, 98.7 %; 28 of 30, 18 of 20

Empty cells are figures that r25 and r29 do not state.

Worst paths. In releases 1.3 to 1.5 and in ``bagan_jc_lr`` 1.0 the worst
setup path ran from a configuration register into the unwrap, across the
two clock trees. In both new layouts it lies inside the CORDIC, from one
``clk_core`` register to the next, and the crossing paths keep 55 ps or
more at SS with the constraints' uncertainty. The change gained 3.5 ps of
worst setup on release 1.6 and 9.8 ps on ``bagan_jc_lr`` 1.1 without the
clock ECO, and cost 1.27 mW and 0.92 mW at TT. The worst hold at FF of
release 1.6, +7.8 ps, is on a port
path (``rx_yi_data[5]`` into its lane register), 2.7 ps under release
1.5's port figure. The surviving mutants are the four of ``bagan_jc_lr``
1.0 (r29) in both configurations, survivor 25 included; the bench of r32
deals with it.

Clock pair
----------

``make clock-pair`` and ``make clock-pair-bad`` run sign-off's slack with
``clk_cfg``'s source latency at +40 ps and -40 ps
(``constraints/clk_cfg_late.sdc``, ``constraints/clk_cfg_early.sdc``), and
judge setup at SS and hold at SS and FF in ``func``:

.. list-table::
   :header-rows: 1

   * - layout
     - ``clk_cfg`` 40 ps late
     - ``clk_cfg`` 40 ps early
   * - release 1.5
     - FAIL: setup at SS -30.1 ps, ``tone_inc_q[12]`` into ``m[16]``, 444
       endpoints
     - FAIL: hold at FF -27.0 ps, ``control_q[2]`` into its spare
       flip-flop, 11 endpoints
   * - ``bagan_jc_lr`` 1.0
     - FAIL: setup at SS -33.0 ps (``thr_on_q[11]`` into the unwrap's
       ``theta``, 456 endpoints), hold at FF -7.4 ps (``magnitude`` into
       ``rdata_q[27]``)
     - FAIL: setup at SS -5.5 ps (a tap into ``rdata_q[22]``), hold at FF
       -6.2 ps (``delay_q[4]`` into the delay buffer)
   * - release 1.6
     - PASS: setup at SS +13.4 ps, hold +20.5 ps (SS), +7.8 ps (FF)
     - PASS, the same figures
   * - ``bagan_jc_lr`` 1.1
     - PASS: setup at SS +13.2 ps, hold +27.9 ps (SS), +11.9 ps (FF)
     - PASS, the same figures

In the new layouts no path between the pair is the worst at either edge, so
the figures do not move. The room that is left, from the slack between the
two clocks in the router's timing of the final layout with the constraints'
uncertainty (``make crossing-integration-figures``):

.. list-table::
   :header-rows: 1

   * - class of path, corner
     - release 1.6
     - ``bagan_jc_lr`` 1.1
   * - ``clk_cfg`` into ``clk_core``, setup at SS (late ``clk_cfg``)
     - 55.4 ps, ``read_address_q`` into the core read register
     - 55.6 ps, the same class
   * - ``clk_core`` into ``clk_cfg``, hold at SS (late ``clk_cfg``)
     - 158.0 ps
     - 182.3 ps
   * - ``clk_cfg`` into ``clk_core``, hold at FF (early ``clk_cfg``)
     - 68.2 ps, ``terr_invert_q`` into its copy
     - 72.1 ps, ``loop_q`` into the ``STEP`` copy
   * - ``clk_core`` into ``clk_cfg``, setup at SS (early ``clk_cfg``)
     - 415.3 ps
     - 365.4 ps

So ``clk_cfg`` may arrive about 55 ps later and about 68 ps (72 ps) earlier
than ``clk_core`` at the pins of the two layouts, in that timing.

Maps
----

Static drop from sign-off's ``ir`` folder and the gcells over capacity of
the first global route, by ``scripts/run_maps.py`` (10 um tiles, north at
the top; a dot is a tile with no node, under a macro's keep-out):

.. code-block:: text

   VDD: worst static drop in each tile, mV (197218 nodes, worst 16.1 mV)
   tile 10 um, 18 columns x 9 rows, row 0 at the south edge
     8     . 12.6  8.6  6.2  5.2    .    .  5.2  3.7  4.1  3.9  3.3  3.0  2.4  2.6  2.7  1.7  1.3
     7  16.1 10.3  8.0  5.4  6.7    .  5.7  4.3  3.8  2.9  3.2  3.2  2.7  2.7  2.3  2.1  2.1  2.0
     6  10.2 10.3  8.4    .    .    .    .  3.9  3.3  2.7  2.8  2.7  2.6  2.7  2.5  2.7  2.6  2.9
     5  10.1  9.8  7.8  5.5  3.3  3.2  3.2  2.9  2.5  2.3  2.1  2.2  2.4  2.2  2.7  2.3  2.4  2.0
     4  14.1 10.1  7.1  4.1  3.0  2.7  2.8  2.8  2.9  2.6  2.6  2.3  2.7  2.2  2.2  1.9  2.2  2.3
     3  10.1  9.5  6.7  6.6  2.5  4.1  2.7  2.1  2.4  2.9  2.6  2.4  2.3  2.2  2.2  2.2  1.9  2.0
     2  11.0 10.5  7.5    .    .    .    .  6.4  3.3  3.5  3.3  2.5  2.4  2.5  2.5  1.9  2.1  2.8
     1  14.6 11.3  9.8  7.3  7.3    .  6.2  6.6  5.3  4.9  5.1  3.8  4.1  4.0  3.4  2.9  2.3  2.2
     0     . 11.3  9.6  7.9  7.4    .    .  6.6  5.8  5.5  4.7  4.2  3.9  3.8  3.4  2.8  2.5  2.1
           0    1    2    3    4    5    6    7    8    9   10   11   12   13   14   15   16   17

   VSS: worst static drop in each tile, mV (197218 nodes, worst 11.6 mV)
   tile 10 um, 18 columns x 9 rows, row 0 at the south edge
     8     . 10.7  6.8  7.8  6.6    .    .  8.1  5.6  5.1  5.0  4.4  4.2  3.5  3.7  4.1  4.1  3.9
     7  11.6  8.2  7.7  6.9  7.2    .  6.4  6.0  5.2  4.2  4.4  4.6  4.2  3.6  3.9  4.1  4.3  4.6
     6   2.5  3.2  6.3    .    .    .    .  5.3  4.8  3.3  3.2  3.2  2.8  2.8  3.3  4.2  4.6  5.1
     5   2.5  5.1  3.6  5.3  3.5  3.1  2.9  3.4  3.1  2.3  2.3  2.6  2.7  2.5  2.9  3.7  4.5  4.4
     4   8.8  7.0  4.1  3.8  3.8  3.1  3.3  3.4  3.4  3.0  3.0  3.3  3.3  2.8  3.1  3.9  4.4  4.8
     3   3.7  4.2  3.9  8.2  3.9  5.9  3.4  3.3  3.6  3.4  3.3  3.4  3.5  2.8  3.6  4.1  4.6  4.4
     2   4.2  4.2  6.0    .    .    .    .  7.6  3.8  3.2  3.4  3.0  2.8  2.9  3.0  3.9  4.3  5.1
     1     .  6.2  4.8  4.6  6.2    .  5.6  5.5  4.2  3.5  3.6  3.0  3.0  2.9  3.1  3.7  3.6  3.9
     0  10.2  5.9  4.0  4.3  4.6    .    .  5.3  4.6  3.6  3.3  3.1  3.0  2.9  2.7  3.2  3.3  3.2
           0    1    2    3    4    5    6    7    8    9   10   11   12   13   14   15   16   17

   gcells over capacity in each tile (6 in all)
   tile 10 um, 18 columns x 9 rows, row 0 at the south edge
     8   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     7   .  .  .  .  2  .  .  .  .  .  .  .  .  .  .  .  .  .
     6   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     5   .  .  .  .  .  .  .  .  .  1  .  .  .  .  .  .  .  .
     4   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     3   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     2   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
     1   .  .  .  .  .  2  .  .  .  .  .  .  .  .  .  .  .  .
     0   .  .  .  .  .  1  .  .  .  .  .  .  .  .  .  .  .  .
         0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17

``bagan_jc_lr`` 1.1 (the router wrote no congestion report, as no gcell was
over capacity):

.. code-block:: text

   VDD: worst static drop in each tile, mV (195620 nodes, worst 18.4 mV)
   tile 10 um, 18 columns x 10 rows, row 0 at the south edge
     9     .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .
     8  16.6 12.1  9.1  6.8  6.8    .    .  5.2  4.8  3.5  3.4  3.0  3.2  3.8  3.1  3.2  2.9  2.7
     7   9.5 10.5  8.0  5.0  5.3  7.7  6.5  4.4  4.1  3.2  2.8  3.1  2.4  2.7  2.6  2.5  2.8  2.8
     6  10.3 10.1  8.2    .    .    .    .  3.8  3.3  3.6  2.5  2.2  2.4  2.3  2.4  2.4  2.5  2.8
     5   9.8 10.8  8.0  4.5  4.4  5.0  4.8  3.3  3.4  2.9  2.5  2.4  2.6  2.7  2.3  2.3  2.6  2.4
     4  17.0 12.6  8.2  4.6  3.8  5.3  4.1  3.8  3.1  3.7  3.0  2.5  3.0  2.9  2.4  2.0  2.6  2.6
     3  12.8 12.5  8.3  3.6  3.7  5.1  5.2  6.7  6.2  5.0  4.3  2.9  3.2  3.7  3.0  3.4  3.0  3.1
     2  14.7 14.7 10.6    .    .    .    .  9.1  8.5  6.9  6.2  4.9  5.0  5.2  4.6  4.3  4.3  4.2
     1  18.4 15.5 13.4 13.3 13.1 13.2 12.9 10.1  9.7  8.2  7.2  6.4  5.7  5.4  5.6  5.4  6.0  5.7
     0     . 15.4 13.8 13.2 13.7    .    . 11.1 10.7  9.0  7.4  6.8  5.9  5.3  5.8  5.8  6.0  6.1
           0    1    2    3    4    5    6    7    8    9   10   11   12   13   14   15   16   17

   VSS: worst static drop in each tile, mV (195620 nodes, worst 11.4 mV)
   tile 10 um, 18 columns x 10 rows, row 0 at the south edge
     9     .  7.5  6.6  6.1  6.0    .    .  4.6  4.4  3.8  3.5  3.2  3.4  3.2  2.9  3.1  3.2  3.1
     8  11.4  9.9  7.5  8.1  7.9    .    .  6.7  6.4  4.8  4.4  4.3  4.4  4.4  4.2  4.4  4.3  4.2
     7   3.3  8.4  7.3  7.0  7.7  7.7  7.0  6.0  5.6  4.6  4.4  4.5  4.0  3.6  4.0  4.2  4.4  4.4
     6   3.1  3.9  6.4    .    .    .    .  4.8  4.3  3.5  3.1  2.8  2.7  2.5  2.7  3.1  3.3  3.3
     5   2.6  5.2  3.4  4.2  3.6  4.0  3.5  3.6  3.8  2.6  2.3  2.7  2.5  2.4  2.3  2.7  2.8  2.7
     4   8.5  7.3  4.9  4.2  4.0  4.6  3.5  3.4  3.4  3.3  3.0  3.0  3.2  3.1  2.5  2.7  3.2  3.3
     3   3.6  4.5  4.1  4.0  3.9  3.6  3.9  4.7  4.2  3.2  3.0  2.7  2.5  2.7  2.8  3.2  3.1  2.9
     2   5.2  5.3  6.9    .    .    .    .  4.3  3.8  3.2  2.8  2.8  2.8  3.1  2.7  3.3  3.1  2.9
     1     .  5.0  3.3  4.6  4.7  5.9  5.4  3.8  3.7  3.1  2.9  2.4  2.3  2.2  2.4  2.5  3.1  3.2
     0   9.2  5.1  3.0  3.8  4.9    .    .  4.3  4.3  3.2  2.4  2.8  2.2  1.5  2.4  2.6  2.9  3.0
           0    1    2    3    4    5    6    7    8    9   10   11   12   13   14   15   16   17

The drop is largest at the west edge over the elastic buffers, as in every
earlier layout, and the congestion is a few gcells beside the delay
buffers' column.

Not run or open here
--------------------

The new bench runs, the ``--record`` runs and the DRC seeds are in r32.
The SDC read-back of ``bagan_jc_lr`` 1.1 misses 1 of 72 figures
(``doc/checks.rst``).
