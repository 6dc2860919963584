// Min-sum f and saturating g of successive cancellation on 10-bit LLRs
module ssbv_polar_pe (
    input  logic signed [9:0] a,
    input  logic signed [9:0] b,
    input  logic              beta,
    input  logic              g_op,
    output logic signed [9:0] result
);

    logic [9:0]         magnitude_a;
    logic [9:0]         magnitude_b;
    logic [9:0]         smaller;
    logic signed [10:0] sum;

    assign magnitude_a = a < 0 ? 10'(-a) : 10'(a);
    assign magnitude_b = b < 0 ? 10'(-b) : 10'(b);
    assign smaller = magnitude_a < magnitude_b ? magnitude_a : magnitude_b;
    assign sum = beta ? 11'(b) - 11'(a) : 11'(b) + 11'(a);

    always_comb begin
        if (!g_op) begin
            result = (a[9] ^ b[9]) ? -$signed(smaller) : $signed(smaller);
        end else if (sum > 11'sd511) begin
            result = 10'sd511;
        end else if (sum < -11'sd511) begin
            result = -10'sd511;
        end else begin
            result = 10'(sum);
        end
    end

endmodule
