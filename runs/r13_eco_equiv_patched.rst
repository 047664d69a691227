r13: equivalence of the ECO's patched netlist
=============================================

The ECO's sign-off netlist (``files.synth`` of the ECO configuration) is
release 1.0's synthesis netlist with the patch of ``scripts/eco_cones.py``.
Its direct proof against the patched RTL, ``make eco-equiv-patched``, gave no
verdict in 15 minutes (r11). This run proves it in two steps instead. ``make
eco-equiv`` proves the fresh synthesis of the patched RTL against that RTL,
and the new ``make eco-equiv-chain`` (``tools/eco_equiv.mk``) proves the
patched netlist against the fresh synthesis. The two proofs read the same
fresh netlist, so together they cover the patched netlist.

Method
------

Both netlists keep the RTL's register names, and each holds the same 6,911
registers. The new job therefore pairs the registers by name and compares
them one to one, so only the logic between registers, ports and macro pins
is compared. That logic was built anew by the fresh synthesis, the
arithmetic included (3,833 full adders against 3,765 in release 1.0's
netlist and in the patched one). As in ``make equiv``, all five clocks
are listed, ``scan_en`` is held low, ``scan_out`` is taken off both netlists
and the glitch and crossing rule is off. The budget is 30 minutes at 4
threads.

The inputs were the netlists as built, held with ``-o`` because the working
tree then held a changed synthesis script, which would have started a new
synthesis:

.. list-table::
   :header-rows: 1

   * - netlist
     - sha256
   * - fresh synthesis, ``build/terr_invert/synth``
     - 34561f67...
   * - patched, ``build/terr_invert/synth_patch``
     - 25ac85d8...

.. code-block:: text

   make -f Makefile -f tools/eco_equiv.mk -o build/terr_invert/synth/bagan_jc.v \
     -o build/terr_invert/synth_patch/bagan_jc.v eco-equiv-chain
   make -f Makefile -f tools/eco_equiv.mk -o build/terr_invert/synth/bagan_jc.v \
     -o build/terr_invert/synth_patch/bagan_jc.v eco-equiv-chain-bad
   make -o build/terr_invert/synth/bagan_jc.v -o build/terr_invert/src/rtl/files.f equiv \
     EQUIV_NETLIST=build/terr_invert/synth/bagan_jc.v EQUIV_FILES=build/terr_invert/src/rtl/files.f \
     EQUIV_STAGES=build/terr_invert/synth/stages EQUIV_DIR=build/terr_invert/equiv_chain/fresh \
     EQUIV_THREADS=4 EQUIV_WALL_S=1800

The Makefile did not include ``tools/eco_equiv.mk`` yet, so it was given
with ``-f``. The third command is the recipe of ``make eco-equiv`` with its
own folder and 4 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - proof
     - target
     - result
     - compare points
     - wall time
   * - fresh synthesis against the patched RTL
     - ``equiv`` as in ``eco-equiv``
     - equivalent (exit 0)
     - 1,311
     - 12 s
   * - patched netlist against the fresh synthesis
     - ``eco-equiv-chain``
     - equivalent (exit 0), 6,911 registers paired, none left over
     - 15,165
     - 15 s
   * - the same with xi's sign register on a constant
     - ``eco-equiv-chain-bad``
     - not equivalent (exit 1), one point:
       the data pin of ``u_tmf_xi.sign_transport``
     - 15,165
     - 1.3 s

The 15,165 points are 205 outputs, 13,854 register pins and 1,106 macro
pins. The chain run took 67 s of CPU time and 1.3 GB. The logs and
reports of all three are in ``build/terr_invert/equiv_chain``.

The first run of the job, at 2 threads, passed in 23 s. A second run beside
it, with the synthesis stages of both netlists as hints, was stopped after
about a minute without a verdict, once the first had passed. The hints are not
needed, and the target gives none.

The bad input is ``tests/cases/eco_equiv_bad.sed`` applied to a copy of the
patched netlist. That netlist writes each instance on one line, where the
sed range runs on to the next line and would also tie xq's sign register.
The target therefore keeps the script to xi's line and checks that exactly
one line changed.

What stays unproved
-------------------

* The chained result carries the assumptions of ``make eco-equiv``:
  registers are free rather than paired with the RTL, ``scan_en`` is low,
  ``scan_out`` is not compared, glitches on clocks and resets and clock
  domain crossings are not checked, and the nine macros are compared at
  their pins only.
* The chain holds for these two files. A new fresh synthesis or a new patch
  needs both proofs again.
* ``make eco-equiv-patched`` was not run again and still has no verdict.
* The routed ECO netlist is covered by sign-off's ``equiv`` check (r11), not
  by this run.
* ``eco-equiv-chain`` and ``eco-equiv-chain-bad`` are not part of CI or
  ``make signoff``.
