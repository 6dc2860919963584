// Register stage of the window broadcast along a lane row
module ssbv_broadcast_stage (
    input  logic         clk,
    input  logic         rst,
    input  logic         in_go,
    input  logic         in_rot,
    input  logic [4:0]   in_word,
    input  logic         in_first,
    input  logic         in_last,
    input  logic [1:0]   in_step,
    input  logic [127:0] in_samples,
    output logic         out_go,
    output logic         out_rot,
    output logic [4:0]   out_word,
    output logic         out_first,
    output logic         out_last,
    output logic [1:0]   out_step,
    output logic [127:0] out_samples
);

    always_ff @(posedge clk) begin
        if (rst) begin
            out_go <= 1'b0;
        end else begin
            out_go <= in_go;
        end
    end

    always_ff @(posedge clk) begin
        out_rot <= in_rot;
        out_word <= in_word;
        out_first <= in_first;
        out_last <= in_last;
        out_step <= in_step;
        out_samples <= in_samples;
    end

endmodule
