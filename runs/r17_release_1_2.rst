r17: release 1.2 from a clean checkout
======================================

We cloned commit 6706d1a into an empty folder, with ``build/`` linked to an
empty cache folder, and ran ``make signoff``. It rebuilt the three layouts
from the committed files and ran the own checks and the equivalence of the
gated netlist before the whole sign-offs:

.. list-table::
   :header-rows: 1

   * - release
     - final DEF (sha256)
     - own checks
     - whole sign-off
   * - 1.0
     - abddc324... (as r09)
     - 6 of 6
     - PASS, 29 checks
   * - 1.1
     - 853d44eb... (as r11)
     - 6 of 6
     - 31 checks passed, ``faults`` failed to copy the project (disk
       full); see below
   * - 1.2
     - 068b9fb9... (as r16)
     - 6 of 6, floorplan and scan check passed
     - PASS, 30 checks, the recorded figures included

``power-equiv`` proved the gated netlist against the patched RTL, and
``power-equiv-bad`` was found not equivalent as planted. Release 1.2's DEF
is byte-identical to the one that run r16 signed off.

What failed on the way
----------------------

After 42 minutes the machine ran out of memory while the ECO's whole
sign-off was starting, beside two streams of seeded DRC runs on release
1.2, and the kernel ended ``make signoff`` (``Killed``). Release 1.0's
sign-off had passed. The two remaining sign-offs were run again in the same
build, one after the other, with the commands of the ``signoff`` target.
Release 1.2's passed. Release 1.1's passed every check but ``faults``,
whose 15 copies of the project stopped with ``No space left on device``:
earlier sign-off runs had left 39 GB of copies in the temporary folder.
With those removed, ``--only faults`` ran again in the same build with an
``--out`` of its own; its verdict is given at the end of this record.

DRC windows of release 1.2
--------------------------

The 14 seeds of ``make drc-windows`` (1 2 4 10 15 16 17 18 19 20 23 24 25
28) ran on release 1.2 with 0 violations beyond the stock rules, about 7
minutes each at 3 threads. Together they checked 145 of the 162 windows.
The draw follows the routing of each layout, so these seeds drew a
slightly different set here than on releases 1.0 and 1.1 (run r14). Not
checked on release 1.2:

.. code-block:: text

   not checked: 0,0 5,0 6,0 0,1 3,2 4,2 5,2 6,2 3,4 4,5 2,6 3,6 5,6 0,7 6,7 0,8 5,8

Thirteen of them lie over the register files or in the row-less channels
beside them, as on the other layouts. Windows 3,4 and 4,5 hold full rows of
logic (2,027 and 1,977 cells), and 5,6 and 0,7 lie over the delay buffers
and an elastic buffer; these four were drawn on releases 1.0 and 1.1 but
by none of the 14 seeds here. More seeds were not run.

Not run
-------

``signoff run --release`` was not run for the three configurations on this
build: the six-hour limit of the session came first.

Release 1.1's faults, run again
-------------------------------

.. code-block:: text

   PASS  faults       15 of 15 items passed, 610 s
   SIGNOFF PARTIAL bagan_jc-terr_invert (not signed off): 1 passed; not run: ...

Together with the other 31 checks of the whole run this covers every check
of release 1.1's configuration on this build, but in two runs, not one
whole SIGNOFF PASS.
