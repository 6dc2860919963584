// Frequency measurement of the FFT unit. On start it sends the pairs
// (s(j+1), s(j)) of the peak's four segment sums to the shared complex
// multiplier, sums the products s(j+1) conj(s(j)) into z and turns the phase of z
// into the residual. It then sums the 18 products of the cyclic prefix of
// symbol 1 with the end of that symbol, which the FFT unit sends from the raw
// ring samples, and gives the coarse refinement and the first increment. After
// the SSS search it sums the 127 products of the SSS and PSS bins, signed by the
// two sequences, and gives the fine refinement and the final increment. All
// three phases come from one iterative CORDIC in vectoring mode.
module ssbv_sync_measure (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [127:0]       seg,
  input  logic [15:0]        bin_increment,
  output logic               pair_valid,
  output logic [31:0]        pair_a,
  output logic [31:0]        pair_b,
  input  logic               fine_start,
  input  logic [8:0]         nid1,
  input  logic [1:0]         nid2,
  output logic               fine_ready,
  input  logic               product_valid,
  input  logic signed [32:0] product_i,
  input  logic signed [32:0] product_q,
  output logic               residual_done,
  output logic [9:0]         residual,
  output logic               refine_done,
  output logic [10:0]        refinement,
  output logic               fine_done,
  output logic [19:0]        increment
);

  localparam int CORDIC_WIDTH = 24;
  localparam int ITERATIONS = 18;

  // round(2^24 atan(2^-i) / (2 pi)), angle in 2^-24 turn
  function automatic logic [23:0] arctangent(input logic [4:0] i);
    case (i)
      5'd0: arctangent = 24'd2097152;
      5'd1: arctangent = 24'd1238021;
      5'd2: arctangent = 24'd654136;
      5'd3: arctangent = 24'd332050;
      5'd4: arctangent = 24'd166669;
      5'd5: arctangent = 24'd83416;
      5'd6: arctangent = 24'd41718;
      5'd7: arctangent = 24'd20860;
      5'd8: arctangent = 24'd10430;
      5'd9: arctangent = 24'd5215;
      5'd10: arctangent = 24'd2608;
      5'd11: arctangent = 24'd1304;
      5'd12: arctangent = 24'd652;
      5'd13: arctangent = 24'd326;
      5'd14: arctangent = 24'd163;
      5'd15: arctangent = 24'd81;
      5'd16: arctangent = 24'd41;
      5'd17: arctangent = 24'd20;
      default: arctangent = 24'd0;
    endcase
  endfunction

  localparam int CP_PAIRS = 18;
  localparam int FINE_PAIRS = 127;

  typedef enum logic [3:0] {
    IDLE,
    SEGMENTS,
    CP_SUM,
    NORMALIZE,
    FLIP,
    ROTATE,
    RESIDUAL,
    REFINE_ROUND,
    REFINE_SUM,
    FINE_PREPARE,
    FINE_SUM,
    FINE_ROUND,
    FINE_SCALE,
    FINE_APPLY
  } state_t;

  typedef enum logic [1:0] {
    MEASURE_SEGMENTS,
    MEASURE_CP,
    MEASURE_FINE
  } measurement_t;

  state_t       state;
  measurement_t measurement;

  // segment pairs, one every second cycle
  logic [95:0] seg_rest;
  logic [1:0]  pairs_left;
  logic        pair_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pairs_left <= 2'd0;
      pair_wait <= 1'b0;
    end else begin
      pair_valid <= 1'b0;
      pair_wait <= 1'b0;
      if (start && state == IDLE) begin
        pair_valid <= 1'b1;
        pairs_left <= 2'd2;
        pair_wait <= 1'b1;
      end else if (pairs_left != 2'd0 && !pair_wait) begin
        pair_valid <= 1'b1;
        pairs_left <= pairs_left - 2'd1;
        pair_wait <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      pair_a <= seg[63:32];
      pair_b <= seg[31:0];
      seg_rest <= seg[127:32];
    end else if (pairs_left != 2'd0 && !pair_wait) begin
      pair_a <= seg_rest[63:32];
      pair_b <= seg_rest[31:0];
      seg_rest <= {32'd0, seg_rest[95:32]};
    end
  end

  // PSS and SSS sequences of the cell, stepped once a product; window bit i is x(p + i)
  function automatic logic [6:0] step_x0(input logic [6:0] window);
    step_x0 = {window[4] ^ window[0], window[6:1]};
  endfunction

  function automatic logic [6:0] step_x1(input logic [6:0] window);
    step_x1 = {window[1] ^ window[0], window[6:1]};
  endfunction

  logic [6:0] pss_window;
  logic [6:0] sss0_window;
  logic [6:0] sss1_window;
  logic [6:0] pss_steps;
  logic [6:0] sss0_steps;
  logic [6:0] sss1_steps;
  logic       negate;

  always_ff @(posedge clk) begin
    if (state == IDLE && fine_start) begin
      pss_window <= 7'b1110110;
      sss0_window <= 7'b0000001;
      sss1_window <= 7'b0000001;
      case (nid2)
        2'd1: pss_steps <= 7'd43;
        2'd2: pss_steps <= 7'd86;
        default: pss_steps <= 7'd0;
      endcase
      if (nid1 >= 9'd224) begin
        sss0_steps <= 7'(30 + 5 * nid2);
        sss1_steps <= 7'(nid1 - 9'd224);
      end else if (nid1 >= 9'd112) begin
        sss0_steps <= 7'(15 + 5 * nid2);
        sss1_steps <= 7'(nid1 - 9'd112);
      end else begin
        sss0_steps <= 7'(5 * nid2);
        sss1_steps <= 7'(nid1);
      end
    end else if (state == FINE_PREPARE) begin
      if (pss_steps != 7'd0) begin
        pss_window <= step_x0(pss_window);
        pss_steps <= pss_steps - 7'd1;
      end
      if (sss0_steps != 7'd0) begin
        sss0_window <= step_x0(sss0_window);
        sss0_steps <= sss0_steps - 7'd1;
      end
      if (sss1_steps != 7'd0) begin
        sss1_window <= step_x1(sss1_window);
        sss1_steps <= sss1_steps - 7'd1;
      end
    end else if (state == FINE_SUM && product_valid) begin
      pss_window <= step_x0(pss_window);
      sss0_window <= step_x0(sss0_window);
      sss1_window <= step_x1(sss1_window);
    end
  end

  // the product of the two sequences is -1 where an odd number of the bits is 1
  assign negate = pss_window[0] ^ sss0_window[0] ^ sss1_window[0];
  assign fine_ready = state == FINE_SUM;

  // product sums, normalized in place before the CORDIC
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;
  logic [6:0]         products_left;
  logic               sum_fits;
  logic               sum_small;

  // true when value fits in a signed field of the given width
  function automatic logic fits(input logic [39:0] value, input int width);
    logic [39:0] upper;
    upper = $signed(value) >>> (width - 1);
    fits = (upper == 40'd0) || (upper == {40{1'b1}});
  endfunction

  assign sum_fits = fits(sum_i, CORDIC_WIDTH - 2) && fits(sum_q, CORDIC_WIDTH - 2);
  assign sum_small = fits(sum_i, CORDIC_WIDTH - 3) && fits(sum_q, CORDIC_WIDTH - 3)
                     && (sum_i != 40'sd0 || sum_q != 40'sd0);

  always_ff @(posedge clk) begin
    if (state == IDLE || state == RESIDUAL) begin
      sum_i <= 40'sd0;
      sum_q <= 40'sd0;
    end else if (state == NORMALIZE) begin
      if (!sum_fits) begin
        sum_i <= sum_i >>> 1;
        sum_q <= sum_q >>> 1;
      end else if (sum_small) begin
        sum_i <= sum_i <<< 1;
        sum_q <= sum_q <<< 1;
      end
    end else if (product_valid && state == FINE_SUM && negate) begin
      sum_i <= sum_i - 40'(product_i);
      sum_q <= sum_q - 40'(product_q);
    end else if (product_valid) begin
      sum_i <= sum_i + 40'(product_i);
      sum_q <= sum_q + 40'(product_q);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      products_left <= fine_start ? 7'(FINE_PAIRS) : 7'd3;
    end else if (state == RESIDUAL) begin
      products_left <= 7'(CP_PAIRS);
    end else if (product_valid) begin
      products_left <= products_left - 7'd1;
    end
  end

  // CORDIC
  logic signed [CORDIC_WIDTH-1:0] cordic_x;
  logic signed [CORDIC_WIDTH-1:0] cordic_y;
  logic [23:0]                    cordic_angle;
  logic [4:0]                     iteration;
  logic signed [CORDIC_WIDTH-1:0] shifted_x;
  logic signed [CORDIC_WIDTH-1:0] shifted_y;
  logic signed [20:0]             phase;
  logic                           zero_sum;

  assign shifted_x = cordic_x >>> iteration;
  assign shifted_y = cordic_y >>> iteration;
  // phase in 2^-20 turn, signed, kept to 21 bits for the rounding that follows
  assign phase = 21'($signed(20'((cordic_angle + 24'd8) >> 4)));

  always_ff @(posedge clk) begin
    case (state)
      FLIP: begin
        zero_sum <= sum_i == 40'sd0 && sum_q == 40'sd0;
        if (sum_i[39]) begin
          cordic_x <= -sum_i[CORDIC_WIDTH-1:0];
          cordic_y <= -sum_q[CORDIC_WIDTH-1:0];
          cordic_angle <= 24'h800000;
        end else begin
          cordic_x <= sum_i[CORDIC_WIDTH-1:0];
          cordic_y <= sum_q[CORDIC_WIDTH-1:0];
          cordic_angle <= 24'd0;
        end
        iteration <= 5'd0;
      end
      ROTATE: begin
        // a zero sum keeps the angle at 0, since y = 0 would count as positive
        if (iteration != 5'(ITERATIONS)) begin
          if (!cordic_y[CORDIC_WIDTH-1]) begin
            cordic_x <= cordic_x + shifted_y;
            cordic_y <= cordic_y - shifted_x;
            if (!zero_sum) begin
              cordic_angle <= cordic_angle + arctangent(iteration);
            end
          end else begin
            cordic_x <= cordic_x - shifted_y;
            cordic_y <= cordic_y + shifted_x;
            cordic_angle <= cordic_angle - arctangent(iteration);
          end
          iteration <= iteration + 5'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // results
  logic signed [19:0] base_increment;
  logic signed [20:0] refine_phase;
  logic signed [12:0] refine_rounded;
  logic signed [20:0] fine_phase;
  logic signed [31:0] fine_product;
  logic signed [10:0] fine_refinement;
  logic signed [11:0] fine_sum;

  // The residual increment is the phase / 64, rounded, and the residual the
  // increment >> 4, so its ten bits wrap +512 to -512, the same offset at the
  // edge of the range.
  always_ff @(posedge clk) begin
    if (state == RESIDUAL) begin
      residual <= 10'((phase + 21'sd32) >>> 10);
    end
    if (state == REFINE_ROUND) begin
      refine_phase <= 21'($signed(20'(phase[19:0] - {base_increment[11:0], 8'd0})));
    end
  end

  // the NCO takes the residual as the record gives it, so that the record's total
  // offset is the increment that was applied
  assign base_increment = 20'($signed(bin_increment)) + 20'($signed({residual, 4'd0}));
  assign refine_rounded = 13'((refine_phase + 21'sd128) >>> 8);

  // fine refinement, phase / 548 as 1,913 / 2^20, rounded
  assign fine_product = 32'(fine_phase) * 32'sd1913;
  assign fine_sum = 12'($signed(refinement)) + 12'(fine_refinement);

  always_ff @(posedge clk) begin
    if (state == FINE_ROUND) begin
      fine_phase <= phase;
    end
    if (state == FINE_SCALE) begin
      fine_refinement <= 11'((fine_product + 32'sd524288) >>> 20);
    end
  end

  always_ff @(posedge clk) begin
    if (state == REFINE_SUM) begin
      if (refine_rounded > 13'sd1023) begin
        refinement <= 11'sd1023;
        increment <= base_increment + 20'sd1023;
      end else if (refine_rounded < -13'sd1024) begin
        refinement <= -11'sd1024;
        increment <= base_increment - 20'sd1024;
      end else begin
        refinement <= refine_rounded[10:0];
        increment <= base_increment + 20'(refine_rounded);
      end
    end else if (state == FINE_APPLY) begin
      if (fine_sum > 12'sd1023) begin
        refinement <= 11'sd1023;
        increment <= base_increment + 20'sd1023;
      end else if (fine_sum < -12'sd1024) begin
        refinement <= -11'sd1024;
        increment <= base_increment - 20'sd1024;
      end else begin
        refinement <= fine_sum[10:0];
        increment <= base_increment + 20'(fine_sum);
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      measurement <= MEASURE_SEGMENTS;
      residual_done <= 1'b0;
      refine_done <= 1'b0;
      fine_done <= 1'b0;
    end else begin
      residual_done <= 1'b0;
      refine_done <= 1'b0;
      fine_done <= 1'b0;
      case (state)
        IDLE: begin
          measurement <= MEASURE_SEGMENTS;
          if (start) begin
            state <= SEGMENTS;
          end else if (fine_start) begin
            measurement <= MEASURE_FINE;
            state <= FINE_PREPARE;
          end
        end
        FINE_PREPARE: begin
          if (pss_steps == 7'd0 && sss0_steps == 7'd0 && sss1_steps == 7'd0) begin
            state <= FINE_SUM;
          end
        end
        SEGMENTS, CP_SUM, FINE_SUM: begin
          if (product_valid && products_left == 7'd1) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (sum_fits && !sum_small) begin
            state <= FLIP;
          end
        end
        FLIP: begin
          state <= ROTATE;
        end
        ROTATE: begin
          if (iteration == 5'(ITERATIONS)) begin
            case (measurement)
              MEASURE_CP: state <= REFINE_ROUND;
              MEASURE_FINE: state <= FINE_ROUND;
              default: state <= RESIDUAL;
            endcase
          end
        end
        RESIDUAL: begin
          residual_done <= 1'b1;
          measurement <= MEASURE_CP;
          state <= CP_SUM;
        end
        REFINE_ROUND: begin
          state <= REFINE_SUM;
        end
        REFINE_SUM: begin
          refine_done <= 1'b1;
          state <= IDLE;
        end
        FINE_ROUND: begin
          state <= FINE_SCALE;
        end
        FINE_SCALE: begin
          state <= FINE_APPLY;
        end
        FINE_APPLY: begin
          fine_done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
