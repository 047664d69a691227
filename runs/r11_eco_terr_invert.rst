r11: ECO 1, TERR_INVERT on release 1.0's routed database
=========================================================

ECO 1 gives ``CONTROL[7:4]`` (``TERR_INVERT``) one bit per data lane that
negates the lane's timing error in its LMS update. The RTL, model and bench
changes are patches in ``eco/terr_invert``, the stage is
``flow/eco_functional.tcl`` with the patch of ``scripts/eco_cones.py``, and
the sign-off configuration is ``signoff/bagan_jc-terr_invert.toml``. The
figures are from the whole sign-off run of the ECO configuration with
``--record`` on the main build of the release 1.1 sources (ECO DEF sha256
853d44eb...), and from ``make lms-slack`` on both layouts.

The patch
---------

The patched RTL registers the sign of each lane's update, after the
inversion, beside the transport register (``sign_transport``), so the tap
update path gains no gate. Its fresh synthesis has 6,911 registers, the
eight new ones among them. ``scripts/eco_cones.py`` simulates release 1.0's
final netlist and the fresh synthesis on the same 65,536 patterns of their
ports, registers and macro outputs and compares every endpoint.

.. list-table::
   :header-rows: 1

   * - part
     - figure
   * - endpoints compared
     - 8,246
   * - changed (read data of ``CONTROL`` bits 4 to 7)
     - 4, copied up to nets that the layout already has
   * - tap registers of the four lanes
     - 388 endpoints, matched by rewiring each lane's sign tree: the tree
       of ``terr_transport[7]`` is driven from ``sign_transport``, and one
       pin per lane (of the zero-error detector) keeps the old bit
   * - registers added
     - 8 (``terr_invert_q[3:0]``, ``sign_transport`` of each lane)
   * - cells copied from the fresh synthesis
     - 188
   * - pins rewired
     - 13
   * - cells removed (the old read-back cone)
     - 71

The patch was chosen on one draw of the patterns and checked on two others.
Its first form differed at 32 of 400 endpoints there, its second at 3, its
third at none (``eco: patch 3 ... 0 of 400 endpoints differ``).

Layout
------

The stage reads release 1.0's final database, removes the fill, applies the
patch, places the new cells at the mean of the pins they connect with
every start cell locked, and legalises them. Each new register takes the
clock leaf and scan enable of its nearest register of its clock and
follows it in its chain: the four ``terr_invert_q`` in chain 4 (255 to 259
flip-flops), the four ``sign_transport`` in chain 2 (1,562 to 1,566).
Repair may size only new cells and buffer only nets that reach one or that
the patch rewired. The nets with a changed pin (404) lose their wires and
are routed incrementally, then fill and the GDS follow as for release 1.0.

.. code-block:: text

   eco: 196 cells added (8 registers), 71 removed, 71 nets emptied
   [INFO RSZ-0051] Resized 6 instances: 1 up, 0 up match, 1 down, 4 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: round 0, wires of 404 nets removed
   slow  setup wns      5.5 tns        0.0   hold wns     16.4 tns        0.0
   fast  setup wns    231.1 tns        0.0   hold wns      8.5 tns        0.0

Sign-off
--------

The first whole run failed ``electrical``: two AXI valid inputs met copied
logic with no buffer between (``port_buffers``), because the patch had taken
the port's own net as a match. The patch now takes an input port's net only
when no other net has its function, here the port's buffer. The second run
passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           ports, pins, pin_order, outline, placement, clock_tree: 0 changes
           listed : 0 frozen.except names that match no change
   PASS  equiv        6 of 6 items passed
   PASS  goals        7 of 7 items passed
           cells_added : 202 (at most 240)
           cells_removed : 71 (at most 71)
           cells_moved : 0 (at most 0)
           cells_resized : 0 (at most 0)
           nets_rerouted : 798 (at most 1000)
   PASS  coverage     lines 665 of 665, branches 223 of 223
   PASS  mutants      29 of 30 caught, control 18 of 20
   SIGNOFF PASS bagan_jc-terr_invert: 30 passed; not applicable: antenna, levels, faults, record

The stage, from the routed database to the ECO's database, took about a
minute at 8 threads; the patch takes about six minutes of a single core,
most of it in the simulation.

Before and after
----------------

Sign-off figures of release 1.0 (r09) and of the ECO layout, and the worst
LMS update paths from ``make lms-slack`` (paths into each lane's taps, the
``func`` SDC with each layout's sign-off SPEF):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup, ``func`` at SS
     - +11.6 ps
     - +11.3 ps
   * - hold at SS, FF
     - +16.8 ps, +7.6 ps
     - +16.8 ps, +7.8 ps
   * - LMS update paths, setup at SS, worst lane (xi)
     - +52.5 ps
     - +49.7 ps
   * - LMS update paths, setup at SS, xq, yi, yq
     - +61.5, +63.0, +59.5 ps
     - +60.0, +60.6, +57.8 ps
   * - LMS update paths, hold at FF, worst lane (yi)
     - +40.4 ps
     - +40.6 ps
   * - placed cells
     - 46,881
     - 47,012
   * - registers
     - 6,903
     - 6,911
   * - utilization
     - 57.4 %
     - 57.5 %
   * - wire length
     - 233,560 um
     - 236,795 um
   * - power at TT, estimate
     - 60.13 mW
     - 60.16 mW
   * - static drop, VDD, estimate
     - 2.31 %
     - 2.31 %
   * - scan chains 2 and 4
     - 1,562 and 255
     - 1,566 and 259
   * - cells added, removed, moved, resized
     - 
     - 202, 71, 0, 0
   * - nets rerouted
     - 
     - 798

What failed on the way
----------------------

* A full copy of the changed cones (the sign first registered as the
  raise bit, so every tap adder depends on a new register) copied 2,819
  cells and removed 1,875. With only new cells sized, three repair rounds
  on the routed wires left -37.6 ps at SS, from ``loop_q[11]`` into the
  taps of xi. Old drivers carried the new loads on top of their own (an
  ``INVx1`` at 12.8 fF, 65 ps).
* Buffering every start net for its new loads added 795 buffers. Global
  routing then left an overflow of 7,293, detailed routing 13,165
  violations, and the extraction refused the layout.
* The rewired patch chosen on 8,192 patterns passed the project's own
  simulation, but sign-off's ``equiv`` and ``rtl`` found 295 and 290
  registers different (read data bits 4 to 6, ``terr_invert_q``, the taps of
  xq, yi and yq), and the gate-level workload failed. Rare conditions
  (the read address on ``CONTROL``, a zero error with the sign inverted)
  had not come up, so two nets were matched that differ and one pin of a
  zero-error detector took the new sign. The patterns went to 65,536 in
  eight probability bands, and the patch is now checked on fresh draws and
  chosen again where it fails.
* With the fresh synthesis as ``files.synth``, ``equiv`` left 25 points of
  two multipliers undecided (``u_tmf_xi.product[1]``,
  ``u_tmf_xq.product[3][26]``), which synthesis had built differently from
  release 1.0 although their RTL did not change. With ``patience = 8`` 18
  stayed undecided after 23 minutes. The ECO's ``files.synth`` is therefore
  release 1.0's synthesis netlist with the same patch.
  ``make eco-equiv-patched`` tried to prove that netlist against the patched
  RTL, with release 1.0's synthesis stages as hints, and gave no verdict in
  15 minutes, so it was not proved here. Run r13 proves it against the
  fresh synthesis instead.
* ``[frozen] start`` on the final ``.odb`` stopped sign-off's reader
  (schema 0.139 against 0.129), so it reads the DEF.
* The ECO's four-state check got its RTL list with line breaks and did not
  run, until the list was joined.

Not checked here
----------------

* Sign-off's mutant draws (default and seeds 1 to 3) put no mutant on the
  ECO's added RTL lines. Fifteen mutants of those lines, planted by hand,
  all failed ``+test=terr_invert``; they are not kept.
* ``TERR_INVERT`` acts one core cycle after ``LMS_EN``, ``LMS_FREEZE`` and
  ``BYPASS`` of the same write. The interface document gives both timings,
  and the bench's ``+strict_control_timing`` (off by default) fails on it.
