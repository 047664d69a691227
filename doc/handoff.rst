bagan-jc hand-off views
=======================

``bagan_jc`` is handed to chip integration as a hard block. ``make handoff``
writes its views from the final layout (``build/final``) into
``build/handoff``. On a clean checkout the same command first builds the
layout through make, stage by stage, and then writes every view. Once the
layout is there, the views take under half a minute on 4 threads
(``HANDOFF_THREADS``).

Hand-off items
--------------

The statement of work asks for four items. Each is one of the views below or
a folder of the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - what is handed over
   * - GDS
     - ``build/handoff/bagan_jc.gds``
   * - final netlist
     - ``build/handoff/bagan_jc.v``
   * - constraints for both modes
     - ``build/handoff/bagan_jc_func.sdc`` and ``bagan_jc_shift.sdc``, written
       by the timer, and the committed SDC files in ``constraints/`` that they
       are read from
   * - run records
     - ``runs/`` in the repository, with its table of runs

The abstract, the three Liberty views and the SPEF complete the set that a
top needs to place, route and time the block.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - file
     - view
     - how it is made
   * - ``bagan_jc.gds``
     - layout
     - copy of the final GDS, which KLayout merges from the final DEF and the
       cells' GDS (the register-file macros stay empty cells)
   * - ``bagan_jc.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       with the M9 blockage cut away from the supply straps by
       ``scripts/open_supply_pins.py``
   * - ``bagan_jc_SS.lib``, ``bagan_jc_TT.lib``, ``bagan_jc_FF.lib``
     - timing model at the slow, typical and fast corner
     - ``write_timing_model`` on the final database with the final SPEF, one
       session for each corner
   * - ``bagan_jc.v``
     - final netlist
     - copy of the netlist written with the final database
   * - ``bagan_jc.spef``
     - parasitics
     - copy of the final extraction
   * - ``bagan_jc_func.sdc``, ``bagan_jc_shift.sdc``
     - constraints of the two modes
     - ``write_sdc`` after the mode's SDC is read on the final database

All sessions run ``flow/handoff.tcl``, which reads the database through
``flow/setup.tcl`` like every layout stage. ``HANDOFF_VIEW`` selects the view
(``lef``, ``lib`` or ``sdc``).

Abstract
--------

The abstract is a ``CLASS BLOCK`` macro of 175.338 x 89.910 um. Signal pins
are the pin shapes of the final layout, on M4 at the west and east edges and
on M5 at the north and south edges. ``VDD`` and ``VSS`` are the M9 straps,
21 of each, 1.6 um wide, alternating every 4 um. Every layer that the block
uses is blocked over the whole outline, which is M1 to M9 and the threshold
implant layers, so the top routes nothing across the block.

The router blocks M9 over the supply straps too. A top that drops vias onto
the straps then puts its own supply metal inside the block's blockage, which
a top-level router or DRC can count as a short. The M9 blockage is therefore
cut around each strap, with 1.0 um of clearance on every side. The kit asks
1.0 um of spacing next to M9 that is 1 um wide or more over a parallel run of
1.8 um or more, and the straps are 1.6 um wide and run the full height, so no
top metal can be legal closer than that. The 0.4 um strips between a
``VDD`` and a ``VSS`` strap, and the ends of the straps, stay blocked. M9
holds nothing but the straps, so nothing of the block is uncovered.

The top joins its supply with straps on ``Pad`` across the block and V9 vias
onto the M9 straps, for example a macro grid with only
``add_pdn_connect -layers {M9 Pad}``. The abstract carries no antenna
figures.

Timing views
------------

The Liberty views are read from ``constraints/bagan_jc_views.sdc``. It sets
``port_drivers`` to 0 and sources the flow's constraints, so the clocks,
uncertainties, derates and exceptions are those that the layout was closed
against, ``test_mode`` is held low, and ``scan_en`` is free and keeps its
checks. ``constraints/bagan_jc_common.sdc`` skips the ``set_driving_cell``
lines when ``port_drivers`` is 0, because a model writer can count the
driver of the clock port into every arc. The flow and sign-off never set the
variable, so their constraints are unchanged.

Each corner is written in a session that holds only that corner's libraries
(RVT, LVT and SLVT cells, and the macros' typical view). With several
corners loaded, the fast view would get the slow clock-to-output and hide
hold misses at the top. ASAP7 has one set of extraction rules, so the final
SPEF serves every corner.

A view has one cell, ``bagan_jc``, in a library named after its corner
(``bagan_jc_SS`` and so on). It contains:

* setup and hold checks of every clocked input against its clock, as tables
  of clock and data slew, with the reset ports as setup checks against
  their domains;
* clock-to-output arcs of every output, early and late, as tables of input
  slew and output load;
* minimum and maximum clock tree delay of each clock port;
* pin capacitances and the slew and load limits of the ports, and the
  ``VDD`` and ``VSS`` supply pins.

The comparison below shows what the views leave to the top. The checks hold
the block's 5 % on-chip variation and the 10 % on the register-file macros,
but no clock uncertainty. The clock-to-output arcs are nominal delays. A top
must therefore time the views with its own clock uncertainty, and let its
on-chip variation derate cover the ``bagan_jc`` cell as it covers any other
cell. With the block's own figures (25 ps of setup uncertainty, 45 ps on
``clk_cfg``, 8 ps of hold, and 5 % derates) the views give the block's own
timing.

Port budgets of the SDC are not part of a model. The model writer leaves out
exceptions with ``-to`` or ``-through`` and warns about it. Those are the
crossing bounds, which lie inside the block, and the false path from the
reset ports to register data pins, so the reset ports' setup checks can be
tighter than the block's own timing.

Inputs that reach no register have no checks: ``test_mode`` (held low),
``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and ``s_axi_wdata[31]``.

Hold at the fast corner
-----------------------

The integration notes take the hold requirement of each input group from
the fast view. The table gives, for each group and clock, the largest hold
check of the group's pins at 20 ps of clock and data slew, as the view
states it. The top adds its own hold uncertainty (8 ps in the block's
constraints). Figures are from ``make view-holds`` on the layout of commit
1fa9d2c, the first with the frozen outline.

.. list-table::
   :header-rows: 1

   * - input group
     - clock
     - hold (ps)
     - worst pin
   * - converter lanes ``rx_xi_*``, ``rx_xq_*``
     - ``clk_adc_x``
     - 23.6
     - ``rx_xi_data[8]``
   * - converter lanes ``rx_yi_*``, ``rx_yq_*``
     - ``clk_adc_y``
     - 20.4
     - ``rx_yq_data[30]``
   * - clock lane ``rx_ck_*``
     - ``clk_adc_c``
     - 16.6
     - ``rx_ck_data[17]``
   * - timing error ``terr_*``
     - ``clk_core``
     - 69.8
     - ``terr_yi[2]``
   * - AXI4-Lite ``s_axi_*``
     - ``clk_cfg``
     - 81.8
     - ``s_axi_wdata[20]``
   * - scan ``scan_in[0]`` to ``scan_in[3]``, ``scan_en``
     - ``clk_core``
     - 69.2
     - ``scan_in[1]``
   * - scan ``scan_in[4]``, ``scan_en``
     - ``clk_cfg``
     - 81.2
     - ``scan_in[4]``
   * - scan ``scan_in[5]``, ``scan_en``
     - ``clk_adc_x``
     - 20.6
     - ``scan_in[5]``
   * - scan ``scan_in[6]``, ``scan_en``
     - ``clk_adc_y``
     - 17.7
     - ``scan_in[6]``
   * - scan ``scan_in[7]``, ``scan_en``
     - ``clk_adc_c``
     - 11.2
     - ``scan_in[7]``
   * - resets ``rst_*_n``
     - 
     - none
     - 

The resets have no hold check, because the block's constraints make them
false paths for hold (the reset chains take up the release). A hold figure
counts from the clock edge at the block's clock pin. A positive figure means
that the input must stay stable that long after the edge reaches the pin.

Constraints
-----------

The committed SDC files source each other. ``bagan_jc_func.sdc`` sources
``bagan_jc_flow.sdc``, which sources ``bagan_jc_common.sdc``.
``bagan_jc_shift.sdc`` sets the 5 ns shift periods and sources
``bagan_jc_common.sdc`` directly. The common file uses sign-off's SDC helper
to count port budgets from the mean clock arrival, so it needs the sign-off
installation and a clock tree.

The written files need neither. Each holds one mode as the timer read it on
the final layout: clocks, propagated clocks, uncertainties, derates, drivers,
loads, the port delays against their reference registers, and the
exceptions with every pin named (1.6 MB for ``func``). The mode's SDC is read
after the SPEF, as sign-off reads it, so that the same reference registers
are chosen.

Netlist and parasitics
----------------------

The netlist is the one written with the final database. It also contains the
filler, tap and end-cap instances, which have no pins. A timer without views
of those cells treats them as empty black boxes, which is harmless.

The SPEF comes from the flow's extraction with the platform's rules.
Sign-off extracts again with its own via resistances, so its figures can
differ by a few picoseconds from timing on this file.

Checks
------

Three checks read what ``build/handoff`` holds and never start the layout.
Each fails when a view is missing. Their bad targets plant a fault and pass
only when the check fails on it and names it.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - planted fault (``tests/cases``)
   * - ``make check-abstract``
     - pins of the abstract against each Liberty view, and the abstract in
       an otherwise empty top with its own supply and four routed signals
     - ``rx_xi_valid`` written as an output, and the M9 blockage over the
       straps again (``abstract_bad.sed``)
   * - ``make compare-views``
     - the slow and fast views against the netlist with its SPEF, port by
       port
     - the hold check of ``rx_xi_data[0]`` moved to the falling clock edge in
       the fast view (``compare_views_bad.sed``)
   * - ``make sdc-readback``
     - each written SDC read back in the timer on the final netlist and
       SPEF, worst setup and hold of every path group against sign-off's
     - ``clk_adc_x`` at 833.3 ps and the false path from the reset ports
       dropped (``sdc_readback_bad.sed``)

Abstract in a top
~~~~~~~~~~~~~~~~~

``scripts/check_abstract.tcl`` reads the technology LEF, the abstract and
the three Liberty views in the router. Every LEF pin must be in each view
with the same direction, and every pin of a view in the LEF, the supplies
compared as ``pg_pin`` against ``USE POWER`` and ``USE GROUND``. On the
current views all 498 pins agree (496 signal pins and 2 supplies).

The block is then placed 17.28 um inside an empty die. That offset is a whole
number of every layer's track pitch and of the row height, so the block's
pins stay on the top's tracks. The top has ``Pad`` straps of 1.6 um on the
block's 8 um pitch, and a macro grid on the block joins them to its M9
straps. For each edge the single-bit pin nearest the middle of the edge is
wired to a top port on the die edge, 8.64 um along the edge from the pin, so
that each route needs a jog. The check then requires:

* every one of the 42 straps to take a via of its own net from the top, none
  of the other net, and no top metal inside the block's blockage;
* no violation in the detailed router's count or its report;
* every routed net to form one connected piece of metal with the port and
  the block's pin, traced from the shapes alone.

The result of ``make check-abstract`` on the current views:

.. code-block:: text

   supply     pass  42 of 42 straps joined, 0 shorts, 0 shapes in the blockage
   drc        pass  0 violations counted, 0 in build/handoff_check/abstract/drc.rpt
   open west  pass  u_block/rst_adc_c_n: 8 wire shapes, 1 connected pieces
   open east  pass  u_block/terr_valid: 7 wire shapes, 1 connected pieces
   open north pass  u_block/s_axi_awready: 7 wire shapes, 1 connected pieces
   open south pass  u_block/scan_en: 8 wire shapes, 1 connected pieces

With the blockage left over the straps the supply line fails with 462 top
shapes inside the blockage, while the router's own count stays at 0. The
router does not judge its fixed supply wiring against a block's blockage,
so the check counts those shapes itself.

Views against the block
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/compare_views.tcl`` times the same ports twice at each corner. The
block side is the final database with the final SPEF and the views' SDC,
that is the session that wrote the view. The view side is the view alone in
a wrapper, with the clocks, uncertainties and global derates that the block
side holds. Both sides put 20 ps of slew on every input, clocks included,
and 4 fF on every output, and take each compared port against one clock
with a port delay of 0. From the worst path:

* setup is the clock period less the setup slack, and hold is the negative
  of the hold slack, both including the clock uncertainty;
* late and early are the latest and earliest arrival at the output, from
  the clock edge at the block's clock pin.

``scripts/compare_views.py`` passes a figure when the view is within 1 ps of
the block. The checks are read at 20 ps, which is one of their index points,
and the tables are rounded to 0.01 ps, so a setup or hold figure should
agree to a few hundredths. Clock-to-output is interpolated between the
0.34 fF and 5.76 fF load points, and its derate acts on the whole arc rather
than stage by stage, which explains up to 0.4 ps. A fault of one table step,
or an arc on the wrong edge, is far larger than 1 ps, and 1 ps is small next
to the hold margins that the integration works with.

The figures of ``make compare-views`` on the same layout (ps, block against
view):

==================== ========== ======= ======== ======== ======== ========
port                 clock      figure  SS block SS view  FF block FF view
==================== ========== ======= ======== ======== ======== ========
``rx_xi_data[0]``    clk_adc_x  setup       73.8     73.7     40.1     40.0
``rx_xi_data[0]``    clk_adc_x  hold         9.5      9.5     21.5     21.5
``rx_xq_valid``      clk_adc_x  setup       54.2     54.2     32.3     32.3
``rx_xq_valid``      clk_adc_x  hold        27.6     27.6     27.9     27.9
``rx_yi_data[17]``   clk_adc_y  setup       62.4     62.4     33.8     33.8
``rx_yi_data[17]``   clk_adc_y  hold        26.3     26.3     25.3     25.3
``rx_yq_data[31]``   clk_adc_y  setup       57.8     57.6     33.7     33.6
``rx_yq_data[31]``   clk_adc_y  hold        25.2     25.2     26.7     26.7
``rx_ck_data[5]``    clk_adc_c  setup       67.3     67.3     40.0     39.9
``rx_ck_data[5]``    clk_adc_c  hold        15.0     15.0     19.6     19.6
``rx_ck_valid``      clk_adc_c  setup       59.7     59.6     39.2     39.1
``rx_ck_valid``      clk_adc_c  hold        23.6     23.6     22.9     22.9
``terr_valid``       clk_core   setup       25.4     25.4      9.3      9.3
``terr_valid``       clk_core   hold        93.5     93.5     65.7     65.7
``terr_xi[0]``       clk_core   setup       21.1     21.1      6.5      6.4
``terr_xi[0]``       clk_core   hold        81.6     81.6     65.1     65.1
``terr_yq[7]``       clk_core   setup       21.1     21.1      5.6      5.6
``terr_yq[7]``       clk_core   hold        82.4     82.4     66.6     66.6
``s_axi_awvalid``    clk_cfg    setup      332.0    331.9    184.4    184.4
``s_axi_awvalid``    clk_cfg    hold       108.9    108.9     70.1     70.1
``s_axi_wdata[7]``   clk_cfg    setup       16.1     16.0     15.7     15.7
``s_axi_wdata[7]``   clk_cfg    hold       116.4    116.4     79.4     79.4
``s_axi_araddr[5]``  clk_cfg    setup       18.1     18.1     17.2     17.2
``s_axi_araddr[5]``  clk_cfg    hold       115.1    115.1     77.8     77.8
``s_axi_rready``     clk_cfg    setup        9.7      9.6     11.6     11.6
``s_axi_rready``     clk_cfg    hold       120.7    120.7     80.4     80.4
``scan_in[0]``       clk_core   setup       32.7     32.6      6.0      5.9
``scan_in[0]``       clk_core   hold        69.0     69.0     68.0     68.0
``scan_in[4]``       clk_cfg    setup       -8.8     -9.1      1.3      1.0
``scan_in[4]``       clk_cfg    hold       137.4    137.4     89.2     89.2
``scan_in[5]``       clk_adc_x  setup       54.8     54.7     33.1     33.0
``scan_in[5]``       clk_adc_x  hold        30.5     30.5     28.6     28.6
``scan_en``          clk_core   setup      334.8    334.8    177.9    177.9
``scan_en``          clk_core   hold       -58.4    -58.4    -16.2    -16.2
``out_xi_valid``     clk_core   late       490.8    491.0    258.7    258.9
``out_xi_valid``     clk_core   early      412.9    412.7    222.6    222.5
``out_xq_data[0]``   clk_core   late       461.1    461.2    244.2    244.4
``out_xq_data[0]``   clk_core   early      390.9    390.5    210.3    210.2
``out_yq_data[39]``  clk_core   late       353.6    353.7    195.3    195.6
``out_yq_data[39]``  clk_core   early      296.6    296.4    168.2    168.1
``s_axi_bvalid``     clk_cfg    late       405.2    405.6    215.2    215.4
``s_axi_bvalid``     clk_cfg    early      352.8    352.7    187.9    187.8
``s_axi_awready``    clk_cfg    late       412.6    413.0    219.3    219.5
``s_axi_awready``    clk_cfg    early      355.3    355.2    190.4    190.3
``s_axi_rdata[3]``   clk_cfg    late       360.8    361.1    194.0    194.3
``s_axi_rdata[3]``   clk_cfg    early      311.0    311.0    169.8    169.7
``scan_out[0]``      clk_core   late       375.4    375.6    203.2    203.4
``scan_out[0]``      clk_core   early      304.2    304.0    173.4    173.3
``scan_out[7]``      clk_adc_c  late       266.7    266.8    135.5    135.7
``scan_out[7]``      clk_adc_c  early      219.5    219.3    116.7    116.7
==================== ========== ======= ======== ======== ======== ========

All 100 figures pass, the largest difference being 0.40 ps (late
clock-to-output of ``s_axi_awready`` at SS). Without the clock uncertainty
on the view side the view's setup is 25 ps (45 ps on ``clk_cfg``) and its
hold 8 ps below the block's, and without the derate its clock-to-output is
the block's divided by 1.05 (late) and 0.95 (early). That is how we know
what the views leave to the top.

The fast view with the hold check of ``rx_xi_data[0]`` on the falling edge
fails that one figure by 444.45 ps, half a converter period, and passes
the other 49.

SDC read back
~~~~~~~~~~~~~

``make sdc-readback`` reads each written SDC in the timer on the final
netlist, read from Verilog with the LEF as a top reads it, one mode and
corner a session. It compares the worst setup and hold slack of every path
group with sign-off's report for the same mode and corner. Each session is
run twice, once with the hand-off SPEF, as a top times the block, and once
with sign-off's own SPEF of that corner as a control. Nothing is added in
the session, because the written files hold the same clocks, uncertainties,
derates, drivers, loads and case analysis that sign-off read. The check
shows this too. Every statement must match sign-off's record of its
constraints, apart from the reference pins of the port delays, and the
clock periods in the timer must match sign-off's. A group found on one side
only, a warning while the SDC is read or a report line that cannot be read
fails the check.

Sign-off extracts again with its own via resistances, and the difference
grows with the path. On release 1.0's layout it moves setup by up to 8.0 ps
at SS on a path of about 660 ps (1.2 %) and hold by up to 1.3 ps. On the ECO
layout the worst ``clk_cfg`` setup path is the read-back of ``CONTROL``,
1.67 ns long, and moves by 50.3 ps (2.6 %). With sign-off's SPEF two
effects remain. The timer build differs from sign-off's by up to
1.5 ps on a path of about 660 ps. The written SDC also keeps the reference
registers picked at SS, while sign-off picks the register nearest the mean
clock arrival at each corner, so port paths move by the difference in
arrival (at most 1.7 ps, on ``clk_core`` at FF). The control is therefore
held to 4 ps. The hand-off SPEF is held to 4 ps plus 3 % of the path's
arrival, for setup and hold. A first version held it to a fixed 12 ps and
failed on the ECO layout's read-back path, while the control passed there
within 0.5 ps.

Worst slack over the groups (ps) on release 1.0's layout with the
parasitics of its last whole sign-off, and the largest difference of any
group (the ECO layout's figures are in run r12):

===== ====== ===== ======== ======== ======= ============= =============
mode  corner check sign-off hand-off control diff hand-off  diff control
===== ====== ===== ======== ======== ======= ============= =============
func  SS     setup     11.6      6.8    11.3           9.5           1.5
func  SS     hold      16.8     16.3    16.8           1.1           0.2
func  TT     setup    241.1    237.5   240.9           5.0           0.5
func  TT     hold      11.8     11.4    11.6           0.7           0.3
func  FF     setup    326.5    324.1   324.9           4.4           1.6
func  FF     hold       7.6      8.5     7.8           0.9           0.4
shift SS     setup    263.7    255.9   263.7           7.8           0.5
shift SS     hold      16.8     16.3    16.8           1.1           0.2
shift TT     setup    348.8    343.8   348.8           5.0           1.4
shift TT     hold      11.8     11.4    11.6           0.7           0.3
shift FF     setup    393.8    389.4   393.8           4.4           1.8
shift FF     hold       7.6      8.5     7.8           0.9           0.4
===== ====== ===== ======== ======== ======= ============= =============

All 72 figures pass. With ``clk_adc_x`` at 833.3 ps and the false path
from the reset ports to the register data pins removed, the ``clk_adc_x``
setup row fails by 61.5 ps (56.0 ps on the control). An asynchronous group
then appears on the timer side only, and the clock and statement
comparisons fail. A 30 ps setup uncertainty on ``clk_core`` alone changes
no group's worst path, because the worst ``clk_core`` path starts on
``clk_cfg``, which has its own 45 ps. Only the statement comparison
catches that fault, and the tolerances rest on this layout's figures.

Not checked
~~~~~~~~~~~

* The typical view against the block, and the reset ports' setup checks,
  which the comparison leaves out.
* The clock tree delays of the views against the block.
* The abstract against the GDS, and routes to more than one pin per edge.
* Shift-mode timing through the views.
* The views against flat timing of a top, since no top exists yet, and
  power, which the views do not model.
