// Rate recovery of the PBCH LLRs into the work buffer.
// LLRs arrive in bit order e = 0 to 863 and are packed eight to a word. A word
// of e below 512 goes to the word of its sub-block interleaved position, and a
// word of e from 512 on is added to the word that holds e - 512, which is read
// back ahead of time into a two-word queue.
module ssbv_pbch_llr_pack (
    input  logic            clk,
    input  logic            rst,
    input  logic            start,
    input  logic            llr_valid,
    input  logic [1:0][6:0] llr,
    input  logic            old_valid,
    input  logic [63:0]     old_word,
    input  logic            wr_taken,
    input  logic            rmw_taken,
    output logic            wr_pending,
    output logic [8:0]      wr_addr,
    output logic [63:0]     wr_data,
    output logic            rmw_request,
    output logic [8:0]      rmw_addr,
    output logic            idle
);

    import ssbv_nr_tables_pkg::SUBBLOCK_PATTERN;

    localparam logic [8:0] LLR_BASE = 9'd384;
    localparam int GROUPS = 108;
    localparam int FIRST_REPEAT = 64;
    localparam int REPEATS = GROUPS - FIRST_REPEAT;

    // Word of coded positions 8 g to 8 g + 7 after the sub-block interleaver
    function automatic logic [8:0] group_address(input logic [5:0] group);
        return LLR_BASE + 9'({SUBBLOCK_PATTERN[group[5:1]], group[0]});
    endfunction

    logic [1:0]       fill;
    logic [6:0]       group;
    logic [5:0][6:0]  gathered;
    logic [63:0]      fresh;
    logic [63:0]      combined;
    logic             complete;
    logic             repeat_group;
    logic [63:0]      queue [2];
    logic [1:0]       queued;
    logic [1:0]       in_flight;
    logic [5:0]       prefetch;
    logic             queue_head;
    logic             queue_tail;
    logic [7:0][6:0]  word_llr;

    assign complete = llr_valid && fill == 2'd3;
    assign repeat_group = group >= 7'(FIRST_REPEAT);

    assign word_llr = {llr[1], llr[0], gathered};

    always_comb begin
        for (int field = 0; field < 8; field++) begin
            fresh[8*field +: 8] = {word_llr[field][6], word_llr[field]};
            combined[8*field +: 8] = queue[queue_head][8*field +: 8] + {word_llr[field][6], word_llr[field]};
        end
    end

    // Gather four REs
    always_ff @(posedge clk) begin
        if (llr_valid) begin
            gathered[2*fill] <= llr[0];
            gathered[2*fill+1] <= llr[1];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fill <= '0;
            group <= '0;
            wr_pending <= 1'b0;
        end else begin
            if (start) begin
                fill <= '0;
                group <= '0;
            end else if (llr_valid) begin
                fill <= fill + 2'd1;
                if (complete) begin
                    group <= group + 7'd1;
                end
            end
            if (complete) begin
                wr_pending <= 1'b1;
            end else if (wr_taken) begin
                wr_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (complete) begin
            wr_addr <= group_address(6'(repeat_group ? group - 7'(FIRST_REPEAT) : group));
            wr_data <= repeat_group ? combined : fresh;
        end
    end

    // Read-ahead of the words that the repeats add to
    assign rmw_request = group >= 7'(FIRST_REPEAT - 1) && prefetch < 6'(REPEATS) && 3'(queued) + 3'(in_flight) < 3'd2;
    assign rmw_addr = group_address(prefetch);

    always_ff @(posedge clk) begin
        if (rst) begin
            queued <= '0;
            in_flight <= '0;
            prefetch <= '0;
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
        end else if (start) begin
            queued <= '0;
            in_flight <= '0;
            prefetch <= '0;
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
        end else begin
            if (rmw_taken) begin
                prefetch <= prefetch + 6'd1;
            end
            in_flight <= in_flight + 2'(rmw_taken) - 2'(old_valid);
            queued <= queued + 2'(old_valid) - 2'(complete && repeat_group);
            if (old_valid) begin
                queue_tail <= !queue_tail;
            end
            if (complete && repeat_group) begin
                queue_head <= !queue_head;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (old_valid) begin
            queue[queue_tail] <= old_word;
        end
    end

    assign idle = group == 7'(GROUPS) && !wr_pending;

    // Assertions wait for the first reset, since a random start state can break them before it
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    // A finished word must find the last one written and its repeat partner read
    write_free : assert property (@(posedge clk) disable iff (rst || !reset_seen) complete |-> !wr_pending || wr_taken)
        else $error("ssbv_pbch_llr_pack: LLR word finished before the last one was written");
    partner_ready : assert property (@(posedge clk) disable iff (rst || !reset_seen) complete && repeat_group |-> queued != 2'd0)
        else $error("ssbv_pbch_llr_pack: repeat word finished before its partner was read");

endmodule
