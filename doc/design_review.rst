bagan-jc design review
======================

The plan was reviewed twice before design work, from the requirements and
the plan alone, each review working concrete cases through it. Every
finding below changed the plan or confirmed it, and each has a test or a run
that covers it. Runs named ``bench:NAME`` are runs of the top-level
testbench (``tb/README.rst``); ``rNN`` are the run records in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - ``xi`` and ``xq`` synchronize their own Gray buses, so a core edge
       between the two arrivals aligns the pair one word apart.
     - Both lanes of a converter clock align on ``xi``'s (or ``yi``'s)
       synchronized pointer; the captured pointers are readable.
     - bench:align, 1,012 aligns at random offsets with two thirds of the
       converter edges within 3 ps of a core edge: each pair's captured
       pointers equal, pair outputs carry the same word in every cycle.
       ``make ci-sync-random`` (in CI): bench:align and bench:reset_adc
       (every converter edge within 3 ps of a core edge) with the
       synchronizer models of ``tb/sim``, which resolve each bit that
       changes within 10 ps of a capturing edge to its old or new value at
       random, seeds 1 to 4: all pass, with about 850,000 random
       resolutions a align run and 70,000 a reset_adc run. With ``xq``
       aligned on its own pointer every seed fails, while the RTL
       synchronizers pass that design. Metastability beyond the first
       stage and gate-level netlists are not modelled
   * - R2
     - high
     - Loading the read pointer at align makes its Gray bus jump, and the
       writer samples a value inside the jump, giving false or masked
       overflow.
     - The read pointer is never loaded: it holds and steps on. Fill is
       judged only when consecutive synchronized samples step by 0 to 2.
     - the RTL's assertion on every Gray launch register (on after the first
       reset, in every run); bench:align, no overflow, underflow, parity or
       sequence flag after any of 1,012 aligns; bench:reset_adc, a Y reset
       at 8 points of a core cycle; sign-off crossings
   * - R3
     - medium
     - A tone off its increment leaves a standing estimate after the
       high-pass, and the LMS sees a DC regressor.
     - The unwrap subtracts a tracked mean step before accumulating; the
       tracker feeds back the remainder of its shift, without which 100 ppm
       still left 2.5 LSB.
     - bench:tone, tone 100 ppm above and below its increment: mean
       estimate -1/16 and -16/16 LSB (limit 1), outputs and taps equal to
       the model; the model's own test (tests/test_model.py)
   * - R4
     - medium
     - A one-core-cycle event set in the half-rate configuration domain is
       lost half the time.
     - Sticky bits are set in the core; overflow is stretched to four
       converter cycles and synchronized; an event meets a clear by winning.
     - bench:status, parity injection on every lane and on two cycles a core
       cycle apart, a one-word tone dip swept from 3 cycles before to 2
       after a clear, a short overflow on each converter; bench:tone
   * - R5
     - medium
     - A delay of 1 reads a stale word that the flip-flop valid marks good.
     - The delay runs from the built minimum of 4 to 127; a smaller value is
       refused with SLVERR.
     - bench:delay, every delay from 4 to 127 against the model (1,709
       cycles, no mismatch) and writes below 4 refused
   * - R6
     - high
     - With bypass and the LMS enabled the taps ramp and saturate, and
       clearing bypass applies a wrong correction.
     - Bypass freezes the LMS; the regressor keeps running.
     - bench:lms, bypass held 100,000 cycles with the LMS on: taps unchanged,
       residual 2.47 at once after the clear against 2.51 converged
   * - R7
     - medium
     - A tone that returns at another phase steps the estimate by up to half
       a tone period, which the LMS then adapts on.
     - Hysteresis; on return the unwrap restarts from the current phase with
       the high-pass and estimate at zero, and the LMS waits a settling
       time. A return needs two strong samples, and the last update before
       a dropout is taken back.
     - bench:tone, tone removed for 1,000 cycles and restored at a random
       phase, and a noisy tone at the threshold: taps still while settling,
       outputs equal to the model
   * - R8
     - medium
     - With the core alone in reset, a tap write or align is answered OKAY
       and lost.
     - Core-domain addresses answer SLVERR and have no effect while the core
       is in reset.
     - bench:reset_core, tap write, tap read and align during a core reset
       alone answer SLVERR with no effect, and the first access after it is
       checked (36 trials)
   * - R9
     - high
     - About 3.2 W/mm2 over the macros; a macro between sparse M7 straps
       drops 3.7 % on its own.
     - M7 strap pairs over every macro and at 10 um pitch elsewhere, wide
       M8 and M9, bump pitch stated in the specification.
     - r03 (floorplan estimate 1.5 % and 1.8 %), r06 (sign-off 2.28 % at
       59.1 mW, estimate on typical-only macro views)
   * - R10
     - medium
     - Two CORDIC iterations take 800 to 930 ps in RVT at SS against 669 ps.
     - Seven CORDIC cycles with LVT and SLVT allowed; ``jc_phase``
       synthesized alone first.
     - r01 (RVT alone misses by 237 to 277 ps; mixed thresholds meet at
       synthesis), routed sign-off setup +17.4 ps (r06); bench:status
       measures the clock-lane latency at 25 cycles (limit 30)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - high
     - A converter reset of six cycles moves a lane's latency by two cycles
       while the fill stays in its window, so nothing is flagged.
     - Each converter reset sets a flag in the core through a reset-style
       chain; it unaligns that converter's lanes and sets
       ``STATUS.ADC_RESET``. The sequence number in every word also
       catches a writer that restarted.
     - bench:reset_adc, a six-cycle converter reset while aligned: the X
       lanes go unaligned, ``ADC_RESET`` is set, and they stay invalid
       until an align
   * - S2
     - high
     - An unaligned ``ck`` lane replays 32 old tone words at full magnitude,
       so tone loss is never declared and the LMS trains on a false
       estimate.
     - L0 valid is forced low outside ALIGNED; a pair that is not valid is
       tone loss; a sequence error unaligns the lane; the LMS of a data lane
       stops while its word at the Farrow input is not valid.
     - bench:reset_adc, ``rst_adc_c_n`` alone in traffic: tone loss
       declared, estimate held, no old word passed, taps of the data lanes
       held while their words are invalid
   * - S3
     - medium
     - A realign meant for one converter also moves a healthy lane whose
       synchronizer now captures one count later, holding it 31 cycles and
       tripping overflow.
     - ``ALIGN`` has a select bit per converter clock; selected lanes ignore
       window faults during HOLD and SETTLE.
     - bench:align, twelve rounds of an X reset and an X-only align with Y's
       edges within 2 ps of a core edge: Y stays valid, in order, at the
       same latency
   * - S4
     - high
     - The reset synchronizer's output falls asynchronously into
       configuration logic that is not in reset, which can answer OKAY and
       drop a write or hang the channel.
     - Two plain flip-flops follow each reset synchronizer, and the
       configuration side samples the core's reset after them. The test-mode
       bypass is built with a kept gate, so the port reaches no logic in
       functional mode (r06).
     - bench:reset_core, a core reset at 18 points of an AXI write and of a
       read: every access ends OKAY or SLVERR within 64 cycles and reads
       agree with the responses; sign-off crossings (r06). A write answered
       OKAY and then lost cannot be seen from the ports, because the reset
       clears every core register
   * - S5
     - medium
     - A clear strobe from ``clk_cfg`` is high at two core edges and erases
       an event that arrived at the first.
     - Every configuration command becomes a pulse of exactly one core
       cycle before it acts.
     - bench:status, a one-word event swept across the clear: every event
       from the clear's core cycle on survives, and the outcome changes
       once. The bench cannot see in which core cycle the design counts the
       event, so the check is relative

Review of release 1.5's plan
----------------------------

The plan of the metal-only change (release 1.5) had two findings, both
taken up before the stage was written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - high
     - Neither way's new paths exist on release 1.4, so ``lms-slack`` and
       ``spare-budget`` cannot time them. Moving ``TERR_INVERT`` a cycle
       earlier puts a ``clk_cfg`` path with 45 ps of uncertainty into the
       update's sign, and delaying the other fields adds a ``clk_cfg`` to
       ``clk_core`` path whose hold at FF the existing ones keep only about
       25 ps of.
     - Each way is made as a trial rewiring of release 1.4's final database
       and its new paths are timed, setup at SS and hold at FF, with the
       sign-off parasitics of release 1.4 (``make align-timing``). The way
       whose new paths keep 10 ps is taken.
     - r24: the first way misses setup by 202.7 to 250.3 ps; the second
       keeps +157.2 ps of setup and +13.7 ps of hold on its new paths and
       was taken. r25: the whole sign-off of the layout
   * - E2
     - medium
     - Sign-off's DRC draws a sample of the die's windows that favours dense
       signal wiring, and 36 seeds left 13 windows of release 1.4 undrawn.
       A rule broken by a rerouted wire in an undrawn window would pass.
     - The stage lists the windows that the changed wires cross, and seeded
       DRC runs go on until each of them is drawn, with no cap on seeds.
       Window 17,8, which no run of release 1.4 drew, is drawn too, or 40
       seeds run.
     - r25: windows 9,3 9,4 10,3 10,4 crossed, drawn by 9 to 22 of seeds 1
       to 40 each, with no marker beyond the stock rules; window 17,8 drawn
       by none, so the 40 seeds ran

The plan of the long-reach derivative ``bagan_jc_lr`` had five findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - D1
     - high
     - Periods of 833.33 and 1,666.67 ps are not 2:1. With ``clk_cfg`` its
       own clock on its port, the timer finds no common period and times one
       direction between core and configuration against a window of 0.01 to
       0.1 ps.
     - The derivative keeps release 1.3's constraints, which set the core
       period once and ``clk_cfg`` at exactly twice it (833.33 and
       1,666.66 ps).
     - r29: sign-off's worst paths between ``clk_cfg`` and ``clk_core`` in
       both directions, each against an 833.33 ps requirement
   * - D2
     - medium
     - The text "up to 128 cycles of invalid or repeated words" after a
       mid-traffic ``DELAY`` write misstates a decrease, which skips samples
       with every output valid.
     - ``doc/interface.rst`` and ``doc/plan.rst`` state the outcome by
       direction for both levels. ``bagan_jc_lr`` registers ``DELAY`` for
       the half select and the valid tap, so both follow the word that the
       address read, and ``bagan_jc`` does the same from release 1.7 (in
       releases 1.0 to 1.6 they took the new ``DELAY`` a cycle before that
       word, which gave one wrong word or valid bit at every step).
     - bench run ``lr_delay_change`` (255 to 4, 4 to 255, 100 to 101, 101
       to 100) passes on the derivative; ``lr-delay-change-bad`` with
       ``bagan_jc``'s half select fails it with 16 errors (r28). Bench run
       ``delay_step`` (even and odd steps up and down with random invalid
       words, every output word and valid bit compared) passes on release
       1.7 and ``bagan_jc_lr`` 1.1 and 1.2 and fails on release 1.6 with
       one error for each of its 44 lane changes (``make
       reset-hold-bench-bad``, r34)
   * - D3
     - medium
     - The leading-clock cover was about 20 ns in one section and 13.3 ns in
       another.
     - One figure in cycles, 16 (offsets 4 to 20), with 14.2 ns at
       1.125 GHz and 13.3 ns at 1.2 GHz, in the specification and the
       integration notes.
     - bench run ``lr_lead``: a 16-cycle lead aligns, and at 17 the lanes
       need an offset of 3, which is refused (r28)
   * - D4
     - medium
     - The delay buffer pairs are the densest loads, and at 6.5 mW each the
       drop near them might pass 3 %.
     - Static IR on release 1.4's routed database with the delay buffers at
       6.5 mW before the outline was fixed. The worst node of either rail
       stays away from the pairs, so the grid is kept.
     - r27 (``make lr-ir-trial``); sign-off ``ir`` on the routed derivative
       (r29)
   * - D5
     - low
     - The plan counted about 1,000 more valid flip-flops and offered a
       smaller valid form.
     - 512 more flip-flops, and only the select can shrink.
     - first synthesis: 7,479 registers against release 1.3's 6,911, in
       ``doc/plan.rst`` (Derivative ``bagan_jc_lr``, Size)

Review of release 1.6's plan
----------------------------

The plan of release 1.6 and ``bagan_jc_lr`` 1.1, which registers the
configuration crossing on the core side, had one finding, and the plan was
changed as its fix says.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - F1
     - medium
     - With ``rst_cfg_n`` high and ``rst_core_n`` low, a write of
       ``DELAY`` (0x3C3C3C3C) is accepted with OKAY, as the interface
       allows for a configuration-domain register. If every read went
       through the core multiplexer and the core read register, the read
       would reach ``DELAY`` only through its copy, held in reset, and
       return the reset value with OKAY. Release 1.5 returns 0x3C3C3C3C.
     - Configuration-domain registers are read back in ``clk_cfg``
       through their own multiplexer. ``rdata_q`` takes that one or the
       core read register, chosen by a decoded bit registered with the read
       address (``read_core_q``). Core-domain addresses keep SLVERR during
       a core reset.
     - bench:crossing_core_reset holds the core alone in reset, writes
       every configuration-domain register and reads each back during the
       reset and in the first ``clk_cfg`` cycle after it, expecting the
       written values with OKAY, and SLVERR with read data 0 from the
       core-domain addresses. Its bad input in ``tests/cases/crossing/``
       reads the configuration registers through copies held in reset and
       must fail. The four-state reset run on each patched RTL releases
       every reset and checks that no output is unknown afterwards, with
       the copies and the core read register, which take no reset,
       starting unknown. ``crossing-bench`` and ``lr-crossing-bench``
       pass the run on releases 1.6 and ``bagan_jc_lr`` 1.1, and
       ``crossing-bench-bad`` and ``lr-crossing-bench-bad`` see the bad
       input fail it with 30 errors, all reset values read during or just
       after the core reset (r32). The four-state reset run
       (``crossing-checks``, ``lr-crossing-checks``) passes on both, but
       it releases the core and configuration resets together before its
       random reads, so it does not repeat the F1 case
