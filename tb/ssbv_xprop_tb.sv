// Four-state testbench: every control output is known in every cycle after reset
module ssbv_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 3.846ns;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 4000;
  localparam int IDLE_CYCLES = 100;
  localparam int SAMPLES = 64;
  localparam int SAMPLE_SPACING = 17;
  localparam int REPORT_LIMIT = 20;

  // clocks and resets
  // Both clocks change in the same process, so their rising edges fall in
  // the same time step and no domain sees the other one delta cycle late.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always begin
    #(HALF_PERIOD);
    clk_core = 1'b1;
    clk_cfg = 1'b1;
    #(HALF_PERIOD);
    clk_core = 1'b0;
    #(HALF_PERIOD);
    clk_core = 1'b1;
    #(HALF_PERIOD);
    clk_core = 1'b0;
    clk_cfg = 1'b0;
  end

  // stimulus
  logic        obs_tvalid = 1'b0;
  logic [31:0] obs_tdata = '0;
  logic [15:0] cfg_awaddr = '0;
  logic        cfg_awvalid = 1'b0;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_bready = 1'b0;
  logic [15:0] cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs
  logic        fwd_tvalid;
  logic [31:0] fwd_tdata;
  logic        pss_tvalid;
  logic [31:0] pss_tdata;
  logic        rpt_tvalid;
  logic [63:0] rpt_tdata;
  logic        cfg_awready;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_irq;
  logic [15:0] scan_out;

  ssbv dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .obs_tvalid  (obs_tvalid),
    .obs_tdata   (obs_tdata),
    .fwd_tvalid  (fwd_tvalid),
    .fwd_tdata   (fwd_tdata),
    .pss_tvalid  (pss_tvalid),
    .pss_tdata   (pss_tdata),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tdata   (rpt_tdata),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_irq     (cfg_irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // reset at the minimum length of both domains
  // Eight core cycles are also four register cycles. The ports rise at a
  // falling core edge, half a period clear of either clock.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  end

  // samples after an idle stretch
  int samples_sent = 0;
  logic [31:0] sample_state = 32'h1234_5678;

  initial begin
    wait (rst_core_n);
    repeat (IDLE_CYCLES) @(negedge clk_core);
    repeat (SAMPLES) begin
      sample_state = sample_state * 32'd1664525 + 32'd1013904223;
      obs_tdata = sample_state;
      obs_tvalid = 1'b1;
      samples_sent++;
      @(negedge clk_core);
      obs_tvalid = 1'b0;
      repeat (SAMPLE_SPACING - 1) @(negedge clk_core);
    end
  end

  // check at every falling core edge
  int unknowns = 0;
  int forwarded = 0;
  int cycle = 0;

  task automatic expect_known(string name, logic [1:0] value, int width = 1);
    logic [1:0] seen = width == 1 ? {1'b0, value[0]} : value;
    if ($isunknown(seen)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("XPROP: %s = %s at %0t, cycle %0d after reset", name,
                 width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), $realtime, cycle);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (rst_core_n);
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      cycle++;
      expect_known("fwd_tvalid", fwd_tvalid);
      expect_known("pss_tvalid", pss_tvalid);
      expect_known("rpt_tvalid", rpt_tvalid);
      expect_known("cfg_awready", cfg_awready);
      expect_known("cfg_wready", cfg_wready);
      expect_known("cfg_bvalid", cfg_bvalid);
      expect_known("cfg_arready", cfg_arready);
      expect_known("cfg_rvalid", cfg_rvalid);
      expect_known("cfg_irq", cfg_irq);
      if (cfg_bvalid === 1'b1)
        expect_known("cfg_bresp", cfg_bresp, 2);
      if (cfg_rvalid === 1'b1)
        expect_known("cfg_rresp", cfg_rresp, 2);
      if (fwd_tvalid === 1'b1)
        forwarded++;
    end

    // Every sample must come back out, so that a bench with a dead clock or
    // a stuck design cannot pass on outputs that merely stay low.
    $display("XPROP: %0d cycles checked, %0d unknown values, %0d of %0d samples forwarded",
             cycle, unknowns, forwarded, samples_sent);
    if (unknowns == 0 && forwarded == samples_sent && samples_sent == SAMPLES)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL");
    $finish;
  end

endmodule
