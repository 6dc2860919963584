Testbench
=========

The testbench ``ssbv_tb`` drives the block through its ports only, as the observation receiver, the uplink framer and software would. It checks every output against four references. The search path is checked bit for bit against the search model, and every SSB record against the decode model (Reference model and test stimulus, The search model and The decode model). The decode chain is also checked against the generator's truth for each case, within the tolerances that the same document derives under Checks against the truth. Everything else is checked against the rules of the interface description (Interface of the SSB verifier). The sign-off command builds the testbench with Verilator and runs it once for each of the twelve runs under Runs. A run is one simulation of one or more of the tests below, and it passes when its last line is ``BENCH PASS``.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/ssbv_tb.sv``
     - Top level: clocks, resets, the block as ``dut``, the sample stream, the checks of every output and one task per test
   * - ``tb/ssbv_tb_axil_master.sv``
     - AXI4-Lite master: write, read, and a write and a read presented together. Random skew between the address and data channels and random response stalls. Address, data and strobes change to random values in the cycle after their handshake, so a slave that samples them late reads garbage
   * - ``tb/ssbv_tb_protocol.sv``
     - Protocol checks on the stream outputs and the register port
   * - ``tb/sg13g2_slgcp_1.sv``
     - Behavioural model of the kit's clock gate, for the LANES = 3 build only. The sign-off brings its own cell models
   * - ``tb/run_lanes3.sh``
     - Builds the testbench with ``ssbv #(.LANES(3)) dut`` and runs ``+test=lanes3``
   * - ``tb/run_probes.sh``
     - Builds the testbench with the define ``SSBV_TB_PROBES``, whose checks reach inside the block, and runs every run of the design file on it (Checks inside the block)

The sign-off bench lists ``model/ssbv_model_pkg.sv``, ``tb/ssbv_tb_axil_master.sv``, ``tb/ssbv_tb_protocol.sv`` and ``tb/ssbv_tb.sv``, with ``tests/cases`` as data. The decode model reads its polar and interleaver tables from ``tests/cases/pbch_tables.hex``. The default build instantiates ``ssbv dut`` without a parameter override. In the released sources the define ``SSBV_TB_LANES3`` selects the LANES = 3 instance of ``tb/run_lanes3.sh``. The derivative takes its lane count from ``SSBV_LANES`` instead (Three-lane derivative).

How the bench drives and samples
--------------------------------

The two clocks come from one process, so ``clk_cfg`` rises on every second rising edge of ``clk_core``. With ``+period_ns=7.692`` they run at 7.692 and 15.384 ns. The bench drives every input at the falling edge of ``clk_core`` and samples every output a quarter period later. It never reads a signal at an edge where it changes, so the same bench serves the RTL and the netlists. Register transfers are driven at the falling edge before a ``clk_cfg`` edge. Cycle numbers count rising edges of ``clk_core``, and a latency is the difference between the cycle in which an input was driven and the cycle in which the output was seen. A forwarded sample therefore counts 3.

Samples follow the DFE's spacing: 17 cycles, with every 16th gap 16 cycles (16.94 cycles on average). A run can shorten one gap to make an overrun, or place a sample in a chosen cycle.

The bench keeps the reset state of each domain as the interface description defines it (Resets). The flops of a domain are reset at edge *e* when its port was low at edge *e* - 2 of the same clock. From that it knows which samples the core takes, which forwarded samples a core reset drops, and when the register port must keep its ready outputs low. Outputs are judged only after the first reset has acted, so that a random start state is never read. Four runs start from a random state, with the simulator's random reset (``+verilator+rand+reset+2``) and their own seed: ``resets`` 7, ``reset_sweep`` 8, ``phases`` 4 and ``regs`` 9. Only the first test of a run starts from that state. A test after it finds the block as the test before left it, and its bring-up resets both domains. Seeds 4 and 9 are the two that stopped on the RTL's assertions before reset, before those assertions were held off until their domain's reset has been seen.

Checks
------

Every test applies these checks all the time.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Check
   * - ``fwd_tdata``
     - Every sample that the core takes appears exactly 3 cycles later, bit for bit. There is no extra or missing beat, and a sample is dropped only when a core reset reaches it in the pipeline
   * - ``pss_tdata``
     - Every report equals the model's, in the same order, at most 80 cycles after the completing sample of its window. Reports that the model marks as unknown (within 80 cycles of a disable or a core reset, or next to an enable) may come or not. Any other report, missing or extra, fails
   * - ``rpt_tdata``
     - Each record belongs to the model's next peak: its timing equals *m*\ :sub:`0` modulo 65,536, and its bin and residual match. The refinement is within two LSB of the decode model's, and N_ID, SSS found, i_SSB, n_hf, CRC passed and the EVM code equal the decode model's exactly. The record is then paired with the SSB of the case whose PSS window start lies within 8 samples of 2 *m*\ :sub:`0` - 34. N_ID, i_SSB and n_hf must match the truth, CRC passed and SSS found must be set, and EVM and total offset must be within tolerance. The decode time, from the last sample of the SSB's symbol 3 to the record, is at most 30,000 cycles
   * - Protocol
     - No unknown value on any ``tvalid``, ready, response valid or ``cfg_irq`` after reset. ``pss_tvalid`` and ``rpt_tvalid`` are never high in two consecutive cycles. No stream beat while the core is in reset, and no ready, response or interrupt while the register domain is in reset. ``cfg_awready`` equals ``cfg_wready`` and is high for one ``clk_cfg`` cycle at a time. At most one write and one read are in flight, every response has an accepted request, and a response holds until it is taken
   * - Watchdog
     - Every test has a limit of simulated ``clk_core`` cycles from its own start, set from its case length, and every register transfer times out after 400 ``clk_cfg`` cycles

Runs
----

The sign-off's design check allows at most twelve runs, so a run can hold several tests. ``+test`` takes one test or a comma-separated list, and ``+seed`` takes one seed for each test in the same order (``+test=phases,alarm_close +seed=9,13``). The tests run one after the other in the same simulation, and a test can appear only once in a run. Before each test after the first, the bench returns its own settings, counts and queues to their initial values and restarts the watchdog. Every test seeds the random sequence with its own seed and brings the block up with both resets, as it does when it runs alone. The run prints ``BENCH PASS`` only when every test in it passed, and otherwise ``BENCH FAIL`` with the names of the tests that failed.

A run of one test drives and checks the block as before the lists were introduced. In the bench check under Results, each of the nine runs of one test, and the first test of each merged run, printed the same log lines as in the check before the merge, at the same simulated times (the sign-off's reset figures and run lengths were equal to the picosecond). Only the cycle numbers were one higher, which means that the bench's cycle counter now takes the rising edge of ``clk_core`` at time 0. Each test now has a process of its own, which changes the processes that start at time 0. The cause was not looked into further.

The three alarm tests of release 1.1 each follow one of the shortest release 1.0 tests, so that the runs stay balanced.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Run
     - Plusargs
     - Tests
   * - 1
     - ``+test=workload +seed=1``
     - ``workload``
   * - 2
     - ``+test=offsets +seed=2``
     - ``offsets``
   * - 3
     - ``+test=two_ssb +seed=3``
     - ``two_ssb``
   * - 4
     - ``+test=halfframe +seed=4``
     - ``halfframe``
   * - 5
     - ``+test=lmax8 +seed=5``
     - ``lmax8``
   * - 6
     - ``+test=missing +seed=6``
     - ``missing``
   * - 7
     - ``+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7``
     - ``resets``
   * - 8
     - ``+test=reset_sweep,alarm_beams +seed=8,14 +verilator+rand+reset+2 +verilator+seed+8``
     - ``reset_sweep``, then ``alarm_beams``
   * - 9
     - ``+test=phases,alarm_close +seed=9,13 +verilator+rand+reset+2 +verilator+seed+4``
     - ``phases``, then ``alarm_close``
   * - 10
     - ``+test=regs +seed=10 +verilator+rand+reset+2 +verilator+seed+9``
     - ``regs``
   * - 11
     - ``+test=overrun,alarm_clear +seed=11,15``
     - ``overrun``, then ``alarm_clear``
   * - 12
     - ``+test=stress +seed=12``
     - ``stress``

Five named tests are followed in their run by tests of their own (Follow-on tests), so that the design file keeps its twelve runs: ``resets`` by ``realign`` (run 7), ``reset_sweep`` by the EVM cases without noise (run 8), ``phases`` by those at 1% (run 9), ``regs`` by ``evm_lone_3`` (run 10) and ``overrun`` by ``evm_loaded_3`` and ``zero_sums`` (run 11). A follow-on test runs in a process of its own once the named test has returned, brings the block up itself and writes every setting that it uses. Its errors count for the named test, whose name the ``BENCH FAIL`` line gives, and its log lines name the follow-on test or its case.

Tests
~~~~~

All tests use THRESHOLD = 0x100 and SPAN = 8 unless stated, which the reference model description gives as the setting that yields one report and one peak for each SSB of the cases. Every search test first loads the banks through BANK_ADDR and BANK_DATA with the search stopped, reads one loaded word of every lane back, and writes the six BIN_FREQ registers. It loads the slots that the search steps read, which are slots 0 and 1 (words 0 to 63) of every lane at LANES = 9 and slots 0 to 5 (words 0 to 191) at LANES = 3. ``regs`` writes and reads all 2,304 words.

A sweep test sizes SWEEP_PERIOD so that the timer would close the sweep a whole decode budget after the last SSB. Once every SSB of the case has its record, it lowers SWEEP_PERIOD so that the timer closes the sweep 24 windows later, which is a timer close as long as the count is still below the new period (Register file details, Sweeps and statistics). A record that does not come leaves the period as it was.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Test
     - Drives
     - Checks and covers
   * - ``workload``
     - Case ``sweep4`` (four beams) at the DFE rate. SWEEP_GUARD = 64, and SWEEP_PERIOD as above
     - The sustained workload. Every output as above. The sweep closes on the timer SWEEP_PERIOD windows after it opened, SWEEP_GUARD windows before the first peak. All snapshot registers then match the records of the sweep: SNAP_SWEEPS, SNAP_RECORDS, SNAP_MISSING, SNAP_DROPS, SNAP_OVERRUNS, SNAP_BEAM and SNAP_CELL for every beam. SNAP_WINDOWS lies within the model's count, SNAP_CORRELATIONS is 18 for each window, and STATUS shows ALIGNED and the sweep count. IRQ_STATUS shows RECORD and no CRC_FAIL. Loading every bank with the lanes stopped and then finding the PSS covers R4
   * - ``offsets``
     - Case ``offsets``: one SSB at a bin centre, one half a bin spacing off
     - As ``workload``, with EVM, CRC and total offset against the truth (R1)
   * - ``two_ssb``
     - Case ``two_ssb``: two SSBs six symbols apart, PSS halfway between window samples. Then, after a fresh bring-up, case ``weak_pbch``: seven SSBs at L_max 8 with the PBCH data 27 to 32 dB below the DMRS
     - As ``workload``. Both SSBs give their own span and record (R11). The seven weak decodes sit at the decoder's threshold and are checked bit for bit against the decode model (see Mutants)
   * - ``halfframe``
     - Case ``halfframe``, LMAX4 = 1, then after a fresh bring-up case ``faint``, LMAX4 = 1, then after another fresh bring-up case ``faint_estimate``, LMAX4 = 1
     - As ``workload``, with n_hf = 1 from DMRS hypotheses 4 and 5 (S2). In ``faint`` the decode chain works on SSBs at -42 and -48 dBFS, where an LSB of the FFT or of the channel estimate's scaling moves the EVM code. In ``faint_estimate`` three SSBs at -54, -60 and -66 dBFS put the highest set bit of the channel estimate at 7, 6 and 5 (σ = 1, 2 and 3), below every other case, so that a fault in the chain that finds that bit moves the EVM code (The channel estimate's highest bit)
   * - ``lmax8``
     - Case ``lmax8``, LMAX4 = 0, beams 5 and 6. Then, after a fresh bring-up, the same case followed by 50,000 samples of the bench's own noise (590 rms, from the run's seed), with THRESHOLD = 0x40 and SPAN = 64. This run loads all 256 words of every bank and keeps the first sweep at its full length, so that the noise, drawn after them from the same random sequence, stays the noise on which mutant 22 was caught
     - As ``workload``, with i_SSB from the DMRS and n_hf from the payload (S2). The second pass decodes about 50 false peaks at L_max 8. Their CRC fails, but n_hf is still the first information bit that the polar decoder decided, so the decode model's n_hf checks the decoder on noise. The trigger queue is replayed as in ``stress``, without the demand that it overflow, and IRQ_STATUS must show TRIGGER_DROP and CRC_FAIL exactly when a drop and a failed CRC occurred
   * - ``missing``
     - Case ``missing`` with BEAM_MASK = 0x0F. Then SWEEP_PERIOD = 512 for a second sweep of the noise after the last SSB, replayed. 192 windows before that sweep closes, the samples become zero, and SWEEP_PERIOD = 256 gives a third sweep of digital silence. At its close the samples become noise of one LSB (I and Q each -1, 0 or 1) for a fourth sweep of 256 windows
     - The first sweep shows beam 3 missing. The three sweeps without SSBs show all four beams missing with SNAP_WINDOWS equal to SWEEP_PERIOD, and all four sweeps close on the timer at the predicted window (S3). No PSS report and no record comes after the first sweep. The model's window energy is 0 in every window of the third sweep, and in the fourth it is at most 255 and somewhere above 0, so *E* >> 8 is 0 and the limit of the old rule was 0 (Peak tracker). After the fourth sweep STATUS shows SEARCHING and not DECODING, and IRQ_STATUS shows no OVERRUN, TRIGGER_DROP, RECORD or CRC_FAIL since the second
   * - ``resets``
     - Case ``short`` in a loop with the search on, from a random start state. Pass 1: a core reset long enough to hold a core access, then a core reset of the minimum 8 cycles. Pass 2: a register reset of the minimum 4 ``clk_cfg`` cycles, then CTRL restored and the search enabled again. At the end of pass 2: both resets together. Pass 3: a register reset half a ``clk_cfg`` period later than the first, while the pass's SSB is being decoded
     - Each reset alone and both together in mid-traffic (R3, S1). A core access inside a core reset gets SLVERR, and STATUS.CORE_RESET reads 1. A sample or a register access is placed in the first cycle after each reset ends. The search starts again by itself after a core reset. A register reset returns every setting to its reset value and stops the search. Each pass still finds and decodes its SSB. The decode in progress across a register reset finishes and sends its record. REALIGN clears STATUS.ALIGNED
   * - ``reset_sweep``
     - Case ``short`` with the search off, from a random start state. A bank write, a bank read and a statistics read, each with a core reset, a register reset or both at the minimum length, starting in every ``clk_core`` cycle from the start of the access to 4 cycles after its response
     - 189 trials: three accesses, three kinds of reset and every starting cycle (R3). Nothing hangs. A core reset never cancels an access. An OKAY write is in the bank and moved BANK_ADDR on, and an SLVERR write changed neither. A bank read returns the word or SLVERR. SNAP_SWEEPS reads its old value or 0. The next access, in the first register cycle after the reset, completes. Samples offered during a reset are not forwarded
   * - ``phases``
     - Case ``short`` with the search off, from a random start state. A core reset released on either ``clk_core`` edge between two ``clk_cfg`` edges, then SWEEP_CLOSE three times, STATS_CLEAR, and overruns captured on edges shared with ``clk_cfg`` and on the others. Then each reset alone after one and after two events
     - Each SWEEP_CLOSE adds exactly one to SNAP_SWEEPS and STATUS's sweep count, and raises SWEEP_DONE. Each overrun raises OVERRUN whichever core phase it falls in, and SNAP_OVERRUNS counts them all (R9). No IRQ_STATUS bit and no ``cfg_irq`` appears after a reset following an odd or an even number of events (S6)
   * - ``regs``
     - Register accesses only, from a random start state
     - Reset values of every register and of the statistics. Read-write fields and reserved bits. WSTRB on THRESHOLD, and the whole word for IRQ_STATUS and CMD. SPAN clamping (0 stores 1, above 64 stores 64) and the SWEEP_PERIOD minimum of 256. EVM_LIMIT keeps bits 7:0 and takes only byte 0 of WSTRB. SNAP_ALARMS reads 0 after reset and ignores a write that completes with OKAY. SLVERR for 11 unmapped addresses, for a read of CMD, for bank accesses while SEARCHING, and for lanes 9 to 15, which alias no real lane. IRQ_STATUS is write-one-to-clear, and ``cfg_irq`` follows the enabled bits. All 2,304 bank words are written with random data and read back, and the word address wraps from 255 to 0. A write and a read presented together are accepted in the same cycle and the read returns the value after the write: THRESHOLD, IRQ_STATUS, SNAP_SWEEPS with a SWEEP_CLOSE, and BANK_DATA, whose read returns the word after the incremented address
   * - ``overrun``
     - Case ``short`` with the search on, with gaps of 10, 15 and 16 cycles and then two gaps of 10 in a row. All six BIN_FREQ registers are written 1,020 units below the banks' bin frequencies
     - Every overrun sample is forwarded. The bench, the model and SNAP_OVERRUNS count 4 overruns, and IRQ_STATUS shows OVERRUN. The search results after them still match the model, and the SSB is decoded. The refinement has to make up 1,030 units and must read 1,023, saturated (FFT unit, Refinement)
   * - ``stress``
     - Case ``sweep4`` with THRESHOLD = 0x40 and SPAN = 64. After the last sample the run waits until a whole decode budget (30,000 cycles) has passed without a record, because a queued decode ends within one budget of the record before it
     - Spans with several reports (61 reports, all against the model) and 26 peaks, most of them false. The 9 records of false peaks are checked against the decode model like the others, so the SSS, DMRS search and decoder are compared on noise as well. The bench replays the two-entry trigger queue from the peaks' arrivals and the records. Records must come in queue order, and SNAP_DROPS must equal the replay's drops. TRIGGER_DROP, RECORD and CRC_FAIL are raised. A peak whose symbols run past the end of the case keeps STATUS.DECODING at 1
   * - ``alarm_close`` (added in release 1.1, ID revision 0x02)
     - Case ``short`` looped from sample 432 to 2,975, with the search on and SWEEP_PERIOD at its maximum. The loop is 159 rounds of the DFE spacing, so the SSB returns every 43,089 cycles, an odd number, and its record meets the ``clk_cfg`` edges in the other phase on each pass. The first pass runs with EVM_LIMIT at its reset value, the second with EVM_LIMIT equal to the record's EVM code, and the others with the code minus one. In those, a SWEEP_CLOSE without channel skew is timed to be accepted a chosen number of cycles before the predicted record, and a second SWEEP_CLOSE follows 2,000 cycles after the record
     - No alarm at 0xFF or with the limit at the code, and one alarm at the code minus one. In each trial SNAP_RECORDS shows whether the record counted in the closing sweep or in the next one. SNAP_ALARMS, SNAP_BEAM0 with the worst EVM in bits 31:24, IRQ_STATUS.EVM_ALARM and ``cfg_irq`` of both closes must place it in the same sweep, and a later distance must never put the record in an earlier sweep. The distance is stepped until records in the last cycle of the closing sweep and in the first two cycles of the next sweep have been seen, which gives the cycle in which the close takes effect. The run fails if six trials do not find it
   * - ``alarm_beams`` (added in release 1.1)
     - Five SSB segments in one stream, each from 450 samples before its PSS window start to 2,250 after it: the beam 5 SSB of ``lmax8`` with 500 rms of noise added, the same SSB without it, SSBs 1 and 3 of ``weak_pbch`` (beams 3 and 6, EVM code 255), and the beam 6 SSB of ``lmax8`` with 1,500 more samples of its noise. LMAX4 = 0 and BEAM_MASK = 0x68. EVM_LIMIT is written to 0 after the first record and to 255 after the third. After the last record SWEEP_PERIOD is written to 256, below the count, so that the timer closes the sweep at the next window sample
     - The five records are checked against the decode model as usual and against the truth as for ``weak_pbch``. In the one sweep at L_max 8, the first record is judged against the reset value and the second against 0, so only the second alarms. The third fails its CRC and raises no alarm, and the fourth and fifth pass at or below the limit and raise none. At the timer close SNAP_ALARMS reads 1 with beam 5 alone in its bitmap, and EVM_ALARM is raised once. SNAP_BEAM5 and SNAP_BEAM6 hold the worst EVM of their first record (203 and 255) rather than the code of the last (128 and 115), SNAP_BEAM3 holds a record with a worst EVM of 0, and the other beams read 0
   * - ``alarm_clear`` (added in release 1.1)
     - A loop as in ``alarm_close`` over SSB 1 of ``sweep4`` (beam 1), with EVM_LIMIT = 0 and noise of 350, 700 and 350 rms added to the first three passes. A SWEEP_CLOSE after the first record and a STATS_CLEAR after the second. After the fourth a register reset of the minimum length, the settings written again, and a SWEEP_CLOSE with STATS_CLEAR. After the fifth a core reset, with a write and a read of SNAP_ALARMS inside it, and a SWEEP_CLOSE
     - STATS_CLEAR keeps the snapshot of the first close and raises no interrupt. The register reset returns EVM_LIMIT to 0xFF and keeps the two alarms of the live sweep, so the close that follows counts them, with the worst code of the two rather than that of the cleared record or of the last, and SNAP_SWEEPS reads 0. The core reset answers SLVERR to both accesses, SNAP_ALARMS and SNAP_BEAM0 read 0 after it, and the alarm that was live before it is not counted at the next close
   * - ``lanes3`` (``tb/run_lanes3.sh``)
     - LANES = 3 build, case ``short``. SWEEP_CLOSE steps the search to the step of the case's N_ID2, then the search runs
     - STATUS shows the steps 0, 1, 2, 0 as sweeps close. The search matches the model in that step, and the SSB is decoded. SNAP_CORRELATIONS / SNAP_WINDOWS is 6 (R2)

From release 1.1 the bring-up of every test requires ID revision 0x02. The three alarm tests write IRQ_ENABLE with EVM_ALARM alone. ``cfg_irq`` must then rise within 200 cycles after a SWEEP_CLOSE is written and at no other time, exactly once for each close whose snapshot holds an alarm, and fall when the bit is cleared. Every snapshot check of every test compares SNAP_ALARMS, bits 31:24 of each SNAP_BEAM\ *b* and IRQ_STATUS.EVM_ALARM with the alarm model of the reference model package (``ssbv_alarm_model``). The model judges each record against EVM_LIMIT as it stood before the record's edge, taking a write at the edge at which its ``cfg_bvalid`` rose and a register reset at the edge at which it acts. In the release 1.0 tests EVM_LIMIT stays at 0xFF, so those checks expect no alarm and the worst EVM of each beam.

Follow-on tests
~~~~~~~~~~~~~~~

These tests check the decode chain's frequency correction, its zero sums and the alignment of the sweep timer as FFT unit, PBCH decoding and Register file details now give them.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Test
     - Drives
     - Checks and covers
   * - EVM cases (after ``reset_sweep``, ``phases``, ``regs`` and ``overrun``)
     - One of the six EVM cases of Reference model and test stimulus (Cases) each: four SSBs back to back at PSS phases 0, 1, 2 and 3, alone or on a loaded carrier, without noise or with 1% or 3% EVM of white noise. LMAX4 = 1, BEAM_MASK = 0x0F, no sweep
     - Every record against the decode model and the truth as in every run, and its EVM code against the documented accuracy below. The bounds follow PBCH decoding (Re-encoding and EVM): a floor of 2 to 9 codes without noise at every PSS timing, and with white noise a mean of about 1.13 times the injected EVM with that floor in quadrature, 12 to 13 codes at 1% and 34 to 37 at 3%
   * - ``zero_sums`` (after ``evm_loaded_3``)
     - Four full-scale random samples in silence with THRESHOLD = 0 and SPAN = 1, and the search stopped once the first peak is in. Then THRESHOLD = 0x100 and SPAN = 8 and the PSS symbol of ``short``, with 300 samples of the noise before it, followed by silence
     - The burst's first peak holds the burst in its window's last segment, so s(0) to s(2) are zero, s(3) is not and z is zero, which the search model confirms. Its record must have residual 0. Silence also leaves the cyclic-prefix sum c and symbol 2 at zero, so the refinement must be exactly floor((*d* + 128) / 256) saturated, for *d* = -256 *i*\ :sub:`0` wrapped to 20 bits and *i*\ :sub:`0` = BIN_FREQ[*b*], with *r*\ :sub:`f` = 0 from q = 0 (FFT unit, Coarse refinement, Fine correction and CORDIC precision). The PSS before silence gives a real residual and c = 0 with q = 0, so its refinement must be that value for *i*\ :sub:`0` = BIN_FREQ[*b*] + 16 x residual. The decode model confirms c = 0 and q = 0 for both peaks, or the test fails, and checks both records as usual
   * - ``realign`` (after ``resets``)
     - The SSB of ``short`` followed by six copies of its PSS symbol, one a symbol (548 samples), with THRESHOLD = 0x100, SPAN = 1, SWEEP_GUARD 480 to 540 and SWEEP_PERIOD 48 to 64 windows above it, drawn from the run's seed. REALIGN is written before the first peak, and after each sweep close once the peak before the next intended one has passed. At LANES = 3 empty sweeps are closed after each timer close until the search is back in the PSS's step
     - STATUS.ALIGNED reads 0 after each REALIGN and 1 after the next peak, and the sweep closes on the timer at window sample *w* + SWEEP_PERIOD - SWEEP_GUARD for a peak in window *w* (Register file details, Sweeps and statistics). The four aligning peaks are the SSB's, taken at once, the first copy's, which waits behind the SSB's decode, the third copy's, which waits behind the second's, and the fifth copy's, which is dropped at a full queue. The replay of the trigger queue must give each of them that fate, or the test fails

The EVM bounds take the documented factor of 1.13 within 15% either way for the spread of one SSB's channel estimate, and one code more on either side for the code's steps. With *c* = 1.13 x 10.24 x the injected EVM in percent, one SSB must lie within √((*c* / 1.15)\ :sup:`2` + 2\ :sup:`2`) - 1 and √((1.15 *c*)\ :sup:`2` + 9\ :sup:`2`) + 1, and the mean of a case's four SSBs within the documented range of its level, one code wider on either side. Without noise every SSB must lie within the floor itself.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Injected EVM
     - One SSB (code)
     - Mean of four (code)
   * - None
     - 2 to 9
     - 1 to 10
   * - 1%
     - 9.3 to 17.1
     - 11 to 14
   * - 3%
     - 29.3 to 41.9
     - 33 to 38

The margins were checked on the decode model alone, outside the repository, on the six EVM cases drawn with six more seeds of the generator (11 to 16), 24 SSBs for each case. Without noise the codes were 2 to 5 alone and 4 to 7 on a loaded carrier. At 1% they were 11 to 14, with case means of 11.75 to 13.25, and at 3% 33 to 39, with case means of 33.75 to 36.0. On the committed cases the decode model gives 3, 5, 3 and 2 alone and 4, 5, 7 and 6 loaded without noise, means of 11.25 and 13.0 at 1%, and means of 34.75 and 35.0 at 3%.

``realign`` keeps its sweeps short. With SWEEP_PERIOD 2,000 to 2,500 and SWEEP_GUARD 40 to 80 each sweep would close about 2,000 windows (135,000 cycles) after its peak. A period of 48 to 64 windows above the guard closes each sweep well before the next aligning peak, at least 137 windows later, and a period above 500 keeps the timer from closing again before that peak. The copies of the PSS come faster than the decode chain finishes, so the queue fills with no help from the bench: on the mended RTL the SSB's record came about 1,500 cycles after the first copy's peak, and the fourth and fifth copies' peaks found the queue full.

Checks inside the block
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's bench may not reach inside the design, so a check that needs an internal signal is built only with the define ``SSBV_TB_PROBES``, which the sign-off never sets. There is one. The PBCH unit's read register (``u_pbch.read_word``) may take a word only in the cycle in which the data of one of its own work-buffer reads arrives, the second cycle after the read (PBCH decoding, Ports). The read is the cycle in which ``u_pbch.wb_en`` is high and ``u_pbch.wb_we`` low, and the register then shows the new word from the third cycle on. Any other change fails the run, and a run with records in which the register never changes fails too. ``tb/run_probes.sh [folder]`` builds the bench with the define and the sign-off's options (``build/bench_probes`` by default) and runs every run of the design file on it with the first clock's period added. The C++ is compiled at -O0 instead of the sign-off's -O1, because the build then takes about a minute instead of 15. The twelve runs, one after the other, took 367 s on release 1.0 (104 s at most, for ``lmax8``) and 802 s on the fast grade (178 s at most). It exits 0 only when every run prints ``BENCH PASS``, and a missing tool or a failed build makes it fail.

Figures
-------

Each run prints its figures before the verdict. Every run that forwards samples prints ``fwd_min_cycles`` and ``fwd_max_cycles``, and every run with PSS reports prints ``pss_cycles``. Only ``workload`` prints ``hyp_per_window`` and ``decode_cycles``. The values below come from the sign-off run under Results, on the RTL with LANES = 9.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - Figure
     - Meaning
     - Value
     - Run
   * - ``fwd_min_cycles``
     - Shortest forward latency
     - 3
     - every run except ``regs``
   * - ``fwd_max_cycles``
     - Longest forward latency
     - 3
     - every run except ``regs``
   * - ``pss_cycles``
     - Longest PSS report latency, from the completing sample
     - 43
     - the nine runs with reports
   * - ``hyp_per_window``
     - SNAP_CORRELATIONS / SNAP_WINDOWS of the closed sweep
     - 18
     - ``workload``
   * - ``decode_cycles``
     - Longest decode time, from the last sample of symbol 3 to the record
     - 13,780
     - ``workload``

The LANES = 3 run gave ``hyp_per_window`` 6 and ``pss_cycles`` 41.

Results
-------

The twelve runs were run by the bench check of ``signoff run signoff/ssbv.toml --only lock,design,bench,coverage -j 4`` on this testbench and the RTL with the energy floor, and all passed. The sign-off's figure ``rtl_simulation_s`` was 27.0 s, with four runs in parallel while the coverage check ran beside them. The times below are the wall-clock times of each run in that check. All 88 records were checked against the decode model. The coverage check of the same run reached 99.64% of the RTL's lines (2,773 of 2,783) and 99.19% of its branches (1,342 of 1,353).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Run
     - Cycles
     - Time (s)
     - Outputs checked
   * - ``workload``
     - 260,031
     - 2.5
     - 14,835 samples, 4 reports, 4 records
   * - ``offsets``
     - 204,265
     - 2.1
     - 11,543 samples, 2 reports, 2 records
   * - ``two_ssb``
     - 129,965
     - 0.8
     - 7,155 samples, 2 reports, 2 records; ``weak_pbch`` (about 350,000 more cycles and 7 records) was added after this run
   * - ``halfframe``
     - 260,181
     - 3.3
     - 14,328 samples, 5 reports, 4 records
   * - ``lmax8``
     - 1,273,059
     - 9.4
     - 68,682 samples, 154 reports, 56 records (53 of false peaks), 42 drops
   * - ``missing``
     - 273,739
     - 2.8
     - 15,645 samples, 3 reports, 3 records, 4 sweeps
   * - ``resets``
     - 202,301
     - 1.5
     - 11,418 samples, 3 reports, 3 records, 3 core resets
   * - ``reset_sweep``
     - 30,051
     - 0.3
     - 1,686 samples, 189 trials, 126 core resets
   * - ``phases``
     - 2,853
     - 0.03
     - 163 samples, 110 register transfers
   * - ``regs``
     - 116,273
     - 1.0
     - 7,218 register transfers
   * - ``overrun``
     - 74,625
     - 0.8
     - 3,840 samples, 1 report, 1 record
   * - ``stress``
     - 325,351
     - 2.5
     - 15,866 samples, 61 reports, 13 records (9 of false peaks), 12 drops
   * - ``lanes3``
     - 74,627
     - 0.3, outside the sign-off
     - 3,840 samples, 1 report, 1 record, also against the decode model. Built with the options of ``tb/run_lanes3.sh`` but four compile jobs and four output groups

The silent sweeps added 35,000 cycles to ``missing``. Against that, the search runs load only the bank slots that they read, the sweep runs lower SWEEP_PERIOD once their last record is in, ``missing`` runs its noise sweep for 512 windows rather than a whole sweep period, and ``stress`` and ``lmax8`` wait for their last decodes by the decode budget rather than for a fixed 90,000 cycles. The twelve runs now take 3.15 million cycles, against 3.68 million before, and ``lmax8`` is 40% of them.

Wall-clock times on this machine spread by a third between repeats, because other jobs share it. The runs were therefore also timed outside the sign-off, with the sign-off's builds of the previous and of this testbench, four runs at a time as the sign-off runs them, the two testbenches one right after the other. "Busy" means eight more busy-looping processes on the 15 cores, on top of the other jobs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Machine
     - Previous testbench (s)
     - This testbench (s)
   * - Quiet (load average 2 to 4)
     - 39.9, 40.6
     - 27.1, 25.6
   * - Quiet, and busy with the added processes
     - 34.7, 34.0
     - 31.7, 26.9
   * - Shared with other jobs (load average about 10)
     - 32.8, 34.3
     - 25.6, 23.4
   * - Shared, and busy with the added processes (load average 11 to 16 before them)
     - 56.5, 33.8, 29.2, 29.0
     - 41.7, 32.2, 35.5, 28.1

The times do not even order by load, so only the pairs are comparable. In every pair but one this testbench was faster, by up to 37%. On a busy machine it still took 27 to 42 s, so an aim of 30 s there is not shown to be met. Most of the remaining time is ``lmax8``, which was left as it is (Known misses and weaknesses).

Release 1.1
~~~~~~~~~~~

Before the alarm tests were merged into other runs, all fifteen runs passed in the bench check of ``signoff run signoff/ssbv.toml --only design,bench,mutants -j 4`` on the release 1.1 RTL (ID revision 0x02), with the mutant check running beside them. The design check of the same command failed on the number of runs (Known misses and weaknesses). ``rtl_simulation_s`` was 39.4 s. Each release 1.0 run took at most 60 cycles more than in the table above, for the reads of SNAP_ALARMS and IRQ_STATUS added to every snapshot check, except ``regs`` (220 more, for its new register checks) and ``two_ssb``, which now includes ``weak_pbch`` (455,385 cycles). The times are the CPU times that Verilator printed for each run, four runs in parallel.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Test
     - Cycles
     - Time (s)
     - Outputs checked
   * - ``alarm_close``
     - 283,398
     - 2.3
     - 16,214 samples, 7 reports, 6 records, 10 sweeps, 4 trials
   * - ``alarm_beams``
     - 252,790
     - 3.2
     - 14,408 samples, 5 reports, 5 records, 1 sweep
   * - ``alarm_clear``
     - 238,852
     - 2.1
     - 13,583 samples, 10 reports, 5 records, 3 sweeps, 1 core reset

With the alarm tests merged into runs 8, 9 and 11 (Runs), all twelve runs passed in the bench check of ``signoff run signoff/ssbv.toml --only design,bench -v``, and the design check passed with ``bench/runs: 12 runs (at most 12)``. Every test took the same number of cycles as in its own run, and the cycle count of each run is one higher for the edge at time 0 (Runs). The twelve runs took 4,253,602 cycles against 4,253,590 for the fifteen. ``alarm_close`` placed its records 8, 7, 10 and 9 cycles after the accepted SWEEP_CLOSE, as in its own run. ``rtl_simulation_s`` was 42.5 s on a machine shared with other jobs. An identical check a quarter of an hour earlier, before comments in the testbench were reworded, gave 54.8 s, and a bench check of the fifteen separate runs on the same RTL and testbench just before the merge gave 45.3 s. The times below are the CPU times that Verilator printed in the last merged check, four runs in parallel.

.. list-table::
   :header-rows: 1
   :widths: 8 40 18 16

   * - Run
     - Tests
     - Cycles
     - Time (s)
   * - 1
     - ``workload``
     - 260,064
     - 2.5
   * - 2
     - ``offsets``
     - 204,292
     - 2.4
   * - 3
     - ``two_ssb``
     - 455,386
     - 4.5
   * - 4
     - ``halfframe``
     - 260,216
     - 2.3
   * - 5
     - ``lmax8``
     - 1,273,120
     - 12.1
   * - 6
     - ``missing``
     - 273,752
     - 2.5
   * - 7
     - ``resets``
     - 202,300
     - 2.9
   * - 8
     - ``reset_sweep``, ``alarm_beams``
     - 282,842
     - 3.1
   * - 9
     - ``phases``, ``alarm_close``
     - 286,252
     - 3.2
   * - 10
     - ``regs``
     - 116,494
     - 0.9
   * - 11
     - ``overrun``, ``alarm_clear``
     - 313,504
     - 2.8
   * - 12
     - ``stress``
     - 325,380
     - 3.2
   * - All
     -
     - 4,253,602
     - 42.5

Outside the sign-off, a build of this testbench with the sign-off's options (before the comments were reworded) was run four runs at a time, with the fifteen plusargs of the separate runs and the twelve of the merged ones alternately. The fifteen runs took 40.8, 49.3 and 45.0 s of CPU time (14.2, 17.3 and 15.2 s of wall clock), the twelve 43.7, 41.7 and 43.1 s (14.1, 14.2 and 15.0 s). The merge therefore adds no measurable time, and the spread between repeats is larger than any difference between the two.

Decode fixes
~~~~~~~~~~~~

The follow-on tests, the new arithmetic of the decode model and the longer decode of a queued peak add 1.26 million cycles to release 1.1's twelve runs. The table gives the cycles of each run of release 1.1's design file on the RTL of the decode fixes, and the CPU times that Verilator printed, four runs in parallel on a machine shared with other jobs (load average about 6), with the build options of ``tb/run_lanes3.sh`` and four compile jobs.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Run
     - Tests
     - Cycles before
     - Cycles
     - Time (s)
   * - 1
     - ``workload``
     - 260,064
     - 257,354
     - 3.3
   * - 2
     - ``offsets``
     - 204,292
     - 201,588
     - 3.9
   * - 3
     - ``two_ssb``
     - 455,386
     - 449,980
     - 8.5
   * - 4
     - ``halfframe``
     - 260,216
     - 254,688
     - 3.2
   * - 5
     - ``lmax8``
     - 1,273,120
     - 1,284,138
     - 15.5
   * - 6
     - ``missing``
     - 273,752
     - 271,056
     - 3.9
   * - 7
     - ``resets``, ``realign``
     - 202,300
     - 307,702
     - 3.6
   * - 8
     - ``reset_sweep``, ``evm_lone_0``, ``evm_loaded_0``, ``alarm_beams``
     - 282,842
     - 621,318
     - 9.1
   * - 9
     - ``phases``, ``evm_lone_1``, ``evm_loaded_1``, ``alarm_close``
     - 286,252
     - 624,920
     - 7.7
   * - 10
     - ``regs``, ``evm_lone_3``
     - 116,494
     - 287,195
     - 4.6
   * - 11
     - ``overrun``, ``evm_loaded_3``, ``zero_sums``, ``alarm_clear``
     - 313,504
     - 602,310
     - 10.2
   * - 12
     - ``stress``
     - 325,380
     - 351,882
     - 4.4
   * - All
     -
     - 4,253,602
     - 5,514,131
     - 77.9

Each EVM case takes about 170,000 cycles, of which its four SSBs back to back are 149,000, so the six take a million. ``realign`` takes 105,000 and ``zero_sums`` 120,000. The runs without a follow-on test are a few thousand cycles shorter than before, because a decode now ends sooner after the last sample of symbol 3. ``decode_cycles`` is 11,062 against 13,780, since the frequency correction and the first two transforms are done before symbol 3 is complete, and 9,361 in the fast grade's ``workload`` at 20 cycles a sample. The replay of the trigger queue found the nearest record 322 cycles from a peak in ``lmax8`` and 128 in ``stress`` (157 and 184 in the fast grade), against its limit of 100. Release 1.0's runs come to 4,747,505 cycles and the fast grade's to 5,781,184, of which ``stop_count`` is 48,000 in run 10.

Checks seen to fail
-------------------

Each class of check was seen to fail on a bad input. A behavioural model of the top, kept out of the repository, carried one injected fault at a time: a forwarded bit flipped (``phases`` failed on the forwarded sample), a PSS report 85 cycles late and one with a wrong metric bit (``overrun`` failed on latency and on the report word), a SWEEP_CLOSE that acted twice (``phases`` failed on SNAP_SWEEPS and STATUS), and an ``arready`` during the register reset (``reset_sweep`` failed on the protocol check). The same model's own faults were also caught: an OKAY for writes to unmapped statistics addresses, a stale request after a register reset, and records sent before the last sample of symbol 3. On the RTL, ``regs`` failed on THRESHOLD's reset value of 0x200, before the register file took the value 0x100 of the interface description. The checks added with the decode model were seen to fail on the sign-off's mutants (see Mutants): the EVM code, N_ID, i_SSB and n_hf comparisons, the refinement comparison, and the register reads with the master's changed idle address. In scratch runs during their development the EVM band failed on an SSB at 50 dB SNR and on a saturated refinement that left 47 units of offset, which is why ``faint`` stays at 30 dB and ``overrun`` shifts BIN_FREQ by 1,020 units rather than more.

The silent sweeps of ``missing`` were run on the RTL as it was before the energy floor and the strict comparison (peak tracker, record and assertions of that version, built with the sign-off's options). The run failed with 69 errors, the first where the samples had been zero for 40 windows at the end of the noise sweep:

.. code-block:: text

   [234911] ERROR PSS report 050a0000 (hypothesis 0, window 3338) that the model does not send
   [238599] ERROR SNAP_DROPS at 0110 reads 00000002, expected 00000000 (mask ffffffff)
   BENCH FAIL 69 errors in test missing, first: PSS report 050a0000 (hypothesis 0, window 3338) that the model does not send

Every ninth window reported with a metric of 0, the spans' peaks filled the trigger queue, and the drops were counted. The same bench on the current RTL passes ``missing`` with one-LSB window energies from 0 to 76. On that earlier RTL the random starts of ``phases`` (seed 4) and ``regs`` (seed 9) stopped on the assertions ``read_spacing`` of the work-buffer wrapper and ``sample_spacing`` of the window, and both pass now.

The alarm checks were seen to fail on the release 1.0 RTL, built with this testbench and the same Verilator options outside the sign-off. ``alarm_close``, ``alarm_beams``, ``alarm_clear`` and ``regs`` failed with 27, 8, 17 and 16 errors. Each failed first on the ID revision and then on the SLVERR of EVM_LIMIT and SNAP_ALARMS, on SNAP_BEAM\ *b* bits 31:24 reading 0 and, in ``alarm_clear``, on EVM_ALARM missing at the close. The lines below are from ``alarm_clear``:

.. code-block:: text

   [66994] ERROR SNAP_BEAM1 at 0144 reads 009e0101, expected 9e9e0101 (mask ffffffff)
   [67266] ERROR IRQ_STATUS.EVM_ALARM at 0010 reads 00000008, expected 00000020 (mask 00000020)
   [67266] ERROR first close: cfg_irq rose 0 times for EVM_ALARM, expected 1

The follow-on tests, ``stop_count`` and the check inside the block were seen to fail on the RTL as it was before the decode chain's fixes (release 1.0's and the fast grade's), built with this testbench and the sign-off's options outside the sign-off. On that RTL every record also differs from the decode model, whose arithmetic is the new one. The EVM cases failed in all six cases, without noise at codes of 12 to 49 for SSBs at PSS phases other than 0 (phase 0 gave 8 alone), and at 1% with means of 25.25 and 49.0:

.. code-block:: text

   [203286] ERROR evm_lone_0 SSB 1: EVM code 23, expected 2.0 to 9.0 for 0% injected
   [349570] ERROR evm_loaded_1 SSB 2: EVM code 94, expected 9.3 to 17.1 for 1% injected
   [247950] ERROR evm_loaded_3: mean EVM code 67.50, expected 33 to 38

``zero_sums`` failed on both peaks, the burst with the residual of z = 0 and the refinement, and the PSS before silence with the refinement of c = 0:

.. code-block:: text

   [316031] ERROR burst: residual 284 for z = 0, expected 0
   [316031] ERROR burst: refinement 1023, expected 683 from phase 0 with i0 = -683
   [374269] ERROR PSS before silence: refinement -544, expected -1024 from phase 0 with i0 = 1680

``realign`` passed its first two alignments, the peak taken at once and the one that waits behind the decode in progress, and failed on the peak that waits behind another and on the dropped one, which left STATUS.ALIGNED at 0 and the timer on its old count:

.. code-block:: text

   [288845] ERROR STATUS 00000206: not ALIGNED after the peak in window 1143 following REALIGN 2
   [313185] ERROR sweep closed in cycle 313160, the timer gives cycle 291785 (window 1192)
   [316691] ERROR STATUS 00000306: not ALIGNED after the peak in window 1554 following REALIGN 3

``stop_count`` failed on the fast grade's RTL in the two trials whose write came 7 cycles before the report cycle, one cycle before the stop that still lets the decision through, where the dropped window was counted:

.. code-block:: text

   [389504] ERROR stop trial 10: SNAP_WINDOWS 7, expected 6 (windows 278 to 283)
   [392090] ERROR stop trial 13: SNAP_WINDOWS 6, expected 5 (windows 317 to 321)

``tb/run_probes.sh``'s build failed on release 1.0's and the fast grade's RTL at the first decode, with 3,983 and 7,971 errors in ``offsets`` and in run 2, because the read register took the macro's output one cycle after every read:

.. code-block:: text

   [65831] ERROR PBCH read register took ff02ff1ff2e6f870 other than in the second cycle after a work-buffer read

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, and passes at 26 and 14 caught. The whole sign-off run that preceded the decode model caught 18 of 30 and 18 of 20. With the decode model, the ``faint`` case, the saturated refinement in ``overrun``, the noise decodes at L_max 8 in ``lmax8`` and the AXI4-Lite master's idle values, the check caught 26 of 30 and 20 of 20, and whole sign-off run 3 drew the same mutants with the same counts.

The RTL change for design review finding C3 (energy floor and strict limit in the peak tracker, CRC flag at zero reference power) did not change the draw over all modules. It holds the same 30 mutants by their descriptions, three of them at moved line numbers. The control draw gained one mutant on the record's CRC flag (the condition of the record assembly stuck at 1), which the sign-off proved equivalent, so the control mutants after it moved up by one number. On that RTL the check caught 26 of 30 and 20 of 20 with this testbench before ``weak_pbch``, and 28 of 30 and 20 of 20 with it (``signoff run signoff/ssbv.toml --only lock,design,bench,mutants -j 4``). The four control mutants that the sign-off proved equivalent are not counted. These counts were taken with the testbench of that time, before the silent sweeps, the random starts and the shorter runs. The whole sign-off run on the final layout repeats the check on the bench as it stands (run records).

.. list-table::
   :header-rows: 1
   :widths: 8 42 16 34

   * - Mutant
     - Change
     - Caught by
     - Check
   * - 3
     - FFT unit, bit 16 of the sample taken from the work buffer stuck at 1
     - ``halfframe``
     - EVM code of a ``faint`` SSB against the decode model
   * - 6
     - FFT butterfly, bit 4 of an intermediate Q stuck at 1
     - ``workload``
     - EVM code against the decode model
   * - 12
     - Polar decoder, the stage 2 partial sum from the codeword of block 12 inverted for lane 7, which the g operations of blocks 14 and 15 use
     - ``two_ssb``
     - CRC flag of ``weak_pbch`` SSBs against the decode model
   * - 16
     - Channel estimate, bit 1 of the highest set bit inverted when it is below bit 10
     - ``halfframe``
     - EVM code of the -48 dBFS SSB of ``faint``
   * - 17
     - NCO, bit 10 of the negated sine stuck at 0
     - ``overrun``
     - EVM code against the decode model (every run with a record)
   * - 19
     - Polar decoder, processing element 3 of the leaf tree clears bit 3 of b - a
     - ``two_ssb``
     - CRC flag of ``weak_pbch`` SSBs against the decode model
   * - 22
     - Rate recovery, LSB of the first copy of one LLR field stuck at 0
     - ``two_ssb``
     - n_hf and CRC flag of ``weak_pbch`` SSBs against the decode model. Before the case, ``lmax8`` caught it on n_hf of one of its 53 noise decodes
   * - 24
     - PBCH multiplier, product bit 18 stuck at 0
     - ``overrun``
     - EVM code against the decode model (every run with a record)
   * - 26
     - Polar decoder lane 5 takes the channel LLR in stage 2
     - ``two_ssb``
     - CRC flag of two ``weak_pbch`` SSBs against the decode model. Before the case, ``lmax8`` caught it on n_hf of a false-peak decode at L_max 8
   * - 28
     - DMRS search, imaginary term always from the sum
     - ``stress``
     - i_SSB of a false-peak decode
   * - 110
     - Register file takes the read address while no read is accepted
     - ``phases``
     - SNAP_SWEEPS read back, with the master's address changed after the handshake
   * - 112
     - Refinement no longer saturated at 1,023
     - ``overrun``
     - Refinement against the decode model and against 1,023

The sign-off names one failing run for each mutant, so a mutant that several runs catch is listed under one of them.

Mutants of the beam-quality alarm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the release 1.1 RTL the draw holds two mutants in the new logic, both in the control draw: 90 and 113 invert the comparison ``rec_evm > live_beam_worst[b]`` of the report unit for beams 1 and 6, so that a later passing record replaces the worst EVM when its code is not above it. Both survived the first mutant check of ``signoff run signoff/ssbv.toml --only design,bench,mutants -j 4`` on this RTL, which caught 28 of 30 and 18 of 20. At that time ``alarm_clear`` looped the SSB of ``short`` (beam 0), and beam 6 had one record in ``alarm_beams``, so no beam of the two saw a second passing record in a sweep. ``alarm_clear`` now loops SSB 1 of ``sweep4`` (beam 1), and ``alarm_beams`` ends with the beam 6 SSB of ``lmax8`` (code 115) after the beam 6 record at code 255. The same command then caught 28 of 30 and 20 of 20, with the four control mutants that the sign-off proved equivalent not counted. ``alarm_clear`` caught 90 and ``alarm_beams`` caught 113, each on the worst EVM of its beam:

.. code-block:: text

   [195172] ERROR SNAP_BEAM1 at 0144 reads 71710202, expected ab710202 (mask ffffffff)
   [252576] ERROR SNAP_BEAM6 at 0158 reads 73730202, expected ff730202 (mask ffffffff)

The two survivors of the draw over all modules are 9 and 25 of release 1.0 (Survivors). ``alarm_beams`` is now named for mutants 12, 19, 22 and 26, which fail on its two ``weak_pbch`` SSBs.

With the alarm tests merged into runs 8, 9 and 11 (Runs), ``signoff run signoff/ssbv.toml --only mutants -j 4`` caught 28 of 30 and 20 of 20 again, with the same survivors 9 and 25 and the same four control mutants proved equivalent. It names run 11 (``overrun``, then ``alarm_clear``) for mutant 90, and run 8 (``reset_sweep``, then ``alarm_beams``) for 113 and for 12, 19, 22 and 26. In each of these the ``BENCH FAIL`` line names the alarm test alone. Mutants 90 and 113 failed on the same reads as above, 74,652 and 30,052 cycles later, where the alarm tests now start:

.. code-block:: text

   [269824] ERROR SNAP_BEAM1 at 0144 reads 71710202, expected ab710202 (mask ffffffff)
   BENCH FAIL 1 errors in test alarm_clear, first: SNAP_BEAM1 at 0144 reads 71710202, expected ab710202 (mask ffffffff)
   [282628] ERROR SNAP_BEAM6 at 0158 reads 73730202, expected ff730202 (mask ffffffff)
   BENCH FAIL 1 errors in test alarm_beams, first: SNAP_BEAM6 at 0158 reads 73730202, expected ff730202 (mask ffffffff)

Decoder faults near the threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 12, 19 and 22 move a decision of the polar decoder only when an LLR inside it is close to zero. A changed decision reaches the record only through the CRC flag, when one of the two decodes passes, or through n_hf at L_max 8. The EVM code does not show it near the decoding threshold, because the code saturates at 255 from 25% EVM on. On the cases at 20 to 30 dB the decoder never comes near the threshold, and on noise the CRC fails either way.

``two_ssb`` therefore runs a second case after a fresh bring-up. In ``weak_pbch`` the PBCH data is sent 27 to 32 dB below the DMRS and the synchronization signals, at L_max 8 and 20 dB SNR. PSS, SSS, DMRS and the offset are found as in the other cases, while the decoder works on LLRs of a few units (on most SSBs about 60 of the 512 rate-recovered LLRs are 0) and passes the CRC on 49 of the 128 SSBs of the pools below. The run checks every record against the decode model as usual. Against the truth it checks N_ID, i_SSB, the SSS flag and the total offset, and n_hf only where the CRC passed. It fails if all SSBs or none pass the CRC, since the case then no longer sits at the threshold.

A randomly drawn SSB at this level rarely shows one of these faults. The generator (``python3 tests/gen/ssb_gen.py``, seed 5101) therefore builds four pools of 32 SSBs with seeds 510108 to 510111, at data levels from -27 to -32 dB in 1 dB steps, and the case keeps seven of them. Each kept SSB is cut out of its pool with 252 samples before it and 48 after its symbol 3, so its decode stays bit for bit the one in the pool (the decode model's results were compared for all seven). The seven were chosen by fault simulation. Each fault was applied by hand to a copy of the RTL, and the bench was run on each pool with and without it. The table gives the decodes that changed, out of 32 per pool.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Pool
     - CRC passed
     - Mutant 12
     - Mutant 19
     - Mutant 22
   * - 0
     - 13
     - 4
     - 2
     - 1
   * - 1
     - 11
     - 3
     - 0
     - 1
   * - 2
     - 10
     - 2
     - 2
     - 2
   * - 3
     - 15
     - 5
     - 0
     - 2

The case then gave the results below, in the same fault simulation with ``+test=two_ssb +seed=3``. Every fault changes three of the seven records, so no catch rests on one decode. In the sign-off run above, the sign-off's own mutants 12, 19 and 22 failed on the same three records each, in the same cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 16 16 16 16

   * - SSB
     - Pool, index
     - Level (dB)
     - Model's CRC
     - Mutant 12
     - Mutant 19
     - Mutant 22
   * - 0
     - 0, 2
     - -29
     - pass
     - CRC fails
     -
     -
   * - 1
     - 0, 3
     - -30
     - fail
     -
     -
     - n_hf
   * - 2
     - 0, 20
     - -29
     - pass
     -
     - CRC fails
     -
   * - 3
     - 0, 30
     - -27
     - pass
     - CRC fails
     - CRC fails
     -
   * - 4
     - 2, 7
     - -28
     - pass
     -
     - CRC fails
     - CRC fails
   * - 5
     - 3, 6
     - -27
     - pass
     - CRC fails
     -
     -
   * - 6
     - 3, 14
     - -29
     - fail
     -
     -
     - n_hf

The case adds 349,595 cycles to ``two_ssb`` (519,662 against 170,067). Run alone three times in turn with the sign-off's build from before the case, on a machine shared with other jobs, ``two_ssb`` took 3.3 to 5.1 s against 1.0 to 1.3 s. The twelve runs of the sign-off run above took 28.8 s of simulation together, against 26.5 s in the sign-off run before the case, both on a busy machine.

A first attempt without the pools, with 16 SSBs per level at data levels from -18 to -42 dB and DMRS SNRs from 20 to 50 dB, changed at most 6 of 16 records for mutant 12, 1 of 16 for mutant 19 and 4 of 16 for mutant 22, and mutant 19 changed no record at all at most settings. The seven SSBs were picked against these three faults. They sample the decoder near its threshold narrowly, so another fault in the same logic can still pass them.

The channel estimate's highest bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel estimate finds the highest set bit *p* of the OR of the column magnitudes (PBCH decoding, Channel estimate) with a chain of 19 multiplexers, one for each bit *k*, that passes on *k* when bit *k* is set and the result of the bit below otherwise. A fault on the second input of the multiplexer of bit *k* acts only when every bit from *k* up is zero, that is for *p* < *k*. Mutant 14 of sign-off record run S4 on the three-lane derivative (run record R12) was one that no test caught: bit 1 of that input inverted at one bit from 8 to 15, so that every estimate with *p* below it takes *p* XOR 2, and σ is 2 off for the columns and for the data REs.

Before ``faint_estimate`` the faintest case, ``faint``, gave estimates at *p* = 9 and 8, and ``halfframe`` gives *p* = 13 (measured on the RTL). A σ that is 2 too low is hard to see: for σ >= 0 both the columns and the data REs are shifted left exactly, so the EVM code, a ratio, does not change unless a limit is reached, and the LLRs only grow coarser. Only the rounding of a negative σ, or LLRs too coarse to decode, moves the record. That is why *p* = 13 caught the fault at bits 14 and 15 (one EVM code of ``halfframe`` moved from 63 to 64), while *p* = 9 and 8, whose bit 1 is clear as well, moved nothing at bits 9 to 13, and at bit 8 the fault does not act at all. A σ that is 2 too high, for a *p* with bit 1 set, takes the columns to four times their ±512, and h and y\ :sub:`n` towards their limits. ``faint_estimate`` has its first two SSBs at *p* = 7 and 6 for that, and the third at *p* = 5.

For each bit *k* from 8 to 15, a copy of ``rtl/ssbv_pbch_chest.sv`` with ``else top_bit = top_bit ^ 5'd2`` at bit *k* alone was built with this bench (Verilator, -O0) outside the repository and run as ``+test=halfframe +seed=4``. All eight failed. In each, the records of the first two ``faint_estimate`` SSBs came with a failed CRC and EVM code 255, against the decode model's passing CRC and codes 47 and 93, and the third SSB's record was unchanged (σ = 1 instead of 3, shifted exactly). Each run failed with 9 errors, the CRC flag and EVM code against the model and against the truth for both SSBs and IRQ_STATUS.CRC_FAIL after the sweep, and with one more at bits 14 and 15, the EVM code of ``halfframe``. The copy with the fault at bit 8 passed ``halfframe`` with the bench from before the case. On the RTL, all twelve runs passed with the case.

The benches of release 1.1 and of the derivatives take their ``halfframe`` from the ECO patch (``eco/eco1/eco1.patch``), which runs the case as well, and the hunks of ``derivative/lanes3.patch`` and ``derivative/fast_bench.patch`` for the testbench were written again at their new line numbers. On the three-lane derivative's sources (both patches applied, ``SSBV_LANES`` = 3), ``halfframe`` passed, and the copy with the fault at bit 8 failed with the same 9 errors. The fast grade's bench passed ``halfframe`` with the case at ``+period_ns=6.51``.

.. code-block:: text

   [323973] ERROR record CRC 0, model 1
   [323973] ERROR record EVM code 255, model 47
   BENCH FAIL 9 errors in test halfframe, first: record CRC 0, model 1

The case adds 145,864 cycles to ``halfframe`` (400,491 against 254,627). Run side by side on a machine shared with other jobs, with builds at -O0 of the bench before and after the case, ``halfframe`` took 19.3 s before and 29.6 s after.

Survivors
~~~~~~~~~

Two mutants of the draw over all modules survive. Neither changes any port, so no test at the ports can catch them.

- 9: one stage of lane 8's word pipeline comes a cycle early. The sign-off describes it as an inverted constant bit of a ``stage_valid`` index. Read as the accumulator step (``stage_valid[4]`` from ``stage_valid[2]``), each word is added together with the word index, rotation and product of the word before. Read as the segment step (``stage_valid[5]`` from ``stage_valid[3]``), each segment closes on the word index of the word before. Either way the pairs stay consistent. A window's words reach a lane in bursts that run from the two final words of one window to word 30 of rotation 1 of the next, and every register that the early step reads (word index, rotation, product, and behind them the tap and sample registers) holds its value until the next burst. The last word of a burst is therefore added when the next burst starts, and the next burst always starts with word 31 of rotation 0, before the segment of word 30 closes. A burst ends elsewhere only when the search stops or the core is reset, which drops the window in the peak tracker. The stale word that is then added at the restart lands in an accumulator, segment and metric that the first window rewrites, and a stray ``best_valid`` comes while the peak tracker is not waiting. Every run passed with both readings applied by hand. In a variant of the bench with sample gaps drawn at random from 16 to 56 cycles, outside the repository, all twelve runs printed the same log with and without either reading. Ten of those runs failed, with and without the mutant alike, on time-outs and overrun checks that assume the DFE spacing. Up to that point every PSS report and record had been compared, and none differed.
- 25: lane 6's clock gate stays open while the search is stopped. The lane's control flops are held in reset by the stopped search either way, and the only registers that keep shifting are the word index and rotation of the pipeline, which a word rewrites before its own stage reads them. The lane's outputs, and bank reads on the free-running clock, are the same either way, so only the power changes. A check that the gated clock stands still would have to reach inside the block, which the sign-off does not allow a bench to do. The sign-off sets such a mutant aside only when the test pin is held low, and this one forces it high. Every run passed with it applied by hand.

Three-lane derivative
---------------------

The derivative's bench is this testbench with the derivative's patch, built with the define ``SSBV_LANES`` = 3 that its design file sets. The bench takes the lane count from the define, 9 without it, and instantiates ``ssbv dut`` without a parameter override. The patch removes the ``SSBV_TB_LANES3`` build, ``tb/run_lanes3.sh`` and the ``lanes3`` test, whose checks now sit in the regular runs. Without the define the patched bench is the released one, and its twelve runs print the same logs, apart from the simulator's own timing lines.

Where the search has more than one step, every case run first writes SWEEP_CLOSE until the search is in the step of its case's N_ID2, and it checks STATUS after each close. This is done in ``workload``, ``offsets``, ``two_ssb`` (with ``weak_pbch``), ``halfframe`` (with ``faint`` and ``faint_estimate``), ``lmax8``, ``stress``, ``missing``, ``overrun``, ``resets`` (again after each core reset) and the three alarm tests. The model learns of every close with the window of cycles in which it can act, and advances its step only if the closing sweep had no record. A window takes the step in force when its search starts, 26 cycles after the port cycle of the previous window's last sample. A window that starts while a close may still be acting must give the same result in every step, or the run fails with ``search model: window N depends on the step``. Every snapshot check compares SNAP_MISSING[17:16] with the model, and at LANES = 3 it also reads STATUS[7:4] and expects 6 correlations per window in every step.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check at LANES = 3
     - Run
   * - Every hypothesis tested over the three steps
     - ``missing`` (run 6) searches steps 2, 0 and 1 in its sweeps and checks 6 correlations per window in each, 18 together. The hypothesis field of every PSS report is compared with the model in all three steps
   * - The cell found and held, then a sweep without it moving the step on
     - ``alarm_close`` (run 9) keeps step 2 over several sweeps, each with the record and no beam missing, and a sweep without the record then moves the search to step 0. ``missing`` (run 6) moves from step 2 to step 0 after its noise sweep
   * - The step at a SWEEP_CLOSE, at a close with STATS_CLEAR, and after a core reset in mid-step
     - ``phases`` (run 9) after each SWEEP_CLOSE, after STATS_CLEAR alone, after SWEEP_CLOSE with STATS_CLEAR, after a core reset in step 2 and after register resets. ``resets`` (run 7) after core resets in traffic, in step 2. ``alarm_clear`` (run 11) after a combined close and clear of a sweep with records
   * - ``hyp_per_window``
     - ``workload`` (run 1) prints 6

At LANES = 3 every lane has a hypothesis in every step, so no lane is idle while the search runs, and a lane's clock gate cannot be seen from the ports. The correlation count of 6 per window in every step shows only that all three lanes take part.

The bench check of ``signoff run signoff/ssbv_lanes3.toml --only lock,design,bench`` passed all twelve runs (16 of 16 items) with ``rtl_simulation_s`` 32.9 s and the figures ``hyp_per_window`` 6, ``fwd_min_cycles`` and ``fwd_max_cycles`` 3, ``pss_cycles`` 41 and ``decode_cycles`` 13,780. Outside the sign-off, with the sign-off's build options and four runs at a time on a busy machine, the twelve runs took 32.5 to 33.9 s of CPU time at LANES = 3, against 36.6 to 46.8 s for the same bench at LANES = 9. ``alarm_close`` takes 458,988 cycles at LANES = 3 against 286,252 at LANES = 9, because a trial close of an empty sweep moves the search on and the test waits one or two passes for the record's step to come round again. It steps the search back once the PSS of the last pass that it lets go by has been decided. It used to step back right after the close that follows a trial, which with a decode of 13,780 cycles after symbol 3 always came after the next pass's PSS. With the fine correction the record comes about 2,700 cycles sooner after that PSS, the stepping fell on the PSS's windows, and a pass that the test counted as missed gave a record.

The step checks were seen to fail on copies of the derivative's RTL with one fault each, built the same way outside the sign-off. A close that always advances failed 10 runs on the STATUS step, a snapshot that takes the step after the advance failed 11 runs on SNAP_MISSING, a core reset that keeps the step failed ``overrun``, ``resets``, ``phases``, ``regs`` and ``alarm_clear``, and a STATS_CLEAR that moves the step failed ``phases`` and ``alarm_clear``. The released bench built at LANES = 3 failed 9 of the 12 runs, as design review finding D1 expects.

Fast grade
----------

The fast grade ``ssbv_fast`` is release 1.1 clocked at 153.6 MHz (``clk_core`` 6.510 ns, ``clk_cfg`` 13.020 ns). At that clock a sample comes every 20 cycles and a window every 80, and the interface still allows samples 16 cycles apart, which is a window every 64 cycles. The released runs pace the samples at the DFE spacing, so their windows come 67 or 68 cycles apart and neither the grade's own rate nor the fastest one is ever simulated. A lane stage that lost one cycle per window would pass all of them. The fast grade's bench is therefore this testbench with the bench patch ``derivative/fast_bench.patch`` applied after the ``eco1`` patch. It sets the sample spacing from a plusarg, runs ``workload`` at the grade's rate and clock, and adds the test ``min_spacing`` with samples 16 cycles apart. The design file's clocks are not part of the patch.

Sample spacing
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Plusarg
     - Effect
   * - ``+sample_cycles=N``
     - Every gap is *N* cycles, for all tests of the run that follow the DFE spacing. *N* must be 16 or more, and a smaller value fails the run before its first test. Without the plusarg the bench keeps the DFE spacing of 17 cycles with every 16th gap 16

``min_spacing`` always drives at 16 cycles, and ``alarm_close`` always keeps the DFE spacing. Its trials need the odd loop of 43,089 cycles, so that the record meets both ``clk_cfg`` phases, and a loop of 159 rounds of 16 equal gaps is even. Every time-out that the bench derived from 17 cycles now takes the longest gap in force (*N*, or 17 at the DFE spacing). This covers the stream of every case run, the noise and silent sweeps of ``missing``, the passes of ``resets`` and the loops of the alarm tests. The decode budget in the length of a sweep becomes 30,000 / 4 *N* windows, rounded up (375 at 20 cycles and 469 at 16), and stays 444 at the DFE spacing. The overruns that ``phases`` forces are placed 8 cycles after a sample at any spacing.

Without the plusarg the patched bench drives exactly as before. The twelve runs of release 1.1's design file, run on the patched and on the released testbench with the options of ``tb/run_lanes3.sh`` at LANES = 9 and four compile jobs, printed the same log lines, apart from the simulator's closing lines. With ``+sample_cycles=20`` added to every run, all twelve runs passed. With ``+sample_cycles=16`` eleven passed, and ``lmax8`` stopped at its start with ``case lmax8 ends before its sweep can close (window 2341)``, because its case is too short for a sweep that keeps 469 windows of decode budget.

Runs
~~~~

Three of the twelve runs change. ``regs`` is the shortest run (116,494 cycles), so it takes ``min_spacing``, and run 2 takes ``evm_square``, which was added later for a mutant (Mutants on the fast grade). ``min_spacing`` is followed by ``stop_count`` (Follow-on tests), so run 10 holds ``regs``, ``evm_lone_3``, ``min_spacing`` and ``stop_count``.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Run
     - Plusargs
     - Tests
   * - 1
     - ``+test=workload +seed=1 +sample_cycles=20 +period_ns=6.510``
     - ``workload`` at 20 cycles a sample and 6.510 ns
   * - 2
     - ``+test=offsets,evm_square +seed=2,17``
     - ``offsets``, then ``evm_square``
   * - 10
     - ``+test=regs,min_spacing +seed=10,16 +verilator+rand+reset+2 +verilator+seed+9``
     - ``regs``, then ``min_spacing``

The sign-off adds the first clock's period to every run after its own plusargs, and the bench takes the first ``+period_ns`` that it finds, so ``workload`` runs at 6.510 ns whichever clocks the design file gives. By default the sign-off's power check takes its activity from this run, which now carries 7.68 Msps on a 153.6 MHz clock as the product will. Note that the 1 ps time step rounds the quarter period, so the bench's clock runs at 6.511 ns. The bench check reports ``the runs applied 6.511`` for it, within the 1% that the sign-off allows.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Test
     - Drives
     - Checks and covers
   * - ``min_spacing``
     - Case ``short`` with every gap exactly 16 cycles, LMAX4 = 1 and BEAM_MASK = 0x01. The search is on from before the first sample, and SWEEP_CLOSE is written 500 cycles after the last sample
     - Every output as above, so every window's report, or its absence, is compared with the search model, and the record is checked against the decode model and the truth. 16 cycles is not an overrun, so the bench, the model and SNAP_OVERRUNS count none and IRQ_STATUS.OVERRUN stays clear. The snapshot must show every window sent as searched. SNAP_WINDOWS must equal the windows completed from window 127 on (a quarter of the inputs, less 127), the model must have searched the same number and left none uncompared, and SNAP_CORRELATIONS must be 18 per window
   * - ``stop_count`` (after ``min_spacing``)
     - Full-scale random samples 17 cycles apart, with an 18-cycle gap before every second trial, THRESHOLD = 0 and SPAN = 1. 32 trials, each of which enables the search about 30 cycles before a window's completing sample, waits for four reports, picks the next window that the model reports, writes CTRL to 0 near that window's decision and closes the sweep. The write starts one core cycle later against the window in every second trial
     - A window whose ``search_run`` falls before its decision is dropped and not counted, and a decision in the last cycle with ``search_run`` high still gives its report and its count a cycle later (PSS search path as built, Which windows are searched). Every searched window detects, and the first one after an enable reports, so SNAP_WINDOWS must equal the windows from that first report to the window before the picked one, plus one if the picked window's report came. No report may come for a later window. Over the trials the report must stop at one distance from the write, with trials one cycle either side of it, so that one stop fell in the cycle after the decision

In the runs below ``min_spacing`` sent 833 windows 16 cycles apart, and all 833 were searched (14,994 correlations). The one PSS report and the record matched, and the decode took 13,777 cycles. ``workload`` at 20 cycles gave ``hyp_per_window`` 18, ``decode_cycles`` 13,780 and ``pss_cycles`` 43, as at the DFE spacing, with 14,709 samples, 4 reports, 4 records and 3,543 windows in its sweep.

Times
~~~~~

Before ``evm_square``, the twelve runs took 4,367,650 cycles against 4,253,602, 2.7% more. ``workload`` grows from 260,064 to 302,938 cycles and run 10 from 116,494 to 187,668, of which ``min_spacing`` is 71,174. The bench checks below ran ``signoff run`` with ``--only design,bench -j 4`` on a scratch configuration, which took the fast grade's locked limits and a design file of the patched sources with release 1.1's clocks, and on the same configuration for the released sources. Every check passed all twelve runs. The machine was shared with synthesis and layout jobs, at a load average of 7 to 16 on 15 cores, so the times spread widely. The checks were run in pairs, one right after the other.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pair
     - Released testbench, ``rtl_simulation_s`` (s)
     - Fast grade's testbench, ``rtl_simulation_s`` (s)
   * - 1 (released first)
     - 48.5
     - 56.3
   * - 2 (released first)
     - 56.6
     - 68.3
   * - 3 (fast grade first)
     - 56.1
     - 63.1
   * - 4 (fast grade first)
     - 50.9
     - 53.4

The times per run below are the CPU times that Verilator printed in pair 4. Only runs 1 and 10 simulate other cycles, and the other ten runs moved by up to 2 s either way between the two checks.

.. list-table::
   :header-rows: 1
   :widths: 8 38 18 18 18

   * - Run
     - Tests
     - Cycles
     - Released (s)
     - Fast grade (s)
   * - 1
     - ``workload``
     - 302,938
     - 3.2
     - 3.9
   * - 2
     - ``offsets``
     - 204,292
     - 2.0
     - 2.7
   * - 3
     - ``two_ssb``
     - 455,386
     - 7.8
     - 6.0
   * - 4
     - ``halfframe``
     - 260,216
     - 2.8
     - 4.5
   * - 5
     - ``lmax8``
     - 1,273,120
     - 14.7
     - 13.0
   * - 6
     - ``missing``
     - 273,752
     - 4.3
     - 3.5
   * - 7
     - ``resets``
     - 202,300
     - 2.2
     - 3.2
   * - 8
     - ``reset_sweep``, ``alarm_beams``
     - 282,842
     - 3.4
     - 3.7
   * - 9
     - ``phases``, ``alarm_close``
     - 286,252
     - 3.1
     - 2.7
   * - 10
     - ``regs``, ``min_spacing``
     - 187,668
     - 0.9
     - 2.0
   * - 11
     - ``overrun``, ``alarm_clear``
     - 313,504
     - 3.2
     - 4.6
   * - 12
     - ``stress``
     - 325,380
     - 3.1
     - 3.7
   * - All
     -
     - 4,367,650
     - 50.9
     - 53.4

The cycles are the fast grade's. On the released testbench runs 1 and 10 take 260,064 and 116,494 cycles. A check with the fast grade's clocks in the scratch design file also passed all twelve runs, with ``rtl_simulation_s`` 63.5 s, and the sign-off reported that the runs applied 6.511 and 13.02 ns.

Run alone on the patched build, one run after the other, six times each, the fastest ``workload`` took 3.3 s at the DFE spacing and 3.7 s at 20 cycles, and the fastest run 10 took 1.3 s without ``min_spacing`` and 2.0 s with it. The patch therefore adds about 1.2 s to the twelve runs. The released twelve took 45.6 s in a first bench check and 48.5 to 56.6 s in the pairs, all above the 40 s that the sign-off allows all runs together, and so is the fast grade's bench.

Self-test
~~~~~~~~~

``derivative/fast_lane_slip.patch`` is a fault for the self-test only. Applied after the bench patch, it gives every lane a window schedule of 65 cycles, so a lane takes a new window only 65 cycles after it took the last one. Windows 64 cycles apart then lose every second window in every lane, and the peak tracker, which waits for all lanes, drops it. At the DFE spacing and at 20 cycles nothing changes. ``derivative/fast_bench_selftest.sh [folder]`` copies the released sources twice into the folder (``build/ssbv_fast/bench_selftest`` by default), applies the ``eco1`` patch and the bench patch to both and the fault to one, and builds both with the options of ``tb/run_lanes3.sh``. It runs the design file's run that holds ``min_spacing`` with the first clock's period added, as the sign-off does. It exits 0 only when the tree without the fault prints ``BENCH PASS`` and the faulty one prints ``BENCH FAIL`` naming ``min_spacing``. A missing tool, a failed patch or build, or a run without a ``BENCH`` line makes it fail.

Run with a scratch folder outside the repository, the self-test passed in 87 s, most of it the two builds:

.. code-block:: text

   selftest: run +test=regs,min_spacing +seed=10,16 +verilator+rand+reset+2 +verilator+seed+9 +period_ns=7.692
   selftest: clean: BENCH PASS
   selftest: slip: BENCH FAIL 1 errors in test min_spacing, first: SNAP_WINDOWS 417, expected 833
   [187558] ERROR SNAP_WINDOWS 417, expected 833
   selftest: PASS

With the fault, the other eleven runs of the patched design file passed, ``workload`` at 20 cycles among them, and so did ``workload`` at the DFE spacing (``+test=workload +seed=1``). Only the window count caught it. The one PSS report of ``min_spacing`` comes from a window that was still searched, and it matched. Two more faults were run outside the repository. With a lane schedule of 64 cycles in the fault, the self-test script failed because ``min_spacing`` passed, so the check sits exactly at the interface's spacing. A window sequencer that sends word 0 twice makes each job one cycle longer with the same results. There ``min_spacing`` stopped on the window's ``sample_spacing`` assertion, with no ``BENCH`` line, and a run that ends on a failed assertion fails the sign-off's bench check. ``workload`` at the DFE spacing passed with that fault.

Mutants on the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off record run T2 of the fast grade caught 27 of 30 mutants over all modules and 19 of 20 control mutants, with two control mutants proved equivalent (run record R11). Four survived. Survivor 2 holds bit 4 of ``u_pbch.u_multiplier.low1``, a pipeline register of the PBCH multiplier, at 0. It takes 16 off some of the Q-path squares (the DMRS search powers, the products behind the LLRs, and the channel and error powers of the EVM), and moves the EVM quotient floor(2\ :sup:`20` E / R) down by 1 to 3 units. The code changes only where that quotient stands exactly on a square, and no record of that run's twelve runs did. The DMRS metrics are 10\ :sup:`5` to 10\ :sup:`6` and move by at most 144, and at most two LLRs a decode move by one LSB, which changed no decoded result.

``evm_square`` was added for it, in run 2 (``+test=offsets,evm_square +seed=2,17``). Each of its entries names a case, an SSB of that case, a gain and the EVM code expected:

.. list-table::
   :header-rows: 1

   * - Case
     - SSB
     - Gain
     - Code
     - Quotient
   * - ``short``
     - 0
     - 22/64
     - 63
     - 3,969
   * - ``offsets``
     - 0
     - 59/64
     - 64
     - 4,096

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Test
     - Drives
     - Checks and covers
   * - ``evm_square``
     - The SSB of every entry in turn, turned by a quarter and scaled by its gain (rounded half away from zero), every gap 16 cycles, LMAX4 = 1, BEAM_MASK = 0x01 and the longest SWEEP_PERIOD
     - Every record against the decode model as in every run, and in addition that each record passes CRC with the entry's code and that the model's quotient is exactly that code squared, so that a later change that moves a quotient off its square fails the test rather than losing the catch

The entries hold for FFT windows whose NCO phase is zero at *m*\ :sub:`0` - 8 (FFT unit, NCO and multiplier). They were chosen on a scratch copy of the fast grade's bench that drove the first SSB of ``short`` and of ``offsets``, turned, at every gain from 8/64 to 64/64, once on the fast grade's RTL and once on a copy of it with bit 4 of ``low1`` held at 0. On the RTL the unit's quotient equalled the decode model's at all 114 gains. Three stood exactly on a square with a passing CRC: ``short`` at 22/64 and 48/64 (63\ :sup:`2`) and ``offsets`` at 59/64 (64\ :sup:`2`). With the fault, the quotient of ``short`` at 48/64 stayed at 3,969, so a square alone does not make a catch, and the test takes the other two.

The catch was confirmed on a scratch copy of the fast grade's RTL with the fault. Run 2 failed on both records:

.. code-block:: text

   [264061] ERROR record EVM code 62, model 63
   [264064] ERROR short SSB 0 at gain 22/64: crc 1 code 62, model quotient 3969; expected a pass with code 63 and quotient 3969
   [307268] ERROR record EVM code 63, model 64
   [307328] ERROR offsets SSB 0 at gain 59/64: crc 1 code 63, model quotient 4096; expected a pass with code 64 and quotient 4096
   BENCH FAIL 4 errors in test evm_square, first: record EVM code 62, model 63

Without the fault all twelve runs pass, and run 2 takes 307,428 cycles. With the fault and the windows' phase at *m*\ :sub:`0` - 8, two more runs failed on that copy. In ``reset_sweep`` (run 8) the second SSB of ``sweep4`` gave code 4 against the model's 5, and in ``lmax8`` (run 5) the DMRS search of a false peak in noise took hypothesis 4 against the model's 7. Both hang on where a case's quotient or metrics happen to fall, so ``evm_square`` stays the test aimed at the fault. The sign-off's mutant check has not been run on these entries.

The test's first version, from before the fine correction, was checked with ``signoff run signoff/ssbv_fast.toml --only lock,design,bench,mutants -j 4``, which caught 28 of 30 and 19 of 20, survivor 2 among them. The fine correction moved its quotients off the square, and the first SSB of ``offsets`` at 34/64 and 45/64 was then chosen with the decode model alone, while the model still took the NCO phase as zero at *m*\ :sub:`0`. With the phase at *m*\ :sub:`0` - 8 these two give quotients of 4,091 and 4,087 (code 63), so the entries were chosen again as above.

The other three survivors change no port, so no test at the ports can catch them:

- 11 is release 1.0's survivor 9 at its place in the fast grade's lane: lane 8's segment step reads ``stage_valid[4]`` from ``stage_valid[2]``, so a segment closes on the word index of the word before. That differs only at the ends of a burst of words. While the search runs a window's 64 words always go out back to back and end on word 30, and the word held before a burst is word 30 of rotation 1. Only after a stop or a core reset can the held word close a segment, and the stale segment, queue entry and metric are rewritten by the next window's own closes. A held word 31 gives a stray ``best_valid`` about 60 cycles before the window's first ``win_done``, which the peak tracker ignores because a stop or core reset cleared its ``waiting``. No run aims a stop at the one cycle between ``final_second`` and ``start_pre``, so that last case rests on this reading of the RTL.
- 26 is release 1.0's survivor 25: lane 6's clock gate stays open through its test enable. At LANES = 9 every lane has a hypothesis, so the gate is open while the search runs, and it could close only while the search is stopped. Every control flop of the lane is cleared by the stopped search, and every data flop without a clear is read only in a cycle that a control flop qualifies and is rewritten first after a restart. Only the power changes.
- 104 loads ``u_pbch.rec_data`` in every cycle instead of at the end of the EVM code. ``rec_valid`` and ``rec_data`` are written at the same edge, so while ``rec_valid`` is high ``rec_data`` holds the same fields as in the design. Its only reader, the report unit's ``record_data``, is used only where ``record_valid`` or ``candidate`` qualifies it, and both are ``rec_valid`` a cycle later. The sign-off's proof of this mutant ran out of time.

All twelve runs pass with each of the three applied.

Known misses and weaknesses
---------------------------

- In the derivative, the correlation counts show 6 hypotheses per window in each step but cannot show that they are distinct. That rests on the hypothesis field of the PSS reports, which the model checks bit for bit, and only for the winning hypotheses.
- In the derivative, the step follows records, not peaks. A sweep that closes between a peak and its record, which can come up to 30,000 cycles later, moves the step on although the cell was found (Release 1.2 derivative in the specification). ``alarm_close`` runs into this and works around it, and no run checks the sweep after such a close on its own.
- In the derivative, no lane is idle while the search runs, and a clock gate left open cannot be seen from the ports.
- The derivative's coverage and mutant checks have not run yet.
- SWEEP_CLOSE in the same cycle as a timer close (Where requests meet) is not hit. The meeting cycle cannot be aimed from the ports.
- ``realign`` measures the alignment to each kind of peak once, on one stream, with the peaks far from the REALIGN before them. A peak decided within a few cycles of a REALIGN, and a peak taken by the decode chain in the cycle in which it aligns, are not aimed at. A copied PSS symbol is decoded like an SSB, so the copies' records are false decodes, which the decode model checks like the others.
- The rule that a 512x64 macro is never read in two consecutive cycles is checked by the assertion in its wrapper, not by the bench, which does not reach inside the block. The PBCH unit's capture two cycles after the read is checked only by ``tb/run_probes.sh`` (Checks inside the block), which the sign-off does not run, and the FFT unit's capture by nothing but the decoded results. The fault of a read register loaded in every cycle changes no port: it takes the word one cycle early, which the macro's two-cycle path does not cover on silicon, and the same word again a cycle later.
- The response to a write to a read-only register is not specified, so only the absence of an effect is checked. Byte addresses that are not word addresses, and SPAN or SWEEP_PERIOD writes above their field width, are not tested, because the interface description leaves their outcome open.
- A record for a beam outside BEAM_MASK, and a peak whose SSB has left the capture ring, are not produced by any case.
- The decode model was written from the same documents as the block. A step that the documents describe wrongly would be wrong in both and pass.
- The EVM cases hold each SSB to the documented accuracy within margins drawn from 144 SSBs of the decode model, not from a larger statistic, and they sample each PSS phase with one SSB a level. Levels other than none, 1% and 3%, and timing errors beyond what the search gives at the four phases, are not run.
- No case reaches the channel estimate's chain below bit 6 with a zero: ``faint_estimate`` ends at *p* = 5, so a fault on the second input of the multiplexers of bits 1 to 5 passes. An SSB 6 dB below its third (about -72 dBFS, *p* = 4, data REs of about 10 in the work buffer) was tried with two noise draws at 12 dB SNR and one at 18 dB. Twice the DMRS search chose the wrong hypothesis, as its cut by 128 predicts (PBCH decoding, DMRS search), and the one that decoded gave EVM code 255, inside the truth's band only because *E*\ :sub:`0` was 25%. The model and the RTL agreed on all three.
- A fault on the chain's second inputs at bits 8 to 15 (The channel estimate's highest bit) is caught by two decodes, those of the first two ``faint_estimate`` SSBs. Where bit 1 of *p* is clear the fault lowers σ by 2, which for σ >= 0 changes no EVM code, so the third SSB and the SSBs of ``faint`` cannot show it.
- The decoded payload is seen only through the CRC flag, the EVM code and, at L_max 8, n_hf. A decoder fault that changes only later bits of a word whose CRC fails anyway is not seen.
- Mutants 12, 19 and 22 are caught by three of the seven ``weak_pbch`` decodes each, and those SSBs were picked against these three faults, so another fault in the same decoder logic can still pass them.
- The interface description does not say which L_max a decode uses when a register reset falls inside it. ``resets`` writes LMAX4 again right after the reset. Without that write the block used the reset value (L_max 8) and took n_hf from the payload.
- A decode waits for the ring to hold the SSB's last symbol, so a peak near the end of a stream that stops holds the decode chain, and STATUS.DECODING, until more samples come or the core is reset (seen in ``stress``).
- The X checks mean something only in a four-state simulator. Verilator has two states.
- Four runs start from a random state, each from one seed. Other seeds were not run with this bench. The random reset also fills the bench's own variables that have no initial value, which the bench sets before use.
- Each window of the silent sweeps of ``missing`` is below the energy floor and, as long as its window samples stay within one LSB, has a metric of 0 (32 such samples give a segment sum of at most 448, which rounds to 0). The strict comparison alone then also keeps it from detecting, so a fault that removed only the floor or only the strict comparison would pass. A window with *P* > 0 under the floor is not produced by any run. In a scratch run of the search model alone, the first SSB of ``sweep4`` scaled to 1/440 to 1/515 of its level gave window energies of 3,210 to 4,423 and no window where the limit alone would have detected, so a real PSS does not give one. It would take a signal matched more closely to one segment of a reference.
- The record's CRC flag at zero reference power (PBCH decoding, Polar decoder) is not exercised. Since silence no longer detects, no run gives a decode with R = 0, so neither the block's rule nor the decode model's is tested.
- The search runs leave the bank slots that no step reads unwritten (2 to 7 at LANES = 9), so those words hold the simulator's start state (zero, or random in the four runs from a random state). A fault that makes a lane read those slots would see that content rather than the zeros of the bank image.
- ``lmax8`` keeps its full bank load, the full length of its first sweep and 50,000 noise samples, which were chosen to catch mutant 22 before ``weak_pbch`` caught it three times. It is the longest run by far and could now be shortened; that was not done.
- On a busy machine the twelve runs took 27 to 42 s (Results), above the 30 s aimed at. One of the four busy measurements, 41.7 s, was also above the 40 s that the sign-off allows all runs together.
- A LANES = 9 build with Verilator's default ``--x-assign`` and the kit's SRAM models decoded the SSB of ``short`` with a refinement of 840 and a failed CRC. The sign-off's build, and the same build with ``--x-assign unique --x-initial unique``, decoded it correctly. Random start states did not change the result. The cause was not found. The RTL has no X assignments, so an evaluation-order dependence is suspected, and ``tb/run_lanes3.sh`` uses the sign-off's options.
- LANES values other than 3 and 9 are not run, and the LANES = 3 run is outside the sign-off.
- The alarm count's saturation at 255 is not run. It needs 256 alarm records in one sweep, and at one record for each pass of the loop of ``alarm_close`` (43,089 cycles) that is about 11 million cycles, some 100 s of simulation. The bitmap and the worst EVM need no saturation.
- EVM_ALARM at a timer close is produced once, at the end of ``alarm_beams``. An EVM_ALARM lost to a register reset, or arriving in the cycle in which software clears it, is not produced.
- The worst EVM is compared on two passing records of different codes in one sweep for beams 1, 5 and 6 only. The per-beam logic of beams 0, 2, 3, 4 and 7 sees at most one passing record, or equal codes, in a sweep, so a fault in its comparison would pass.
- The rule that a record counted at the edge at which the BVALID of an EVM_LIMIT write rises is still judged against the old value is not aimed at. In ``alarm_beams`` the two writes take effect 37 and 65 cycles after the record before them and about 45,000 cycles before the next.
- ``alarm_close`` aims its trials with the record of the previous pass. In the run under Results each record came exactly one loop (43,089 cycles) after the one before, and the four trials placed records 8, 7, 10 and 9 cycles after the accepted SWEEP_CLOSE. Only the one at 7 counted in the closing sweep, so the close takes effect 8 cycles after acceptance. A trial still judges by the distance that it measured if a record moves.
- The three alarm tests run only after another test. After the merge each printed the same log lines as in its own run, with the cycle numbers moved by its start, so the reset of the bench state and the reseeding at the start of a test made it independent of the test before. That was seen for these three pairs only. A test can appear only once in a run, because each test has a process of its own.
- A test that stops the simulation (a watchdog, a missing case file or a sweep that never closes) ends its run, and a later test of the same run is then not run. The sign-off shows one verdict for each run, and only the ``BENCH FAIL`` line names the tests that failed.
- The twelve runs took 42.5 and 54.8 s of simulation together (``rtl_simulation_s``) in the two bench checks under Results, on a machine shared with other jobs, and the fifteen separate runs took 45.3 s just before the merge, 39.4 s with the mutant check beside them and 37.0 s with an earlier form of ``alarm_beams`` and ``alarm_clear``. The merged runs simulate the same cycles, and in the paired runs under Results they took no more time than the separate ones, so the spread comes from the machine's load. All of these figures are above the 30 s of ``seconds`` in the design description, and three of them are above the 40 s that the sign-off allows all runs together. The three alarm tests take about 8 s of it and ``lmax8`` over a quarter. With the follow-on tests release 1.1's twelve runs take 5.5 million cycles, and 78 s of CPU time four at a time on a shared machine (Results, Decode fixes), about twice the 40 s. The six EVM cases are a million cycles of it, because 24 SSBs take 37,000 cycles each at the DFE rate whatever the decode chain does.
- In the fast grade's bench, ``min_spacing`` has one PSS report. A lane fault at 16 cycles that keeps every window counted but changes metrics is seen only where a window reports, and in the record. The lane fault of the self-test was caught by SNAP_WINDOWS alone.
- ``+sample_cycles=16`` cannot run ``lmax8``, whose case is too short for a sweep with 469 windows of decode budget, and ``alarm_close`` ignores the plusarg. No run other than ``workload`` uses it.
- At ``+period_ns=6.510`` the bench's clock runs at 6.511 ns, because the 1 ps time step rounds its quarter period.
- The replay of the trigger queue cannot decide the queue's order for a peak within 100 cycles of a record. In ``lmax8`` the decode chain runs back to back, and a change of the decode's length moves every record against the peaks, so a change can fail ``lmax8`` with ``queue order undecided`` although the decode budget allows it. Two first attempts at the fast grade's pipeline failed that way (run record R11, Pipeline changes). The replay now prints the nearest distance (``trigger queue replay: the nearest record is N cycles from a peak``). With the fine correction a queued decode takes about 4,700 cycles more, and ``lmax8`` and ``stress`` still decided every peak (Results).
- ``evm_square`` catches survivor 2 with two decodes, of the first SSBs of ``short`` and ``offsets``, that were picked against that fault, so another fault in a low product bit of the same multiplier can still pass it.
- In the fast grade, survivors 11, 26 and 104 change no port (Mutants on the fast grade). For 11, no run aims a stop at the one cycle in which a stray ``best_valid`` could come.
- The fast grade's pipeline changes were checked with this bench on each group's copy of the RTL and on the merged RTL (``signoff run --only design,bench`` on a scratch configuration, all twelve runs, R11). Coverage and mutants on the fast grade's RTL come from its sign-off record run (R11).
