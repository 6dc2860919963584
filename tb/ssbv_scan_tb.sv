// Scan shift testbench for the stitched netlist: a pattern through every chain
module ssbv_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam realtime HALF_PERIOD = 20ns;
  localparam int REPORT_LIMIT = 20;

  // Both clocks shift at 25 MHz with aligned edges
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  always begin
    #(HALF_PERIOD);
    clk_core = 1'b1;
    clk_cfg = 1'b1;
    #(HALF_PERIOD);
    clk_core = 1'b0;
    clk_cfg = 1'b0;
  end

  // shift mode, resets released, functional inputs quiet
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  ssbv dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .obs_tvalid  (1'b0),
    .obs_tdata   (32'd0),
    .fwd_tvalid  (fwd_tvalid),
    .fwd_tdata   (fwd_tdata),
    .pss_tvalid  (pss_tvalid),
    .pss_tdata   (pss_tdata),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tdata   (rpt_tdata),
    .cfg_awaddr  (16'd0),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b0),
    .cfg_araddr  (16'd0),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b0),
    .cfg_irq     (cfg_irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // chain lengths from the stitching report
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // patterns
  // Each chain gets its own pseudo-random bits behind a fixed head of 0011,
  // so every flop sees both transitions and both steady values, and a chain
  // that is one flop too long or too short shows half its bits wrong.
  logic pattern [CHAINS][PATTERN_BITS];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int n = 0; n < PATTERN_BITS; n++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][n] = n < 4 ? (n >= 2) : state[0];
      end
    end
  end

  // shift and compare
  // At falling edge m the last flop of a chain of length L holds the bit
  // that was driven at falling edge m - L.
  int errors [CHAINS];
  int compared [CHAINS];
  int reported = 0;

  initial begin
    int total_errors;
    int total_compared;

    #1;
    for (int m = 0; m < longest + PATTERN_BITS; m++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index = m - length[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][bit_index]) begin
            errors[chain]++;
            reported++;
            if (reported <= REPORT_LIMIT)
              $display("SCAN: chain %0d bit %0d: scan_out %b, expected %b, at shift %0d",
                       chain, bit_index, scan_out[chain], pattern[chain][bit_index], m);
          end
        end
        scan_in[chain] = m < PATTERN_BITS ? pattern[chain][m] : 1'b0;
      end
    end

    // verdict
    total_errors = 0;
    total_compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN: chain %0d, %0d flops, %0d of %0d bits wrong",
               chain, length[chain], errors[chain], compared[chain]);
      total_errors += errors[chain];
      total_compared += compared[chain];
    end
    if (total_errors == 0 && total_compared == CHAINS * PATTERN_BITS)
      $display("SCAN PASS: %0d chains, %0d bits each", CHAINS, PATTERN_BITS);
    else
      $error("SCAN FAIL: %0d of %0d bits wrong", total_errors, total_compared);
    $finish;
  end

endmodule
