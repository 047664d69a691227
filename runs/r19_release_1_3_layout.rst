r19: release 1.3, the 1.2 GHz layout
====================================

Release 1.3 is release 1.2's function (the patched RTL with clock gates)
with the core and converter clocks at 833.33 ps and ``clk_cfg`` at
1,666.66 ps, on release 1.2's outline and pins. Its constraints are
``constraints/fast_flow.sdc`` and ``fast_func.sdc``, its settings
``flow/fast/settings.mk`` (release 1.2's and the new constraints), and its
sign-off configuration ``signoff/bagan_jc-fast.toml``.

Analysis
--------

Release 1.2's routed database, timed at the new periods with the SS
parasitics of run r16, fails 1,154 endpoints, worst -41.4 ps in the core
and -63.3 ps on the configuration read (``make`` runs of
``scripts/speed_grade.tcl`` and ``speed_grade.py``; the table is in the
Speed grade section of ``doc/plan.rst``). Every failing group is logic
depth inside a unit, with 0.2 to 5 % of the delay in the wires. The timing
came first; the plan's section was written after attempt 1 had been laid
out, with the figures of this analysis.

Attempts
--------

Each attempt ran the whole flow at 8 threads (about 4.5 minutes to the
GDS). WNS is the flow's own at SS after the stage named.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - routed WNS
     - final WNS
     - sign-off setup, hold (FF)
     - outcome
   * - 1
     - gated synthesis at the new periods (40,763 cells, area +0.7 %),
       release 1.2's flow and threshold recovery
     - -2.0 ps
     - -2.2 ps
     - +2.9 ps, +10.4 ps (``--only slack,electrical``)
     - met; five register-file pins above their tables (below)
   * - 2
     - attempt 1 with ``set_max_transition 200`` on the whole design in the
       flow SDC
     - -12.2 ps
     - -12.4 ps
     - not run
     - dropped: the slew repair moved and buffered cells throughout, and
       the CORDIC and Farrow paths lost 10 ps
   * - 3
     - attempt 1 with the ECO stage buffering each register-file pin slower
       than 200 ps (``MACRO_PIN_SLEW``, 4 pins)
     - -2.0 ps
     - -2.2 ps
     - +2.9 ps, +10.4 ps
     - the release

Attempt 3 routes exactly as attempt 1 up to the ECO stage, and its four
buffers left the worst path as it was (+2.93 ps at sign-off both times).
The flow reads 5 to 7 ps below sign-off, as in release 1.2 (+7.5 against
+14.3 ps). No threshold swap beyond the flow's own, clock
latency or RTL change was needed.

Whole sign-off
--------------

The first whole run failed ``power``, ``ir`` and ``record``: the workload
ran at the design file's 888.9 ps, and sign-off wants the workload at the
signed-off period. The grade now has its own design file
(``flow/fast/design.json``, the ECO's with the new periods and SDC), so the
locked bench runs unchanged at 833.33 ps. The second run, with
``--record``:

.. code-block:: text

   figures: ... power_mw=59.547 period_ns=0.83333 setup_slack_ns=0.00293 hold_slack_ns=0.010435 ...
   SIGNOFF PASS bagan_jc-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r16)
     - release 1.3
   * - periods, core and converters, ``clk_cfg``
     - 888.9, 1,777.8 ps
     - 833.33, 1,666.66 ps (goals 0.8334 and 1.6667 ns met)
   * - setup at SS, ``func``
     - +14.3 ps
     - +2.9 ps
   * - hold at FF
     - +7.9 ps
     - +10.4 ps
   * - worst hold at FF at the ports (``make hold-report``)
     - 7.9 ps (``rx_xi_data[24]``); release 1.0: 7.9 ps, sign-off 7.6 ps
       at ``scan_in[4]``
     - 9.8 ps (``rx_ck_data[21]``)
   * - power at TT, estimate
     - 57.27 mW
     - 59.55 mW (clock 4.75 mW)
   * - static drop, estimate
     - 2.26 %
     - 2.31 % (16.2 mV)
   * - ``clk_core`` skew and insertion at SS (own check)
     - 34.0, 205.4 ps
     - 36.3, 222.4 ps
   * - SLVT share
     - 9.8 %
     - 11.8 %
   * - placed cells
     - 45,865
     - 47,643
   * - bench
     - 16 samples a cycle, 25 cycles of clock-lane latency, 9.15 dB
     - the same

The plan's scaled estimate of 59.10 mW came within 0.5 mW of the measured
power.

Checks
------

* ``make fast-checks``: 6 of 6 (scan shift through every chain, four-state
  reset, clock trees with the gated sinks, Gray buses, cells and
  placement) and the floorplan and scan check.
* ``make fast-equiv``: the gated netlist at 1.2 GHz is equivalent to the
  patched RTL; ``fast-equiv-bad`` (the write-data gate held open) is not.
* ``make fast-table-range``: no arc above its tables at SS, TT or FF.
  Below the smallest index: 36,836 arcs at SS, 33,813 at TT, all but 17
  of them loads (listed, as the plan explains, and not repaired).
* Hand-off (``make fast-handoff-checks``): the abstract check, the view
  comparison (100 figures within 1 ps) and the LEF comparison with release
  1.2 (outline and 496 signal pins equal) pass.

* SDC read-back (``make fast-sdc-readback``): 72 of 72 figures within their
  tolerances, in both modes at SS, TT and FF. ``clk_adc_y`` setup at SS,
  which failed on release 1.2, reads 36.0 ps in sign-off and in the control
  session alike.

Not run
-------

* Data-flow placement regions, useful skew and further threshold swaps were
  not tried, because attempt 1 met the periods; the setup margin is
  therefore only 2.9 ps.
* The synchronizers' resolution constant is assumed, not characterized
  (plan, Speed grade).
* Seeded DRC runs beyond sign-off's own draw of 36 windows were not run on
  this layout.
