// Protocol checks on the stream outputs and the register port
module ssbv_tb_protocol (
  input  logic        probe,
  input  logic        clk_cfg,
  input  longint      cycle,
  input  logic        core_in_reset,
  input  logic        cfg_in_reset,
  input  logic        core_started,
  input  logic        cfg_started,
  input  logic        fwd_tvalid,
  input  logic        pss_tvalid,
  input  logic        rpt_tvalid,
  input  logic        cfg_awvalid,
  input  logic        cfg_awready,
  input  logic        cfg_wvalid,
  input  logic        cfg_wready,
  input  logic [1:0]  cfg_bresp,
  input  logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic        cfg_arvalid,
  input  logic        cfg_arready,
  input  logic [31:0] cfg_rdata,
  input  logic [1:0]  cfg_rresp,
  input  logic        cfg_rvalid,
  input  logic        cfg_rready,
  input  logic        cfg_irq
);
  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("[%0d] ERROR protocol: %s", cycle, message);
  endfunction

  // stream outputs
  logic pss_last = 1'b0;
  logic rpt_last = 1'b0;

  always @(posedge probe) begin
    if (core_started) begin
      if ($isunknown({fwd_tvalid, pss_tvalid, rpt_tvalid}))
        fail("unknown value on a stream tvalid");
      if (core_in_reset && (fwd_tvalid || pss_tvalid || rpt_tvalid))
        fail($sformatf("stream beat while the core is in reset (fwd %b pss %b rpt %b)",
                       fwd_tvalid, pss_tvalid, rpt_tvalid));
      if (pss_tvalid && pss_last)
        fail("pss_tvalid high in two consecutive cycles");
      if (rpt_tvalid && rpt_last)
        fail("rpt_tvalid high in two consecutive cycles");
    end
    pss_last = pss_tvalid === 1'b1;
    rpt_last = rpt_tvalid === 1'b1;
  end

  // register port, judged once per clk_cfg cycle
  int writes_open = 0;
  int reads_open = 0;
  logic ready_last = 1'b0;
  logic b_stall = 1'b0;
  logic r_stall = 1'b0;
  logic [1:0] b_held;
  logic [1:0] r_held;
  logic [31:0] r_data_held;

  always @(posedge probe) begin
    if (clk_cfg === 1'b0) begin
      if (cfg_started && $isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq}))
        fail("unknown value on a register port valid, ready or cfg_irq");

      if (cfg_in_reset) begin
        if (cfg_started && (cfg_awready || cfg_wready || cfg_arready))
          fail("register port ready while the register domain is in reset");
        if (cfg_started && (cfg_bvalid || cfg_rvalid))
          fail("register port response while the register domain is in reset");
        if (cfg_started && cfg_irq)
          fail("cfg_irq high while the register domain is in reset");
        writes_open = 0;
        reads_open = 0;
        b_stall = 1'b0;
        r_stall = 1'b0;
      end else if (cfg_started) begin
        if (cfg_awready !== cfg_wready)
          fail($sformatf("cfg_awready %b and cfg_wready %b differ", cfg_awready, cfg_wready));
        if (cfg_awready && ready_last)
          fail("cfg_awready high in two consecutive clk_cfg cycles");

        // held responses
        if (b_stall && (!cfg_bvalid || cfg_bresp !== b_held))
          fail("write response changed or dropped before cfg_bready");
        if (r_stall && (!cfg_rvalid || cfg_rresp !== r_held || cfg_rdata !== r_data_held))
          fail("read response changed or dropped before cfg_rready");

        // one transfer of each kind in flight
        if (cfg_bvalid && writes_open == 0)
          fail("write response with no write accepted");
        if (cfg_rvalid && reads_open == 0)
          fail("read response with no read accepted");
        if (cfg_awvalid && cfg_awready && cfg_wvalid && cfg_wready) begin
          if (writes_open != 0) fail("second write accepted while a write response is pending");
          writes_open++;
        end
        if (cfg_arvalid && cfg_arready) begin
          if (reads_open != 0) fail("second read accepted while a read response is pending");
          reads_open++;
        end
        if (cfg_bvalid && cfg_bready && writes_open > 0) writes_open--;
        if (cfg_rvalid && cfg_rready && reads_open > 0) reads_open--;

        b_stall = cfg_bvalid && !cfg_bready;
        r_stall = cfg_rvalid && !cfg_rready;
        b_held = cfg_bresp;
        r_held = cfg_rresp;
        r_data_held = cfg_rdata;
      end
      ready_last = cfg_awready === 1'b1;
    end
  end
endmodule
