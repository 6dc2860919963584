// Window of the last 128 HB2 samples, window energy and lane broadcast.
// For window n a job broadcasts words 0 to 30 of both rotations from samples
// already held, then word 31 of both once sample n has arrived. Each word's
// control leaves three cycles ahead of its samples, and the samples are read
// from the window two cycles after the control, so a new sample enters the
// window two cycles after it arrives, after the last read of the job before.
module ssbv_window (
    input  logic         clk,
    input  logic         rst,
    input  logic         hb_valid,
    input  logic [31:0]  hb_data,
    input  logic         search_run,
    input  logic [1:0]   step,
    output logic [38:0]  energy,
    output logic [31:0]  window_index,
    output logic         bc_go,
    output logic         bc_rot,
    output logic [4:0]   bc_word,
    output logic         bc_first,
    output logic         bc_last,
    output logic [1:0]   bc_step,
    output logic [127:0] bc_samples,
    output logic         win_done,
    output logic [31:0]  win_index,
    output logic [38:0]  win_energy,
    output logic [1:0]   win_step
);

    localparam int LENGTH = 128;
    localparam int LAST_PRE_WORD = 30;

    logic [31:0]  samples [LENGTH];
    logic [31:0]  pending;
    logic [7:0]   written;
    logic         full;
    logic         take_off;
    logic [3:0]   arrival;
    logic         shift;

    logic [15:0]  square_in;
    logic [30:0]  square;
    logic [38:0]  energy_next;

    logic         armed;
    logic         pre_busy;
    logic         pre_rot;
    logic [4:0]   pre_word;
    logic         final_second;
    logic [1:0]   job_step;
    logic         start_pre;

    logic         read_go [2];
    logic [4:0]   read_word [2];
    logic [127:0] words [32];
    logic [3:0]   done_delay;

    // Arrival pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            arrival <= '0;
        end else begin
            arrival <= {arrival[2:0], hb_valid};
        end
    end

    assign shift = arrival[1];

    always_ff @(posedge clk) begin
        if (hb_valid) begin
            pending <= hb_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            window_index <= '1;
        end else if (hb_valid) begin
            window_index <= window_index + 1'b1;
        end
    end

    // Window, oldest sample in entry 0
    always_ff @(posedge clk) begin
        if (shift) begin
            for (int j = 0; j < LENGTH - 1; j++) begin
                samples[j] <= samples[j+1];
            end
            samples[LENGTH-1] <= pending;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            written <= '0;
        end else if (shift && !full) begin
            written <= written + 1'b1;
        end
    end

    assign full = written == 8'(LENGTH);

    // Energy, one square a cycle: add the new I, take off the oldest sample,
    // then add the new Q. Every partial sum stays positive.
    always_comb begin
        if (hb_valid) begin
            square_in = hb_data[15:0];
        end else if (arrival[0]) begin
            square_in = samples[0][15:0];
        end else if (arrival[1]) begin
            square_in = samples[0][31:16];
        end else begin
            square_in = pending[31:16];
        end
    end

    always_ff @(posedge clk) begin
        if (hb_valid || arrival[0] || arrival[1] || arrival[2]) begin
            square <= 31'($signed(square_in) * $signed(square_in));
        end
    end

    always_comb begin
        if (arrival[0] || arrival[3]) begin
            energy_next = energy + 39'(square);
        end else begin
            energy_next = energy - 39'(square);
        end
    end

    // Sample n - 128 leaves the sum only once there is one
    always_ff @(posedge clk) begin
        if (hb_valid) begin
            take_off <= full;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            energy <= '0;
        end else if (arrival[0] || arrival[3] || (take_off && (arrival[1] || arrival[2]))) begin
            energy <= energy_next;
        end
    end

    // Job sequencer
    assign start_pre = shift && search_run && written >= 8'(LENGTH - 2);

    always_ff @(posedge clk) begin
        if (rst || !search_run) begin
            armed <= 1'b0;
            pre_busy <= 1'b0;
            final_second <= 1'b0;
        end else begin
            final_second <= hb_valid && armed;
            if (hb_valid) begin
                armed <= 1'b0;
            end
            if (start_pre) begin
                pre_busy <= 1'b1;
            end else if (pre_busy && pre_rot && pre_word == 5'(LAST_PRE_WORD)) begin
                pre_busy <= 1'b0;
                armed <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_pre) begin
            pre_rot <= 1'b0;
            pre_word <= 5'd1;
            job_step <= step;
        end else if (pre_busy) begin
            if (pre_word == 5'(LAST_PRE_WORD)) begin
                pre_rot <= 1'b1;
                pre_word <= '0;
            end else begin
                pre_word <= pre_word + 1'b1;
            end
        end
    end

    // Broadcast control
    always_ff @(posedge clk) begin
        if (rst) begin
            bc_go <= 1'b0;
        end else begin
            bc_go <= search_run && ((hb_valid && armed) || final_second || start_pre || pre_busy);
        end
    end

    always_ff @(posedge clk) begin
        if (hb_valid && armed) begin
            bc_rot <= 1'b0;
            bc_word <= 5'd31;
            bc_first <= 1'b0;
            bc_last <= 1'b0;
        end else if (final_second) begin
            bc_rot <= 1'b1;
            bc_word <= 5'd31;
            bc_first <= 1'b0;
            bc_last <= 1'b1;
        end else if (start_pre) begin
            bc_rot <= 1'b0;
            bc_word <= '0;
            bc_first <= 1'b1;
            bc_last <= 1'b0;
        end else if (pre_busy) begin
            bc_rot <= pre_rot;
            bc_word <= pre_word;
            bc_first <= 1'b0;
            bc_last <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start_pre) begin
            bc_step <= step;
        end else if (pre_busy || final_second || (hb_valid && armed)) begin
            bc_step <= job_step;
        end
    end

    // Sample read, two cycles after the control
    always_ff @(posedge clk) begin
        if (rst) begin
            read_go[0] <= 1'b0;
            read_go[1] <= 1'b0;
        end else begin
            read_go[0] <= bc_go;
            read_go[1] <= read_go[0];
        end
    end

    always_ff @(posedge clk) begin
        read_word[0] <= bc_word;
        read_word[1] <= read_word[0];
    end

    // Before the new sample is in, word w of the next window starts at entry
    // 4w + 1; word 31 is read after it, from the last four entries.
    always_comb begin
        for (int w = 0; w <= LAST_PRE_WORD; w++) begin
            words[w] = {samples[4*w+4], samples[4*w+3], samples[4*w+2], samples[4*w+1]};
        end
        words[31] = {samples[LENGTH-1], samples[LENGTH-2], samples[LENGTH-3], samples[LENGTH-4]};
    end

    always_ff @(posedge clk) begin
        if (read_go[1]) begin
            bc_samples <= words[read_word[1]];
        end
    end

    // Window done with the samples of its last word
    always_ff @(posedge clk) begin
        if (rst || !search_run) begin
            done_delay <= '0;
        end else begin
            done_delay <= {done_delay[2:0], final_second};
        end
    end

    always_ff @(posedge clk) begin
        if (final_second) begin
            win_step <= job_step;
        end
    end

    assign win_done = done_delay[3];
    assign win_index = window_index;
    assign win_energy = energy;

    // Assertions wait for the first reset, since a random start state can break them before it
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    // Windows are at least 64 cycles apart, so a job's words are all out
    // before the next sample arrives
    sample_spacing : assert property (@(posedge clk) disable iff (rst || !reset_seen) hb_valid |-> !pre_busy && !start_pre)
        else $error("ssbv_window: sample arrived while a job was still broadcast");

endmodule
