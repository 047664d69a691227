Runs
====

One row per run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) against 888.9 ps, in ps; "ideal" means before the clock
tree. Area is standard-cell area without macros, in um2. Each run has a
short record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
   * - :doc:`r01_phase_alone`
     - e1cdfec
     - synthesis of ``jc_phase`` alone
     - -26 (ideal)
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r02_taps_sweep`
     - eaed8f8
     - synthesis, TMF_TAPS 2 to 6
     - -92 to -135 (ideal)
     - 
     - 
     - 
     - 
     - 29,438 to 40,373
     - 4,166 to 5,738
   * - :doc:`r03_first_place`
     - b40e0cf
     - placement, TMF_TAPS 4
     - +5.0 (ideal)
     - 0
     - -4.8 (ideal)
     - 
     - 
     - 34,345 (synthesis)
     - 
   * - :doc:`r04_place_taps6`
     - 749a8d3
     - placement, TMF_TAPS 6
     - +11.7 (ideal)
     - 0
     - -4.9 (ideal)
     - 
     - 
     - 42,641
     - 6,484
   * - :doc:`r05_first_signoff`
     - 749a8d3
     - routed, GDS, whole sign-off (FAIL, 8 checks)
     - -145.6 (flow); +11 (sign-off)
     - -4,331 (flow)
     - +29.1 SS, +10.1 FF
     - 1 edge at global route
     - 0
     - 46,544
     - 
   * - :doc:`r06_signoff_fixes`
     - 83cf4fc
     - routed, GDS, failing checks rerun
     - +7.6 (flow); +17.4 (sign-off)
     - 0
     - +21.2 SS, +6.2 FF (flow); +4.8 FF (sign-off)
     - 
     - 0
     - 46,642
     - 
   * - :doc:`r07_signoff_pass`
     - d25258a
     - routed, GDS, whole sign-off PASS
     - +17.3 (sign-off)
     - 0
     - +21.5 SS, +6.6 FF (sign-off)
     - 0
     - 0
     - 47,218
     - 6,891
   * - :doc:`r08_clean_signoff`
     - 0b3e64e
     - clean checkout to GDS, own checks, whole sign-off PASS
     - +17.3 (sign-off)
     - 0
     - +21.5 SS, +6.6 FF (sign-off)
     - 0
     - 0
     - 47,218
     - 6,891
   * - :doc:`r09_outline_frozen`
     - 1fa9d2c
     - outline and pins frozen, whole sign-off PASS, record renewed
     - +11.6 (sign-off)
     - 0
     - +16.8 SS, +7.6 FF (sign-off)
     - 0
     - 0
     - 46,881
     - 6,911
   * - :doc:`r10_release_1_0`
     - b01b2b8
     - release 1.0: clean checkout to GDS, own checks, whole sign-off PASS,
       ``--release`` PASS
     - +11.6 (sign-off)
     - 0
     - +16.8 SS, +7.6 FF (sign-off)
     - 0
     - 0
     - 46,881
     - 6,911
   * - :doc:`r11_eco_terr_invert`
     - 14e5040 and the fixes after it
     - ECO 1 (TERR_INVERT) on release 1.0's routed database, whole
       sign-off of its configuration PASS, recorded
     - +11.3 (sign-off)
     - 0
     - +16.8 SS, +7.8 FF (sign-off)
     - 0
     - 0
     - 47,012
     - 6,924
   * - :doc:`r12_release_1_1`
     - 9706357
     - release 1.1: clean checkout to both GDS, own checks on both layouts,
       both whole sign-offs PASS, ``--release`` PASS for both
     - +11.6, +11.3 (sign-off)
     - 0
     - +7.6, +7.8 FF (sign-off)
     - 0
     - 0
     - 46,881, 47,012
     - 6,911, 6,924
   * - :doc:`r13_eco_equiv_patched`
     - 37e3e69
     - the ECO's patched netlist proved through the fresh synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r14_drc_windows`
     - 1f7f382
     - seeded ``drc`` runs on releases 1.0 and 1.1, 148 of 162 windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - :doc:`r15_power_levers`
     - 6706d1a
     - power analysis, gated synthesis, tree and recovery trials
     - +5.0 (tree stage)
     - 0
     - 
     - 
     - 
     - 45,225
     - 
   * - :doc:`r16_release_1_2_layout`
     - 6706d1a
     - release 1.2 layout, whole sign-off PASS, recorded
     - +14.3 (sign-off)
     - 0
     - +7.9 FF (sign-off)
     - 0
     - 0
     - 45,865
     - 6,749
   * - :doc:`r17_release_1_2`
     - 6706d1a
     - clean checkout to the three GDS, own checks on all three, DRC seeds
       on release 1.2 (145 of 162 windows)
     - +14.3 (r16)
     - 0
     - +7.9 FF (r16)
     - 0
     - 0
     - 45,865
     - 6,749
   * - :doc:`r18_release_1_2_run`
     - 808785d
     - release 1.2's release run: ``make signoff`` from a clean checkout and
       ``--release`` for three configurations, all PASS; DRC seeds 1 to 34
       on release 1.2 (149 of 162 windows)
     - +14.3 (sign-off)
     - 0
     - +7.9 FF (sign-off)
     - 0
     - 0
     - 45,865
     - 6,749
   * - :doc:`r19_release_1_3_layout`
     - 2efb52c
     - release 1.3 at 833.33 ps: analysis, three attempts, whole sign-off
       PASS, recorded
     - +2.9 (sign-off, 833.33 ps)
     - 0
     - +10.4 FF (sign-off)
     - 0
     - 0
     - 47,643
     - 6,863
   * - :doc:`r20_release_1_3`
     - 2efb52c
     - release 1.3's release run: ``make signoff`` from a clean checkout and
       ``--release`` for four configurations, all PASS
     - +2.9 (sign-off, 833.33 ps)
     - 0
     - +10.4 FF (sign-off)
     - 0
     - 0
     - 47,643
     - 6,863
   * - :doc:`r21_spare_cells`
     - 864d5a3
     - release 1.4: spare groups after global placement, the open clock
       pins of the first layout, the Farrow regions tried and left off
     - +4.6 (router, 833.33 ps)
     - 0
     - +10.5 FF (router)
     - 0
     - 0
     - 47,207 and 960 spare
     - 6,933
   * - :doc:`r22_release_1_4_layout`
     - 0b61a2d
     - release 1.4's whole sign-off PASS with ``[frozen]`` on release 1.3,
       recorded; own checks, equivalence, hand-off, DRC windows
     - +9.9 (sign-off, 833.33 ps)
     - 0
     - +11.0 FF (sign-off)
     - 0
     - 0
     - 47,207 and 960 spare
     - 6,933
   * - :doc:`r23_release_1_4`
     - 0b61a2d
     - release 1.4's release run: ``make signoff`` from a clean checkout and
       ``--release`` for five configurations, all PASS
     - +9.9 (sign-off, 833.33 ps)
     - 0
     - +11.0 FF (sign-off)
     - 0
     - 0
     - 47,207 and 960 spare
     - 6,933
   * - :doc:`r24_control_align_eco`
     - a754cbf
     - release 1.5's metal-only stage on release 1.4's routed database:
       both ways timed on trial rewirings (the first misses by 202.7 to
       250.3 ps), the stage with the cut nets' wires kept
     - +157.2 (new paths), block +9.8 (router, 833.33 ps)
     - 0
     - +13.7 FF (new paths)
     - 0
     - 0
     - 47,207 and 960 spare, 3 used
     - 6,933
   * - :doc:`r25_release_1_5_layout`
     - 8020d61
     - release 1.5's whole sign-off (SIGNOFF PASS, recorded), own checks,
       equivalence, hand-off and the DRC windows that the change crosses
     - +9.9 (sign-off, 833.33 ps)
     - 0
     - +11.0 FF (sign-off)
     - 0
     - 0
     - 47,207 and 960 spare, 3 used
     - 6,933
   * - :doc:`r26_release_1_5`
     - 8020d61
     - release 1.5's release run: ``make signoff`` from a clean checkout and
       ``--release`` for six configurations, all PASS
     - +9.9 (sign-off, 833.33 ps)
     - 0
     - +11.0 FF (sign-off)
     - 0
     - 0
     - 47,207 and 960 spare, 3 used
     - 6,933
   * - :doc:`r27_ir_trial`
     - 933b566
     - static IR of release 1.4's routed database with the delay buffers at
       6.5 mW, before the derivative's outline
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r28_long_reach_first_layout`
     - b99a2a1
     - ``bagan_jc_lr``'s first layouts: the wrong macro view, the half
       select, whole sign-off of the second layout
     - -3.0 (sign-off, 833.33 ps)
     - -5.8
     - +10.8 FF (sign-off)
     - 0
     - 0
     - 49,709
     - 7,279
   * - :doc:`r29_long_reach_signoff`
     - 98d1242
     - ``bagan_jc_lr``'s whole sign-off after the clock ECO (SIGNOFF PASS,
       recorded), own checks, equivalence, hand-off
     - +3.4 (sign-off, 833.33 ps)
     - 0
     - +9.9 FF (sign-off)
     - 0
     - 0
     - 50,070
     - 7,360
   * - :doc:`r30_long_reach_release`
     - 745ac8f
     - ``bagan_jc_lr`` 1.0's release run: ``make signoff`` over seven
       layouts from a clean checkout, ``--release``; DRC seeds 1 to 40 on
       the derivative
     - +3.4 (sign-off, 833.33 ps)
     - 0
     - +9.9 FF (sign-off)
     - 0
     - 0
     - 50,070
     - 7,360
   * - :doc:`r31_crossing_layouts`
     - 2f34fb5 (RTL), d2dd20b (flow)
     - first layouts of release 1.6 and ``bagan_jc_lr`` 1.1, whole sign-off
       of each (all but ``record`` pass), the clock pair at +40 and -40 ps
       on the new and the earlier layouts
     - +13.4 and +13.2 (sign-off, 833.33 ps)
     - 0
     - +7.8 and +11.9 FF (sign-off)
     - 0
     - 0
     - 48,652 and 50,934
     - 7,129 and 7,511
   * - :doc:`r32_crossing_signoff`
     - 7bdf763
     - bench of the crossing releases, whole sign-offs with ``--record``
       (SIGNOFF PASS both), ``--release`` PASS on the working build, DRC
       seeds 1 to 40 on both layouts, landing checks
     - +13.4 and +13.2 (sign-off, 833.33 ps)
     - 0
     - +7.8 and +11.9 FF (sign-off)
     - 0
     - 0
     - 48,652 and 50,934
     - 7,129 and 7,511
   * - :doc:`r33_crossing_release`
     - f8883cc
     - release run of 1.6 and ``bagan_jc_lr`` 1.1: ``make signoff`` over
       nine layouts from a clean checkout, the earlier DEFs equal to their
       released hashes, ``--release`` of all nine configurations
     - +13.4 and +13.2 (sign-off, 833.33 ps)
     - 0
     - +7.8 and +11.9 FF (sign-off)
     - 0
     - 0
     - 48,652 and 50,934
     - 7,129 and 7,511
   * - :doc:`r34_reset_hold`
     - cd44e6d
     - releases 1.7 and ``bagan_jc_lr`` 1.2: AXI handshakes held from the
       fall of ``rst_cfg_n``, ``bagan_jc``'s ``DELAY`` step mended, new
       layouts, bench, whole sign-offs with ``--record`` and ``--release``,
       release run of ``make signoff`` over eleven layouts from a clean
       checkout
     - +11.8 and +12.1 (sign-off, 833.33 ps)
     - 0
     - +10.0 and +10.3 FF (sign-off)
     - 0
     - 0
     - 48,733 and 51,294
     - 7,090 and 7,601
