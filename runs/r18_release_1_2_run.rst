r18: release 1.2, the release run
=================================

Commit 808785d was cloned into an empty folder, with ``build/`` linked to an
empty cache folder, and ``make signoff`` ran from start to end with no step
done by hand. That commit makes the layouts, the checks and the sign-offs
timed steps of the ``signoff`` target, one after the other, with the
sign-off runs pinned at 12 cores. Seeded DRC runs on release 1.2 ran
beside its first layout steps only (below); none ran beside a sign-off,
and no other whole sign-off ran at the same time. Then ``signoff run --release`` ran for the three
configurations on that build, one at a time, at 12 cores.

Before the run, the temporary folder held no sign-off copies (the earlier
39 GB had been removed after run r17), and the disk had 66 GB free.
After the run, with the release runs' folders in the build, 49 GB were free and
the temporary folder was empty again.

The build
---------

Memory was sampled every 5 s as the summed resident size of the run's
processes. Each step's time comes from the target itself.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - largest process (GiB)
     - peak of the run (GiB)
     - result
   * - release 1.0 layout, synthesis to GDS
     - 85
     - 1.9
     - 1.9
     - DEF abddc324... (as r09)
   * - release 1.1 layout, the ECO on 1.0's routed database
     - 772
     - 1.9
     - 1.8
     - DEF 853d44eb... (as r11)
   * - release 1.2 layout, gated synthesis to GDS
     - 188
     - 1.9
     - 1.8
     - DEF 068b9fb9... (as r16)
   * - own checks, releases 1.0, 1.1 and 1.2
     - 10, 13, 16
     - 0.6
     - 0.5
     - 6 of 6 each, and the floorplan and scan check on 1.2
   * - ``power-equiv``, ``power-equiv-bad``
     - 60
     - 1.1
     - 1.4
     - equivalent; the bad input not equivalent
   * - sign-off, release 1.0
     - 587
     - 6.2
     - 18.0
     - SIGNOFF PASS, 29 checks
   * - sign-off, release 1.1
     - 981
     - 8.1
     - 40.5
     - SIGNOFF PASS, 32 checks, ``faults`` 15 of 15
   * - sign-off, release 1.2
     - 819
     - 8.1
     - 21.3
     - SIGNOFF PASS, 30 checks
   * - ``--release``, release 1.0
     - 668
     - 6.2
     - 18.6
     - SIGNOFF PASS, 29 checks
   * - ``--release``, release 1.1
     - 878
     - 8.3
     - 40.6
     - SIGNOFF PASS, 32 checks
   * - ``--release``, release 1.2
     - 658
     - 7.3
     - 18.5
     - SIGNOFF PASS, 30 checks

The whole ``make signoff`` took 59 minutes and the three release runs 36.
The peak, 40.5 GiB of the machine's 47 (40.6 GiB in the ECO's release run),
came in a spike of about 20 s while the ECO's ``faults`` check ran its 15
copies of the project side by side; outside that check every run stayed
below 22 GiB. That is not well under the machine's memory,
so the ECO's sign-off now runs at 8 cores (``SIGNOFF_ECO_THREADS``), from
the commit after this run's.

Verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-terr_invert: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bagan_jc-power: 30 passed; not applicable: antenna, rebuilt, levels, faults

and with ``--release`` (``build/release/NAME``):

.. code-block:: text

   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-terr_invert: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bagan_jc-power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is therefore released at commit 808785d, whose layouts are
byte-identical to those of 6706d1a.

Release 1.1's whole run includes its 15 faults this time, so the two-run
cover of run r17 is replaced by one whole PASS.

DRC windows of release 1.2
--------------------------

Run r17 left 17 windows of release 1.2 unchecked after 14 seeds, two of
them full of logic (3,4 and 4,5, about 2,000 cells each). We ran 20 more
seeds on the same DEF (3, 5 to 9, 11 to 14, 21, 22, 26, 27, 29 to 34) with
``make drc-windows DRC_CONFIG=bagan_jc-power``, four streams of 3 threads
at a time: twelve before and during this release run's layout steps, and eight
during the layout steps of release 1.3's clean build (run r20), never beside a
whole sign-off. Each passed with no violation beyond the stock rules
(about 7.5 minutes a seed). The 34 seeds 1 to 34 together checked 149 of
the 162 windows. Window 3,4 was drawn; window 4,5 (1,977 cells) was drawn
by none of the 34, and we stopped there. Not checked on release 1.2:

.. code-block:: text

   not checked: 0,0 5,0 0,1 3,2 4,2 5,2 6,2 4,5 3,6 5,6 6,7 0,8 5,8

All but 4,5 hold no row cells: they lie over the register files or in
row-less channels beside them (61 to 100 % blocked).

SDC read-back of release 1.2
----------------------------

The read-back fails one of 72 figures: ``clk_adc_y`` setup at SS reads
140.3 ps where sign-off gives 147.7 ps, 3.4 ps beyond the control's 4 ps.
The path ends on ``u_eb_yi.u_ram/wdata_in[32]``, and the difference lies in
its last full adder, ``_44760_`` (FAx1 RVT, A falling to SN falling).

The arc is inside its tables. Its input slew of 96.8 ps lies within the
5 to 320 ps of the FAx1 tables, and its load of 6.83 fF (5.00 fF of pin and
1.83 fF of wire, 6.42 to 6.46 fF effective) within 0.72 to 46.08 fF. The
lookup falls between the 80 and 160 ps rows and the 5.76 and 11.52 fF
columns, so no timer extrapolates it.

The cause is the delay calculation of the two timer builds. We loaded the
same netlist, Liberty, hand-off SDC and sign-off SPEF into the router and
into sign-off's engine, in sessions of our own:

.. list-table::
   :header-rows: 1

   * - session
     - arc report (table value)
     - arc in the path (5 % derate in)
     - slack
   * - sign-off's engine
     - 254.9 ps
     - 267.6 ps
     - 147.7 ps
   * - the router
     - 255.9 ps
     - 275.0 ps
     - 140.3 ps

Sign-off's engine uses its arc report in the path (254.9 x 1.05). The
router's path takes 261.9 ps before derate, 6 ps more than its own arc
report, which matches the table at an effective load of about 6.65 fF
instead of 6.43 fF. So the router's build shields less of the wire's
resistance in the path than in its own arc report. Every other stage of the
path agrees within 0.1 ps. The item stays open with its figure; the
tolerance is unchanged and the layout of release 1.2 is not changed for it.

Other arcs of the layout (``make table-range`` with the release 1.2 inputs,
SS, TT and FF, 141,695 arcs a corner):

* Above a table: 5 arcs at SS, none at TT or FF. All five are setup and hold
  checks of register-file data pins against ``wclk``, whose tables end at
  227 ps of data slew, with slews of 244.0 to 259.9 ps (``u_eb_xq.u_ram``
  ``wdata_in[32]``, ``[34]``, ``[35]``, ``u_eb_ck.u_ram`` ``wdata_in[35]`` and
  the pin above). The tables hold a constant 50 ps, so the extrapolation
  changes no figure here, but a timer with other views would differ.
* Below a table: 35,865 arcs at SS (32,616 at TT, 23,554 at FF), nearly all
  loads under the smallest index (0.72 fF on the x1 tables, 1.44 fF on
  BUFx2), and 284 unconnected full-adder outputs at 0 fF. One small gate's
  input is about 0.5 fF, so a net with one load and a short wire always
  falls below the ASAP7 tables. At FF, 1,102 input slews and 397 data slews
  lie under 5 ps.

The repair target that keeps every arc below the top of its tables is a
slew of at most 200 ps at the register-file pins, besides the 320 ps that
the cells' own limits keep elsewhere. The next layout (release 1.3) sets
it with ``MACRO_PIN_SLEW``: the ECO stage buffers each register-file pin
that is slower, and ``make fast-table-range`` finds no arc above a table.
Loads below the smallest index cannot be removed by repair, and they are
listed, not failed, by that target.

Not run
-------

* The hand-off views, their checks and the SDC read-back were not run on
  this build; they are those of run r16 on the same DEF.
* Antenna and levels stay not applicable, as in every earlier release.
