// FFT unit of the decode chain. A trigger gives the peak window, from which the
// unit measures the residual frequency (u_sync) and correlates the cyclic prefix
// of symbol 1. It transforms symbols 0 and 2 with that first increment, runs the
// SSS search (u_sss) on symbol 2, and measures the fine offset from the PSS and
// SSS bins. Symbols 1 to 3 are then transformed with the final increment, each as
// soon as the ring holds it. A symbol takes four radix-4 passes of 536 cycles in
// place in the work buffer: the first reads the ring, derotates it with the NCO
// and writes the first butterflies in digit-reversed order, the other three apply
// twiddles. After fft_done the work buffer belongs to the PBCH unit until its busy
// falls. One complex multiplier (u_nco) serves the passes, the three phase
// measurements and the SSS powers in turn.
module ssbv_fft (
  input  logic         clk,
  input  logic         rst,
  input  logic         trig_valid,
  output logic         trig_ready,
  input  logic [31:0]  trig_window,
  input  logic [4:0]   trig_hyp,
  input  logic [127:0] trig_seg,
  input  logic [31:0]  sample_count,
  output logic         rd_en,
  output logic [10:0]  rd_addr,
  input  logic [63:0]  rd_data,
  input  logic         rd_valid,
  input  logic [5:0][15:0] bin_freq,
  input  logic         pbch_busy,
  input  logic         wb_en,
  input  logic         wb_we,
  input  logic [8:0]   wb_addr,
  input  logic [63:0]  wb_wdata,
  output logic [63:0]  wb_rdata,
  output logic         fft_done,
  output logic [9:0]   nid,
  output logic         sss_found,
  output logic [15:0]  timing,
  output logic [2:0]   bin,
  output logic [9:0]   residual,
  output logic [10:0]  refinement,
  output logic         busy
);

  localparam int PASS_CYCLES = 536;
  localparam int WRITE_DELAY = 23;
  localparam int CP_CYCLES = 75;

  // multiplier tags
  localparam logic [1:0] TAG_SAMPLE = 2'd0;
  localparam logic [1:0] TAG_START = 2'd1;
  localparam logic [1:0] TAG_SYNC = 2'd2;
  localparam logic [1:0] TAG_SSS = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    MEASURE,
    CP_WAIT,
    CP_READ,
    REFINE,
    SYMBOL_WAIT,
    PASS,
    SEARCH,
    FINE,
    DONE,
    LENT
  } state_t;

  state_t state;

  // trigger
  logic        accept;
  logic [31:0] pss_start;
  logic [1:0]  nid2;
  logic [2:0]  bin_index;
  logic [1:0]  trig_nid2;
  logic [2:0]  trig_bin;
  logic [15:0] bin_increment;

  assign accept = trig_valid && trig_ready;

  always_comb begin
    if (trig_hyp >= 5'd12) begin
      trig_nid2 = 2'd2;
      trig_bin = (trig_hyp >= 5'd17) ? 3'd5 : 3'(trig_hyp - 5'd12);
    end else if (trig_hyp >= 5'd6) begin
      trig_nid2 = 2'd1;
      trig_bin = 3'(trig_hyp - 5'd6);
    end else begin
      trig_nid2 = 2'd0;
      trig_bin = 3'(trig_hyp);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pss_start <= (trig_window << 1) - 32'd258;
      nid2 <= trig_nid2;
      bin_index <= trig_bin;
      case (trig_bin)
        3'd0: bin_increment <= bin_freq[0];
        3'd1: bin_increment <= bin_freq[1];
        3'd2: bin_increment <= bin_freq[2];
        3'd3: bin_increment <= bin_freq[3];
        3'd4: bin_increment <= bin_freq[4];
        default: bin_increment <= bin_freq[5];
      endcase
    end
  end

  // frequency measurement
  logic        residual_done;
  logic        refine_done;
  logic        fine_start;
  logic        fine_ready;
  logic        fine_done;
  logic [9:0]  residual_field;
  logic [10:0] refinement_field;
  logic [19:0] increment;
  logic        pair_valid;
  logic [31:0] pair_a;
  logic [31:0] pair_b;
  logic        product_valid;
  logic        nco_valid;
  logic [1:0]  nco_tag;
  logic signed [32:0] nco_i;
  logic signed [32:0] nco_q;

  ssbv_sync_measure u_sync (
    .clk           (clk),
    .rst           (rst),
    .start         (accept),
    .seg           (trig_seg),
    .bin_increment (bin_increment),
    .fine_start    (fine_start),
    .nid1          (search_nid1),
    .nid2          (nid2),
    .fine_ready    (fine_ready),
    .pair_valid    (pair_valid),
    .pair_a        (pair_a),
    .pair_b        (pair_b),
    .product_valid (product_valid),
    .product_i     (nco_i),
    .product_q     (nco_q),
    .residual_done (residual_done),
    .residual      (residual_field),
    .refine_done   (refine_done),
    .refinement    (refinement_field),
    .fine_done     (fine_done),
    .increment     (increment)
  );

  // samples in the ring, relative to the PSS start
  logic [31:0] available;
  logic [10:0] needed;
  logic        present;

  always_ff @(posedge clk) begin
    available <= sample_count - pss_start;
    present <= available > 32'(needed);
  end

  // pass and symbol counters
  logic [9:0] pass_cycle;
  logic [1:0] stage;
  logic [1:0] symbol;
  logic       second_round;
  logic [6:0] cp_cycle;
  logic [8:0] fine_cycle;
  logic [1:0] lent_cycles;

  // SSS
  logic       search_start;
  logic       search_done;
  logic       search_read;
  logic [8:0] search_address;
  logic [8:0] search_nid1;
  logic       search_found;
  logic       work_word_valid;
  logic [63:0] work_word;
  logic       square_valid;
  logic [31:0] square_value;
  logic       power_valid;

  ssbv_sss u_sss (
    .clk          (clk),
    .rst          (rst),
    .start        (search_start),
    .nid2         (nid2),
    .read         (search_read),
    .read_address (search_address),
    .word_valid   (work_word_valid && state == SEARCH),
    .word         (work_word),
    .square_valid (square_valid),
    .square_value (square_value),
    .power_valid  (power_valid),
    .power        (nco_i[30:0]),
    .done         (search_done),
    .nid1         (search_nid1),
    .found        (search_found)
  );

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      trig_ready <= 1'b0;
      search_start <= 1'b0;
      fine_start <= 1'b0;
      fft_done <= 1'b0;
      nid <= 10'd0;
      sss_found <= 1'b0;
      timing <= 16'd0;
      bin <= 3'd0;
      residual <= 10'd0;
      refinement <= 11'd0;
    end else begin
      search_start <= 1'b0;
      fine_start <= 1'b0;
      fft_done <= 1'b0;
      trig_ready <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= MEASURE;
          end else begin
            trig_ready <= !pbch_busy;
          end
        end
        MEASURE: begin
          needed <= 11'd529;
          if (residual_done) begin
            state <= CP_WAIT;
          end
        end
        CP_WAIT: begin
          cp_cycle <= 7'd0;
          if (present) begin
            state <= CP_READ;
          end
        end
        CP_READ: begin
          cp_cycle <= cp_cycle + 7'd1;
          if (cp_cycle == 7'(CP_CYCLES - 1)) begin
            state <= REFINE;
          end
        end
        REFINE: begin
          symbol <= 2'd0;
          second_round <= 1'b0;
          if (refine_done) begin
            state <= SYMBOL_WAIT;
          end
        end
        SYMBOL_WAIT: begin
          stage <= 2'd0;
          pass_cycle <= 10'd0;
          if (present) begin
            state <= PASS;
          end
        end
        PASS: begin
          pass_cycle <= pass_cycle + 10'd1;
          // The last sample of the next window to wait for: symbol 2 after
          // symbols 0, 1 and the first 2, symbol 3 after the second 2. It is set
          // well ahead, because the ring check is registered twice.
          if (pass_cycle == 10'd0 && stage == 2'd0) begin
            needed <= (second_round && symbol == 2'd2) ? 11'd1069 : 11'd795;
          end
          if (pass_cycle == 10'(PASS_CYCLES - 1)) begin
            pass_cycle <= 10'd0;
            stage <= stage + 2'd1;
            if (stage == 2'd3) begin
              if (!second_round && symbol == 2'd2) begin
                search_start <= 1'b1;
                state <= SEARCH;
              end else if (symbol == 2'd3) begin
                state <= DONE;
              end else begin
                symbol <= (symbol == 2'd0) ? 2'd2 : symbol + 2'd1;
                state <= SYMBOL_WAIT;
              end
            end
          end
        end
        SEARCH: begin
          fine_cycle <= 9'd0;
          if (search_done) begin
            fine_start <= 1'b1;
            state <= FINE;
          end
        end
        FINE: begin
          if (fine_ready && fine_cycle != 9'd511) begin
            fine_cycle <= fine_cycle + 9'd1;
          end
          if (fine_done) begin
            symbol <= 2'd1;
            second_round <= 1'b1;
            state <= SYMBOL_WAIT;
          end
        end
        DONE: begin
          fft_done <= 1'b1;
          nid <= 10'(search_nid1 * 2'd3) + 10'(nid2);
          sss_found <= search_found;
          timing <= pss_start[15:0];
          bin <= bin_index;
          residual <= residual_field;
          refinement <= refinement_field;
          lent_cycles <= 2'd0;
          state <= LENT;
        end
        LENT: begin
          if (lent_cycles != 2'd3) begin
            lent_cycles <= lent_cycles + 2'd1;
          end
          // the PBCH unit raises busy within two cycles after fft_done
          if (lent_cycles == 2'd3 && !pbch_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE && state != LENT) || fft_done;

  // Issue side of a pass: a group of two butterflies takes 16 cycles, with one
  // sample every second cycle and a word read for every second sample.
  logic       issuing;
  logic       sample_issue;
  logic [4:0] group;
  logic [2:0] slot;
  logic [1:0] quarter;
  logic       loading;
  logic [6:0] work_word_index;
  logic [5:0] twiddle_step;
  logic [7:0] twiddle_index;
  logic [10:0] symbol_offset;
  logic [10:0] symbol_word;

  assign issuing = state == PASS && pass_cycle < 10'd512;
  assign sample_issue = issuing && !pass_cycle[0];
  assign group = pass_cycle[8:4];
  assign slot = pass_cycle[3:1];
  assign quarter = slot[2:1];
  assign loading = stage == 2'd0;

  // 274 l samples from the PSS start, two samples a ring word
  always_comb begin
    case (symbol)
      2'd0: symbol_offset = 11'd0;
      2'd1: symbol_offset = 11'd274;
      2'd2: symbol_offset = 11'd548;
      default: symbol_offset = 11'd822;
    endcase
  end

  assign symbol_word = pss_start[11:1] + {1'b0, symbol_offset[10:1]};

  // The window ends 8 samples before the symbol and takes its last 8 inputs from
  // the cyclic prefix, away from HB1's spread of the next symbol. The NCO counts
  // from the window start of symbol 0, so that its offsets stay positive.
  logic        window_wrap;
  logic [10:0] window_word;
  logic [10:0] window_offset;

  assign window_wrap = quarter == 2'd3 && group >= 5'd28;
  assign window_word = window_wrap ? {4'd0, quarter, group} - 11'd128 : {4'd0, quarter, group};
  assign window_offset = window_wrap ? {3'd0, quarter, group, slot[0]} - 11'd248
                                     : {3'd0, quarter, group, slot[0]} + 11'd8;

  always_comb begin
    case (stage)
      2'd1: begin
        work_word_index = {group[4:1], quarter, group[0]};
        twiddle_step = {group[0], slot[0], 4'd0};
      end
      2'd2: begin
        work_word_index = {group[4:3], quarter, group[2:0]};
        twiddle_step = {group[2:0], slot[0], 2'd0};
      end
      default: begin
        work_word_index = {quarter, group};
        twiddle_step = {group, slot[0]};
      end
    endcase
  end

  assign twiddle_index = 8'(quarter * twiddle_step);

  // ring reads: one word every second cycle, in a pass or for the cyclic prefix
  logic ring_read;
  logic [10:0] ring_address;
  logic cp_early_read;
  logic cp_late_read;

  assign cp_early_read = state == CP_READ && cp_cycle[2:0] == 3'd0 && cp_cycle < 7'd72;
  assign cp_late_read = state == CP_READ && cp_cycle[2:0] == 3'd2 && cp_cycle < 7'd72;

  always_comb begin
    ring_read = 1'b0;
    ring_address = symbol_word + window_word;
    if (sample_issue && loading && !slot[0]) begin
      ring_read = 1'b1;
    end
    if (cp_early_read) begin
      ring_read = 1'b1;
      ring_address = pss_start[11:1] + 11'd128 + {7'd0, cp_cycle[6:3]};
    end
    if (cp_late_read) begin
      ring_read = 1'b1;
      ring_address = pss_start[11:1] + 11'd256 + {7'd0, cp_cycle[6:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= ring_read;
    end
    rd_addr <= ring_address;
  end

  logic [63:0] ring_word;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      ring_word <= rd_data;
    end
  end

  // cyclic-prefix pairs: low halves after the late read, high halves four cycles on
  logic [63:0] early_word;

  always_ff @(posedge clk) begin
    if (state == CP_READ && cp_cycle[2:0] == 3'd4) begin
      early_word <= ring_word;
    end
  end

  logic        cp_valid;
  logic [31:0] cp_early;
  logic [31:0] cp_late;

  assign cp_valid = state == CP_READ && ((cp_cycle[2:0] == 3'd6 && cp_cycle < 7'd72)
                                         || (cp_cycle[2:0] == 3'd2 && cp_cycle > 7'd2));
  assign cp_early = cp_cycle[2] ? early_word[31:0] : early_word[63:32];
  assign cp_late = cp_cycle[2] ? ring_word[31:0] : ring_word[63:32];

  // Fine correction reads: for each pair of bins, the word of symbol 0 in cycle 0
  // and that of symbol 2 in cycle 2 of four. Both are held as a pair, whose even
  // bins go to the multiplier in cycle 2 of the next four and its odd bins two
  // cycles later. The odd bin of the last pair (subcarrier 183) is not used.
  logic        fine_reading;
  logic        fine_read;
  logic [5:0]  fine_pair;
  logic [6:0]  fine_word;
  logic [8:0]  fine_address;
  logic [63:0] fine_early;
  logic [63:0] fine_symbol0;
  logic [63:0] fine_symbol2;
  logic        fine_even;
  logic        fine_odd;

  assign fine_reading = state == FINE && fine_ready && fine_cycle < 9'd256;
  assign fine_read = fine_reading && !fine_cycle[0];
  assign fine_pair = fine_cycle[7:2];
  assign fine_word = {~fine_pair[5], ~fine_pair[5], fine_pair[4:0]};
  assign fine_address = fine_cycle[1] ? {2'b01, fine_word} : {2'b11, fine_word};
  assign fine_even = state == FINE && fine_cycle[1:0] == 2'd2 && fine_cycle >= 9'd4 && fine_cycle < 9'd260;
  assign fine_odd = state == FINE && fine_cycle[1:0] == 2'd0 && fine_cycle >= 9'd8 && fine_cycle <= 9'd256;

  always_ff @(posedge clk) begin
    if (state == FINE && fine_cycle[1:0] == 2'd3) begin
      fine_early <= work_word;
    end
    if (state == FINE && fine_cycle[1:0] == 2'd1 && fine_cycle >= 9'd4) begin
      fine_symbol0 <= fine_early;
      fine_symbol2 <= work_word;
    end
  end

  // sample path: the word arrives four cycles after the issue, when the NCO needs it
  logic [3:0]  sample_pipe;
  logic [3:0]  half_pipe;
  logic [3:0]  start_pipe;
  logic [31:0] sample_word;
  logic        multiply_valid;
  logic [1:0]  multiply_tag;
  logic [31:0] multiply_sample;
  logic [31:0] multiply_operand;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_pipe <= 4'd0;
    end else begin
      sample_pipe <= {sample_pipe[2:0], sample_issue};
    end
    half_pipe <= {half_pipe[2:0], slot[0]};
    start_pipe <= {start_pipe[2:0], slot == 3'd0};
  end

  always_comb begin
    if (loading) begin
      sample_word = half_pipe[3] ? ring_word[63:32] : ring_word[31:0];
    end else begin
      sample_word = half_pipe[3] ? work_word[63:32] : work_word[31:0];
    end
  end

  // multiplier input: pass samples, measurement pairs or SSS segment sums
  always_comb begin
    multiply_valid = 1'b1;
    multiply_tag = start_pipe[3] ? TAG_START : TAG_SAMPLE;
    multiply_sample = sample_word;
    multiply_operand = sample_word;
    if (pair_valid) begin
      multiply_tag = TAG_SYNC;
      multiply_sample = pair_a;
      multiply_operand = pair_b;
    end else if (fine_even) begin
      multiply_tag = TAG_SYNC;
      multiply_sample = fine_symbol2[31:0];
      multiply_operand = fine_symbol0[31:0];
    end else if (fine_odd) begin
      multiply_tag = TAG_SYNC;
      multiply_sample = fine_symbol2[63:32];
      multiply_operand = fine_symbol0[63:32];
    end else if (cp_valid) begin
      multiply_tag = TAG_SYNC;
      multiply_sample = cp_late;
      multiply_operand = cp_early;
    end else if (square_valid) begin
      multiply_tag = TAG_SSS;
      multiply_sample = square_value;
      multiply_operand = square_value;
    end else if (!sample_pipe[3]) begin
      multiply_valid = 1'b0;
    end
  end

  ssbv_nco u_nco (
    .clk              (clk),
    .rst              (rst),
    .increment        (increment),
    .phase_valid      (sample_issue),
    .phase_twiddle    (!loading),
    .phase_offset     (symbol_offset + window_offset),
    .phase_index      (twiddle_index),
    .sample_valid     (multiply_valid),
    .sample_tag       (multiply_tag),
    .sample_conjugate (multiply_tag[1]),
    .sample           (multiply_sample),
    .operand          (multiply_operand),
    .out_valid        (nco_valid),
    .out_tag          (nco_tag),
    .out_i            (nco_i),
    .out_q            (nco_q)
  );

  assign product_valid = nco_valid && nco_tag == TAG_SYNC;
  assign power_valid = nco_valid && nco_tag == TAG_SSS;

  // butterflies
  logic [31:0] first_out [4];
  logic [31:0] second_out [4];

  ssbv_fft_butterfly u_butterfly (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (nco_valid && !nco_tag[1]),
    .in_start   (nco_tag == TAG_START),
    .in_i       (nco_i[30:14]),
    .in_q       (nco_q[30:14]),
    .out_first  (first_out),
    .out_second (second_out)
  );

  // Write side, 23 cycles behind the issue, one word every fourth cycle. The
  // writes fall between the reads, in the cycles when both butterflies are held.
  logic [9:0]  write_cycle;
  logic        writing;
  logic [4:0]  write_group;
  logic [1:0]  write_quarter;
  logic [6:0]  write_word_index;
  logic [63:0] write_data;

  assign write_cycle = pass_cycle - 10'(WRITE_DELAY);
  assign writing = state == PASS && pass_cycle >= 10'(WRITE_DELAY) && write_cycle < 10'd512
                   && write_cycle[1:0] == 2'd2;
  assign write_group = write_cycle[8:4];
  assign write_quarter = write_cycle[3:2];

  always_comb begin
    case (stage)
      2'd0: begin
        write_word_index = {write_group[0], write_quarter[1], write_group[2:1], write_group[4:3],
                            write_quarter[0]};
      end
      2'd1: begin
        write_word_index = {write_group[4:1], write_quarter, write_group[0]};
      end
      2'd2: begin
        write_word_index = {write_group[4:3], write_quarter, write_group[2:0]};
      end
      default: begin
        write_word_index = {write_quarter, write_group};
      end
    endcase
    if (loading) begin
      case (write_quarter)
        2'd0: write_data = {first_out[1], first_out[0]};
        2'd1: write_data = {first_out[3], first_out[2]};
        2'd2: write_data = {second_out[1], second_out[0]};
        default: write_data = {second_out[3], second_out[2]};
      endcase
    end else begin
      write_data = {second_out[write_quarter], first_out[write_quarter]};
    end
  end

  // work buffer port of the FFT passes
  logic        pass_en;
  logic        pass_we;
  logic [8:0]  pass_address;
  logic [63:0] pass_wdata;
  logic        write_held;
  logic [8:0]  write_held_address;
  logic [63:0] write_held_data;

  // A pass write waits one cycle, so that it reaches the macro on the edge that
  // captures the preceding read and never between that read and its capture.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_held <= 1'b0;
    end else begin
      write_held <= writing;
    end
    write_held_address <= {symbol - 2'd1, write_word_index};
    write_held_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_en <= 1'b0;
    end else begin
      pass_en <= (sample_issue && !loading && !slot[0]) || write_held;
    end
    pass_we <= write_held;
    pass_address <= write_held ? write_held_address : {symbol - 2'd1, work_word_index};
    pass_wdata <= write_held_data;
  end

  // Work buffer owner: the PBCH unit while idle or lent, the SSS search, else the
  // passes. No source reads in the cycle after another's read, because every
  // change of owner lies cycles after the last access.
  logic        work_en;
  logic        work_we;
  logic [8:0]  work_address;
  logic [63:0] work_wdata;
  logic [63:0] work_rdata;
  logic        work_read_1;
  logic        work_read_2;

  always_comb begin
    if (state == IDLE || state == LENT) begin
      work_en = wb_en;
      work_we = wb_we;
      work_address = wb_addr;
      work_wdata = wb_wdata;
    end else if (state == SEARCH) begin
      work_en = search_read;
      work_we = 1'b0;
      work_address = search_address;
      work_wdata = pass_wdata;
    end else if (state == FINE) begin
      work_en = fine_read;
      work_we = 1'b0;
      work_address = fine_address;
      work_wdata = pass_wdata;
    end else begin
      work_en = pass_en;
      work_we = pass_we;
      work_address = pass_address;
      work_wdata = pass_wdata;
    end
  end

  ssbv_sram_512x64 u_work (
    .clk   (clk),
    .rst   (rst),
    .en    (work_en),
    .we    (work_we),
    .addr  (work_address),
    .wdata (work_wdata),
    .rdata (work_rdata)
  );

  assign wb_rdata = work_rdata;

  // capture exactly two cycles after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      work_read_1 <= 1'b0;
      work_read_2 <= 1'b0;
      work_word_valid <= 1'b0;
    end else begin
      work_read_1 <= work_en && !work_we && state != IDLE && state != LENT;
      work_read_2 <= work_read_1;
      work_word_valid <= work_read_2;
    end
    if (work_read_2) begin
      work_word <= work_rdata;
    end
  end

  // Assertions wait for the first reset, since a random start state can break them before it
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A held pass write must never take the cycle of a pass read
  write_slot : assert property (@(posedge clk) disable iff (rst || !reset_seen)
      !(write_held && sample_issue && !loading && !slot[0]))
    else $error("ssbv_fft: held write in the cycle of a work buffer read");

endmodule
