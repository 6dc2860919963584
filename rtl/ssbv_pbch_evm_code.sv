// EVM code min(255, isqrt(floor(2^20 error / reference))).
// A quotient of 2^16 or more, or a zero reference, gives 255 at once.
// Otherwise a restoring division forms the 16-bit quotient in 16 cycles and a
// digit-by-digit square root takes its root in 8 more.
module ssbv_pbch_evm_code (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [35:0] error_power,
    input  logic [33:0] reference_power,
    output logic        done,
    output logic [7:0]  code
);

    typedef enum logic [1:0] {
        IDLE,
        DIVIDE,
        ROOT
    } state_t;

    state_t      state;
    logic [4:0]  count;
    logic [33:0] remainder;
    logic [15:0] quotient;
    logic [34:0] doubled;
    logic [35:0] reduced;
    logic [8:0]  root_remainder;
    logic [10:0] trial;
    logic [10:0] shifted;
    logic        saturated;

    // error 2^4 >= reference means a quotient of 2^16 or more
    assign saturated = reference_power == 34'd0 || {error_power, 4'd0} >= {6'd0, reference_power};
    assign doubled = {remainder, 1'b0};
    assign reduced = {1'b0, doubled} - {2'd0, reference_power};
    assign shifted = {root_remainder, quotient[15:14]};
    assign trial = {1'b0, code, 2'b01};

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        if (saturated) begin
                            done <= 1'b1;
                        end else begin
                            state <= DIVIDE;
                        end
                    end
                end
                DIVIDE: begin
                    if (count == 5'd15) begin
                        state <= ROOT;
                    end
                end
                ROOT: begin
                    if (count == 5'd7) begin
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

    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                count <= '0;
                remainder <= {error_power[29:0], 4'd0};
                root_remainder <= '0;
                if (start) begin
                    code <= saturated ? 8'd255 : 8'd0;
                end
            end
            DIVIDE: begin
                count <= count == 5'd15 ? 5'd0 : count + 5'd1;
                if (!reduced[35]) begin
                    remainder <= reduced[33:0];
                    quotient <= {quotient[14:0], 1'b1};
                end else begin
                    remainder <= doubled[33:0];
                    quotient <= {quotient[14:0], 1'b0};
                end
            end
            ROOT: begin
                count <= count + 5'd1;
                quotient <= {quotient[13:0], 2'b00};
                if (shifted >= trial) begin
                    root_remainder <= 9'(shifted - trial);
                    code <= {code[6:0], 1'b1};
                end else begin
                    root_remainder <= 9'(shifted);
                    code <= {code[6:0], 1'b0};
                end
            end
            default: begin
            end
        endcase
    end

    // Assertions wait for the first reset, since a random start state can break them before it
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    // The remainder stays below the reference, so a kept difference fits 34 bits
    remainder_fits : assert property (@(posedge clk) disable iff (rst || !reset_seen) state == DIVIDE && !reduced[35] |-> !reduced[34])
        else $error("ssbv_pbch_evm_code: remainder outgrew the reference");

endmodule
