SSB verifier specification
==========================

``ssbv`` checks each beam of the radio unit's own SSB sweep through the observation receiver. Samples enter on the west edge at 7.68 Msps and leave unchanged for the uplink framer on the east edge three cycles later. Two half-band stages decimate them to 3.84 Msps for the capture ring and to 1.92 Msps for the PSS search, where nine correlator lanes test three N_ID2 at six frequency bins in every 128-sample window. A peak starts the decode chain. The FFT unit takes the SSB's symbols from the capture ring, removes the frequency offset, matches the SSS and measures timing and frequency. The PBCH unit estimates the channel, decodes the MIB's polar code, checks its CRC and measures EVM. The report unit sends one 64-bit record per SSB east and keeps statistics for each sweep, which software reads through the register file.

The block is hardened flat in IHP SG13G2 at the long-life grade: 125 C, a 6% aging derate stacked on 5% OCV (late derate 1.05 x 1.06 = 1.113, early 0.95), 1.0 ns data and 0.4 ns clock transition limits. What is seen at the ports and registers is defined in the interface description (Interface of the SSB verifier). This document covers how the block works inside.

Clocks and resets
-----------------

``clk_core`` runs at 130 MHz and ``clk_cfg`` at 65 MHz from the same source, with aligned rising edges. They are timed as one synchronous system, so a transfer between the domains has one core period. There are no clock-domain synchronizers on data.

Because ``clk_cfg`` samples only every second core edge, the core keeps a phase flag. A flop in the register domain toggles on every ``clk_cfg`` edge, and the core registers it twice. The two copies differ exactly in the core cycles whose closing edge is also a ``clk_cfg`` edge. We call those cycles *phase* cycles.

- A core event for the register side (sweep done, overrun, trigger drop, record, CRC fail, and from release 1.1 the EVM alarm) is held in a flop until the next phase cycle and presented for exactly that cycle, so the register side samples it once. Events are pulses with a reset value of 0, never toggles, so a reset of either domain cannot create a false event.
- A register-side strobe (a CMD bit, a bank access request) stays high for one ``clk_cfg`` cycle, which is two core cycles. The core acts on it only in the phase cycle.

Phase flag circuit
~~~~~~~~~~~~~~~~~~

The register file holds one flop on ``clk_cfg`` that toggles on every edge and is cleared by the register reset. Two flops on ``clk_core`` copy it in turn, and the phase flag is the exclusive OR of the two copies. It is high in the core cycle whose closing edge is also a ``clk_cfg`` edge. The copies have no reset, so a core reset never hides a phase cycle.

A register-side request (a CMD write, a bank access, a statistics read) is a ``clk_cfg`` flop that is high for one ``clk_cfg`` cycle. The core takes it into a ``clk_core`` flop only when the phase flag is high, so it acts once.

A core event, and the done flag of a core access, set a hold flop on ``clk_core``. The phase flag clears the hold flop at the end of the next phase cycle, which is the ``clk_cfg`` edge at which the register side samples it, so the register side sees it once. Only a core copy of the register reset clears the hold flops. An event that the core raised before a core reset is therefore still delivered, and an access that the core carried out before the reset still answers OKAY.

While the register domain is in reset the toggle stops and the phase flag stays low. The flag never rises in a wrong cycle, because the toggle only stops and never changes on a core-only edge. Events raised during a register reset are cleared by the core copy of that reset and are lost, as the interface description states, rather than delivered after it.

Each domain has a reset synchronizer (``ssbv_reset_sync``) of two flops that takes the reset port on its data input, so the domain's reset rises and falls on its own clock edges. Every flop of the domain that has a reset takes it through its data input, and a clock gate is open while its domain is in reset. With ``scan_mode`` high the synchronizer is bypassed and the port drives the reset directly. A flop that drives a port or the other domain therefore only changes on a clock edge, and every path from a reset to an output is timed. Large data pipelines (delay lines, sample buffers) have no reset and are cleared by their valid bits.

The core's reset state reaches the register side as STATUS.CORE_RESET, through one register in each domain. Any register access that needs the core completes with SLVERR while it is set.

PSS search
----------

Ingress
~~~~~~~

``ssbv_ingress`` registers ``obs_tvalid`` and ``obs_tdata`` at the west pins, passes them through a register at the die centre and a register at the east pins, and drives ``fwd_tvalid`` and ``fwd_tdata`` from the last one. It also measures the spacing between accepted samples with a counter that saturates at 16 and drops overrun samples from the filter path.

Half-band filters
~~~~~~~~~~~~~~~~~

HB1 (``u_hb1``) decimates from 7.68 to 3.84 Msps. It is a 71-tap half-band filter that passes 1.8 MHz within 0.06 dB and rejects 2.04 MHz and above by 44 dB, so that PDSCH in the same symbols of a 5 MHz carrier (out to 2.25 MHz) does not fold onto the PBCH at -1.8 MHz. The coefficients are in Q17. Its centre tap is 65,536, and the taps at distance *d* = 1, 3, 5 and so on up to 35 on either side are:

====  =======  ====  =======  ====  =======
*d*   tap      *d*   tap      *d*   tap
====  =======  ====  =======  ====  =======
1     41,678   13    2,680    25    818
3     -13,777  15    -2,184   27    -662
5     8,129    17    1,794    29    531
7     -5,661   19    -1,479   31    -419
9     4,257    21    1,219    33    326
11    -3,337   23    -1,001   35    -552
====  =======  ====  =======  ====  =======

The taps at even distances other than 0 are zero. For output *m* the filter takes inputs 2\ *m* - 69 to 2\ *m* + 1 with centre *c* = 2\ *m* - 34, computes

  acc = 65,536 x[c] + sum over *d* of tap(*d*) (x[c - *d*] + x[c + *d*])

separately for I and Q, and outputs (acc + 2\ :sup:`16`) >> 17 (arithmetic shift) saturated to 16 bits. Inputs before index 0 are zero. The 18 products are formed one a cycle on a shared multiplier for each of I and Q, after a pre-add of the symmetric pair, so an output takes about 20 cycles of the 32 or more between outputs.

HB2 (``u_hb2``) decimates from 3.84 to 1.92 Msps with 11 taps (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3) / 512. For window sample *n* it takes HB1 outputs 2\ *n* - 9 to 2\ *n* + 1 with centre *c* = 2\ *n* - 4, computes

  acc = 256 y[c] + 150 (y[c-1] + y[c+1]) - 25 (y[c-3] + y[c+3]) + 3 (y[c-5] + y[c+5])

and outputs (acc + 256) >> 9 saturated to 16 bits, again with zeros before index 0. The constants are shifts and adds, in two pipeline stages.

Both filters are one module, ``ssbv_halfband``, with the taps as a parameter.

Window and lanes
~~~~~~~~~~~~~~~~

``ssbv_window`` keeps the last 128 window samples and the window energy

  E(*n*) = sum of I\ :sup:`2` + Q\ :sup:`2` over samples *n* - 127 to *n*

exactly (39 bits, updated by adding the new sample's power and subtracting the oldest). It broadcasts four samples a cycle to every lane, registered at the window and again every second lane along each lane row.

Each lane (``ssbv_lane``) holds one reference bank (``ssbv_sram_256x32``). A bank word holds four taps, tap *t* in bits 8\ *t* + 7 to 8\ *t*, with I in the low four bits and Q in the high four, two's complement. Word 32\ *s* + *w* of the bank holds taps 4\ *w* to 4\ *w* + 3 of rotation slot *s* (0 to 7). The bank holds each reference already conjugated, so the lane forms the plain complex product p = x r of sample and tap.

In window *n*, tap *k* meets sample *n* - 127 + *k*. A lane computes for each of its two rotations the four segment sums

  S(*j*) = sum of p over taps 32\ *j* to 32\ *j* + 31, *j* = 0 to 3

exactly, rounds each component as s = (S + 512) >> 10 (arithmetic shift, 16 bits), and combines them non-coherently:

  P = sum over *j* of s\ :sub:`I`\ (*j*)\ :sup:`2` + s\ :sub:`Q`\ (*j*)\ :sup:`2` (32 bits, unsigned)

The lane's best is the larger of its two rotations' P, the first rotation on a tie.

The lane schedule keeps within the PSS report budget. Words 0 to 30 (taps 0 to 123) use samples up to *n* - 4, which are already in the window before sample *n* arrives. A lane therefore runs those 62 words of both rotations while it waits, holds the open last segment of each, and runs word 31 of both rotations when sample *n* arrives. A lane issues 64 words per window, and windows are at least 64 cycles apart, so the lanes are never late. The broadcast gives each word's control three cycles ahead of its samples, so that a lane can read its bank in time.

Hypotheses
~~~~~~~~~~

There are 18 hypotheses, *h* = 6 N_ID2 + *b* for N_ID2 = 0 to 2 and bin *b* = 0 to 5. The search runs in steps, ceil(18 / (2 LANES)) of them (one at LANES = 9, three at LANES = 3). In step *t*, lane *L* tests hypotheses *h* = 2 (*t* LANES + *L*) + *r* with its rotation slot 2\ *t* + *r*, for *r* = 0 and 1. A lane whose *h* is 18 or more is idle in that step, and its clock gate is closed. Software loads each slot with the matching reference. The nine-lane block has one step. How the three-lane derivative moves between its steps is given in Release 1.2 derivative.

Peak tracker
~~~~~~~~~~~~

``ssbv_peak`` takes the largest lane best of each window (the lowest lane on a tie) and compares it with the window energy. The window *detects* when

  E >= 4096 and P x 2\ :sup:`12` > *thr* x (E >> 8)

with *thr* from THRESHOLD. The energy floor of 4,096 is a mean power of 32 per sample, about 4 LSB rms on I and on Q, or 78 dB below a full-scale sine. Below it the window holds no more than quantization noise, and E >> 8 is under 16, so the limit would be coarser than a sixteenth of *thr*. Without the floor, digital silence gives a limit of 0 that every window meets, and a dead observation path would report a PSS and a peak every span and hide the missing beams. The strict comparison keeps a metric of 0 from detecting at any energy. A span opens at the first detecting window. Each window of the span whose P is larger than every earlier P of the span sends a PSS report and becomes the span's peak. The span closes after SPAN windows in a row without a new peak, whether or not they detect, and its peak goes to the trigger queue with its window index, hypothesis and the winning rotation's four rounded segment sums. SPAN is at most 64 windows, far below the 822 windows between two SSBs six symbols apart, so one span never swallows the next SSB.

The trigger queue holds two peaks. A peak that finds it full is dropped and raises TRIGGER_DROP.

PSS report latency
~~~~~~~~~~~~~~~~~~

The budget of 80 cycles runs from the completing observation sample to ``pss_tvalid``.

==========================================  ======
Step                                        Cycles
==========================================  ======
Port register and sample spacing check      1
HB1, 18 products and rounding               22
HB2                                         2
Window write and broadcast registers        3
Word 31 of both rotations                   2
Multiply, add tree and segment sum          3
Segment power and combining                 3
Lane best and maximum over lanes            3
Threshold and span decision                 2
Transport east and output register          2
Total                                       43
==========================================  ======

Decode chain
------------

The decode chain has 30,000 cycles for each SSB, counted from the last sample of the SSB's fourth symbol, which keeps it ahead of SSBs six symbols (55,700 cycles) apart.

Frequency correction
~~~~~~~~~~~~~~~~~~~~

The lanes choose among bins several kHz apart, so the offset left after the best bin would cause an EVM floor above 10% and can break SSS and CRC. The peak therefore carries the winning rotation's four segment sums s(0) to s(3). The phase of

  z = sum over *j* = 0 to 2 of s(*j* + 1) conj(s(*j*))

is the rotation over 32 window samples, unambiguous to 30 kHz. With that phase in units of 2\ :sup:`20` per turn, the residual increment is the phase divided by 64 (rounded), and the record's residual field is the increment >> 4, which wraps at half a turn.

The FFT unit removes bin and residual with an NCO and a complex multiplier as it reads the ring. The NCO phase advances by the increment for every HB1 sample. Before the first FFT the unit also correlates the cyclic prefix of symbol 1 with the end of that symbol. The phase of that sum, in units of 2\ :sup:`20` per turn divided by 256, is the coarse refinement. HB1 spreads each symbol over more than the 18-sample prefix, so the coarse refinement can be tens of units off, and an error of one unit already adds about 1.6 EVM codes, because symbols 1 and 3 turn apart while the channel estimate is their sum. The unit therefore transforms the PSS (symbol 0) and symbol 2 with the coarse increment, runs the SSS search, and correlates the known PSS and SSS on their 127 subcarriers, 548 samples apart. The phase of that sum divided by 548 is the fine refinement. Both refinements together give the increment with which symbols 1, 2 and 3 are transformed for the PBCH, and the record reports their sum.

FFT, SSS and timing
~~~~~~~~~~~~~~~~~~~

SSB symbol *l* (0 to 3, the PSS being symbol 0) starts at HB1 sample *m*\ :sub:`0` + 274 *l*. Its FFT window is HB1 samples *m*\ :sub:`0` + 274 *l* - 8 to *m*\ :sub:`0` + 274 *l* + 247, 8 samples into the cyclic prefix, and the window is turned cyclically so that its bins carry no phase slope. HB1 reaches 17.5 samples to each side, so a window that ended at the symbol's end would take in the next symbol's prefix, and one sample of PSS timing error would make that worse. The unit waits until the ring holds the last sample of a window and transforms it with a 256-point FFT into the work buffer, where SSB subcarrier *k* (0 to 239) is FFT bin (*k* - 120) mod 256.

The SSS occupies subcarriers 56 to 182 of symbol 2. For each N_ID1 the SSS unit forms four segment correlations over subcarriers 56 to 87, 88 to 119, 120 to 151 and 152 to 182 with the SSS sequence of N_ID1 and the peak's N_ID2, and sums their powers. It tests several hypotheses on each pass over the bins, so that the 336 hypotheses take 8,000 cycles at most. The best N_ID1 wins (the lowest on a tie). The SSS is found when the best metric is at least four times the mean over all 336.

The timing field is *m*\ :sub:`0` of the peak window.

PBCH
~~~~

The PBCH unit tests the eight DMRS hypotheses of 38.211 (section 7.4.1.4.1) for the cell's N_ID with non-coherent sums over groups of 12 DMRS, estimates the channel at the DMRS by least squares, interpolates it to the data subcarriers, equalizes, descrambles (38.211 section 7.3.3.1, with v from the beam index) and recovers 512 LLRs from the 864 received bits by combining repeats and undoing the sub-block interleaver (38.212 section 5.4.1). A successive-cancellation decoder (``ssbv_polar_sc``) decodes the N = 512, K = 56 polar code of 38.212 section 5.3.1 with the PBCH input interleaver. The unit then checks CRC24C over the 32 payload bits, re-encodes the decoded word, maps it back to QPSK and accumulates the EVM against the equalized symbols.

Decode budget
~~~~~~~~~~~~~

The 512x64 work buffer can only be read every second cycle, so the steps share the 30,000 cycles as follows.

=======================================================  ======
Step                                                     Cycles
=======================================================  ======
Frequency correction and FFT of five symbols             11,500
SSS over 336 hypotheses                                  5,500
DMRS search, channel estimate, equalizer, rate recovery  5,000
SC decoder and CRC                                       5,000
Re-encoding, EVM and record                              2,000
Margin                                                   1,000
=======================================================  ======

Report and statistics
---------------------

``ssbv_report`` assembles the record and sends it east from a register at the east pins. It counts records, CRC passes and EVM per beam, searched windows, completed correlations, dropped peaks and overruns for the current sweep.

A sweep is closed by a timer, so that a missing beam or a silent transmitter is still reported. The timer counts window samples while the search runs and closes a sweep every SWEEP_PERIOD samples. It starts unaligned when the search is enabled. At the first peak after that, it is set so that the sweep opened SWEEP_GUARD windows before the peak's window, and it is then aligned until REALIGN or the next enable. When a sweep closes, the counts are copied to the snapshot registers, the expected beams of BEAM_MASK without a record are marked missing, the live counts are cleared, the search step advances where there is more than one step and the sweep had no record, and SWEEP_DONE is raised. SWEEP_CLOSE closes a sweep at once in the same way.

Release 1.1 (ID revision 0x02) adds the beam-quality alarm. The unit compares the EVM code of every record whose CRC passed with EVM_LIMIT, which comes straight from the register file as THRESHOLD does for the peak tracker, and a code above the limit is an alarm. For the open sweep it counts the alarms, marks the beams that had one and keeps each beam's worst passing EVM code. The close copies these with the other counts and raises EVM_ALARM together with SWEEP_DONE when the closed sweep had an alarm, so the event always matches the snapshot. The register file gains EVM_LIMIT, SNAP_ALARMS, IRQ bit 5 and the worst EVM in SNAP_BEAM\ *b*, as the interface description gives them.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Instances
     - Macro
     - Use
   * - one bank in each lane
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 8 rotations x 32 words. One read a cycle by its lane. Written from the register file only while the search is stopped. Clocked ahead of the lane's clock gate, so that loads reach a disabled lane
   * - four ring macros in ``ssbv_capture``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4,096 HB1 samples (1.07 ms), two to a word with the even sample in bits 31:0. Written by HB1, read by the FFT unit
   * - work buffer in ``ssbv_fft``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Three FFT symbols (words 0 to 383, two bins a word), LLRs and scratch

The slow Liberty gives a clock-to-output time of 5.13 ns for the bank and 6.42 ns for the 512x64 macro, 5.71 and 7.15 ns with the late derate of 1.113, against 7.46 ns of period less setup uncertainty. Every bank output therefore goes straight to a flop beside the macro. A 512x64 read cannot fit one cycle, so the RTL never accesses a 512x64 macro in the cycle after a read, neither to read nor to write, and captures its output exactly two cycles after the read. The kit's model holds the output through a write, but its datasheet does not say so and its Liberty arc from the clock to the output has no condition, so a write there would launch a new output inside the two-cycle path. Within those two cycles the ring's output passes one four-way select. The constraints carry a two-cycle multicycle path from those macros, and testbench assertions in the macro wrapper check the rule. A_DLY is tied high, the BIST inputs are held inactive, and A_BM is all ones.

Size
----

The first synthesis of the full RTL at LANES = 9 (commit 490797c, slow corner, inferred clock gates, every register kept) gives 147,492 cells, of which 125,307 are logic cells without buffers, and 23,736 registers. The plan's estimate of about 108,000 cells was low, mostly in the lanes, whose 16-by-4-bit multipliers, two sets of segment accumulators and broadcast registers come to 7,800 cells each rather than 5,500. Nothing was padded or cut, so the planned size is corrected here.

==================  ==========  =========  =========
Unit                Estimate    Cells      Registers
==================  ==========  =========  =========
Lanes (nine)        49,500      70,563     7,083
Broadcast stages                428        417
Window              8,000       10,003     4,411
HB1 and HB2         5,000       10,211     2,472
Ingress             500         235        104
Capture             1,500       599        134
Peak tracker        2,000       5,941      913
FFT, SSS, sync      15,000      19,614     2,917
PBCH, polar         20,000      21,577     3,507
Report              3,000       4,093      1,350
Register file       4,000       2,106      424
Top-level buffers               2,116
Total               108,500     147,492    23,736
==================  ==========  =========  =========

HB1 is larger than the plan allowed because its 71 taps need a 71-sample delay line, which the plan's 5,000 cells for both filters did not foresee.

RTL freeze
~~~~~~~~~~

The RTL of commit 490797c is frozen. The layout runs R1 to R3 called for no RTL change, and a later change needs a reason from a report, a review or a failing test. Three changes have followed: one on review finding C3 (a window detects only above an energy floor, and a decode without reference power reports CRC fail), one on run record R6 (no 512x64 access between a read and its capture, 74 flops), and one on failing tests of the decode chain and the sweep timer (run record R12): FFT windows that end inside the cyclic prefix and the fine correction from the PSS and SSS, a zero sum with phase 0, the sweep timer aligned from the peak tracker's push, and the PBCH read register loaded only in its capture cycle. The release 1.1 patch, the derivative and the fast grade carry the same changes, and every design was laid out again (run record R12). The beam-quality alarm of release 1.1 leaves this RTL as it is and comes as a patch (Release 1.1 ECO). Flow run F12 on that RTL has a die of 3,603.84 x 1,806.84 um (6.51 mm2) at 61.9% after the scan swap. Measured on the frozen RTL, synthesis gives 2.43 mm2 of standard cells with plain flops and 2.74 mm2 with every flop at the scan-flop area, and the 14 macros take 1.20 mm2. At 62% starting utilization that makes the outline below: a core of 3,562 x 1,784 um and a die of 3,602 x 1,807 um (6.51 mm2). After the clock tree, repair, tie cells and routing the cells take 3.06 mm2, 67% of the core (flow run 6).

Floorplan
---------

The outline follows the plan's region table, scaled to the synthesized netlist. Every flop is counted at the scan-flop area, which gives 2.74 mm2 of cells and 1.20 mm2 of macros. At 62% starting utilization that makes a core of 3,565 x 1,784 um and a die of 3,605 x 1,807 um (6.51 mm2, aspect 2.00). The core is wider than the ring row with its halos (3,338 um). The four ring macros stand along the south edge in MX with their pins facing north, the nine banks form two rows back to back in the middle third (banks 0 to 4 in MX facing north, banks 5 to 8 in R0 facing south), and the work buffer sits in the north-east corner with its pins facing south. Samples enter on the west edge, the three east streams leave on the east edge, and AXI4-Lite, clocks, resets and scan enter near the middle of the north edge. Each lane is placed against its bank's pin edge, the front end and window on the west side, and the decode chain in the east field and the eastern north band.

Clock tree and power grid
-------------------------

Both clock trees start at their north pins and are built together to one insertion delay of at most 3.0 ns at the slow corner, with at most 0.6 ns of skew over both trees and the SRAMs' clock pins. The grade allows 0.4 ns of slew on clock nets at every corner, but the sign-off holds register clock pins to 150 ps at the typical corner, so the tree is built to 0.2 ns at the slow corner. A clock gate comes in drive 1 only and drives at most about 30 fF before a buffer. The ``clk_cfg`` tree has only 324 registers, so a chain of buffers at its root brings its mean latency to that of ``clk_core``.

The trunk nets, from each root down to the last buffer level, carry a rule of twice the width and twice the spacing on Metal4 and Metal5 and run on those layers, apart from pin access. The leaf nets use the default rule.

The grid has Metal1 rails, TopMetal1 and TopMetal2 straps, and the block's supply pins on TopMetal2. Metal5 straps over every SRAM join its Metal4 supply pins up to TopMetal1. At the long-life grade the grid's DC current density stays within 80% of the technology LEF's limits, which we take as the 125 C values. TopMetal2 lines wider than 5 um keep 5 um of space to their neighbours where they run side by side for more than 50 um (rule TM2.bR). The project's own layout checks measure all of these on the routed layout (Post-layout checks).

Timing constraints
------------------

Each sign-off mode has one SDC. ``ssbv_func.sdc`` holds ``scan_en`` and ``scan_mode`` at 0 and gives the clocks 7.692 and 15.384 ns and the port budgets, which count from the mean clock arrival at the registers once the tree is built. ``ssbv_shift.sdc`` holds both at 1, runs both clocks at 40 ns and gives every port 40% of its period. The layout flow repairs against ``ssbv_flow.sdc``, which is the functional SDC with ``scan_en`` left free and hold timed from the reset ports, so that one repair covers the scan enable tree and the shift paths. It also builds data slew to 0.8 ns, because the sign-off extraction reads long routed nets up to 15% slower than the flow's own. The hand-off timing views are written from ``ssbv_views.sdc``, which reads the functional or the shift SDC without port drivers and loads (the parent design brings them), one session for each mode and corner. The hand-off also carries each mode's constraints as the timer resolved them on the routed layout (Integrating the SSB verifier).

Scan
----

Flops become scan flops after the floorplan and are stitched by location into 16 chains after the first global placement. The register side holds only 324 flops, a fifth of a chain, so its flops head chain 15, which then passes into ``clk_core`` flops through a lockup latch (``scan_lockup_15``, ``sg13g2_dllrq_1`` with its reset tied off). The latch sits on the clock net of the last ``clk_cfg`` flop and is open while ``clk_cfg`` is low, so it holds that flop's data for half a cycle and the first ``clk_core`` flop behind it has half a shift cycle of hold margin whatever the skew between the two trees. The other 15 chains stay on ``clk_core``, and no chain ends on a synchronizer's first stage. Each chain takes its ``clk_core`` flops from a vertical strip, chain 15 the strip under the register side, and walks it in rows of 20 um from south to north, so that every chain ends near the scan pins. On flow run F12 the chains hold 1,488 to 1,489 flops. ``scan_in[15]`` is timed on ``clk_cfg`` and every scan output on ``clk_core``. With ``scan_en`` low the latch feeds only a scan data pin that its flop does not select.

Release 1.1 ECO
---------------

Release 1.0 (commit 71ba79c, flow run F12, signed off in whole sign-off run 5) is with chip assembly, and the beam-quality alarm came after hand-off. Chip assembly keeps the block's pins, outline and power grid. We therefore make release 1.1 as a functional ECO on the released layout, not as a new layout, which would place and route every cell of the block again. The block's own layout is built again only for an RTL change of the block, on the same floorplan and with release 1.0's pins at their boxes (``flow/ssbv_pins.txt``), and the ECO then runs on that layout (flow run F13 and ECO layout X22, run record R12).

The ECO leaves the block's RTL, testbench and flow scripts as they are, so that ``make`` builds the block's database unchanged and the ECO starts from it. The RTL, testbench and model changes are a patch under ``eco/eco1/``, which ``make`` applies to a copy in ``build/ssbv_eco1/src``. The documents change in place instead, and every field that the change adds is marked with ID revision 0x02.

Steps
~~~~~

The ECO is one scripted stage, ``make eco``. It starts from the released final database ``build/ssbv/6_final.odb`` of flow run F12 and writes to ``build/ssbv_eco1``.

1. The patched RTL is synthesized with the release's synthesis script, with register names kept.
2. The new netlist is compared with the released one register by register. Synthesis of the patched RTL restructures logic all over the block, so the comparison takes three steps. A register whose fan-in cone has the same structure in both netlists (buffers, inverter pairs and the choice between NAND and AND cells aside) is unchanged. The others are simulated on 4,096 random patterns with their cut points shared, and a difference there marks a changed register. Those that agree are proved equal by the equivalence checker on their cones where a cone has up to 150 cells, and the larger ones (arithmetic in the lanes, the FFT and the decoder, whose RTL did not change) rest on the simulation and on the equivalence check of the final netlist. The fan-in cones of the changed and added registers are then copied into the database, reusing every released net whose cone matches, and cells left without a load are removed. Every other cell and net stays as it is.
3. The new cells are placed in the free sites nearest their drivers and loads, with every released cell locked. New flops are scan flops and keep the clocking that the patched synthesis gives them. New sinks join the released clock tree at its lowest level, where its registers and gates are clocked, so that they see the clock when their neighbours do. A flop whose siblings are ungated (IRQ_STATUS and the event hold flops, EVM_LIMIT, the alarm counts) stays ungated: it takes a released net that clocks registers within 50 um, with room under the kit's fanout limit of eight, a clock slew under 0.13 ns at the slow corner and an arrival within 0.05 ns of the registers around it, or else shares a new leaf buffer with up to seven neighbours. A gated group hangs from a new gate, which drives a buffer at the group's centre, so that four or eight flops spread over up to 200 um keep a sharp edge. Where the released design already has a gate with the group's enable (the snapshot registers, which all load at a sweep close), the new gate takes that gate's enable, one gate for every eight flops, because two new sinks on each released snapshot leaf slowed those leaves enough to break hold from the live counts by up to 0.18 ns in the first ECO layouts. Each new leaf buffer and gate takes the net, among the nets that clock registers or gates and the branch nets just above them, whose arrival plus the measured delay down to its flops comes nearest to the median arrival of the released registers within 150 um, preferring nets within 80 um. No net takes a new sink where a register below it has under 0.15 ns of hold on the released layout or captures a transfer between the clocks, so that the released registers keep their hold and the clock-pin allowance stands, and no branch net driven by a buffer of drive 1 or 2 takes one, since a long new wire there delays every register below it. The net between a new gate and its buffer is a trunk and takes the trunk rule. New ``clk_cfg`` flops join scan chain 15 ahead of ``scan_lockup_15``, and new ``clk_core`` flops join the other chains, so that the 16 chains stay within 10% and the lockup latch stays the only one.
4. The new and changed nets are routed, antennas and timing are repaired on those nets alone, the rows are filled again, and the netlist, parasitics, DEF and GDS are written.

IRQ_STATUS[5] must not go behind a clock gate. A drive-1 gate would clock it about 0.1 ns after its ungated siblings at the fast corner, and the tightest ``clk_core`` to ``clk_cfg`` hold leaves only 0.102 ns on flow run F12 (hand-off run H3). That margin is what lets chip assembly leave 0.10 ns between the clock pins (review finding E2).

Sign-off
~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/ssbv_eco1.toml``, with the block's locked limits unchanged. A ``[frozen]`` table holds it to its start: the pins, the pin order, the outline and the placement, with every removed cell listed with its reason. Its goals are its own:

- no released cell moved
- a maximum of cells added
- a maximum of cells removed
- a maximum of nets rerouted

The three maxima are sized from the cones of the patched synthesis before the first ECO layout and are not raised after it, so that an ECO that grows beyond its change fails. At the fast corner, every transfer between ``clk_core`` and ``clk_cfg`` must keep at least 0.10 ns of hold slack, the clock-pin allowance that the integration notes give chip assembly (Integrating the SSB verifier, Clocks). It is measured by the project's own script.

Figures
~~~~~~~

The figures are those of ECO layout X21 (run record R9), on the release's floorplan and power grid.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Registers
     - 23,983, of which 172 new and 39 with a changed cone
   * - Cells planned from the patched cones (with 24 new clock gates and 173 ties)
     - 1,357
   * - Cells added by the stage, removed, moved
     - 2,258 (22 new clock leaf buffers, 24 buffers after the new gates, 861 by repair), 389, 0
   * - Nets changed by the stage
     - 3,361 (2,506 before repair)
   * - Scan chains
     - 1,497 to 1,500 flops
   * - Cross-clock hold at the fast corner, hand-off parasitics
     - 0.104 ns core to cfg, 0.180 ns cfg to core
   * - Clock skew over both trees and the macros (own clock check)
     - 0.536 ns at the slow corner, within the plan's 0.6 ns (0.479 ns on F12)
   * - Clock slew (own clock check; sign-off's register clock slew at the typical corner)
     - 0.268 ns at the slow corner, within the grade's 0.4 ns; 146.7 ps, within 150 ps
   * - Released registers clocked later than on F12
     - 1,042 by more than 0.05 ns at the slow corner, by up to 0.15 ns, below the clock nets that took new sinks

The sign-off's figures of the ECO layout (slack, power, nets rerouted) are in run record R9.

Release 1.2 derivative
----------------------

A second radio unit, for small cells, needs the same monitor at a lower cost and accepts a search that takes three SSB periods. Release 1.2 is ``ssbv_lanes3``, release 1.1's function with three lanes instead of nine. It is a new layout with its own outline, not an ECO. An ECO keeps the released outline, pins and every released cell, so six lanes and their banks would stay on the die, and the cost is the reason for the derivative. The requirements allow 3 to 12 lanes. Its ID reads 0x55B7_0203 (revision 0x02, three lanes).

Search in three steps
~~~~~~~~~~~~~~~~~~~~~

Each lane still tests one N_ID2 at two frequency offsets, so a window gets 6 of the 18 hypotheses, and step *t* covers N_ID2 = *t* at all six bins (Hypotheses). A core reset starts the search in step 0. A sweep close advances the step only if the closing sweep had no record. Once the unit's own cell is found, the search stays on its N_ID2 and every sweep reports every beam. After the first sweep without a record it moves on, so it finds the cell again within three sweeps. If every close advanced the step, a healthy unit would report every beam missing on two sweeps in three, and a real loss or alarm would be seen only every third sweep (design review finding D2). The close decides with the live record count that it copies to SNAP_RECORDS, so the step and the snapshot agree. A record that arrives after its sweep has closed, from a peak late in the sweep, counts in the next sweep and holds the next step for one sweep. The next sweep without a record then moves the search on. The close copies the step to SNAP_MISSING[17:16], so software can tell a beam that was searched and missing from one whose N_ID2 was not searched. At LANES = 9 there is one step and the field reads 0. The rules that software sees are in the interface description (Interface of the SSB verifier, Search steps).

Sources
~~~~~~~

The derivative is built from the released sources. Make copies the released RTL, testbench and model to ``build/ssbv_lanes3/src``, applies the ``eco1`` patch and then the derivative's patch ``derivative/lanes3.patch``, and writes the derivative's design file, which sets the define ``SSBV_LANES`` to 3. The lane count has this one source. The top takes its ``LANES`` parameter from the define, and synthesis, the sign-off bench, equivalence, the four-state run and the scan shift read the design file's defines, so nothing overrides a parameter. The patch holds the step rule and the snapshot field of the report unit, the define, and the testbench and model changes for three steps. Without the define the patched RTL has nine lanes and one step, and the rule and field change nothing.

We keep the derivative's changes in a patch so that they change neither the block's nor the ECO's sources, and the synthesis of the block and of the ECO reads the same files with or without the derivative. The synthesis and equivalence scripts pass the design file's defines instead of a ``LANES`` parameter. A new layout of the derivative keeps the pins of its routed layout L1 at their boxes (``derivative/lanes3_pins.txt``). The floorplan script and checks take the macro count, the ring's fit and the outline bound from the level being built.

Size, memories and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at LANES = 3 gives 96,489 cells, of which 18,755 are registers, and 1.97 mm2 of standard cells with every flop at the scan-flop area. The eight macros take 898,977 um2.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Instances
     - Macro
     - Area
   * - Banks of lanes 0 to 2
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 3 x 49,489 um2
   * - Capture ring, four macros
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4 x 150,102 um2
   * - Work buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 150,102 um2

At 62% starting utilization the cells and macros need a core of about 4.62 mm2, 3,040 x 1,520 um at 2:1. The released ring row (3,338 um with its halos) is wider than that, so the derivative stands the ring as a block of two rows of two macros in the south of the core. The lower row is in MX with its pins north, the upper row in R0 with its pins south, and the channel between them holds the ring's write and read pipeline. The block is 2 x 784.48 + 3 x 40 = 1,689 um wide with its halos. The three banks keep the block's arrangement, banks 0 and 1 in the north row facing north and bank 2 under bank 0 facing south, with their lanes against them and gaps of at least 40 um between columns. The work buffer stays in the north-east corner. Flow run L1 has a die of 3,080.64 x 1,546.02 um (4.76 mm2, aspect 1.99) at 61.9% after the scan swap, with the cells at 67% of the core after finishing (run record R10).

What chip assembly sees
~~~~~~~~~~~~~~~~~~~~~~~

The ports, their edges, clocks, modes, constraints and the register map are those of release 1.1. The derivative differs in its outline and pin positions, its eight macros, its ID, the step field of SNAP_MISSING, a hypothesis count of 6 per window (SNAP_CORRELATIONS / SNAP_WINDOWS), and a search that finds a cell within three sweeps. Its hand-off set has the block's files (Integrating the SSB verifier, Release 1.2).

Release 1.3 fast grade
----------------------

The next radio unit clocks its monitor from 153.6 MHz, twenty times the observation sample rate. Release 1.3 is ``ssbv_fast``, release 1.1's function (nine lanes, the beam-quality alarm, ID 0x55B7_0209) with ``clk_core`` at 6.510 ns and ``clk_cfg`` at 13.020 ns, synchronous at half rate with aligned rising edges, on a layout of its own. Scan shift stays at 25 MHz. Every other target holds as for the block: the slow corner with OCV and the stacked aging derate, the uncertainties, the port budgets in ns, forwarding in exactly 3 cycles, a PSS report within 80 cycles, clock insertion and skew, the grade, IR drop, the outline rule and DRC and LVS.

Sources
~~~~~~~

The fast grade is built with ``make LEVEL=ssbv_fast`` from the released sources, as the derivative is. Make copies the released RTL, testbench and model to ``build/ssbv_fast/src`` and applies the ``eco1`` patch, the fast grade's bench patch ``derivative/fast_bench.patch`` and its RTL patch ``derivative/fast.patch``, which also sets the design file's clocks. The released sources do not change, so releases 1.0, 1.1 and 1.2 keep rebuilding byte for byte. Its constraints are in ``constraints/fast``: the functional mode sets the two periods and takes the block's clock, grade, scan and port files, and the shift mode is the block's. The bench patch is described in the test plan (Fast grade).

Cycles at 153.6 MHz
~~~~~~~~~~~~~~~~~~~

A sample now arrives every 20 cycles instead of 16.9, a window every 80 cycles instead of 67.7, and SSBs six symbols apart are 65,800 cycles apart instead of 55,700. The decode chain's budgets therefore get easier. The lanes must still keep up with windows 64 cycles apart, which the interface allows (samples 16 cycles apart), so no lane stage may add a cycle per window, and the bench runs that spacing.

Each path has 6.28 ns at the slow corner with the late derate, the period less 0.23 ns of uncertainty, against 7.46 ns at 130 MHz. Clock-to-output, setup and the clock take about 1 ns of it, so logic and wire get about 5.3 ns. The 256x32 bank's read takes 5.13 ns in the kit's model, 5.71 ns with the late derate, which leaves 0.57 ns for the wire, the capture flop's setup and the clock. The 512x64 macros take 7.15 ns with the derate and keep the two-cycle read rule (13.02 ns) with its testbench assertion.

Where the registers go
~~~~~~~~~~~~~~~~~~~~~~

The registers were decided from a timing run of release 1.1's routed layout X21 at the new periods, with its clock tree, parasitics and derates, not from placed timing, which has ideal clocks (design review finding F2). The run found 2,619 endpoints with less than 0.3 ns of slack, in every unit, and a worst slack of -0.625 ns (run record R11). Every such path got a register inside its unit and inside one clock domain, or a change of the logic that removes the late part without a new cycle, except the paths listed below. Each unit keeps its throughput: a lane word per cycle, 64 words per window and a butterfly per cycle. A transfer from the register side now ends in a core copy of the setting, so no path runs from a ``clk_cfg`` flop through logic into a ``clk_core`` flop, and the phase rule holds as before (Clocks and resets).

The table gives the new registers by unit, each with the worst path of the X21 run that asked for it. Run record R11 lists every register group.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Unit
     - Change
     - Path that asked for it (X21 slack)
     - Cycles
   * - Lanes
     - The bank's read register has no enable and follows the macro every cycle. Each tap registers its complex product (8 x 21 bits in place of the 46-bit word). The segment and metric adders take their load, keep and restart from registers decoded a cycle early
     - ``bank_rdata`` to ``word_i`` (-0.590), ``stage_rot`` to ``acc_q`` (-0.597), the bank's pins to ``bank_rdata`` (-0.474), the broadcast to ``word_i`` (-0.577)
     - none
   * - Lanes
     - A squarer operand register after the segment queue, a cycle of its own for the comparison of the two rotations, and a plain output register for the lane's best metric
     - ``queue_rot`` to ``square`` (-0.536), ``metric`` to ``best_metric`` (-0.092), ``best_metric`` to the peak tracker (-0.234)
     - 3, PSS report
   * - Window
     - A registered energy squarer operand with the add and load decided a cycle ahead, and two copies of the broadcast's word number
     - ``arrival`` to ``square`` (-0.547), ``read_word`` to ``bc_samples`` (-0.162)
     - none at the ports
   * - HB1, HB2
     - HB1 takes its line entries a cycle ahead, keeps the coefficients as radix-4 Booth digits in three parts with registered products, and sums, rounds and saturates in stages of their own. HB2 keeps its sum in carry-save form and adds it in the next stage
     - ``step`` to ``pair_i`` (-0.553), ``pair_q`` to ``low_q`` (-0.505), ``pair_i`` to ``out_data`` (-0.500)
     - 3, PSS report
   * - Peak tracker
     - Registered digit products for the detection limit, added in two halves; the three lane groups compared pairwise at once; a registered detection and span decision; a core copy of SPAN
     - ``threshold_left`` to ``limit`` (-0.409), ``group_held`` to ``winner_metric`` (-0.209), ``span`` to ``queue_seg`` (-0.098, from ``clk_cfg``)
     - 1, PSS report
   * - Report unit
     - Each record registered on arrival; core copies of EVM_LIMIT, SWEEP_GUARD and SWEEP_PERIOD; the window index and trigger window registered in the unit; a copy of the close for the snapshot enables
     - ``sweep_guard`` to ``elapsed`` (-0.623, from ``clk_cfg``), ``evm_limit`` to ``live_alarms`` (-0.444, from ``clk_cfg``), ``window_index`` to ``aligned_age`` (-0.410), the record into the alarm's clock gates (-0.128)
     - 1, record
   * - Report unit
     - The reset and the close or clear select after the counters' adders rather than feeding them
     - ``u_rst_core.second`` to ``sweep_count`` (-0.590)
     - none
   * - Ingress
     - The forward path's register at the east pins is a unit of its own, ``u_fwd_east``, placed at the pins as ``u_pss_east`` is; the overrun flag is a flop of its own
     - ``fwd_tdata`` to its pins (-0.144), ``spacing`` to HB1's clock gates (-0.010)
     - none
   * - FFT unit
     - A single factor register in front of the multipliers, the correction factor chosen a cycle early, the rounding added with the first product, the butterfly's pair position registered a cycle ahead; the SSS search registers its signs, powers and final metrics and keeps 21 times the best; the CORDIC sets up the next iteration while one runs; the ring count and trigger window registered on arrival
     - ``product_5`` to ``product_b`` (-0.625), ``x0_window`` to ``sum_q`` (-0.623), ``request_3`` to ``correction`` (-0.586), ``iteration`` to ``cordic_angle`` (-0.570), ``sample_count`` to ``available`` (-0.569)
     - 1, while a decode waits for the ring
   * - PBCH unit
     - The shared multipliers form each product from two registered half products; the EVM code checks saturation in a cycle of its own and takes two cycles a division step; the polar decoder's lanes and tree PEs take their selects from registers set a cycle ahead, and a PE computes f from b + a and b - a; the equalizer shifts in stage 0 and limits in stage 1; the search and channel estimate keep their own copies of their selects
     - ``operate_stage`` to a lane result (-0.485), ``depth_select`` to ``depth1`` (-0.457), ``s1_scramble`` to ``expect_q`` (-0.513), ``shift_amount`` to ``y_q`` (-0.508), ``a1_reg`` to ``p1`` (-0.454)
     - 22, record

Some paths of the list keep release 1.1's logic, because a register there would add a cycle to every product or every SSB, or would change the reset or a port's timing: the reset port into the synchronizer's first stage, the synchronized core reset's fan-out into the other units (a copy of the second stage for each group of units would let the first stage feed several flops, which the sign-off's synchronizer rule forbids, so layout buffers the fan-out), ``rpt_tdata`` from its register to the pins (a placement matter), the NCO's phase product and sample input and the multipliers themselves, the frequency measurement's accumulation (-0.053), and 43 endpoints of the PBCH unit (the channel estimate's slope term, -0.138, the error power, the adders behind the products, -0.268, one estimate-to-column adder and the search seed). Each is listed with its reason in R11. The PBCH unit's records must not move by more than about 23 cycles a record, because the testbench's replay of the trigger queue cannot decide a record within 100 cycles of a peak, and records in ``lmax8`` follow each other. On the fast grade's own layout these paths meet 6.51 ns.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Latency (cycles of ``clk_core``)
     - Release 1.1
     - Fast grade
   * - Forwarding, ``obs_`` to ``fwd_``
     - 3
     - 3
   * - PSS report, completing sample to ``pss_tvalid``
     - 43
     - 50
   * - Decode, the SSB's last sample to ``rpt_tvalid`` (testbench workload)
     - 13,780
     - 13,806
   * - PBCH result to ``rpt_tvalid``
     - 1
     - 2

The PSS report's 50 cycles are made up as in PSS report latency, with HB1 at 24, HB2 at 3, the segment power at 4, the lane best and maximum over lanes at 5 and the threshold and span decision at 3. The decode stays within its budget of 30,000 cycles.

Three settings act later than in release 1.1. A write of SWEEP_GUARD, SWEEP_PERIOD or SPAN reaches the core one core cycle after its ``clk_cfg`` edge. EVM_LIMIT keeps its rule exactly: a record whose ``rpt_tvalid`` rises at the ``clk_cfg`` edge of an EVM_LIMIT write or earlier is judged against the old limit. HB2's six-entry odd line is cleared by the core reset shifting zeros into it, so its start relies on the interface's shortest core reset of 8 cycles, and an elaboration check limits a line cleared this way to 8 entries. A PBCH result in the last cycle before a core reset is no longer sent, which the interface's rules at ``rpt_tvalid`` allow.

Bank clocks
~~~~~~~~~~~

After the bank's derated read only 0.57 ns remain, so each bank's clock pin must see the edge before its read registers do, less the derate on the branches that they do not share (design review finding F4). The tree builder hangs the macros on branches of their own, and on the first layouts some banks and 512x64 macros stood up to 0.4 ns ahead of the registers, which pulled against the skew limit of 0.6 ns over both trees and the macros. After the tree is built, ``flow/bank_clock.tcl`` gives each bank and its 32 read registers a small tree of their own: a strong buffer next to the bank's clock pin drives the pin and four leaf buffers, one for each eight read registers. The leaf stage gives the bank its lead, about 0.18 ns at the slow corner with the derates, and the stage fails where a lead falls under 0.03 ns. The small tree hangs from the ungated ``clk_core`` net, within 400 um of the bank and with room under the fanout limit, that brings the read registers nearest 0.06 ns above the registers' median latency, so that the bank and its registers sit in the middle of the registers' spread. Each 512x64 macro gets a buffer of its own, hung the same way near the median. Only nets reached from the clock pin through buffers alone are taken, so no register or macro changes its clock gate.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Flow run
     - Skew over both trees and macros, slow corner
     - Bank leads
   * - A4, slowed read leaves (frozen RTL)
     - 0.696 ns
     - +0.008 to +0.115 ns
   * - A6, small bank trees
     - 0.398 ns
     - +0.175 to +0.208 ns

A check of the routed layout measures every bank's lead and read slack (Post-layout checks), and run record R11 gives the figures of each run.

Size, outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of release 1.1's RTL at 6.51 ns gave 151,033 cells, against 147,933 at 7.692 ns, and the fast grade's budget is 160,000 (design review finding F1). The fast grade's RTL gives 152,458 cells, 26,837 of them registers (1,854 more than release 1.1), and 2.60 mm2 of standard cells. With every flop at the scan-flop area the cells take 2.94 mm2 and the 14 macros 1.20 mm2, so 62% asks for a core of 3,653.76 x 1,829.52 um and a die of 3,694.08 x 1,852.20 um (6.84 mm2, aspect 1.99). The floorplan is the block's, scaled to this outline. The signal pins stand on release 1.0's edges in release 1.0's order. On the first layouts the pin placer chose the slots on each edge and the floorplan dealt the pins out to them in release 1.0's order. ``derivative/fast_pins.txt``, which ``scripts/pin_order.py`` writes from the routed DEF of flow run A6, now gives each pin its layer and box, so that a new layout keeps release 1.3's pins, and the pin-order check also holds the list's order against the block's routed DEF. Because these pins come from an earlier layout, the timed global placement can leave a port's buffer far inside the die, halfway to its loads, and a hand-off view then lumps that whole wire into the pin's capacitance. The fast grade's placement therefore moves every port buffer onto its pin before repair and legalization (``derivative/fast_place.tcl``).

The fast grade's RTL is frozen at commit 966e29f, which differs from the RTL of flow run A3 only in the reset synchronizer: sign-off run T1 failed its crossing check on the copies of the second stage (run record R11). Synthesis of the frozen RTL gives 152,642 cells, 26,833 of them registers, and the same outline, a die of 3,694.08 x 1,852.20 um (6,842,175 um2) at 61.9% after the scan swap. A later change needs a reason from a report, a review or a failing test, and the one change since carries the block's changes of run record R12 into the fast grade's pipelined units, with the window count taken from the peak tracker's committed decision. The locked die bound stays at the requirements' 7,000,000 um2 until the frozen netlist's die, at 62% plus 0.5%, is put in the locked limits (design review finding F5).

Related documents
-----------------

The ports, registers and their rules are in the interface description (Interface of the SSB verifier). The units' buses are in Unit interfaces, the search path's pipeline in PSS search path as built, the decode chain's arithmetic in FFT unit and PBCH decoding, the register file's finer points in Register file details, the reference model and stimulus in Reference model and test stimulus, and the test plan in the testbench description.
