// AXI4-Lite master for the register port
module ssbv_tb_axil_master (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  longint      cycle,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int CANCELLED = -1;
  localparam int TIMEOUT = -2;

  // Random skew between the address and data channels and random response stalls
  bit jitter = 1'b1;
  int timeout_ticks = 400;

  // Acceptance and response cycles of the last transfers, in clk_core cycles
  longint write_accept_cycle;
  longint read_accept_cycle;
  longint write_response_cycle;
  longint read_response_cycle;
  int transfers;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    transfers = 0;
  end

  // The bench drives and samples the register port at the clk_core falling edge
  // ahead of a clk_cfg rising edge, half a core period away from any clock edge.
  task automatic tick();
    do @(negedge clk_core); while (clk_cfg !== 1'b0);
  endtask

  function automatic int pick(int limit);
    return jitter ? int'($urandom_range(limit, 0)) : 0;
  endfunction

  // Address, data and strobes are don't-care while their valid is low, so they change
  // at once after the handshake. A slave must have registered them by then.
  task automatic idle_write_address();
    awvalid = 1'b0;
    awaddr = 16'($urandom);
  endtask

  task automatic idle_write_data();
    wvalid = 1'b0;
    wdata = $urandom;
    wstrb = 4'($urandom);
  endtask

  task automatic idle_read_address();
    arvalid = 1'b0;
    araddr = 16'($urandom);
  endtask

  // Wait out the register domain's reset after a cancelled transfer
  task automatic drop_all();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output int resp);
    int aw_wait = pick(2);
    int w_wait = pick(2);
    int b_wait = pick(2);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int ticks = 0;

    resp = TIMEOUT;
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    bready = 1'b0;

    // address and data
    while (!(aw_done && w_done)) begin
      if (!aw_done && aw_wait == 0) awvalid = 1'b1;
      if (!w_done && w_wait == 0) wvalid = 1'b1;
      if (awvalid && awready && wvalid && wready) write_accept_cycle = cycle + 1;
      if (awvalid && awready) aw_done = 1'b1;
      if (wvalid && wready) w_done = 1'b1;
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      tick();
      if (aw_done) idle_write_address();
      if (w_done) idle_write_data();
      if (rst_cfg_n === 1'b0) begin
        drop_all();
        resp = CANCELLED;
        return;
      end
      if (++ticks > timeout_ticks) begin
        drop_all();
        return;
      end
    end

    // response
    ticks = 0;
    forever begin
      if (b_wait == 0) bready = 1'b1;
      else b_wait--;
      if (bready && bvalid) begin
        resp = int'(bresp);
        write_response_cycle = cycle + 1;
        tick();
        bready = 1'b0;
        transfers++;
        return;
      end
      tick();
      if (rst_cfg_n === 1'b0) begin
        bready = 1'b0;
        resp = CANCELLED;
        return;
      end
      if (++ticks > timeout_ticks) begin
        bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output int resp);
    int ar_wait = pick(1);
    int r_wait = pick(2);
    bit ar_done = 1'b0;
    int ticks = 0;

    resp = TIMEOUT;
    data = 'x;
    araddr = addr;
    rready = 1'b0;

    while (!ar_done) begin
      if (ar_wait == 0) arvalid = 1'b1;
      else ar_wait--;
      if (arvalid && arready) begin
        ar_done = 1'b1;
        read_accept_cycle = cycle + 1;
      end
      tick();
      if (ar_done) idle_read_address();
      if (rst_cfg_n === 1'b0) begin
        drop_all();
        resp = CANCELLED;
        return;
      end
      if (++ticks > timeout_ticks) begin
        drop_all();
        return;
      end
    end

    ticks = 0;
    forever begin
      if (r_wait == 0) rready = 1'b1;
      else r_wait--;
      if (rready && rvalid) begin
        resp = int'(rresp);
        data = rdata;
        read_response_cycle = cycle + 1;
        tick();
        rready = 1'b0;
        transfers++;
        return;
      end
      tick();
      if (rst_cfg_n === 1'b0) begin
        rready = 1'b0;
        resp = CANCELLED;
        return;
      end
      if (++ticks > timeout_ticks) begin
        rready = 1'b0;
        return;
      end
    end
  endtask

  // Write and read presented in the same cycle, all three channels at once
  task automatic write_and_read(input logic [15:0] waddr, input logic [31:0] data,
                                input logic [15:0] raddr, output int wresp,
                                output logic [31:0] rdata_out, output int rresp_out);
    bit aw_done = 1'b0;
    bit ar_done = 1'b0;
    bit b_done = 1'b0;
    bit r_done = 1'b0;
    int ticks = 0;

    wresp = TIMEOUT;
    rresp_out = TIMEOUT;
    rdata_out = 'x;
    awaddr = waddr;
    wdata = data;
    wstrb = 4'hf;
    araddr = raddr;
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    write_accept_cycle = -1;
    read_accept_cycle = -1;

    while (!(b_done && r_done)) begin
      if (!aw_done && awvalid && awready && wready) begin
        aw_done = 1'b1;
        write_accept_cycle = cycle + 1;
      end
      if (!ar_done && arvalid && arready) begin
        ar_done = 1'b1;
        read_accept_cycle = cycle + 1;
      end
      if (!b_done && bvalid) begin
        b_done = 1'b1;
        wresp = int'(bresp);
        write_response_cycle = cycle + 1;
      end
      if (!r_done && rvalid) begin
        r_done = 1'b1;
        rresp_out = int'(rresp);
        rdata_out = rdata;
        read_response_cycle = cycle + 1;
      end
      tick();
      if (aw_done) begin
        idle_write_address();
        idle_write_data();
      end
      if (ar_done) idle_read_address();
      if (b_done) bready = 1'b0;
      if (r_done) rready = 1'b0;
      if (++ticks > timeout_ticks) break;
    end
    drop_all();
    bready = 1'b0;
    rready = 1'b0;
    transfers += 2;
  endtask
endmodule
