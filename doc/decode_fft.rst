FFT unit
========

``ssbv_fft`` (instance ``u_fft``) takes one peak at a time from the trigger queue and turns it into the three frequency-corrected PBCH symbols that the PBCH unit works on, together with the cell ID, the SSS decision and the frequency offset. It holds the frequency measurement (``u_sync``, ``ssbv_sync_measure``), the SSS search (``u_sss``, ``ssbv_sss``), one shared complex multiplier with the NCO (``u_nco``, ``ssbv_nco``), the radix-4 butterflies (``u_butterfly``, ``ssbv_fft_butterfly``) and the work buffer (``u_work``). This note adds what verification needs beyond the specification (Decode chain) and the unit interfaces (Unit interfaces). Sample numbering and the PSS start *m*\ :sub:`0` = 2\ *n* - 258 are those of the interface description (Sample numbering).

One multiplier serves everything. It takes at most one complex sample every second cycle, so every step below is paced by it or by the work buffer, which is read at most every second cycle.

Sequence of a decode
--------------------

The unit takes a trigger only while it is idle and the PBCH unit is not busy. From then on it runs these steps in order. Symbol *l* is transformed from the HB1 samples *m*\ :sub:`0` + 274 *l* - 8 to *m*\ :sub:`0` + 274 *l* + 247 (FFT below; for the windows whose symbol 0 starts before HB1 output 0, see the interface description, Sample numbering), and "waits for symbol *l*" means that it waits until sample *m*\ :sub:`0` + 274 *l* + 247 is in the ring.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Step
     - What happens
     - Cycles
   * - Residual
     - z from the four segment sums, its phase, the residual
     - 36
   * - Cyclic prefix
     - waits until sample *m*\ :sub:`0` + 529 is in the ring, then reads 18 ring words and sums 18 products
     - 75 after the wait
   * - Refinement
     - phase of the cyclic-prefix sum, coarse refinement and first increment
     - 33
   * - Symbols 0 and 2
     - with the first increment, four passes of 536 cycles each, symbol 0 into words 384 to 511 and symbol 2 into its own words; symbol 2 waits for its samples
     - 4,290 after the waits
   * - SSS search
     - 42 passes of 128 cycles over symbol 2, then the decision
     - 5,412
   * - Fine correction
     - steps the three sequence generators to the cell, reads 64 words of symbol 0 and of symbol 2, sums 127 products, their phase, the fine refinement and the final increment
     - 300 plus the steps of the generators, at most 111
   * - Symbols 1, 2, 3
     - with the final increment, each after its wait, four passes of 536 cycles each
     - 6,435 after the waits
   * - Done
     - ``fft_done`` for one cycle, work buffer lent to the PBCH unit
     - 1

"In the ring" means that ``sample_count`` - *m*\ :sub:`0` (modulo 2\ :sup:`32`) is larger than the sample's offset from *m*\ :sub:`0`. The check is registered twice, so a step starts two to three cycles after the sample arrives.

The cycle counts come from the unit simulation described at the end of this note. For a peak whose samples are all in the ring when it is taken (a queued peak), the steps take about 16,700 cycles from the trigger to ``fft_done``, against 17,000 in the decode budget for the FFT and the SSS search. When the samples arrive at the HB1 rate (one every 34 cycles), the second transform of symbol 3 waits for the second transforms of symbols 1 and 2 rather than for its samples, and ``fft_done`` comes about 5,100 cycles after the last sample of symbol 3's window.

Frequency measurement
---------------------

Both phases are measured by one iterative CORDIC in vectoring mode on products from the shared multiplier. Where the multiplier forms a conjugate, it negates the imaginary part of its operand, and -32768 becomes +32767. We write conj' for that conjugate below.

Residual
~~~~~~~~

With s(0) to s(3) the segment sums of the trigger (``trig_seg``, I in the low half of each 32-bit field):

  z = sum over *j* = 0 to 2 of s(*j* + 1) conj'(s(*j*))

exactly, in 40 bits. With *P*\ :sub:`z` the phase of z in units of 2\ :sup:`-20` turn, signed in [-2\ :sup:`19`, 2\ :sup:`19`), the residual increment is floor((*P*\ :sub:`z` + 32) / 64), and the record's residual is that increment >> 4, that is

  residual = floor((*P*\ :sub:`z` + 32) / 1,024), taken to 10 bits two's complement.

The 10 bits wrap, so a phase within 32 units of +2\ :sup:`19` gives -512 instead of +512. Both name the same offset at the edge of the 30 kHz range.

The NCO then starts from

  *i*\ :sub:`0` = BIN_FREQ[*b*] + 16 x residual (modulo 2\ :sup:`20`)

with BIN_FREQ[*b*] taken when the trigger is accepted. The NCO uses 16 x residual rather than the unshifted residual increment, so that the record's total offset, BIN_FREQ[*b*] + 16 x residual + refinement, is exactly the increment that was applied to the samples. The refinement absorbs the four bits that the shift drops.

Coarse refinement
~~~~~~~~~~~~~~~~~

The cyclic prefix of symbol 1 (HB1 samples *m*\ :sub:`0` + 256 to *m*\ :sub:`0` + 273) is correlated with the end of that symbol (*m*\ :sub:`0` + 512 to *m*\ :sub:`0` + 529) on the raw ring samples:

  c = sum over *i* = 0 to 17 of x(*m*\ :sub:`0` + 512 + *i*) conj'(x(*m*\ :sub:`0` + 256 + *i*))

Derotating both samples by an NCO of increment *i*\ :sub:`0` would only turn c by -256 *i*\ :sub:`0`, so the unit correlates the raw samples and removes that turn from the phase instead. With *P*\ :sub:`c` the phase of c in 2\ :sup:`-20` turn:

  *d* = *P*\ :sub:`c` - 256 *i*\ :sub:`0`, wrapped to signed 20 bits

  *r*\ :sub:`c` = floor((*d* + 128) / 256), saturated to [-1,024, 1,023]

  first increment = *i*\ :sub:`0` + *r*\ :sub:`c` (modulo 2\ :sup:`20`)

The coarse refinement *r*\ :sub:`c` has the 11 bits of the record's refinement field, a quarter of the 7.5 kHz that the cyclic prefix resolves. HB1 reaches 17.5 HB1 samples to either side, so every sample of an 18-sample prefix also carries the neighbouring symbols, and *r*\ :sub:`c` can be tens of units off even without noise. That is close enough for the SSS and for the fine correction below, but not for the EVM: an error of one unit turns symbols 1 and 3 apart by 0.2 degrees, and the channel estimate, which is their sum, then reads about 1.6 codes more.

Fine correction
~~~~~~~~~~~~~~~

Once the SSS search has chosen N_ID1, the PSS in symbol 0 and the SSS in symbol 2 are both known, and they lie 548 HB1 samples apart on the same 127 subcarriers. With Y\ :sub:`l`\ (*n*) the bin of subcarrier 56 + *n* of symbol *l* in the work buffer (both transformed with the first increment) and

  σ(*n*) = d\ :sub:`PSS`\ (*n*) d\ :sub:`SSS`\ (*n*), *n* = 0 to 126,

the sequences of 38.211 sections 7.4.2.2 and 7.4.2.3 for the peak's N_ID2 and the search's N_ID1, the unit sums

  q = sum over *n* = 0 to 126 of σ(*n*) Y\ :sub:`2`\ (*n*) conj'(Y\ :sub:`0`\ (*n*))

exactly, in 40 bits. σ(*n*) is applied by adding or subtracting the product, so it never saturates. The channel cancels, and the phase of q is the turn that the offset left by the first increment makes over 548 samples. With *P*\ :sub:`q` the phase of q in 2\ :sup:`-20` turn (CORDIC precision below, 0 for a zero sum):

  *r*\ :sub:`f` = floor((1,913 *P*\ :sub:`q` + 2\ :sup:`19`) / 2\ :sup:`20`), which lies in [-956, 956]

  refinement = *r*\ :sub:`c` + *r*\ :sub:`f`, saturated to [-1,024, 1,023]

  increment = *i*\ :sub:`0` + refinement (modulo 2\ :sup:`20`)

1,913 / 2\ :sup:`20` is 1 / 548.1. The fine correction resolves ±3.5 kHz around the first increment, far more than the coarse refinement's error. The record's refinement field is the saturated sum, so the increment applied to symbols 1, 2 and 3 always equals the record's total offset. A saturated refinement means that the residual was off by more than 3.75 kHz, and such an SSB is not expected to decode.

The generators run as in the SSS unit, three 7-bit recurrences stepped once for each *n*: the PSS's x, with x(0) to x(6) = 0, 1, 1, 0, 1, 1, 1, starts at 43 N_ID2, and the SSS's x\ :sub:`0` and x\ :sub:`1`, each with x(0) = 1 and x(1) to x(6) = 0, start at 15 floor(N_ID1 / 112) + 5 N_ID2 and at N_ID1 mod 112. Before the first read the unit steps each one to its start, at most 111 steps.

The 127 subcarriers are read in the order of *n*: for each pair of bins, first the word of symbol 0 (word 384 + *w*) and then the same word of symbol 2 (word 128 + *w*), *w* = 96 to 127 and then 0 to 31. The odd bin of word 31 (subcarrier 183) is not used.

With white noise at 3% EVM the fine refinement is within about 2 units of the true offset (0.5 units at 1%, 3 at 10%), measured in floating point behind HB1 on SSBs at every PSS timing, alone and on a loaded carrier.

CORDIC precision
~~~~~~~~~~~~~~~~

The sum is first shifted, one bit a cycle, until the larger part lies between 2\ :sup:`20` and 2\ :sup:`22` (to the left for small sums, to the right for large ones). A zero sum gives phase 0: it is not shifted, and the rotations leave its angle at 0. The CORDIC then runs on 24-bit signed parts: a half turn is added when the real part is negative, followed by 18 rotations by atan(2\ :sup:`-i`), each angle rounded to 2\ :sup:`-24` turn, and the angle is rounded to 2\ :sup:`-20` turn at the end.

The same CORDIC serves all three phases. The phase is within 2.2 units of 2\ :sup:`-20` turn of the exact atan2 for any nonzero input. This was measured with a bit-true model of the CORDIC against double-precision atan2 on 20,000 random inputs with magnitudes from 1 to 10\ :sup:`11`. The error is a thirtieth of a residual increment step (64 units), so the residual and the refinement equal the values computed from the exact phase, except for inputs whose exact phase lies within 2.2 units of a rounding boundary. A testbench that computes both from the exact phase can expect the residual within one LSB. It can expect *r*\ :sub:`c` within one LSB of the value computed from the unit's own residual, and within two LSB when it uses its own residual, because a residual that is one LSB off moves *i*\ :sub:`0` by 16 units. *r*\ :sub:`f` moves by one LSB for 548 units of *P*\ :sub:`q`, so it matches the value from the exact phase of the unit's own q except within 2.2 units of a rounding boundary. A testbench that forms q from its own first increment can expect the record's refinement within two LSB.

NCO and multiplier
------------------

The NCO phase of HB1 sample *m* of the SSB is

  θ = increment x (*m* - *m*\ :sub:`0` + 8) modulo 2\ :sup:`20`

in 2\ :sup:`-20` turn, so it is zero at *m*\ :sub:`0` - 8, the first sample of symbol 0's FFT window, and the NCO never needs a negative offset. The same phase on all four symbols changes neither the channel estimate's result nor the fine correction. The phasor e\ :sup:`-jθ` is formed in Q14 (16,384 stands for 1.0) from a quarter-wave table Q(*k*) = round(16,384 sin(2π *k* / 256)), *k* = 0 to 64, and a first-order correction:

  *p* = floor((θ + 2,056) / 16) modulo 2\ :sup:`16`, *a* = *p* >> 8, *f* = (*p* modulo 256) - 128

  (C, S) = (cos, sin)(2π *a* / 256) from the table, *e* = floor((3,217 *f* + 128) / 256)

  P\ :sub:`I` = C - floor((*e* S + 2\ :sup:`16`) / 2\ :sup:`17`), P\ :sub:`Q` = -S - floor((*e* C + 2\ :sup:`16`) / 2\ :sup:`17`)

Here *e* is the phase left below the table step in 2\ :sup:`-17` rad. The phasor is within 2.5 LSB of 16,384 e\ :sup:`-jθ` (1.5 x 10\ :sup:`-4`) and 0.92 LSB rms, measured with the bit-true model on 20,000 random phases.

A sample x is rotated as

  y = floor((x P + 8,192) / 2\ :sup:`14`) for each of the real and imaginary parts, 17 bits.

Twiddles use the same table with *f* = 0, so that W\ :sub:`256`\ :sup:`k` = C - jS exactly, and W\ :sup:`0` passes a sample unchanged.

FFT
---

Each symbol is a 256-point decimation-in-time FFT in four radix-4 passes, in place in its 128 words of the work buffer.

The FFT window of symbol *l* ends 8 samples before the end of the symbol, at *m*\ :sub:`0` + 274 *l* + 247, and takes its last 8 inputs from the cyclic prefix instead. FFT input *t* (0 to 255) is the sample at offset

  *o*\ :sub:`l`\ (*t*) = 274 *l* + *t* for *t* < 248, and 274 *l* + *t* - 256 for *t* >= 248

from *m*\ :sub:`0`. The prefix repeats the end of the symbol, so the window is the symbol itself turned cyclically and its bins carry no phase slope, but its samples now stand 8 HB1 samples away from the next symbol's prefix, which HB1 would otherwise spread into the last samples of the window. A PSS start that is one sample early or late still leaves the window 7 to 9 samples inside the symbol and its prefix. The first pass reads the ring rather than the work buffer, derotates each sample with the NCO and writes the first butterflies, whose inputs are in base-4 digit-reversed order. The other three passes apply the twiddles and leave the bins in natural order.

Every butterfly forms the 4-point DFT of its inputs exactly (19 bits) and stores each output halved, rounded half up and saturated:

  out\ :sub:`k` = sum over *q* = 0 to 3 of y\ :sub:`q` (-j)\ :sup:`qk`, stored as sat\ :sub:`16`\ (floor((out\ :sub:`k` + 1) / 2))

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Pass
     - Butterflies
   * - 0
     - For *i* = 0 to 63: inputs y\ :sub:`q` = rotated x(*m*\ :sub:`0` + *o*\ :sub:`l`\ (*i* + 64 *q*)) with the NCO offset *o*\ :sub:`l`\ (*i* + 64 *q*) + 8, outputs to positions rev(*i*) + *k*, where rev reverses the four base-4 digits of an 8-bit index
   * - 1 to 3
     - With span *L* = 4\ :sup:`s` (4, 16, 64): for every block base *B* (a multiple of 4\ *L*) and *t* = 0 to *L* - 1, inputs y\ :sub:`q` = position *B* + *t* + *qL* times W\ :sub:`256`\ :sup:`qt` :sup:`x 64 / L`, outputs back to *B* + *t* + *kL*

The result is therefore the DFT of the derotated symbol divided by 16 (a gain of 256 against four halvings), with four roundings on the way. Against an exact DFT / 16 of the same derotated samples the error is 1.3 LSB rms and 6 LSB at most for Gaussian input of 4,000 rms, measured with the bit-true model against a floating-point FFT. A bin saturates when its value exceeds 32,767, for example for a single tone of amplitude above 2,047 in the time domain. Intermediate passes saturate the same way.

Bin *b* of symbol *l* is in work buffer word 128 ((*l* - 1) mod 4) + *b* / 2, so symbol 0 takes words 384 to 511, the even bin in bits 31:0 and the odd bin in bits 63:32, each with I in the low 16 bits and Q in the high 16 bits. SSB subcarrier *k* (0 to 239) is bin (*k* - 120) modulo 256, so the SSB occupies words 0 to 59 and 68 to 127 of each symbol. Symbols 1, 2 and 3 hold the transforms with the final increment when ``fft_done`` is sent. Symbol 0 and the first transform of symbol 2 serve only the search and the fine correction, and the PBCH unit later writes over words 384 to 507.

SSS search
----------

Symbol 2 is read once for each pass, 64 words every second cycle: words 224 to 255 (subcarriers 56 to 119) and then 128 to 159 (subcarriers 120 to 183, the last of which is not used). A pass tests eight N_ID1 that share m\ :sub:`0` = 15 floor(N_ID1 / 112) + 5 N_ID2, so 14 passes cover one group of 112 and 42 passes all 336. The sequence d(*n*) of each N_ID1 is that of 38.211 section 7.4.2.3, generated by the two 7-bit recurrences.

With Y(*n*) the bin of subcarrier 56 + *n*, *n* = 0 to 126, each hypothesis forms four segment sums over *n* = 0 to 31, 32 to 63, 64 to 95 and 96 to 126, rounds them and adds their powers:

  S = sum of d(*n*) Y(*n*) over the segment, s = floor((S + 32) / 64) (16 bits, no saturation needed)

  metric = sum over the four segments of s\ :sub:`I`\ :sup:`2` + s\ :sub:`Q`\ :sup:`2` (32 bits, unsigned)

The search keeps the first N_ID1 whose metric is strictly larger than that of every lower N_ID1, so the lowest N_ID1 wins a tie, and N_ID1 = 0 wins when all metrics are zero. The SSS is found when

  84 x best >= sum of all 336 metrics

which is best >= 4 x mean in integers. All-zero metrics therefore count as found.

Results
-------

``fft_done`` is high for one cycle. The fields below it are registered together with it and hold their values until the next ``fft_done``. They are 0 after reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``nid[9:0]``
     - 3 N_ID1 + N_ID2, with N_ID1 the search's best and N_ID2 = *h* / 6 from ``trig_hyp``
   * - ``sss_found``
     - 1 when 84 x best >= sum of all metrics
   * - ``timing[15:0]``
     - *m*\ :sub:`0` modulo 65,536
   * - ``bin[2:0]``
     - *b* = *h* modulo 6
   * - ``residual[9:0]``
     - the residual above, signed, in 16 x 3.662 Hz
   * - ``refinement[10:0]``
     - the refinement above, signed, in 3.662 Hz

A ``trig_hyp`` above 17 is taken as 17. The peak tracker never sends one.

Work buffer and handshakes
--------------------------

The unit owns the work buffer from the cycle after it accepts a trigger until ``fft_done``. From the cycle of ``fft_done`` on, and while it is idle, the buffer belongs to the PBCH unit through ``wb_en``, ``wb_we``, ``wb_addr``, ``wb_wdata`` and ``wb_rdata``, which pass straight to the wrapper. The PBCH unit must raise ``pbch_busy`` within two cycles after ``fft_done``. The unit becomes idle at the first cycle, three or more cycles after ``fft_done``, in which ``pbch_busy`` is low, and takes the buffer back only with the next trigger. ``trig_ready`` is registered and high only while the unit is idle and ``pbch_busy`` was low in the cycle before, so a new trigger is never taken while the PBCH unit holds the buffer. Every change of owner lies several cycles after the last access of the previous owner, so no one reads the buffer in two consecutive cycles across it.

The unit itself reads the work buffer at most every fourth cycle in a pass and every second cycle in the search and the fine correction, and captures the data exactly two cycles after the read. A pass write is held one cycle, so that it reaches the macro on the edge that captures the read before it and never in the cycle after a read. An assertion in the unit checks that a held write never takes the cycle of a read. Ring reads come at most every second cycle.

``busy`` is high from the cycle after a trigger is accepted through the ``fft_done`` cycle.

A core reset ends a decode at once. The unit returns to idle with ``trig_ready`` low in the first cycle after the reset, and the work buffer keeps its contents. No ``fft_done`` is sent for the abandoned peak.

Where this goes beyond the specification
-----------------------------------------

- Symbol 0 is transformed as well, and symbol 2 twice, so that the PSS and the SSS give the fine correction.
- Each transform starts as soon as the ring holds its window, not after the last sample of symbol 3. The results are the same, and only symbol 3 remains after the last sample.
- The FFT windows end 8 samples early and wrap into the cyclic prefix.
- The cyclic-prefix correlation is taken on the raw samples, and the NCO turn that derotation would have applied is removed from its phase. This equals correlating the derotated samples, up to the rounding of the derotation.
- The NCO starts from BIN_FREQ[*b*] + 16 x residual, as the record reports it, rather than from the unshifted residual increment.
- The refinement is saturated to its 11-bit field, and the residual wraps at ±512.
- conj' saturates -(-32768) to 32767 in both measurements.

Implementation figures
----------------------

A synthesis of ``ssbv_fft`` alone, with the flow's settings, the slow Liberty (1.08 V, 125 C), the grade's 1.11 late derate and 0.23 ns setup uncertainty, gave the cell and register counts below. The worst path of each module comes from a synthesis of that module alone with the same settings, and the total's from the whole unit. The slack is the synthesis's own layout estimate. Its netlist timing without layout buffers is worse and is not a result.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Module
     - Cells
     - Registers
     - Worst path by the estimate
   * - ``ssbv_nco``
     - 5,876
     - 386
     - correction product, 0.06 ns spare
   * - ``ssbv_sss``
     - 5,462
     - 1,106
     - segment sum add, 0.09 ns spare
   * - ``ssbv_sync_measure``
     - 3,061
     - 388
     - CORDIC angle update, 0.06 ns spare
   * - ``ssbv_fft_butterfly``
     - 2,153
     - 565
     - accumulator update, 0.03 ns spare
   * - ``ssbv_fft`` itself and the wrapper's port logic
     - 2,261
     - 472
     - ring check ``available``, 0.10 ns spare
   * - Total (one 512x64 macro besides)
     - 18,813
     - 2,917
     - multiplier product, 0.03 ns spare

The plan estimated 15,000 cells for the unit. The count is 25% above it, mostly in the multiplier with its phasor path and in the 16 SSS accumulators with their hold and metric banks.

What was checked
----------------

The unit is checked through the top-level testbench, whose decode model follows this note (Testbench, Decode model). Every record is compared with the model: the refinement within two LSB, and N_ID, SSS found, the DMRS hypothesis, the decoded payload and the EVM code exactly. The EVM code matches only if the transforms of symbols 1 to 3 match the model's bit for bit. The EVM tests place an SSB at each of the four input sample phases, alone and on a loaded carrier, without noise and with white noise at 1% and 3%, and hold the codes to the accuracy that PBCH decoding gives (Re-encoding and EVM). The window's position and the fine correction were chosen in a floating-point simulation of the method behind HB1, which is not part of the repository.
