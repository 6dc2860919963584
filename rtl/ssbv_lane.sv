// One correlator lane: a reference bank and a 128-tap complex correlator.
// Each broadcast word gives four samples; the lane reads the matching four
// reference taps from its bank three cycles ahead, multiplies, and adds the
// word into the open 32-tap segment of that word's rotation. A finished
// segment is rounded, stored and its power added to the rotation's metric;
// after word 31 of rotation 1 the better rotation becomes the lane's best.
// Everything but the bank port runs on a clock that is gated off while the
// lane has no hypothesis in the search.
module ssbv_lane #(
    parameter int INDEX = 0,
    parameter int LANES = 9
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         bc_go,
    input  logic         bc_rot,
    input  logic [4:0]   bc_word,
    input  logic         bc_first,
    input  logic         bc_last,
    input  logic [1:0]   bc_step,
    input  logic [127:0] bc_samples,
    input  logic [1:0]   step,
    input  logic         search_run,
    input  logic         scan_en,
    input  logic         bank_sel,
    input  logic         bank_wr,
    input  logic         bank_rd,
    input  logic [7:0]   bank_addr,
    input  logic [31:0]  bank_wdata,
    output logic         best_valid,
    output logic [31:0]  best_metric,
    output logic         best_rot,
    output logic [127:0] best_seg,
    output logic         active,
    output logic [31:0]  bank_rdata
);

    // 18 hypotheses, two to a lane
    localparam int LANE_SLOTS = 9;

    function automatic logic has_hypothesis(logic [1:0] search_step);
        return 32'(search_step) * LANES + INDEX < LANE_SLOTS;
    endfunction

    logic        lane_clk;
    logic        gate_enable;
    logic        busy;
    logic        bc_active;
    logic        word_valid;
    logic        window_open;

    logic        bank_access;
    logic        macro_en;
    logic        macro_we;
    logic [7:0]  macro_addr;
    logic [31:0] macro_wdata;
    logic [31:0] macro_rdata;
    logic        read_done;

    assign active = has_hypothesis(step);
    assign bc_active = has_hypothesis(bc_step);

    // A word is taken from the first word of a window with a hypothesis for
    // this lane to the last one
    assign word_valid = bc_go && search_run && (bc_first ? bc_active : window_open);

    // Lane clock gate. It also opens for a window claimed under the step it
    // was started with, and stays open until the pipeline is empty.
    assign gate_enable = rst || (search_run && (active || (bc_go && bc_first && bc_active))) || busy;

    ssbv_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Bank port, on the free-running clock so that loads reach a gated lane.
    // Register accesses only come while the search is stopped; they win.
    assign bank_access = bank_sel && (bank_wr || bank_rd);

    always_ff @(posedge clk) begin
        if (rst) begin
            macro_en <= 1'b0;
        end else begin
            macro_en <= bank_access || word_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (bank_access) begin
            macro_we <= bank_wr;
            macro_addr <= bank_addr;
        end else if (word_valid) begin
            macro_we <= 1'b0;
            macro_addr <= {bc_step, bc_rot, bc_word};
        end
    end

    always_ff @(posedge clk) begin
        if (bank_access && bank_wr) begin
            macro_wdata <= bank_wdata;
        end
    end

    ssbv_sram_256x32 u_bank (
        .clk   (clk),
        .en    (macro_en),
        .we    (macro_we),
        .addr  (macro_addr),
        .wdata (macro_wdata),
        .rdata (macro_rdata)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            read_done <= 1'b0;
        end else begin
            read_done <= macro_en && !macro_we;
        end
    end

    always_ff @(posedge clk) begin
        if (read_done) begin
            bank_rdata <= macro_rdata;
        end
    end

    // Word pipeline control
    logic       stage_valid [1:5];
    logic       stage_rot [1:5];
    logic [4:0] stage_word [1:5];
    logic       metric_done;

    always_ff @(posedge lane_clk) begin
        if (rst || !search_run) begin
            window_open <= 1'b0;
        end else if (word_valid) begin
            window_open <= !bc_last;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (rst || !search_run) begin
            for (int k = 1; k <= 5; k++) begin
                stage_valid[k] <= 1'b0;
            end
        end else begin
            stage_valid[1] <= word_valid;
            for (int k = 2; k <= 5; k++) begin
                stage_valid[k] <= stage_valid[k-1];
            end
        end
    end

    always_ff @(posedge lane_clk) begin
        stage_rot[1] <= bc_rot;
        stage_word[1] <= bc_word;
        for (int k = 2; k <= 5; k++) begin
            stage_rot[k] <= stage_rot[k-1];
            stage_word[k] <= stage_word[k-1];
        end
    end

    // Multiply the four taps and sum the word
    logic signed [22:0] word_i;
    logic signed [22:0] word_q;
    logic signed [22:0] products_i;
    logic signed [22:0] products_q;

    always_comb begin
        products_i = '0;
        products_q = '0;
        for (int t = 0; t < 4; t++) begin
            products_i = products_i
                + 23'($signed(bc_samples[32*t +: 16]) * $signed(bank_rdata[8*t +: 4]))
                - 23'($signed(bc_samples[32*t+16 +: 16]) * $signed(bank_rdata[8*t+4 +: 4]));
            products_q = products_q
                + 23'($signed(bc_samples[32*t +: 16]) * $signed(bank_rdata[8*t+4 +: 4]))
                + 23'($signed(bc_samples[32*t+16 +: 16]) * $signed(bank_rdata[8*t +: 4]));
        end
    end

    always_ff @(posedge lane_clk) begin
        if (stage_valid[3]) begin
            word_i <= products_i;
            word_q <= products_q;
        end
    end

    // Segment sums. The rounding constant 512 is the start value, so a
    // finished segment is rounded by taking bits 25 to 10.
    logic signed [25:0] acc_i [2];
    logic signed [25:0] acc_q [2];

    always_ff @(posedge lane_clk) begin
        if (stage_valid[4]) begin
            if (stage_word[4][2:0] == 3'd0) begin
                acc_i[stage_rot[4]] <= 26'sd512 + 26'(word_i);
                acc_q[stage_rot[4]] <= 26'sd512 + 26'(word_q);
            end else begin
                acc_i[stage_rot[4]] <= acc_i[stage_rot[4]] + 26'(word_i);
                acc_q[stage_rot[4]] <= acc_q[stage_rot[4]] + 26'(word_q);
            end
        end
    end

    // Rounded segments of both rotations
    logic        segment_end;
    logic [1:0]  segment_index;
    logic [31:0] segments [2][4];

    assign segment_end = stage_valid[5] && stage_word[5][2:0] == 3'd7;
    assign segment_index = stage_word[5][4:3];

    always_ff @(posedge lane_clk) begin
        if (segment_end) begin
            segments[stage_rot[5]][segment_index] <= {acc_q[stage_rot[5]][25:10], acc_i[stage_rot[5]][25:10]};
        end
    end

    // Finished segments wait here for the squarer, which takes I and then Q.
    // Only the last segments of the two rotations finish back to back, so two
    // places are enough.
    logic        queue_valid [2];
    logic        queue_rot [2];
    logic [1:0]  queue_segment [2];
    logic        queue_phase;
    logic        queue_pop;
    logic        queue_to_second;
    logic [31:0] queue_head;
    logic [15:0] square_in;

    assign queue_pop = queue_valid[0] && queue_phase;

    always_ff @(posedge lane_clk) begin
        if (rst || !search_run) begin
            queue_valid[0] <= 1'b0;
            queue_valid[1] <= 1'b0;
            queue_phase <= 1'b0;
        end else begin
            if (queue_valid[0]) begin
                queue_phase <= ~queue_phase;
            end
            if (queue_pop) begin
                queue_valid[0] <= queue_valid[1] || segment_end;
                queue_valid[1] <= queue_valid[1] && segment_end;
            end else if (queue_valid[0]) begin
                queue_valid[1] <= queue_valid[1] || segment_end;
            end else begin
                queue_valid[0] <= segment_end;
            end
        end
    end

    // A new segment goes behind whatever stays after this cycle's pop
    assign queue_to_second = queue_valid[0] && !(queue_pop && !queue_valid[1]);

    always_ff @(posedge lane_clk) begin
        if (queue_pop && queue_valid[1]) begin
            queue_rot[0] <= queue_rot[1];
            queue_segment[0] <= queue_segment[1];
        end
        if (segment_end && queue_to_second) begin
            queue_rot[1] <= stage_rot[5];
            queue_segment[1] <= segment_index;
        end
        if (segment_end && !queue_to_second) begin
            queue_rot[0] <= stage_rot[5];
            queue_segment[0] <= segment_index;
        end
    end

    assign queue_head = segments[queue_rot[0]][queue_segment[0]];
    assign square_in = queue_phase ? queue_head[31:16] : queue_head[15:0];

    // Segment power
    logic        square_valid;
    logic        square_rot;
    logic [1:0]  square_segment;
    logic        square_phase;
    logic [28:0] square;

    always_ff @(posedge lane_clk) begin
        if (rst || !search_run) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= queue_valid[0];
        end
    end

    always_ff @(posedge lane_clk) begin
        if (queue_valid[0]) begin
            square <= 29'($signed(square_in) * $signed(square_in));
            square_rot <= queue_rot[0];
            square_segment <= queue_segment[0];
            square_phase <= queue_phase;
        end
    end

    // Non-coherent sum over the four segments
    logic [31:0] metric [2];

    always_ff @(posedge lane_clk) begin
        if (square_valid) begin
            if (square_segment == 2'd0 && !square_phase) begin
                metric[square_rot] <= 32'(square);
            end else begin
                metric[square_rot] <= metric[square_rot] + 32'(square);
            end
        end
    end

    always_ff @(posedge lane_clk) begin
        if (rst || !search_run) begin
            metric_done <= 1'b0;
        end else begin
            metric_done <= square_valid && square_rot && square_segment == 2'd3 && square_phase;
        end
    end

    // Lane best, rotation 0 on a tie
    always_ff @(posedge lane_clk) begin
        if (rst || !search_run) begin
            best_valid <= 1'b0;
        end else begin
            best_valid <= metric_done;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (metric_done) begin
            if (metric[1] > metric[0]) begin
                best_metric <= metric[1];
                best_rot <= 1'b1;
                best_seg <= {segments[1][3], segments[1][2], segments[1][1], segments[1][0]};
            end else begin
                best_metric <= metric[0];
                best_rot <= 1'b0;
                best_seg <= {segments[0][3], segments[0][2], segments[0][1], segments[0][0]};
            end
        end
    end

    always_comb begin
        busy = window_open || queue_valid[0] || square_valid || metric_done || best_valid;
        for (int k = 1; k <= 5; k++) begin
            busy = busy || stage_valid[k];
        end
    end

endmodule
