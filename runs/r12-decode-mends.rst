R12: decode chain and sweep timer mends, every design laid out again
====================================================================

Simulation of the four designs from the specification found four faults in the RTL and one register that broke the reason of its timing exception. The mends went into the block's RTL, the ``eco1`` patch and the derivative's and fast grade's patches, each with a test that fails before it and passes after it, and every design was then laid out again: flow run F13 for the block, ECO layout X22 on F13 for release 1.1, L2 for the derivative and A7 for the fast grade, and A8 for the fast grade again once its hand-off views had shown a fault of A7's placement (Hand-off sets). Every run was built at 8 threads from synthesis.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - EVM codes far above the injected EVM: 7 to 45 without noise with the PSS start on time, 46 to 92 one HB1 sample late, means of 15 to 102 at 1% noise
     - Each FFT window ended where the next symbol's cyclic prefix begins, and HB1 spreads every symbol over 17.5 HB1 samples to each side. The refinement came from the 18-sample prefix of symbol 1, all of it within HB1's spread of the neighbouring symbols, and was tens of units off. One unit turns symbols 1 and 3 apart by 0.2 degrees, and the channel estimate, their sum, then reads about 1.6 codes more
     - The windows end 8 samples early and take their last 8 inputs from the prefix, turned cyclically, and the NCO counts from the start of symbol 0's window. The prefix gives a first increment, with which the unit transforms the PSS (symbol 0) and symbol 2. After the SSS search it correlates the known PSS and SSS on their 127 subcarriers, 548 samples apart, and the fine refinement from that phase sets the increment for symbols 1, 2 and 3 (FFT unit, Fine correction)
   * - A zero sum gave phase 0.2775 turn (residual 284 where 0 was due)
     - Every CORDIC rotation took y = 0 as positive and added its angle
     - The angle stays at 0 for a zero sum
   * - REALIGN ignored a peak that waited in the trigger queue behind another or was dropped at a full queue
     - The timer aligned on a rising edge of the queue's head
     - The peak tracker's push of each peak, queued or dropped, aligns the timer with that peak's window. A dropped peak aligns it too (Register file details, Sweeps and statistics)
   * - Fast grade: a window dropped by a stop was still counted in SNAP_WINDOWS
     - ``windows_searched`` and ``correlations`` came from the tracker's decision, while the report acted on the commit a cycle later, which a falling ``search_run`` clears
     - Both come from the commit
   * - The PBCH read register loaded in every cycle, also in the cycle after a read, while the 512x64 output may still settle. Nothing used that load, so no record was wrong, but the two-cycle exception on the macro's output did not hold for this register
     - The load had no enable
     - It loads only in the cycle in which its read's data arrives, two cycles after the read

The fast grade's patch also lost a comment that no longer held (one ``rst_core`` net since its RTL freeze).

The window's position and the fine correction
---------------------------------------------

The method was chosen in a floating-point simulation outside the repository: SSBs built with the project's generator (``tests/gen/nr.py``), HB1 with the block's taps, the 2:1 decimation, the block's channel estimate and EVM, the PSS start up to 1.5 HB1 samples early or late, alone and with the carrier's other subcarriers out to ±150 loaded at the SSB's power. Codes are 1,024 times the EVM.

With the true offset applied and no noise, the codes over every PSS timing were:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Window end before the symbol's end
     - 0 samples
     - 8 samples
     - 10 samples
   * - Lone SSB
     - 7.5 to 123.6
     - 2.9 to 7.5
     - 3.1 to 8.6
   * - Loaded carrier
     - 19.3 to 123.8
     - 5.1 to 9.7
     - 5.0 to 10.6

A window 12 samples early gave up to 15.3 on a loaded carrier. We took 8, an even number because the ring holds two samples a word. With the summed channel estimate an offset error of 2, 5, 10, 30 and 74 units gave 4.6, 8.7, 16.5, 48.6 and 120.1 codes on a lone SSB whose floor was 3.2. A channel estimate for each symbol alone was tried as well: it follows the turn between the symbols but not the intercarrier interference of the remaining offset, and gave 17.2 codes at 30 units and 41.6 at 74. The frequency itself had to be right to a few units.

Offset errors in units of 2\ :sup:`-20` turn a sample, and the codes with the 8-sample window, over eight SSBs at every timing:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - White noise
     - Prefix alone, worst error
     - With the fine correction, worst error
     - Codes, prefix alone against fine
   * - None, lone SSB
     - 22.6
     - 0.1
     - 4.2 to 36.5 against 2.4 to 4.2
   * - None, loaded carrier
     - 29.7
     - 0.1
     - 6.6 to 47.9 against 4.6 to 6.3
   * - 1%
     - 19.1
     - 0.5
     - 12.2 to 33.6 against 12.0 to 13.1
   * - 3%
     - 45.6
     - 1.9
     - 33.8 to 80.4 against 33.9 to 36.5
   * - 10%
     - 88.7
     - 3.3
     - 113.9 to 191.5 against 113.6 to 120.0

These figures are the basis of the accuracy that PBCH decoding (Re-encoding and EVM) now gives. The fine correction adds the transform of symbol 0, a second transform of symbol 2 and about 400 cycles: a queued peak takes about 16,700 cycles from the trigger to ``fft_done``, and a live SSB at one HB1 sample every 34 cycles about 5,100 cycles after the last sample of symbol 3's window (FFT unit, Sequence of a decode). The records of ``offsets`` came 11,300 cycles after the SSB's last sample, against 13,780 before.

Tests
-----

Each new test runs inside one of the design file's twelve runs, after the named test (Testbench, Follow-on tests), and each failed on the RTL before the mends:

.. code-block:: text

   ERROR evm_lone_0 SSB 1: EVM code 23, expected 2.0 to 9.0 for 0% injected
   burst: residual 284 for z = 0, expected 0
   PSS before silence: refinement -544, expected -1024
   STATUS 00000206: not ALIGNED after the peak in window 1143 following REALIGN 2
   stop trial 10: SNAP_WINDOWS 7, expected 6                            (fast grade)
   PBCH read register took ff02ff1ff2e6f870 other than in the second cycle after a work-buffer read

The last line comes from ``tb/run_probes.sh``, which builds the testbench with the checks that reach inside the block (``make bench-probes``), since the sign-off's bench may not. On the mended RTL all twelve runs of every design pass, and so do the probes.

Layouts
-------

A first layout of the block's mended RTL let the pin placer choose its pins. The routed DEF's pins then differed from F12's on the west, east and north edges, which chip assembly would have had to follow. The floorplan now takes each signal pin's layer and box from a list written from the released routed DEF (``flow/ssbv_pins.txt`` from F12, ``derivative/lanes3_pins.txt`` from L1, ``derivative/fast_pins.txt`` from A6, all by ``scripts/pin_order.py write --positions``), and ``make pin-order`` holds every level's routed DEF to its list, with a self-test that swaps two pins.

The first layout's die was 3,615.36 x 1,810.62 um (6,546,043 um2), over the block's locked bound of 6,540,000 um2, because the floorplan sized the core for 62% of the larger cell area, and F12's pins then stood inside the die. A new layout of a released design now keeps the released die (``RELEASED_DIE`` in ``flow/ssbv.mk``, ``derivative/lanes3.mk`` and ``derivative/fast.mk``), and the utilization follows the cells: 62.3% for the block, 62.5% for the derivative and 62.4% for the fast grade after the scan swap, within the floorplan check's 62 ± 2%.

The clock tree builder needed two more settings. On the first layouts it built the block's ``clk_core`` tree of inverters (5,648 of its 7,998 cells, with ``sg13g2_inv_16`` at the root), which it may do by default, and the ECO stage, which finds the nets that can take a new sink by following buffers from the clock pin, stopped:

.. code-block:: text

   eco: clk_core: 0 sink and last branch nets with room
   Error: eco.tcl, 811 no clock net with room for eco1_clockgate_0

The block and the derivative now ask for a tree of buffers only (``CTS_NO_INVERTERS``). L1's and A6's trees had no inverters. The fast grade keeps the builder's default, since with ``-no_inverters`` its lane clock gates saw up to 0.492 ns of slew and its skew rose to 0.597 ns. The block's buffer tree then left four ``sg13g2_buf_16`` on a 2.4 mm root net, whose far load saw 0.470 ns of slew at the slow corner against the limit of 0.4 ns. With ``CTS_BUFFER_DISTANCE`` at 200 um the tree took 28 levels and its latency held the reset synchronizer's first stage to -0.23 ns of hold; at 800 um the worst clock slew is 0.231 ns.

L2's first routed layout missed the cross-clock hold allowance once, at ``u_regs.core_in_reset`` (0.078 ns against 0.10 ns on the fast corner's hand-off parasitics). Both flow SDC files now give the transfers between the clocks 0.15 ns of hold uncertainty, the allowance on top of the 0.05 ns of every path, so that hold repair leaves it to them. The trunk check's self-test failed on L2 for a reason of its own: its 75 um of Metal3 stubs on the ``clk_core`` root net were 8.8% of L2's 868 um net, under the 10% share. The bad input now adds a fifth of the net's wire.

Results
-------

The first four layouts were built at 8 threads from synthesis with the stage scripts of commit 001ca4e. L2 was built twice and was byte for byte the same (DEF sha256 3a62f5b1). A8 was built from A7's synthesis, floorplan and grid, with the fast grade's placement script of Hand-off sets.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 15

   * - Figure (flow and own checks)
     - F13
     - X22
     - L2
     - A7
     - A8
   * - DEF sha256
     - 6d73572e
     - 2bf4df29
     - 3a62f5b1
     - 77bb10e1
     - 1f324e8c
   * - Setup, slow corner
     - +0.40 ns
     - +0.311 ns
     - +0.54 ns
     - +0.22 ns
     - +0.233 ns
   * - Hold, fast corner
     - +0.10 ns
     - +0.076 ns
     - +0.10 ns
     - +0.10 ns
     - +0.100 ns
   * - Skew, slow corner
     - 0.482 ns
     - 0.498 ns
     - 0.365 ns
     - 0.446 ns
     - 0.392 ns
   * - Worst clock slew, slow corner
     - 0.231 ns
     - 0.231 ns
     - 0.327 ns
     - 0.262 ns
     - 0.228 ns
   * - Cross-clock hold, core to cfg and cfg to core
     - 0.178, 0.340 ns
     - 0.170, 0.344 ns
     - 0.177, 0.301 ns
     - 0.229, 0.223 ns
     - 0.191, 0.248 ns
   * - Standard-cell area
     - 3.07 mm2
     - 3.10 mm2
     - 2.21 mm2
     - 3.30 mm2
     - 3.30 mm2

Every own check of F13, L2 and A7 passed with its bad inputs: floorplan and scan, the routed layout in both modes, clocks at every corner and mode, trunks, TopMetal2, pin order, cross-clock hold, equivalence of the routed netlist with the RTL, scan shift through all chains and the four-state run, and on A7 the bank reads (lead +0.174 to +0.204 ns, read slack +0.225 to +0.340 ns). Every own check of A8 passed as well, its bank reads with leads of +0.177 to +0.215 ns and read slack of +0.233 to +0.364 ns, and its 16 scan chains of 1,694 to 1,695 flops shifted through.

The routed layouts by unit, with the SRAMs in grey and the pins in white (F13, L2 and A8), and X22 with the cells of the patched cones and new registers in yellow and their repair cells in orange:

.. image:: images/units_f13.png
   :alt: Flow run F13 by unit

.. image:: images/lanes3_l2_units.png
   :alt: Flow run L2 by unit

.. image:: images/fast_a8_units.png
   :alt: Flow run A8 by unit

.. image:: images/eco1_x22_cells.png
   :alt: ECO layout X22 with the ECO's cells marked

The first ECO layout on F13 placed each new register at the centre of its neighbours, and the eight EVM_LIMIT bits, registers of ``clk_cfg`` whose loads sit in the report unit, landed up to 1.2 mm east of the register side. The nearest ``clk_cfg`` nets with room were that far away, the new leaf buffers arrived at 2.8 to 3.5 ns before routing against a target of 2.58 ns, and the clock check failed the slow corner:

.. code-block:: text

   clk_cfg registers       335    2.486    2.625    2.892
   FAIL skew slow_1p08V_125C func: 0.765 ns over both trees and the macros (at most 0.60)

The ECO stage now puts a new ``clk_cfg`` register at the centre of its module's released registers, by the register side's tree, as the THRESHOLD bits stand. On X22 the three new ``clk_cfg`` leaf buffers hang 87 to 157 um from their parents and arrive at 2.46 to 2.64 ns before routing. X22 removes the same 382 cone cells as the first ECO layout, which ``signoff/ssbv_eco1.toml`` lists, and its goals follow the plan by the configuration's rule: 1,331 planned cells, 833 released cone cells and 2,483 touched nets give at most 2,662 cells added, 833 removed and 7,449 nets rerouted. Every ECO check passed on X22 with its bad inputs.

Sign-off runs
-------------

Record runs of the block (whole sign-off run 8) and of the derivative (run S4) started side by side at 09:48 on commit 001ca4e, with ``-j 6`` each, with the kit's extra DRC rules as every non-release whole run of these two configurations has them. Run 8 passed lock, design, size, structure, bench (16 of 16, its runs 49 s in all), crossings, placement, antenna, grid, coverage and equivalence in its first 11 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 454 s
   PASS  equiv        6 of 6 items passed, 639 s
   make: *** [ci.mk:128: record] Killed

The first ECO layout's stage and then its checks ran beside the two record runs, the machine's memory reached 46.9 GB of 48.3 GB, and the kernel stopped run 8's sign-off process (19.3 GB) 24 minutes in. Nothing else may run beside two whole sign-off runs of this size.

Run S4 went on alone and gave SIGNOFF PASS in 169 minutes, 29 checks passed, and wrote its 20 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1352 s
   PASS  lvs          11 of 11 items passed, 2432 s
   PASS  clocks       16 of 16 items passed, 2894 s
   PASS  ir           2 of 2 items passed, 5329 s
   PASS  drc          3 of 3 items passed, 7418 s
   PASS  gatesim      24 of 24 items passed, 9832 s
   PASS  mutants      2 of 2 items passed, 10127 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS ssbv_lanes3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S1 (L1, release 1.2)
     - S4 (L2)
   * - Setup slack, slow corner
     - +0.342 ns
     - +0.418 ns
   * - Hold slack, fast corner
     - +0.054 ns
     - +0.054 ns
   * - Power on the workload, typical corner
     - 89.96 mW
     - 93.93 mW
   * - Decode cycles (bench)
     - 13,780
     - 11,062
   * - Synthesized cells
     - 96,489
     - 98,466
   * - Standard-cell area
     - 2.18 mm2
     - 2.21 mm2
   * - Wire
     - 7.56 m
     - 7.72 m

The mutant check caught 29 of 30 over all modules (one proved equivalent, one set aside by rule) and 20 of 20 control mutants (four equivalent). Survivor 14 inverts bit 1 of the second input of one multiplexer of the chain that finds the channel estimate's highest bit (``top_bit`` in ``ssbv_pbch_chest``), one of the 4-bit multiplexers of bits 8 to 15, so that every estimate whose highest bit lies below that bit is scaled 4 times too far or too short. No case had an estimate that small: ``faint`` reaches bits 9 and 8, and a σ lowered by 2 for σ >= 0 only shifts the columns and the data REs, which leaves the EVM code unchanged.

The better test is case ``faint_estimate`` in run ``halfframe``, three SSBs 6 dB apart at -54, -60 and -66 dBFS whose estimates reach bits 7, 6 and 5 on the RTL (Testbench, The channel estimate's highest bit). A copy of the channel estimate with the fault at each bit from 8 to 15 was built with the bench outside the repository, and each failed ``halfframe`` with the decode model's records against it (the first two SSBs with a failed CRC and EVM code 255 against codes 47 and 93); the copy at bit 8 passed with the bench from before the case, and the good RTL passed all twelve runs. The same held for the derivative's sources with the fault at bit 8, and the ECO's and the fast grade's benches passed ``halfframe`` with the case. It adds 145,864 cycles to ``halfframe`` (about 10 s at -O0). The sign-off's own function checks then ran on the derivative with the case, in a clone of commit 809615f with the case's files added (run S5, ``signoff run signoff/ssbv_lanes3.toml --only lock,design,bench,mutants -j 6``, 9 minutes, not a whole run), and on S4's draw its mutant check caught all 30:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 534 s
   all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   14,all,caught,"test=halfframe,seed=4",".../ssbv_pbch_chest.sv:108: bit 1 of the value after 'top_bit = 5'(bit_index);' inverted ..."

Below bit 5 no SSB decodes reliably (at -72 dBFS the DMRS search chose the wrong hypothesis twice in three noise draws), so a fault at bits 1 to 5 of the chain still passes (Testbench, Known misses and weaknesses).

Record runs of the block (whole sign-off run 9, on F13) and of the ECO (run E9, on X22) started side by side at 13:32 on commit 10971e9, with ``-j 6`` each, and with nothing else running. Twelve minutes in, in their placement, antenna and grid checks, the two sign-off processes held 13.7 and 19.2 GB, and the first start of flow run A8 added a router of 2.2 GB. The machine's memory ran out at 13:43, and the kernel stopped A8's router and then E9's sign-off process (19.2 GB), in the order of the OOM priorities that the runs were started with. Run 9 went on alone. Each of the large layouts' sign-off processes holds about 19 GB for most of its run, so two whole runs of the block, the ECO or the fast grade do not fit the machine side by side, even with nothing beside them.

Run 9 gave SIGNOFF PASS in 185 minutes, 29 checks passed, and wrote the block's 20 figures to ``runs/signoff.csv`` (commit 1a01650). Its deck ran the kit's extra rules as well (862 rules) and found no marker:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 3192 s
   PASS  clocks       16 of 16 items passed, 4683 s
   PASS  ir           2 of 2 items passed, 6319 s
   PASS  drc          3 of 3 items passed, 10541 s
   PASS  gatesim      24 of 24 items passed, 10821 s
   PASS  mutants      2 of 2 items passed, 11028 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ssbv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 4b (F12, release 1.0)
     - Run 9 (F13)
   * - Setup slack, slow corner
     - +0.491 ns
     - +0.322 ns (``u_fft.u_nco.product_5`` to ``product_b[29]``)
   * - Hold slack, fast corner
     - +0.045 ns
     - +0.048 ns
   * - Power on the workload, typical corner
     - 156.8 mW
     - 162.0 mW
   * - Decode cycles (bench)
     - 13,780
     - 11,062
   * - Synthesized cells
     - 147,818
     - 148,911
   * - Standard-cell area
     - 3.04 mm2
     - 3.07 mm2
   * - Wire
     - 11.76 m
     - 11.60 m

Coverage was 99.6% of lines and 99.2% of branches, the static drop 0.075% (VDD) and 0.066% (VSS), and the port registers' skew 0.114 ns at most. The mutant check caught 27 of 30 over all modules and 20 of 20 control mutants. Survivors 9 and 25 are release 1.0's (Testbench, Survivors), and survivor 16 is the fault of S4's survivor 14 in the block's draw, bit 1 of a 4-bit multiplexer's second input in the chain that finds ``top_bit``. The case that catches it, ``faint_estimate`` (above), came after run 9 had started. The block's function checks on commit 60afdf0, which adds the case (run 10, ``signoff run signoff/ssbv.toml --only lock,design,bench,mutants -j 4``, 14 minutes beside the ECO's record run), caught it on the same draw, 28 of 30 with survivors 9 and 25 left:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 814 s
   16,all,caught,"test=halfframe,seed=4","rtl/ssbv_pbch_chest.sv:108: bit 1 of the value after 'top_bit = 5'(bit_index);' inverted ..."


The ECO's record run started again alone at 16:38 on commit 1a01650 (run E10, ``signoff run signoff/ssbv_eco1.toml --record -j 8``), with the new case in the ECO's bench. It passed lock, design, size, structure, bench, placement, crossings, antenna, parasitics, electrical, corners, slack, grid, frozen, exceptions, clocks, constrained, sdc, coverage, equivalence and LVS in its first 36 minutes. At 17:35 the kernel stopped its sign-off process, then at 23.1 GB, when its extra DRC rules (four KLayout groups of 3.8 to 6.1 GB), a timing session of 4.6 GB and the rest took the machine's memory; for the half hour before, a ``.ci/run`` in a memory group of 12 GB had run beside it until that group's limit stopped it in the block's routing. A stopped run records nothing. The ECO's sign-off process holds about 4 GB more than the block's, which loads one DEF where the ECO loads two, and the block's run 9 at ``-j 6`` came within 5.5 GB of the machine's limit alone. The ECO's record run therefore needs a machine of its own at ``-j 4``, or its extra rules in a run of their own (``--only drc``).

The ECO's record run then ran alone at ``-j 4`` on commit 2d1d6c2, whose RTL, testbench, patch and stage scripts are those of 60afdf0 (run E11, ``make eco-record SIGNOFF_FLAGS="-j 4"``, from 20:27). Its deck ran the kit's extra rules as well (862 rules). The machine's memory in use, sampled every 30 s, peaked at 45.0 GB of 47 GB at 21:13, with the sign-off process at 22.2 GB and three KLayout groups of the extra rules at 5.2 to 6.3 GB. From 23:55 a ``.ci/run`` ran beside it in a memory group of 16 GiB (below). E11 gave SIGNOFF PASS in 260 minutes, 30 checks passed, and wrote the ECO's 20 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 612 s
   PASS  slack        30 of 30 items passed, 2396 s
   PASS  clocks       16 of 16 items passed, 5681 s
   PASS  ir           2 of 2 items passed, 6428 s
   PASS  drc          3 of 3 items passed, 8170 s
   PASS  gatesim      24 of 24 items passed, 15264 s
   PASS  mutants      2 of 2 items passed, 15625 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS ssbv_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run E6 (X21, release 1.1)
     - Run E11 (X22)
   * - Setup slack, slow corner
     - +0.462 ns
     - +0.237 ns (``u_fft.u_nco.out_tag[1]`` to ``u_fft.u_butterfly.bank_q[1][3][18]``)
   * - Hold slack, fast corner
     - +0.042 ns
     - +0.030 ns (``u_capture.write_word[62]`` to the ring's fourth macro)
   * - Power on the workload, typical corner
     - 157.5 mW
     - 162.7 mW
   * - Decode cycles (bench)
     - 13,780
     - 11,062
   * - Synthesized cells (patched RTL)
     - 147,933
     - 150,677
   * - Standard-cell area
     - 3.07 mm2
     - 3.10 mm2
   * - Wire
     - 12.17 m
     - 11.97 m

The frozen check found no released cell moved, resized, or any pin, pin order or outline changed, 2,125 cells added, 382 removed and 5,341 nets rerouted, within the ECO's goals. Coverage was 99.6% of lines and 99.2% of branches on the patched RTL, the static drop 0.075%, clock skew 0.296 ns and the port registers' skew 0.152 ns. The mutant check caught 28 of 30 over all modules and 20 of 20 control mutants (4 control mutants equivalent); survivors 9 and 25 are release 1.0's (Testbench, Survivors). The grid current check on E11's IR analysis passed with its self-tests: VDD at 21.5% and VSS at 24.2% of the derated limit, both on Metal1. With E11, the extra DRC rules have run clean on F13 (run 9), X22 (E11) and L2 (S4); they have not run on A8.

``.ci/run`` passed in a clean clone of commit 8aa5458 with an empty home folder in 23 minutes 43 seconds, alone on the machine, with every target of ``make ci`` passing. Its F13 and X22 were byte for byte the working copy's (DEF 6d73572e, 2bf4df29), but its L2 and A8 were not (514b8dc9 and eeb5c38c): their clock trees differed (3,300 buffers against L2's 3,617). ``make ci`` and ``make signoff`` run the derivative's and the fast grade's make inside the block's, which exports the block's layout settings, so both had taken the block's ``CTS_BUFFER_DISTANCE`` of 800 um and the fast grade also ``CTS_NO_INVERTERS``. L2 and A8 were built by ``make LEVEL=...`` on its own, as their settings say. ``derivative.mk`` now drops the inherited settings before the level's own file sets its own (commit d0b71a1), and in the clone ``make derivative-ci`` and ``make fast-ci`` with the fix rebuilt L2 and A8 from their placement byte for byte (3a62f5b1, 1f324e8c). A layout signed off through ``make signoff`` before this fix would therefore not have been the layout of the records.

``.ci/run`` then passed in a clean clone of commit 2d1d6c2 with an empty home folder in 26 minutes 5 seconds (1,565 s), from 23:55, beside record run E11's gate-level simulation and mutants, in a memory group of 16 GiB, which it filled with file cache without any process being stopped. Every target of ``make ci`` passed, and the clone's F13, X22, L2 and A8 were byte for byte the working copy's (DEF 6d73572e, 2bf4df29, 3a62f5b1, 1f324e8c; routed netlists 0810118d, 9dc8c663, da7a9711, 592b3dd7).

A stage's stamp had held only the checksums of its input files, so a setting that reaches a stage from the environment could change without the stage being redone, as the inherited clock tree settings above had shown. The stamps of the layout stages, floorplan to finish, now also hold the values of ``THREADS``, ``RELEASED_DIE``, ``PIN_ORDER``, ``CTS_NO_INVERTERS``, ``CTS_BUFFER_DISTANCE``, ``BANK_CLOCK_LEAD`` and ``ROUTE_SETUP_MARGIN`` as the stage's commands see them (commit 578b9fa). On a scratch build folder the floorplan stamp differed from the one before in exactly its ``CTS_BUFFER_DISTANCE`` line when ``CTS_BUFFER_DISTANCE=700`` was given on the command line. ``.ci/run`` passed in a clean clone of commit 578b9fa with an empty home folder in 24 minutes 37 seconds (1,477 s), alone, in a memory group of 16 GiB; the clone's F13, X22, L2 and A8 and their routed netlists were byte for byte those above, and its stamps read ``CTS_BUFFER_DISTANCE=800`` for the block and ``(unset)`` for the derivative and the fast grade, ``CTS_NO_INVERTERS=(unset)`` for the fast grade. A build folder from before this commit redoes every layout stage once.

The fast grade's record run then ran alone at ``-j 8`` on commit 87b00a2, whose fast grade RTL, patches, testbench and stage scripts are those of A8 (run T4, ``make fast-record SIGNOFF_FLAGS="-j 8"``, from 02:04). The fast grade's configuration leaves the kit's extra DRC rules out (590 rules of the deck ran). The machine's memory in use, sampled every 30 s, peaked at 32.4 GB of 47 GB. T4 gave SIGNOFF PASS in 105 minutes (6,284 s), 29 checks passed, and wrote the fast grade's 20 figures to ``runs/signoff.csv`` (commit 3514ea2):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 156 s
   PASS  slack        30 of 30 items passed, 750 s
   PASS  clocks       16 of 16 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 3476 s
   PASS  ir           2 of 2 items passed, 4643 s
   PASS  gatesim      24 of 24 items passed, 6143 s
   PASS  mutants      2 of 2 items passed, 6252 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ssbv_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run T2 (A6, release 1.3)
     - Run T4 (A8)
   * - Setup slack, slow corner
     - +0.113 ns
     - +0.234 ns (``g_lane[4].u_lane.u_bank.u_macro/A_DOUT[31]`` to ``g_lane[4].u_lane.bank_rdata[31]``)
   * - Hold slack, fast corner
     - +0.042 ns
     - +0.038 ns (``u_capture.write_word[15]`` to the ring's fourth macro)
   * - Power on the workload, typical corner
     - 192.1 mW
     - 199.4 mW
   * - Decode cycles (bench)
     - 13,806
     - 9,361
   * - Synthesized cells
     - 152,628
     - 154,558
   * - Standard-cell area
     - 3.25 mm2
     - 3.30 mm2
   * - Wire
     - 11.82 m
     - 12.20 m

Coverage was 99.6% of lines and 99.3% of branches on the fast grade's RTL, the static drop 0.094%, clock skew 0.324 ns and the port registers' skew 0.178 ns, with 0 routing violations on 188,006 signal nets and LVS clean over 382,560 instances. The mutant check caught 28 of 30 over all modules and 19 of 20 control mutants (2 control mutants equivalent); survivors 11, 26 and 104 are those of T2 that no test at the ports can catch (Testbench, Mutants on the fast grade). The bench check's twelve runs took 71 s against 40 s. The grid current check on T4's IR analysis passed with its self-tests (``make LEVEL=ssbv_fast check-current current-selftest CURRENT_IR=build/signoff/ssbv_fast_record``): VDD at 23.9% and VSS at 22.1% of the derated limit, both on Metal1.

Release runs
------------

The release runs ran in the clean clone of commit 578b9fa whose ``.ci/run`` had built all four layouts with an empty home folder (above), brought to commit 3514ea2, which holds T4's figures, by ``git pull``; the commits between change ``runs/signoff.csv`` and documents only, so no stage was redone. Each ran alone on the machine with a new empty home folder.

The fast grade's release run T5 (``make -j 2 fast-signoff SIGNOFF_FLAGS="-j 8"``, from 03:49, 115 minutes, 6,902 s) redid no layout stage (A8's DEF 1f324e8c and routed netlist 592b3dd7, the block's F13 6d73572e), ran every own check of the fast grade with its self-test beside the release run, built the hand-off set with its port check and self-test (largest difference 0.0029 ns), and then ran the grid current check on the release run's IR analysis:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 543 s
   PASS  clocks       16 of 16 items passed, 2143 s
   PASS  drc          3 of 3 items passed, 2155 s
   PASS  ir           2 of 2 items passed, 3990 s
   PASS  gatesim      24 of 24 items passed, 6165 s
   PASS  mutants      2 of 2 items passed, 6405 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ssbv_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS current: every layer of VDD and VSS within 80% of the LEF limits at 199.4 mW

Its figures were T4's to the last digit (setup +0.234 ns, hold +0.038 ns, 199.4 mW, decode 9,361 cycles). The release run's mutant draw caught 28 of 30 over all modules, with survivors 11 and 26, and 20 of 20 control mutants (3 equivalent). The lock check is not applicable in a clone outside the project's own folder; T4 passed it in the project's folder. The machine's memory in use peaked at 37.7 GB, with the sign-off process at 20.3 GB and three KLayout processes of the deck at 2.2 to 7.4 GB.

The derivative's release run S6 (``make -j 2 derivative-signoff SIGNOFF_FLAGS="-j 8"``, in the same clone at commit 3514ea2, from 05:43, 78 minutes, 4,699 s) then redid no layout stage either (L2's DEF 3a62f5b1 and routed netlist da7a9711), ran every own check of the derivative with its self-test beside the release run, built the hand-off set with its port check and self-test (largest difference 0.0170 ns), and ran the grid current check on the release run's IR analysis (VDD at 19.5% and VSS at 18.0% of the derated limit, both on Metal1):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 350 s
   PASS  drc          3 of 3 items passed, 1383 s
   PASS  clocks       16 of 16 items passed, 1541 s
   PASS  ir           2 of 2 items passed, 2334 s
   PASS  gatesim      24 of 24 items passed, 4565 s
   PASS  mutants      2 of 2 items passed, 4579 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ssbv_lanes3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS current: every layer of VDD and VSS within 80% of the LEF limits at 93.9 mW

Its figures were S4's (setup +0.418 ns, hold +0.054 ns, 93.93 mW, decode 11,062 cycles), and its mutant draw caught 30 of 30 over all modules (one set aside by the command's rule and redrawn, one equivalent) and 20 of 20 control mutants. The machine's memory in use peaked at 25.9 GB. The block's and the ECO's release runs followed in the same clone, brought to commit 903d1e3 by ``git pull`` (the commits after 3514ea2 change documents only), alone on the machine with a new empty home folder: ``make -j 2 release-block SIGNOFF_FLAGS="-j 8"`` from 09:31, 201 minutes (12,069 s) in all, exit status 0. It redid no layout stage (F13's DEF 6d73572e and routed netlist 0810118d, X22's 2bf4df29 and 9dc8c663, by SHA-256).

The block's release run, whole sign-off run 11, took 92 minutes (09:31 to 11:03). Beside it ran every own check of F13 with its self-test (floorplan and scan, routed layout, clocks, trunks, TopMetal2, pin order, equivalence, scan shift, four-state, the probe bench), the hand-off set with its port check and self-test (largest difference 0.0185 ns), the ECO's own checks on X22 with their self-tests (the register simulation of 24,265 registers against the patched synthesis, cross-clock hold 0.170 and 0.344 ns, clocks, trunks, equivalence) and the ECO's hand-off set and comparison with the block's. The grid current check then ran on run 11's IR analysis:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 477 s
   PASS  drc          3 of 3 items passed, 2099 s
   PASS  ir           2 of 2 items passed, 3680 s
   PASS  routing      6 of 6 items passed, 5044 s
   PASS  gatesim      24 of 24 items passed, 5395 s
   PASS  mutants      2 of 2 items passed, 5490 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ssbv: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS current: every layer of VDD and VSS within 80% of the LEF limits at 162.0 mW

Its figures were run 9's (setup +0.322 ns, hold +0.048 ns, 162.03 mW, decode 11,062 cycles). Its mutant draw caught 28 of 30 over all modules, with release 1.0's survivors 9 and 25, and 20 of 20 control mutants (4 equivalent). The grid current check gave VDD 21.5% and VSS 24.2% of the derated limit, both on Metal1.

The ECO's release run E12 then took 107 minutes (11:04 to 12:51), followed by the grid current check on its IR analysis (VDD 21.5%, VSS 24.2%, both on Metal1):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 628 s
   PASS  drc          3 of 3 items passed, 3197 s
   PASS  ir           2 of 2 items passed, 4631 s
   PASS  routing      6 of 6 items passed, 6088 s
   PASS  mutants      2 of 2 items passed, 6386 s
   PASS  gatesim      24 of 24 items passed, 6424 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ssbv_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS current: every layer of VDD and VSS within 80% of the LEF limits at 162.7 mW

Its figures were E11's (setup +0.237 ns, hold +0.030 ns, 162.7 mW, decode 11,062 cycles), and its mutant draw caught 28 of 30 (survivors 9 and 25) and 20 of 20 control mutants (4 equivalent). A release run leaves the kit's extra DRC rules out; they ran clean on F13 in run 9 and on X22 in E11. The machine's memory in use, sampled every 15 s, peaked at 36.8 GB of 47 GB, in the ECO's run. With runs 11 and E12, every mended design has passed its release run from a clean clone; the whole ``make signoff`` of all four in one run has not run.

``.ci/run`` in a clean clone of commit 08f284f with an empty home folder first stopped after 13 minutes, when the disk was full: the ECO stage could not write X22's SPEF (``RCX-0171 ... No space left on device``) and the fast grade's probe bench could not compile. Old clones and scratch build folders outside the project were removed, and ``.ci/run`` then passed in a new clean clone of 08f284f with an empty home folder in 24 minutes 21 seconds (1,461 s), alone, with every target of ``make ci`` passing and F13, X22, L2 and A8 and their routed netlists byte for byte those above (DEF 6d73572e, 2bf4df29, 3a62f5b1, 1f324e8c; netlists 0810118d, 9dc8c663, da7a9711, 592b3dd7).

Hand-off sets
-------------

``make handoff-check handoff-selftest`` built and checked the hand-off sets of F13 and L2 beside run S4, and ``make eco-handoff eco-handoff-compare`` that of X22. Each port check compares 150 port paths of the views with the block's own timing, and every self-test failed as it must:

.. code-block:: text

   F13: check handoff ports: PASS, 150 paths, 0 over 0.03 ns apart or negative, largest difference 0.0185 ns
   L2:  check handoff ports: PASS, 150 paths, 0 over 0.03 ns apart or negative, largest difference 0.0170 ns
   X22: check handoff ports: PASS, 150 paths, 0 over 0.03 ns apart or negative, largest difference 0.0185 ns
   A7:  FAIL port shift slow_1p08V_125C scan_in scan_in[0] setup: block 21.1643, without credit 21.1643, views 21.1287, difference -0.0356
        FAIL port shift typ_1p20V_25C scan_in scan_in[0] setup: block 22.2396, without credit 22.2396, views 22.2096, difference -0.0300
        check handoff ports: FAIL, 150 paths, 2 over 0.03 ns apart or negative, largest difference 0.0356 ns

A7's views read one shift-mode input path 30 to 36 ps slower than the block itself, over the check's 0.03 ns, where A6's agreed within 7.4 ps. The cause lay in the placement. The fast grade keeps A6's pins, and the timed global placement had pulled the scan-in port buffers halfway to their chains' first flops, up to 942 um inside the die (``scan_in[0]``'s buffer ``input109`` 832 um from its pin, 13 scan-in buffers over 500 um). A view lumps the wire between a port and its first cell into the pin's capacitance, so the parent's driver saw 830 um of wire without its resistance. The views erred on the safe side for setup and by 29 ps the other way for hold, on paths with 21 ns and 1.5 ns of slack.

The fast grade now places with ``derivative/fast_place.tcl``, which runs the block's placement steps and, after the timed global placement, moves every port buffer onto its pin ahead of repair and legalization (``PLACE_SCRIPT`` in ``derivative/fast.mk``, so the other levels' stage inputs are unchanged). The placement log reads ``port_buffers: 311 buffers moved to their pins, 34 of them from over 100 um``. On A8 the farthest scan-in buffer stands 268 um from its pin (``scan_in[14]``, moved in the clock tree stage), the others within 25 um, and the port check agrees to 2.9 ps:

.. code-block:: text

   A8:  PASS port shift slow_1p08V_125C scan_in scan_in[0] setup: block 20.8535, without credit 20.8535, views 20.8548, difference +0.0013
        check handoff ports: PASS, 150 paths, 0 over 0.03 ns apart or negative, largest difference 0.0029 ns

Its self-tests failed as they must. The other three layouts keep their placement: their farthest signal-port buffer stands 358 um from its pin (``scan_out[3]``) and their port checks pass.
