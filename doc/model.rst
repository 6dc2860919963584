Reference model and test stimulus
=================================

The testbench checks the block against three references. The PSS search path, from the observation port to the PSS reports and the peaks handed to the decode chain, is checked bit for bit against a SystemVerilog model (``model/ssbv_model_pkg.sv``). The decode chain is checked against a second model in the same package, which follows the arithmetic of FFT unit and PBCH decoding and predicts every field of the SSB record. It is also checked against the truth that the stimulus generator (``tests/gen/ssb_gen.py``) writes with every case: cell ID, beam, half frame and CRC exactly, frequency and EVM within the tolerances derived below. The models and the generator were written from the documents alone, without the RTL.

API
---

The testbench uses the model through package ``ssbv_model_pkg`` and its class ``ssbv_search_model``. The members below marked *added* go beyond the interface that was planned for the testbench. Nothing planned was changed.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Member
     - Use
   * - ``new(int lanes)``
     - Model for LANES lanes, search off, THRESHOLD and SPAN at their reset values
   * - ``load_bank(int lane, int word, logic [31:0] data)``
     - Bank write, as through BANK_ADDR and BANK_DATA
   * - ``set_search(bit enable, longint cycle)``
     - SEARCH_EN from this core cycle on. Pass the cycle in which the CTRL write is accepted
   * - ``set_threshold(int thr)``, ``set_span(int span)``
     - THRESHOLD and SPAN, clamped as the registers clamp them
   * - ``set_step(int step)`` (added; replaced by ``close_sweep`` in the derivative)
     - Search step for LANES other than 9, from the next window on
   * - ``close_sweep(bit had_records, longint first, longint last)`` (derivative)
     - A sweep closes between these two cycles. The model records the snapshot's step and advances the step only if the sweep had no record
   * - ``core_reset(longint cycle)``
     - The core entered reset in this cycle. Numbering restarts at the next pushed sample
   * - ``push_obs(longint cycle, logic [31:0] data)``
     - Every sample that the core accepts (``obs_tvalid`` high while the core is out of reset). The model applies the spacing rule itself
   * - ``pss_q``, ``trig_q``
     - Expected PSS reports and span peaks, in order
   * - ``pss_unknown_q``, ``trig_unknown_q`` (added)
     - Reports and peaks that the block may or may not deliver, because a disable or a core reset came within 80 cycles of their window
   * - ``unknown_window_q`` (added)
     - Windows next to an enable, a disable or a core reset that the block may or may not search
   * - ``windows_searched``, ``correlations``, ``overruns``
     - Counts since construction. Core resets do not clear them
   * - ``unknown_windows``, ``unknown_detections`` (added)
     - Number of windows in ``unknown_window_q``, and how many of them would have detected
   * - ``span_rule_divergences`` (added)
     - Windows where the two readings of the span rule differ (see The search model)
   * - ``first_compared_window()`` (added)
     - First compared window after the latest enable or core reset, -1 until it completes
   * - ``hb1_history_i``, ``hb1_history_q`` (added)
     - Every HB1 output since the latest core reset, indexed by *m*. The decode model reads the SSB's ring samples from here

``pss_report_t.complete_cycle`` is the cycle of the observation sample that completes the window (input 4\ *n* + 3), from which the 80-cycle report budget is measured. ``trigger_t.complete_cycle`` is the completing cycle of the window that closed the span. ``trig_q`` lists every span peak, and the two-entry trigger queue and its drops are left to the testbench.

The decode chain has its own class, ``ssbv_decode_model``, described under The decode model.

The testbench should enable, disable and reset only in quiet stretches of a case. ``unknown_detections`` is then 0, the unknown queues stay empty, and SNAP_WINDOWS for a sweep lies between the model's count and that count plus the unknown windows of the sweep.

Stimulus
--------

Every case is one stream of 16-bit I/Q samples at 7.68 Msps, built as a base station would send it and then passed through a simple channel.

SSB
~~~

Each SSB follows the NR physical layer specifications (3GPP TS 38.211, *NR; Physical channels and modulation*, and TS 38.212, *NR; Multiplexing and channel coding*) at 15 kHz subcarrier spacing:

- PSS and SSS of N_ID2 and N_ID1 (38.211, sections 7.4.2.2 and 7.4.2.3), on SSB subcarriers 56 to 182 of symbols 0 and 2.
- PBCH DMRS (38.211, section 7.4.1.4.1) with ī_SSB = i_SSB + 4 n_hf for L_max 4 and ī_SSB = i_SSB for L_max 8, on every fourth subcarrier from N_ID mod 4.
- A 32-bit payload *a*\ :sub:`0` to *a*\ :sub:`31`, drawn at random. For L_max 8, *a*\ :sub:`0` is n_hf and *a*\ :sub:`31` its complement, so that a decoder that takes n_hf from the wrong end of the payload fails. The MIB structure and the payload scrambling of 38.212 section 7.1.2 are not applied, since the block checks only the CRC.
- CRC24C with the register starting at zero (38.212, section 5.1), the input interleaver for K = 56 (section 5.3.1.1), polar encoding with N = 512 and the 56 most reliable positions of the polar sequence (section 5.3.1.2), sub-block interleaving and repetition to E = 864 (sections 5.4.1.1 and 5.4.1.2).
- Scrambling with c_init = N_ID from bit 864 *v* (38.211, section 7.3.3.1), *v* = i_SSB mod 4 for L_max 4 and i_SSB mod 8 for L_max 8, QPSK, and the mapping of 38.211 section 7.4.3.1 onto 240 subcarriers by 4 symbols.

Every occupied subcarrier has unit power. The standard's tables (polar sequence, input interleaver pattern, sub-block pattern) are typed into ``tests/gen/nr.py`` with their table numbers.

OFDM and timing
~~~~~~~~~~~~~~~

SSB subcarrier *k* is sent at (*k* - 120) x 15 kHz, on bin (*k* - 120) mod 512 of a unitary 512-point IFFT. The cyclic prefix is 36 samples, and 40 for symbols 0 and 7 of each half subframe. SSBs sit at the case A positions: beam *i* starts in symbol 2, 8, 16, 22, 30, 36, 44 or 50 of its half frame, so SSB symbols never have the long prefix. A case is cut out of that timeline with a noise-only lead of 700 to 806 samples before the first SSB. The EVM cases leave the timeline and place their four SSBs back to back, 2,193 samples apart, after a lead of 102 samples (Cases).

Channel
~~~~~~~

- Frequency offset: each SSB, with its neighbours, is multiplied by e\ :sup:`+j2πft` with *t* the sample index over 7.68 MHz.
- Neighbours: random QPSK on baseband subcarriers -150 to -121 and 120 to 150 (1.8 to 2.25 MHz on both sides) in the four SSB symbols, at the SSB's power per subcarrier. They stand for PDSCH of a 5 MHz carrier and exercise HB1's stopband. A case may leave them out (``neighbours``), so that its SSBs stand alone on the carrier.
- Noise: white complex Gaussian noise over the whole stream. The SNR is the SSB power per subcarrier over the noise power per subcarrier of the 512-point FFT. A case may have no noise at all, so that only the rounding of the samples remains.
- Level: one gain per case puts the rms of the SSB symbols (signal, neighbours and noise) at -18 dBFS, 4,125 in magnitude against a full scale of 32,768. The noise-only stretches are then near -40 dBFS at 25 dB SNR and -35 dBFS at 20 dB, and the largest sample of all cases is 13,526. Samples are rounded half up, and the generator stops if any sample would clip. A case may set another level, and an SSB may be sent weaker than the others of its case (``faint``), which lowers its own SNR by as much.

Expected EVM
~~~~~~~~~~~~

For each SSB the generator computes the EVM that an ideal receiver would measure. It removes the true frequency offset from the rounded samples, takes the 512-point FFT at the true windows of symbols 1 to 3, and compares the 432 PBCH data subcarriers with the symbols sent. This includes the noise and the rounding, and nothing of channel estimation, residual offset or the block's own arithmetic.

Reference banks and bin frequencies
-----------------------------------

Hypothesis *h* = 6 N_ID2 + *b* is the PSS of N_ID2 as a 128-sample symbol at 1.92 Msps, subcarrier *k* (56 to 182) at (*k* - 120) x 15 kHz without a prefix, rotated by the bin frequency *f*\ :sub:`b` = (*b* - 2.5) x 5 kHz and conjugated:

  r\ :sub:`h`\ (*t*) = conj( sum over *k* of d\ :sub:`PSS`\ (*k* - 56) e\ :sup:`j2π(k-120)t/128` e\ :sup:`j2πf_b t/1.92 MHz` ), *t* = 0 to 127

One scale serves all 18 references, so that their metrics compare fairly. The largest I or Q magnitude over all of them is scaled to 7.45, and I and Q are rounded half up to 4-bit two's complement, so the taps span -7 to 7. The words follow the bank format of the specification (word 32 *s* + *w* holds taps 4 *w* to 4 *w* + 3 of slot *s*, tap *t* in bits 8 *t* + 7 to 8 *t*, I in the low nibble).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``bank_lanes9.hex``
     - LANES = 9. Lane *L* slot *r* holds *h* = 2 *L* + *r*, and slots 2 to 7 are zero
   * - ``bank_lanes3.hex``
     - LANES = 3. Lane *L* slot 2 *t* + *r* holds *h* = 2 (3 *t* + *L*) + *r* for step *t* = 0 to 2, and slots 6 and 7 are zero
   * - ``bin_freq.hex``
     - BIN_FREQ0 to BIN_FREQ5 as written to the registers, round(*f*\ :sub:`b` / 3.84 MHz x 2\ :sup:`20`) in bits 15:0

The bin frequencies are -3,413, -2,048, -683, 683, 2,048 and 3,413 (0xF2AB, 0xF800, 0xFD55, 0x02AB, 0x0800, 0x0D55).

Cases
-----

All cases use seed 5101 and are written by ``python3 tests/gen/ssb_gen.py``. The PSS phase is (*s* + 550) mod 4 for the PSS window start *s*: at 0 a window lines up with the PSS exactly, at 2 the PSS falls halfway between two window samples.

.. list-table::
   :header-rows: 1
   :widths: 11 7 7 16 11 6 6 9 27

   * - Case
     - L_max
     - N_ID
     - Beams
     - Offset (kHz)
     - SNR (dB)
     - PSS phase
     - Samples
     - Use
   * - ``sweep4``
     - 4
     - 301
     - 0 to 3 in symbols 2, 8, 16, 22
     - +4.5
     - 25
     - 0
     - 15,866
     - Sweep of four beams, 2.0 kHz from the nearest bin centre
   * - ``offsets``
     - 4
     - 512
     - 0, 2 in symbols 2, 16
     - -7.5, +10.0
     - 25
     - 1
     - 12,575
     - One SSB at a bin centre, one half a bin spacing off
   * - ``two_ssb``
     - 4
     - 1007
     - 0, 1 in symbols 2, 8
     - -11.0
     - 20
     - 2
     - 8,188
     - Two SSBs six symbols apart
   * - ``halfframe``
     - 4
     - 0
     - 0, 1 in symbols 2, 8 of half frame 1
     - +1.0
     - 25
     - 3
     - 8,189
     - Second half frame, DMRS hypotheses 4 and 5
   * - ``lmax8``
     - 8
     - 744
     - 5, 6 in symbols 36, 44 of half frame 1
     - -3.7
     - 20
     - 0
     - 9,386
     - L_max 8, n_hf = 1 in the payload
   * - ``missing``
     - 4
     - 89
     - 0 to 2 in symbols 2, 8, 16
     - +12.0
     - 25
     - 1
     - 18,479
     - Beam 3 absent, then 0.6 ms of noise for a sweep without SSBs
   * - ``short``
     - 4
     - 155
     - 0 in symbol 2
     - +6.3
     - 25
     - 2
     - 3,840
     - One SSB in 0.5 ms, for reset and register runs
   * - ``faint``
     - 4
     - 418
     - 0, 1 in symbols 2, 8
     - -5.2
     - 30, 24
     - 2
     - 8,192
     - SSBs at -42 and -48 dBFS, so that the FFT and the channel estimate work on small values
   * - ``weak_pbch``
     - 8
     - 633
     - 2, 3, 4, 6, 7, 6, 6, each cut from a stream of its own
     - -4.1, +2.3
     - 20
     - 0
     - 18,194
     - PBCH data 27 to 32 dB below the DMRS, the CRC passing on part of the SSBs
   * - ``evm_lone_0``, ``evm_loaded_0``
     - 4
     - 713
     - 0 to 3, back to back
     - -4.1, +2.3, +6.8, -1.2
     - none
     - 0 to 3
     - 9,073
     - EVM floor at every PSS phase, alone and on a loaded carrier
   * - ``evm_lone_1``, ``evm_loaded_1``
     - 4
     - 713
     - 0 to 3, back to back
     - -4.1, +2.3, +6.8, -1.2
     - 40
     - 0 to 3
     - 9,073
     - EVM at 1% of injected noise
   * - ``evm_lone_3``, ``evm_loaded_3``
     - 4
     - 713
     - 0 to 3, back to back
     - -4.1, +2.3, +6.8, -1.2
     - 30.46
     - 0 to 3
     - 9,073
     - EVM at 3% of injected noise
   * - ``faint_estimate``
     - 4
     - 418
     - 0 to 2, back to back
     - -5.2
     - 30, 24, 18
     - 2, 3, 0
     - 9,286
     - SSBs at -54, -60 and -66 dBFS, so that the channel estimate's highest bit lies at 7, 6 and 5

Each case ends at least 2,000 samples after its last SSB, which is more than the 30,000 cycles of decode time at the nominal sample spacing (``short`` ends 948 samples after it, and the EVM cases 200, so a run must keep the clock going after its last sample). ``sweep4`` lasts 2.07 ms, because the four beams at the case A positions span 1.7 ms by themselves. The directory ``tests/cases`` holds 1,535,208 bytes.

The EVM cases test the EVM code at the four input sample phases that a PSS can take against the window samples. A spacing of 2,193 samples moves the PSS phase on by one from each SSB to the next, and the lead of 102 samples puts the first SSB at phase 0, where the peak window's *m*\ :sub:`0` is the first HB1 sample of the PSS's useful part (at phase 2 the peak falls one HB1 sample to either side, at phases 1 and 3 half a sample). The ``_lone`` cases have no neighbours, so each SSB stands alone on its carrier, and the ``_loaded`` cases fill subcarriers out to ±150 with QPSK at the SSB's power as the other cases do. Each pair is sent without noise or with white noise of 1% or 3% EVM (40 and 30.46 dB SNR). The four SSBs of a case carry beams 0 to 3 with their own offsets.

In ``faint`` the case level is -44 dBFS and the second SSB is sent 6 dB below the first, so the SSBs land near -42 and -48 dBFS. At -48 dBFS the DMRS columns of the channel estimate stay below 1,024, so the estimate's scaling (PBCH decoding, Channel estimate) takes a shift that no SSB at -18 dBFS needs. The FFT's roundings weigh far more against such small values, so a fault of one LSB in the FFT unit moves the EVM code.

``weak_pbch`` is cut from four streams of 32 SSBs each at L_max 8, generated with seeds of their own, whose PBCH data lie 27 to 32 dB below the DMRS. Seven of their SSBs are joined back to back, each with the 252 samples before it (702 before the first) and 48 after its symbol 3, so that every SSB keeps its own stream's noise and neighbours and the PSS stays at phase 0.

``faint_estimate`` goes further down. Its three SSBs are 6 dB apart, back to back as in the EVM cases, with a case level of -57.7 dBFS, so that they land near -54, -60 and -66 dBFS. On the RTL the largest component of the DMRS columns was 181, 95 and 52, so the highest set bit *p* of the estimate (PBCH decoding, Channel estimate) is 7, 6 and 5 and σ is 1, 2 and 3, where ``faint`` reaches only 9 and 8. Every bit of the chain that finds *p* above bit 5 then sees a zero, which no other case gives from bit 8 up. The noise is that of ``faint`` (30 dB SNR for the first SSB), so the weaker SSBs sit at 24 and 18 dB and the EVM codes (47, 93 and 187) stay inside the truth's band, about 1.4 times *E*\ :sub:`0`. The case was placed after the EVM cases in the generator's list, so that every earlier case keeps its seed and its files. An SSB at *p* = 4 was tried and left out (Testbench, Known misses and weaknesses).

File formats
------------

``samples.hex`` has one ``obs_tdata`` word per line in eight hex digits, Q in bits 31:16 and I in bits 15:0, and nothing else. Line *k* is sample *k* of the case. With no overrun and a reset before the first sample, it is also input index *k*.

``truth.txt`` has a comment line naming the fields and then one line per SSB, in time order.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning
   * - ``pss_window_start``
     - Sample index of the first sample of the PSS symbol's FFT window (after its prefix), at 7.68 Msps
   * - ``nid``
     - N_ID
   * - ``i_ssb``
     - Beam index
   * - ``n_hf``
     - Half-frame bit
   * - ``lmax``
     - 4 or 8
   * - ``payload_hex``
     - The payload, *a*\ :sub:`i` in bit *i*, eight hex digits without a prefix
   * - ``freq_offset_hz``
     - Frequency offset in Hz
   * - ``snr_db``
     - SNR per subcarrier in dB. For a case without noise, the SNR that the rounding of the samples leaves (1/6 LSB\ :sup:`2` of error power per sample)
   * - ``expected_evm_pct``
     - EVM of the ideal receiver, in percent

``pbch_tables.hex`` holds 144 words for the decode model: the 56 positions of the information set of the N = 512, K = 56 polar code in ascending order, the input interleaver pattern for K = 56 (Π(*k*), *k* = 0 to 55) and the 32 entries of the sub-block interleaver pattern. The generator derives them from the tables in ``tests/gen/nr.py``.

The bank images, ``bin_freq.hex`` and ``pbch_tables.hex`` begin with a ``//`` comment line that ``$readmemh`` skips. Data line 256 *L* + *a* of a bank image, counted from 0 after the comment line, is word *a* of lane *L*.

The search model
----------------

The model computes what the specification and the interface description define for the search path, in integers:

- The spacing rule, sample numbering and decimation phases. Input *k* gives HB1 output *m* at *k* = 2 *m* + 1 and window sample *n* at HB1 output 2 *n* + 1, so window *n* completes at input 4 *n* + 3. Windows are searched from *n* = 127.
- HB1 with its 71 Q17 taps, rounding and saturation, and HB2 with its 11 taps.
- The window energy over samples *n* - 127 to *n*.
- For each lane and rotation of the current step, the four segment sums, their rounding (*S* + 512) >> 10 and the metric *P*.
- The lane best (first rotation on a tie) and the maximum over lanes (lowest lane on a tie).
- The detection rule, *E* >= 4,096 and *P* x 2\ :sup:`12` > *thr* x (*E* >> 8), the span and report rules and the report word. Digital silence and noise of a few LSB therefore never detect.
- The peak's window, hypothesis, rounded segment sums, *m*\ :sub:`0` = 2 *n* - 258 and bin *h* mod 6.

The residual field is the one part in floating point: the phase of *z* = sum of s(*j* + 1) conj(s(*j*)) from ``$atan2``, times 2\ :sup:`20` per turn, divided by 64 and rounded, then shifted right by 4. Since the block computes the angle its own way, the testbench compares this field within a tolerance.

Where the specification leaves a choice, the model takes the reading below. Each is a question for the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reading in the model
   * - New peak in an open span
     - A window reports when it detects and its *P* is larger than the *P* of every earlier window of the span, detecting or not. Comparing with the current peak alone gives a different result only when a window that did not detect had a larger *P* than the peak. ``span_rule_divergences`` counts such windows, and it stayed 0 on every case at thresholds from 20 to 256 and SPAN 8 and 64
   * - Window that closes a span
     - It belongs to the closing span. A new span opens at the next detecting window
   * - Overrun spacing
     - Counted from the previous accepted sample, overrun or not. A sample 15 cycles after a regular one is an overrun, and so is the next regular sample if it follows the overrun within 16 cycles
   * - First sample after a core reset
     - Never an overrun (the spacing counter comes out of reset saturated)
   * - HB2 inputs before HB1 output 0
     - Zero, as for HB1
   * - Residual at +π
     - The 10-bit field wraps, so +π and -π give -512
   * - n_hf for L_max 8
     - "Bit 0 of the decoded payload" is *a*\ :sub:`0`, the first bit into the CRC

Windows near an enable, disable or core reset are classified as follows. Window *n* is compared when the search is on at its completing sample and the previous window completed at least 16 cycles after the enable. Windows completing while the search is off are not searched, except those within 16 cycles after a disable. Windows in between, and windows that completed up to 80 cycles before an enable, are unknown. A disable or core reset moves the reports and peaks of windows that completed in the 80 cycles before it to the unknown queues, and drops the open span.

With LANES = 9 the model takes about 71 ms of run time per 10,000 samples with the search on and 3 ms with it off (Verilator 5.046, default ``--binary --timing`` build, 369,580 samples of ``missing`` pushed 20 times in 2.62 s).

The decode model
----------------

``ssbv_decode_model`` computes the SSB record from the HB1 outputs, in integers, as FFT unit and PBCH decoding give the arithmetic. It reads the ring samples from the search model's ``hb1_history_i`` and ``hb1_history_q``, so both models see the same HB1 output that the block writes to its capture ring.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Member
     - Use
   * - ``new()``
     - Model with the quarter-wave table Q(*k*) = round(16,384 sin(2π *k* / 256)), *k* = 0 to 64
   * - ``set_tables(logic [31:0] words[$])``
     - The 144 words of ``pbch_tables.hex``
   * - ``coarse_refinement(search, m0, start_increment)``
     - Coarse refinement *r*\ :sub:`c` for the NCO start *i*\ :sub:`0` = BIN_FREQ[*b*] + 16 x residual, from the cyclic prefix of symbol 1. ``coarse_i`` and ``coarse_q`` then hold the sum c, and ``coarse_edge`` the distance of *d* from the nearest rounding boundary of *r*\ :sub:`c`, in 2\ :sup:`-20` turn
   * - ``synchronize(search, m0, hyp, start_increment, coarse, sync)``
     - Symbols 0 and 2 with the first increment *i*\ :sub:`0` + ``coarse``, the SSS search on symbol 2, the fine-correction sum q, *r*\ :sub:`f` and the saturated refinement, in ``sync`` (``sync_t``)
   * - ``decode(search, m0, hyp, sync, increment, lmax4, result)``
     - One SSB with the cell and SSS decision of ``sync`` and symbols 1 to 3 transformed at the given increment: N_ID, SSS found, DMRS hypothesis, i_SSB, n_hf, CRC and EVM code in ``result``, which also counts LLRs at ±63 and rate-recovered LLRs of 0

The model follows the documents step by step:

- The FFT window of symbol *l*, HB1 samples *m*\ :sub:`0` + 274 *l* - 8 to *m*\ :sub:`0` + 274 *l* + 247 turned cyclically, so that FFT input *t* is the sample at offset *o*\ :sub:`l`\ (*t*) from *m*\ :sub:`0`, and the NCO phase increment x (*o*\ :sub:`l`\ (*t*) + 8), zero at *m*\ :sub:`0` - 8, the start of symbol 0's window (FFT unit, NCO and multiplier).
- NCO phasor from the table with its first-order correction, and derotation y = floor((x P + 8,192) / 2\ :sup:`14`) of every window sample.
- The four radix-4 passes of each 256-point FFT, with the twiddles from the same table, every butterfly output halved, rounded half up and saturated to 16 bits.
- Symbols 0 and 2 with the first increment *i*\ :sub:`0` + *r*\ :sub:`c`, the SSS metrics of all 336 N_ID1 with the peak's N_ID2 on that symbol 2, the lowest N_ID1 on a tie, and the found rule 84 x best >= sum.
- The fine correction: q = sum of σ(*n*) Y\ :sub:`2`\ (*n*) conj'(Y\ :sub:`0`\ (*n*)) over the 127 subcarriers in integers, *r*\ :sub:`f` = floor((1,913 *P*\ :sub:`q` + 2\ :sup:`19`) / 2\ :sup:`20`) and the refinement *r*\ :sub:`c` + *r*\ :sub:`f` saturated to 11 bits. Symbols 1, 2 and 3 are then transformed again at the record's increment.
- The eight DMRS hypotheses with the group sums cut by 128, the channel estimate C(*j*) from symbols 1 and 3, its scaling by 2\ :sup:`σ` and the straight lines between columns, extrapolated at both edges.
- LLRs with the saturation to ±63, descrambling, rate recovery, and plain successive cancellation with min-sum f and g saturated to ±511.
- CRC24C of the payload against the decoded parity, n_hf from the DMRS hypothesis or from *a*\ :sub:`0`, re-encoding, and the EVM code from E and R. The CRC flag is cleared when R is 0, because an input without signal decodes to the all-zero word, which passes CRC24C.

The phases of the cyclic-prefix sum c and of the fine-correction sum q are the values in floating point (``$atan2``, and 0 for a zero sum). The FFT unit's CORDIC is within 2.2 units of 2\ :sup:`-20` turn of the exact phase (FFT unit, CORDIC precision). That moves *r*\ :sub:`c` by one where the exact *d* lies within 2.2 units of a rounding boundary, and *r*\ :sub:`f` by one only within 0.004 of its step, so the testbench takes the record's refinement within two LSB of the model's, as FFT unit allows for a testbench that forms q from its own first increment. An *r*\ :sub:`c` one off also changes symbols 0 and 2 and so, in noise, possibly the SSS decision. Where the model's *d* lies within 3 units of a rounding boundary, the testbench therefore also runs ``synchronize()`` with *r*\ :sub:`c` one up and one down and takes the N_ID and SSS decision of the value that agrees with the record. Everything after the increment is exact, because the model derotates symbols 1 to 3 with the increment that the record reports, BIN_FREQ[*b*] + 16 x residual + refinement, and FFT unit states that this is the increment the block applied. The model fails the run if a derotated sample needs more than 17 bits, which the documents do not cover. It never happened.

Each record is then checked as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Record field
     - Against the decode model
   * - Refinement
     - ``coarse_refinement()`` and ``synchronize()`` with the record's own bin and residual, ±2 LSB
   * - N_ID, SSS found
     - ``synchronize()``, exact, with the neighbouring coarse refinement where the model's *d* lies within 3 units of a rounding boundary
   * - i_SSB, n_hf, CRC passed, EVM code
     - ``decode()``, exact

Before the fine correction the model matched every record of the twelve sign-off runs: 88 records, 62 of them from false peaks of ``stress`` and ``lmax8`` whose SSS search found a cell in noise and whose CRC failed. With the follow-on tests, release 1.1's twelve runs check 128 records against it, 46 of them in ``lmax8`` and 12 in ``stress``. No rotated sample needed more than 17 bits.

The alarm model
---------------

From ID revision 0x02 the block raises an alarm for every record whose CRC passed and whose EVM code is above EVM_LIMIT, and keeps the worst passing code of each beam for the sweep. ``ssbv_alarm_model`` follows these counts for the live sweep and for the snapshot. The package also gives ``ID_REVISION`` (0x02) and ``EVM_LIMIT_RESET`` (255), which the testbench expects in ID and EVM_LIMIT after reset.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Member
     - Use
   * - ``new()``
     - Model after a core reset, with EVM_LIMIT at 255
   * - ``set_limit(longint edge, int value)``
     - EVM_LIMIT from this ``clk_core`` edge on, for a write (the edge at which its ``cfg_bvalid`` rose) or a register reset (255, at the edge at which the reset acts)
   * - ``record(longint edge, int beam, bit crc, int evm)``
     - A record counted in the live sweep at this edge. Returns whether it raised an alarm
   * - ``close()``
     - Sweep close: the snapshot takes the live counts, which are then cleared. Returns EVM_ALARM, set when the snapshot holds an alarm
   * - ``clear()``
     - STATS_CLEAR: the live counts are cleared and the snapshot is kept
   * - ``core_reset()``
     - Live counts and snapshot cleared. EVM_LIMIT is left as it is, because it sits in the register domain
   * - ``snap_alarms_word()``, ``snap_alarms``, ``snap_beams``, ``snap_worst[8]``
     - Expected SNAP_ALARMS (count in bits 7:0, beam bitmap in bits 15:8) and bits 31:24 of each SNAP_BEAM\ *b*

A record is judged against the EVM_LIMIT that held before its edge, so a record counted at the very edge at which a write takes effect still sees the old value. The alarm count saturates at 255. The worst code of a beam is 0 until a record of that beam passes its CRC, and a failed CRC neither alarms nor changes it.

The testbench feeds the model the records that it assigns to the closing sweep at each snapshot check, and the records before a STATS_CLEAR at the clear. It creates a new model at every bring-up.

Checks against the truth
------------------------

The testbench pairs each SSB record with the search model's span peak that started the decode and checks it against that peak and the truth, on top of the decode model's checks.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Record field
     - Expected
     - Tolerance
   * - N_ID, i_SSB, n_hf, CRC passed, SSS found
     - Truth, CRC passed and SSS found for every SSB of the cases
     - Exact
   * - Timing
     - *m*\ :sub:`0` of the model's peak, modulo 65,536
     - Exact
   * - Bin
     - Bin of the model's peak
     - Exact
   * - Residual
     - ``residual_field`` of the model's peak
     - ±2 LSB
   * - Refinement
     - BIN_FREQ[*b*] + 16 x residual + refinement against the true offset / 3.662 Hz, with the record's own bin and residual
     - ±200 units (732 Hz)
   * - EVM code
     - *E*\ :sub:`0` = ``expected_evm_pct``, code / 10.24 in percent
     - 0.9 *E*\ :sub:`0` to 1.5 *E*\ :sub:`0` + 2.0

The residual tolerance allows an angle error of up to 2\ :sup:`-10` turn (0.35 degrees) in the block's arctangent, which moves the rounded increment by up to 16 LSB, plus one LSB where the increment sits next to a multiple of 16 and the shift by 4 goes either way.

The total offset is checked against the true offset as well, which also covers the residual. The tolerance of 200 units (732 Hz) dates from the time when the cyclic prefix of symbol 1 alone gave the refinement. That prefix is 18 samples long at 3.84 Msps and shorter than HB1's impulse response, and a floating-point simulation of that method on 1,250 single SSBs gave an rms error of 94 Hz at 25 dB SNR and 106 Hz at 20 dB, and 519 Hz at worst. The fine correction from the PSS and SSS (FFT unit, Fine correction) now leaves a few units: on the mended RTL every SSB of the cases was within 7 units (26 Hz) of its true offset, the worst at 20 dB SNR in ``weak_pbch`` and ``lmax8``, and ``overrun``'s saturated refinement leaves 7 units by design. The tolerance is kept, because the decode model's check of the refinement, within two LSB, is the tight one. It finds a refinement with the wrong sign, a fine correction left out or applied with the wrong sign, or one that is always zero, all of which this check alone might not.

The EVM band follows from what the ideal receiver leaves out. The block estimates the channel from the DMRS, and an estimate from one or two DMRS per data subcarrier adds between half and all of the noise power again (1.22 to 1.41 times *E*\ :sub:`0`). The offset left after the fine correction is a few hertz, and its intercarrier interference is far below the code's step, so the block's own floor of 2 to 9 codes (PBCH decoding, Re-encoding and EVM) is the rest. Together they stay below 1.5 *E*\ :sub:`0` + 2.0 at any SNR. On the lower side, the noise on the 432 data subcarriers is what it is, and 0.9 *E*\ :sub:`0` allows for how the block's estimate correlates with it and for the code's 0.1% steps. A plain receiver in floating point (DMRS averaged over ±6 subcarriers) measured 1.11 to 1.20 times *E*\ :sub:`0` on every SSB of the cases.

Before the fine correction and the FFT windows that end 8 samples early, the band did not hold at high SNR. In a scratch run of ``halfframe`` on a variant of ``faint`` at 50 dB SNR, an SSB at -18 dBFS gave code 39 (3.8%) against an *E*\ :sub:`0` of 0.3%, and the decode model of that time gave 39 as well. The cause was the coarse refinement's error of tens of units, which turns symbols 1 and 3 apart, and HB1 spreading the next symbol's prefix into the end of each window. The EVM cases now show the floor directly. Without noise the decode model gives codes of 2 to 5 alone and 4 to 7 on a loaded carrier at the four PSS phases, and the test plan holds them to the documented 2 to 9 (Testbench, Follow-on tests). The other cases still stay at 30 dB or below.

Settings for the cases
----------------------

The detection rule compares *P* with the window energy, so a window's margin is best stated as the threshold below which it detects, *P* x 2\ :sup:`12` / (*E* >> 8). From the model on the committed cases:

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Windows
     - *P* x 2\ :sup:`12` / (*E* >> 8)
   * - PSS peak, phase 0 (``sweep4``, ``lmax8``)
     - 649 to 666
   * - PSS peak, phase 1 or 3 (``offsets``, ``halfframe``, ``missing``)
     - 549 to 560
   * - PSS peak, phase 2 (``two_ssb``, ``short``; ``faint`` was not measured)
     - 310 to 322
   * - Any other window (prefix of the PSS alone in the window, SSS and PBCH symbols, noise)
     - 209 at most

THRESHOLD = 0x100 with SPAN = 8 gives exactly one peak per SSB on every case, and one report per SSB except in ``faint``, where one SSB's span has two, at the window nearest (*s* + 550) / 4 (at phase 2, either neighbour), with the right N_ID2. The reset value 0x200 misses the SSBs of ``two_ssb`` and ``short``: a PSS that falls halfway between window samples loses about 3 dB to the misalignment and reaches only about 310, so at the reset value the block would miss an SSB whose timing falls near that phase. For a run that stresses the report path, THRESHOLD = 0x40 with SPAN = 64 gives spans with several reports and many false peaks (26 peaks on ``sweep4``), which also fills the trigger queue.

How the model and the cases were checked
----------------------------------------

These checks were run on scratch drivers outside the repository.

- A second implementation of the search path in numpy, written separately from the model, gave the same reports (window, hypothesis and report word) and the same peaks (window, hypothesis, bin, *m*\ :sub:`0` and residual) on all seven cases at THRESHOLD 100 and SPAN 8, 111 lines in all.
- Scenario runs of the model on ``sweep4``: an overrun sample leaves the results unchanged and counts once, a regular sample within 16 cycles of an overrun is an overrun too, an enable in a quiet stretch gives the same later results with two unknown windows, a disable drops the open span, a core reset restarts the numbering and gives the results of a fresh run from that sample, LANES = 3 in step 1 gives the LANES = 9 results with 6 correlations per window, and step 0 finds nothing. The report word was checked at 2,047, 2,048 and 2\ :sup:`31`.
- At THRESHOLD 0x100 every SSB of the cases gave one peak within one window of (*s* + 550) / 4, with N_ID2 right and bin plus residual within 445 Hz of the true offset. The same check failed on a bank with negated Q taps.
- A plain floating-point receiver, given only the true timing and offset, found N_ID through the SSS, ī_SSB through the DMRS, and decoded every payload of the cases with a passing CRC by successive cancellation. It also failed when a truth payload was changed.
- The polar sequence was compared with two public implementations and the two interleaver patterns with one, and they agreed.
- The pass structure of the decode model's FFT, taken literally from FFT unit (FFT) but in floating point without the halving's rounding, equalled numpy's FFT / 16 of random input to 1.2 x 10\ :sup:`-15`.
- The six EVM cases were drawn with six more seeds of the generator (11 to 16), and the decode model alone decoded the 144 SSBs. Every one passed CRC with the right cell and beam, and the spread of their EVM codes gave the margins of the test plan's EVM bounds (Testbench, Follow-on tests).
- The burst of four full-scale samples in silence gave a first peak with s(0) to s(2) zero at THRESHOLD 0 and SPAN 1 on every one of 100 draws of the search model alone (burst lengths of 1 to 16 samples, 20 seeds each), so ``zero_sums`` does not depend on its seed. The test checks it on its own draw as well.
- The decode model's checks fail on faulty blocks. In the sign-off's mutant check they caught faults in the NCO's phasor, the FFT butterfly, the FFT unit's work-buffer sample select, the PBCH multiplier, the channel estimate's scaling, the DMRS search, a polar decoder lane, the rate recovery and the refinement's saturation, none of which the earlier checks had found (Testbench, Mutants).

What was not checked: the PBCH chain was not compared with an outside test vector, so a misreading of the standard that the encoder, the scratch receiver and the decode model share would go unseen. The decode model was written from the same documents as the block, so a step that both documents and block get wrong in the same way is not found either. The record's half-frame bit for L_max 8 with a failed CRC and a trigger hypothesis above 17 were never produced. A refinement at its lower limit of -1,024 now comes from false peaks in ``lmax8``, whose coarse refinement saturates there. ``span_rule_divergences`` was never seen other than 0, and LANES values other than 3 and 9 were not run.
