r12: release 1.1
================

Release 1.1 is release 1.0 and ECO 1 (``TERR_INVERT``, run r11). A fresh
clone of commit 9706357, with an empty build folder, ran the release
commands one after the other:

.. code-block:: text

   make signoff                                          35 min 19 s
   signoff run signoff/bagan_jc.toml --release \
     --out build/signoff_release                         11 min 21 s
   signoff run signoff/bagan_jc-terr_invert.toml --release \
     --out build/terr_invert/signoff_release             10 min  7 s

``make signoff`` synthesized release 1.0, built its layout to the GDS, the
ECO's patched sources, synthesis and patch, the ECO stage on release 1.0's
final database and the ECO's GDS, ran the six own checks on both layouts
and both whole sign-offs. Release 1.0's final DEF is byte for byte that of
r09 and r10 (sha256 abddc324...), and the ECO's is that of r11 (sha256
853d44eb...).

.. code-block:: text

   checks: 6 passed, 0 failed                       (release 1.0 layout)
   checks: 6 passed, 0 failed                       (ECO layout)
   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bagan_jc-terr_invert: 31 passed; not applicable: antenna, levels, faults

   (--release)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS bagan_jc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS bagan_jc-terr_invert: 31 passed; not applicable: antenna, levels, faults

Both release reports hold ``"release": true`` and no check left out. The
figures equal those of r09 (release 1.0: setup +11.6 ps, hold +7.6 ps at FF,
46,881 cells, 60.13 mW, 2.31 %) and of r11 (ECO: setup +11.3 ps, hold
+7.8 ps, 47,012 cells, 202 added, 71 removed, 798 nets rerouted, 60.16 mW,
2.31 %).

Release 1.1 against release 1.0
-------------------------------

ECO 1 adds ``CONTROL[7:4]`` (``TERR_INVERT``), one bit per data lane that
negates the lane's timing error in its LMS update (``doc/interface.rst``).
It was made by the statement of work's ECO procedure on release 1.0's
routed database. The RTL, model and bench changes are patches in
``eco/terr_invert``, which make applies to a copy in
``build/terr_invert/src``, and ``rtl/`` is as released. The ECO stage
(``flow/eco_functional.tcl`` with the patch of ``scripts/eco_cones.py``)
adds 8 registers and 188 cells copied from a fresh synthesis, rewires 13
pins of the four lanes' sign trees and removes 71 cells that drive nothing
after the patch. It places only the new cells and routes incrementally. Its
sign-off configuration, ``signoff/bagan_jc-terr_invert.toml``, has the same
limits, modes, macros and bump sites as release 1.0's, a ``[frozen]`` table
on release 1.0's DEF, and goals on the size of the change.

Figures from the ECO's whole sign-off (run r11, recorded) and this run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (r09)
     - release 1.1 (r11)
   * - setup ``func`` at SS; hold at SS and FF
     - +11.6 ps; +16.8, +7.6 ps
     - +11.3 ps; +16.8, +7.8 ps
   * - LMS update paths (into the taps), worst lane: setup at SS, hold at
       FF (``make lms-slack``, flow timer on sign-off's SPEF)
     - +52.5 ps, +40.4 ps
     - +49.7 ps, +40.6 ps
   * - ports, pins, pin order, outline, placement, clock tree
     - 
     - unchanged apart from the listed cells (sign-off ``frozen``)
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 202, 71, 0, 0; 798 (goals 240, 71, 0, 0; 1,000)
   * - placed cells; power at TT; static drop (estimates)
     - 46,881; 60.13 mW; 2.31 %
     - 47,012; 60.16 mW; 2.31 %
   * - coverage; mutants
     - 100 %, 100 %; 29 of 30, 18 of 20
     - 100 %, 100 % (665 lines, 223 branches); 29 of 30, 18 of 20
   * - polarity run (xi and yq returned inverted, their bits set): error
       power removed
     - 
     - 9.68 dB, equal to the normal run bit for bit (tolerance 0.9 dB)

Hand-off, read-back and checks of the ECO layout
-------------------------------------------------

On the main build, whose two layouts are byte for byte these, ``make
handoff`` wrote the ECO's views, and ``make eco-handoff-checks`` passed:
the abstract (498 pins against each of the three Liberty views, 42 of 42
straps joined, 0 router violations, one connected route to each edge) and
the view comparison (100 figures at SS and FF within 1 ps). ``make
sdc-readback`` and ``make eco-sdc-readback`` passed 72 figures each, and
``sdc-readback-bad`` failed as planted. CI from a clean clone of commit
eedeced (the same checks as 9706357) with an empty HOME printed
``ci: 19 passed, 0 failed`` in 18 min 46 s, under the load of the release
runs.

DRC windows
-----------

Sign-off's ``drc`` runs the deck on 36 of the die's 162 windows (10 um, 18
by 9), and each ``--seed`` draws others. The draw depends on the seed alone,
so the same seeds checked the same windows on both layouts. Each layout got
the default draw of its whole sign-off and seeds 1 to 22, each run with its
own ``--out`` (``make drc-windows``), and every one of the 23 runs passed
with 0 violations beyond the stock rules. ``scripts/drc_windows.py`` finds
each run's windows from its clipped GDS; on either layout they cover 143 of
the 162 windows. Times each window was checked, north row first:

.. code-block:: text

       0  4  9  4  2  0  1  3  8  4  1  3  4  6  9  4  7  1
       1  6  8 10  2  0  0  5  9  9  6  8 10  9 10 10 11  3
       1 10  0  0  1  1  0  2  4  6  6  7  6 12  8 12  7  4
       1  4  2  5  1  9  6  5  6  8  9  5  8  6  8  9  4  6
       0  8  9  6  3  4  8 10  6  6  7  5  9  8 11 14  4  3
       4  6  2  4  6  8  7  5 10 13  7  6  4  7  4  8 11  0
       6  6  1  0  0  0  0  2  4  7  5  8  9  8  8  5  5  0
       0  7  4  5  4  1  0  6  7  9  2  3  8  5  8  4  5  6
       0  9  4  4  4  0  0  1  4  4  4  7  2  5  4  4  2  3

The 19 windows that no draw reached are column,row 0,0 5,0 6,0 0,1 6,1 3,2
4,2 5,2 6,2 17,2 17,3 0,4 2,6 3,6 6,6 5,7 6,7 0,8 5,8. Most lie over the
register files, which have no layout of their own, or on the west and
east edges, and the last seeds added almost no new window (seed 22 one,
seed 18 none). They stay unchecked by the deck, and ``make drc-windows``
fails on them.

Not checked
-----------

* The patched synthesis netlist against the patched RTL by the equivalence
  tool (no verdict in 15 minutes). ``equiv`` proves it against the ECO
  layout.
* Sign-off's mutant draws on the ECO's added RTL lines (none fell there).
