bagan-jc specification
======================

bagan-jc is one receive port of the forwarded-clock jitter canceller. Five
converter lanes arrive at 4.5 GS/s, four samples of 8 bits per 888.9 ps
cycle. One lane (``ck``) digitizes the forwarded clock tone. We measure the
phase of that tone once per core cycle, turn it into a timing estimate ``e``,
map ``e`` onto each of the four data lanes (``xi``, ``xq``, ``yi``, ``yq``)
with a small adaptive filter, and take the resulting jitter ``j`` out of the
data with a first-order Farrow stage. The block is one flat level,
``bagan_jc``, in ASAP7 at 1.125 GHz.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. The RTL was frozen at commit
d25258a; a later change to it needs a reason from a report, a review or a
failing test. Ports and registers are
listed in :doc:`interface`. Where the text and the model disagree on
arithmetic, the model is the normative one and the text is corrected.

.. contents::
   :local:
   :depth: 1


Data flow
---------

.. code-block:: text

   west edge                                                        east edge

   rx_xi ─► jc_lane_wr ─► EB ─► jc_lane_rd ─► jc_delay_buf ─► jc_farrow ─► out_xi
   rx_xq ─► jc_lane_wr ─► EB ─► jc_lane_rd ─► jc_delay_buf ─► jc_farrow ─► out_xq
   rx_ck ─► jc_lane_wr ─► EB ─► jc_lane_rd ─► jc_phase ─► e ─┬─► jc_tmf x4 ─► j ─┘
   rx_yi ─► jc_lane_wr ─► EB ─► jc_lane_rd ─► ...            └─► jc_regressor
   rx_yq ─► jc_lane_wr ─► EB ─► jc_lane_rd ─► ...                        ▲
                                                              terr_* ────┘
                                       jc_regs (AXI4-Lite, north edge)

Every unit after the elastic buffers runs on ``clk_core``. The only
asynchronous crossings are in the elastic buffers and in three small control
paths (parity injection, overflow, converter reset), described under
`Elastic buffers`_, `Converter-reset flag`_ and `Clocks and resets`_.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``clk_core``
     - 1.125 GHz (888.9 ps)
     - chip PLL, the reference
   * - ``clk_cfg``
     - 562.5 MHz (1777.8 ps)
     - divided 2:1 from ``clk_core`` in the chip clock unit; its rising
       edges coincide with every other core edge
   * - ``clk_adc_x``, ``clk_adc_y``, ``clk_adc_c``
     - 1.125 GHz nominal
     - asynchronous to the core and to each other; same mean frequency as
       the core, since all share the chip reference

In the ``shift`` mode every clock runs at 200 MHz.

Each clock has its own active-low reset port. Every reset goes through the
same chain in its own domain (``jc_reset_sync``): two flip-flops with
asynchronous clear and synchronous release, then two plain flip-flops. The
output of the last plain flip-flop is the synchronous reset of the whole
domain. Assertion therefore reaches ordinary logic on a clock edge, never in
the middle of a cycle, so a reset of one domain cannot catch a register of
another domain in its setup window. The chain has a second output,
``early_rst_n``, taken from the second asynchronous flip-flop: it falls with
the port and is released two clock edges before the domain reset. Only the
configuration domain uses it, to stop the AXI handshake at once
(`Configuration (jc_regs)`_). ``test_mode`` high bypasses the chain: the port
drives both outputs directly so that scan controls them.

Only the first two flip-flops of each reset chain, and the first two of each
converter-reset flag described below, use asynchronous clear or set. ASAP7's scan flip-flops have none,
so every other register uses synchronous reset or none.

Reset lengths
~~~~~~~~~~~~~

A reset must be held low for at least **16 cycles of its own clock**. From
assertion the chain needs two edges to reach the domain reset and one more
edge to act, and the longest pipeline that a reset clears (the overflow
stretcher, four cycles, and its synchronizer, three) needs fewer than the
remaining ten. The clock must run during the reset. A converter clock may
stop while its reset is held.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - seen elsewhere as
   * - ``rst_core_n``
     - every core register with state: lane readers (all lanes unaligned),
       sticky status, phase tracker, regressor, taps (to zero), delay-buffer
       valid flags, output valid flags
     - the configuration side answers SLVERR to core-domain addresses
       while its sampled core-in-reset flag is set
   * - ``rst_cfg_n``
     - AXI channel state and every configuration register (to its reset
       value)
     - the core sees the settings return to reset values; nothing else
   * - ``rst_adc_x_n`` (and ``_y_``, ``_c_``)
     - that converter's writers: write pointers, sequence counters,
       overflow stretchers, read-pointer synchronizers
     - a converter-reset flag in the core (below) unaligns the
       converter's lanes and sets its sticky bit

Converter-reset flag
~~~~~~~~~~~~~~~~~~~~

Each converter reset port also drives a flag in ``clk_core`` through a chain
of the same form as a reset chain (two flip-flops with asynchronous set and
synchronous release, then two plain flip-flops), so that the core sees the
flag change only on its own clock edges. While the flag is high, and in the core cycle in which it falls, the lanes of that
converter are forced unaligned and the converter's bit in ``STATUS.ADC_RESET``
is set. A reset of any length, even one shorter than the minimum, is seen,
because the flag is set asynchronously. So a short converter reset can never
change a lane's latency unnoticed: the lane drops out and waits for an align
command.


Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - input sample
     - 8
     - two's complement integer; sample ``k`` of a word in bits
       ``[8k+7:8k]``, sample 0 the oldest
   * - output sample
     - 10
     - two's complement, 2 fraction bits (the input times 4); sample ``k``
       in bits ``[10k+9:10k]``
   * - phase ``phi``
     - 16
     - modulo one turn, LSB 2\ :sup:`-16` turn
   * - tone increment, unwrap state
     - 24
     - two's complement, LSB 2\ :sup:`-24` turn
   * - timing estimate ``e``, jitter ``j``
     - 12
     - two's complement, LSB 2\ :sup:`-10` sample period (range ±2
       samples)
   * - tap ``w``
     - 16
     - two's complement, LSB 2\ :sup:`-14` (1.0 = 16384)
   * - timing error ``terr``
     - 8
     - two's complement; only its sign is used

``sat_N(v)`` clamps ``v`` to the range of an ``N``-bit two's complement
number. ``>>>`` is an arithmetic shift right (floor). Unless stated,
intermediate results are exact.


Elastic buffers
---------------

Each lane has a ``fakeregfile_32x46`` macro, written on the lane's converter
clock and read on ``clk_core``. ``xi`` and ``xq`` are written on
``clk_adc_x``, ``yi`` and ``yq`` on ``clk_adc_y``, ``ck`` on ``clk_adc_c``.

Word layout
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[31:0]``
     - the four samples as received
   * - ``[35:32]``
     - even parity of each sample (bit ``32+k`` is the XOR of sample ``k``),
       inverted for one word on each parity injection
   * - ``[36]``
     - ``rx_<lane>_valid`` as received
   * - ``[45:37]``
     - write sequence: the 9-bit count of words written since the
       converter reset; its low five bits equal the write address

Write side (``jc_lane_wr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane inputs are registered on the converter clock, and in the next cycle
the word is written at the write pointer, whatever the valid bit. The write
pointer is the low five bits of the sequence counter and steps every
converter cycle out of reset. During the converter reset nothing is written,
except that the word already in the write register may be written in the
first cycle of the reset, because the write enable is itself a register.
The first word after release carries sequence 0.
The binary pointer is converted to Gray in a register of its own (the launch
register of the Gray bus), so the bus changes one bit per cycle.

The Gray read pointer of the lane comes back through a two-stage
synchronizer. The writer judges its fill ``fill_w = (wptr - rptr) mod 32``
only in cycles in which the last two synchronized samples, decoded to
binary, differ by 0, 1 or 2; other cycles are skipped. When a judged
``fill_w`` is 30 or more, the writer raises overflow. Overflow is stretched
to exactly four converter cycles after its last occurrence and passed to the
core through a two-stage synchronizer.

Parity injection comes from the configuration side as a strobe per lane,
synchronized by two stages into the converter domain. Each rising edge of the
synchronized strobe inverts the parity bits of the word written in that
cycle. An injection that arrives while the converter is in reset is lost.

Read side (``jc_lane_rd``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read pointer is a register in the core. It presents the address to the
macro every cycle (``ren_in`` is always high out of reset). The word appears
at the macro output one cycle later and is captured in the reader's output
register the cycle after, together with its checks. We call that register
the lane's **L0** stage.

The Gray write pointer comes through a two-stage synchronizer and is decoded
to binary. The reader's fill is ``fill_r = (wptr_sync - rptr) mod 32``,
judged only when the last two decoded samples differ by 0, 1 or 2, exactly
as on the write side. ``FILL`` shows the last judged value.

Each reader is in one of four states:

.. list-table::
   :header-rows: 1

   * - state
     - read pointer
     - L0 valid
     - leaves on
   * - UNALIGNED
     - steps every cycle
     - 0
     - an align command that selects the lane's converter
   * - HOLD
     - holds
     - 0
     - hold counter reaching zero
   * - SETTLE
     - steps
     - 0
     - 16 cycles, or an align command (back to HOLD)
   * - ALIGNED
     - steps
     - word's valid bit
     - a window fault, a sequence error, the converter-reset flag, or an
       align command that selects the lane

Every state goes to UNALIGNED while the converter-reset flag of its
converter is high, and after reset the readers start in UNALIGNED.

Align
~~~~~

An align command (a write to ``ALIGN``) carries a select bit per converter
clock. It acts in one core cycle on the lanes it selects and leaves the
others alone. For each selected lane the reader captures the **alignment
pointer** ``p`` in that cycle: for ``xi``, ``xq`` it is ``xi``'s last decoded
synchronized write pointer, for ``yi``, ``yq`` it is ``yi``'s, for ``ck`` its
own. Both lanes of one converter clock therefore align on the same write
pointer and can never align a cycle apart. The target is
``target = p - offset`` and the hold length ``h = (rptr - target) mod 32``.
The read pointer still steps in the align cycle, holds for ``h`` cycles
and then steps on, so it is never loaded and its Gray bus keeps changing one
bit at a time. The lane is in HOLD for at least one cycle; a HOLD cycle whose
count is zero steps and moves to SETTLE. The judged fill after the hold is
exactly ``offset``. An align command in a cycle in which the converter-reset
flag is high has no effect on that converter's lanes, ``CAPTURE`` included.

After the hold the lane waits in SETTLE for 16 cycles, in which window faults
are ignored; this lets any overflow that the hold itself raised on the write
side drain through the stretcher and the synchronizer. The first word in
SETTLE loads the expected sequence number.

Let ``a`` be the core cycle in which the align acts on the reader (its state
is HOLD from the next cycle) and ``h`` the hold. The lane is then in HOLD for
``h + 1`` cycles and in SETTLE for 16, and the macro read and the capture add
two, so L0 holds its first valid word in cycle ``a + h + 19``. At a realign
L0 holds its last valid word in cycle ``a + 1``. After a converter reset
port falls, L0 holds its last valid word in the core cycle that starts two
core edges after the first core edge that follows the fall.

The captured pointers are readable (``CAPTURE``), so software can see the
one-cycle uncertainty between the ``ck`` lane and the data lanes that the
synchronizers leave at an align command.

Checks on each word
~~~~~~~~~~~~~~~~~~~

In SETTLE and ALIGNED the reader keeps the expected sequence number, the
previous word's sequence plus one. In ALIGNED a word whose sequence differs
is a **sequence error**: the lane goes UNALIGNED, and the word is not
passed on as valid. This catches a writer that has stopped (the reader would
otherwise replay 32 old words) and a writer that restarted.

Window faults in ALIGNED: a judged ``fill_r`` of 1 or less (underflow), or
a synchronized overflow from the writer. Either sends the lane to UNALIGNED
one cycle after it is judged and sets its sticky bit. The overflow and
underflow sticky bits are set only from ALIGNED, so the faults that a hold
itself causes are never reported.

Parity is checked on every word that L0 passes on as valid; an error sets
the lane's sticky parity bit, and the word is still used.

The L0 outputs of a lane are the 32 sample bits and a valid bit. Valid is
the stored valid bit in ALIGNED and 0 in every other state, and the sample
bits are 0 whenever valid is 0, so nothing after L0 depends on words that
were never written.

Fill window and offsets
~~~~~~~~~~~~~~~~~~~~~~~

An offset sets the reader's judged fill just after align. A word then
spends ``offset`` plus 2 to 3 core cycles in the buffer, from the converter
edge that writes it to the core edge at which the macro reads it. The
fraction is fixed at align by the converter clock's phase against the core,
and the time does not change while the lane stays aligned. At one word a
cycle the true fill equals that time, ``offset + 2`` to ``offset + 3``. The
synchronizers make ``fill_r`` read 2 to 3 less and ``fill_w`` 2 to 3 more
than the true fill, so just after align the writer reads ``offset + 5``
(``offset + 6`` where the converter and core edges nearly coincide). Offsets
from 4 to 20 are accepted, which leaves at least three cycles to the
underflow limit (1) and four to the overflow limit (30) for the converter
clocks' wander.


Clock-lane path (``jc_phase``)
------------------------------

All cycle numbers below count from the cycle in which the ``ck`` word
``c_n`` sits in the ``ck`` lane's L0 register (cycle ``t``).

Hilbert filter, cycles t+1 and t+2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One analytic sample is formed per core cycle, at sample 0 of ``c_n``. With
``x[-3..-1]`` samples 1 to 3 of ``c_{n-1}`` and ``x[0..3]`` samples 0 to 3
of ``c_n``::

   I = 20 * x[0]
   Q = 9 * (x[-1] - x[1]) - (x[-3] - x[3])

This is the maximally flat antisymmetric filter at a quarter of the sample
rate, where its gain is exactly 20, so ``I`` and ``Q`` are balanced for a
tone at the core clock frequency. The pair is valid when both words were
valid.

CORDIC, cycles t+3 to t+9
~~~~~~~~~~~~~~~~~~~~~~~~~

Vectoring CORDIC with 18-bit signed ``x`` and ``y`` and a 16-bit angle.

* Pre-rotation (t+3): if ``I < 0`` then ``x0 = -4*I``, ``y0 = -4*Q``,
  ``a0 = 0x8000``; else ``x0 = 4*I``, ``y0 = 4*Q``, ``a0 = 0``.
* Iterations ``i = 0..11``, two per cycle (t+4 to t+9)::

     if y >= 0:  x, y, a = x + (y >>> i), y - (x >>> i), a + A[i]
     else:       x, y, a = x - (y >>> i), y + (x >>> i), a - A[i]

  with ``A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]``,
  the arctangent of 2\ :sup:`-i` in 2\ :sup:`-16` turn, rounded.
* Results at t+9: phase ``phi = a mod 2^16`` and magnitude
  ``mag = x12 >>> 2`` (about 1.647 times the length of ``(I, Q)``).

Unwrap, high-pass and scale, cycles t+10 to t+12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state is ``phi_prev`` (16 bits), the tracked frequency error ``m`` (32
bits, LSB 2\ :sup:`-32` turn) with the remainder ``q`` of its update
(``KF`` bits, never negative), the accumulated phase ``theta`` (24 bits,
wraps) and the low-pass state ``lp`` (32 bits, LSB 2\ :sup:`-32` turn).
``INC`` is ``TONE_INC`` (signed), ``KF``, ``KH`` and ``SCALE`` (unsigned)
come from ``LOOP`` and ``SCALE``. For each phase sample in the PRESENT
state::

   d     = (phi - phi_prev) as a signed 16-bit number, times 256
   r     = d - INC                              (24-bit, wraps)
   u     = r - (m >>> 8)                        (24-bit, wraps)
   total = (r << 8) - m + q                     (exact)
   m     = m + (total >>> KF)                   (32-bit, wraps)
   q     = total mod 2^KF
   theta = theta + u                            (24-bit, wraps)
   lp    = lp + (((theta << 8) - lp) >>> KH)    (32-bit, wraps)
   hp    = theta - (lp >>> 8)                   (24-bit, wraps)
   e     = sat_12((hp * SCALE) >>> 18)
   phi_prev = phi

``theta`` and ``lp`` in the lines after their update are the new values,
and ``m`` in ``u`` and ``total`` is the old one. Subtracting the tracked mean
step before accumulating means a tone off its nominal frequency by a
constant amount leaves no standing estimate. The remainder ``q`` is fed back
because every ``r`` of a steady tone has the same low eight bits. A plain
shift would then never dither, and ``m`` would stop up to 2\ :sup:`KF` LSB
short of the mean step, which leaves about 2.5 LSB of standing ``e`` for a
tone 100 ppm off. For a tone at a quarter of the sample rate one sample
period is a quarter turn, and ``SCALE = 64`` gives ``e`` in its stated unit.
For a tone at ``f``, ``SCALE = 64 * f_core / f``, with ``f_core`` the core
clock.

Tone presence
~~~~~~~~~~~~~

A tone detector with hysteresis runs on each phase sample (at t+10). A
sample is **strong** when its pair is valid and ``mag >= THR_ON``. The
tracker is in one of two states:

* PRESENT to LOST when ``mag < THR_OFF`` or the pair is not valid.
* LOST to PRESENT when this sample and the one before it are both strong.

Two strong samples are needed because the first pair after a dropout holds
half a tone, and its phase is off by up to 0.05 turn.

In LOST nothing above updates and ``e`` holds. The sample that moves the
tracker to LOST does not update, and it also takes back the update of the
sample before it: ``m``, ``q`` and ``e`` return to their values from before
the last PRESENT sample (if that sample was the restart, ``e`` returns to 0).
That sample usually straddles the dropout and reads a phase up to a quarter
turn off, which ``m`` would otherwise carry past the restart.

The sample that moves the tracker to PRESENT restarts it: ``phi_prev = phi``,
``theta = 0``, ``lp = 0``, ``e = 0``; ``m`` and ``q`` are kept. That sample
and every later PRESENT sample then update as above (the first gives
``d = 0``). A settling counter is set to ``SETTLE`` on that sample and counts
down by one on each later PRESENT sample unless it is zero. The tracker is
SETTLING while it is PRESENT and the counter, after the sample's own update,
is not zero, so ``EOK`` is low for exactly ``SETTLE`` samples after a restart.
After reset the tracker is LOST with all state zero, and the sample before
the first is taken as not strong. Entering LOST sets ``STATUS.TONE_LOSS``.

Settings are read where they are used. Each tracker setting is read by the
stage that uses it: ``TONE_INC``, ``KF``, ``TONE_THR`` and ``SETTLE`` by the
unwrap and detector, ``KH`` by the high-pass one cycle later and ``SCALE`` by
the scale two cycles later, so a write first reaches ``KH`` one sample, and
``SCALE`` two samples, before the others. The LMS settings are read in cycle
``c``, ``BYPASS`` with ``X(c)`` at the Farrow input, and ``DELAY`` at once.

``e`` for sample ``c_n`` is registered at t+12 and carried one more cycle to
the filters: ``E(t+13)``. The tracker state of the same sample travels with
it as ``EOK`` (PRESENT and not SETTLING). ``STATE.TONE_PRESENT``,
``STATE.SETTLING`` and the ``TONE_LOSS`` event are the state of the sample
whose ``e`` is registered, at t+12. In reset ``E`` and ``EOK`` are 0.

Estimate path timing
~~~~~~~~~~~~~~~~~~~~

``E(c)`` is the estimate at the input of the filters and the regressor in
cycle ``c``.


Regressor (``jc_regressor``)
----------------------------

The regressor keeps the history of ``E`` for the LMS. With ``L`` the loop
latency from ``LOOP`` (0 to 63), the regressor value of tap ``k`` in cycle
``c`` is::

   R_k(c) = E(c - L - k - 2)

The two extra cycles are the registered selection and the transport to the
four filters. History entries older than reset read as 0.


Transfer-matching filter (``jc_tmf``)
-------------------------------------

There is one filter per data lane with ``TMF_TAPS`` taps ``W_k`` (a
parameter of ``bagan_jc``, 2 to 6). The design uses 6, the value that
comes nearest the estimated 53,000 placed cells (run r02). The filter output is::

   J(c + 4) = sat_12((sum_k W_k(c) * E(c - k) + 2^13) >>> 14)

with the taps as they are in cycle ``c``. ``J`` is carried one more cycle to
the Farrow stages: ``JF(c + 5) = J(c + 4)``.

Sign-error LMS
~~~~~~~~~~~~~~

``T(c)`` is the lane's ``terr`` sampled at the edge that ends cycle
``c - 2`` (an input register and a transport register), and ``TV(c)`` is
``terr_valid`` sampled alike. In each cycle::

   if tap write to k:      W_k(c+1) = write data
   elif update(c):         W_k(c+1) = sat_16(W_k(c) + s(c) * (R_k(c) >>> STEP))
   else:                   W_k(c+1) = W_k(c)

with ``s(c) = +1`` for ``T(c) > 0``, ``-1`` for ``T(c) < 0``, ``0`` for
zero. ``update(c)`` is true when all of these hold: ``LMS_EN`` is 1,
``LMS_FREEZE`` is 0, ``BYPASS`` is 0, ``EOK(c)`` is 1, the lane's word at
the Farrow input ``X(c)`` is valid, and ``TV(c)`` is 1. ``EOK(c)`` is a flag
carried with ``E(c)``: the tone tracker was PRESENT and not SETTLING when it
produced that estimate. So the LMS stops while the tone is lost or settling
and while the lane delivers no valid data. A tap write from
AXI in the same cycle as an update wins, and that update is lost for that
tap only.

``terr`` positive means that the corrected samples of the lane are still
late, so ``j`` is too small.

From release 1.1, ``CONTROL.TERR_INVERT`` has one bit for each data lane. A
timing recovery whose detector uses the other sign convention, or a lane
whose mapping is crossed downstream, returns the error negated, and the LMS
would then drive that lane's taps away from the fit. With the lane's bit
set, ``s(c)`` is taken of ``-T(c)``: ``+1`` for ``T(c) < 0``, ``-1`` for
``T(c) > 0`` and still ``0`` for zero, so ``T(c) = -128`` gives ``+1``. The
bit is sampled with the sign of ``T``, in cycle ``c - 1``, one cycle before
the other LMS settings (in releases 1.1 to 1.4; from release 1.5 the other
settings are sampled in that cycle too, see `One CONTROL write, one core
cycle`_). The sign is registered beside the transport register
so that the choice adds no gate to the tap update, which is the tightest
path of the lane (the error enters on the east edge and the regressor comes
from the west). Nothing else changes: the status, the latency, the estimate,
the other lanes and the tap write rules are those of release 1.0.

Bypass freezes the LMS because the error no longer depends on the taps.
The regressor keeps running.


Delay buffer (``jc_delay_buf``)
-------------------------------

Each data lane has a ``fakeregfile_64x64`` macro on ``clk_core``. Two
consecutive L0 words (32 bits each) are packed into one 64-bit word, so 64
entries hold 128 cycles. With ``D`` the lane's ``DELAY`` setting, the word
at the delay buffer's output in cycle ``c`` is the word that was at the
lane's L0 register in cycle ``c - D``::

   X(c) = L0(c - D)

The valid bit is delayed alongside in a flip-flop line of 126 stages and
an output register, which covers every ``D`` up to 127, and ``X`` is valid
only when that bit is. Words are paired on even and odd cycles counted from
the core reset. A word is written in the cycle after its
pair is complete and can be read no earlier than two cycles after that, so
the built minimum of ``D`` is 4. ``DELAY`` accepts 4 to 127, and a write with
any field below 4 is refused with SLVERR.

A change of ``DELAY`` while data flows moves the read point. The read
address takes the new ``D`` first, and its word leaves the macro a cycle
later. ``DELAY`` and the half select of the packed word are each registered
once more (eight flip-flops a lane, nine in ``bagan_jc_lr``), so the half
select and the valid tap take the new ``D`` together with the word read at
the new address. The output therefore gives the words at the old delay and
then those at the new one, each with its own valid bit. A decrease by ``k``
skips ``k`` cycles of samples, and an increase by ``k`` repeats ``k`` cycles
of samples with their original valid bits, so they show as invalid only
where the data predates a reset. A step from 101 to 100 therefore skips one
cycle, and a step from 100 to 101 repeats one, in both blocks. The first
word at the new delay is at the Farrow input in the core cycle that starts
at ``W+3c`` (`Write to effect`_).


Farrow stage (``jc_farrow``)
----------------------------

Each data lane has one Farrow stage with four multipliers, one per sample.
In cycle ``c`` the stage takes ``X(c)`` and ``JF(c)``, and the output
register holds the result in cycle ``c + 5``. The word corrected is the
previous one, because the derivative of its last sample needs the first
sample of the next word. With ``x_k`` the samples of ``X(c - 1)``, ``x_4``
sample 0 of ``X(c)`` and ``x_-1`` sample 3 of ``X(c - 2)``::

   d_k = x_(k+1) - x_(k-1)
   y_k = sat_10(4 * x_k - ((JF(c) * d_k + 256) >>> 9))

A neighbour sample of an invalid word counts as 0. In bypass
``y_k = 4 * x_k``. The output is valid when ``X(c - 1)`` is valid, and the
output data is 0 whenever the output is not valid.

The correction is ``j`` times the central difference, which is twice the
derivative, so ``j`` of one sample moves a sample by one sample period.


Latency
-------

From the ``ck`` word in L0 to its estimate at the Farrow input is 18 cycles
(``JF(t + 18)``). A data word in L0 at cycle ``t`` reaches the Farrow input at
``t + D`` and is corrected with the estimate present there one cycle later.
Its sample is therefore corrected with the estimate of the ``ck`` word that
was in L0 ``D - 17`` cycles after it. With ``ck`` and data aligned on the
same cycle and no fiber skew, ``D = 17`` pairs each word with the estimate
of the same cycle; the transfer-matching filter covers small residual lags
with its taps, so ``D = 19`` (two cycles of look-back) is the reset value.
A forwarded clock that lags the data by ``s`` cycles needs ``D = 19 + s``,
which covers 0 to 80 ns (90 cycles at most).

Latency of the clock-lane path, from the read of a ``ck`` word to the output
register holding the samples corrected by its estimate:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - elastic buffer read and capture (to L0)
     - 2
   * - Hilbert filter
     - 2
   * - CORDIC, pre-rotation and 12 iterations, two a stage
     - 7
   * - unwrap, high-pass, scale
     - 3
   * - transport to the filters
     - 1
   * - transfer-matching filter
     - 4
   * - transport to the Farrow stages
     - 1
   * - Farrow multiply, subtract, round
     - 4
   * - output register
     - 1
   * - total
     - 25 (limit 30)

The latency from a lane's input to its corrected output, counted from the
converter edge that registers the word, is one converter cycle to the write,
the time in the buffer (``offset`` plus 2 to 3 core cycles, to the macro's
read), one cycle to L0, ``D``, and six cycles to the output register (the
Farrow stage corrects a word when the next one arrives). That makes
``offset + D + 10`` to ``offset + D + 11`` core cycles. It is set by the
offset and ``D`` registers and does not change with buffer fill once the
lanes are aligned.

Skew assumption
~~~~~~~~~~~~~~~

The delay buffer covers a forwarded clock that lags the data by up to 80 ns
(160 ns in ``bagan_jc_lr``). A clock that leads the data can be covered only
by the elastic-buffer offsets, whose accepted span is 16 cycles (4 to 20):
14.2 ns at 1.125 GHz and 13.3 ns at 1.2 GHz. The integration assumes a
lagging clock.


Configuration (``jc_regs``)
---------------------------

The AXI4-Lite slave runs on ``clk_cfg``. Settings are registers in the
configuration domain and are used in the core over synchronous paths.
Commands that act in the core (align, status clear, tap write) leave the
configuration side as a strobe of one configuration cycle with their data
held beside it. That strobe is high at two core edges, so the core turns it
into a pulse of exactly one core cycle (the strobe and not its registered
copy), registered once more before it acts. A command therefore acts once,
in one core cycle, the second core cycle after the strobe rises. Its write response
is sent only after it has acted, and the channel takes no new write before
the response, so commands never overlap.

From release 1.6 and ``bagan_jc_lr`` 1.1 every setting, strobe and command
word passes a core copy first. A command then acts in the third core cycle
after the strobe rises, and it has acted by the ``clk_cfg`` edge at which
the master first sees the response (`Configuration crossing (release 1.6
and bagan_jc_lr 1.1)`_).

Parity injection goes to the converter domains, which are asynchronous. Its
strobe of one configuration cycle spans two converter cycles; it passes a
two-stage synchronizer and an edge detector, which gives one injection per
write.

The core-in-reset flag is the core domain's reset after its reset chain,
sampled by the configuration side. While it is set, core-domain addresses
answer SLVERR and have no effect.

A configuration reset stops the AXI handshake as soon as ``rst_cfg_n``
falls. While ``early_rst_n`` is low, ``jc_regs`` holds ``AWREADY``,
``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` low and takes no write or
read. This covers the two ``clk_cfg`` edges in which the domain reset is
still passing the plain flip-flops. At the third edge the domain reset
clears the channel state, so a response that the master has not accepted by
the fall is lost. ``early_rst_n`` is released while the channel registers
are still held clear, so a request still held at the release is taken with
the normal handshake once the domain reset has released. The cycles at the
ports are given in :doc:`interface`.

Sticky status bits are set in the core, where each event is seen in the
cycle it happens. A write of 1 to a bit of ``STATUS`` clears it in one core
cycle; an event in that same cycle wins, and the bit stays set.


Test
----

Scan is mux-D, swapped in after the floorplan and stitched by location after
global placement. There are eight chains: ``scan_in[3:0]`` and
``scan_out[3:0]`` on ``clk_core``, ``[4]`` on ``clk_cfg``, ``[5]`` on
``clk_adc_x``, ``[6]`` on ``clk_adc_y``, ``[7]`` on ``clk_adc_c``. A chain
stays within one clock domain, so no lockup latch is needed. The flip-flops
with asynchronous clear (reset chains and converter-reset flags) are not
scanned, and no chain ends on a synchronizer's first stage. ``scan_out`` is
driven low in the RTL until the chains are stitched.

``test_mode`` bypasses every reset chain. ``scan_en`` selects the scan
input of every scan flip-flop. In functional operation both are 0. The
design has no clock gates.


Floorplan
---------

The outline is a 2:1 rectangle, long east-west, sized for a starting
utilization of 53 % of the netlist at RTL freeze: a die of 175.338 x
89.910 um (15,765 um2) around a core of 171.018 x 85.590 um. The outline
and the pins are now frozen, and a later netlist is placed in the same
outline (:doc:`floorplan` gives the derivation).

The planned size is the measured one. With ``TMF_TAPS`` at 6 the design
has about 47,000 placed cells (47,218 in run r07, 46,881 in run r09 with
the frozen outline), below the statement of work's estimate of 53,000. Synthesis alone gives these counts, none of
which reaches the estimate:

.. list-table::
   :header-rows: 1

   * - ``TMF_TAPS``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - cells after synthesis (run r02)
     - 29,438
     - 32,861
     - 34,468
     - 37,638
     - 40,373

* Converter lanes and their clocks enter on the west edge, north to south
  ``xi``, ``xq``, ``ck``, ``yi``, ``yq``, with each clock and reset beside its
  lanes.
* The five elastic buffers sit at the west edge in MY orientation, pins
  facing east, each at its lane's height. ``xi``, ``ck`` and ``yq`` are
  flush with the edge and ``xq`` and ``yi`` further east, in line with the
  gaps. Each lane's writer, pointers and synchronizers sit within 15 um of
  its macro's pins.
* The clock-lane path runs east along the middle rows. The four delay
  buffers sit flush with the north edge (``xi``, ``xq``) and the south edge
  (``yi``, ``yq``) about a third of the way east, each pair side by side
  with a channel between them, pins facing east.
* The regressor and the estimate fan-out sit at the centre. Each lane's
  filter and its four Farrow stages take a quarter of the east half, in
  the order of the east pins (``xi``, ``xq``, ``terr_*``, ``yi``, ``yq``),
  with the output registers at the edge.
* AXI4-Lite and ``clk_core``, ``clk_cfg`` with their resets enter on the
  north edge, in the middle; the register bank sits under them. Test ports
  are on the south edge.
* Macros stay R0 or MY, with halos, and the placer keeps out of the channels
  between them.


Power
-----

The power budget is the measured 60.1 mW (run r09), at the typical corner
with the workload's activity. Each register-file macro counts at exactly
4 mW (64x64) or 2.5 mW (32x46), 28.5 mW for the nine. The kit's views of
these macros hold placeholder internal-power tables, which are not the
macros' power, so power and drop are computed with copies of the views that
leave those tables out (``make macro-views``). Read with them, the macros
would count twice (84.3 mW for the nine in run r07) and the drop would read
6.75 %. The views' leakage of 0.13 mW a macro stays in, which errs on the
safe side.

Run r09 measured 60.1 mW (r07 59.8 mW), all of it an estimate because the
macros have typical views only:

.. list-table::
   :header-rows: 1

   * - group
     - mW
   * - clock tree
     - 6.6
   * - flip-flops
     - 13.4
   * - combinational logic
     - 10.4
   * - macros (28.5 counted, 1.2 view leakage, 0.1 pin switching)
     - 29.8
   * - total (leakage 1.3 of it)
     - 60.1

The first plan allowed about 20 mW for the logic, and 30.4 mW was measured.
The difference lies in the flip-flops and the clock: the 6,903 flip-flops
draw about 1.9 uW each at 1.125 GHz, mostly in their clock pins whatever the
data, and the tree that drives them adds 6.6 mW. The combinational logic
takes 10.4 mW.

Power plan of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 draws 60.16 mW (run r11). The macros take 29.77 mW of it, so
the logic draws 31.66 mW. We read it cell by cell from that run's instance
table with the workload's activity (``scripts/power_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
   * - clock tree (446 BUFx12f leaves, 32 trunk and root buffers)
     - 478
     - 6.62
   * - flip-flops
     - 6,911
     - 13.40
   * - combinational logic
     - 35,838
     - 9.17
   * - repair and hold buffers
     - 3,785
     - 1.20
   * - macro views (leakage)
     - 9
     - 1.27

The flip-flops split by unit as follows (mW): tap filters 3.80, Farrow
stages 3.28, regressor 1.56, phase path 1.42, delay buffers 1.27, lane
readers 0.90, lane writers 0.77, registers 0.20, status 0.10. A
flip-flop whose data never moves still draws about 0.69 uW on ``clk_cfg``
(562.5 MHz), so its clock pin costs about 1.38 uW at 1.125 GHz. Of the
13.4 mW of flip-flops, some 8.8 mW is therefore clock-pin power that only a
stopped clock saves. The leaves of the tree take 5.75 mW, 3.0 mW of it
internal to the BUFx12f cells, each of which drives about 16 clock pins.

Only 1,181 of the 7,152 register bits load under a condition in the RTL.
The rest (the Farrow stages, the regressor, most of the phase path and the
tap filters' pipelines) take new data every cycle by design, and the RTL is
locked.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - bits
     - condition
     - duty in the workload
     - gated by synthesis
   * - delay buffers, ``odd_q`` and ``even_q``
     - ``clk_core``
     - 256
     - alternate cycles
     - 0.5
     - yes, 256
   * - AXI write data, addresses and strobes (``u_regs``)
     - ``clk_cfg``
     - 55
     - an AXI handshake
     - about 0.02 (AWVALID 0.022, ARVALID 0.011)
     - yes, 55
   * - configuration registers (``u_regs``)
     - ``clk_cfg``
     - 191
     - a register write
     - below 0.01
     - no
   * - tap registers of the four tap filters
     - ``clk_core``
     - 384
     - an LMS update
     - up to 0.89 (the words' valid duty)
     - no
   * - phase path (unwrap, estimate)
     - ``clk_core``
     - 190
     - a valid tone sample
     - up to 0.89
     - no
   * - lane readers (hold, fill, capture, settle)
     - ``clk_core``
     - 105
     - alignment events
     - below 0.01
     - no

Synthesis leaves an enable on its multiplexer where it reads a
synchronous reset that comes through the reset chain's test bypass, since
that bypass reads the reset port, which also clears the chain's first
flip-flops. This holds the configuration registers, the lane readers and
the phase path (a trial synthesis without the bypass gated 695 bits). The
tap registers were not gated in either trial. The gates are ICGx2 cells
with a minimum group of 8 bits. A gate costs about as much clock-pin power
as two flip-flops, so a group at half duty pays for it from four bits on,
and eight keeps the number of gated branches in the tree small. Each
gate's test enable is driven from ``scan_en``, so shift clocks every
flip-flop.

The levers and the saving that each can give, worked from these figures:

.. list-table::
   :header-rows: 1

   * - lever
     - worked saving
     - basis
   * - clock gating (311 bits in 28 gates)
     - 0.25 mW
     - 256 bits at half duty and 55 at 0.02, 1.38 or 0.69 uW a clock pin,
       0.96 uW a sink of tree power, less 28 gates
   * - lighter clock tree (BUFx4f and BUFx6f leaves)
     - 1.9 mW
     - BUFx4f takes 1.03 fJ a cycle against 2.88 fJ for BUFx12f at TT;
       the clock group fell from 5.76 to 3.86 mW at the tree stage (run r15)
   * - threshold recovery on the routed paths
     - 0.4 mW
     - an SLVT gate draws 1.67 times and an LVT gate 1.16 times the
       internal power of its RVT twin (NAND2xp5, TT); about a third of the
       logic is LVT or SLVT and most of it has slack to spare
   * - total
     - about 2.6 mW
     - 8 % of the logic's 31.7 mW

The aim of 10 % (about 3 mW) is not in reach: the clock pins of the 84 %
of registers that load every cycle draw about 7 mW that only an RTL change
could stop. The goals of release 1.2 are therefore the estimate with a
small allowance, **power_mw at most 58.0 mW and clock_power_mw at most
5.0 mW**, set in ``signoff/bagan_jc-power.toml`` before the first sign-off
run of the new layout. Sizing down was left out, because it moves cells on
a routed layout, and the threshold flavors share their layout, so a swap
needs no new wire. The recovery keeps 10 ps of setup slack at the slow
corner in the flow's timing, which reads about 5 ps below sign-off's, so no
swapped cell sets the block's worst path (release 1.1: setup +11.3 ps,
hold +7.8 ps).

Rails run on M1 and M2, straps on M5 and M6, M7 straps at 10 um pitch or
less with a pair over every macro, and wide M8 and M9 straps carry the
supply. Signals stay on M1 to M7.

The static drop is judged at the typical corner from the bumps above the
block. We assume a flip-chip bump array with **each rail's bumps on a 40 um
pitch** in both directions, VDD and VSS offset by half a pitch, each bump
feeding the M9 straps under a 16 um pad. The block is the only level, so
the whole limit of 3 % per rail is its own, from the pads down to the cell
rails.


Speed grade at 1.2 GHz
----------------------

The faster grade of the port keeps release 1.2's function, ports, pins and
outline and runs the core and the three converter clocks at 1.2 GHz
(833.33 ps), the configuration clock at 600 MHz (1,666.66 ps, still divided
2:1 from the core), so 19.2 GS/s in all. Every other target keeps its
absolute figure, the port budgets (400, 445, 355 and 890 ps) among them. The
periods are written to 0.01 ps so that ``clk_cfg`` is exactly twice
``clk_core``, as the clock unit divides it. The constraints of the grade are
``constraints/fast_flow.sdc`` and ``fast_func.sdc``, beside the shared shift
SDC, and its settings ``flow/fast/settings.mk``.

Release 1.2 at the new periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed release 1.2's routed database at the new periods with the
functional constraints of the grade (5 % OCV, 25 and 45 ps of uncertainty)
and the SS parasitics of run r16, worst path to each endpoint
(``scripts/speed_grade.tcl``, grouped by ``scripts/speed_grade.py``). At
888.9 ps the worst slack was +14.3 ps; at 833.33 ps 1,154 endpoints fail:

.. list-table::
   :header-rows: 1

   * - kind of path
     - failing
     - worst slack (ps)
     - cells on the worst path
     - wire delay on it
   * - configuration read (``clk_cfg``, AXI read multiplexer)
     - 6
     - -63.3
     - 27
     - 1.5 %
   * - CORDIC and unwrap
     - 165
     - -41.4
     - 28
     - 0.6 %
   * - Farrow multiply
     - 129
     - -41.1
     - 15
     - 0.2 %
   * - tap filters (products and sums)
     - 356
     - -41.0
     - 20
     - 0.5 %
   * - register-file read data into the Farrow stages
     - 37
     - -39.8
     - 11
     - 0.9 %
   * - configuration registers into the datapath
     - 343
     - -38.6
     - 32
     - 0.7 %
   * - LMS update of the taps
     - 60
     - -34.1
     - 17
     - 2.8 %
   * - core reset into the lane readers
     - 57
     - -31.7
     - 8
     - 5.2 %
   * - lane readers
     - 1
     - -14.6
     - 11
     - 0.4 %
   * - ports, Gray pointers, clock-gate enables, lane writers
     - 0
     - +145.0 or more
     -
     -

The wire delay counts the RC delay of the wires alone, so the loads that
the wires add to their drivers are in the cells' share. Every failing group
is logic depth inside one unit. The ports, the Gray pointers into their
synchronizers and the clock-gate enables keep their slack, because their
budgets are absolute.

Levers
~~~~~~

What each lever can give, worked from these figures:

.. list-table::
   :header-rows: 1

   * - lever
     - worked gain
     - basis
   * - synthesis at the new periods
     - the whole 41 ps, for about 1 % of area
     - synthesis of the gated netlist at 833.33 ps meets the clock by its
       own estimate of the layout, with 40,763 cells against 39,924 and an
       area of 7,085.5 against 7,033.7 um2
   * - threshold voltage on the failing paths
     - about 50 ps
     - the worst paths hold 8,442 SLVT, 6,689 LVT and 6,766 RVT stages, and
       LVT is about 1.28 times faster than RVT at SS, so a 740 ps path with
       a third of its delay in RVT gains some 55 ps; release 1.2 has 9.8 %
       SLVT against the 35 % limit, and its recovery kept only 10 ps of
       slack on the paths it touched
   * - placement that follows the data flow
     - a few ps on the failing groups
     - their wires take 0.2 to 5 % of the delay; the long buses to the
       east pins (``out_*``) keep 145 ps of slack
   * - clock latency on the worst paths
     - up to about 40 ps
     - ``clk_core`` skew is 34.0 ps against the 80 ps limit, but both ends
       of each failing path sit in one unit, mostly on the same leaves
   * - an RTL change
     - not needed
     - the levers above cover the 41 ps

We therefore take synthesis at the new periods first, with the threshold
recovery of release 1.2 and its flow. The threshold lever and the clock
latency stay in reserve, and the placement regions of the data flow were
not written, since the wires' share shows little to gain.

Margins that scale with the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Fiber skew.** ``DELAY`` reaches 127, and 19 cycles of it are spent before
any skew is covered (the estimate reaches the Farrow input 18 cycles after
its ``ck`` word, and the reset value adds look-back), so 108 cycles are
left for the lag at any period:

.. list-table::
   :header-rows: 1

   * - figure
     - 888.9 ps
     - 833.33 ps
   * - 128 cycles of buffer
     - 113.8 ns
     - 106.7 ns
   * - largest lag covered (108 cycles)
     - 96.0 ns
     - 90.0 ns
   * - ``DELAY`` for 80 ns of lag
     - 109
     - 115
   * - left beyond 80 ns
     - 16.0 ns
     - 10.0 ns

**Elastic buffers.** Every limit of the fill window is counted in cycles
(32 words, limits at 1 and 30, offsets 4 to 20, a synchronizer bias of 2
to 3 cycles), and the converter clocks keep the core's mean frequency, so
the accepted offsets still hold. Each count stands for 6.25 %
less time: the room for a converter clock's wander before a window fault
goes from 2.7 to 2.5 ns, and the span of the offsets that covers a leading
clock from 14.2 to 13.3 ns. The 500 ps bound from a Gray launch register to
its synchronizer stays below one cycle.

**Synchronizers.** The Gray pointer buses end in two-stage synchronizers
whose first stages are SDFHx1 after the scan swap. The resolution time is
the period less clock to output, the second stage's reset gate and its
setup: 708.6 ps at 888.9 ps and 653.0 ps at 833.33 ps on the worst pair of
release 1.2. The Liberty gives no resolution constant, so we assume
tau = 15 ps and a window of 20 ps at SS, with each bus changing once a
cycle. The block's ten buses then give an MTBF of about 41,000 years today
and about 890 years at 1.2 GHz, a factor of 46. The result rests on tau:
at 20 ps the same figures are 111 and 6 days. These are estimates, and the
cell's resolution constant at SS must be characterized before the grade is
used in a chip; a third stage would change the function.

**Test ports.** Each scan port takes a fifth of its chain's period outside
the block. In the functional mode that is 166.7 ps on the core and
converter chains (177.8 ps today) and 333.3 ps on the configuration chain
(355.6 ps); the shift mode at 200 MHz keeps 1,000 ps.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

At the same activity per cycle the dynamic power grows by 1.2 / 1.125, and
the leakage stays. From release 1.2's breakdown (run r16, TT):

.. list-table::
   :header-rows: 1

   * - mW
     - 1.125 GHz (r16)
     - 1.2 GHz
   * - clock tree and gates
     - 4.43
     - 4.72
   * - flip-flops
     - 13.33
     - 14.22
   * - combinational logic and buffers
     - 9.73
     - 10.38
   * - register-file views
     - 1.28
     - 1.29
   * - register files at the specification's 4 and 2.5 mW
     - 28.50
     - 28.50
   * - total
     - 57.27
     - 59.10
   * - total, register files scaled to 1.2 GHz (30.40)
     - 57.27
     - 61.00

The static drop follows the current, 2.26 % on VDD in run r16, so about
2.33 % with the register files at their locked figures and 2.41 % with
them scaled. All of these are estimates, on the register files' typical
views, and the cells that close timing at 1.2 GHz add power that the
scaling leaves out.

Spare cells
-----------

Release 1.4 is release 1.3's netlist laid out again with groups of spare
cells, so that a small functional change after tape-out can be made in the
metal layers alone. The spares are counted apart from the function's cells
everywhere, and every spare instance and spare net is named ``SPARE_``
followed by its group (``SPARE_g3_1_XOR2x1_17`` is an XOR in column 3,
row 1 of the grid).

Changes to be covered
~~~~~~~~~~~~~~~~~~~~~

A metal-only change must be able to make each of the following, with the
cells of the groups around the point of change:

.. list-table::
   :header-rows: 1

   * - change
     - cells it takes
   * - a register-field bit with its write enable and read-back
       (``jc_regs``, on ``clk_cfg``)
     - one plain flip-flop, an AO22 for the write enable (the present value
       or the write data) with an inverter for the enable's complement, an
       AND2 for the synchronous reset, a NAND2 or NOR2 to decode the new
       address from the existing decode terms, and an AND2 and an OR2 to
       gate the bit into the read-data OR tree
   * - a sticky status bit with set and clear
     - one plain flip-flop, an OR2 (set or held), an AND2 with an inverter
       for the clear, an AND2 for the reset, and the read-back AND2 and
       OR2
   * - a polarity inversion on one lane's 8- or 16-bit bus
     - one XOR2 a bit with a control bit from a new register field, or one
       inverter a bit for a fixed inversion, and a buffer or two to fan the
       control bit out
   * - a 2:1 select on a 4-bit field
     - one AO22 a bit and one inverter for the select's complement (ASAP7
       has no 2:1 multiplexer cell)
   * - a change in a reset chain or a converter-reset flag
     - one flip-flop with asynchronous set and clear

The design's registers come in two reset styles, and the spares carry
both: plain D flip-flops with the synchronous reset in their logic (every
register outside the reset chains, swapped to scan flip-flops after the
floorplan), and flip-flops with asynchronous set and clear (the first two
stages of each reset chain and converter-reset flag).

One group
~~~~~~~~~

A group covers a register bit and a status bit together, or a 4-bit select,
and a quarter of a 16-bit inversion:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
   * - inverter
     - INVx2
     - 4
   * - buffer
     - BUFx2
     - 2
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2 each
   * - AND2, OR2
     - AND2x2, OR2x2
     - 2 each
   * - XOR2
     - XOR2x1
     - 4
   * - AND-OR (2:1 select)
     - AO22x1
     - 2
   * - AOI21, OAI21
     - AOI21x1, OAI21x1
     - 1 each
   * - plain flip-flop
     - DFFHQNx1
     - 2
   * - flip-flop with asynchronous set and clear
     - DFFASRHQNx1
     - 1
   * - tie cells
     - TIELOx1, TIEHIx1
     - 4 and 1

All are RVT, since a spare carries no timing until a change uses it, and a
change that needs a faster cell can only come from the same footprint. The
25 logic cells and 5 tie cells of a group take 3.46 um2 and 12.8 um of row.
A 16-bit inversion takes the XORs of the four nearest groups, and a change
that needs more of one kind draws on the next group.

Spacing
~~~~~~~

A spare adds wire to the path it joins: the net from the old driver now
runs to the spare, and the spare's output runs on to the old load, so a
spare at a distance D adds about 2D of wire. The group's x1 gates at SS
slow by about 6.4 ps per fF of load (XOR2x1, 20 to 40 ps of input slew),
and the router's wires hold 0.15 to 0.19 fF/um on M2 to M4, so each micron
of that wire costs about 1.1 ps on a driver of x1 strength. The wire's own
RC is small beside that (36 ohm/um on M3, so about 1 ps on 20 um and
4.5 ps on 40 um). With D of
25 um a change therefore costs the spare's own delay (30 to 45 ps for these
cells at SS) and up to 55 ps of wire, about 100 ps in all.

We measured that slack on the release 1.4 layout with sign-off's SS
parasitics of run r22, worst path into each register's data pin
(``make spare-budget``, the router's timer):

.. list-table::
   :header-rows: 1

   * - registers
     - endpoints
     - worst slack (ps)
     - below 100 ps
   * - configuration (``u_regs``)
     - 257
     - +50.9
     - 9
   * - status (``u_status``)
     - 77
     - +140.8
     - 0
   * - Farrow output registers (``out_*``)
     - 164
     - +193.2
     - 0
   * - all others
     - 6,381
     - +9.8
     - 1,698

The status registers and the output registers, which a status bit and a
bus inversion touch, have more than 100 ps in hand. So do the paths that a
new register field adds from the AXI write registers to the new bit, which
run on ``clk_cfg`` at 1,666.66 ps. The field's read-back is the tight case:
it joins the read multiplexer in front of ``u_regs.rdata_q``, and the nine
configuration endpoints below 100 ps are bits of that register (50.9 to
97.9 ps, six from the read address and three from tap registers of the
core). A read-back must therefore take a spare close to the read-data
register and enter the OR tree at its last stage, or take a bit whose
multiplexer path has the room. A change inside the core datapath at
833.33 ps fits on the three quarters of its endpoints that keep 100 ps,
and elsewhere it must take a nearer spare or a pipeline register of its
own.

So the groups sit on a grid of 8 columns and 4 rows over the core, one
group at the centre of each 21.38 by 21.40 um cell of the grid, which
leaves every point of the grid within 21.4 um (Manhattan) of a group. A
grid point that falls on a macro, its halo or a channel blockage moves to
the nearest free point, with 2 um of free rows around it (two points do).
The rule that the check holds is that every function cell of the layout
lies within 25 um of a spare of each kind, measured between cell centres.
The 32 groups hold 800 spare cells and 160 tie cells, 110.6 um2 or 1.3 %
of the cell area.

Insertion and ties
~~~~~~~~~~~~~~~~~~

The groups are inserted by the placement stage (``flow/spare_cells.tcl``)
right after timing-driven global placement, before repair and
legalization, so that the function's cells settle around them and the
repair sees them as obstacles. The grid is derived from the core area and
the obstacles are found by query, so no coordinate is typed in. Each
group's cells start in three rows around its point, and legalization moves
them a little.

Every data input of a spare is tied, low by a TIELOx1 of its own group
with at most 12 inputs on each tie cell, and the set and clear of the
asynchronous flip-flop high by a TIEHIx1, so that it stays inactive. The
outputs are left open. Spare instances and tie nets are dont_touch, so no
repair, resizing or threshold swap touches them.

The spare flip-flops are sinks of the ``clk_core`` tree: their clock pins
join the root net of ``clk_core`` before the tree is built, and the tree
builder balances them with the other sinks of the core clock. We keep them
on the tree rather than tie their clock pins, because sign-off accepts no
register without a clock, and because a change then finds a spare with a
clock already balanced at its place. They become dont_touch once the tree
is built (the tree builder does not accept a dont_touch sink). The 96
spare clock pins cost a little clock power. A change that needs a
``clk_cfg`` flip-flop moves the spare's clock pin from its ``clk_core``
leaf net to the nearest ``clk_cfg`` leaf net (the ``clk_cfg`` tree sits
with the registers under the north pins), which is a change of metal only,
and its own sign-off then times the new sink. The spare flip-flops are
never stitched into a scan chain, and their data inputs stay tied.


One CONTROL write, one core cycle
---------------------------------

In releases 1.1 to 1.4 a ``CONTROL`` write reaches the LMS in two steps.
``TERR_INVERT`` is sampled into the sign register of each lane and acts on
the update of the core cycle after that, while ``LMS_EN``, ``LMS_FREEZE``
and ``BYPASS`` gate the update directly from ``control_q`` and act one core
cycle earlier. A write that enables the LMS and sets a lane's bit together
therefore gives that lane one update with the old sign.

From release 1.5 the three other fields reach the LMS through one
``clk_core`` register each (``lms_enable_q``, and ``lms_freeze_n_q`` and
``lms_bypass_n_q``, which hold their bits inverted), so all four fields of
one write act on the LMS update of the same core cycle. That is the cycle
in which ``TERR_INVERT`` acted before: the core cycle that ends with the
``clk_cfg`` edge at which the master first sees ``BVALID`` of the write,
0 core cycles after the write's response and 2 core cycles after the write
is taken. ``BYPASS`` keeps its own timing at the Farrow outputs, and
nothing else changes: tap writes and reads, the status bits, the register
map and the reset values are those of release 1.4. The three registers take
no reset. They follow ``control_q``, which the configuration reset clears,
within one core cycle, and the core clock runs through every reset.

Release 1.5 is the first metal-only change, made on release 1.4's routed
layout with its spare cells (`Spare cells`_). There were two ways to bring
the four fields together, and we timed the new paths of each on a trial
rewiring of release 1.4's final database with the parasitics of its
sign-off (run r22) and the change's own extraction for the rewired nets,
at release 1.3's periods (``make align-timing``, run r24):

.. list-table::
   :header-rows: 1

   * - way
     - spares
     - setup at SS, new paths
     - hold at FF, new paths
   * - ``TERR_INVERT`` a cycle earlier: an XOR2 of each lane takes the
       transport register's sign and the bit from ``u_regs`` straight into
       the update
     - 4 XOR2
     - -202.7 to -250.3 ps (``terr_invert_q`` into the taps)
     - +107.7 ps or more
   * - the three other fields a cycle later, through spare flip-flops
     - 2 DFFHQN, 1 DFFASRHQN
     - +157.2 ps (out of the spares into the taps), +591.8 ps (into the
       spares)
     - +13.7 ps (``control_q[2]`` into its spare), +110.0 ps out of the
       spares

The first way puts a ``clk_cfg`` path, with its 45 ps of uncertainty, a
weak inverter across from ``u_regs`` and a spare XOR2, in front of the
sign's buffer tree, which already was the tightest path of each lane
(+20.5 to +27.7 ps). It misses by more than 200 ps and cannot be mended in
metal. The second way was taken, and on release 1.5's own sign-off
parasitics (run r25) its new paths keep +163.6 ps of setup and +13.0 ps of
hold. The three bits meet the estimate flag in
one OR4 (``_47668_``) that feeds all four filters, so each of its three
``CONTROL`` inputs moves to a spare flip-flop of the group nearest to it
(``SPARE_g4_1``, 11 to 13 um away). Each flip-flop takes the bit in the
polarity that makes its inverted output what the OR4 pin had, so no
inverter is needed:

.. list-table::
   :header-rows: 1

   * - register
     - spare
     - data input from
     - output to
   * - ``lms_enable_q``
     - ``SPARE_g4_1_DFFHQNx1_23``
     - the inverter after ``control_q[0]``
     - ``_47668_/D``
   * - ``lms_freeze_n_q``
     - ``SPARE_g4_1_DFFHQNx1_22``
     - ``control_q[1]``, inverted output
     - ``_47668_/C``
   * - ``lms_bypass_n_q``
     - ``SPARE_g4_1_DFFASRHQNx1_24`` (set and clear stay tied high)
     - ``control_q[2]``, inverted output
     - ``_47668_/B``

The change moves six pins and touches ten nets: three new ones, three that
gain a load, three that lose the OR4 and the group's tie net, which loses
the three data pins. Every cell keeps its type and place. The masks that
change are M1 (new via landings on cell pins only), V1, M2, V2, M3, V3 and
M4; V4 and everything above, with the supply grid, keep release 1.4's
shapes.

The three flip-flops carry function outside the scan chains, like the other
spares, so scan cannot load or read them directly. Their data come from
``control_q``, which is on a chain, and their outputs reach scan flip-flops
through the OR4, so a test with two capture cycles loads them in the first
and observes them in the second. A single-capture test loses the stuck-at
faults on their data and output pins, six nets and 12 faults, which is the
coverage cost of the change. No test patterns were generated for it.



Derivative ``bagan_jc_lr``
--------------------------

``bagan_jc_lr`` is the port for a longer fiber, where the forwarded clock
lags the data by up to 160 ns. It has release 1.5's function at the 1.2 GHz
grade, with release 1.2's clock gating and release 1.4's spare groups. Only
the delay buffers, the ``DELAY`` fields and the outline change. Names of
modes, clocks, resets, lanes and ports are those of ``bagan_jc``, and every
port is the same bit on the same edge in the same order. The RTL change is
a patch on release 1.5's patched sources, applied to a copy by ``make
lr-src``, and the ``bagan_jc`` sources are not touched.

.. list-table::
   :header-rows: 1

   * - item
     - ``bagan_jc`` (releases 1.3 to 1.5)
     - ``bagan_jc_lr``
   * - delay buffer macro
     - ``fakeregfile_64x64``, 8.36 x 28.0 um
     - ``fakeregfile_128x64``, 8.36 x 33.6 um, 7-bit address, same timing
       tables
   * - cycles held per lane
     - 128
     - 256
   * - ``DELAY`` fields
     - 7 bits in ``[6:0]``, ``[14:8]``, ``[22:16]``, ``[30:24]``
     - 8 bits in ``[7:0]``, ``[15:8]``, ``[23:16]``, ``[31:24]``
   * - ``DELAY`` range, reset value
     - 4 to 127, 19
     - 4 to 255, 19
   * - valid line per lane
     - 126 stages, 128-way select
     - 254 stages, 256-way select
   * - macro power (specification's figure)
     - 4.0 mW each
     - 6.5 mW each

A field below the built minimum of 4 still refuses the whole write with
SLVERR. The reset value stays 19, because the estimate's latency and the
look-back that it covers do not change.

The valid line grows by 128 stages a lane, 512 flip-flops in all. The next
255 outputs of a lane depend on the last 255 input valid bits, so no
smaller form can hold them, and only the select could be made smaller.

``bagan_jc_lr`` registers ``DELAY`` once more for the half select and the
valid tap (nine flip-flops a lane), so both follow the word that the address
read, and a change skips or repeats exactly as `Delay buffer
(jc_delay_buf)`_ states. ``bagan_jc`` does the same from release 1.7, with
eight flip-flops a lane.

Lag and lead covers
~~~~~~~~~~~~~~~~~~~

``DELAY`` reaches 255, and 19 cycles of it are spent before any lag is
covered, as for ``bagan_jc``:

.. list-table::
   :header-rows: 1

   * - figure at 833.33 ps
     - ``bagan_jc``
     - ``bagan_jc_lr``
   * - cycles of buffer
     - 128 (106.7 ns)
     - 256 (213.3 ns)
   * - largest lag covered
     - 108 cycles, 90.0 ns
     - 236 cycles, 196.7 ns
   * - ``DELAY`` for the specified lag
     - 115 (80 ns)
     - 211 (160 ns)
   * - left beyond the specified lag
     - 10.0 ns
     - 36.7 ns

A forwarded clock that leads the data is covered by the elastic-buffer
offsets alone, 16 cycles (offsets 4 to 20) in both blocks: 13.3 ns at
1.2 GHz.

Margins that scale with the period are those of `Speed grade at 1.2 GHz`_.
The constraints keep release 1.3's exact 2:1 periods, 833.33 ps for the
core and converter clocks and 1,666.66 ps for ``clk_cfg``, so the timer has
a common period and times every path between ``clk_core`` and ``clk_cfg``
against 833.33 ps.

Size
~~~~

The plan estimated about 55,000 placed cells, and the signed-off layout
has 50,070 (run r29, ``TMF_TAPS`` 6 as in ``bagan_jc``). The first synthesis of the
derivative's RTL, with the half-select fix, gives these figures beside
release 1.3's synthesis (areas as the synthesis counts them):

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - registers
     - cell area (um2)
     - macro area (um2)
   * - release 1.3 (``bagan_jc``)
     - 40,754
     - 6,911
     - 5,756
     - 1,329
   * - ``bagan_jc_lr``
     - 41,618
     - 7,479
     - 5,994
     - 1,513

Floorplan and band
~~~~~~~~~~~~~~~~~~

The outline is sized from the derivative's own netlist at 53 % starting
utilization and 2:1. The floorplan stage gives a core of 175.176 x
88.020 um inside a 2.16 um margin, so the die is 179.496 x 92.340 um
(16,575 um2, 5.1 % more than ``bagan_jc``'s 15,765 um2). Pins are placed by
the floorplan's rules on the same edges in the same order. The macros keep
their places by the data flow: the elastic buffers in the west column, and
the delay buffer pairs under the north edge and above the south edge a
third of the way east.

Each pair is now 33.6 um tall, so the band between them narrows. We
measured the east-west demand through the pairs' column with ``make
lr-band-demand``, which counts the signal nets that have pins on both sides
of the column:

.. list-table::
   :header-rows: 1

   * - placement
     - band height
     - M2, M4, M6 tracks in the band
     - nets across the column
   * - release 1.4 (``bagan_jc``)
     - 29.55 um
     - 820, 615, 461
     - 130
   * - ``bagan_jc_lr``
     - 20.78 um
     - 577, 432, 324
     - 218

The register files block M1 to M3 only, so M4 and M6 also pass over them.
The demand is a small fraction of the band's tracks, and the band is wide
enough by routing. What the band carries is placement: the clock-lane path,
the estimate and the LMS loop.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The four delay buffers draw 6.5 mW each, 38.5 mW of macros in all against
28.5 mW. Before the outline was fixed we ran static IR on release 1.4's
routed database with the delay buffers at 6.5 mW (run r27). The worst node
of either rail stayed away from the pairs (VDD 2.32 %, at the ``xi``
elastic buffer), and the pairs' own pins rose from 1.14 to 1.65 % on VDD
and from 1.17 to 1.75 % on VSS. The grid is therefore kept as it is. These
figures rest on the macros' typical-only views and are estimates.


Configuration crossing (release 1.6 and ``bagan_jc_lr`` 1.1)
------------------------------------------------------------

In every layout at 1.2 GHz the worst setup path or the narrowest room of
the clock pair has lain between a ``clk_cfg`` register and core logic.
Release 1.3 kept +2.9 ps from ``tone_inc_q`` into the unwrap, release 1.4
left ``clk_cfg`` 4.6 ps of room to arrive late, release 1.5 cut the room to
arrive early to 13.7 ps at FF, and ``bagan_jc_lr`` 1.0 kept 0.4 ps only
after a clock ECO. The cause is the same in each. The configuration
registers drive core arithmetic and control directly, and the read
multiplexer takes the core's status, fill, capture, estimate and 384 tap
bits straight into ``rdata_q``, so each of these paths has one core period
across two clock trees.

Release 1.6 of ``bagan_jc`` and release 1.1 of ``bagan_jc_lr`` register
the crossing on the core side. The function is release 1.5's, with every
setting and command one core cycle later and core-domain reads one core
cycle earlier, as below. The RTL is a patch applied after the patches of
the earlier releases (``make crossing-src``, ``make lr-crossing-src``).
Release 1.6 is laid out anew on release 1.4's outline and pins with its
32 spare groups, and ``bagan_jc_lr`` 1.1 on the outline and pins of its
release 1.0. The clock ECO of ``bagan_jc_lr`` 1.0 is not carried over.

Copies
~~~~~~

Every field, strobe and command word that ``jc_regs`` sends to the core is
captured first by a ``clk_core`` register of its own (a copy, in
``jc_crossing``), with no logic between the configuration register and the
copy. Core logic reads only the copies.

.. list-table::
   :header-rows: 1

   * - copied from
     - fields
     - bits, ``bagan_jc``
     - bits, ``bagan_jc_lr``
   * - ``CONTROL``
     - LMS_EN, LMS_FREEZE, BYPASS, TERR_INVERT
     - 7
     - 7
   * - ``DELAY``
     - four lane delays
     - 28
     - 32
   * - ``OFFSET``, ``OFFSET_CK``
     - five lane offsets
     - 25
     - 25
   * - ``TONE_INC``
     - nominal phase step
     - 24
     - 24
   * - ``LOOP``
     - KH, KF, STEP, L
     - 18
     - 18
   * - ``SCALE``
     - estimate scale
     - 8
     - 8
   * - ``TONE_THR``
     - THR_OFF, THR_ON
     - 26
     - 26
   * - ``SETTLE``
     - settling time
     - 16
     - 16
   * - command strobes
     - ALIGN, STATUS clear, tap write
     - 3
     - 3
   * - command word
     - write data ``[23:0]``
     - 24
     - 24
   * - tap select
     - write address ``[4:0]``
     - 5
     - 5
   * - total
     -
     - 184
     - 188

The ``INJECT`` strobes are not copied. They go to the converter domains,
which are asynchronous to both clocks, through their own synchronizers and
edge detectors, and no core logic reads them.

The copies take no reset and have no enable. They load every core cycle,
during a core reset too, so a configuration write made while the core alone
is in reset (which the interface accepts) is in the copy when the core
leaves reset. For the same reason no clock gate sits on them, since a gate
would need an enable that covers that case. After a configuration reset
the copies follow the reset values one core cycle later. They are ordinary
scan flip-flops on the core chains.

Release 1.5's three LMS flip-flops (``lms_enable_q``, ``lms_freeze_n_q``
and ``lms_bypass_n_q`` in the top level) stay, now fed from the copies.
Release 1.5 built them from spare flip-flops outside the scan chains. From
release 1.6 they are ordinary scan flip-flops from synthesis, so scan
loads and observes them directly, and the 12 stuck-at faults that a
single-capture test could not reach in release 1.5 are reachable again.

Read-back
~~~~~~~~~

Core-domain registers (``0x100`` and above) are read through a multiplexer
in the core, in ``jc_crossing``. The registered read address
(``read_address_q``, a ``clk_cfg`` register) steers it, and it ends in a
32-bit core read register on ``clk_core`` that loads every core cycle.
Configuration-domain registers (below ``0x100``) are read in ``clk_cfg``
through their own multiplexer, as before. ``rdata_q`` takes one or the
other. The choice is made by ``read_core_q``, a decoded bit (address at or
above ``0x100``) that loads together with the read address, so no decode
lies between the core read register and ``rdata_q``. The SLVERR decode
(unmapped address, ``WSTRB``, core in reset) stays in ``clk_cfg`` as in
release 1.5.

The configuration registers are read in their own domain so that they stay
readable while the core alone is in reset. If every read went through the
core read register, a configuration register could only be read through a
copy in the core, and a copy with a reset would return its reset value
during a core reset (design review, finding F1).

Write to effect
~~~~~~~~~~~~~~~

We count in core edges from two points. W is the ``clk_cfg`` edge at which
the configuration side takes a write (the end of the cycle in which
``AWREADY`` and ``WREADY`` are high), and ``W+1c`` is the first core edge
after it. R is the ``clk_cfg`` edge at which the master first sees
``BVALID`` high. It is ``W+2c`` for a configuration-domain write and
``W+4c`` for a core-domain write, in every release.

A setting's configuration register loads at W. In release 1.5 the core
registers that use it read it directly and first load with it at ``W+1c``.
From release 1.6 the copy loads at ``W+1c`` and the core registers at
``W+2c``. The table gives that first core use, and for ``CONTROL`` also the
first LMS update with the new fields, as core edges after W and after R
(a negative figure is before R):

.. list-table::
   :header-rows: 1

   * - field
     - first core use
     - 1.5, from W
     - 1.5, from R
     - 1.6, from W
     - 1.6, from R
   * - ``CONTROL`` LMS_EN, LMS_FREEZE, BYPASS
     - the three LMS flip-flops
     - 1
     - -1
     - 2
     - 0
   * - ``CONTROL`` TERR_INVERT
     - each lane's sign register
     - 1
     - -1
     - 2
     - 0
   * - ``CONTROL``, all four fields
     - tap registers, first update with the new fields
     - 2
     - 0
     - 3
     - 1
   * - ``CONTROL`` BYPASS
     - the Farrow stages' bypass pipeline
     - 1
     - -1
     - 2
     - 0
   * - ``DELAY``
     - delay buffers' read address and valid tap. From release 1.7, and
       in every ``bagan_jc_lr`` release, the valid tap and the half select
       take it one core cycle after the read address, with the word read at
       the new address
     - 1
     - -1
     - 2
     - 0
   * - ``OFFSET``, ``OFFSET_CK``
     - lane readers' hold count (used by the next align)
     - 1
     - -1
     - 2
     - 0
   * - ``TONE_INC``, ``LOOP`` KH and KF, ``SCALE``, ``TONE_THR``,
       ``SETTLE``
     - tone tracker, unwrap, high-pass and scale
     - 1
     - -1
     - 2
     - 0
   * - ``LOOP`` L and STEP
     - regressor's selection, LMS update
     - 1
     - -1
     - 2
     - 0

The four ``CONTROL`` fields still act together, so ``TERR_INVERT``'s first
update with the new sign is 1 core cycle after the write's response
(0 in release 1.5).

A command leaves the configuration side as a strobe of one ``clk_cfg``
cycle, with its word and tap select held in the write registers. Edge by
edge:

.. list-table::
   :header-rows: 1

   * - edge
     - release 1.5
     - release 1.6
   * - W
     - the strobe rises, and the core sees it as a pulse in
       ``[W, W+1c)``
     - the strobe rises
   * - ``W+1c``
     - ``align_q``, ``clear_q`` or ``tap_write_q`` loads, with the tap's
       index and data
     - the copies of strobe, word and select load. The strobe's copy is
       high in ``[W+1c, W+3c)`` and ``jc_status`` makes its pulse in
       ``[W+1c, W+2c)``
   * - ``W+2c``
     - the lane readers take the align (state and ``CAPTURE``),
       ``status_q`` takes the clear, the tap register takes the write.
       ``BVALID`` rises
     - ``align_q``, ``clear_q`` or ``tap_write_q`` loads, with the tap's
       index and data. ``BVALID`` rises
   * - ``W+3c``
     -
     - the lane readers take the align (state and ``CAPTURE``),
       ``status_q`` takes the clear, the tap register takes the write
   * - ``W+4c``
     - R
     - R

Each command therefore acts one core cycle later than in release 1.5, and
its strobe keeps its one-core-cycle pulse and its alignment with its word.
From the command's copy at ``W+1c`` to its first readable effect is
2 core edges for all three:

.. list-table::
   :header-rows: 1

   * - command
     - path after the copy
     - depth
   * - ALIGN
     - ``align_q``, then the lane's state and ``capture_q``
     - 2
   * - STATUS clear
     - ``clear_q``, then ``status_q``
     - 2
   * - tap write
     - ``tap_write_q`` with ``tap_index_q`` and ``tap_data_q``, then the
       tap register
     - 2

The command word cannot change under a pending command, because the
channel takes no new write before the response. The align's later steps
(the hold, SETTLE and ALIGNED) follow from the lane's state, as in every
release.

Read snapshot
~~~~~~~~~~~~~

A read's address is registered at a ``clk_cfg`` edge A, ``ARREADY`` is high
in the cycle that follows, and ``rdata_q`` loads at ``A+2c``. From release
1.6 the core read register loads at ``A+1c`` with the core state of cycle
``[A, A+1c)``, and ``rdata_q`` takes it at ``A+2c``. Release 1.5 sampled
the state of ``[A+1c, A+2c)`` straight into ``rdata_q`` at ``A+2c``. So a
core-domain read returns the state one core cycle earlier than before, and
the latency in ``clk_cfg`` cycles does not change. Configuration-domain
reads are unchanged.

The earliest read that can follow a core-domain write's response has
``ARVALID`` high from the edge at which ``BVALID`` rises, so its address
is registered at ``A = W+4c``. It sees every core register that loaded at
``W+4c`` or before, which bounds the depth from a command's copy
(``W+1c``) to its readable effect at 3 core edges. Every command takes 2,
so a read right after the response sees the command with one core cycle to
spare. In release 1.5 the same read sampled ``[W+5c, W+6c)`` against an
effect at ``W+2c``, three cycles to spare. One more register between a
copy and its command's readable register would use up the spare, and a
second would let that read return the state from before the command. A
master that waits for the response handshake before it raises
``ARVALID`` has two more core cycles in hand.

Clock pair
~~~~~~~~~~

Earlier releases asked the chip for ``clk_cfg`` and ``clk_core`` in phase
at the block's pins. From release 1.6 and ``bagan_jc_lr`` 1.1, ``clk_cfg``
may arrive up to 40 ps later and up to 40 ps earlier than ``clk_core``,
beyond the constraints' uncertainties between the pair (45 ps for setup,
8 ps for hold). Both trees carry 5 % of on-chip variation, and they start
at separate ports, so no common path is credited back. For trees near the
350 ps target that costs about 35 ps at SS. Release 1.4's trees are
208 ps and 176 ps at SS at their longest, so the figure has room. Sign-off
shows the window on each routed layout with ``clk_cfg``'s source latency
moved by +40 ps and by -40 ps in constraints of their own, setup at SS and
hold at SS and FF, in the functional mode.

A late ``clk_cfg`` launches the configuration-to-core paths late and
captures the core-to-configuration paths late. An early one does the
reverse:

.. list-table::
   :header-rows: 1

   * - ``clk_cfg`` at the pins
     - setup loaded
     - hold loaded
   * - 40 ps late
     - configuration to core: copies, read address into the core
       multiplexer
     - core to configuration: core read register into ``rdata_q``, core
       reset into ``core_reset_q``
   * - 40 ps early
     - core to configuration
     - configuration to core

A setup path between the pair has 833.33 - 45 - 40 - 35 = 713.3 ps for
clock-to-output, logic, wire and setup. The classes of path and what each
needs from that budget are below. Figures not read from the RTL are
estimates, and the layouts' own figures will come from their run records.

.. list-table::
   :header-rows: 1

   * - class
     - bits
     - path
     - setup
     - hold
   * - copies
     - 184 (188 in ``bagan_jc_lr``)
     - configuration register, wire, copy
     - wire only, several hundred ps to spare wherever the copy is placed
       (estimate)
     - needs hold buffers
   * - read address into the core multiplexer
     - 10
     - ``read_address_q``, decode, select fan-out to 31 words of 32 bits
       (24 taps at ``TMF_TAPS`` 6 and the seven readable registers from
       ``STATUS`` to ``ESTIMATE``), core read register
     - the only deep path, about 150 ps left (estimate)
     - several gates deep, no buffers expected (estimate)
   * - core read register into ``rdata_q``
     - 32
     - core read register, the select by ``read_core_q``, the error gate,
       ``rdata_q``'s load enable
     - three gates, several hundred ps to spare (estimate)
     - short, may need buffers
   * - ``core_reset_q``
     - 1
     - last flip-flop of the core reset chain, its test-mode gate and
       fan-out, an inverter, ``core_reset_q``
     - a few gates, several hundred ps to spare (estimate)
     - may need buffers

The old worst paths, such as ``tone_inc`` into the unwrap, are now
core-to-core paths from the copies, timed on one tree with the core's
25 ps of setup uncertainty.

Hold is what the window costs. At FF, with ``clk_cfg`` 40 ps early, a
copy's path must hold for 8 + 40 = 48 ps plus the variation of both trees
(5 % of each, about 10 ps for trees near 100 ps at FF as in release 1.4)
and the copy's hold time. A configuration register's clock-to-output at FF
is about 25 ps and the wire adds little, so each copy needs roughly 30 to
45 ps of hold buffers on its input (estimate). The short
core-to-configuration paths need the same when ``clk_cfg`` is late. The
layout flow adds the window's 40 ps to the inter-clock hold and setup
uncertainty in its own constraints, so its hold repair inserts these
buffers, while sign-off keeps the functional constraints and moves the
source latency.

Cost
~~~~

``bagan_jc`` gains 216 flip-flops (184 copies and the 32-bit core read
register) and ``bagan_jc_lr`` 220 (188 and 32), together with one or two
hold buffers on each of about 220 short paths. As SDFHx1 scan flip-flops
(0.3645 um2) the new registers take 79 um2 of the 14,637 um2 core of
``bagan_jc`` and 80 um2 of the 15,419 um2 core of ``bagan_jc_lr``, so the
starting utilization on the kept outlines rises by about half a point
(0.54 and 0.52). Two to three hundred hold buffers of about 0.07 um2 add
0.1 to 0.15 point more (estimate). Release 1.5's three LMS flip-flops were
spares, and in release 1.6 they are function cells like the copies.
