// Reset synchronizer, asserts and releases on the domain's own clock
module ssbv_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst
);

    logic first;
    logic second;

    // The port goes to the data input, so reset rises and falls on clock edges
    always_ff @(posedge clk) begin
        first <= ~rst_n;
        second <= first;
    end

    // Scan drives the reset straight from the port
    assign rst = scan_mode ? ~rst_n : second;

endmodule
