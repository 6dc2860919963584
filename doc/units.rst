Unit interfaces
===============

The units talk over plain valid-qualified buses on ``clk_core`` unless a port says otherwise. Every unit has ``clk`` and a synchronous, active-high ``rst`` from its domain's reset synchronizer. Widths below are exact. I is always the low half of a complex word and Q the high half.

Top level
---------

``ssbv`` (parameter ``LANES`` = 9, legal 3 to 12) instantiates, with these instance names: ``u_rst_core`` and ``u_rst_cfg`` (``ssbv_reset_sync``), ``u_ingress``, ``u_hb1`` and ``u_hb2`` (``ssbv_halfband``), ``u_capture``, ``u_window``, ``g_lane[i].u_lane``, ``u_peak``, ``u_fft`` (holding ``u_sss``, ``u_sync`` and the work buffer ``u_work``), ``u_pbch`` (holding ``u_polar``), ``u_report`` and ``u_regs``. Every SRAM wrapper holds its macro as ``u_macro``. ``scan_out`` is tied low in the RTL.

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Ports
   * - ``ssbv_sram_256x32``
     - ``clk``, ``en`` (access this cycle), ``we``, ``addr[7:0]``, ``wdata[31:0]``, ``rdata[31:0]`` (valid from the cycle after the access until the next read). Ties A_DLY high, A_BM to ones and the BIST inputs off
   * - ``ssbv_sram_512x64``
     - As above with ``addr[8:0]`` and 64-bit data. ``rdata`` is captured by the user exactly two cycles after the access, and the user never reads in two consecutive cycles
   * - ``ssbv_clock_gate``
     - ``clk``, ``enable``, ``test_enable`` (``scan_en``), ``gated_clk``. Holds one ``sg13g2_slgcp_1``
   * - ``ssbv_sync``
     - Parameter ``STAGES`` = 2. ``clk``, ``d``, ``q``
   * - ``ssbv_reset_sync``
     - ``clk``, ``rst_n`` (port), ``scan_mode``, ``rst`` (active high, synchronous to ``clk``; equals not ``rst_n`` when ``scan_mode`` is 1)

Search path
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Ports besides clk and rst
   * - ``ssbv_ingress``
     - in ``obs_tvalid``, ``obs_tdata[31:0]``. out ``fwd_tvalid``, ``fwd_tdata[31:0]`` (the east register), ``smp_valid``, ``smp_data[31:0]`` (accepted, non-overrun samples, one cycle after the port), ``overrun`` (one-cycle pulse)
   * - ``ssbv_halfband``
     - parameters for the taps. in ``in_valid``, ``in_data[31:0]``. out ``out_valid``, ``out_data[31:0]``
   * - ``ssbv_capture``
     - in ``hb_valid``, ``hb_data[31:0]`` (HB1 output). out ``sample_count[31:0]`` (HB1 samples written since reset). Read port for the FFT unit: in ``rd_en``, ``rd_addr[10:0]`` (ring word, sample *m* is in word (*m* >> 1) mod 2,048, half *m* mod 2), out ``rd_data[63:0]``, ``rd_valid`` two cycles after ``rd_en``. ``rd_en`` is never high in two consecutive cycles. Writes wait for a free cycle, so reads are never refused
   * - ``ssbv_window``
     - in ``hb_valid``, ``hb_data[31:0]`` (HB2 output), ``search_run``. out ``energy[38:0]``, ``window_index[31:0]`` (*n* of the last window sample), broadcast ``bc_go``, ``bc_rot``, ``bc_word[4:0]``, ``bc_first`` (word 0 of rotation 0 of a window), ``bc_last`` (word 31 of rotation 1), and three cycles later ``bc_samples[127:0]`` (sample of tap 4w + t in bits 32t + 31 to 32t). ``win_done`` pulses when the last word of a searched window has been broadcast, with ``win_index[31:0]`` and ``win_energy[38:0]``
   * - ``ssbv_lane``
     - parameter ``INDEX``. in the broadcast, ``step[1:0]``, ``search_run``, ``scan_en``, bank port ``bank_sel``, ``bank_wr``, ``bank_rd``, ``bank_addr[7:0]``, ``bank_wdata[31:0]``. out ``best_valid`` (one pulse per window), ``best_metric[31:0]``, ``best_rot``, ``best_seg[127:0]`` (four rounded segment sums of the best rotation, segment *j* in bits 32j + 31 to 32j), ``active`` (has a hypothesis in this step), ``bank_rdata[31:0]`` (valid three cycles after ``bank_rd``)
   * - ``ssbv_peak``
     - in every lane's best (arrays by lane), ``win_done``, ``win_index``, ``win_energy``, ``step``, ``threshold[15:0]``, ``span[6:0]``, ``search_run``, ``trig_ready``. out ``pss_tvalid``, ``pss_tdata[31:0]`` (to the east output register), ``trig_valid``, ``trig_window[31:0]``, ``trig_hyp[4:0]``, ``trig_seg[127:0]``, ``trig_drop`` (pulse), ``trig_push`` (pulse for every peak that a span closes, queued or dropped) with ``trig_push_window[31:0]``, ``windows_searched`` (pulse per searched window), ``correlations[4:0]`` (completed with that pulse)
   * - ``ssbv_fft``
     - in the trigger, ``sample_count``, ring read port, ``bin_freq[6][15:0]``, ``pbch_busy``, work buffer port for the PBCH unit (``wb_en``, ``wb_we``, ``wb_addr[8:0]``, ``wb_wdata[63:0]``, ``wb_rdata[63:0]`` two cycles later). out ``trig_ready``, ``fft_done`` (pulse) with ``nid[9:0]``, ``sss_found``, ``timing[15:0]``, ``bin[2:0]``, ``residual[9:0]``, ``refinement[10:0]``, ``busy``
   * - ``ssbv_pbch``
     - in ``fft_done`` and its fields, ``lmax4``, work buffer port. out ``busy``, ``rec_valid`` (pulse), ``rec_data[63:0]`` (the whole record as in the interface description)
   * - ``ssbv_report``
     - in ``rec_valid``, ``rec_data``, ``windows_searched``, ``correlations``, ``trig_drop``, ``overrun``, ``search_run``, sweep settings, ``cmd_close``, ``cmd_clear``, ``cmd_realign``, ``trig_push`` and ``trig_push_window`` (for alignment), ``window_index``. out ``rpt_tvalid``, ``rpt_tdata[63:0]`` (east register), ``step[1:0]``, ``aligned``, ``sweep_count[31:0]``, event pulses ``ev_sweep``, ``ev_record``, ``ev_crc_fail``, statistics read port ``stat_rd``, ``stat_addr[5:0]`` (word offset from 0x100), ``stat_rdata[31:0]`` two cycles later
   * - ``ssbv_regs``
     - ``clk_cfg`` side: the AXI4-Lite ports and ``cfg_irq``, ``rst_cfg``. ``clk_core`` side: ``rst_core``, control outputs (``search_en``, ``lmax4``, ``threshold``, ``span``, ``sweep_period``, ``sweep_guard``, ``beam_mask``, ``bin_freq``), strobes (``cmd_close``, ``cmd_clear``, ``cmd_realign``), the bank port towards the lanes (``bank_lane[3:0]`` and the rest), the statistics read port, status inputs (``searching``, ``decoding``, ``aligned``, ``step``, ``sweep_count``) and the core event pulses (``ev_sweep``, ``ev_overrun``, ``ev_drop``, ``ev_record``, ``ev_crc_fail``). It holds the phase flag and the core-side access logic, and both clocks enter it
