Interface of the SSB verifier
=============================

The block takes one observation stream from the DFE on its west edge, forwards it unchanged to the uplink framer on its east edge, and reports what it finds on two more streams east: one PSS report for each window that improves on the current peak, and one 64-bit record for each SSB that the decode chain finishes. Software controls the search and reads per-sweep statistics through an AXI4-Lite register file on ``clk_cfg``.

All three streams are AXI4-Stream with ``tvalid`` only. There is no backpressure in either direction, so a receiver must take every beat in the cycle in which ``tvalid`` is high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 130 MHz (7.692 ns)
   * - ``clk_cfg``
     - in
     -
     - Register clock, 65 MHz, from the same source as ``clk_core`` with aligned rising edges
   * - ``rst_core_n``
     - in
     - (async)
     - Core reset, active low, synchronized in the core domain
   * - ``rst_cfg_n``
     - in
     - (async)
     - Register reset, active low, synchronized in the register domain
   * - ``obs_tvalid``
     - in
     - clk_core
     - Observation sample valid
   * - ``obs_tdata[31:0]``
     - in
     - clk_core
     - Sample, I in bits 15:0 and Q in bits 31:16, two's complement, 7.68 Msps
   * - ``fwd_tvalid``
     - out
     - clk_core
     - Forwarded sample valid
   * - ``fwd_tdata[31:0]``
     - out
     - clk_core
     - Forwarded sample, equal to the ``obs_tdata`` taken three cycles earlier
   * - ``pss_tvalid``
     - out
     - clk_core
     - PSS report valid, one cycle per report
   * - ``pss_tdata[31:0]``
     - out
     - clk_core
     - PSS report (see below)
   * - ``rpt_tvalid``
     - out
     - clk_core
     - SSB record valid, one cycle per record
   * - ``rpt_tdata[63:0]``
     - out
     - clk_core
     - SSB record (see below)
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - both
     - clk_cfg
     - AXI4-Lite slave, 16-bit byte address, 32-bit data
   * - ``cfg_irq``
     - out
     - clk_cfg
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - both
     - Test mode, low in functional mode. Bypasses the reset synchronizers
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - Scan chains. ``scan_out`` is held low in the RTL and driven by the chains after stitching

Every AXI4-Lite output and every east output leaves from a register. No combinational path runs from an input port to an output port.

Forwarded samples
-----------------

A sample taken on ``obs_tdata`` in cycle *t* (``obs_tvalid`` high) appears on ``fwd_tdata`` in cycle *t* + 3 with ``fwd_tvalid`` high, bit for bit. Forwarding never depends on the search, the registers or the sample spacing. Samples are not accepted while the core is in reset, and samples still inside the forward pipeline when the core enters reset are dropped.

Sample numbering
----------------

The DFE delivers one sample every 16.9 cycles on average. A sample that arrives fewer than 16 cycles after the previous sample taken at the port (counting from one ``obs_tvalid`` cycle to the next, whether that sample was an overrun or not) is an overrun. It is still forwarded, but it does not enter the half-band filters, and it raises the overrun event. The first sample after the core leaves reset is never an overrun.

Counting starts when the core leaves reset. The *k*-th sample that enters the filters has input index *k* = 0, 1, 2 and so on. The first half-band stage (HB1) produces output *m* when input 2\ *m* + 1 arrives, and the second stage (HB2) produces window sample *n* when HB1 output 2\ *n* + 1 arrives. Window *n* is the 128 window samples *n* - 127 to *n*, and the observation sample that completes it is input 4\ *n* + 3. Window *n* is searched only when *n* is at least 127.

HB1 output *m* is written to the capture ring, which holds the last 4,096 of them. Because HB2 has a delay of five HB1 samples, window *n* covers HB1 outputs 2\ *n* - 258 to 2\ *n* - 3. We call *m*\ :sub:`0` = 2\ *n* - 258 the PSS start of window *n*. For a peak in windows 127 to 132 (*m*\ :sub:`0` below 8) the decode reads ring words from before the core left reset, so the record's refinement, i_SSB, n_hf, CRC and EVM are free.

PSS report
----------

A PSS report is sent for each window whose best metric reaches the threshold and is larger than the metric of every earlier window in the current span. It leaves at most 80 cycles after the observation sample that completes the window.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:27
     - Hypothesis *h*, 0 to 17. The PSS is N_ID2 = *h* / 6 at frequency bin *b* = *h* mod 6
   * - 26:16
     - Window index *n*, modulo 2,048
   * - 15:11
     - Metric exponent *e*
   * - 10:0
     - Metric mantissa. The metric *P* is about mantissa x 2\ :sup:`e` (exactly: *e* = 0 and mantissa = *P* when *P* < 2,048, otherwise *e* = floor(log2 *P*) - 10 and mantissa = *P* >> *e*)

The metric *P* and the threshold rule are defined in the specification (PSS search).

SSB record
----------

One record is sent for each peak that the decode chain finishes, whether or not its CRC passed.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:61
     - Beam index i_SSB (0 to 3 when L_max is 4, 0 to 7 when L_max is 8)
   * - 60:51
     - Physical cell ID N_ID = 3 N_ID1 + N_ID2
   * - 50
     - CRC24C of the PBCH payload passed
   * - 49:42
     - EVM code, min(255, isqrt(floor(2\ :sup:`20` x error power / reference power))), so 1 LSB is about 0.1% rms
   * - 41:26
     - Timing: the PSS start *m*\ :sub:`0` of the peak window, modulo 65,536, in HB1 samples (3.84 Msps)
   * - 25:23
     - Frequency bin *b* of the winning hypothesis, 0 to 5
   * - 22:13
     - Residual offset found from the PSS segment sums, signed, in units of 3.84 MHz / 2\ :sup:`16` (58.59 Hz)
   * - 12:2
     - Refinement found from the cyclic prefix, signed, in units of 3.84 MHz / 2\ :sup:`20` (3.662 Hz)
   * - 1
     - Half-frame bit n_hf
   * - 0
     - SSS found (its best metric is at least four times the mean over the 336 hypotheses)

The total offset is BIN_FREQ[*b*] + 16 x residual + refinement in units of 3.662 Hz. When L_max is 4 the decoded DMRS hypothesis *i* gives i_SSB = *i* mod 4 and n_hf = *i* / 4. When L_max is 8 it gives i_SSB = *i*, and n_hf is bit 0 of the decoded payload (valid only with a passing CRC).

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as zero and ignore writes. A write or read of an address that is not listed, and a read of a write-only register, completes with SLVERR. WSTRB applies to read-write registers, and the other registers take the whole word.

In release 1.1 the revision field of ID reads 0x02. The fields marked "from revision 0x02" belong to the beam-quality alarm that this release adds. In release 1.0 (revision 0x01) those bits read 0, and the addresses 0x02C and 0x11C are not listed.

Release 1.2 is the three-lane derivative ``ssbv_lanes3`` of release 1.1, with the same registers and revision 0x02. Its ID reads 0x55B7_0203. The search step in STATUS[7:4] and SNAP_MISSING[17:16] moves only in the derivative, because the nine-lane block has one step, and the fields read 0 there.

Registers marked *core* are served by the core domain. While the core is in reset every access to them, pending or new, completes with SLVERR, and a write has no effect.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 10 55

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x55B7_02xx
     - [7:0] LANES. [15:8] revision, 0x02 (0x01 in release 1.0). [31:16] 0x55B7
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] SEARCH_EN runs the search. [1] LMAX4 selects L_max = 4 (else 8)
   * - 0x008
     - CMD
     - WO, core
     - 
     - Strobes, each acting exactly once per write: [0] SWEEP_CLOSE closes the current sweep now. [1] STATS_CLEAR clears the live statistics. [2] REALIGN makes the sweep timer align again to the next peak of the peak tracker, also one that is dropped because the trigger queue is full
   * - 0x00C
     - STATUS
     - RO
     - 
     - [0] CORE_RESET. [1] SEARCHING. [2] DECODING. [3] ALIGNED, set when the sweep timer has aligned to a peak since the search was enabled or REALIGN was written. [7:4] search step, the N_ID2 that the lanes search where there are three steps (Search steps). [15:8] low bits of the sweep count
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] SWEEP_DONE. [1] OVERRUN. [2] TRIGGER_DROP. [3] RECORD. [4] CRC_FAIL. [5] EVM_ALARM (from revision 0x02)
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - One enable for each IRQ_STATUS bit, bit 5 from revision 0x02. ``cfg_irq`` is the OR of the six enabled status bits, registered
   * - 0x018
     - THRESHOLD
     - RW
     - 0x0100
     - [15:0] PSS threshold *thr*
   * - 0x01C
     - SPAN
     - RW
     - 8
     - [6:0] windows without a new maximum that close a span, 1 to 64. A write of 0 stores 1, and a write above 64 stores 64
   * - 0x020
     - SWEEP_PERIOD
     - RW
     - 38,400
     - [19:0] sweep period in window samples (1.92 Msps), at least 256. A smaller write stores 256
   * - 0x024
     - SWEEP_GUARD
     - RW
     - 64
     - [15:0] windows by which a sweep opens ahead of the SSB that aligned it
   * - 0x028
     - BEAM_MASK
     - RW
     - 0x0F
     - [7:0] beams expected in every sweep
   * - 0x02C
     - EVM_LIMIT
     - RW
     - 0xFF
     - [7:0] highest EVM code that raises no alarm (from revision 0x02)
   * - 0x030 to 0x044
     - BIN_FREQ0 to 5
     - RW
     - 0
     - [15:0] signed frequency of bin *b*, as an NCO increment in units of 3.84 MHz / 2\ :sup:`20`
   * - 0x050
     - BANK_ADDR
     - RW
     - 0
     - [7:0] bank word, [11:8] lane
   * - 0x054
     - BANK_DATA
     - RW, core
     -
     - Write: stores the word in the addressed bank and increments the word (255 wraps to 0). Read: returns the addressed word without incrementing. SLVERR while SEARCHING is 1 or for a lane of LANES or more, with the bank and BANK_ADDR unchanged
   * - 0x100
     - SNAP_SWEEPS
     - RO, core
     - 0
     - Sweeps closed since core reset or STATS_CLEAR
   * - 0x104
     - SNAP_WINDOWS
     - RO, core
     - 0
     - Windows searched in the last closed sweep
   * - 0x108
     - SNAP_CORRELATIONS
     - RO, core
     - 0
     - Correlations completed in the last closed sweep
   * - 0x10C
     - SNAP_MISSING
     - RO, core
     - 0
     - [7:0] expected beams with no record in the last sweep. [15:8] beams with a record whose CRC failed. [17:16] search step of the last sweep, 0 where there is one step
   * - 0x110
     - SNAP_DROPS
     - RO, core
     - 0
     - Peaks dropped because the trigger queue was full, last sweep
   * - 0x114
     - SNAP_OVERRUNS
     - RO, core
     - 0
     - Overrun samples, last sweep
   * - 0x118
     - SNAP_RECORDS
     - RO, core
     - 0
     - Records sent, last sweep
   * - 0x11C
     - SNAP_ALARMS
     - RO, core
     - 0
     - [7:0] alarms in the last sweep, saturating at 255. [15:8] beams with at least one alarm in the last sweep, bit *b* for beam *b* (from revision 0x02)
   * - 0x140 + 4 *b*
     - SNAP_BEAM0 to 7
     - RO, core
     - 0
     - Beam *b* in the last sweep: [7:0] records, [15:8] CRC passes, [23:16] EVM code of its last record (saturating counts). [31:24] worst (largest) EVM code among its records whose CRC passed, 0 if none passed (from revision 0x02)
   * - 0x160 + 4 *b*
     - SNAP_CELL0 to 7
     - RO, core
     - 0
     - Beam *b*, last record: [9:0] N_ID, [31:16] timing

The ratio SNAP_CORRELATIONS / SNAP_WINDOWS is the number of hypotheses tested per window, 18 at LANES = 9 and 6 at LANES = 3.

Search steps
~~~~~~~~~~~~

The nine-lane block tests all 18 hypotheses in every window. The three-lane derivative tests six, so it searches in three steps, and step *t* covers N_ID2 = *t* at all six frequency bins. A core reset starts the search in step 0. When a sweep closes, the step advances (2 wraps to 0) only if the closing sweep had no record, that is, if its SNAP_RECORDS reads 0. Once the unit's own cell is found, the search therefore stays on its N_ID2, and every sweep reports its beams. After the first sweep without a record it moves on, so a lost cell is found again within three sweeps.

The rule holds for every close, by the timer or by SWEEP_CLOSE, also while the search is stopped and for a close that comes with STATS_CLEAR in one CMD write. STATS_CLEAR alone never moves the step. It does clear the live record count, so a sweep in which every record came before a STATS_CLEAR counts as a sweep without a record. SNAP_MISSING[17:16] gives the step that the closed sweep searched, and STATUS[7:4] the step now in force. A beam missing in a step that does not cover its N_ID2 is missing because it was not searched. Software that wants a given N_ID2 searched can write SWEEP_CLOSE with the search stopped until STATUS[7:4] shows it, because every sweep closed that way has no record.

Beam-quality alarm
~~~~~~~~~~~~~~~~~~

From revision 0x02 the block flags records of poor quality. A record is an *alarm* when its CRC passed and its EVM code is strictly above EVM_LIMIT. A record whose CRC failed raises CRC_FAIL as before, is never an alarm and does not enter the worst EVM of SNAP_BEAM\ *b*. With EVM_LIMIT = 50 (about 5% rms), for example, a passing record with code 51 is an alarm and one with code 50 is not. At the reset value 0xFF no code can exceed the limit, so the alarm is off until software lowers it.

Alarms are sweep statistics like the others. The close of a sweep copies its alarm count, its alarm beams and each beam's worst EVM to SNAP_ALARMS and SNAP_BEAM\ *b* [31:24]. If that sweep had at least one alarm, the close also raises EVM_ALARM, at the same ``clk_cfg`` edge as SWEEP_DONE. EVM_ALARM is never raised inside a sweep, so it always refers to the snapshot just taken, and software that takes the interrupt reads SNAP_ALARMS before the next close.

EVM_LIMIT is held on the register side and reaches the core directly, as THRESHOLD does. A record is counted at the ``clk_core`` edge at which ``rpt_tvalid`` rises for it, and it is judged against the limit as the core holds it in the cycle before that edge.

AXI4-Lite behaviour
-------------------

The slave has one write and one read in flight at most. A write is accepted when ``cfg_awvalid`` and ``cfg_wvalid`` are both high and no write response is pending, and ``cfg_awready`` and ``cfg_wready`` are then high together for one cycle. A read is accepted when ``cfg_arvalid`` is high and no read response is pending. Responses come one or more cycles later, and a core access takes a few cycles more. When a write and a read are accepted in the same cycle, the write is performed first and the read returns the value after the write. A read and a write that complete in different cycles take effect in the order in which they were accepted.

Core events reach IRQ_STATUS exactly once each, and a CMD strobe acts exactly once in the core, whichever core cycle the event or the write falls in.

Resets
------

Each reset is asserted and released on its own domain's clock by a two-stage synchronizer, and every flop that it clears is reset through its data input. A domain enters reset two of its clock edges after the first edge at which its reset port is seen low, and leaves it two edges after the first edge at which the port is seen high. The clocks must run throughout.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum
     - Effect
   * - ``rst_core_n``
     - 8 clk_core cycles
     - Clears the forward pipeline, half-band filters, window, lanes, peak tracker, trigger queue, decode chain, report unit and statistics. The reference banks and the capture ring keep their contents. Register settings are kept, so the search starts again by itself when SEARCH_EN is 1. Core accesses return SLVERR while STATUS.CORE_RESET is 1
   * - ``rst_cfg_n``
     - 4 clk_cfg cycles
     - Returns every register that is not marked core to its reset value, which stops the search (SEARCH_EN = 0), and cancels pending AXI4-Lite transfers without a response. The ready outputs stay low while the register domain is in reset. A decode in progress finishes and its record is still sent, but core events during the reset are lost

Either reset may be asserted alone or together with the other, at any time. While the search is stopped, a window job in progress is abandoned and produces no report, the open span is dropped and the trigger queue is emptied. A decode in progress finishes and sends its record.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Bank write or read while SEARCHING is 1
     - SLVERR, bank and BANK_ADDR unchanged. Software clears SEARCH_EN and waits for SEARCHING to read 0 first
   * - Write and read accepted in the same cycle
     - Write first, the read returns the new value
   * - A peak while the decode chain is busy
     - Queued. The queue holds two peaks, and a third is dropped and counted (SNAP_DROPS, TRIGGER_DROP)
   * - A peak whose SSB is no longer in the capture ring
     - Cannot happen at the rated rate, because a peak waits at most two decodes (60,000 cycles, 1,770 ring samples) and its SSB needs 1,078 of the 4,096 ring samples. The ring index is taken modulo 4,096 throughout, so an SSB may straddle the wrap
   * - SWEEP_CLOSE while a sweep is closing from its timer
     - One sweep closes
   * - A window sample within a few core cycles of a SWEEP_CLOSE or of a change of SEARCH_EN
     - The order is free. The sample may be counted on either side of the close or the change, and the timer's restart may come before or after it
   * - A record for a beam outside BEAM_MASK
     - Counted in its beam's statistics and in SNAP_RECORDS, and in SNAP_ALARMS when it is an alarm, but never listed as missing
   * - An alarm record in the closing cycle of a sweep (its ``rpt_tvalid`` rises at the edge at which the snapshot is taken)
     - Counts in the new sweep, like any record in that cycle. The snapshot and the EVM_ALARM of this close cover only the closed sweep's earlier alarms, and the record is reported at the next close. An alarm record one cycle earlier counts in the closed sweep
   * - An alarm record in the cycle in which STATS_CLEAR takes effect
     - Counts after the clear, so the live figures restart with this record. The snapshot is unchanged, and the record is reported at the next close
   * - An alarm record in the last core cycle before a core reset
     - Sent and counted, then cleared with the live figures and the snapshot. No sweep closes in between, so it raises no EVM_ALARM. SNAP_ALARMS and SNAP_BEAM\ *b* complete with SLVERR during the reset and read 0 after it until the first close. A record is never counted while the core is in reset
   * - A write of EVM_LIMIT while records are counted
     - The new limit takes effect at the ``clk_cfg`` edge at which the write's BVALID rises. A record whose ``rpt_tvalid`` rises at that edge or earlier is judged against the old limit, and a later one against the new limit
   * - STATS_CLEAR within a cycle or two of a timer close
     - The order is free. The clear may act before or after the close, and the snapshot, SNAP_SWEEPS and, with three search steps, the step decision all follow that one order. Only a CMD write with both strobes has a fixed order (next row)
   * - A CMD write with SWEEP_CLOSE and STATS_CLEAR
     - The sweep closes first. SNAP_ALARMS and SNAP_BEAM\ *b* [31:24] take the closed sweep's alarm figures, and EVM_ALARM is raised with SWEEP_DONE if it had an alarm. The clear then leaves the live figures empty and SNAP_SWEEPS at 0
