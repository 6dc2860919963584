// DMRS hypothesis search, two hypotheses per pass over the 144 DMRS.
// Each lane correlates the DMRS with its own Gold sequence in groups of 12,
// then squares the group sum (cut by 7 bits) on the shared multipliers and adds
// it to its metric. After the fourth pass the largest metric wins, the lower
// hypothesis on a tie.
module ssbv_pbch_search (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic [1:0]         pass,
    input  logic               dmrs_half,
    input  logic               dmrs_valid,
    input  logic [63:0]        dmrs_word,
    input  logic               group_last,
    input  logic               pass_last,
    input  logic [1:0][1:0]    lane_bits,
    output logic               lane_step,
    output logic               square_active,
    output logic signed [13:0] square_i,
    output logic signed [13:0] square_q,
    input  logic signed [27:0] product_i,
    input  logic signed [27:0] product_q,
    output logic               done,
    output logic [2:0]         best
);

    import ssbv_pbch_defs_pkg::*;

    localparam int LANES = 2;

    // Sum and difference of the DMRS components, shared by the lanes
    logic               sample_valid;
    logic               sample_group_last;
    logic               sample_pass_last;
    logic signed [17:0] sample_sum;
    logic signed [17:0] sample_difference;
    logic [31:0]        dmrs;

    assign dmrs = dmrs_half ? dmrs_word[63:32] : dmrs_word[31:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= dmrs_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (dmrs_valid) begin
            sample_sum <= 18'($signed(dmrs[15:0])) + 18'($signed(dmrs[31:16]));
            sample_difference <= 18'($signed(dmrs[15:0])) - 18'($signed(dmrs[31:16]));
            sample_group_last <= group_last;
            sample_pass_last <= pass_last;
        end
    end

    // Correlation
    logic signed [20:0] acc_i [LANES];
    logic signed [20:0] acc_q [LANES];
    logic signed [20:0] base_i [LANES];
    logic signed [20:0] base_q [LANES];
    logic signed [20:0] term_i [LANES];
    logic signed [20:0] term_q [LANES];
    logic               group_open;

    assign lane_step = sample_valid;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            base_i[lane] = group_open ? acc_i[lane] : 21'sd0;
            base_q[lane] = group_open ? acc_q[lane] : 21'sd0;
            term_i[lane] = 21'(conj_real_from_sum(lane_bits[lane]) ? sample_sum : sample_difference);
            term_q[lane] = 21'(conj_real_from_sum(lane_bits[lane]) ? sample_difference : sample_sum);
        end
    end

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            for (int lane = 0; lane < LANES; lane++) begin
                acc_i[lane] <= conj_real_negated(lane_bits[lane][0]) ? base_i[lane] - term_i[lane] : base_i[lane] + term_i[lane];
                acc_q[lane] <= conj_imag_negated(lane_bits[lane][1]) ? base_q[lane] - term_q[lane] : base_q[lane] + term_q[lane];
            end
        end
    end

    // Group end: one lane a cycle through the multipliers, then into its metric
    logic        square_lane;
    logic [3:0]  power_valid;
    logic        power_lane [4];
    logic [27:0] power;
    logic [31:0] metric [LANES];
    logic        finish;
    logic [1:0]  compare_step;
    logic [31:0] best_metric;

    assign square_i = 14'(acc_i[square_lane] >>> 7);
    assign square_q = 14'(acc_q[square_lane] >>> 7);

    always_ff @(posedge clk) begin
        if (rst) begin
            group_open <= 1'b0;
            square_active <= 1'b0;
            square_lane <= 1'b0;
            power_valid <= '0;
            finish <= 1'b0;
            compare_step <= '0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            power_valid <= {power_valid[2:0], square_active};
            if (start) begin
                group_open <= 1'b0;
                finish <= 1'b0;
            end else if (sample_valid) begin
                group_open <= !sample_group_last;
                if (sample_group_last) begin
                    square_active <= 1'b1;
                    square_lane <= 1'b0;
                    finish <= sample_pass_last;
                end
            end else if (square_active) begin
                square_active <= !square_lane;
                square_lane <= 1'b1;
            end
            if (finish && !square_active && power_valid == 4'd0) begin
                finish <= 1'b0;
                compare_step <= 2'b10;
            end else if (compare_step[1]) begin
                compare_step <= compare_step[0] ? 2'b00 : 2'b11;
                done <= compare_step[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        power_lane[0] <= square_lane;
        power_lane[1] <= power_lane[0];
        power_lane[2] <= power_lane[1];
        power_lane[3] <= power_lane[2];
        if (power_valid[1]) begin
            power <= unsigned'(product_i) + unsigned'(product_q);
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            for (int lane = 0; lane < LANES; lane++) begin
                metric[lane] <= '0;
            end
        end else if (power_valid[2]) begin
            metric[power_lane[2]] <= metric[power_lane[2]] + 32'(power);
        end
    end

    // Best over all passes, lowest hypothesis first
    always_ff @(posedge clk) begin
        if (compare_step[1]) begin
            if ((pass == 2'd0 && !compare_step[0]) || metric[compare_step[0]] > best_metric) begin
                best_metric <= metric[compare_step[0]];
                best <= {pass, compare_step[0]};
            end
        end
    end

endmodule
