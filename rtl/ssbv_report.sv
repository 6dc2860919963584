// Record output, sweep timer and per-sweep statistics.
//
// Each record from the PBCH unit leaves east one cycle later and is counted for its
// beam. A timer of window samples closes a sweep every SWEEP_PERIOD samples, after
// aligning itself to the first peak once the search runs, and SWEEP_CLOSE closes one at
// once. A close copies the live counts to the snapshot registers that software reads,
// clears them and moves the search on by one step.
module ssbv_report #(
    parameter int LANES = 9
) (
    input  logic        clk,
    input  logic        rst,

    // Records
    input  logic        rec_valid,
    input  logic [63:0] rec_data,
    output logic        rpt_tvalid,
    output logic [63:0] rpt_tdata,

    // Counted events
    input  logic        windows_searched,
    input  logic [4:0]  correlations,
    input  logic        trig_drop,
    input  logic        overrun,

    // Sweep control
    input  logic        search_run,
    input  logic [19:0] sweep_period,
    input  logic [15:0] sweep_guard,
    input  logic [7:0]  beam_mask,
    input  logic        cmd_close,
    input  logic        cmd_clear,
    input  logic        cmd_realign,
    input  logic        trig_push,
    input  logic [31:0] trig_push_window,
    input  logic [31:0] window_index,

    // Status and events
    output logic [1:0]  step,
    output logic        aligned,
    output logic [31:0] sweep_count,
    output logic        ev_sweep,
    output logic        ev_record,
    output logic        ev_crc_fail,

    // Statistics read port
    input  logic        stat_rd,
    input  logic [5:0]  stat_addr,
    output logic [31:0] stat_rdata
);

    localparam int STEPS = (18 + 2 * LANES - 1) / (2 * LANES);
    localparam logic [1:0] LAST_STEP = 2'(STEPS - 1);

    // Record fields
    logic [2:0]  rec_beam;
    logic [9:0]  rec_nid;
    logic        rec_crc;
    logic [7:0]  rec_evm;
    logic [15:0] rec_timing;

    assign rec_beam = rec_data[63:61];
    assign rec_nid = rec_data[60:51];
    assign rec_crc = rec_data[50];
    assign rec_evm = rec_data[49:42];
    assign rec_timing = rec_data[41:26];

    // East register
    always_ff @(posedge clk) begin
        if (rst) begin
            rpt_tvalid <= 1'b0;
            rpt_tdata <= 64'd0;
        end
        else begin
            rpt_tvalid <= rec_valid;
            if (rec_valid) begin
                rpt_tdata <= rec_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sweep timer
    // ------------------------------------------------------------------------

    logic        index_seen;
    logic        index_last;
    logic        search_last;
    logic        tick;
    logic        search_start;
    logic        align;
    logic [20:0] elapsed;
    logic [20:0] elapsed_next;
    logic [31:0] peak_age;
    logic        aligning;
    logic [20:0] aligned_age;
    logic        timer_close;
    logic        close;
    logic        clear;
    logic        restart;
    logic        count_clear;

    // Window samples, counted at the change of the index's low bit
    always_ff @(posedge clk) begin
        index_seen <= window_index[0];
        index_last <= index_seen;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            search_last <= 1'b0;
        end
        else begin
            search_last <= search_run;
        end
    end

    assign tick = search_run & (index_seen != index_last);
    assign search_start = search_run & ~search_last;
    assign align = search_run & ~aligned & trig_push;

    // The timer aligns to a push into the trigger queue rather than to the queue's head,
    // so a peak that waits behind another or that a full queue drops aligns it too.
    // Aligning puts the sweep start SWEEP_GUARD windows ahead of the pushed peak's window,
    // one cycle after the push is seen. The age counts a sample whose tick is still to
    // come, so a tick in the aligning cycle is not added again. A peak more than 2^20
    // windows old is taken as 2^20, which closes the sweep at the next sample.
    assign peak_age = window_index - trig_push_window;

    always_ff @(posedge clk) begin
        if (rst) begin
            aligning <= 1'b0;
        end
        else begin
            aligning <= align;
        end
    end

    always_ff @(posedge clk) begin
        if (align) begin
            aligned_age <= (peak_age[31:20] != 12'd0) ? 21'h100000 : {1'b0, peak_age[19:0]};
        end
    end

    assign elapsed_next = elapsed + 21'd1;
    assign timer_close = tick & ~aligning & (elapsed_next >= {1'b0, sweep_period});

    always_ff @(posedge clk) begin
        if (rst) begin
            elapsed <= 21'd0;
            aligned <= 1'b0;
        end
        else begin
            if (search_start) begin
                elapsed <= 21'd0;
            end
            else if (aligning) begin
                elapsed <= aligned_age + {5'd0, sweep_guard};
            end
            else if (timer_close | cmd_close) begin
                elapsed <= 21'd0;
            end
            else if (tick) begin
                elapsed <= elapsed_next;
            end

            if (search_start | cmd_realign) begin
                aligned <= 1'b0;
            end
            else if (align) begin
                aligned <= 1'b1;
            end
        end
    end

    // The close and the clear act one cycle later, together, so that a SWEEP_CLOSE that
    // meets a timer close gives one sweep and a clear written with a close follows it.
    always_ff @(posedge clk) begin
        if (rst) begin
            close <= 1'b0;
            clear <= 1'b0;
        end
        else begin
            close <= timer_close | (cmd_close & ~close);
            clear <= cmd_clear;
        end
    end

    assign restart = close | clear;
    assign count_clear = restart | rst;

    // Search step, advanced by every close
    if (STEPS > 1) begin : g_steps
        always_ff @(posedge clk) begin
            if (rst) begin
                step <= 2'd0;
            end
            else if (close) begin
                step <= (step == LAST_STEP) ? 2'd0 : step + 2'd1;
            end
        end
    end
    else begin : g_one_step
        assign step = 2'd0;
    end

    // Sweep count

    always_ff @(posedge clk) begin
        sweep_count <= ((rst | clear) ? 32'd0 : sweep_count) + {31'd0, close & ~clear};
    end

    // Events
    always_ff @(posedge clk) begin
        if (rst) begin
            ev_sweep <= 1'b0;
            ev_record <= 1'b0;
            ev_crc_fail <= 1'b0;
        end
        else begin
            ev_sweep <= close;
            ev_record <= rec_valid;
            ev_crc_fail <= rec_valid & ~rec_crc;
        end
    end

    // ------------------------------------------------------------------------
    // Live counts of the open sweep
    // ------------------------------------------------------------------------

    logic [31:0]      live_windows;
    logic [31:0]      live_correlations;
    logic [31:0]      live_drops;
    logic [31:0]      live_overruns;
    logic [31:0]      live_records;
    logic [7:0]       live_seen;
    logic [7:0]       live_failed;
    logic [7:0][7:0]  live_beam_records;
    logic [7:0][7:0]  live_beam_passes;
    logic [7:0][7:0]  live_beam_evm;
    logic [7:0][9:0]  live_beam_nid;
    logic [7:0][15:0] live_beam_timing;
    logic [7:0]       hit;
    logic [7:0]       first;

    // The sources of these counts are in reset as long as this unit, so the reset only
    // has to clear the count. An event in the cycle of a close or clear counts in the
    // new sweep.
    always_ff @(posedge clk) begin
        live_windows <= (count_clear ? 32'd0 : live_windows) + {31'd0, windows_searched};
        live_correlations <= (count_clear ? 32'd0 : live_correlations)
                           + (windows_searched ? {27'd0, correlations} : 32'd0);
        live_drops <= (count_clear ? 32'd0 : live_drops) + {31'd0, trig_drop};
        live_overruns <= (count_clear ? 32'd0 : live_overruns) + {31'd0, overrun};
        live_records <= (count_clear ? 32'd0 : live_records) + {31'd0, rec_valid};
    end

    // A beam's figures are valid only while its seen bit is set, so the first record of
    // a sweep loads them and nothing else clears them.
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            hit[b] = rec_valid & (rec_beam == 3'(b));
            first[b] = restart | ~live_seen[b];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            live_seen <= 8'd0;
            live_failed <= 8'd0;
        end
        else begin
            live_seen <= (restart ? 8'd0 : live_seen) | hit;
            live_failed <= (restart ? 8'd0 : live_failed) | (hit & ~{8{rec_crc}});
        end
    end

    // Per-beam counts saturate at 255
    always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            if (hit[b]) begin
                live_beam_evm[b] <= rec_evm;
                live_beam_nid[b] <= rec_nid;
                live_beam_timing[b] <= rec_timing;
                if (first[b]) begin
                    live_beam_records[b] <= 8'd1;
                    live_beam_passes[b] <= {7'd0, rec_crc};
                end
                else begin
                    if (live_beam_records[b] != 8'hFF) begin
                        live_beam_records[b] <= live_beam_records[b] + 8'd1;
                    end
                    if (rec_crc & live_beam_passes[b] != 8'hFF) begin
                        live_beam_passes[b] <= live_beam_passes[b] + 8'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot of the last closed sweep
    // ------------------------------------------------------------------------

    // The wide snapshot registers have no reset. They read as zero until the first close
    // after a core reset, and a beam's figures read as zero unless it had a record.
    logic             snap_valid;
    logic [7:0]       snap_seen;
    logic [7:0]       snap_missing;
    logic [7:0]       snap_failed;
    logic [31:0]      snap_windows;
    logic [31:0]      snap_correlations;
    logic [31:0]      snap_drops;
    logic [31:0]      snap_overruns;
    logic [31:0]      snap_records;
    logic [7:0][7:0]  snap_beam_records;
    logic [7:0][7:0]  snap_beam_passes;
    logic [7:0][7:0]  snap_beam_evm;
    logic [7:0][9:0]  snap_beam_nid;
    logic [7:0][15:0] snap_beam_timing;

    always_ff @(posedge clk) begin
        if (rst) begin
            snap_valid <= 1'b0;
            snap_seen <= 8'd0;
            snap_missing <= 8'd0;
            snap_failed <= 8'd0;
        end
        else if (close) begin
            snap_valid <= 1'b1;
            snap_seen <= live_seen;
            snap_missing <= beam_mask & ~live_seen;
            snap_failed <= live_failed;
        end
    end

    always_ff @(posedge clk) begin
        if (close) begin
            snap_windows <= live_windows;
            snap_correlations <= live_correlations;
            snap_drops <= live_drops;
            snap_overruns <= live_overruns;
            snap_records <= live_records;
            snap_beam_records <= live_beam_records;
            snap_beam_passes <= live_beam_passes;
            snap_beam_evm <= live_beam_evm;
            snap_beam_nid <= live_beam_nid;
            snap_beam_timing <= live_beam_timing;
        end
    end

    // ------------------------------------------------------------------------
    // Statistics read port: address registered, then data
    // ------------------------------------------------------------------------

    logic        read_pending;
    logic [5:0]  read_word;
    logic [31:0] read_value;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
        end
        else begin
            read_pending <= stat_rd;
        end
    end

    always_ff @(posedge clk) begin
        if (stat_rd) begin
            read_word <= stat_addr;
        end
    end

    always_comb begin
        read_value = 32'd0;
        case (read_word)
            6'd0: read_value = sweep_count;
            6'd1: read_value = snap_valid ? snap_windows : 32'd0;
            6'd2: read_value = snap_valid ? snap_correlations : 32'd0;
            6'd3: read_value = {16'd0, snap_failed, snap_missing};
            6'd4: read_value = snap_valid ? snap_drops : 32'd0;
            6'd5: read_value = snap_valid ? snap_overruns : 32'd0;
            6'd6: read_value = snap_valid ? snap_records : 32'd0;
            default: begin
                for (int b = 0; b < 8; b++) begin
                    if (read_word == 6'd16 + 6'(b) && snap_seen[b]) begin
                        read_value = {8'd0, snap_beam_evm[b], snap_beam_passes[b], snap_beam_records[b]};
                    end
                    if (read_word == 6'd24 + 6'(b) && snap_seen[b]) begin
                        read_value = {snap_beam_timing[b], 6'd0, snap_beam_nid[b]};
                    end
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            stat_rdata <= read_value;
        end
    end

endmodule
