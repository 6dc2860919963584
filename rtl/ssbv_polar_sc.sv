// Successive-cancellation decoder of the PBCH polar code (N = 512, K = 56).
// u is decoded in blocks of 32 bits, and blocks without information bits are
// skipped. For each other block, eight lanes run the upper four stages of the
// code tree on the 512 channel LLRs, streamed from the work buffer, and leave
// the block's 32 LLRs. An eight-wide tree then decodes the block leaf by leaf,
// jumping over all-frozen subtrees. The codeword of each decoded block is kept,
// both for the partial sums of later blocks and for re-encoding.
module ssbv_polar_sc (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    output logic        done,
    output logic        rd_en,
    output logic [5:0]  rd_index,
    input  logic [63:0] rd_word,
    output logic        crc_ok,
    output logic        half_frame,
    input  logic [4:0]  segment_index,
    output logic [15:0] segment
);

    import ssbv_nr_tables_pkg::*;

    localparam int BLOCK = 32;
    localparam int BLOCKS = POLAR_N / BLOCK;
    localparam int LANES = 8;
    localparam int PAYLOAD = POLAR_K - 24;

    // Information bits of each block of u: bit r of block b is u index 32 b + r
    function automatic logic [BLOCKS-1:0][BLOCK-1:0] block_masks();
        logic [BLOCKS-1:0][BLOCK-1:0] masks;
        masks = '0;
        for (int k = 0; k < POLAR_K; k++) begin
            masks[int'(PBCH_INFO_SET[k]) / BLOCK][int'(PBCH_INFO_SET[k]) % BLOCK] = 1'b1;
        end
        return masks;
    endfunction

    // CRC24C syndrome that decoded bit c'_k adds when it is one. The CRC has
    // no preset, so the syndrome of a code word is zero.
    function automatic logic [POLAR_K-1:0][23:0] syndrome_columns();
        logic [POLAR_K-1:0][23:0] columns;
        logic [23:0]              crc;
        logic                     feedback;
        int                       position;
        for (int k = 0; k < POLAR_K; k++) begin
            position = int'(PBCH_INTERLEAVER[k]);
            if (position < PAYLOAD) begin
                crc = '0;
                for (int index = 0; index < PAYLOAD; index++) begin
                    feedback = crc[23] ^ (index == position);
                    crc = {crc[22:0], 1'b0} ^ (feedback ? CRC24C_POLY : 24'd0);
                end
                columns[k] = crc;
            end else begin
                columns[k] = 24'd1 << (23 - (position - PAYLOAD));
            end
        end
        return columns;
    endfunction

    // Decoded bit that carries payload bit a_0, the half-frame bit
    function automatic int half_frame_index();
        int found;
        found = 0;
        for (int k = 0; k < POLAR_K; k++) begin
            if (PBCH_INTERLEAVER[k] == 6'd0) begin
                found = k;
            end
        end
        return found;
    endfunction

    localparam logic [BLOCKS-1:0][BLOCK-1:0] BLOCK_INFO = block_masks();
    localparam logic [POLAR_K-1:0][23:0] CRC_COLUMN = syndrome_columns();
    localparam int HALF_FRAME_BIT = half_frame_index();

    typedef enum logic [3:0] {
        IDLE,
        STREAM,
        VISIT,
        WINDOW,
        PREPARE,
        OPERATE,
        FINISH,
        STORE
    } state_t;

    function automatic logic [31:0] encode32(input logic [31:0] u);
        logic [31:0] x;
        x = u;
        for (int span = 1; span < 32; span = span * 2) begin
            for (int index = 0; index < 32; index++) begin
                if ((index & span) == 0) begin
                    x[index] = x[index] ^ x[index + span];
                end
            end
        end
        return x;
    endfunction

    function automatic logic [15:0] encode16(input logic [15:0] u);
        logic [15:0] x;
        x = u;
        for (int span = 1; span < 16; span = span * 2) begin
            for (int index = 0; index < 16; index++) begin
                if ((index & span) == 0) begin
                    x[index] = x[index] ^ x[index + span];
                end
            end
        end
        return x;
    endfunction

    function automatic logic [3:0] next_block(input logic [3:0] block);
        logic [3:0] found;
        found = 4'd0;
        for (int candidate = BLOCKS - 1; candidate >= 0; candidate--) begin
            if (candidate > int'(block) && BLOCK_INFO[candidate] != 32'd0) begin
                found = 4'(candidate);
            end
        end
        return found;
    endfunction

    function automatic logic [3:0] first_block();
        logic [3:0] found;
        found = 4'd0;
        for (int candidate = BLOCKS - 1; candidate >= 0; candidate--) begin
            if (BLOCK_INFO[candidate] != 32'd0) begin
                found = 4'(candidate);
            end
        end
        return found;
    endfunction

    function automatic logic last_block(input logic [3:0] block);
        logic later;
        later = 1'b0;
        for (int candidate = 0; candidate < BLOCKS; candidate++) begin
            if (candidate > int'(block) && BLOCK_INFO[candidate] != 32'd0) begin
                later = 1'b1;
            end
        end
        return !later;
    endfunction

    state_t      state;
    logic [3:0]  block;
    logic [31:0] info;

    always_ff @(posedge clk) begin
        info <= BLOCK_INFO[block];
    end

    // Codewords of the decoded blocks, zero for blocks without information
    logic [BLOCKS-1:0][31:0] codeword;
    logic                    store_codeword;
    logic [31:0]             u;

    for (genvar b = 0; b < BLOCKS; b++) begin : g_codeword
        if (BLOCK_INFO[b] != 32'd0) begin : g_kept
            always_ff @(posedge clk) begin
                if (store_codeword && block == 4'(b)) begin
                    codeword[b] <= encode32(u);
                end
            end
        end else begin : g_zero
            assign codeword[b] = '0;
        end
    end

    // Re-encoded codeword bits 16 segment_index to 16 segment_index + 15
    logic [3:0] segment_column;

    assign segment_column = segment_index[4:1];

    always_comb begin
        segment = '0;
        for (int b = 0; b < BLOCKS; b++) begin
            if ((4'(b) & segment_column) == segment_column) begin
                segment = segment ^ (segment_index[0] ? codeword[b][31:16] : codeword[b][15:0]);
            end
        end
    end

    // Channel stream: for octet q, position n reads word 4 br(n) + q, with one spare slot between octets
    logic [6:0] issued;
    logic [1:0] issue_gap;
    logic       issue_slot;
    logic       issue_now;
    logic [3:0] issue_n;
    logic [3:0] arrival_delay;
    logic [6:0] arrived;
    logic       arrival;
    logic [3:0] arrival_n;
    logic [1:0] arrival_octet;
    logic [1:0] lambda_octet;
    logic [2:0] lambdas;

    assign issue_n = issued[3:0];
    assign issue_now = state == STREAM && issued < 7'd64 && issue_gap == 2'd0 && !issue_slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            rd_en <= 1'b0;
            arrival_delay <= '0;
        end else begin
            rd_en <= issue_now;
            arrival_delay <= {arrival_delay[2:0], issue_now};
        end
    end

    always_ff @(posedge clk) begin
        if (issue_now) begin
            rd_index <= {issue_n[0], issue_n[1], issue_n[2], issue_n[3], issued[5:4]};
        end
    end

    always_ff @(posedge clk) begin
        if (state != STREAM) begin
            issued <= '0;
            issue_gap <= '0;
            issue_slot <= 1'b0;
        end else begin
            issue_slot <= issue_now;
            if (issue_now) begin
                issued <= issued + 7'd1;
                if (issue_n == 4'd15) begin
                    issue_gap <= 2'd2;
                end
            end else if (issue_gap != 2'd0 && !issue_slot) begin
                issue_gap <= issue_gap - 2'd1;
            end
        end
    end

    // The read word comes from the unit's capture register, three cycles after rd_en
    assign arrival = arrival_delay[3];
    assign arrival_n = arrived[3:0];
    assign arrival_octet = arrived[5:4];

    // Lane stage control, the same for all lanes, set up one cycle ahead. An
    // odd position starts stage 0 on its pair. Each result then waits for its
    // partner in the next stage or, when it is the second of a pair, goes on
    // at once. Odd positions come four cycles apart, so the cascade of one is
    // over before the next stage 0 operation.
    logic       load_first;
    logic       operate;
    logic [1:0] operate_stage;
    logic       store;
    logic [1:0] store_stage;
    logic       lambda_write;
    logic [2:0] stage_count [4];
    logic [3:0] stage_g;
    logic       arrival_next;

    assign arrival_next = arrival_delay[2];

    always_ff @(posedge clk) begin
        if (rst || state != STREAM) begin
            load_first <= 1'b0;
            operate <= 1'b0;
            store <= 1'b0;
            lambda_write <= 1'b0;
        end else begin
            load_first <= arrival_next && !arrived[0];
            operate <= 1'b0;
            store <= 1'b0;
            lambda_write <= 1'b0;
            if (arrival_next && arrived[0]) begin
                operate <= 1'b1;
                operate_stage <= 2'd0;
            end else if (operate && operate_stage == 2'd3) begin
                lambda_write <= 1'b1;
            end else if (operate && stage_count[operate_stage][0]) begin
                operate <= 1'b1;
                operate_stage <= operate_stage + 2'd1;
            end else if (operate) begin
                store <= 1'b1;
                store_stage <= operate_stage + 2'd1;
            end
        end
    end

    // Stage s is f when block bit 3 - s is 0 and g when it is 1
    assign stage_g = {block[0], block[1], block[2], block[3]};

    always_ff @(posedge clk) begin
        if (state != STREAM) begin
            arrived <= '0;
            lambdas <= '0;
            for (int stage = 0; stage < 4; stage++) begin
                stage_count[stage] <= '0;
            end
        end else begin
            if (arrival) begin
                arrived <= arrived + 7'd1;
                if (arrival_n == 4'd15) begin
                    lambda_octet <= arrival_octet;
                end
            end
            if (operate) begin
                stage_count[operate_stage] <= stage_count[operate_stage] + 3'd1;
            end
            if (lambda_write) begin
                lambdas <= lambdas + 3'd1;
            end
        end
    end

    // Partial sums of the upper stages from the kept codewords, one cycle ahead.
    // Stage 0 takes the octet now arriving, later stages the octet of their last
    // stage 0 operation, because the cascade of position 15 runs into the next octet.
    logic [1:0]            work_octet;
    logic [3:0][3:0]       stage_pair;
    logic [3:0][1:0]       beta_octet;
    logic [3:0][LANES-1:0] beta_comb;
    logic [3:0][LANES-1:0] lane_beta;

    always_ff @(posedge clk) begin
        if (operate && operate_stage == 2'd0) begin
            work_octet <= arrival_octet;
        end
    end

    assign stage_pair[0] = {1'b0, stage_count[0][0], stage_count[0][1], stage_count[0][2]};
    assign stage_pair[1] = {2'b00, stage_count[1][0], stage_count[1][1]};
    assign stage_pair[2] = {3'b000, stage_count[2][0]};
    assign stage_pair[3] = 4'd0;
    assign beta_octet[0] = arrival_octet;
    assign beta_octet[1] = work_octet;
    assign beta_octet[2] = work_octet;
    assign beta_octet[3] = work_octet;

    always_comb begin
        for (int stage = 0; stage < 4; stage++) begin
            beta_comb[stage] = '0;
            for (int b = 0; b < BLOCKS; b++) begin
                if ((4'(b) & ~(4'hf >> stage)) == (block & ~(4'hf >> stage))
                        && (4'(b) & (4'd8 >> stage)) == 4'd0
                        && (4'(b) & 4'(4'hf >> (stage + 1)) & stage_pair[stage]) == stage_pair[stage]) begin
                    for (int lane = 0; lane < LANES; lane++) begin
                        beta_comb[stage][lane] = beta_comb[stage][lane] ^ codeword[b][8*beta_octet[stage] + lane];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        lane_beta <= beta_comb;
    end

    logic signed [LANES-1:0][9:0] lane_result;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        ssbv_polar_lane u_lane (
            .clk           (clk),
            .channel       (rd_word[8*lane +: 8]),
            .load_first    (load_first),
            .operate       (operate),
            .operate_stage (operate_stage),
            .g_op          (stage_g[operate_stage]),
            .beta          (lane_beta[operate_stage][lane]),
            .store         (store),
            .store_stage   (store_stage),
            .result        (lane_result[lane])
        );
    end

    // Block LLRs, one octet of r from each quarter of the stream
    logic signed [3:0][LANES-1:0][9:0] block_llr;

    always_ff @(posedge clk) begin
        if (lambda_write) begin
            block_llr[lambda_octet] <= lane_result;
        end
    end

    // Leaf walk of the block. A visit is the next leaf to decide or the first
    // leaf of the next all-frozen subtree. It runs the tree from the depth
    // where its path leaves the last visit's path (a g) down to the leaf, or
    // down to the parent of the frozen subtree (f operations).
    logic [5:0]  leaf;
    logic [2:0]  trailing;
    logic [2:0]  frozen_span;
    logic [2:0]  first_depth;
    logic [2:0]  end_depth;
    logic [5:0]  next_leaf;
    logic        visit_info;
    logic [2:0]  visit_first;
    logic [2:0]  visit_end;
    logic [5:0]  visit_next;
    logic        visit_decides;
    logic        visit_g;
    logic [4:0]  sibling_span;
    logic [15:0] sibling_window;
    logic [15:0] beta_reg;
    logic [2:0]  depth;
    logic [5:1]  depth_select;
    logic        second_half;
    logic        first_op;

    // Frozen flags of the aligned subtrees of each size, set up while the block streams in
    logic [15:0] frozen2;
    logic [7:0]  frozen4;
    logic [3:0]  frozen8;
    logic [1:0]  frozen16;
    logic        frozen32;

    always_ff @(posedge clk) begin
        for (int node = 0; node < 16; node++) begin
            frozen2[node] <= info[2*node +: 2] == 2'd0;
        end
        for (int node = 0; node < 8; node++) begin
            frozen4[node] <= info[4*node +: 4] == 4'd0;
        end
        for (int node = 0; node < 4; node++) begin
            frozen8[node] <= info[8*node +: 8] == 8'd0;
        end
        for (int node = 0; node < 2; node++) begin
            frozen16[node] <= info[16*node +: 16] == 16'd0;
        end
        frozen32 <= info == 32'd0;
    end

    always_comb begin
        trailing = 3'd5;
        for (int bit_index = 4; bit_index >= 0; bit_index--) begin
            if (leaf[bit_index]) begin
                trailing = 3'(bit_index);
            end
        end
        first_depth = leaf == 6'd0 ? 3'd1 : 3'd5 - trailing;
        visit_info = info[leaf[4:0]];
        frozen_span = 3'd0;
        if (trailing >= 3'd1 && frozen2[leaf[4:1]]) begin
            frozen_span = 3'd1;
        end
        if (trailing >= 3'd2 && frozen4[leaf[4:2]]) begin
            frozen_span = 3'd2;
        end
        if (trailing >= 3'd3 && frozen8[leaf[4:3]]) begin
            frozen_span = 3'd3;
        end
        if (trailing >= 3'd4 && frozen16[leaf[4]]) begin
            frozen_span = 3'd4;
        end
        if (trailing >= 3'd5 && frozen32) begin
            frozen_span = 3'd5;
        end
        end_depth = visit_info ? 3'd5 : 3'd4 - frozen_span;
        next_leaf = visit_info ? leaf + 6'd1 : leaf + (6'd1 << frozen_span);
    end

    // Partial sums of the left sibling at the first depth, for its g
    assign sibling_span = 5'd16 >> (visit_first - 3'd1);
    assign sibling_window = 16'(u >> (leaf[4:0] - sibling_span)) & 16'((17'd1 << sibling_span) - 17'd1);

    logic [15:0] window;

    // Eight processing elements of the block tree
    logic signed [LANES-1:0][9:0] tree_a;
    logic signed [LANES-1:0][9:0] tree_b;
    logic signed [LANES-1:0][9:0] tree_result;
    logic [LANES-1:0]             tree_beta;
    logic signed [15:0][9:0]      depth1;
    logic signed [7:0][9:0]       depth2;
    logic signed [3:0][9:0]       depth3;
    logic signed [1:0][9:0]       depth4;
    logic                         tree_g;

    assign tree_g = first_op && visit_g;

    always_comb begin
        for (int pe = 0; pe < LANES; pe++) begin
            tree_a[pe] = '0;
            tree_b[pe] = '0;
            tree_beta[pe] = depth_select[1] ? beta_reg[8*second_half + pe] : beta_reg[pe];
            if (depth_select[1]) begin
                tree_a[pe] = block_llr[{1'b0, second_half}][pe];
                tree_b[pe] = block_llr[{1'b1, second_half}][pe];
            end
            if (depth_select[2]) begin
                tree_a[pe] = depth1[pe];
                tree_b[pe] = depth1[8 + pe];
            end
            if (depth_select[3]) begin
                tree_a[pe] = depth2[pe % 4];
                tree_b[pe] = depth2[4 + pe % 4];
            end
            if (depth_select[4]) begin
                tree_a[pe] = depth3[pe % 2];
                tree_b[pe] = depth3[2 + pe % 2];
            end
            if (depth_select[5]) begin
                tree_a[pe] = depth4[0];
                tree_b[pe] = depth4[1];
            end
        end
    end

    for (genvar pe = 0; pe < LANES; pe++) begin : g_pe
        ssbv_polar_pe u_pe (
            .a      (tree_a[pe]),
            .b      (tree_b[pe]),
            .beta   (tree_beta[pe]),
            .g_op   (tree_g),
            .result (tree_result[pe])
        );
    end

    always_ff @(posedge clk) begin
        if (state == OPERATE) begin
            if (depth_select[1]) begin
                for (int pe = 0; pe < LANES; pe++) begin
                    depth1[8*second_half + pe] <= tree_result[pe];
                end
            end
            if (depth_select[2]) begin
                depth2 <= tree_result;
            end
            if (depth_select[3]) begin
                depth3 <= tree_result[3:0];
            end
            if (depth_select[4]) begin
                depth4 <= tree_result[1:0];
            end
        end
    end

    // Decisions take effect one cycle after the leaf, before the next visit reads u
    logic        decided;
    logic        decided_bit;
    logic [4:0]  decided_leaf;
    logic [5:0]  info_index;
    logic [23:0] syndrome;
    logic [23:0] crc_column;

    always_ff @(posedge clk) begin
        crc_column <= info_index < 6'(POLAR_K) ? CRC_COLUMN[info_index] : 24'd0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            decided <= 1'b0;
        end else begin
            decided <= state == OPERATE && depth_select[5] && visit_decides;
        end
    end

    always_ff @(posedge clk) begin
        if (state == OPERATE && depth_select[5]) begin
            decided_bit <= tree_result[0][9];
            decided_leaf <= leaf[4:0];
        end
    end

    // Block order
    logic [3:0] block_following;
    logic       block_final;

    always_ff @(posedge clk) begin
        block_following <= next_block(block);
        block_final <= last_block(block);
    end

    // Control
    assign store_codeword = state == STORE;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= STREAM;
                        block <= first_block();
                    end
                end
                STREAM: begin
                    if (lambdas == 3'd4) begin
                        state <= VISIT;
                        leaf <= '0;
                    end
                end
                VISIT: begin
                    visit_first <= first_depth;
                    visit_end <= end_depth;
                    visit_next <= next_leaf;
                    visit_decides <= visit_info;
                    visit_g <= leaf != 6'd0;
                    state <= WINDOW;
                end
                WINDOW: begin
                    window <= sibling_window;
                    state <= PREPARE;
                end
                PREPARE: begin
                    beta_reg <= encode16(window);
                    depth <= visit_first;
                    depth_select <= 5'b00001 << (visit_first - 3'd1);
                    first_op <= 1'b1;
                    second_half <= 1'b0;
                    if (visit_end >= visit_first && visit_end != 3'd7) begin
                        state <= OPERATE;
                    end else if (visit_next[5]) begin
                        state <= FINISH;
                    end else begin
                        leaf <= visit_next;
                        state <= VISIT;
                    end
                end
                OPERATE: begin
                    if (depth_select[1] && !second_half) begin
                        second_half <= 1'b1;
                    end else begin
                        first_op <= 1'b0;
                        second_half <= 1'b0;
                        if (depth == visit_end) begin
                            if (visit_next[5]) begin
                                state <= FINISH;
                            end else begin
                                leaf <= visit_next;
                                state <= VISIT;
                            end
                        end else begin
                            depth <= depth + 3'd1;
                            depth_select <= depth_select << 1;
                        end
                    end
                end
                FINISH: begin
                    state <= STORE;
                end
                STORE: begin
                    if (block_final) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end else begin
                        block <= block_following;
                        state <= STREAM;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == IDLE && start) begin
            info_index <= '0;
            syndrome <= '0;
        end else if (decided) begin
            info_index <= info_index + 6'd1;
            if (decided_bit) begin
                syndrome <= syndrome ^ crc_column;
            end
            if (info_index == 6'(HALF_FRAME_BIT)) begin
                half_frame <= decided_bit;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == STREAM) begin
            u <= '0;
        end else if (decided) begin
            u[decided_leaf] <= decided_bit;
        end
    end

    assign crc_ok = syndrome == 24'd0;

endmodule
