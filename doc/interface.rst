bagan-jc interface
==================

This page lists what is seen at the ports and registers of ``bagan_jc``,
with the outcome wherever two requests can meet on one address or resource.
Behaviour behind the ports is in :doc:`plan`.

Ports
-----

Lanes are named ``xi``, ``xq``, ``yi``, ``yq`` (data) and ``ck`` (forwarded
clock tone). Where a register has one field per lane, lanes are numbered
``xi`` 0, ``xq`` 1, ``yi`` 2, ``yq`` 3, ``ck`` 4.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - port
     - dir
     - clock
     - description
   * - ``clk_core``
     - in
     -
     - core clock, 1.125 GHz
   * - ``clk_cfg``
     - in
     -
     - configuration clock, 562.5 MHz, divided from ``clk_core``
   * - ``clk_adc_x``, ``clk_adc_y``, ``clk_adc_c``
     - in
     -
     - converter clocks of ``xi``/``xq``, ``yi``/``yq`` and ``ck``
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_adc_x_n``, ``rst_adc_y_n``,
       ``rst_adc_c_n``
     - in
     - async
     - active-low resets, one per clock, at least 16 cycles of that clock
   * - ``rx_<lane>_data[31:0]``
     - in
     - converter
     - four 8-bit samples, sample 0 (oldest) in ``[7:0]``
   * - ``rx_<lane>_valid``
     - in
     - converter
     - the word is valid
   * - ``out_<lane>_data[39:0]``
     - out
     - core
     - four corrected 10-bit samples (2 fraction bits), sample 0 in
       ``[9:0]``; 0 when not valid
   * - ``out_<lane>_valid``
     - out
     - core
     - the word is valid
   * - ``terr_<lane>[7:0]``
     - in
     - core
     - timing error of the lane from downstream timing recovery; positive
       when the corrected samples are late
   * - ``terr_valid``
     - in
     - core
     - the four timing errors are valid in this cycle
   * - ``s_axi_*``
     - 
     - cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT (below)
   * - ``scan_en``
     - in
     - all
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - static
     - bypasses the reset synchronizers, 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - per chain
     - chains 0 to 3 ``clk_core``, 4 ``clk_cfg``, 5 ``clk_adc_x``,
       6 ``clk_adc_y``, 7 ``clk_adc_c``

The AXI4-Lite ports are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``.

AXI4-Lite behaviour
-------------------

* A write is taken in the cycle after ``AWVALID`` and ``WVALID`` are first
  seen high together with no write response waiting; ``AWREADY`` and
  ``WREADY`` are high together in that one cycle. The ready outputs come from
  registers (gated only by the configuration reset), because the input and
  output budgets (890 ps each) leave no time for a path from valid to ready
  within one configuration cycle. A write address without its data, or data
  without its address, waits.
* The write response follows one cycle after the write is taken for an
  address below ``0x100``, and two cycles after it for every address from
  ``0x100`` up (refused and unmapped ones too). A command has acted in the
  core by the ``clk_cfg`` edge at which the master first sees ``BVALID``.
  ``BVALID`` stays high until ``BREADY``.
* A read is taken in the cycle after ``ARVALID`` is first seen high with no
  read data waiting (``ARREADY`` high in that cycle). Read data follows one
  cycle later and stays until ``RREADY``.
* Reads and writes are independent and can be taken in the same cycle. A
  read taken in the same cycle as a write to the same register returns the
  value from before the write.
* The low two address bits are ignored. ``WSTRB`` other than ``4'b1111`` is
  refused with SLVERR and has no effect.
* An address that maps to no register answers SLVERR; a read returns 0.
* A write to a read-only register answers OKAY and has no effect. A read of
  a write-only register returns 0 with OKAY.
* While the core is in reset, a core-domain address (``0x100`` and above)
  answers SLVERR, a read returns 0, and a write has no effect.

Responses are OKAY (``2'b00``) or SLVERR (``2'b10``).

Registers
---------

Bits outside a register's fields are ignored on write, take no part in a
range check, and read 0. The only exception is ``TAP``, which reads back
sign-extended.

Configuration domain (always accessible, reset by ``rst_cfg_n``):

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 46 20

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - ``[31:0]`` 0x4A430100
     - 0x4A430100
   * - 0x004
     - ``CONTROL``
     - RW
     - ``[0]`` LMS_EN, ``[1]`` LMS_FREEZE, ``[2]`` BYPASS, ``[7:4]``
       TERR_INVERT (from release 1.1): one bit per data lane, ``[4]`` xi,
       ``[5]`` xq, ``[6]`` yi, ``[7]`` yq, negates that lane's timing error
       in its LMS update; ``[3]`` reads 0
     - 0
   * - 0x008
     - ``DELAY``
     - RW
     - 7-bit delay per data lane: ``[6:0]`` xi, ``[14:8]`` xq,
       ``[22:16]`` yi, ``[30:24]`` yq; any field below 4 refuses the whole
       write with SLVERR. In ``bagan_jc_lr`` the fields are 8 bits wide,
       ``[7:0]`` xi, ``[15:8]`` xq, ``[23:16]`` yi, ``[31:24]`` yq, 4 to
       255
     - 19 in each field
   * - 0x00C
     - ``OFFSET``
     - RW
     - 5-bit buffer offset per lane, lane ``i`` in ``[8i+4:8i]`` for
       ``i`` 0 to 3, ``ck`` in a second register; values outside 4 to 20
       refuse the write with SLVERR
     - 12 in each field
   * - 0x010
     - ``OFFSET_CK``
     - RW
     - ``[4:0]`` offset of ``ck``, 4 to 20
     - 12
   * - 0x014
     - ``TONE_INC``
     - RW
     - ``[23:0]`` nominal phase step of the tone per core cycle, signed,
       LSB 2\ :sup:`-24` turn
     - 0
   * - 0x018
     - ``LOOP``
     - RW
     - ``[3:0]`` KH (high-pass shift), ``[7:4]`` KF (frequency tracking
       shift), ``[11:8]`` STEP (LMS step shift), ``[17:12]`` L (loop
       latency, 0 to 63)
     - KH 10, KF 12, STEP 4, L 0
   * - 0x01C
     - ``SCALE``
     - RW
     - ``[7:0]`` estimate scale, 64 for a tone at the core clock frequency
       (a quarter of the sample rate)
     - 64
   * - 0x020
     - ``TONE_THR``
     - RW
     - ``[12:0]`` THR_OFF, ``[28:16]`` THR_ON (tone magnitude)
     - 256, 512
   * - 0x024
     - ``SETTLE``
     - RW
     - ``[15:0]`` LMS settling time after the tone returns, core cycles
     - 1024
   * - 0x028
     - ``INJECT``
     - WO
     - ``[4:0]`` one bit per lane: invert the parity of the next word that
       lane's writer stores; reads 0
     - 0

Core domain (SLVERR while the core is in reset, reset by ``rst_core_n``):

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 46 20

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x100
     - ``ALIGN``
     - WO
     - ``[0]`` X pair, ``[1]`` Y pair, ``[2]`` ``ck``: align the selected
       lanes in one core cycle; reads 0
     - 0
   * - 0x104
     - ``STATUS``
     - RW1C
     - sticky: ``[4:0]`` OVERFLOW, ``[9:5]`` UNDERFLOW, ``[14:10]`` PARITY,
       ``[19:15]`` SEQUENCE (one bit per lane each), ``[22:20]``
       ADC_RESET (x, y, c), ``[23]`` TONE_LOSS
     - 0
   * - 0x108
     - ``STATE``
     - RO
     - live: ``[4:0]`` ALIGNED per lane, ``[5]`` TONE_PRESENT, ``[6]``
       SETTLING, both for the sample whose ``e`` is registered (the ``e`` of
       ``ESTIMATE``)
     - 0
   * - 0x10C
     - ``FILL``
     - RO
     - last judged ``fill_r`` of lane ``i`` in ``[8i+4:8i]``, ``i`` 0 to 3
     - 0
   * - 0x110
     - ``FILL_CK``
     - RO
     - ``[4:0]`` last judged ``fill_r`` of ``ck``
     - 0
   * - 0x114
     - ``CAPTURE``
     - RO
     - alignment pointer captured at the last align of lane ``i`` in
       ``[8i+4:8i]``, ``i`` 0 to 3
     - 0
   * - 0x118
     - ``CAPTURE_CK``
     - RO
     - ``[4:0]`` alignment pointer captured at the last align of ``ck``
     - 0
   * - 0x11C
     - ``ESTIMATE``
     - RO
     - ``[11:0]`` current ``e``, ``[28:16]`` current tone magnitude
     - 0
   * - 0x200 + 0x20 *l* + 4 *k*
     - ``TAP[l][k]``
     - RW
     - ``[15:0]`` tap ``k`` of data lane ``l`` (0 to 3), read
       sign-extended to 32 bits; ``k`` from ``TMF_TAPS`` up answers SLVERR
     - 0

``TERR_INVERT`` (from release 1.1) first acts on the LMS update of a core
cycle that is fixed by the ``clk_cfg`` edge at which the master first sees
``BVALID`` of the ``CONTROL`` write. In releases 1.1 to 1.5 and
``bagan_jc_lr`` 1.0 it is the core cycle that ends with that edge, so the
first update with the new sign is 0 core cycles after the write's response
(2 core cycles after the write is taken). From release 1.6 and
``bagan_jc_lr`` 1.1 every setting reaches the core through a core register
of its own, and it is the core cycle that begins with that edge, 1 core
cycle after the write's response (3 after the write is taken). From
release 1.5, and in every ``bagan_jc_lr`` release, ``LMS_EN``,
``LMS_FREEZE`` and ``BYPASS`` of the same write act on the LMS in the same
cycle as ``TERR_INVERT``, so the four fields of one write take effect
together and writes need no order. ``BYPASS`` keeps its own timing at the
Farrow outputs. From release 1.6 and ``bagan_jc_lr`` 1.1 every other field
and every command also acts exactly one core cycle later than in release
1.5.

In releases 1.1 to 1.4, ``LMS_EN``, ``LMS_FREEZE`` and ``BYPASS`` act on the
LMS one core cycle earlier than ``TERR_INVERT``, so a write that enables the
LMS and sets a lane's bit together gives that lane one update with the old
sign. To avoid it on those releases, set ``TERR_INVERT`` before enabling the
LMS, or with ``LMS_FREEZE`` set. A zero error gives no update whatever the
bit.

A read of a core-domain register returns the core's state in one core
cycle of the ``clk_cfg`` cycle in which ``ARREADY`` is high. From release
1.6 and ``bagan_jc_lr`` 1.1 it is the first of those two core cycles, taken
through a core read register, and in earlier releases it is the second, so
the snapshot is one core cycle earlier. The read latency in ``clk_cfg``
cycles is the same in every release, and configuration-domain registers are
read as before.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - AXI read and write taken in the same cycle, same register
     - the read returns the old value
   * - AXI read and write taken in the same cycle, different registers
     - both complete; order free
   * - tap write in the same core cycle as an LMS update of that tap
     - the write wins and that update is lost. From release 1.6 and
       ``bagan_jc_lr`` 1.1 the write reaches the tap one core cycle later
       than before, so it meets the update of that later cycle
   * - tap read while the LMS runs
     - returns the tap as it was in one core cycle of the read's
       configuration cycle (the first from release 1.6 and ``bagan_jc_lr``
       1.1, the second before)
   * - ``STATUS`` clear in the same core cycle as an event of that bit
     - the event wins and the bit stays set. From release 1.6 and
       ``bagan_jc_lr`` 1.1 the clear acts one core cycle later than before
   * - ``STATUS`` clear of a bit with no event in that cycle
     - cleared; the clear lasts exactly one core cycle
   * - read of a core-domain register that follows a write's response,
       with ``ARVALID`` raised as early as the cycle in which ``BVALID``
       rises
     - sees the command's effect (a cleared bit, the written tap, the
       align's ``CAPTURE`` and state), with one core cycle to spare from
       release 1.6 and ``bagan_jc_lr`` 1.1 and three in earlier releases
   * - back-to-back writes, each presented in the cycle after the previous
       response
     - each acts in the order of the writes. From release 1.6 and
       ``bagan_jc_lr`` 1.1 each acts exactly one core cycle later than in
       release 1.5
   * - setting written before a command that uses it (``OFFSET`` before
       ``ALIGN``)
     - the command uses the new setting
   * - align command during traffic, lane not selected
     - the lane is left alone, its data and latency unchanged
   * - align command on a lane in HOLD or SETTLE
     - the align restarts from the new capture
   * - align command on an aligned lane
     - the lane realigns; its output is invalid during HOLD and SETTLE
   * - two align commands
     - each acts in its own core cycle, in the order of the writes
   * - any access to a core-domain address while the core is in reset
     - SLVERR, no effect, read data 0
   * - configuration-domain write and read while the core alone is in
       reset
     - accepted with OKAY, and read back as written during the reset and
       in the first ``clk_cfg`` cycle after it. The core uses the value
       when it leaves reset (from release 1.6 and ``bagan_jc_lr`` 1.1 through
       its copy, which loads in every core cycle)
   * - AXI access while ``rst_cfg_n`` is low
     - no handshake. From the fall of the port every ready and valid output
       is low and no request is taken. The domain reset clears the channel
       state at the third ``clk_cfg`` edge after the fall, so a response
       that the master has not accepted by the fall is lost. The domain
       reset releases at the fourth ``clk_cfg`` edge after the port rises,
       so a request still held then sees its ready high from the fifth edge
       and is taken at the sixth, with the usual response
   * - converter reset during traffic
     - that converter's lanes go UNALIGNED (the last valid word in L0 is
       given under Align in :doc:`plan`), ``ADC_RESET`` is set, the other
       lanes are not touched
   * - parity injection and an actual parity error on the same word
     - the parity bits are inverted; the error is reported either way if
       the result is wrong
   * - ``DELAY`` write while data flows
     - on each lane whose delay changed, the output gives the words at the
       old delay and then those at the new one, each with its own valid
       bit. A decrease by ``k`` skips ``k`` cycles of samples, and an
       increase by ``k`` repeats ``k`` cycles with their original valid
       bits, invalid only where the data predates a reset (both
       ``bagan_jc`` and ``bagan_jc_lr``)
   * - ``OFFSET`` write while aligned
     - no effect until the next align of that lane
