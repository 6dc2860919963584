// Peak tracker: best hypothesis of each window, detection, span and triggers.
// A window is taken up at win_done and decided once every lane with a
// hypothesis in its step has reported; the maximum over those lanes is then
// tested against the threshold and the open span. A window that detects and
// beats every earlier metric of the span is reported and becomes the span's
// peak, and the peak goes to the trigger queue when the span closes. A window
// under the energy floor never detects, so that silence reports nothing.
module ssbv_peak #(
    parameter int LANES = 9
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic [LANES-1:0]        best_valid,
    input  logic [LANES-1:0][31:0]  best_metric,
    input  logic [LANES-1:0]        best_rot,
    input  logic [LANES-1:0][127:0] best_seg,
    input  logic                    win_done,
    input  logic [31:0]             win_index,
    input  logic [38:0]             win_energy,
    input  logic [1:0]              step,
    input  logic [15:0]             threshold,
    input  logic [6:0]              span,
    input  logic                    search_run,
    input  logic                    trig_ready,
    output logic                    pss_tvalid,
    output logic [31:0]             pss_tdata,
    output logic                    trig_valid,
    output logic [31:0]             trig_window,
    output logic [4:0]              trig_hyp,
    output logic [127:0]            trig_seg,
    output logic                    trig_drop,
    output logic                    trig_push,
    output logic [31:0]             trig_push_window,
    output logic                    windows_searched,
    output logic [4:0]              correlations
);

    localparam int LANE_SLOTS = 9;
    localparam int LANE_WIDTH = $clog2(LANES);
    localparam int GROUPS = (LANES + 3) / 4;

    typedef struct packed {
        logic                  valid;
        logic [31:0]           metric;
        logic [LANE_WIDTH-1:0] lane;
        logic                  rot;
    } candidate_t;

    // The later candidate wins only with a larger metric, so the lower lane
    // keeps a tie
    function automatic candidate_t better(candidate_t first, candidate_t second);
        if (second.valid && (!first.valid || second.metric > first.metric)) begin
            return second;
        end
        return first;
    endfunction

    // Window taken up
    logic [31:0]      window;
    logic [1:0]       window_step;
    logic [30:0]      energy_scaled;
    logic             energy_floor;
    logic [LANES-1:0] expected;
    logic [LANES-1:0] reported;
    logic             waiting;
    logic             all_reported;

    always_ff @(posedge clk) begin
        if (win_done) begin
            window <= win_index;
            window_step <= step;
            energy_scaled <= win_energy[38:8];
            energy_floor <= win_energy[38:12] != '0;
            for (int lane = 0; lane < LANES; lane++) begin
                expected[lane] <= 32'(step) * LANES + lane < LANE_SLOTS;
            end
        end
    end

    assign all_reported = waiting && ((reported | best_valid) & expected) == expected;

    always_ff @(posedge clk) begin
        if (rst || !search_run) begin
            waiting <= 1'b0;
            reported <= '0;
        end else if (win_done) begin
            waiting <= 1'b1;
            reported <= '0;
        end else if (all_reported) begin
            waiting <= 1'b0;
        end else if (waiting) begin
            reported <= reported | best_valid;
        end
    end

    // Detection limit thr x (E >> 8), four bits of the threshold a cycle from
    // the top. Lanes report ten or more cycles after win_done, so the limit
    // is ready well before the decision.
    logic [46:0] limit;
    logic [15:0] threshold_left;
    logic [2:0]  digits_left;

    always_ff @(posedge clk) begin
        if (rst) begin
            digits_left <= '0;
        end else if (win_done) begin
            digits_left <= 3'd4;
        end else if (digits_left != '0) begin
            digits_left <= digits_left - 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (win_done) begin
            limit <= '0;
            threshold_left <= threshold;
        end else if (digits_left != '0) begin
            limit <= {limit[42:0], 4'd0} + 47'(threshold_left[15:12] * energy_scaled);
            threshold_left <= {threshold_left[11:0], 4'd0};
        end
    end

    // Maximum over lanes, by groups of four and then over the groups
    candidate_t candidates [LANES];
    candidate_t group_best [GROUPS];
    candidate_t group_held [GROUPS];
    candidate_t overall;
    logic [31:0]           winner_metric;
    logic [LANE_WIDTH-1:0] winner_lane;
    logic                  winner_rot;
    logic       group_ready;
    logic       decide;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            candidates[lane].valid = expected[lane];
            candidates[lane].metric = best_metric[lane];
            candidates[lane].lane = LANE_WIDTH'(lane);
            candidates[lane].rot = best_rot[lane];
        end
    end

    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            candidate_t low_pair;
            candidate_t high_pair;
            low_pair = candidates[4*group];
            high_pair = '0;
            if (4 * group + 1 < LANES) begin
                low_pair = better(low_pair, candidates[4*group+1]);
            end
            if (4 * group + 2 < LANES) begin
                high_pair = candidates[4*group+2];
            end
            if (4 * group + 3 < LANES) begin
                high_pair = better(high_pair, candidates[4*group+3]);
            end
            group_best[group] = better(low_pair, high_pair);
        end
    end

    always_ff @(posedge clk) begin
        if (all_reported) begin
            group_held <= group_best;
        end
    end

    always_comb begin
        overall = group_held[0];
        for (int group = 1; group < GROUPS; group++) begin
            overall = better(overall, group_held[group]);
        end
    end

    always_ff @(posedge clk) begin
        if (group_ready) begin
            winner_metric <= overall.metric;
            winner_lane <= overall.lane;
            winner_rot <= overall.rot;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || !search_run) begin
            group_ready <= 1'b0;
            decide <= 1'b0;
        end else begin
            group_ready <= all_reported;
            decide <= group_ready;
        end
    end

    // Threshold and span
    logic [31:0]  span_max;
    logic         span_open;
    logic [6:0]   quiet;
    logic         detect;
    logic         report;
    logic         close;
    logic [4:0]   hypothesis;
    logic [31:0]  peak_window;
    logic [4:0]   peak_hyp;
    logic [127:0] peak_seg;

    assign detect = energy_floor && {3'd0, winner_metric, 12'd0} > limit;
    assign report = detect && (!span_open || winner_metric > span_max);
    assign close = span_open && !report && 7'(quiet + 1'b1) >= span;
    assign hypothesis = 5'(2 * (32'(window_step) * LANES + 32'(winner_lane)) + 32'(winner_rot));

    always_ff @(posedge clk) begin
        if (rst || !search_run) begin
            span_open <= 1'b0;
        end else if (decide) begin
            if (report) begin
                span_open <= 1'b1;
            end else if (close) begin
                span_open <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decide) begin
            if (!span_open || winner_metric > span_max) begin
                span_max <= winner_metric;
            end
            if (report) begin
                quiet <= '0;
            end else begin
                quiet <= quiet + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decide && report) begin
            peak_window <= window;
            peak_hyp <= hypothesis;
            peak_seg <= best_seg[winner_lane];
        end
    end

    // PSS report, metric as exponent and 11-bit mantissa
    logic [4:0]  exponent;
    logic [10:0] mantissa;

    always_comb begin
        exponent = '0;
        for (int bit_index = 11; bit_index < 32; bit_index++) begin
            if (winner_metric[bit_index]) begin
                exponent = 5'(bit_index - 10);
            end
        end
    end

    assign mantissa = 11'(winner_metric >> exponent);

    always_ff @(posedge clk) begin
        if (rst || !search_run) begin
            pss_tvalid <= 1'b0;
            pss_tdata <= '0;
        end else begin
            pss_tvalid <= decide && report;
            if (decide && report) begin
                pss_tdata <= {hypothesis, window[10:0], exponent, mantissa};
            end
        end
    end

    // Searched windows and completed correlations
    always_ff @(posedge clk) begin
        if (rst) begin
            windows_searched <= 1'b0;
            correlations <= '0;
        end else begin
            windows_searched <= decide && search_run;
            if (decide) begin
                correlations <= 5'(2 * $countones(expected));
            end
        end
    end

    // Trigger queue of two peaks
    logic         queue_valid [2];
    logic [31:0]  queue_window [2];
    logic [4:0]   queue_hyp [2];
    logic [127:0] queue_seg [2];
    logic         queue_pop;
    logic         queue_push;
    logic         queue_to_second;

    assign queue_pop = queue_valid[0] && trig_ready;
    assign queue_push = decide && close && !(queue_valid[1] && !queue_pop);
    assign queue_to_second = queue_valid[0] && !(queue_pop && !queue_valid[1]);

    always_ff @(posedge clk) begin
        if (rst || !search_run) begin
            queue_valid[0] <= 1'b0;
            queue_valid[1] <= 1'b0;
        end else begin
            if (queue_pop) begin
                queue_valid[0] <= queue_valid[1] || queue_push;
                queue_valid[1] <= queue_valid[1] && queue_push;
            end else if (queue_valid[0]) begin
                queue_valid[1] <= queue_valid[1] || queue_push;
            end else begin
                queue_valid[0] <= queue_push;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop && queue_valid[1]) begin
            queue_window[0] <= queue_window[1];
            queue_hyp[0] <= queue_hyp[1];
            queue_seg[0] <= queue_seg[1];
        end
        if (queue_push && queue_to_second) begin
            queue_window[1] <= peak_window;
            queue_hyp[1] <= peak_hyp;
            queue_seg[1] <= peak_seg;
        end
        if (queue_push && !queue_to_second) begin
            queue_window[0] <= peak_window;
            queue_hyp[0] <= peak_hyp;
            queue_seg[0] <= peak_seg;
        end
    end

    // Every push, queued or dropped, goes to the sweep timer with its window. The
    // span peak still holds in the cycle after the push, because only a report moves it.
    always_ff @(posedge clk) begin
        if (rst || !search_run) begin
            trig_drop <= 1'b0;
            trig_push <= 1'b0;
        end else begin
            trig_drop <= decide && close && !queue_push;
            trig_push <= decide && close;
        end
    end

    assign trig_push_window = peak_window;

    assign trig_valid = queue_valid[0];
    assign trig_window = queue_window[0];
    assign trig_hyp = queue_hyp[0];
    assign trig_seg = queue_seg[0];

endmodule
