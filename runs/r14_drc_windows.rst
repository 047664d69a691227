r14: DRC window coverage
========================

Sign-off's ``drc`` check runs the flow's KLayout deck on 36 of the die's 162
windows (18 by 9, each 9.74 x 9.99 um) and draws a new set for each
``--seed``. After run r12, default plus seeds 1 to 22 had checked 143 windows
on each layout. In this run we looked at how the windows are drawn, ran
seeds 23 to 29 on release 1.0 (``bagan_jc``) and the seeds that reached new
windows on release 1.1 (``bagan_jc-terr_invert``), and chose a shorter seed
list for ``make drc-windows``. Every run passed with 0 violations beyond the
stock rules.

How the windows are drawn
-------------------------

A run leaves one clipped GDS a window (``drc/window0.gds`` to
``window35.gds``), written before the deck starts. We read them with
``scripts/drc_windows.py`` and compared them with the final DEF.

The clips of every run come in one fixed order. Over the 23 runs of r12 on
release 1.0, 7,180 pairs of windows appeared in the same order every time
they met. That order follows how much routing a window holds: ranked by its
routed signal vias in the final DEF, only 28 of those pairs are out of
order. A weighted draw without replacement, with each window's signal vias
as its weight, roughly predicts how often each window was drawn. The
densest core windows hold about 6,500 vias and were drawn in a third to a
half of the runs, while a window over a register file holds 10 to 400.

The draw depends on the layout as well as the seed. On 8 of the seeds 1 to
22 the two layouts drew sets that differ in one window, where the ECO
changed the routing (row 5), although the union over all seeds was the same.
On seeds 23 to 25 and 28 they drew the same sets. Release 1.2 can therefore
draw a few other windows from the same seeds.

Windows without cells are rare in the draw but not left out of it. Of
the 21 windows without any cell rows, 8 were drawn once each in the 30
runs on release 1.0 (default and seeds 1 to 29), about 1.3 % a window a
run, which is more often than their via count alone would give. Whether
the other 13 can be drawn at all is not known.

Seeds run
---------

``make drc-windows`` ran each seed with 3 threads, one run at a time, while
other jobs shared the machine. Times are the check's own, from
``report.json``.

.. list-table::
   :header-rows: 1

   * - seed
     - release 1.0 (s)
     - release 1.1 (s)
     - new windows
   * - 23
     - 396
     - 394
     - 17,2
   * - 24
     - 381
     - 421
     - 0,4 and 6,1
   * - 25
     - 434
     - 395
     - 17,3
   * - 26
     - 402
     - not run
     - none
   * - 27
     - 433
     - not run
     - none
   * - 28
     - 372
     - 372
     - 6,6
   * - 29
     - 399
     - not run
     - none

A run takes 6 min 40 s on average (372 to 434 s). The 11 runs took 73
minutes, and we stopped there, at the time set for this run, not because new
windows had stopped coming.

Coverage
--------

Both layouts now have 148 of the 162 windows checked. A greedy cover of the
runs, with runs that the others make redundant dropped, gives 14 seeds that
reach all 148 windows on both layouts:

.. code-block:: text

   1 2 4 10 15 16 17 18 19 20 23 24 25 28

This is the new default of ``DRC_SEEDS``. ``make drc-windows`` with it
reported ``windows checked 148 of 162`` for ``DRC_CONFIG=bagan_jc`` and for
``DRC_CONFIG=bagan_jc-terr_invert`` without a new run, and it takes any
configuration in ``signoff/`` by name. Among the seeds run on both
layouts, each of these but 18 is the only one that reached some window.
The whole list takes about 95 minutes a layout.

``scripts/drc_windows.py`` now also prints such a seed list, lists the runs
that checked each window with ``--by-window``, and gives the content of
every window that no run checked, from the first run's copy of the final
DEF. Its earlier output is unchanged.

Windows not checked
-------------------

Fourteen windows were never drawn on either layout (``R`` over a register
file, ``r`` mostly over one, ``C`` a channel without rows, ``.`` checked),
north row first:

.. code-block:: text

   8  R . . . . R . . . . . . . . . . . .
   7  . . . . . R R . . . . . . . . . . .
   6  . . r C . . . . . . . . . . . . . .
   5  . . . . . . . . . . . . . . . . . .
   4  . . . . . . . . . . . . . . . . . .
   3  . . . . . . . . . . . . . . . . . .
   2  . . . C R R R . . . . . . . . . . .
   1  R . . . . . . . . . . . . . . . . .
   0  R . . . . R R . . . . . . . . . . .
      0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6 7

.. list-table::
   :header-rows: 1

   * - windows
     - content
     - signal vias
   * - 0,0 0,1 0,8
     - elastic buffers ``u_eb_yq`` and ``u_eb_xi`` with their halos, no rows
     - 110 to 153
   * - 5,0 6,0 4,2 5,2 6,2
     - delay buffers ``u_delay_yi`` and ``u_delay_yq`` and the channel between them, no rows
     - 9 to 263
   * - 5,7 6,7 5,8
     - delay buffers ``u_delay_xi`` and ``u_delay_xq`` and the channel between them, no rows
     - 50 to 208
   * - 2,6
     - 94 % ``u_eb_xq`` and its halo, 80 row cells
     - 412
   * - 3,2 3,6
     - between an elastic buffer and a delay buffer, no rows because the
       piece of row left between the halos is under 14 um
     - 45 and 57

The register files are black boxes without layout, so these windows hold
routing over and beside them and almost no cells. If they are drawn at
1.3 % a window a run like the others without rows, one of them needs about
75 runs on average, and all 13 that have no rows need about 240 runs (27
hours). We did not try that.
The wires in these windows were checked against the technology LEF's rules
by the whole sign-off's ``routing`` check in run r12, but the deck's own
rules never ran on them.

Not done
--------

* The deck on the 14 windows above, on either layout.
* Seeds 26, 27 and 29 on release 1.1, which reached no new window on
  release 1.0.
* Seeds beyond 29. The last new window came at seed 28, so the runs had not
  yet gone 20 seeds without one.
