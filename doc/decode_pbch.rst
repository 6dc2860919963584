PBCH decoding
=============

The PBCH unit (``u_pbch``, ``ssbv_pbch``) takes one SSB from the work buffer after the FFT unit has finished with it, decides which of the eight DMRS hypotheses was sent, estimates the channel, turns the 432 PBCH REs into 512 rate-recovered LLRs, decodes the polar code (``u_polar``, ``ssbv_polar_sc``), checks CRC24C, re-encodes the decoded word and measures EVM against it. It then sends the SSB record. This document gives the arithmetic exactly, so that a reference model can match the record bit for bit, and the schedule of the steps against the decode budget of the specification (Decode chain).

The steps run one after the other. They share three Gold sequence generators and one pair of signed 14 x 14 multipliers, and every work buffer access goes out in a slot of two cycles. The unit holds the work buffer port from ``fft_done`` until its record has gone out.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``fft_done``
     - in
     - Pulse that starts a decode. It is ignored while ``busy`` is high
   * - ``nid[9:0]``, ``sss_found``, ``timing[15:0]``, ``bin[2:0]``, ``residual[9:0]``, ``refinement[10:0]``
     - in
     - Taken with ``fft_done`` and held for the whole decode
   * - ``lmax4``
     - in
     - L_max = 4 when high, else 8. Taken with ``fft_done``
   * - ``wb_en``, ``wb_we``, ``wb_addr[8:0]``, ``wb_wdata[63:0]``
     - out
     - Work buffer access. Low (no access) while idle
   * - ``wb_rdata[63:0]``
     - in
     - Read data, taken exactly two cycles after the read into a register with no logic in front of it
   * - ``busy``
     - out
     - High from the cycle after ``fft_done`` up to and including the ``rec_valid`` cycle
   * - ``rec_valid``, ``rec_data[63:0]``
     - out
     - One-cycle record pulse, fields as in the interface description (SSB record)

After ``busy`` falls, the unit makes no further access until the next ``fft_done``. A reset at any point returns it to idle with ``busy``, ``rec_valid`` and ``wb_en`` low in the first cycle after the reset.

Work buffer
-----------

Symbols 1, 2 and 3 are read where the FFT unit left them: subcarrier *k* of symbol *l* is FFT bin *b* = (*k* - 120) mod 256, in word 128 (*l* - 1) + *b* / 2, the even bin in bits 31:0 (I in the low half, Q in the high half, 16 bits each, two's complement). The unit writes only words 384 to 507 and never writes symbol data.

===========  ================================================================
Words        Contents written by the unit
===========  ================================================================
384 to 447   Rate-recovered LLRs, eight to a word in codeword order: LLR of
             codeword bit *i* in word 384 + *i* / 8, bits 8 (*i* mod 8) + 7 to
             8 (*i* mod 8), 8-bit two's complement
448 to 507   DMRS column estimates, column *j* in word 448 + *j*: I in bits 31:0
             and Q in bits 63:32, each a 19-bit value sign-extended to 32 bits
===========  ================================================================

Every access (read or write) starts a slot of two cycles, and the second cycle of a slot is always idle. A read is therefore never followed by any access in the next cycle, which is stricter than the wrapper's rule of no two reads in a row.

DMRS search
-----------

The DMRS of symbols 1 and 3 sit on subcarriers *k* = 4 *j* + ν for *j* = 0 to 59, and those of symbol 2 on the same subcarriers for *j* = 0 to 11 and 48 to 59, with ν = N_ID mod 4. They are numbered *m* = 0 to 143 in that order: symbol 1, then symbol 2 (low part, then high part), then symbol 3.

Hypothesis *i* (0 to 7) uses the Gold sequence *c*\ :sub:`i` with c_init = 2\ :sup:`11` (*i* + 1)(floor(N_ID / 4) + 1) + 2\ :sup:`6` (*i* + 1) + ν. With r(*m*) = (1 - 2 c(2 *m*)) + j (1 - 2 c(2 *m* + 1)), which is the DMRS without its 1/√2, the unit forms for each group *g* = 0 to 11 of twelve DMRS

  Z(*i*, *g*) = sum over *m* = 12 *g* to 12 *g* + 11 of y(*m*) conj(r\ :sub:`i`\ (*m*))

exactly (21-bit components), cuts both components as z = floor(Z / 128), and sums the powers:

  M(*i*) = sum over *g* of z\ :sub:`I`\ :sup:`2` + z\ :sub:`Q`\ :sup:`2`

The chosen hypothesis *i*\* has the largest M, the lower *i* on a tie. A zero input therefore gives *i*\* = 0. The cut by 128 keeps the squares within the 14-bit multipliers, but it costs small signals. With 2% noise and 20 SSBs for each amplitude (RE magnitude in the work buffer), the model described under Re-encoding and EVM decoded 5 of 20 at amplitude 5, 18 of 20 at 10, and all at 20 and 40.

The search makes four passes over the 144 DMRS words with two hypotheses each (0 and 1, then 2 and 3, and so on).

Channel estimate
----------------

With r taken from *c*\ :sub:`i*`, the least-squares estimates of symbols 1 and 3 are added for each DMRS column:

  C(*j*) = y(1, 4 *j* + ν) conj(r(*j*)) + y(3, 4 *j* + ν) conj(r(84 + *j*)), *j* = 0 to 59

exactly, in 19 bits per component. C is about 4 H, where H is the channel on the DMRS scale (y = H (±1 ± j) for a DMRS). The symbol 2 DMRS take part in the search but not in the estimate, because symbol 2 lies between symbols 1 and 3, where their mean is the natural estimate.

Let *p* be the index of the highest set bit of the OR of \|C\ :sub:`I`\ (*j*)\| and \|C\ :sub:`Q`\ (*j*)\| over all 60 columns (*p* = 0 when all are zero), and σ = 8 - *p*, between -10 and 8. Scaling by 2\ :sup:`s` is defined as

  S(*x*, *s*) = *x* 2\ :sup:`s` for *s* >= 0, and floor((*x* + 2\ :sup:`-s-1`) / 2\ :sup:`-s`) for *s* < 0

that is, rounding half up. The scaled columns D(*j*) = S(C(*j*), σ) lie within ±512.

For a data RE on subcarrier *k*, the column pair is *a* = min(max(floor((*k* - ν) / 4), 0), 58) and *a* + 1, and the position is δ = *k* - ν - 4 *a*. Inside the band δ is 1, 2 or 3. The REs below DMRS 0 use the first pair with δ = -3 to -1, and those above DMRS 59 the last pair with δ = 5 to 7, so the edges are extrapolated along the same straight line rather than held flat. The channel is

  h = sat\ :sub:`4095`\ (4 D(*a*) + δ (D(*a* + 1) - D(*a*)))

per component, where sat\ :sub:`L` limits to the range -L to L. Inside the band h = (4 - δ) D(*a*) + δ D(*a* + 1) never needs the limit.

The received RE is brought to the same scale: y\ :sub:`n` = sat\ :sub:`8191`\ (S(y, σ + 4)) per component. Then h is about 16 H 2\ :sup:`σ`, with the strongest component near 2\ :sup:`11`, and y\ :sub:`n` is about h times the transmitted symbol ±1 ± j.

LLRs and rate recovery
----------------------

For data RE *q* (0 to 431, in the order of the specification: increasing *k* in symbol 1, then symbol 2, then symbol 3):

  z\ :sub:`I` = y\ :sub:`n,I` h\ :sub:`I` + y\ :sub:`n,Q` h\ :sub:`Q`, and z\ :sub:`Q` = y\ :sub:`n,Q` h\ :sub:`I` - y\ :sub:`n,I` h\ :sub:`Q`

  λ = sat\ :sub:`63`\ (floor((z + 2\ :sup:`16`) / 2\ :sup:`17`))

λ(z\ :sub:`I`) belongs to bit *e* = 2 *q* and λ(z\ :sub:`Q`) to bit 2 *q* + 1. A positive LLR stands for bit 0. Because the decoder uses min-sum, only the ratio of LLRs matters. The scale above puts a typical LLR between 8 and 64.

Descrambling flips the sign of λ(*e*) where s(864 *v* + *e*) is 1, with s the Gold sequence of c_init = N_ID and *v* = *i*\* mod 4 for L_max = 4 and *v* = *i*\* for L_max = 8.

Rate recovery adds the two copies that repetition made, L(*n*) = λ(*n*) + λ(*n* + 512) for *n* < 352 and L(*n*) = λ(*n*) for 352 <= *n* < 512, so L lies within ±126. L(*n*) belongs to codeword bit J(*n*) = 16 P(floor(*n* / 16)) + (*n* mod 16), with P the sub-block interleaver pattern, and is written to the LLR words as shown above. The copies of *n* >= 512 come from symbol 3 and are added by reading the word back.

Polar decoder
-------------

The decoder is plain successive cancellation over u\ :sub:`0` to u\ :sub:`511` with the frozen set of N = 512 and K = 56, and the channel LLRs L in codeword order at the root. Its arithmetic:

- f(*a*, *b*) = min(\|*a*\|, \|*b*\|), negated when exactly one of *a* and *b* is negative
- g(*a*, *b*, β) = sat\ :sub:`511`\ (*b* + *a*) for β = 0 and sat\ :sub:`511`\ (*b* - *a*) for β = 1
- every LLR inside the tree is 10 bits, within ±511
- an information bit is u = 1 when its LLR is negative, and 0 otherwise (also for an LLR of 0)
- frozen bits are 0

The hardware decodes u in blocks of 32. Blocks without information bits are skipped, and inside a block every all-frozen subtree is skipped, which changes no decision because such a subtree's bits and partial sums are zero whatever its LLRs. For each of the six blocks that carry information (u 224 to 255, 352 to 383, and the four blocks from 384), eight lanes stream all 512 channel LLRs from the work buffer through the upper four stages of the tree and leave the 32 LLRs of the block. An eight-wide tree then decodes the block leaf by leaf. The upper stages take their partial sums from the codewords of the blocks already decoded.

The decoded information bits in increasing u index are c'\ :sub:`0` to c'\ :sub:`55`. The input interleaver gives c\ :sub:`Π(k)` = c'\ :sub:`k`, where c\ :sub:`0` to c\ :sub:`31` is the payload a\ :sub:`0` to a\ :sub:`31` and c\ :sub:`32` to c\ :sub:`55` its CRC24C. The CRC passes when CRC24C of a\ :sub:`0` to a\ :sub:`31`, with a zero register at the start and a\ :sub:`0` first, equals c\ :sub:`32` to c\ :sub:`55`. The hardware checks the same thing as a syndrome over c', built as the bits are decided.

Note that the all-zero word passes this CRC, since PBCH uses no preset, and an input with no signal decodes to all zeros. The record's CRC flag is therefore set only when the CRC passes and the reference power R (Re-encoding and EVM) is not zero. A decode with R = 0 reports CRC fail with EVM code 255.

For L_max = 8, n_hf is a\ :sub:`0` = c\ :sub:`0`, which the interleaver places at c'\ :sub:`0`, the first information bit (u 247). It is reported whether or not the CRC passed. For L_max = 4, n_hf = floor(*i*\* / 4) and i_SSB = *i*\* mod 4.

Re-encoding and EVM
-------------------

The decoded u is encoded again, d = u G\ :sub:`512` (frozen bits zero), and the data REs are read and scaled a second time exactly as for the LLRs. RE *q* carries the re-encoded, scrambled bits

  b\ :sub:`0` = d(J(2 *q* mod 512)) XOR s(864 *v* + 2 *q*) and b\ :sub:`1` = d(J((2 *q* + 1) mod 512)) XOR s(864 *v* + 2 *q* + 1)

and the symbol t = (1 - 2 b\ :sub:`0`) + j (1 - 2 b\ :sub:`1`). With e = sat\ :sub:`8191`\ (y\ :sub:`n` - h t) per component:

  E = sum over the 432 REs of e\ :sub:`I`\ :sup:`2` + e\ :sub:`Q`\ :sup:`2` (36 bits)

  R = sum over the 432 REs of 2 (h\ :sub:`I`\ :sup:`2` + h\ :sub:`Q`\ :sup:`2`) (34 bits)

R is the power of h t. Both sums carry the same factor (16 2\ :sup:`σ`)\ :sup:`2`, so E / R is the error power relative to the power of the estimated, noiseless received symbols. The error is taken against the channel times the re-encoded symbol, in the received domain, so each RE weighs by its channel power. For a flat channel this equals the EVM of the equalized symbols.

The record's EVM code is 255 when R = 0 or 16 E >= R (a quotient of 2\ :sup:`16` or more), and otherwise isqrt(floor(2\ :sup:`20` E / R)), which is then at most 255. One code step is 1/1024, about 0.1% rms.

The code reads slightly high, because the channel estimate carries part of the same noise. Without noise it has a floor of 2 to 9 codes at every PSS timing that the search gives (the PSS start up to one and a half HB1 samples early or late), on a lone SSB and on a carrier whose other subcarriers out to ±150 are loaded at the SSB's power. The floor comes from HB1's spread at the window edges, the straight lines between DMRS columns under the small phase bend that a timing error leaves, and, on a loaded carrier, the neighbours that HB1 folds in at 44 dB. With white noise the mean code is about 1.13 times the injected EVM with the floor added in quadrature: 12 to 13 at 1%, 34 to 37 at 3% and 113 to 120 at 10%, in a floating-point simulation of the method behind HB1 on SSBs at all four input sample phases, alone and on a loaded carrier, and with the frequency from the coarse and fine refinements (FFT unit, Fine correction).

These figures and the small-signal results above come from a bit-true Python model of the arithmetic in this document. The model is not part of the repository. It matched the RTL record for record in the simulations listed under Schedule.

Record
------

The record is assembled in the cycle after the EVM code is ready. i_SSB is *i*\* for L_max = 8 and *i*\* mod 4 for L_max = 4, and n_hf is as above. N_ID, timing, bin, residual, refinement and the SSS flag are the values taken at ``fft_done``.

Schedule
--------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Step
     - Cycles
     - Budget
     - Work buffer accesses
   * - DMRS search, four passes
     - 1,512
     -
     - 4 x 144 reads
   * - Channel estimate
     - 429
     -
     - 120 reads, 60 writes
   * - Equalizer, LLRs, rate recovery
     - 1,462 to 1,472
     -
     - 288 RE and 145 or 146 column reads, 108 writes, 44 read-backs
   * - Subtotal
     - 3,403 to 3,413
     - 5,000
     -
   * - SC decoder and CRC
     - 1,311
     - 5,000
     - 6 x 64 reads
   * - Re-encoding, EVM, record
     - 1,461 to 1,495
     - 2,000
     - 288 RE and 145 or 146 column reads
   * - From ``fft_done`` to ``rec_valid``
     - 6,175 to 6,219
     - 12,000
     -

The cycle counts are from RTL simulation of the unit alone (Verilator) on 106 encoded SSBs: random cells, beams and payloads, both values of L_max, all four values of ν, amplitudes from 0 to 32,000, white noise from none to 6 times the signal, and timing errors up to two samples. The work buffer model gave read data only in the second cycle after the read. The record matched the bit-true model in all 106, including the 24 with a CRC failure and the 16 with a wrong beam, at very low SNR or amplitude. The search, channel estimate and decoder take fixed times, while the LLR and EVM passes vary by a few slots with ν. The top-level testbench has not yet measured these figures.

Size and timing
---------------

Synthesis of ``ssbv_pbch`` alone at the slow corner (1.08 V, 125 C) with the technology LEF, inferred clock gates, every register kept, and constraints of 7.692 ns, 0.23 ns setup uncertainty and the 1.11 late derate:

==============================  ======  ==========  ===========
Part                            Cells   Flip-flops  Clock gates
==============================  ======  ==========  ===========
Polar decoder, with 8 lanes     8,174   1,523       263
Equalizer, LLR and EVM data     3,745   468         81
Multipliers (2 x 14 x 14)       1,970   112         0
DMRS search                     1,479   264         44
Gold generators (3)             1,129   219         39
Control and record              1,252   266         32
Channel estimate                717     176         29
LLR packing and read-back       712     265         47
Sequencer                       567     139         18
EVM division and square root    621     75          14
Total                           20,366  3,507       567
==============================  ======  ==========  ===========

With the derate given to the synthesis estimate, the estimate meets the clock with 0.06 ns to spare. Timing of the netlist with ideal clocks and wires by fanout, before any layout repair, leaves -0.18 ns on the multipliers (register to register, 14 x 14 with no logic around it), -0.09 ns on the 32-bit search metric accumulation and -0.09 ns on the 34-bit reference power accumulation. Every other path meets. The two multipliers alone synthesize to meet 5.0 ns with the same derate, so these paths have room in their structure, not in their logic depth. Without the derate in the synthesis estimate the same RTL gave 19,966 cells and -1.07 ns by the same timing, because synthesis then fills the whole period.
