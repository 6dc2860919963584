// Observation port, forward pipeline and sample spacing check.
// Samples are forwarded through three registers (west pins, die centre, east
// pins) whatever their spacing. A sample that comes fewer than 16 cycles after
// the one before it is an overrun: it is still forwarded but kept out of the
// half-band filters.
module ssbv_ingress (
    input  logic        clk,
    input  logic        rst,
    input  logic        obs_tvalid,
    input  logic [31:0] obs_tdata,
    output logic        fwd_tvalid,
    output logic [31:0] fwd_tdata,
    output logic        smp_valid,
    output logic [31:0] smp_data,
    output logic        overrun
);

    localparam int MIN_SPACING = 16;

    logic        port_valid;
    logic [31:0] port_data;
    logic        centre_valid;
    logic [31:0] centre_data;
    logic [4:0]  spacing;
    logic        too_close;

    // West port register
    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= obs_tvalid;
        end
    end

    always_ff @(posedge clk) begin
        if (obs_tvalid) begin
            port_data <= obs_tdata;
        end
    end

    // Die centre register
    always_ff @(posedge clk) begin
        if (rst) begin
            centre_valid <= 1'b0;
        end else begin
            centre_valid <= port_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (port_valid) begin
            centre_data <= port_data;
        end
    end

    // East port register
    always_ff @(posedge clk) begin
        if (rst) begin
            fwd_tvalid <= 1'b0;
            fwd_tdata <= '0;
        end else begin
            fwd_tvalid <= centre_valid;
            if (centre_valid) begin
                fwd_tdata <= centre_data;
            end
        end
    end

    // Cycles since the last sample, saturating
    always_ff @(posedge clk) begin
        if (rst) begin
            spacing <= 5'(MIN_SPACING);
        end else if (port_valid) begin
            spacing <= 5'd1;
        end else if (spacing != 5'(MIN_SPACING)) begin
            spacing <= spacing + 5'd1;
        end
    end

    assign too_close = spacing != 5'(MIN_SPACING);

    assign smp_valid = port_valid & ~too_close;
    assign smp_data = port_data;
    assign overrun = port_valid & too_close;

endmodule
