// Radix-4 butterflies of the FFT unit, two at a time. The inputs of butterflies
// A and B arrive interleaved (A0 B0 A1 B1 A2 B2 A3 B3), and each input q is added
// to output k of its butterfly turned by (-j)^(qk), so that the 4-point DFT builds
// up in two banks of four accumulators that swap places with every input. One
// cycle after A3, and again after B3, the finished butterfly is halved with
// rounding, saturated to 16 bits and held until the next pair.
module ssbv_fft_butterfly (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_start,
  input  logic signed [16:0] in_i,
  input  logic signed [16:0] in_q,
  output logic [31:0]        out_first [4],
  output logic [31:0]        out_second [4]
);

  function automatic logic [15:0] halve(input logic signed [18:0] value);
    logic signed [18:0] rounded;
    rounded = (value + 19'sd1) >>> 1;
    if (rounded > 19'sd32767) begin
      halve = 16'h7fff;
    end else if (rounded < -19'sd32768) begin
      halve = 16'h8000;
    end else begin
      halve = rounded[15:0];
    end
  endfunction

  // input position in the pair, 0 to 7
  logic [2:0] position;
  logic [2:0] current;
  logic [1:0] quarter;

  assign current = in_start ? 3'd0 : position;
  assign quarter = current[2:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 3'd0;
    end else if (in_valid) begin
      position <= current + 3'd1;
    end
  end

  // Bank 0 is the butterfly of this input, bank 1 the other one. Output k takes
  // the input times (-j)^(qk): output 0 adds it, output 2 adds or subtracts it,
  // and outputs 1 and 3 take it swapped for odd q, with the signs of the rotation.
  logic signed [18:0] bank_i [2][4];
  logic signed [18:0] bank_q [2][4];
  logic signed [18:0] base_i [4];
  logic signed [18:0] base_q [4];
  logic signed [18:0] direct_i;
  logic signed [18:0] direct_q;
  logic signed [18:0] swapped_i;
  logic signed [18:0] swapped_q;

  assign direct_i = 19'(in_i);
  assign direct_q = 19'(in_q);
  assign swapped_i = quarter[0] ? direct_q : direct_i;
  assign swapped_q = quarter[0] ? direct_i : direct_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      base_i[k] = (quarter == 2'd0) ? 19'sd0 : bank_i[0][k];
      base_q[k] = (quarter == 2'd0) ? 19'sd0 : bank_q[0][k];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      bank_i[0] <= bank_i[1];
      bank_q[0] <= bank_q[1];
      bank_i[1][0] <= base_i[0] + direct_i;
      bank_q[1][0] <= base_q[0] + direct_q;
      bank_i[1][2] <= quarter[0] ? base_i[2] - direct_i : base_i[2] + direct_i;
      bank_q[1][2] <= quarter[0] ? base_q[2] - direct_q : base_q[2] + direct_q;
      bank_i[1][1] <= quarter[1] ? base_i[1] - swapped_i : base_i[1] + swapped_i;
      bank_q[1][1] <= (quarter[1] ^ quarter[0]) ? base_q[1] - swapped_q : base_q[1] + swapped_q;
      bank_i[1][3] <= (quarter[1] ^ quarter[0]) ? base_i[3] - swapped_i : base_i[3] + swapped_i;
      bank_q[1][3] <= quarter[1] ? base_q[3] - swapped_q : base_q[3] + swapped_q;
    end
  end

  // scaling, from bank 1 in the cycle after A3 and after B3
  logic first_done;
  logic second_done;
  logic [31:0] scaled [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_done <= 1'b0;
      second_done <= 1'b0;
    end else begin
      first_done <= in_valid && current == 3'd6;
      second_done <= in_valid && current == 3'd7;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scaled[k] = {halve(bank_q[1][k]), halve(bank_i[1][k])};
    end
  end

  always_ff @(posedge clk) begin
    if (first_done) begin
      out_first <= scaled;
    end
    if (second_done) begin
      out_second <= scaled;
    end
  end

endmodule
