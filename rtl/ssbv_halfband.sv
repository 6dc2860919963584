// Symmetric half-band decimator by two, for I and Q.
// Inputs alternate between an even line (centre taps) and an odd line (the
// non-zero side taps); an output is made when an odd input arrives. With SHARED
// set, the pairs go one per cycle through a pre-adder and one multiplier per
// component; otherwise every pair is multiplied by its constant at once and
// summed in the next cycle. Line entries not yet written since reset count as
// zero, so the filter starts from a zero history without clearing the lines.
module ssbv_halfband #(
    parameter int PAIRS = 18,
    parameter int SHIFT = 17,
    parameter int CENTRE = 65536,
    // Side taps for d = 2 PAIRS - 1 down to d = 1 (element k is d = 2k + 1)
    parameter logic signed [PAIRS-1:0][17:0] COEFFS = {
        -18'sd552, 18'sd326, -18'sd419, 18'sd531, -18'sd662, 18'sd818,
        -18'sd1001, 18'sd1219, -18'sd1479, 18'sd1794, -18'sd2184, 18'sd2680,
        -18'sd3337, 18'sd4257, -18'sd5661, 18'sd8129, -18'sd13777, 18'sd41678},
    parameter bit SHARED = 1'b1
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        out_valid,
    output logic [31:0] out_data
);

    localparam int ODD_TAPS = 2 * PAIRS;
    localparam int FILL_WIDTH = $clog2(ODD_TAPS + 1);
    localparam int COEFF_WIDTH = coeff_width();
    localparam int PAIR_WIDTH = 17;
    localparam int ACC_WIDTH = acc_width();
    localparam logic signed [ACC_WIDTH-1:0] ROUND = ACC_WIDTH'(1) <<< (SHIFT - 1);

    function automatic int bits_for(longint value);
        int width;
        width = 1;
        while ((longint'(1) << (width - 1)) <= value) begin
            width++;
        end
        return width;
    endfunction

    function automatic longint tap(int k);
        return longint'($signed(COEFFS[k]));
    endfunction

    function automatic int coeff_width();
        longint largest;
        largest = 0;
        for (int k = 0; k < PAIRS; k++) begin
            if (tap(k) > largest) begin
                largest = tap(k);
            end
            if (-tap(k) > largest) begin
                largest = -tap(k);
            end
        end
        return bits_for(largest);
    endfunction

    // Largest accumulator magnitude: full-scale pairs on every tap plus the
    // centre and the rounding constant
    function automatic int acc_width();
        longint bound;
        bound = longint'(CENTRE) * 32768 + (longint'(1) << (SHIFT - 1));
        for (int k = 0; k < PAIRS; k++) begin
            if (tap(k) < 0) begin
                bound += -tap(k) * 65536;
            end else begin
                bound += tap(k) * 65536;
            end
        end
        return bits_for(bound);
    endfunction

    function automatic logic [15:0] saturate(logic signed [ACC_WIDTH-1:0] acc);
        logic signed [ACC_WIDTH-1:0] scaled;
        scaled = acc >>> SHIFT;
        if (scaled > ACC_WIDTH'(32767)) begin
            return 16'h7fff;
        end
        if (scaled < -ACC_WIDTH'(32768)) begin
            return 16'h8000;
        end
        return scaled[15:0];
    endfunction

    logic                  phase;
    logic [31:0]           even_line [PAIRS];
    logic [FILL_WIDTH-1:0] odd_fill;
    logic [FILL_WIDTH-1:0] even_fill;
    logic                  start;

    assign start = in_valid & phase;

    // Decimation phase and line fill
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= 1'b0;
            odd_fill <= '0;
            even_fill <= '0;
        end else if (in_valid) begin
            phase <= ~phase;
            if (phase && odd_fill != FILL_WIDTH'(ODD_TAPS)) begin
                odd_fill <= odd_fill + 1'b1;
            end
            if (!phase && even_fill != FILL_WIDTH'(PAIRS)) begin
                even_fill <= even_fill + 1'b1;
            end
        end
    end

    // Even line, newest sample in entry 0
    always_ff @(posedge clk) begin
        if (in_valid && !phase) begin
            even_line[0] <= in_data;
            for (int j = 1; j < PAIRS; j++) begin
                even_line[j] <= even_line[j-1];
            end
        end
    end

    if (SHARED) begin : g_shared

        localparam int STEP_WIDTH = $clog2(PAIRS);
        localparam int LOW_WIDTH = COEFF_WIDTH / 2;
        localparam int HIGH_WIDTH = COEFF_WIDTH - LOW_WIDTH;

        logic [31:0]                     odd_line [ODD_TAPS];
        logic                            busy;
        logic [STEP_WIDTH-1:0]           step;
        logic [31:0]                     near;
        logic [31:0]                     far;
        logic                            near_valid;
        logic                            far_valid;
        logic                            pair_valid;
        logic                            pair_first;
        logic                            pair_last;
        logic signed [PAIR_WIDTH-1:0]    pair_i;
        logic signed [PAIR_WIDTH-1:0]    pair_q;
        logic signed [COEFF_WIDTH-1:0]   coeff;
        logic signed [15:0]              centre_i;
        logic signed [15:0]              centre_q;
        logic                            product_valid;
        logic                            product_first;
        logic                            product_last;
        logic signed [HIGH_WIDTH-1:0]    coeff_high;
        logic signed [LOW_WIDTH:0]       coeff_low;
        logic signed [PAIR_WIDTH+HIGH_WIDTH-1:0] high_i;
        logic signed [PAIR_WIDTH+HIGH_WIDTH-1:0] high_q;
        logic signed [PAIR_WIDTH+LOW_WIDTH:0]    low_i;
        logic signed [PAIR_WIDTH+LOW_WIDTH:0]    low_q;
        logic signed [ACC_WIDTH-1:0]     acc_i;
        logic signed [ACC_WIDTH-1:0]     acc_q;
        logic signed [ACC_WIDTH-1:0]     base_i;
        logic signed [ACC_WIDTH-1:0]     base_q;
        logic signed [ACC_WIDTH-1:0]     sum_i;
        logic signed [ACC_WIDTH-1:0]     sum_q;

        // Pair counter
        always_ff @(posedge clk) begin
            if (rst) begin
                busy <= 1'b0;
                step <= '0;
            end else if (start) begin
                busy <= 1'b1;
                step <= '0;
            end else if (busy) begin
                if (step == STEP_WIDTH'(PAIRS - 1)) begin
                    busy <= 1'b0;
                end
                step <= step + 1'b1;
            end
        end

        // Odd line, newest sample in entry 0. While the pairs are read, the
        // near half turns towards entry PAIRS-1 and the far half towards entry
        // PAIRS, so pair d = 2 step + 1 always sits at those two entries. After
        // PAIRS steps both halves are back in place.
        always_ff @(posedge clk) begin
            if (start) begin
                odd_line[0] <= in_data;
                for (int j = 1; j < ODD_TAPS; j++) begin
                    odd_line[j] <= odd_line[j-1];
                end
            end else if (busy) begin
                odd_line[0] <= odd_line[PAIRS-1];
                for (int j = 1; j < PAIRS; j++) begin
                    odd_line[j] <= odd_line[j-1];
                end
                for (int j = PAIRS; j < ODD_TAPS - 1; j++) begin
                    odd_line[j] <= odd_line[j+1];
                end
                odd_line[ODD_TAPS-1] <= odd_line[PAIRS];
            end
        end

        assign near = odd_line[PAIRS-1];
        assign far = odd_line[PAIRS];
        assign near_valid = odd_fill > FILL_WIDTH'(PAIRS - 1 - 32'(step));
        assign far_valid = odd_fill > FILL_WIDTH'(PAIRS + 32'(step));

        // Pre-add
        always_ff @(posedge clk) begin
            if (rst) begin
                pair_valid <= 1'b0;
            end else begin
                pair_valid <= busy;
            end
        end

        always_ff @(posedge clk) begin
            if (busy) begin
                pair_first <= step == '0;
                pair_last <= step == STEP_WIDTH'(PAIRS - 1);
                pair_i <= (near_valid ? PAIR_WIDTH'($signed(near[15:0])) : '0)
                        + (far_valid ? PAIR_WIDTH'($signed(far[15:0])) : '0);
                pair_q <= (near_valid ? PAIR_WIDTH'($signed(near[31:16])) : '0)
                        + (far_valid ? PAIR_WIDTH'($signed(far[31:16])) : '0);
                coeff <= COEFF_WIDTH'($signed(COEFFS[step]));
            end
        end

        // Centre tap, taken with the first pair
        always_ff @(posedge clk) begin
            if (busy && step == '0) begin
                if (even_fill == FILL_WIDTH'(PAIRS)) begin
                    centre_i <= even_line[PAIRS-1][15:0];
                    centre_q <= even_line[PAIRS-1][31:16];
                end else begin
                    centre_i <= '0;
                    centre_q <= '0;
                end
            end
        end

        // Multiply
        always_ff @(posedge clk) begin
            if (rst) begin
                product_valid <= 1'b0;
            end else begin
                product_valid <= pair_valid;
            end
        end

        // A full product does not fit one cycle, so the coefficient is split
        // and the two halves are added in with the accumulator
        assign coeff_high = coeff[COEFF_WIDTH-1:LOW_WIDTH];
        assign coeff_low = {1'b0, coeff[LOW_WIDTH-1:0]};

        always_ff @(posedge clk) begin
            if (pair_valid) begin
                product_first <= pair_first;
                product_last <= pair_last;
                high_i <= pair_i * coeff_high;
                high_q <= pair_q * coeff_high;
                low_i <= pair_i * coeff_low;
                low_q <= pair_q * coeff_low;
            end
        end

        // Accumulate, starting from the centre tap and the rounding constant
        assign base_i = product_first ? ACC_WIDTH'(centre_i) * ACC_WIDTH'(CENTRE) + ROUND : acc_i;
        assign base_q = product_first ? ACC_WIDTH'(centre_q) * ACC_WIDTH'(CENTRE) + ROUND : acc_q;
        assign sum_i = base_i + (ACC_WIDTH'(high_i) <<< LOW_WIDTH) + ACC_WIDTH'(low_i);
        assign sum_q = base_q + (ACC_WIDTH'(high_q) <<< LOW_WIDTH) + ACC_WIDTH'(low_q);

        always_ff @(posedge clk) begin
            if (product_valid) begin
                acc_i <= sum_i;
                acc_q <= sum_q;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                out_valid <= 1'b0;
            end else begin
                out_valid <= product_valid & product_last;
            end
        end

        always_ff @(posedge clk) begin
            if (product_valid && product_last) begin
                out_data <= {saturate(sum_q), saturate(sum_i)};
            end
        end

        // Assertions wait for the first reset, since a random start state can break them before it
        logic reset_seen = 1'b0;

        always @(posedge clk) begin
            if (rst) begin
                reset_seen <= 1'b1;
            end
        end

        // The pairs are read from the odd line until the last one, so the next
        // odd input must not come before that
        odd_spacing : assert property (@(posedge clk) disable iff (rst || !reset_seen) start |-> !busy)
            else $error("ssbv_halfband: odd input while the pairs are still read");

    end else begin : g_parallel

        logic [31:0]                  odd_line [ODD_TAPS];
        logic [31:0]                  line [ODD_TAPS];
        logic [ODD_TAPS-1:0]          line_valid;
        logic signed [PAIR_WIDTH-1:0] pair_i [PAIRS];
        logic signed [PAIR_WIDTH-1:0] pair_q [PAIRS];
        logic signed [15:0]           centre_i;
        logic signed [15:0]           centre_q;
        logic                         pair_valid;
        logic signed [ACC_WIDTH-1:0]  sum_i;
        logic signed [ACC_WIDTH-1:0]  sum_q;

        // Odd line, newest sample in entry 0
        always_ff @(posedge clk) begin
            if (start) begin
                odd_line[0] <= in_data;
                for (int j = 1; j < ODD_TAPS; j++) begin
                    odd_line[j] <= odd_line[j-1];
                end
            end
        end

        // The odd line as it will be once this input is in
        always_comb begin
            line[0] = in_data;
            line_valid[0] = 1'b1;
            for (int j = 1; j < ODD_TAPS; j++) begin
                line[j] = odd_line[j-1];
                line_valid[j] = odd_fill >= FILL_WIDTH'(j);
            end
        end

        // Pre-add
        always_ff @(posedge clk) begin
            if (start) begin
                for (int k = 0; k < PAIRS; k++) begin
                    pair_i[k] <= (line_valid[PAIRS-1-k] ? PAIR_WIDTH'($signed(line[PAIRS-1-k][15:0])) : '0)
                               + (line_valid[PAIRS+k] ? PAIR_WIDTH'($signed(line[PAIRS+k][15:0])) : '0);
                    pair_q[k] <= (line_valid[PAIRS-1-k] ? PAIR_WIDTH'($signed(line[PAIRS-1-k][31:16])) : '0)
                               + (line_valid[PAIRS+k] ? PAIR_WIDTH'($signed(line[PAIRS+k][31:16])) : '0);
                end
                if (even_fill == FILL_WIDTH'(PAIRS)) begin
                    centre_i <= even_line[PAIRS-1][15:0];
                    centre_q <= even_line[PAIRS-1][31:16];
                end else begin
                    centre_i <= '0;
                    centre_q <= '0;
                end
            end
        end

        // Constant multiply, sum, round and saturate
        always_comb begin
            sum_i = ACC_WIDTH'(centre_i) * ACC_WIDTH'(CENTRE) + ROUND;
            sum_q = ACC_WIDTH'(centre_q) * ACC_WIDTH'(CENTRE) + ROUND;
            for (int k = 0; k < PAIRS; k++) begin
                sum_i = sum_i + ACC_WIDTH'($signed(COEFFS[k])) * ACC_WIDTH'(pair_i[k]);
                sum_q = sum_q + ACC_WIDTH'($signed(COEFFS[k])) * ACC_WIDTH'(pair_q[k]);
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                pair_valid <= 1'b0;
                out_valid <= 1'b0;
            end else begin
                pair_valid <= start;
                out_valid <= pair_valid;
            end
        end

        always_ff @(posedge clk) begin
            if (pair_valid) begin
                out_data <= {saturate(sum_q), saturate(sum_i)};
            end
        end

    end

endmodule
