R6: X handling of the short-case decode, and the 512x64 output across a write
=============================================================================

The test plan lists a LANES = 9 Verilator build with the default ``--x-assign`` that decoded the SSB of ``short`` with a refinement of 840 and a failed CRC (Known misses and weaknesses). We tried to reproduce it and traced X through the decode chain in four states. The failure did not come back, and the X options turned out to have no effect on this design. The four-state runs did show that every decode relies on a 512x64 macro holding ``A_DOUT`` through a write, which nothing in the kit confirms. A small RTL change removes that reliance. It was made under RTL freeze with this run as its reason.

Reproduction
------------

We built the bench of commit a7ddbb2 with the kit's SRAM models (``-DFUNCTIONAL``) and the bench's clock-gate model, once with Verilator's default X options and once with ``--x-assign unique --x-initial unique`` as the sign-off does. We also built commit 525dfe3, where the miss was written down, with the default options. Every run below decoded the SSB correctly and passed.

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 32

   * - Build
     - Runs
     - Start state
     - Result
   * - a7ddbb2, default
     - all twelve
     - zero
     - BENCH PASS on each
   * - a7ddbb2, unique
     - all twelve
     - zero
     - BENCH PASS on each, logs identical to the default build's
   * - a7ddbb2, both
     - ``resets`` seed 7
     - ``+verilator+rand+reset+1`` and ``+2``
     - 3 records, refinement 24, CRC pass
   * - a7ddbb2, both
     - ``overrun`` seed 11
     - ``+1`` and ``+2``
     - 1 record, refinement 1023 (saturated as intended), CRC pass
   * - 525dfe3, default
     - ``resets``, ``overrun``, ``phases``, ``reset_sweep``
     - zero
     - pass, refinements 24 and 10

The option only matters where Verilator has to supply a value for an X. In the generated C++ of the unique build these places are the AXI4-Lite master's ``'x`` read data before a response, range guards on the bench's ``bin_freq`` array, and range guards in ``ssbv_pbch_llr_pack`` and ``ssbv_pbch_equalizer`` (sub-block pattern), ``ssbv_polar_sc`` (``block_llr`` and the CRC column) and ``ssbv_peak`` (``best_seg[winner_lane]``). There the unique build uses a value drawn at start-up from ``+verilator+rand+reset``, which is 0 unless that option is given, and the default build uses a constant, which was 0 at the two places we read (the peak and LLR-pack guards). Without the option the two builds therefore compute the same values, and the twelve identical logs confirm it. The RTL guards are never taken either. The sub-block pattern and ``block_llr`` indices have the width of their arrays, the CRC column index is compared with K before it is used, and ``winner_lane`` is only loaded from a candidate's lane number, which is below LANES.

The cause of the recorded failure therefore remains unknown. The build that produced it was not kept, and its options other than the X options were not recorded, so a difference in the C++ compile or in the files read cannot be ruled out.

Four-state trace
----------------

We ran the same bench in the four-state simulator with the kit's cell and SRAM models and ``-nospecify``. Probe modules were bound into the design for these runs only and were not committed. At each of the fourteen macros they flag a read of a word that was never written, an unknown enable, write enable or address, unknown write data, and unknown read data after a read. In the FFT unit they flag an unknown ring word, NCO input or output, or work-buffer word whenever the unit uses one. Nothing was flagged in any of the twelve runs, and all 88 records were fully known. The simulator's two-state mode with random start states 1 and 2 on ``ssbv`` gave the same three records in ``resets``.

The probes were seen to fail on a bad input. A scratch copy of ``ssbv_fft.sv`` that reads the ring 1,024 words ahead gave these lines in ``resets``:

.. code-block:: text

   492150000 ssbv_tb.dut.u_capture.g_ring[2].u_ram.u_xprobe: read of unwritten word 292
   492153000 ssbv_tb.dut.u_capture.g_ring[2].u_ram.u_xprobe: read data X after read of word 292: xxxxxxxxxxxxxxxx
   492165000 ssbv_tb.dut.u_fft.u_xprobe_fft: ring word X xxxxxxxxxxxxxxxx state 6

Output held through a write
---------------------------

A 512x64 read is captured two cycles after the read, under the multicycle path in the constraints. The read-spacing assertion makes sure that no second read falls in between, but a write still can. In ``resets``, 3,294 of 17,490 work-buffer reads are followed by a pass write in the next cycle, and 22 of 1,206 ring reads by a ring write to the same macro. The kit's Verilog model changes ``A_DOUT`` only on a read or a write-through, so the word that was read is the one captured. The datasheet's operation table lists a write (``A_REN`` low) apart from a write-through, but it does not say what ``A_DOUT`` does during a write. The Liberty arc from ``A_CLK`` to ``A_DOUT`` has no condition, and a multicycle path through the macro outputs also covers a launch at the write edge, so timing analysis does not settle it either.

To see how much depends on it, we replaced the SRAM core model with a pessimistic one of our own, which leaves ``A_DOUT`` unknown after a write with ``A_REN`` low. The first unknown entered at a ring read followed by a write, in the first pass of symbol 1:

.. code-block:: text

   494896000 ssbv_tb.dut.u_capture.g_ring[0].u_ram.u_xhold: write of word 426 in the cycle after a read of word 346, output fb1d0f4f08fefd8f
   494903000 ssbv_tb.dut.u_fft.u_xprobe_fft: ring word X xxxxxxxxxxxxxxxx state 6
   [96187] record 001X0004da7d606X: beam 0 N_ID 2 crc 0 evm 0 timing 310 bin 4 residual -21 refinement 24 n_hf 0 sss 0

All nine runs that decode an SSB then failed on their records (``workload``, ``offsets``, ``two_ssb``, ``halfframe``, ``lmax8``, ``missing``, ``resets``, ``overrun`` and ``stress``). The residual and refinement stayed correct, because no cyclic-prefix read is followed by a write to the same macro. This failure mode therefore does not explain the recorded refinement of 840.

Change
------

We keep every access out of the cycle between a 512x64 read and its capture:

- ``ssbv_capture`` writes a word only when there is no read in the current cycle or the one before (``write_now`` also needs ``!read_delay``). Ring reads come at most every second cycle in the cyclic-prefix burst and every fourth cycle in a pass, so a free cycle still comes within four cycles, long before the next word is complete.
- ``ssbv_fft`` holds each pass write for one cycle, so that it reaches the work buffer on the edge that captures the preceding read. The last write of a pass still falls inside the pass.
- ``ssbv_sram_512x64`` gets a second assertion, ``read_hold``, which fails on any access in the cycle after a read. This is the testbench-visible check for the multicycle path.
- Two more assertions guard the change itself: ``word_kept`` in ``ssbv_capture`` fails if a word is completed while the one before is still waiting for its write, and ``write_slot`` in ``ssbv_fft`` fails if a held pass write meets a pass read.

The cost is 74 flops in the FFT unit. The specification, the search description and the FFT note give the new write timing. With the testbench of that time, the sign-off's bench (``signoff run signoff/ssbv.toml --only lock,design,bench``) passed all twelve runs on the changed RTL with the same figures (PSS report 43 cycles, decode 13,780 cycles), and none of the assertions fired.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Four-state run
     - a7ddbb2
     - With the change
   * - ``read_hold`` failures in ``resets``
     - 3,316
     - 0
   * - Runs passing, kit SRAM model
     - 11 of 12
     - 11 of 12
   * - Runs passing, pessimistic SRAM model
     - 3 of 12
     - 11 of 12
   * - Records of all 12 runs (88)
     - reference
     - identical, with the same cycles and decode times

``lmax8`` is the run that fails in the four-state simulator with and without the change, on the queue-order check described under Open items. The three runs that pass with the pessimistic model on a7ddbb2 (``reset_sweep``, ``phases`` and ``regs``) decode nothing. With the sign-off's Verilator options, the change passed all twelve runs, and their logs were identical to those of a7ddbb2 apart from Verilator's own run-time lines. The same build of a7ddbb2 with only the new assertion added stopped ``resets`` at the first ring write after a read:

.. code-block:: text

   [494757000] %Error: ssbv_sram_512x64.sv:51: Assertion failed in ssbv_tb.dut.u_capture.g_ring[0].u_ram.read_hold: ssbv_sram_512x64: access in the cycle after a read

Open items
----------

- The recorded decode failure was not reproduced, and its cause is not known. The test plan lists it so.
- In the four-state simulator, ``lmax8`` fails the bench's queue-order check ("peak of window 6638 arrives 2 cycles before a record") both with and without the change. The noise this run appends comes from ``$urandom``, which gives a different sequence in each simulator, so the run sees different stimulus there. It was not analysed further.
- Gate-level runs and equivalence on the change come with the whole sign-off run on the layout built from it (run records).
