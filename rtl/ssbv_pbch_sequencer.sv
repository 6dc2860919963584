// Work buffer access program of the PBCH unit.
// Accesses go out in slots of two cycles, so a read never follows a read. The
// search reads the 144 DMRS words in DMRS order. The channel estimate reads
// each DMRS column in symbols 1 and 3 and writes back the column before it,
// whose sum is ready two cycles after its last read. The data stream walks
// the PBCH words of each symbol and reads the pair of columns around each
// word. Every read carries a tag that comes out with its data.
module ssbv_pbch_sequencer (
    input  logic        clk,
    input  logic        rst,
    input  logic [1:0]  nu,
    input  logic        start_search,
    input  logic        start_chest,
    input  logic        start_stream,
    input  logic        stream_llr,
    output logic        done,

    // Writes and read-modify-write reads of the LLR packer
    input  logic        wr_pending,
    input  logic [8:0]  wr_addr,
    input  logic [63:0] wr_data,
    output logic        wr_taken,
    input  logic        rmw_request,
    input  logic [8:0]  rmw_addr,
    output logic        rmw_taken,
    input  logic        packer_idle,

    // Column estimate to write
    input  logic [63:0] column_data,

    output logic        wb_en,
    output logic        wb_we,
    output logic [8:0]  wb_addr,
    output logic [63:0] wb_wdata,

    // Tag of the read whose data is on wb_rdata in this cycle
    output logic [2:0]  ret_kind,
    output logic [3:0]  ret_offset,
    output logic        ret_group_last,
    output logic        ret_pass_last
);

    import ssbv_pbch_defs_pkg::*;

    localparam logic [8:0] COLUMN_BASE = 9'd448;

    typedef enum logic [3:0] {
        IDLE,
        S_READ,
        S_PAD,
        C_FIRST,
        C_THIRD,
        C_WRITE,
        E_PRIME,
        E_COLUMN,
        E_WORD,
        E_SPARE,
        E_FLUSH
    } state_t;

    state_t      state;
    logic        slot_second;
    logic [7:0]  count;
    logic [1:0]  run;
    logic [7:0]  k0;
    logic [5:0]  pair;
    logic        llr_mode;

    logic        issue;
    logic        issue_we;
    logic [8:0]  issue_addr;
    logic [2:0]  issue_kind;
    logic        issue_column;
    logic        group_last;
    logic        pass_last;
    logic [1:0]  dmrs_symbol;
    logic [5:0]  dmrs_column;
    logic [7:0]  dmrs_k;
    logic [7:0]  run_last;
    logic [1:0]  run_symbol;
    logic signed [6:0] word_interval;
    logic [5:0]  word_pair;
    logic [3:0]  word_offset;
    logic        last_word;
    logic        run_done;

    logic [3:0]  member;
    logic        wdata_column;
    logic [63:0] write_data;

    logic [2:0]  tag_kind [3];
    logic [3:0]  tag_offset [3];
    logic [2:0]  tag_flags [3];

    // Word of subcarrier k in symbol 1 to 3: FFT bin (k - 120) mod 256, two bins a word
    function automatic logic [8:0] symbol_word(input logic [1:0] symbol, input logic [7:0] k);
        logic [6:0] bin_pair;
        bin_pair = 7'((k - 8'd120) >> 1);
        return {symbol - 2'd1, bin_pair};
    endfunction

    // Left column of the pair used for an interval: DMRS 0 and 1 also serve the
    // REs below DMRS 0, and DMRS 58 and 59 the REs above DMRS 59
    function automatic logic [5:0] left_column(input logic signed [6:0] j);
        if (j < 0) begin
            return 6'd0;
        end else if (j > 7'sd58) begin
            return 6'd58;
        end else begin
            return j[5:0];
        end
    endfunction

    // DMRS position of search read count (m in DMRS order)
    always_comb begin
        if (count < 8'd60) begin
            dmrs_symbol = 2'd1;
            dmrs_column = count[5:0];
        end else if (count < 8'd72) begin
            dmrs_symbol = 2'd2;
            dmrs_column = 6'(count - 8'd60);
        end else if (count < 8'd84) begin
            dmrs_symbol = 2'd2;
            dmrs_column = 6'(count - 8'd24);
        end else begin
            dmrs_symbol = 2'd3;
            dmrs_column = 6'(count - 8'd84);
        end
        dmrs_k = {dmrs_column, nu};
    end

    // Runs of the data stream: symbol 1, the two parts of symbol 2, symbol 3
    always_comb begin
        case (run)
            2'd0: begin
                run_symbol = 2'd1;
                run_last = 8'd238;
            end
            2'd1: begin
                run_symbol = 2'd2;
                run_last = 8'd46;
            end
            2'd2: begin
                run_symbol = 2'd2;
                run_last = 8'd238;
            end
            default: begin
                run_symbol = 2'd3;
                run_last = 8'd238;
            end
        endcase
    end

    // Interval between DMRS j and j + 1 that holds the data of word k0, its
    // column pair, and the offset of the word's first RE from the left column
    assign word_interval = 7'(($signed({1'b0, k0}) - $signed({7'd0, nu})) >>> 2);
    assign word_pair = left_column(word_interval);
    assign word_offset = k0[3:0] - {2'd0, nu} - {word_pair[1:0], 2'd0};
    assign last_word = k0 == run_last;

    // Access of this slot
    always_comb begin
        issue = 1'b0;
        issue_we = 1'b0;
        issue_addr = '0;
        issue_kind = TAG_NONE;
        issue_column = 1'b0;
        group_last = 1'b0;
        pass_last = 1'b0;
        wr_taken = 1'b0;
        rmw_taken = 1'b0;
        if (!slot_second) begin
            case (state)
                S_READ: begin
                    issue = 1'b1;
                    issue_addr = symbol_word(dmrs_symbol, dmrs_k);
                    issue_kind = TAG_DMRS;
                    group_last = member == 4'd11;
                    pass_last = count == 8'd143;
                end
                C_FIRST: begin
                    issue = count != 8'd60;
                    issue_addr = symbol_word(2'd1, {count[5:0], nu});
                    issue_kind = TAG_CHEST_FIRST;
                end
                C_THIRD: begin
                    issue = count != 8'd60;
                    issue_addr = symbol_word(2'd3, {count[5:0], nu});
                    issue_kind = TAG_CHEST_THIRD;
                end
                C_WRITE: begin
                    issue = count != 8'd0;
                    issue_we = 1'b1;
                    issue_addr = COLUMN_BASE + 9'(count[5:0] - 6'd1);
                    issue_column = 1'b1;
                end
                E_PRIME: begin
                    issue = 1'b1;
                    issue_addr = COLUMN_BASE + 9'(word_pair);
                    issue_kind = TAG_PRIME;
                end
                E_COLUMN: begin
                    issue = 1'b1;
                    issue_addr = COLUMN_BASE + 9'(pair) + 9'd1;
                    issue_kind = TAG_COLUMN;
                end
                E_WORD: begin
                    issue = 1'b1;
                    issue_addr = symbol_word(run_symbol, k0);
                    issue_kind = TAG_WORD;
                end
                E_SPARE, E_FLUSH: begin
                    if (llr_mode && wr_pending) begin
                        issue = 1'b1;
                        issue_we = 1'b1;
                        issue_addr = wr_addr;
                        wr_taken = 1'b1;
                    end else if (llr_mode && rmw_request) begin
                        issue = 1'b1;
                        issue_addr = rmw_addr;
                        issue_kind = TAG_OLD;
                        rmw_taken = 1'b1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Program
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            slot_second <= 1'b0;
            count <= '0;
            member <= '0;
            run <= '0;
            k0 <= '0;
            pair <= '0;
            llr_mode <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (state == IDLE) begin
                slot_second <= 1'b0;
                count <= '0;
                member <= '0;
                if (start_search) begin
                    state <= S_READ;
                end else if (start_chest) begin
                    state <= C_FIRST;
                end else if (start_stream) begin
                    state <= E_PRIME;
                    run <= 2'd0;
                    k0 <= 8'd0;
                    llr_mode <= stream_llr;
                end
            end else begin
                slot_second <= !slot_second;
            end
            if (state != IDLE && slot_second) begin
                case (state)
                    S_READ: begin
                        count <= count + 8'd1;
                        if (member == 4'd11) begin
                            member <= 4'd0;
                            state <= S_PAD;
                        end else begin
                            member <= member + 4'd1;
                        end
                    end
                    S_PAD: begin
                        if (count == 8'd144) begin
                            state <= IDLE;
                            done <= 1'b1;
                        end else begin
                            state <= S_READ;
                        end
                    end
                    C_FIRST: begin
                        state <= C_THIRD;
                    end
                    C_THIRD: begin
                        state <= C_WRITE;
                    end
                    C_WRITE: begin
                        if (count == 8'd60) begin
                            state <= IDLE;
                            done <= 1'b1;
                        end else begin
                            count <= count + 8'd1;
                            state <= C_FIRST;
                        end
                    end
                    E_PRIME: begin
                        pair <= word_pair;
                        state <= E_COLUMN;
                    end
                    E_COLUMN: begin
                        state <= E_WORD;
                    end
                    E_WORD: begin
                        state <= E_SPARE;
                        run_done <= last_word;
                        if (!last_word) begin
                            k0 <= k0 + 8'd2;
                        end
                    end
                    E_SPARE: begin
                        if (run_done) begin
                            if (run == 2'd3) begin
                                state <= E_FLUSH;
                            end else begin
                                run <= run + 2'd1;
                                k0 <= run == 2'd1 ? 8'd192 : 8'd0;
                                state <= E_PRIME;
                            end
                        end else if (word_pair == pair) begin
                            state <= E_WORD;
                        end else begin
                            pair <= word_pair;
                            state <= E_COLUMN;
                        end
                    end
                    E_FLUSH: begin
                        if (!llr_mode || (packer_idle && !wr_pending)) begin
                            state <= IDLE;
                            done <= 1'b1;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // Port registers and the tag line to the read data
    always_ff @(posedge clk) begin
        if (rst) begin
            wb_en <= 1'b0;
            wb_we <= 1'b0;
            tag_kind[0] <= TAG_NONE;
            tag_kind[1] <= TAG_NONE;
            tag_kind[2] <= TAG_NONE;
        end else begin
            wb_en <= issue;
            wb_we <= issue_we;
            tag_kind[0] <= issue && !issue_we ? issue_kind : TAG_NONE;
            tag_kind[1] <= tag_kind[0];
            tag_kind[2] <= tag_kind[1];
        end
    end

    always_ff @(posedge clk) begin
        wb_addr <= issue_addr;
        wdata_column <= issue_column;
        tag_offset[0] <= word_offset;
        tag_offset[1] <= tag_offset[0];
        tag_offset[2] <= tag_offset[1];
        tag_flags[0] <= {1'b0, pass_last, group_last};
        tag_flags[1] <= tag_flags[0];
        tag_flags[2] <= tag_flags[1];
        if (issue && issue_we && !issue_column) begin
            write_data <= wr_data;
        end
    end

    assign wb_wdata = wdata_column ? column_data : write_data;
    assign ret_kind = tag_kind[2];
    assign ret_offset = tag_offset[2];
    assign ret_group_last = tag_flags[2][0];
    assign ret_pass_last = tag_flags[2][1];

endmodule
