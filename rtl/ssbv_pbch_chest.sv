// Channel estimate at the DMRS columns.
// For DMRS column j the least-squares estimates of symbols 1 and 3 are added
// and written back as one work buffer word (I in bits 31:0, Q in bits 63:32,
// both sign-extended). The OR of all magnitudes sets the scale of the data
// path: sigma = 8 - p, where p is the index of its highest set bit.
module ssbv_pbch_chest (
    input  logic              clk,
    input  logic              rst,
    input  logic              start,
    input  logic              dmrs_half,
    input  logic              first_valid,
    input  logic              third_valid,
    input  logic [63:0]       word,
    input  logic [1:0]        first_bits,
    input  logic [1:0]        third_bits,
    output logic              lane_step,
    output logic [63:0]       column_data,
    output logic signed [4:0] sigma
);

    import ssbv_pbch_defs_pkg::*;

    logic [31:0]        dmrs;
    logic [1:0]         bits;
    logic signed [17:0] sum;
    logic signed [17:0] difference;
    logic signed [17:0] real_part;
    logic signed [17:0] imag_part;
    logic signed [17:0] estimate_i;
    logic signed [17:0] estimate_q;
    logic signed [17:0] first_i;
    logic signed [17:0] first_q;
    logic               sample_first;
    logic               sample_third;
    logic               estimate_first;
    logic               estimate_third;
    logic               column_new;
    logic signed [18:0] column_i;
    logic signed [18:0] column_q;
    logic [18:0]        magnitude;
    logic [4:0]         top_bit;

    assign dmrs = dmrs_half ? word[63:32] : word[31:0];

    // Sum and difference of the components, then the estimate
    always_ff @(posedge clk) begin
        if (first_valid || third_valid) begin
            sum <= 18'($signed(dmrs[15:0])) + 18'($signed(dmrs[31:16]));
            difference <= 18'($signed(dmrs[15:0])) - 18'($signed(dmrs[31:16]));
            bits <= third_valid ? third_bits : first_bits;
        end
    end

    assign real_part = conj_real_from_sum(bits) ? sum : difference;
    assign imag_part = conj_real_from_sum(bits) ? difference : sum;

    always_ff @(posedge clk) begin
        if (sample_first || sample_third) begin
            estimate_i <= conj_real_negated(bits[0]) ? -real_part : real_part;
            estimate_q <= conj_imag_negated(bits[1]) ? -imag_part : imag_part;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sample_first <= 1'b0;
            sample_third <= 1'b0;
            estimate_first <= 1'b0;
            estimate_third <= 1'b0;
            column_new <= 1'b0;
        end else begin
            sample_first <= first_valid;
            sample_third <= third_valid;
            estimate_first <= sample_first;
            estimate_third <= sample_third;
            column_new <= estimate_third;
        end
    end

    // Sum of the two symbols
    always_ff @(posedge clk) begin
        if (estimate_first) begin
            first_i <= estimate_i;
            first_q <= estimate_q;
        end
        if (estimate_third) begin
            column_i <= 19'(first_i) + 19'(estimate_i);
            column_q <= 19'(first_q) + 19'(estimate_q);
        end
    end

    assign column_data = {{13{column_q[18]}}, column_q, {13{column_i[18]}}, column_i};
    assign lane_step = sample_third;

    // Magnitudes of both components, ORed over the 60 columns
    always_ff @(posedge clk) begin
        if (start) begin
            magnitude <= '0;
        end else if (column_new) begin
            magnitude <= magnitude | 19'(column_i < 0 ? -column_i : column_i) | 19'(column_q < 0 ? -column_q : column_q);
        end
    end

    always_comb begin
        top_bit = '0;
        for (int bit_index = 0; bit_index < 19; bit_index++) begin
            if (magnitude[bit_index]) begin
                top_bit = 5'(bit_index);
            end
        end
    end

    always_ff @(posedge clk) begin
        sigma <= 5'sd8 - $signed(top_bit);
    end

endmodule
