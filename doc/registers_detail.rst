Register file details
=====================

The interface description (Interface of the SSB verifier, sections Registers and AXI4-Lite behaviour) defines the registers. This note records how the register file and the report unit settle the cases that it leaves open, so that a testbench can check them.

Access order
------------

The slave takes a write when both ``cfg_awvalid`` and ``cfg_wvalid`` are high, and a read when ``cfg_arvalid`` is high, each with a registered ready that is high for one cycle. It then carries out one access at a time, in the order of acceptance, the write first when both were accepted in the same cycle. A read therefore always sees every write accepted before it, including a bank write that the core is still carrying out, and never one accepted after it.

A register-side access answers two clk_cfg cycles after its acceptance. A core access leaves as a request that the core takes in its next phase cycle (see the specification, Clocks and resets) and takes two to four clk_cfg cycles more. A read of CMD and a core access that is refused at once never leave the register side, so they also answer two clk_cfg cycles after acceptance. Refused at once are a BANK_DATA access while SEARCH_EN or STATUS.SEARCHING is 1 or for a lane of LANES or more, and a core access that finds STATUS.CORE_RESET at 1 when its turn comes.

Addresses and strobes
---------------------

The low two address bits are decoded. An address that is not a multiple of four is not listed, so it completes with SLVERR like any other unlisted address. A read that completes with SLVERR returns zero.

WSTRB applies to the read-write registers on the register side: CTRL, IRQ_ENABLE, THRESHOLD, SPAN, SWEEP_PERIOD, SWEEP_GUARD, BEAM_MASK, EVM_LIMIT (from revision 0x02, byte 0 only), BIN_FREQ0 to 5 and BANK_ADDR. The clamps of SPAN and SWEEP_PERIOD act on the field alone, after the strobes are applied. The bits above the field are reserved and ignored, so a write of 0x80 to SPAN stores 1. BANK_DATA takes the whole word, because the banks are written without byte masks, and so do CMD and IRQ_STATUS.

A write to ID or STATUS completes with OKAY and changes nothing. So does a write to a statistics register (the SNAP registers listed from 0x100 to 0x17C, SNAP_ALARMS at 0x11C included from revision 0x02), unless STATUS.CORE_RESET is 1, when it completes with SLVERR.

Core accesses
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Bank access while CTRL.SEARCH_EN is 1 and STATUS.SEARCHING still reads 0
     - SLVERR. The search starts one core cycle after SEARCH_EN is written, so the bank access is refused as soon as SEARCH_EN is set rather than when STATUS shows it
   * - Core reset before the core has taken the request
     - SLVERR, and the access has no effect
   * - Core reset after the core has carried out the access
     - OKAY. A bank write is carried out when the lane registers it with the core out of reset, a read when the core has captured its data, and a CMD write when its strobes leave the register file
   * - Register reset during a core access
     - No response. A request that the core has already taken is still carried out
   * - Handshake at the clk_cfg edge at which the register reset takes effect
     - Cancelled like a pending transfer. The ready outputs are registered, so they fall at that edge and stay low until the reset ends

An event in the cycle in which software clears its IRQ_STATUS bit leaves the bit set. A core reset never loses an event that the core raised before it, and never raises one.

STATUS fields other than CORE_RESET are copies that are one clk_cfg cycle old. STATUS.SEARCHING is the search enable as the core sees it, which is SEARCH_EN one core cycle later and 0 while the core is in reset.

Sweeps and statistics
---------------------

The sweep timer counts window samples (HB2 outputs) while the search runs and holds while it is stopped. Enabling the search restarts the count and clears STATUS.ALIGNED. REALIGN clears STATUS.ALIGNED and leaves the count as it is. The first peak of the peak tracker after the enable or REALIGN sets the count to the age of the peak's window plus SWEEP_GUARD and sets STATUS.ALIGNED. The peak aligns the timer, with its own window, when the tracker pushes it to the trigger queue, whether it goes straight to the decode chain, waits in the queue behind another or is dropped because the queue is full. A sweep closes at the window sample that brings the count to SWEEP_PERIOD, so with the reset values a sweep aligned to a peak in window *n* closes when window sample *n* + 38,336 arrives. If the count is already at or past SWEEP_PERIOD, for example after SWEEP_PERIOD is lowered, the sweep closes at the next window sample. SWEEP_CLOSE also restarts the count, as a timer close does, so the next timer close comes SWEEP_PERIOD window samples after it. STATUS.ALIGNED is not changed, and software that wants the sweeps aligned again writes REALIGN.

A close takes effect one core cycle after the timer or SWEEP_CLOSE asks for it, and STATS_CLEAR likewise one core cycle after its strobe. A SWEEP_CLOSE that arrives in the cycle of a timer close, or in the cycle after it, gives one sweep. A record, window or other counted event in the closing cycle counts in the new sweep. With three search steps (the three-lane derivative), a close advances the step only if the closing sweep had no record, also while the search is stopped, and it decides with the same live record count that it copies to SNAP_RECORDS. So a record in the closing cycle, which counts in the new sweep, does not hold the step. The close copies the step in force to SNAP_MISSING[17:16] before it advances. A core reset sets the step and that field to 0, and the field then reads 0 until the first close. A window takes the step in force when its job starts, so a window in flight at a close finishes in its old step. The job of window *n* + 1 starts right after the closing window sample *n* and still takes the old step, so the new step starts with window *n* + 2.

STATS_CLEAR clears the live counts and the sweep count (SNAP_SWEEPS and STATUS bits 15:8). It leaves the snapshot registers as they are. A CMD write with both SWEEP_CLOSE and STATS_CLEAR closes the sweep first and then clears, so the snapshot holds the closed sweep and SNAP_SWEEPS reads 0.

SNAP_BEAM\ *b* and SNAP_CELL\ *b* read 0 when beam *b* had no record in the last closed sweep. Otherwise SNAP_CELL\ *b* holds the N_ID and timing of the beam's last record in that sweep.

Alarm figures
~~~~~~~~~~~~~

From revision 0x02 the report unit keeps three more live figures for the open sweep: the alarm count, which saturates at 255, the bitmap of beams with at least one alarm, and each beam's worst EVM code among its records whose CRC passed. They follow the rules above for the other live statistics. A close copies them to SNAP_ALARMS and SNAP_BEAM\ *b* [31:24] and clears them, and an alarm record in the closing cycle counts in the new sweep. STATS_CLEAR clears them and leaves the snapshot, and a CMD write with both SWEEP_CLOSE and STATS_CLEAR closes first, so the snapshot holds the closed sweep's alarms. A core reset clears the live figures and the snapshot, so SNAP_ALARMS and SNAP_BEAM\ *b* read 0 until the first close after it. No record is counted while the core is in reset.

EVM_ALARM belongs to the close, not to the record. The close of a sweep whose alarm count is not zero raises it at the same ``clk_cfg`` edge as SWEEP_DONE, and no record raises it inside a sweep. Take two alarm records for beams 1 and 2, one in the cycle before a close and one in the closing cycle. Beam 1 appears in the SNAP_ALARMS of this close, which raises EVM_ALARM, and beam 2 in that of the next close, which raises EVM_ALARM again. A sweep with 300 alarms raises EVM_ALARM once and reads 255 in SNAP_ALARMS[7:0]. EVM_ALARM reaches IRQ_STATUS like the other core events, so a register reset loses one raised during it.

A beam whose records all failed their CRC reads 0 in SNAP_BEAM\ *b* [31:24], while bits 23:16 still hold the EVM code of its last record.
