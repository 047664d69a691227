r24: the metal-only change of release 1.5 and its trials
========================================================

Release 1.5 makes the four fields of one ``CONTROL`` write act on the LMS
in the same core cycle (specification, One CONTROL write, one core cycle).
The change is made by ``flow/eco_metal.tcl`` on release 1.4's final
database (``build/spare/final``, DEF e262e60d) from the rewiring list
``eco/control_align/rewiring.txt``, then finished as every layout is
(``make align-layout``). This record covers the choice between the two ways,
the attempts at the stage, and the layout that went to sign-off (run r25).

Choosing the way
----------------

Each way was made as a trial rewiring in a scratch folder and timed with
release 1.4's sign-off parasitics (run r22, SS and FF) and the stage's own
extraction for the nets it rewired, in the functional mode of
``constraints/fast_func.sdc``, one corner a session (``make align-timing``,
``ALIGN_DIR`` and ``ALIGN_REWIRING`` pointing at the trial). The trial of
the first way is ``tests/cases/control_align/trial_sign.txt``.

.. code-block:: text

   align setup  SS  sign_xi   into  -202.7 ps  u_regs.terr_invert_q[0]$_DFFE_PP_/QN -> u_tmf_xi.tap[5][2]$_SDFFE_PP0P_/D
   align setup  SS  sign_xq   into  -223.2 ps  u_regs.terr_invert_q[1]$_DFFE_PP_/QN -> u_tmf_xq.tap[4][13]$_SDFFE_PP0P_/D
   align setup  SS  sign_yi   into  -204.2 ps  u_regs.terr_invert_q[2]$_DFFE_PP_/QN -> u_tmf_yi.tap[2][5]$_SDFFE_PP0P_/D
   align setup  SS  sign_yq   into  -250.3 ps  u_regs.terr_invert_q[3]$_DFFE_PP_/QN -> u_tmf_yq.tap[2][4]$_SDFFE_PP0P_/D
   align hold   FF  sign_xq   into   107.7 ps  (worst of the four)

   align setup  SS  lms_enable  into  591.8 ps  u_regs.control_q[0]$_DFFE_PP_/QN -> SPARE_g4_1_DFFHQNx1_23/D
   align setup  SS  lms_freeze  from  165.9 ps  SPARE_g4_1_DFFHQNx1_22/QN -> u_tmf_xi.tap[4][14]$_SDFFE_PP0P_/D
   align setup  SS  lms_bypass  from  157.2 ps  SPARE_g4_1_DFFASRHQNx1_24/QN -> u_tmf_xi.tap[4][14]$_SDFFE_PP0P_/D
   align hold   FF  lms_enable  into   21.8 ps  u_regs.control_q[0]$_DFFE_PP_/QN -> SPARE_g4_1_DFFHQNx1_23/D
   align hold   FF  lms_freeze  into   15.5 ps  u_regs.control_q[1]$_DFFE_PP_/QN -> SPARE_g4_1_DFFHQNx1_22/D
   align hold   FF  lms_bypass  into   13.7 ps  u_regs.control_q[2]$_DFFE_PP_/QN -> SPARE_g4_1_DFFASRHQNx1_24/D
   align hold   FF  lms_*       from  110.0 ps  or more

The first way fails by 200 to 250 ps. Its worst path in lane ``xi``
starts at ``clk_cfg`` (45 ps of uncertainty instead of 25, and no common
clock path to take back), goes through the weak inverter after
``terr_invert_q[0]`` across to the filter (80.1 ps) and a spare XOR2
(58.9 ps), and then through the sign's buffer tree, which was already the
tightest path of each lane at +20.5 to +27.7 ps. No wire can take that
back, so the way is not open to a metal-only change. The second way keeps
at least 157.2 ps of setup and 13.7 ps of hold on its new paths, both above
the 10 ps that the change must keep, and was taken.

Attempts at the stage
---------------------

The first stage run took the wires off every net that lost a pin and
routed those nets again on M2 to M4. The route closed with no violation,
but the rerouted nets lost a piece of M5 and two V4 vias that had nothing
to do with the change, so M5 and V4 would have changed too:

.. code-block:: text

   nets: 52086 before, 52089 after, 10 with changed wires
   M5                  0        1
   via VIA45           0        2
   changed layers: M2 M3 M4 M5 via VIA12 via VIA23 via VIA34 via VIA45

The router's incremental global route takes a cut net's branch to the pin
it lost off by itself and keeps the rest of the net's wires, so the stage
now removes no wire. The second run changed only what the change needs:

.. code-block:: text

   metal eco: 3 spares used, 6 pins moved, 10 nets touched
   [INFO DRT-9862] 5 nets go on from parts of the wires that an incremental global route took off.
   [INFO DRT-0199]   Number of violations = 0.
   nets: 52086 before, 52089 after, 10 with changed wires
   special nets: unchanged
   changed layers: M1 M2 M3 M4 V1 V2 V3
   windows crossed: 9,3 9,4 10,3 10,4

M1 changes only by the landings of the new V1 vias on the cells' pins
(13 added, 11 removed), which sign-off's ``frozen`` check counts on M1.
The first whole-run attempt listed M1 among the layers to keep and failed
on exactly those landings (``fail layer/M1: 8 changes``), so M1 was taken
off the kept list. Finishing added no filler (``Placed 0 filler
instances``), and the components of the final DEF equal release 1.4's.

The stage and the finish take about 20 s at 8 threads.

Left open
---------

The trial timing reads the rewired nets from the router's extraction, not
from sign-off's, so the hold figures of the new paths are rechecked on the
whole sign-off's parasitics in run r25.
