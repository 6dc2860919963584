// Gold sequence generator of the DMRS and the PBCH scrambling.
// A load sets x1 to its fixed start and x2 to the seed, then the generator
// runs SKIPS jumps of 32 positions and STEPS steps of 2 on its own and raises
// ready. After that each step pulse moves on by two positions, and bits shows
// c(n) and c(n + 1) of the current position n.
module ssbv_pbch_gold (
    input  logic        clk,
    input  logic        rst,
    input  logic        load,
    input  logic [30:0] seed,
    input  logic [7:0]  skips,
    input  logic [2:0]  steps,
    input  logic        step,
    output logic        ready,
    output logic [1:0]  bits
);

    localparam int JUMP = 32;

    logic [30:0] x1;
    logic [30:0] x2;
    logic [7:0]  skips_left;
    logic [2:0]  steps_left;
    logic [30:0] x1_jump;
    logic [30:0] x2_jump;
    logic [30:0] x1_step;
    logic [30:0] x2_step;
    logic [JUMP+30:0] x1_ext;
    logic [JUMP+30:0] x2_ext;

    // Next states, built from the recursions x1(n+31) = x1(n+3) + x1(n) and
    // x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)
    always_comb begin
        x1_ext = '0;
        x2_ext = '0;
        x1_ext[30:0] = x1;
        x2_ext[30:0] = x2;
        for (int n = 0; n < JUMP; n++) begin
            x1_ext[n+31] = x1_ext[n+3] ^ x1_ext[n];
            x2_ext[n+31] = x2_ext[n+3] ^ x2_ext[n+2] ^ x2_ext[n+1] ^ x2_ext[n];
        end
        x1_jump = x1_ext[JUMP+30:JUMP];
        x2_jump = x2_ext[JUMP+30:JUMP];
        x1_step = x1_ext[32:2];
        x2_step = x2_ext[32:2];
    end

    always_ff @(posedge clk) begin
        if (load) begin
            x1 <= 31'd1;
            x2 <= seed;
        end else if (skips_left != 8'd0) begin
            x1 <= x1_jump;
            x2 <= x2_jump;
        end else if (steps_left != 3'd0 || step) begin
            x1 <= x1_step;
            x2 <= x2_step;
        end
    end

    // Counters
    always_ff @(posedge clk) begin
        if (rst) begin
            skips_left <= 8'd0;
            steps_left <= 3'd0;
        end else if (load) begin
            skips_left <= skips;
            steps_left <= steps;
        end else if (skips_left != 8'd0) begin
            skips_left <= skips_left - 8'd1;
        end else if (steps_left != 3'd0) begin
            steps_left <= steps_left - 3'd1;
        end
    end

    assign ready = skips_left == 8'd0 && steps_left == 3'd0 && !load;
    assign bits = x1[1:0] ^ x2[1:0];

endmodule
