bagan-jc floorplan
==================

The floorplan follows the data flow from west to east: converter lanes and
their elastic buffers at the west edge, the clock-lane path along the middle
rows, the delay buffers a third of the way east, and the filters in the
east half next to the corrected outputs. The plan put the Farrow stages
there too, but the placer keeps each lane's Farrow registers near the delay
buffer that feeds them: those of ``xi`` sit in the north-west corner (mean
position 28, 78 um in run r09), ``xq`` and ``yi`` near the middle of the
north and south edges, and ``yq`` further east on the south edge. The output paths still meet their budgets. The
outline, the macros and the pins are those of the netlist of commit d25258a
(run r07), and are now frozen.

Placement regions can hold each lane's Farrow stage between its delay
buffer and its ``out_*`` pins (``FARROW_REGIONS``, a region from a share of
the core width to the east edge, in the band of the lane's pins). We tried
them on release 1.3's netlist (run r21, ``make farrow-trial``) and left
them off. With the registers and their input logic in regions from 0.84 of
the width, the ``out_*`` buses got two to three times shorter and the
output paths gained up to 135 ps, but the delay buffers' read data then
runs about 100 um east, the delayed-data buses grew four to eight times and
the wire by 4 %, and the worst path (``clk_cfg`` to ``clk_core``, not a
Farrow path) lost 0.7 ps at the clock tree. The placer also keeps every
other cell out of a region, the ``scan_en`` buffers included, so the area
of the regions is lost to the rest of the core. The output paths keep over
140 ps without the regions, so they have nothing to gain that the block
needs.

Outline
-------

The outline was found by sizing the core from the synthesized netlist at
53 % starting utilization, 2:1, counting each flip-flop at the size of the
scan flip-flop that replaces it:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, flip-flops at scan size
     - 6,309.4 um2
   * - nine macros
     - 1,447.0 um2
   * - core at 53 % utilization
     - 14,637 um2
   * - core, 2:1
     - 171.018 x 85.590 um
   * - die, with a 2.16 um margin
     - 175.338 x 89.910 um (15,764.6 um2)

The core height is rounded up to whole rows (0.27 um) and the width to whole
sites (0.054 um). The plan's first estimate was 176 x 88 um.

These figures are now settings (``DIE_AREA`` and ``CORE_AREA`` in
``flow/settings.mk``), and the pins stand at their positions in
``flow/pins.tcl``, which ``scripts/freeze_pins.py`` wrote from the r07
floorplan. The bump sites of the drop analysis follow the core's corner, so
they stay on their straps too. A later netlist, after an ECO or an RTL
change with a reason, is placed in the same outline. The floorplan stage
prints the netlist's starting utilization and stops above 56 %. The
d25258a netlist starts at 53.0 % and ends at 57.3 % once the tree and the
repairs are in (r07). A netlist that starts at 56 % would end near 61 %,
still below the placement density of 65 %, at which legalization begins
to cost timing. Beyond that the outline would have to change, which the
specification's outline limit does not allow. ``make check-floorplan-fit-bad``
shows the stage stopping on a core 8 % narrower (57.9 %).

With both settings left empty, the stage sizes the core from
``CORE_UTILIZATION`` and ``CORE_ASPECT_RATIO`` as above and places the
pins by the rules under Pins below.

Macros
------

All macros are placed MY, so their pins, which the views put on the west
edge on M4, face east towards the logic. Each has a 2 um halo, and the
placer is kept out of the channels between macros by blockages.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - lower-left corner (um)
   * - ``u_eb_xi.u_ram``
     - ``fakeregfile_32x46``
     - 2.16, 70.94
   * - ``u_eb_xq.u_ram``
     - ``fakeregfile_32x46``
     - 22.03, 53.71
   * - ``u_eb_ck.u_ram``
     - ``fakeregfile_32x46``
     - 2.16, 36.53
   * - ``u_eb_yi.u_ram``
     - ``fakeregfile_32x46``
     - 22.03, 19.34
   * - ``u_eb_yq.u_ram``
     - ``fakeregfile_32x46``
     - 2.16, 2.16
   * - ``u_delay_xi.u_buffer.u_ram``
     - ``fakeregfile_64x64``
     - 44.93, 59.71
   * - ``u_delay_xq.u_buffer.u_ram``
     - ``fakeregfile_64x64``
     - 63.50, 59.71
   * - ``u_delay_yi.u_buffer.u_ram``
     - ``fakeregfile_64x64``
     - 44.93, 2.16
   * - ``u_delay_yq.u_buffer.u_ram``
     - ``fakeregfile_64x64``
     - 63.50, 2.16

The five elastic buffers need 84 um of height stacked, which is the whole
core, so ``xi``, ``ck`` and ``yq`` sit flush with the west edge and ``xq``
and ``yi`` 20 um further east, in line with the gaps. Each lane's writer,
pointers and synchronizers then sit right at its macro's pins, which keeps
the Gray buses short. The delay buffers are 28 um tall, so four of them
cannot share one column of an 85 um core; the ``x`` pair is flush with the
north edge and the ``y`` pair with the south edge, each pair side by side
with a 10 um channel, leaving the middle rows free for the clock-lane path.

Rows narrower than 14 um beside a macro are removed, because they would get
no tap cell.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
   * - west
     - north to south: ``xi``, ``xq``, ``ck``, ``yi``, ``yq`` lanes, each
       converter clock and reset beside its lanes
   * - east
     - north to south: ``out_xi``, ``out_xq``, ``terr_*`` and
       ``terr_valid``, ``out_yi``, ``out_yq``
   * - north
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n`` in the
       middle, the AXI4-Lite bus around them
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1, M2
     - cell rails
   * - M5, M6
     - straps; M5 also over each macro to reach its M4 supply pins
   * - M7
     - straps at 10 um pitch or less, and a pair over every macro
   * - M8, M9
     - wide straps carrying the supply from the bumps

Signals are routed on M2 to M7. The vias between M6 and M7 and between M8
and M9 use a wider cut pitch than the generator's default, because the
default breaks the via spacing rules of the kit's deck.

The static drop is judged from bump sites on a 40 um pitch per rail, VSS
offset by half a pitch. The floorplan-stage estimate of r03 gives 1.5 % on
VDD and 1.8 % on VSS against the 3 % limit; it rests on the macros' typical
powers and an even spread of logic power, so it is an estimate.

Spare cells
-----------

Release 1.4 adds 32 groups of spare cells on a grid of 8 columns by 4 rows
over the core (Spare cells section of ``doc/plan.rst``). The grid is
derived from the core area, and a point that falls on a macro, its halo or
a channel blockage moves to the nearest free point. Two points fall on the
west delay buffers (``u_delay_xi`` and ``u_delay_yi``), and their groups
sit about 15 um west of them, beside the macros' halos. The groups are the black outlines of
``doc/layout_spare.png``.

Release 1.6 is laid out anew on release 1.4's floorplan, with the same
outline, pins, macro places and spare grid; its 216 new registers start it
at 53.6 % of the core against release 1.4's 52.6 %. ``bagan_jc_lr`` 1.1
keeps ``bagan_jc_lr`` 1.0's die, core and pins, frozen from its routed DEF
into ``flow/long_reach_crossing/pins.tcl``, and starts at 53.7 % (run
r31).

Scan
----

Flip-flops are swapped for scan flip-flops after the floorplan, and the
chains are stitched by location after a first global placement, one clock
domain per chain: four chains of equal length on ``clk_core``, and one each on ``clk_cfg``, ``clk_adc_x``, ``clk_adc_y``
and ``clk_adc_c``. No chain ends on a synchronizer's first stage. The
flip-flops with asynchronous clear in the reset chains and converter-reset
flags are not scanned.

Pictures
--------

``make layout-picture`` draws two pictures from the final DEF
(``build/final/bagan_jc.def``): the floorplan of release 1.0
(``doc/layout.png``, in the release history) and the clock trees below (``doc/clock_trees.png``).
Both show the layout of commit 1fa9d2c, the first with the frozen outline.
The target depends on the final DEF, so it first brings the layout stages up
to date. To draw the DEF as it stands, run
``make -o build/final/bagan_jc.def layout-picture``.

.. image:: clock_trees.png
   :width: 100%

The floorplan picture leaves out the routing and shades the standard cells
by unit. Only the registers keep their unit in their instance names, so
each logic cell takes the unit of the registers it drives, or of the
registers that drive it where its output reaches only ports and macros.
Clock, hold and repair buffers, reset synchronizers, tie cells and fill are
drawn grey.

The clock-tree picture draws the routed nets of each clock in its own
colour. Clock buffers are filled in their clock's colour and outlined in
black, and the cells that a clock reaches are shaded in a lighter tone of
it. The ``clk_core`` tree is drawn first, so the small converter trees at
the west edge stay visible on top of it.
