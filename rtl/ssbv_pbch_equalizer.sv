// Data path of the PBCH data REs, one RE every two cycles.
// Each RE gets its channel on the straight line through a pair of DMRS
// columns: the two around it, or the two outermost ones for the few REs
// outside DMRS 0 and 59. Received value and channel are brought to the unit's
// scale by 2^sigma, then the shared multipliers form either the equalized
// symbol y conj(h), cut to 7-bit LLRs and descrambled, or, in EVM mode, the
// error and reference powers against the re-encoded symbol.
module ssbv_pbch_equalizer (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic               evm_mode,
    input  logic signed [4:0]  sigma,
    input  logic               column_valid,
    input  logic               word_valid,
    input  logic [63:0]        word,
    input  logic [3:0]         offset,
    input  logic [1:0]         scramble_bits,
    output logic               scramble_step,
    output logic [4:0]         segment_index,
    input  logic [15:0]        segment,
    output logic signed [13:0] mult_a0,
    output logic signed [13:0] mult_b0,
    output logic signed [13:0] mult_a1,
    output logic signed [13:0] mult_b1,
    input  logic signed [27:0] product0,
    input  logic signed [27:0] product1,
    output logic               llr_valid,
    output logic [1:0][6:0]    llr,
    output logic [35:0]        error_power,
    output logic [33:0]        reference_power,
    output logic               busy
);

    import ssbv_nr_tables_pkg::SUBBLOCK_PATTERN;

    // Both scalings shift left by sigma + 10 first, then drop 10 (columns) or 6
    // (samples, which carry the extra factor 16) bits with rounding half up
    function automatic logic signed [10:0] scale_column(input logic signed [18:0] value, input logic [4:0] amount);
        logic signed [36:0] shifted;
        shifted = (37'(value) <<< amount) + 37'sd512;
        return 11'(shifted >>> 10);
    endfunction

    // From an amount of 6 up this is a plain left shift, and below 6 a short add rounds
    function automatic logic signed [13:0] scale_sample(input logic signed [15:0] value, input logic [4:0] amount);
        logic signed [27:0] shifted;
        logic signed [16:0] bias;
        logic [14:0]        top;
        if (amount >= 5'd6) begin
            shifted = 28'(value) <<< (amount - 5'd6);
        end else begin
            bias = 17'(value) + 17'(17'sd1 <<< (5'd5 - amount));
            shifted = 28'(bias >>> (5'd6 - amount));
        end
        top = shifted[27:13];
        if (!shifted[27] && top != 15'd0) begin
            return 14'sd8191;
        end else if (shifted[27] && (top != 15'h7fff || shifted[12:0] == 13'd0)) begin
            return -14'sd8191;
        end else begin
            return 14'(shifted);
        end
    endfunction

    function automatic logic signed [13:0] saturate_error(input logic signed [15:0] value);
        if (value > 16'sd8191) begin
            return 14'sd8191;
        end else if (value < -16'sd8191) begin
            return -14'sd8191;
        end else begin
            return 14'(value);
        end
    endfunction

    function automatic logic [6:0] to_llr(input logic signed [28:0] z, input logic flip);
        logic signed [11:0] value;
        logic signed [6:0]  limited;
        value = 12'((z + 29'sd65536) >>> 17);
        if (value > 12'sd63) begin
            limited = 7'sd63;
        end else if (value < -12'sd63) begin
            limited = -7'sd63;
        end else begin
            limited = 7'(value);
        end
        return flip ? -limited : limited;
    endfunction

    logic [4:0] shift_amount;

    always_ff @(posedge clk) begin
        shift_amount <= 5'(sigma + 5'sd10);
    end

    // Column pair of the current words, scaled, and its slope
    logic signed [10:0] left_i;
    logic signed [10:0] left_q;
    logic signed [10:0] right_i;
    logic signed [10:0] right_q;
    logic signed [11:0] slope_i;
    logic signed [11:0] slope_q;
    logic signed [10:0] column_i;
    logic signed [10:0] column_q;

    assign column_i = scale_column(word[18:0], shift_amount);
    assign column_q = scale_column(word[50:32], shift_amount);

    always_ff @(posedge clk) begin
        if (column_valid) begin
            left_i <= right_i;
            left_q <= right_q;
            right_i <= column_i;
            right_q <= column_q;
            slope_i <= 12'(column_i) - 12'(right_i);
            slope_q <= 12'(column_q) - 12'(right_q);
        end
    end

    // Word hold and RE issue
    logic [63:0] held_word;
    logic signed [3:0] held_offset;
    logic [1:0]  pending;
    logic        gap;
    logic        issue;
    logic        issue_half;
    logic signed [3:0] issue_offset;
    logic [9:0]  bit_index;
    logic [8:0]  coded_index;
    logic [3:0]  segment_bit;

    assign issue = pending != 2'b00 && !gap;
    assign issue_half = !pending[0];
    assign issue_offset = held_offset + 4'(issue_half);
    assign scramble_step = issue;
    assign coded_index = bit_index[8:0];
    assign segment_index = SUBBLOCK_PATTERN[coded_index[8:4]];
    assign segment_bit = coded_index[3:0];

    always_ff @(posedge clk) begin
        if (word_valid) begin
            held_word <= word;
            held_offset <= offset;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= '0;
            gap <= 1'b0;
        end else begin
            gap <= issue;
            if (word_valid) begin
                // offsets 0 and 4 are the DMRS themselves
                pending[0] <= offset[1:0] != 2'd0;
                pending[1] <= 2'(offset[1:0] + 2'd1) != 2'd0;
            end else if (issue) begin
                pending[issue_half] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            bit_index <= '0;
        end else if (issue) begin
            bit_index <= bit_index + 10'd2;
        end
    end

    // Stage 0: RE, interval offset, scrambling and re-encoded bits
    logic               s0_valid;
    logic [31:0]        s0_y;
    logic signed [3:0]  s0_offset;
    logic [1:0]         s0_scramble;
    logic [1:0]         s0_coded;

    always_ff @(posedge clk) begin
        if (rst) begin
            s0_valid <= 1'b0;
        end else begin
            s0_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            s0_y <= issue_half ? held_word[63:32] : held_word[31:0];
            s0_offset <= issue_offset;
            s0_scramble <= scramble_bits;
            s0_coded <= {segment[segment_bit + 4'd1], segment[segment_bit]};
        end
    end

    // Stage 1: interpolated channel and scaled RE
    logic [6:1]         valid;
    logic signed [13:0] y_i;
    logic signed [13:0] y_q;
    logic signed [12:0] h_i;
    logic signed [12:0] h_q;
    logic [1:0]         s1_scramble;
    logic [1:0]         s1_coded;

    // h = 4 left + position (right - left), limited to 13 bits
    function automatic logic signed [12:0] interpolate(input logic signed [10:0] left, input logic signed [11:0] slope,
                                                       input logic signed [3:0] position);
        logic signed [16:0] line;
        line = (17'(left) <<< 2) + 17'(slope) * 17'(position);
        if (line > 17'sd4095) begin
            return 13'sd4095;
        end else if (line < -17'sd4095) begin
            return -13'sd4095;
        end else begin
            return 13'(line);
        end
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
        end else begin
            valid <= {valid[5:1], s0_valid};
        end
    end

    always_ff @(posedge clk) begin
        if (s0_valid) begin
            y_i <= scale_sample(s0_y[15:0], shift_amount);
            y_q <= scale_sample(s0_y[31:16], shift_amount);
            h_i <= interpolate(left_i, slope_i, s0_offset);
            h_q <= interpolate(left_q, slope_q, s0_offset);
            s1_scramble <= s0_scramble;
            s1_coded <= s0_coded;
        end
    end

    // EVM only: the re-encoded symbol through the channel in stage 1, the error in stage 2
    logic [1:0]         symbol;
    logic signed [14:0] expect_i;
    logic signed [14:0] expect_q;
    logic signed [13:0] error_i;
    logic signed [13:0] error_q;

    assign symbol = s1_coded ^ s1_scramble;

    always_ff @(posedge clk) begin
        if (valid[1]) begin
            expect_i <= (symbol[0] ? -15'(h_i) : 15'(h_i)) - (symbol[1] ? -15'(h_q) : 15'(h_q));
            expect_q <= (symbol[1] ? -15'(h_i) : 15'(h_i)) + (symbol[0] ? -15'(h_q) : 15'(h_q));
        end
        if (valid[2]) begin
            error_i <= saturate_error(16'(y_i) - 16'(expect_i));
            error_q <= saturate_error(16'(y_q) - 16'(expect_q));
        end
    end

    // Multiplier operands, while y and h of this RE stand (two cycles). LLRs:
    // y h in stage 1, then the cross terms in stage 2. EVM: h h in stage 2,
    // then the error squared in stage 3.
    always_comb begin
        mult_a0 = '0;
        mult_b0 = '0;
        mult_a1 = '0;
        mult_b1 = '0;
        if (!evm_mode && valid[1]) begin
            mult_a0 = y_i;
            mult_b0 = 14'(h_i);
            mult_a1 = y_q;
            mult_b1 = 14'(h_q);
        end else if (!evm_mode && valid[2]) begin
            mult_a0 = y_q;
            mult_b0 = 14'(h_i);
            mult_a1 = y_i;
            mult_b1 = 14'(h_q);
        end else if (evm_mode && valid[2]) begin
            mult_a0 = 14'(h_i);
            mult_b0 = 14'(h_i);
            mult_a1 = 14'(h_q);
            mult_b1 = 14'(h_q);
        end else if (evm_mode && valid[3]) begin
            mult_a0 = error_i;
            mult_b0 = error_i;
            mult_a1 = error_q;
            mult_b1 = error_q;
        end
    end

    // Products two cycles after their operands
    logic signed [28:0] z_i;
    logic signed [28:0] z_q;
    logic [26:0]        power_term;
    logic [1:0]         scramble_late [6];

    always_ff @(posedge clk) begin
        scramble_late[2] <= s1_scramble;
        for (int stage = 3; stage <= 5; stage++) begin
            scramble_late[stage] <= scramble_late[stage - 1];
        end
    end

    always_ff @(posedge clk) begin
        if (!evm_mode && valid[3]) begin
            z_i <= 29'(product0) + 29'(product1);
        end
        if (!evm_mode && valid[4]) begin
            z_q <= 29'(product0) - 29'(product1);
        end
        if (evm_mode && (valid[4] || valid[5])) begin
            power_term <= 27'(unsigned'(product0)) + 27'(unsigned'(product1));
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            reference_power <= '0;
            error_power <= '0;
        end else if (evm_mode) begin
            if (valid[5]) begin
                reference_power <= reference_power + {6'd0, power_term, 1'b0};
            end
            if (valid[6]) begin
                error_power <= error_power + 36'(power_term);
            end
        end
    end

    // LLR pair out, bit 2q from I and bit 2q + 1 from Q
    logic [6:0] llr_i;

    always_ff @(posedge clk) begin
        if (valid[4]) begin
            llr_i <= to_llr(z_i, scramble_late[4][0]);
        end
        if (valid[5]) begin
            llr[0] <= llr_i;
            llr[1] <= to_llr(z_q, scramble_late[5][1]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            llr_valid <= 1'b0;
        end else begin
            llr_valid <= valid[5] && !evm_mode;
        end
    end

    assign busy = pending != 2'b00 || s0_valid || valid != '0 || llr_valid;

endmodule
