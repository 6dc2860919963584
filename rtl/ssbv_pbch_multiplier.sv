// Two signed 14 x 14 multipliers shared by the search, equalizer and EVM.
// Operands are registered first, so a product comes two cycles after its operands.
module ssbv_pbch_multiplier (
    input  logic               clk,
    input  logic signed [13:0] a0,
    input  logic signed [13:0] b0,
    input  logic signed [13:0] a1,
    input  logic signed [13:0] b1,
    output logic signed [27:0] p0,
    output logic signed [27:0] p1
);

    logic signed [13:0] a0_reg;
    logic signed [13:0] b0_reg;
    logic signed [13:0] a1_reg;
    logic signed [13:0] b1_reg;

    always_ff @(posedge clk) begin
        a0_reg <= a0;
        b0_reg <= b0;
        a1_reg <= a1;
        b1_reg <= b1;
        p0 <= a0_reg * b0_reg;
        p1 <= a1_reg * b1_reg;
    end

endmodule
