// NCO and complex multiplier of the FFT unit, shared by the passes, the
// frequency measurement and the SSS search. A phase request names a sample offset,
// whose phase is the increment times the offset, or a twiddle exponent of W256.
// The phasor is read from a quarter-wave table at 256 steps a turn and corrected
// to first order for the phase bits below the table step. The sample follows its
// request by four cycles and is multiplied by the phasor, or by the conjugate of
// its operand, with two real multipliers over two cycles, so samples come at
// most every second cycle. The sums leave four cycles after the sample.
module ssbv_nco (
  input  logic               clk,
  input  logic               rst,
  input  logic [19:0]        increment,
  input  logic               phase_valid,
  input  logic               phase_twiddle,
  input  logic [10:0]        phase_offset,
  input  logic [7:0]         phase_index,
  input  logic               sample_valid,
  input  logic [1:0]         sample_tag,
  input  logic               sample_conjugate,
  input  logic [31:0]        sample,
  input  logic [31:0]        operand,
  output logic               out_valid,
  output logic [1:0]         out_tag,
  output logic signed [32:0] out_i,
  output logic signed [32:0] out_q
);

  // round(16384 sin(2 pi k / 256)), k = 0 to 64
  function automatic logic [14:0] quarter_sine(input logic [6:0] k);
    case (k)
      7'd0: quarter_sine = 15'd0;
      7'd1: quarter_sine = 15'd402;
      7'd2: quarter_sine = 15'd804;
      7'd3: quarter_sine = 15'd1205;
      7'd4: quarter_sine = 15'd1606;
      7'd5: quarter_sine = 15'd2006;
      7'd6: quarter_sine = 15'd2404;
      7'd7: quarter_sine = 15'd2801;
      7'd8: quarter_sine = 15'd3196;
      7'd9: quarter_sine = 15'd3590;
      7'd10: quarter_sine = 15'd3981;
      7'd11: quarter_sine = 15'd4370;
      7'd12: quarter_sine = 15'd4756;
      7'd13: quarter_sine = 15'd5139;
      7'd14: quarter_sine = 15'd5520;
      7'd15: quarter_sine = 15'd5897;
      7'd16: quarter_sine = 15'd6270;
      7'd17: quarter_sine = 15'd6639;
      7'd18: quarter_sine = 15'd7005;
      7'd19: quarter_sine = 15'd7366;
      7'd20: quarter_sine = 15'd7723;
      7'd21: quarter_sine = 15'd8076;
      7'd22: quarter_sine = 15'd8423;
      7'd23: quarter_sine = 15'd8765;
      7'd24: quarter_sine = 15'd9102;
      7'd25: quarter_sine = 15'd9434;
      7'd26: quarter_sine = 15'd9760;
      7'd27: quarter_sine = 15'd10080;
      7'd28: quarter_sine = 15'd10394;
      7'd29: quarter_sine = 15'd10702;
      7'd30: quarter_sine = 15'd11003;
      7'd31: quarter_sine = 15'd11297;
      7'd32: quarter_sine = 15'd11585;
      7'd33: quarter_sine = 15'd11866;
      7'd34: quarter_sine = 15'd12140;
      7'd35: quarter_sine = 15'd12406;
      7'd36: quarter_sine = 15'd12665;
      7'd37: quarter_sine = 15'd12916;
      7'd38: quarter_sine = 15'd13160;
      7'd39: quarter_sine = 15'd13395;
      7'd40: quarter_sine = 15'd13623;
      7'd41: quarter_sine = 15'd13842;
      7'd42: quarter_sine = 15'd14053;
      7'd43: quarter_sine = 15'd14256;
      7'd44: quarter_sine = 15'd14449;
      7'd45: quarter_sine = 15'd14635;
      7'd46: quarter_sine = 15'd14811;
      7'd47: quarter_sine = 15'd14978;
      7'd48: quarter_sine = 15'd15137;
      7'd49: quarter_sine = 15'd15286;
      7'd50: quarter_sine = 15'd15426;
      7'd51: quarter_sine = 15'd15557;
      7'd52: quarter_sine = 15'd15679;
      7'd53: quarter_sine = 15'd15791;
      7'd54: quarter_sine = 15'd15893;
      7'd55: quarter_sine = 15'd15986;
      7'd56: quarter_sine = 15'd16069;
      7'd57: quarter_sine = 15'd16143;
      7'd58: quarter_sine = 15'd16207;
      7'd59: quarter_sine = 15'd16261;
      7'd60: quarter_sine = 15'd16305;
      7'd61: quarter_sine = 15'd16340;
      7'd62: quarter_sine = 15'd16364;
      7'd63: quarter_sine = 15'd16379;
      7'd64: quarter_sine = 15'd16384;
      default: quarter_sine = 15'd0;
    endcase
  endfunction

  // request
  logic        request_1;
  logic        twiddle_1;
  logic [10:0] offset_1;
  logic [7:0]  index_1;

  always_ff @(posedge clk) begin
    twiddle_1 <= phase_twiddle;
    offset_1 <= phase_offset;
    index_1 <= phase_index;
  end

  // Phase in 2^-16 turn. Adding 2056 in 2^-20 turn rounds it and moves the table
  // index to the nearest step, so that the low byte is the remainder plus 128.
  logic        request_2;
  logic [15:0] phase_2;

  always_ff @(posedge clk) begin
    if (twiddle_1) begin
      phase_2 <= {index_1, 8'd128};
    end else begin
      phase_2 <= 16'((increment * offset_1 + 20'd2056) >> 4);
    end
  end

  // table lookup and remainder angle
  logic [1:0]         quadrant;
  logic [5:0]         step;
  logic [14:0]        sine_near;
  logic [14:0]        sine_far;
  logic signed [7:0]  remainder;
  logic               request_3;
  logic signed [15:0] cosine_3;
  logic signed [15:0] sine_3;
  logic signed [11:0] epsilon_3;

  assign quadrant = phase_2[15:14];
  assign step = phase_2[13:8];
  assign sine_near = quarter_sine({1'b0, step});
  assign sine_far = quarter_sine(7'd64 - {1'b0, step});
  assign remainder = {~phase_2[7], phase_2[6:0]};

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cosine_3 <= $signed({1'b0, sine_far});
        sine_3 <= $signed({1'b0, sine_near});
      end
      2'd1: begin
        cosine_3 <= -$signed({1'b0, sine_near});
        sine_3 <= $signed({1'b0, sine_far});
      end
      2'd2: begin
        cosine_3 <= -$signed({1'b0, sine_far});
        sine_3 <= -$signed({1'b0, sine_near});
      end
      default: begin
        cosine_3 <= $signed({1'b0, sine_near});
        sine_3 <= -$signed({1'b0, sine_far});
      end
    endcase
    // epsilon in 2^-17 rad, 4 pi times the remainder as 3217 / 256
    epsilon_3 <= 12'((remainder * 20'sd3217 + 20'sd128) >>> 8);
  end

  // Correction products on one multiplier: epsilon sin, then epsilon cos. The
  // table outputs hold for both, because requests are two cycles apart.
  logic               request_4;
  logic               request_5;
  logic signed [27:0] correction;
  logic signed [15:0] sine_4;
  logic signed [15:0] correction_factor;

  assign correction_factor = request_3 ? sine_3 : cosine_3;

  always_ff @(posedge clk) begin
    correction <= epsilon_3 * correction_factor;
    sine_4 <= sine_3;
  end

  // Phasor cos - j sin, rotated back by epsilon, Q14: the real part a cycle
  // ahead of the imaginary part, as the products need them.
  logic signed [15:0] phasor_i;
  logic signed [15:0] phasor_q;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] negated_q;

  // the conjugate of -32768 saturates to 32767
  assign negated_q = (operand[31:16] == 16'h8000) ? 16'sh7fff : -$signed(operand[31:16]);

  always_ff @(posedge clk) begin
    if (sample_valid && sample_conjugate) begin
      phasor_i <= operand[15:0];
    end else if (request_4) begin
      phasor_i <= cosine_3 - 16'((correction + 28'sd65536) >>> 17);
    end
    if (sample_valid && sample_conjugate) begin
      phasor_q <= negated_q;
    end else if (request_5) begin
      phasor_q <= -sine_4 - 16'((correction + 28'sd65536) >>> 17);
    end
    if (sample_valid) begin
      sample_i <= sample[15:0];
      sample_q <= sample[31:16];
    end
  end

  // complex product on two multipliers, real part of the phasor first
  logic               product_5;
  logic               product_6;
  logic               sum_7;
  logic [1:0]         tag_5;
  logic [1:0]         tag_6;
  logic [1:0]         tag_7;
  logic               round_5;
  logic               round_6;
  logic               round_7;
  logic signed [15:0] factor;
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;
  logic signed [31:0] sample_i_phasor_i;
  logic signed [31:0] sample_q_phasor_i;

  assign factor = product_5 ? phasor_i : phasor_q;

  always_ff @(posedge clk) begin
    product_a <= sample_i * factor;
    product_b <= sample_q * factor;
    if (product_6) begin
      sample_i_phasor_i <= product_a;
      sample_q_phasor_i <= product_b;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_7) begin
      out_i <= 33'(sample_i_phasor_i) - 33'(product_b) + (round_7 ? 33'sd8192 : 33'sd0);
      out_q <= 33'(product_a) + 33'(sample_q_phasor_i) + (round_7 ? 33'sd8192 : 33'sd0);
      out_tag <= tag_7;
    end
  end

  // valid pipes
  always_ff @(posedge clk) begin
    tag_5 <= sample_tag;
    tag_6 <= tag_5;
    tag_7 <= tag_6;
    round_5 <= !sample_conjugate;
    round_6 <= round_5;
    round_7 <= round_6;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_1 <= 1'b0;
      request_2 <= 1'b0;
      request_3 <= 1'b0;
      request_4 <= 1'b0;
      request_5 <= 1'b0;
      product_5 <= 1'b0;
      product_6 <= 1'b0;
      sum_7 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      request_1 <= phase_valid;
      request_2 <= request_1;
      request_3 <= request_2;
      request_4 <= request_3;
      request_5 <= request_4;
      product_5 <= sample_valid;
      product_6 <= product_5;
      sum_7 <= product_6;
      out_valid <= sum_7;
    end
  end

endmodule
