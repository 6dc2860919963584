// SSB verifier, top level.
//
// Samples pass from the west port through the ingress and on to the east port, while
// two half-band stages feed the capture ring and the search window. The window
// broadcasts to the correlator lanes, which sit in a north and a south row and get the
// broadcast again every second lane. Peaks go to the FFT and PBCH units, whose records
// leave east through the report unit. The register file serves both clock domains.
module ssbv #(
    parameter int LANES = 9
) (
    input  logic         clk_core,
    input  logic         clk_cfg,
    input  logic         rst_core_n,
    input  logic         rst_cfg_n,

    // Observation stream, west
    input  logic         obs_tvalid,
    input  logic [31:0]  obs_tdata,

    // Forwarded samples, PSS reports and SSB records, east
    output logic         fwd_tvalid,
    output logic [31:0]  fwd_tdata,
    output logic         pss_tvalid,
    output logic [31:0]  pss_tdata,
    output logic         rpt_tvalid,
    output logic [63:0]  rpt_tdata,

    // Register interface, north
    input  logic [15:0]  cfg_awaddr,
    input  logic         cfg_awvalid,
    output logic         cfg_awready,
    input  logic [31:0]  cfg_wdata,
    input  logic [3:0]   cfg_wstrb,
    input  logic         cfg_wvalid,
    output logic         cfg_wready,
    output logic [1:0]   cfg_bresp,
    output logic         cfg_bvalid,
    input  logic         cfg_bready,
    input  logic [15:0]  cfg_araddr,
    input  logic         cfg_arvalid,
    output logic         cfg_arready,
    output logic [31:0]  cfg_rdata,
    output logic [1:0]   cfg_rresp,
    output logic         cfg_rvalid,
    input  logic         cfg_rready,
    output logic         cfg_irq,

    // Scan, stitched after placement
    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // Lane rows: the north row holds the first half, rounded up
    localparam int NORTH = (LANES + 1) / 2;
    localparam int SOUTH = LANES - NORTH;

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rst_core;
    logic rst_cfg;

    ssbv_reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .scan_mode (scan_mode),
        .rst       (rst_core)
    );

    ssbv_reset_sync u_rst_cfg (
        .clk       (clk_cfg),
        .rst_n     (rst_cfg_n),
        .scan_mode (scan_mode),
        .rst       (rst_cfg)
    );

    // ------------------------------------------------------------------------
    // Nets between the units
    // ------------------------------------------------------------------------

    // Ingress and filters
    logic         smp_valid;
    logic [31:0]  smp_data;
    logic         overrun;
    logic         hb1_valid;
    logic [31:0]  hb1_data;
    logic         hb2_valid;
    logic [31:0]  hb2_data;

    // Capture ring
    logic [31:0]  sample_count;
    logic         ring_rd_en;
    logic [10:0]  ring_rd_addr;
    logic [63:0]  ring_rd_data;
    logic         ring_rd_valid;

    // Window
    logic [31:0]  window_index;
    logic         win_done;
    logic [31:0]  win_index;
    logic [38:0]  win_energy;
    logic [1:0]   win_step;

    // The peak tracker takes the energy with each window and works out the active
    // lanes itself, so these two are not read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [38:0]              energy;
    logic [LANES-1:0]         lane_active;
    /* verilator lint_on UNUSEDSIGNAL */

    // Broadcast from the window
    logic         bc_go;
    logic         bc_rot;
    logic [4:0]   bc_word;
    logic         bc_first;
    logic         bc_last;
    logic [1:0]   bc_step;
    logic [127:0] bc_samples;

    // Lanes
    logic [LANES-1:0]         best_valid;
    logic [LANES-1:0][31:0]   best_metric;
    logic [LANES-1:0]         best_rot;
    logic [LANES-1:0][127:0]  best_seg;
    logic [LANES-1:0][31:0]   bank_rdata;

    // Peak tracker
    logic         peak_pss_valid;
    logic [31:0]  peak_pss_data;
    logic         trig_valid;
    logic         trig_ready;
    logic [31:0]  trig_window;
    logic [4:0]   trig_hyp;
    logic [127:0] trig_seg;
    logic         trig_drop;
    logic         trig_push;
    logic [31:0]  trig_push_window;
    logic         windows_searched;
    logic [4:0]   correlations;

    // FFT, PBCH and work buffer
    logic         fft_done;
    logic [9:0]   nid;
    logic         sss_found;
    logic [15:0]  timing;
    logic [2:0]   bin;
    logic [9:0]   residual;
    logic [10:0]  refinement;
    logic         fft_busy;
    logic         pbch_busy;
    logic         wb_en;
    logic         wb_we;
    logic [8:0]   wb_addr;
    logic [63:0]  wb_wdata;
    logic [63:0]  wb_rdata;
    logic         rec_valid;
    logic [63:0]  rec_data;
    logic         decoding;

    // Report
    logic [1:0]   step;
    logic         aligned;
    logic [31:0]  sweep_count;
    logic         ev_sweep;
    logic         ev_record;
    logic         ev_crc_fail;
    logic         stat_rd;
    logic [5:0]   stat_addr;
    logic [31:0]  stat_rdata;

    // Register file
    logic         search_run;
    logic         lmax4;
    logic [15:0]  threshold;
    logic [6:0]   span;
    logic [19:0]  sweep_period;
    logic [15:0]  sweep_guard;
    logic [7:0]   beam_mask;
    logic [5:0][15:0] bin_freq;
    logic         cmd_close;
    logic         cmd_clear;
    logic         cmd_realign;
    logic [3:0]   bank_lane;
    logic         bank_wr;
    logic         bank_rd;
    logic [7:0]   bank_addr;
    logic [31:0]  bank_wdata;

    // ------------------------------------------------------------------------
    // Search path
    // ------------------------------------------------------------------------

    ssbv_ingress u_ingress (
        .clk        (clk_core),
        .rst        (rst_core),
        .obs_tvalid (obs_tvalid),
        .obs_tdata  (obs_tdata),
        .fwd_tvalid (fwd_tvalid),
        .fwd_tdata  (fwd_tdata),
        .smp_valid  (smp_valid),
        .smp_data   (smp_data),
        .overrun    (overrun)
    );

    ssbv_halfband u_hb1 (
        .clk       (clk_core),
        .rst       (rst_core),
        .in_valid  (smp_valid),
        .in_data   (smp_data),
        .out_valid (hb1_valid),
        .out_data  (hb1_data)
    );

    // HB2: taps 150, -25 and 3 at distances 1, 3 and 5, centre 256, over 512
    ssbv_halfband #(
        .PAIRS  (3),
        .SHIFT  (9),
        .CENTRE (256),
        .COEFFS ({18'sd3, -18'sd25, 18'sd150}),
        .SHARED (1'b0)
    ) u_hb2 (
        .clk       (clk_core),
        .rst       (rst_core),
        .in_valid  (hb1_valid),
        .in_data   (hb1_data),
        .out_valid (hb2_valid),
        .out_data  (hb2_data)
    );

    ssbv_capture u_capture (
        .clk          (clk_core),
        .rst          (rst_core),
        .hb_valid     (hb1_valid),
        .hb_data      (hb1_data),
        .sample_count (sample_count),
        .rd_en        (ring_rd_en),
        .rd_addr      (ring_rd_addr),
        .rd_data      (ring_rd_data),
        .rd_valid     (ring_rd_valid)
    );

    ssbv_window u_window (
        .clk          (clk_core),
        .rst          (rst_core),
        .hb_valid     (hb2_valid),
        .hb_data      (hb2_data),
        .search_run   (search_run),
        .step         (step),
        .energy       (energy),
        .window_index (window_index),
        .bc_go        (bc_go),
        .bc_rot       (bc_rot),
        .bc_word      (bc_word),
        .bc_first     (bc_first),
        .bc_last      (bc_last),
        .bc_step      (bc_step),
        .bc_samples   (bc_samples),
        .win_done     (win_done),
        .win_index    (win_index),
        .win_energy   (win_energy),
        .win_step     (win_step)
    );

    // Each row starts from the window's register at the west end of the bank rows and
    // gets a register stage ahead of every second lane. Level 0 is the window itself.
    for (genvar row = 0; row < 2; row++) begin : g_row
        localparam int ROW_LANES = (row == 0) ? NORTH : SOUTH;
        localparam int ROW_LEVELS = (ROW_LANES - 1) / 2;

        for (genvar level = 0; level <= ROW_LEVELS; level++) begin : g_level
            logic         go;
            logic         rot;
            logic [4:0]   word;
            logic         first;
            logic         last;
            logic [1:0]   job_step;
            logic [127:0] samples;

            if (level == 0) begin : g_root
                assign go = bc_go;
                assign rot = bc_rot;
                assign word = bc_word;
                assign first = bc_first;
                assign last = bc_last;
                assign job_step = bc_step;
                assign samples = bc_samples;
            end
            else begin : g_stage
                ssbv_broadcast_stage u_stage (
                    .clk         (clk_core),
                    .rst         (rst_core),
                    .in_go       (g_level[level-1].go),
                    .in_rot      (g_level[level-1].rot),
                    .in_word     (g_level[level-1].word),
                    .in_first    (g_level[level-1].first),
                    .in_last     (g_level[level-1].last),
                    .in_step     (g_level[level-1].job_step),
                    .in_samples  (g_level[level-1].samples),
                    .out_go      (go),
                    .out_rot     (rot),
                    .out_word    (word),
                    .out_first   (first),
                    .out_last    (last),
                    .out_step    (job_step),
                    .out_samples (samples)
                );
            end
        end
    end

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        localparam int ROW = (i < NORTH) ? 0 : 1;
        localparam int LEVEL = (i - ROW * NORTH) / 2;

        ssbv_lane #(
            .INDEX (i),
            .LANES (LANES)
        ) u_lane (
            .clk         (clk_core),
            .rst         (rst_core),
            .bc_go       (g_row[ROW].g_level[LEVEL].go),
            .bc_rot      (g_row[ROW].g_level[LEVEL].rot),
            .bc_word     (g_row[ROW].g_level[LEVEL].word),
            .bc_first    (g_row[ROW].g_level[LEVEL].first),
            .bc_last     (g_row[ROW].g_level[LEVEL].last),
            .bc_step     (g_row[ROW].g_level[LEVEL].job_step),
            .bc_samples  (g_row[ROW].g_level[LEVEL].samples),
            .step        (step),
            .search_run  (search_run),
            .scan_en     (scan_en),
            .bank_sel    (bank_lane == 4'(i)),
            .bank_wr     (bank_wr),
            .bank_rd     (bank_rd),
            .bank_addr   (bank_addr),
            .bank_wdata  (bank_wdata),
            .best_valid  (best_valid[i]),
            .best_metric (best_metric[i]),
            .best_rot    (best_rot[i]),
            .best_seg    (best_seg[i]),
            .active      (lane_active[i]),
            .bank_rdata  (bank_rdata[i])
        );
    end

    ssbv_peak #(
        .LANES (LANES)
    ) u_peak (
        .clk              (clk_core),
        .rst              (rst_core),
        .best_valid       (best_valid),
        .best_metric      (best_metric),
        .best_rot         (best_rot),
        .best_seg         (best_seg),
        .win_done         (win_done),
        .win_index        (win_index),
        .win_energy       (win_energy),
        .step             (win_step),
        .threshold        (threshold),
        .span             (span),
        .search_run       (search_run),
        .trig_ready       (trig_ready),
        .pss_tvalid       (peak_pss_valid),
        .pss_tdata        (peak_pss_data),
        .trig_valid       (trig_valid),
        .trig_window      (trig_window),
        .trig_hyp         (trig_hyp),
        .trig_seg         (trig_seg),
        .trig_drop        (trig_drop),
        .trig_push        (trig_push),
        .trig_push_window (trig_push_window),
        .windows_searched (windows_searched),
        .correlations     (correlations)
    );

    // PSS reports leave from a register at the east pins
    ssbv_east_register #(
        .WIDTH (32)
    ) u_pss_east (
        .clk       (clk_core),
        .rst       (rst_core),
        .in_valid  (peak_pss_valid),
        .in_data   (peak_pss_data),
        .out_valid (pss_tvalid),
        .out_data  (pss_tdata)
    );

    // ------------------------------------------------------------------------
    // Decode chain
    // ------------------------------------------------------------------------

    ssbv_fft u_fft (
        .clk          (clk_core),
        .rst          (rst_core),
        .trig_valid   (trig_valid),
        .trig_ready   (trig_ready),
        .trig_window  (trig_window),
        .trig_hyp     (trig_hyp),
        .trig_seg     (trig_seg),
        .sample_count (sample_count),
        .rd_en        (ring_rd_en),
        .rd_addr      (ring_rd_addr),
        .rd_data      (ring_rd_data),
        .rd_valid     (ring_rd_valid),
        .bin_freq     (bin_freq),
        .pbch_busy    (pbch_busy),
        .wb_en        (wb_en),
        .wb_we        (wb_we),
        .wb_addr      (wb_addr),
        .wb_wdata     (wb_wdata),
        .wb_rdata     (wb_rdata),
        .fft_done     (fft_done),
        .nid          (nid),
        .sss_found    (sss_found),
        .timing       (timing),
        .bin          (bin),
        .residual     (residual),
        .refinement   (refinement),
        .busy         (fft_busy)
    );

    ssbv_pbch u_pbch (
        .clk        (clk_core),
        .rst        (rst_core),
        .fft_done   (fft_done),
        .nid        (nid),
        .sss_found  (sss_found),
        .timing     (timing),
        .bin        (bin),
        .residual   (residual),
        .refinement (refinement),
        .lmax4      (lmax4),
        .wb_en      (wb_en),
        .wb_we      (wb_we),
        .wb_addr    (wb_addr),
        .wb_wdata   (wb_wdata),
        .wb_rdata   (wb_rdata),
        .busy       (pbch_busy),
        .rec_valid  (rec_valid),
        .rec_data   (rec_data)
    );

    assign decoding = fft_busy | pbch_busy;

    // ------------------------------------------------------------------------
    // Report and registers
    // ------------------------------------------------------------------------

    ssbv_report #(
        .LANES (LANES)
    ) u_report (
        .clk              (clk_core),
        .rst              (rst_core),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .rpt_tvalid       (rpt_tvalid),
        .rpt_tdata        (rpt_tdata),
        .windows_searched (windows_searched),
        .correlations     (correlations),
        .trig_drop        (trig_drop),
        .overrun          (overrun),
        .search_run       (search_run),
        .sweep_period     (sweep_period),
        .sweep_guard      (sweep_guard),
        .beam_mask        (beam_mask),
        .cmd_close        (cmd_close),
        .cmd_clear        (cmd_clear),
        .cmd_realign      (cmd_realign),
        .trig_push        (trig_push),
        .trig_push_window (trig_push_window),
        .window_index     (window_index),
        .step             (step),
        .aligned          (aligned),
        .sweep_count      (sweep_count),
        .ev_sweep         (ev_sweep),
        .ev_record        (ev_record),
        .ev_crc_fail      (ev_crc_fail),
        .stat_rd          (stat_rd),
        .stat_addr        (stat_addr),
        .stat_rdata       (stat_rdata)
    );

    ssbv_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk_cfg      (clk_cfg),
        .rst_cfg      (rst_cfg),
        .cfg_awaddr   (cfg_awaddr),
        .cfg_awvalid  (cfg_awvalid),
        .cfg_awready  (cfg_awready),
        .cfg_wdata    (cfg_wdata),
        .cfg_wstrb    (cfg_wstrb),
        .cfg_wvalid   (cfg_wvalid),
        .cfg_wready   (cfg_wready),
        .cfg_bresp    (cfg_bresp),
        .cfg_bvalid   (cfg_bvalid),
        .cfg_bready   (cfg_bready),
        .cfg_araddr   (cfg_araddr),
        .cfg_arvalid  (cfg_arvalid),
        .cfg_arready  (cfg_arready),
        .cfg_rdata    (cfg_rdata),
        .cfg_rresp    (cfg_rresp),
        .cfg_rvalid   (cfg_rvalid),
        .cfg_rready   (cfg_rready),
        .cfg_irq      (cfg_irq),
        .clk_core     (clk_core),
        .rst_core     (rst_core),
        .search_en    (search_run),
        .lmax4        (lmax4),
        .threshold    (threshold),
        .span         (span),
        .sweep_period (sweep_period),
        .sweep_guard  (sweep_guard),
        .beam_mask    (beam_mask),
        .bin_freq     (bin_freq),
        .cmd_close    (cmd_close),
        .cmd_clear    (cmd_clear),
        .cmd_realign  (cmd_realign),
        .bank_lane    (bank_lane),
        .bank_wr      (bank_wr),
        .bank_rd      (bank_rd),
        .bank_addr    (bank_addr),
        .bank_wdata   (bank_wdata),
        .bank_rdata   (bank_rdata),
        .stat_rd      (stat_rd),
        .stat_addr    (stat_addr),
        .stat_rdata   (stat_rdata),
        .searching    (search_run),
        .decoding     (decoding),
        .aligned      (aligned),
        .step         (step),
        .sweep_count  (sweep_count),
        .ev_sweep     (ev_sweep),
        .ev_overrun   (overrun),
        .ev_drop      (trig_drop),
        .ev_record    (ev_record),
        .ev_crc_fail  (ev_crc_fail)
    );

endmodule
