// One lane of the decoder's upper four stages, for one position r of a block.
// The 16 channel LLRs of r arrive in bit-reversed order, so the two inputs of
// every f or g arrive one after the other. The first waits in the register of
// its stage, and one processing element works the stages in turn.
module ssbv_polar_lane (
    input  logic              clk,
    input  logic signed [7:0] channel,
    input  logic              load_first,
    input  logic              operate,
    input  logic [1:0]        operate_stage,
    input  logic              g_op,
    input  logic              beta,
    input  logic              store,
    input  logic [1:0]        store_stage,
    output logic signed [9:0] result
);

    logic signed [9:0] waiting [4];
    logic signed [9:0] a;
    logic signed [9:0] b;
    logic signed [9:0] pe_result;

    // Stage 0 takes the channel LLR, later stages the last result
    assign a = waiting[operate_stage];
    assign b = operate_stage == 2'd0 ? 10'(channel) : result;

    ssbv_polar_pe u_pe (
        .a      (a),
        .b      (b),
        .beta   (beta),
        .g_op   (g_op),
        .result (pe_result)
    );

    always_ff @(posedge clk) begin
        if (load_first) begin
            waiting[0] <= 10'(channel);
        end
        if (store) begin
            waiting[store_stage] <= result;
        end
        if (operate) begin
            result <= pe_result;
        end
    end

endmodule
