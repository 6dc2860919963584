// SSS search of the FFT unit. It correlates the 127 SSS subcarriers of symbol 2
// with the sequences of all 336 N_ID1 for the peak's N_ID2, eight N_ID1 of one
// m0 group on each pass over the bins. The correlation is summed coherently over
// four segments of subcarriers. Each segment sum is rounded to 16 bits and sent
// to the shared complex multiplier, whose product with its own conjugate is the
// segment power, and the powers add up to the hypothesis's metric. The best
// metric wins, the lowest N_ID1 on a tie, and the SSS counts as found when 84
// times the best is at least the sum of all metrics.
module ssbv_sss (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [1:0]  nid2,
  output logic        read,
  output logic [8:0]  read_address,
  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        square_valid,
  output logic [31:0] square_value,
  input  logic        power_valid,
  input  logic [30:0] power,
  output logic        done,
  output logic [8:0]  nid1,
  output logic        found
);

  localparam int HYPOTHESES = 8;
  localparam int PASSES_PER_GROUP = 112 / HYPOTHESES;
  localparam int PASSES = 3 * PASSES_PER_GROUP;

  function automatic logic [6:0] step_x0(input logic [6:0] window);
    step_x0 = {window[4] ^ window[0], window[6:1]};
  endfunction

  function automatic logic [7:0] step_x1(input logic [7:1] window);
    step_x1 = {window[2] ^ window[1], window[7:1]};
  endfunction

  // x(0) = 1 and x(1) to x(6) = 0 for both sequences, window bit i is x(p + i)
  localparam logic [6:0] X0_START = 7'b0000001;
  localparam logic [7:0] X1_START = 8'b10000001;

  // start: move x0 to m0 = 5 N_ID2
  logic       preparing;
  logic [3:0] prepare_count;
  logic [6:0] x0_base;
  logic [7:0] x1_base;

  // read side
  logic       reading;
  logic [5:0] read_index;
  logic [5:0] read_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      preparing <= 1'b0;
      reading <= 1'b0;
      read <= 1'b0;
    end else begin
      read <= 1'b0;
      if (start) begin
        preparing <= 1'b1;
        prepare_count <= 4'(5 * nid2);
      end else if (preparing) begin
        if (prepare_count == 4'd0) begin
          preparing <= 1'b0;
          reading <= 1'b1;
          read_index <= 6'd0;
          read_pass <= 6'd0;
        end else begin
          prepare_count <= prepare_count - 4'd1;
        end
      end else if (reading) begin
        read <= !read;
        if (!read) begin
          read_address <= {2'b01, 7'({1'b0, read_index} + 7'd96)};
        end else begin
          read_index <= read_index + 6'd1;
          if (read_index == 6'd63) begin
            read_pass <= read_pass + 6'd1;
            if (read_pass == 6'(PASSES - 1)) begin
              reading <= 1'b0;
            end
          end
        end
      end
    end
  end

  // bin stream, one bin a cycle, n = 0 to 126 and 127 for the unused bin 63
  logic [31:0] high_bin;
  logic        high_pending;
  logic        bin_valid;
  logic [6:0]  bin_n;
  logic signed [15:0] bin_i;
  logic signed [15:0] bin_q;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      high_bin <= word[63:32];
    end
    if (word_valid) begin
      bin_i <= word[15:0];
      bin_q <= word[31:16];
    end else begin
      bin_i <= high_bin[15:0];
      bin_q <= high_bin[31:16];
    end
  end

  // words count only between start and done
  logic searching;

  always_ff @(posedge clk) begin
    if (rst) begin
      searching <= 1'b0;
    end else if (start) begin
      searching <= 1'b1;
    end else if (done) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      high_pending <= 1'b0;
      bin_valid <= 1'b0;
      bin_n <= 7'd127;
    end else begin
      high_pending <= word_valid && searching;
      bin_valid <= (word_valid && searching) || high_pending;
      if ((word_valid && searching) || high_pending) begin
        bin_n <= bin_n + 7'd1;
      end
    end
  end

  // sequence windows and the bases of the next pass
  logic [6:0] x0_window;
  logic [7:0] x1_window;
  logic [3:0] pass_in_group;
  logic       group_ends;

  assign group_ends = pass_in_group == 4'(PASSES_PER_GROUP - 1);

  always_ff @(posedge clk) begin
    if (start) begin
      x0_base <= X0_START;
      x1_base <= X1_START;
      pass_in_group <= 4'd0;
    end else if (preparing) begin
      if (prepare_count != 4'd0) begin
        x0_base <= step_x0(x0_base);
      end
      x0_window <= x0_base;
      x1_window <= x1_base;
    end else if (bin_valid) begin
      if (bin_n == 7'd127) begin
        x0_window <= x0_base;
        x1_window <= x1_base;
        pass_in_group <= group_ends ? 4'd0 : pass_in_group + 4'd1;
      end else begin
        x0_window <= step_x0(x0_window);
        x1_window <= step_x1(x1_window[7:1]);
      end
      // the next pass moves m1 on by eight, or the next group moves m0 on by 15
      if (group_ends) begin
        if (bin_n == 7'd1) begin
          x1_base <= X1_START;
        end
        if (bin_n >= 7'd1 && bin_n <= 7'd15) begin
          x0_base <= step_x0(x0_base);
        end
      end else if (bin_n >= 7'd1 && bin_n <= 7'd8) begin
        x1_base <= step_x1(x1_base[7:1]);
      end
    end
  end

  // segment correlations
  logic signed [21:0] sum_i [HYPOTHESES];
  logic signed [21:0] sum_q [HYPOTHESES];
  logic               segment_start;
  logic               segment_end;

  assign segment_start = bin_n[4:0] == 5'd0;
  assign segment_end = bin_n == 7'd31 || bin_n == 7'd63 || bin_n == 7'd95 || bin_n == 7'd126;

  // A segment starts from 32, so that bits 21:6 of its sum are the sum rounded.
  always_ff @(posedge clk) begin
    for (int j = 0; j < HYPOTHESES; j++) begin
      if (bin_valid && bin_n != 7'd127) begin
        if (x0_window[0] ^ x1_window[j]) begin
          sum_i[j] <= (segment_start ? 22'sd32 : sum_i[j]) - 22'(bin_i);
          sum_q[j] <= (segment_start ? 22'sd32 : sum_q[j]) - 22'(bin_q);
        end else begin
          sum_i[j] <= (segment_start ? 22'sd32 : sum_i[j]) + 22'(bin_i);
          sum_q[j] <= (segment_start ? 22'sd32 : sum_q[j]) + 22'(bin_q);
        end
      end
    end
  end

  // Rounded segment sums move to a hold bank one cycle after the segment's last
  // bin, and leave one hypothesis every second cycle for the multiplier.
  logic               dump;
  logic [1:0]         dump_segment;
  logic signed [15:0] hold_i [HYPOTHESES];
  logic signed [15:0] hold_q [HYPOTHESES];
  logic [1:0]         hold_segment;
  logic [4:0]         hold_count;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      dump <= 1'b0;
      hold_count <= 5'd0;
    end else begin
      dump <= bin_valid && segment_end;
      if (dump) begin
        hold_count <= 5'(2 * HYPOTHESES);
      end else if (hold_count != 5'd0) begin
        hold_count <= hold_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid && segment_end) begin
      dump_segment <= bin_n[6:5];
    end
    if (dump) begin
      hold_segment <= dump_segment;
      for (int j = 0; j < HYPOTHESES; j++) begin
        hold_i[j] <= sum_i[j][21:6];
        hold_q[j] <= sum_q[j][21:6];
      end
    end else if (hold_count != 5'd0 && !hold_count[0]) begin
      for (int j = 0; j < HYPOTHESES - 1; j++) begin
        hold_i[j] <= hold_i[j + 1];
        hold_q[j] <= hold_q[j + 1];
      end
    end
  end

  assign square_valid = hold_count != 5'd0 && !hold_count[0];
  assign square_value = {hold_q[0], hold_i[0]};

  // The segment of the powers in flight. The next dump is 32 cycles away, long
  // after the last power of this one.
  logic [1:0] power_segment;

  assign power_segment = hold_segment;

  // metrics rotate once per hypothesis, so the head is always the next one
  logic [31:0] metric [HYPOTHESES];
  logic [31:0] metric_sum;
  logic        final_valid;

  assign metric_sum = (power_segment == 2'd0 ? 32'd0 : metric[0]) + 32'(power);
  assign final_valid = power_valid && power_segment == 2'd3;

  always_ff @(posedge clk) begin
    if (power_valid) begin
      for (int j = 0; j < HYPOTHESES - 1; j++) begin
        metric[j] <= metric[j + 1];
      end
      metric[HYPOTHESES - 1] <= metric_sum;
    end
  end

  // Best and total. At the end the total loses 64, 16 and 4 times the best, one
  // a cycle, and the SSS is found when nothing is left.
  logic [31:0]        best;
  logic [8:0]         hypothesis;
  logic signed [40:0] total;
  logic [2:0]         deciding;
  logic signed [40:0] total_term;

  always_comb begin
    case (deciding)
      3'd1: total_term = -(41'(best) <<< 6);
      3'd2: total_term = -(41'(best) <<< 4);
      3'd3: total_term = -(41'(best) <<< 2);
      default: total_term = 41'(metric_sum);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      best <= 32'd0;
      nid1 <= 9'd0;
      hypothesis <= 9'd0;
      total <= 41'sd0;
      deciding <= 3'd0;
      done <= 1'b0;
      found <= 1'b0;
    end else begin
      done <= 1'b0;
      if (final_valid || (deciding != 3'd0 && deciding != 3'd4)) begin
        total <= total + total_term;
      end
      if (final_valid) begin
        if (metric_sum > best) begin
          best <= metric_sum;
          nid1 <= hypothesis;
        end
        hypothesis <= hypothesis + 9'd1;
        if (hypothesis == 9'd335) begin
          deciding <= 3'd1;
        end
      end else if (deciding == 3'd4) begin
        deciding <= 3'd0;
        found <= total <= 41'sd0;
        done <= 1'b1;
      end else if (deciding != 3'd0) begin
        deciding <= deciding + 3'd1;
      end
    end
  end

endmodule
