r32: releases 1.6 and bagan_jc_lr 1.1, bench, recorded sign-off and DRC windows
===============================================================================

The layouts are those of r31 (DEFs a372a9e08adff2d7... and
7cb7f9eb0ec73b93...), unchanged. This run adds the bench of the new
function, records both whole sign-offs, runs ``--release`` on the working
build and draws the DRC windows with seeds 1 to 40.

Bench
-----

The model takes the copies as patches (``eco/crossing/model.patch``,
``derivative/long_reach_crossing/model.patch``), and its tests pass (66 and
74). The stage at which the model reads each field was measured on release
1.5's RTL first, since the earlier model was not cycle-exact for
``TONE_INC``, ``KF``, ``TONE_THR``, ``SCALE``, ``DELAY`` and ``LOOP.L``
(each 1 to 3 cycles off, none of them compared at that cycle before).
With every write moved one cycle earlier, release 1.5's RTL matches the new
model field by field, which shows the specification's "one core cycle
later" for each field rather than assuming it.

Three new runs (``tb/jc_crossing_tests.svh``), each against the model:

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - releases 1.6, ``bagan_jc_lr`` 1.1
     - bad input
   * - ``crossing_latency``
     - every field and the tap write at exact cycles, taps and ``ESTIMATE``
       read at exact cycles in closed loop; then the first read to show a
       tap write, a ``STATUS`` clear and an ``ALIGN``
     - pass; each command first seen 4 core cycles after the write is taken
     - release 1.5's and ``bagan_jc_lr`` 1.0's RTL: 3,671 errors, output
       mismatches from model cycle 412 (the first timed write is at 400),
       read mismatches, and the three sweeps at 2
   * - ``crossing_core_reset``
     - review finding F1: the core alone in reset, every configuration
       register written and read back during the reset and in the first
       ``clk_cfg`` cycle after it, SLVERR with data 0 from core addresses,
       the ``DELAY`` written in reset in use afterwards
     - pass
     - reads through reset copies (``tests/cases/crossing/copy_read_bad.sed``):
       30 errors, all reset values
   * - ``crossing_read_after_write``
     - writes as fast as the handshake takes them, a read in the first
       cycle of ``BVALID`` after each command, two aligns and a clear with
       two tap writes one handshake slot apart
     - pass
     -

``make crossing-bench`` runs release 1.5's runs and the new ones (18 pass,
16.000 samples a cycle), and ``make lr-crossing-bench`` 25. The bad targets
accept only errors of the expected kinds. ``control_align`` now expects the
four fields one core cycle after the response.

Weak points that the bench states itself: ``SETTLE`` is read only when the
tone tracker restarts, so a one-cycle-late read is not excluded; a
one-cycle error in ``OFFSET`` or ``OFFSET_CK`` is visible at no port; and
``ALIGN`` is timed through reads, which step two core cycles at a time.
The mutant that inverts a reset bit of ``u_lane_rd_yq.fill_q`` survives on
both: a read now returns the core state one core cycle earlier, so
``fill_q`` holds its reset value only while the configuration side still
answers SLVERR. A hand-planted copy of the mutant fails ``reset_core`` on
``bagan_jc_lr`` 1.0 and passes every run on 1.1.

Sign-off
--------

The whole runs with ``--record`` at 12 threads (875 s and 1,071 s):

.. code-block:: text

   SIGNOFF PASS bagan_jc-crossing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bagan_jc_lr-crossing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals r31's first runs (setup +13.4 and +13.2 ps at SS,
hold +7.8 and +11.9 ps at FF, 60.87 and 72.27 mW, 2.30 % and 2.63 % of
drop, estimates), apart from the bench's. Sign-off's bench now holds the
three new runs among its 12, so it leaves out ``delay``, ``reset_cfg`` and
``terr_invert`` for ``bagan_jc`` (``lms``, ``terr_invert`` and ``lr_lead``
for ``bagan_jc_lr``), and line and branch coverage read 99.1 % and 98.7 %
(98.6 % and 97.8 %) against 100 % in r31. Mutants: 28 of 30 and 18 of 20 on
both, the survivors being the three of every release and ``fill_q``'s.

``--release`` on the same build:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS bagan_jc-crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bagan_jc_lr-crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two ``--release`` runs took 911 s and 1,002 s at 12 threads, one after
the other, with no DRC run beside them.

DRC windows
-----------

``make drc-windows`` ran seeds 1 to 40 on each layout (80 runs at 3
threads, five side by side, never beside a whole sign-off: paused for the
``--record`` and ``--release`` runs). Every run gave ``PASS drc`` with no
marker beyond the stock rules. With sign-off's own draw:

.. list-table::
   :header-rows: 1

   * - layout
     - windows drawn
     - not drawn
   * - release 1.6
     - 152 of 162, window 17,8 among them
     - 0,1 3,2 4,2 5,2 6,2 3,6 5,7 6,7 0,8 5,8, none with a row cell
   * - ``bagan_jc_lr`` 1.1
     - 161 of 180
     - 5,0 6,1 3,2 4,2 5,2 6,2 2,3 3,3 4,3 6,3 7,3 0,5 3,6 4,6 3,7 6,7 6,8
       0,9 6,9; all but 7,3 without a row cell, and 7,3 holds 1,079 row
       cells, half of its area under macro keep-outs

Window 7,3 of ``bagan_jc_lr`` 1.1 was drawn by none of the 40 seeds and is
left unchecked. The wiring over the register files in the undrawn windows
was checked by no run.

Landing checks
--------------

``.ci/run`` with an empty ``HOME`` on a clone of 7bdf763 passed all 35
steps in 1,148 s (19.1 minutes), beside the ``--release`` run of release
1.6. The new steps are the lock, model tests, new bench runs and bad inputs
of both new configurations.

Not run
-------

No ``make signoff`` from a clean checkout was run on these commits, so
releases 1.6 and ``bagan_jc_lr`` 1.1 are signed off but not released, and
this run did not rebuild releases 1.0 to 1.5 and ``bagan_jc_lr`` 1.0
(``make released-defs`` compared their DEFs in the working build with the
released hashes, all seven equal).
