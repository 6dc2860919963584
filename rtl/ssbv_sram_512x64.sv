// Capture ring and work buffer wrapper, 512 words of 64 bits
module ssbv_sram_512x64 (
    input  logic        clk,
    input  logic        rst,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Assertions wait for the first reset, since a random start state can break them before it
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    // The macro's read takes longer than a period, and the constraints give
    // its outputs a two-cycle path. That only holds while reads are at least
    // two cycles apart.
    read_spacing : assert property (@(posedge clk) disable iff (rst || !reset_seen) (en && !we) |=> !(en && !we))
        else $error("ssbv_sram_512x64: read in two consecutive cycles");

    // The read data is taken two cycles after the read, so the macro must not be
    // written in between either. The kit's model holds A_DOUT through a write with
    // A_REN low, but the datasheet does not say so and the Liberty arc is unconditional.
    read_hold : assert property (@(posedge clk) disable iff (rst || !reset_seen) (en && !we) |=> !en)
        else $error("ssbv_sram_512x64: access in the cycle after a read");

endmodule
