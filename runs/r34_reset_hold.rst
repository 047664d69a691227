r34: releases 1.7 and bagan_jc_lr 1.2, configuration reset and DELAY step
=========================================================================

Two faults of release 1.6 and ``bagan_jc_lr`` 1.1 are mended in the RTL,
and both blocks are laid out anew and signed off.

Cause and fix
-------------

A configuration reset applied alone let the AXI port take requests that
were then never answered. ``jc_reset_sync`` clears its two asynchronous
stages as the port falls, but the domain reset leaves through two plain
stages behind them, so it reaches ``clk_cfg`` logic at the third
``clk_cfg`` edge. In those edges ``write_ready_q``, ``read_ready_q``,
``bvalid_q`` and ``rvalid_q`` kept handshaking: a write or read could be
taken, its command could reach the core, and the reset then cleared the
waiting response. The chain now also gives ``early_rst_n`` from its second
asynchronous stage, which falls with the port and is released two edges
before ``rst_n``. ``jc_regs`` holds ``AWREADY``, ``WREADY``, ``ARREADY``,
``BVALID``, ``RVALID`` and both takes low while it is low. The second stage
was chosen over the first so that no logic reads a stage that can be
metastable at the release.

In ``bagan_jc``'s ``jc_delay_buf`` the read address took ``DELAY`` of cycle
c - 1 and its word left the macro in cycle c + 1, while the half select and
the valid tap took ``DELAY`` of cycle c. At every step in traffic one word
therefore came out with the valid bit of the new delay, and on an odd step
from the other half of the packed pair. ``DELAY`` and the half select are
now registered once more (``delay_q``, ``upper_read_q``, eight flip-flops a
lane), as ``bagan_jc_lr`` has always done. The data's timing from a write
is unchanged, and the valid bit now changes with it.

Both are patches on the earlier releases (``eco/reset_hold``,
``derivative/long_reach_reset_hold``), laid out with the settings, outline,
pins and spare groups of releases 1.6 and 1.1 (``make reset-hold-layout``,
``lr-reset-hold-layout``, 260 s and 264 s at 8 threads). No ECO was needed.

Bench
-----

Two new runs, from the interface and the specification:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - release 1.6, ``bagan_jc_lr`` 1.1
   * - ``reset_cfg_hold``
     - an ``ALIGN`` write, a ``CONTROL`` write, a setting read and a tap
       read held across a configuration reset alone, falling 0 to 4.5
       ``clk_cfg`` cycles after the request; every edge of the reset
       judged; the held request taken 6 edges after the release and
       answered as usual
     - 50 errors each: readies and valids high at reset edges, requests
       taken there, ``ALIGN`` and ``BYPASS`` acting from them
   * - ``delay_step``
     - steps of 1 to 123 up and down on every data lane with random
       invalid words, on both halves of the packed pair, every output word
       and valid bit compared
     - release 1.6: 44 errors, one for each lane change; ``bagan_jc_lr``
       1.1 passes
   * - ``reset_cfg``
     - now judged from the first ``clk_cfg`` edge of the reset
     - 2 errors each

``make reset-hold-bench`` (21 runs) and ``lr-reset-hold-bench`` (28) pass,
and the bad targets accept only errors of the expected kinds. Seven faults
planted at the port each fail ``reset_cfg_hold``.

Sign-off's bench takes at most twelve runs. The first version chained the
new tests with an earlier one in a loop around the test selection, and the
compiled bench's largest function (340,000 lines of C++) then took over
half an hour to compile. The new tests now run in processes of their own
and the selection is called once, as before (303,000 lines, bench in 478 s
of the whole run). Sign-off runs them ahead of ``reset_core``
(``lr_delay_change`` on ``bagan_jc_lr``) with ``+before``, and the project's
bench runs that run too.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bagan_jc-reset_hold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bagan_jc_lr-reset_hold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (r32)
     - release 1.7
     - ``bagan_jc_lr`` 1.1 (r32)
     - ``bagan_jc_lr`` 1.2
   * - setup at SS, ``func``
     - +13.4 ps
     - +11.8 ps
     - +13.2 ps
     - +12.1 ps
   * - hold at FF
     - +7.8 ps
     - +10.0 ps
     - +11.9 ps
     - +10.3 ps
   * - placed cells
     - 48,652
     - 48,733
     - 50,934
     - 51,294
   * - power, static drop (estimates)
     - 60.9 mW, 2.30 %
     - 60.2 mW, 2.30 %
     - 72.3 mW, 2.63 %
     - 72.8 mW, 2.65 %
   * - lines, branches covered
     - 99.1 %, 98.7 %
     - 99.1 %, 98.7 %
     - 98.6 %, 97.8 %
     - 98.6 %, 97.8 %
   * - mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The surviving mutants are the same four. The whole runs took 1,089 s and
966 s at 12 threads with ``--record``, and ``--release`` passed on
both (30 passed each, the record among them, 776 s and 858 s). The clock pair passes at +40 ps and -40 ps on both
(``make clock-pair``, 1,029 s at 4 threads); the router's timing leaves
55.3 ps for a late ``clk_cfg`` at SS and 65.2 ps for an early one at FF on
release 1.7 (55.6 ps and 69.9 ps on ``bagan_jc_lr`` 1.2). The own checks with their bad
inputs, equivalence of the routed netlists (EQUIVALENT, and NOT-EQUIVALENT
at ``s_axi_rdata[0]`` on the bad input), the hand-off checks and the SDC
read-back (72 of 72 on release 1.7, 72 of 72 on ``bagan_jc_lr`` 1.2, where 1.1 missed 1) pass.

Release run
-----------

Commit cd44e6d, which holds the record of both runs, was cloned into an
empty folder with ``build/`` linked to an empty cache folder, and ``make
signoff`` ran from start to end with no step by hand, at the lowest CPU
priority, beside the ``--release`` runs and DRC seeds of the working build.
It took 6,033 s with a largest process of 6.8 GB.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - releases 1.0 to 1.6, ``bagan_jc_lr`` 1.0 and 1.1
     - 2,652 in all
     - nine DEFs equal to their released hashes; the bad copy fails
   * - release 1.7 and ``bagan_jc_lr`` 1.2 layouts
     - 268, 246
     - DEFs 117fc3e03509d5d2... and cae1f0c077f6eefc..., equal to the
       working build's
   * - own checks, equivalence, bench, hand-off checks
     - 391
     - pass, each bad input fails
   * - whole sign-offs
     - 802, 886
     - SIGNOFF PASS, 30 passed each (the record compared)
   * - clock pair, table ranges
     - 635, 151
     - four edges pass; no arc above its tables

The landing checks (``.ci/run`` with an empty ``HOME``) passed 41 steps in
1,566 s on a clone of bb357f8, beside the first whole sign-off, and in
1,341 s on a clone of da07478 with nothing else running.

Not done
--------

Seeds 1 to 8 of ``make drc-windows`` on release 1.7 drew 120 of 162
windows, and seeds 1 to 6 on ``bagan_jc_lr`` 1.2 drew 116 of 180, all
clean. The other windows, most of them with row cells, were drawn by no
run. ``--release`` ran on the working build, not on the release run's
build, whose DEFs are the same. The path from ``rst_cfg_n`` through the
second stage's clear to the AXI outputs and the takes is asynchronous: a
request whose take coincides with the fall may be taken or not, and the
bench places the fall 0.1 ns after an edge or in mid-cycle only.
