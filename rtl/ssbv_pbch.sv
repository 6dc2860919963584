// PBCH unit: DMRS search, channel estimate, equalizer, rate recovery, polar
// decoding, CRC, re-encoding and EVM for one SSB, then its record.
// It takes the SSB from the FFT unit's work buffer, whose port it holds from
// fft_done until its record is out. The steps run one after the other and
// share three Gold sequence lanes and one pair of multipliers.
module ssbv_pbch (
    input  logic        clk,
    input  logic        rst,
    input  logic        fft_done,
    input  logic [9:0]  nid,
    input  logic        sss_found,
    input  logic [15:0] timing,
    input  logic [2:0]  bin,
    input  logic [9:0]  residual,
    input  logic [10:0] refinement,
    input  logic        lmax4,
    output logic        wb_en,
    output logic        wb_we,
    output logic [8:0]  wb_addr,
    output logic [63:0] wb_wdata,
    input  logic [63:0] wb_rdata,
    output logic        busy,
    output logic        rec_valid,
    output logic [63:0] rec_data
);

    import ssbv_pbch_defs_pkg::*;

    localparam logic [8:0] LLR_BASE = 9'd384;
    localparam logic [7:0] NC_JUMPS = 8'd50;
    localparam logic [7:0] BLOCK_JUMPS = 8'd27;

    typedef enum logic [3:0] {
        IDLE,
        SEARCH_LOAD,
        SEARCH_WAIT,
        SEARCH_RUN,
        CHEST_LOAD,
        CHEST_WAIT,
        CHEST_RUN,
        LLR_WAIT,
        LLR_RUN,
        DECODE,
        EVM_START,
        EVM_RUN,
        EVM_CODE,
        RECORD
    } state_t;

    state_t state;

    // SSB fields, held for the whole decode
    logic [9:0]  cell_id;
    logic        cell_sss;
    logic [15:0] cell_timing;
    logic [2:0]  cell_bin;
    logic [9:0]  cell_residual;
    logic [10:0] cell_refinement;
    logic        cell_lmax4;
    logic [1:0]  nu;

    always_ff @(posedge clk) begin
        if (state == IDLE && fft_done) begin
            cell_id <= nid;
            cell_sss <= sss_found;
            cell_timing <= timing;
            cell_bin <= bin;
            cell_residual <= residual;
            cell_refinement <= refinement;
            cell_lmax4 <= lmax4;
        end
    end

    assign nu = cell_id[1:0];

    // Step strobes
    logic [1:0] search_pass;
    logic       load_lane;
    logic       start_search;
    logic       start_chest;
    logic       start_stream;
    logic       start_decode;
    logic       start_evm;
    logic       sequencer_done;
    logic       search_done;
    logic       decode_done;
    logic       evm_done;
    logic       equalizer_busy;
    logic       evm_mode;
    logic [2:0] best;
    logic [2:0] scramble_block;
    logic       sequencer_done_seen;

    // Gold lanes: two DMRS hypotheses in each search pass, then the chosen
    // DMRS at symbols 1 and 3. The third lane gives the scrambling, once for
    // the LLRs and, loaded again while the decoder runs, once for the EVM.
    logic [2:0]        lane_load;
    logic [30:0]       lane_seed;
    logic [2:0][7:0]   lane_skips;
    logic [2:0][2:0]   lane_steps;
    logic [2:0]        lane_step;
    logic [2:0]        lane_ready;
    logic [2:0][1:0]   lane_bits;
    logic [2:0]        hypothesis;
    logic [10:0]       dmrs_product;
    logic [30:0]       dmrs_seed;
    logic [7:0]        scramble_skips;

    assign hypothesis = state == SEARCH_LOAD ? {search_pass, load_lane} : best;
    assign dmrs_product = 11'((11'(hypothesis) + 11'd1) * (11'(cell_id[9:2]) + 11'd1));
    assign dmrs_seed = {9'd0, dmrs_product, 1'b0, 4'(hypothesis) + 4'd1, 4'd0, nu};
    assign scramble_block = cell_lmax4 ? {1'b0, best[1:0]} : best;
    assign scramble_skips = NC_JUMPS + 8'(BLOCK_JUMPS * scramble_block);

    // Loads are registered, so seeds and jump counts settle a cycle ahead
    always_ff @(posedge clk) begin
        if (rst) begin
            lane_load <= '0;
        end else begin
            lane_load <= '0;
            if (state == SEARCH_LOAD) begin
                lane_load[{1'b0, load_lane}] <= 1'b1;
            end else if (state == CHEST_LOAD) begin
                lane_load <= 3'b111;
            end else if (start_decode) begin
                lane_load[2] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        lane_seed <= dmrs_seed;
        lane_skips[0] <= NC_JUMPS;
        lane_skips[1] <= NC_JUMPS;
        lane_steps[0] <= 3'd0;
        lane_steps[1] <= 3'd0;
        lane_steps[2] <= 3'd0;
        lane_skips[2] <= scramble_skips;
        if (state == CHEST_LOAD) begin
            // symbol 3 DMRS start 168 positions later: 5 jumps and 4 steps
            lane_skips[1] <= NC_JUMPS + 8'd5;
            lane_steps[1] <= 3'd4;
        end
    end

    for (genvar lane = 0; lane < 3; lane++) begin : g_gold
        ssbv_pbch_gold u_gold (
            .clk   (clk),
            .rst   (rst),
            .load  (lane_load[lane]),
            .seed  (lane == 2 ? {21'd0, cell_id} : lane_seed),
            .skips (lane_skips[lane]),
            .steps (lane_steps[lane]),
            .step  (lane_step[lane]),
            .ready (lane_ready[lane]),
            .bits  (lane_bits[lane])
        );
    end

    // Read capture. Read data is valid exactly two cycles after the read and
    // goes into this register without logic in front; its tag comes with it.
    // The word is taken only in that cycle, so that the two-cycle exception on
    // the macro's output holds for this register, as for the FFT unit's.
    logic [63:0] read_word;
    logic [2:0]  read_kind;
    logic [3:0]  read_offset;
    logic        read_group_last;
    logic        read_pass_last;
    logic [2:0]  ret_kind;
    logic [3:0]  ret_offset;
    logic        ret_group_last;
    logic        ret_pass_last;
    logic        read_issued;
    logic        read_arriving;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_issued <= 1'b0;
            read_arriving <= 1'b0;
        end else begin
            read_issued <= wb_en && !wb_we;
            read_arriving <= read_issued;
        end
    end

    always_ff @(posedge clk) begin
        if (read_arriving) begin
            read_word <= wb_rdata;
        end
        read_offset <= ret_offset;
        read_group_last <= ret_group_last;
        read_pass_last <= ret_pass_last;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_kind <= TAG_NONE;
        end else begin
            read_kind <= ret_kind;
        end
    end

    // Work buffer program
    logic        seq_en;
    logic        seq_we;
    logic [8:0]  seq_addr;
    logic [63:0] seq_wdata;
    logic        wr_pending;
    logic [8:0]  wr_addr;
    logic [63:0] wr_data;
    logic        wr_taken;
    logic        rmw_request;
    logic [8:0]  rmw_addr;
    logic        rmw_taken;
    logic        packer_idle;
    logic [63:0] column_data;

    ssbv_pbch_sequencer u_sequencer (
        .clk            (clk),
        .rst            (rst),
        .nu             (nu),
        .start_search   (start_search),
        .start_chest    (start_chest),
        .start_stream   (start_stream),
        .stream_llr     (!evm_mode),
        .done           (sequencer_done),
        .wr_pending     (wr_pending),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .wr_taken       (wr_taken),
        .rmw_request    (rmw_request),
        .rmw_addr       (rmw_addr),
        .rmw_taken      (rmw_taken),
        .packer_idle    (packer_idle),
        .column_data    (column_data),
        .wb_en          (seq_en),
        .wb_we          (seq_we),
        .wb_addr        (seq_addr),
        .wb_wdata       (seq_wdata),
        .ret_kind       (ret_kind),
        .ret_offset     (ret_offset),
        .ret_group_last (ret_group_last),
        .ret_pass_last  (ret_pass_last)
    );

    // DMRS search
    logic               square_active;
    logic signed [13:0] square_i;
    logic signed [13:0] square_q;
    logic signed [27:0] product0;
    logic signed [27:0] product1;
    logic               search_step;

    ssbv_pbch_search u_search (
        .clk           (clk),
        .rst           (rst),
        .start         (start_search),
        .pass          (search_pass),
        .dmrs_half     (nu[0]),
        .dmrs_valid    (read_kind == TAG_DMRS),
        .dmrs_word     (read_word),
        .group_last    (read_group_last),
        .pass_last     (read_pass_last),
        .lane_bits     (lane_bits[1:0]),
        .lane_step     (search_step),
        .square_active (square_active),
        .square_i      (square_i),
        .square_q      (square_q),
        .product_i     (product0),
        .product_q     (product1),
        .done          (search_done),
        .best          (best)
    );

    // Channel estimate
    logic              chest_step;
    logic signed [4:0] sigma;

    ssbv_pbch_chest u_chest (
        .clk         (clk),
        .rst         (rst),
        .start       (start_chest),
        .dmrs_half   (nu[0]),
        .first_valid (read_kind == TAG_CHEST_FIRST),
        .third_valid (read_kind == TAG_CHEST_THIRD),
        .word        (read_word),
        .first_bits  (lane_bits[0]),
        .third_bits  (lane_bits[1]),
        .lane_step   (chest_step),
        .column_data (column_data),
        .sigma       (sigma)
    );

    // Equalizer, LLRs and EVM
    logic               scramble_step;
    logic [4:0]         segment_index;
    logic [15:0]        segment;
    logic signed [13:0] mult_a0;
    logic signed [13:0] mult_b0;
    logic signed [13:0] mult_a1;
    logic signed [13:0] mult_b1;
    logic               llr_valid;
    logic [1:0][6:0]    llr;
    logic [35:0]        error_power;
    logic [33:0]        reference_power;

    ssbv_pbch_equalizer u_equalizer (
        .clk             (clk),
        .rst             (rst),
        .start           (start_stream),
        .evm_mode        (evm_mode),
        .sigma           (sigma),
        .column_valid    (read_kind == TAG_PRIME || read_kind == TAG_COLUMN),
        .word_valid      (read_kind == TAG_WORD),
        .word            (read_word),
        .offset          (read_offset),
        .scramble_bits   (lane_bits[2]),
        .scramble_step   (scramble_step),
        .segment_index   (segment_index),
        .segment         (segment),
        .mult_a0         (mult_a0),
        .mult_b0         (mult_b0),
        .mult_a1         (mult_a1),
        .mult_b1         (mult_b1),
        .product0        (product0),
        .product1        (product1),
        .llr_valid       (llr_valid),
        .llr             (llr),
        .error_power     (error_power),
        .reference_power (reference_power),
        .busy            (equalizer_busy)
    );

    assign lane_step[0] = search_step || chest_step;
    assign lane_step[1] = search_step || chest_step;
    assign lane_step[2] = scramble_step;

    ssbv_pbch_multiplier u_multiplier (
        .clk (clk),
        .a0  (square_active ? square_i : mult_a0),
        .b0  (square_active ? square_i : mult_b0),
        .a1  (square_active ? square_q : mult_a1),
        .b1  (square_active ? square_q : mult_b1),
        .p0  (product0),
        .p1  (product1)
    );

    ssbv_pbch_llr_pack u_pack (
        .clk         (clk),
        .rst         (rst),
        .start       (start_stream),
        .llr_valid   (llr_valid),
        .llr         (llr),
        .old_valid   (read_kind == TAG_OLD),
        .old_word    (read_word),
        .wr_taken    (wr_taken),
        .rmw_taken   (rmw_taken),
        .wr_pending  (wr_pending),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .rmw_request (rmw_request),
        .rmw_addr    (rmw_addr),
        .idle        (packer_idle)
    );

    // Polar decoder, which reads the LLR words itself
    logic       polar_rd_en;
    logic [5:0] polar_rd_index;
    logic       crc_ok;
    logic       half_frame;

    ssbv_polar_sc u_polar (
        .clk           (clk),
        .rst           (rst),
        .start         (start_decode),
        .done          (decode_done),
        .rd_en         (polar_rd_en),
        .rd_index      (polar_rd_index),
        .rd_word       (read_word),
        .crc_ok        (crc_ok),
        .half_frame    (half_frame),
        .segment_index (segment_index),
        .segment       (segment)
    );

    assign wb_en = state == DECODE ? polar_rd_en : seq_en;
    assign wb_we = state == DECODE ? 1'b0 : seq_we;
    assign wb_addr = state == DECODE ? LLR_BASE + 9'(polar_rd_index) : seq_addr;
    assign wb_wdata = seq_wdata;

    // EVM code
    logic [7:0] evm_code;

    ssbv_pbch_evm_code u_evm_code (
        .clk             (clk),
        .rst             (rst),
        .start           (start_evm),
        .error_power     (error_power),
        .reference_power (reference_power),
        .done            (evm_done),
        .code            (evm_code)
    );

    // Step sequence
    assign start_search = state == SEARCH_WAIT && lane_ready[1:0] == 2'b11;
    assign start_chest = state == CHEST_WAIT && lane_ready[1:0] == 2'b11;
    assign start_stream = (state == LLR_WAIT || state == EVM_START) && lane_ready[2];
    assign start_decode = state == LLR_RUN && sequencer_done;
    assign start_evm = state == EVM_RUN && sequencer_done_seen && !equalizer_busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            search_pass <= 2'd0;
            load_lane <= 1'b0;
            evm_mode <= 1'b0;
            sequencer_done_seen <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    search_pass <= 2'd0;
                    evm_mode <= 1'b0;
                    if (fft_done) begin
                        state <= SEARCH_LOAD;
                        load_lane <= 1'b0;
                    end
                end
                SEARCH_LOAD: begin
                    load_lane <= !load_lane;
                    if (load_lane) begin
                        state <= SEARCH_WAIT;
                    end
                end
                SEARCH_WAIT: begin
                    if (start_search) begin
                        state <= SEARCH_RUN;
                    end
                end
                SEARCH_RUN: begin
                    if (search_done) begin
                        load_lane <= 1'b0;
                        if (search_pass == 2'd3) begin
                            state <= CHEST_LOAD;
                        end else begin
                            search_pass <= search_pass + 2'd1;
                            state <= SEARCH_LOAD;
                        end
                    end
                end
                CHEST_LOAD: begin
                    state <= CHEST_WAIT;
                end
                CHEST_WAIT: begin
                    if (start_chest) begin
                        state <= CHEST_RUN;
                    end
                end
                CHEST_RUN: begin
                    if (sequencer_done) begin
                        state <= LLR_WAIT;
                    end
                end
                LLR_WAIT: begin
                    if (start_stream) begin
                        state <= LLR_RUN;
                    end
                end
                LLR_RUN: begin
                    if (sequencer_done) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (decode_done) begin
                        evm_mode <= 1'b1;
                        sequencer_done_seen <= 1'b0;
                        state <= EVM_START;
                    end
                end
                EVM_START: begin
                    if (start_stream) begin
                        state <= EVM_RUN;
                    end
                end
                EVM_RUN: begin
                    if (sequencer_done) begin
                        sequencer_done_seen <= 1'b1;
                    end
                    if (start_evm) begin
                        state <= EVM_CODE;
                    end
                end
                EVM_CODE: begin
                    if (evm_done) begin
                        state <= RECORD;
                    end
                end
                RECORD: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Record
    logic [2:0] beam;
    logic       half_frame_bit;

    assign beam = cell_lmax4 ? {1'b0, best[1:0]} : best;
    assign half_frame_bit = cell_lmax4 ? best[2] : half_frame;

    always_ff @(posedge clk) begin
        if (rst) begin
            rec_valid <= 1'b0;
            rec_data <= '0;
        end else begin
            rec_valid <= state == EVM_CODE && evm_done;
            if (state == EVM_CODE && evm_done) begin
                rec_data <= {beam, cell_id, crc_ok && reference_power != '0, evm_code, cell_timing, cell_bin, cell_residual,
                             cell_refinement, half_frame_bit, cell_sss};
            end
        end
    end

    assign busy = state != IDLE;

endmodule
