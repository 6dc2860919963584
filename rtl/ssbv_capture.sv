// Capture ring of the last 4,096 HB1 samples in four 512x64 macros.
// Two samples go to a word, the even one in bits 31:0, and a word is written
// in the first cycle that neither reads nor follows a read, so reads are never
// held up and a macro's output stays put until the read is captured. A read
// reaches the macro in the cycle of rd_en, and rd_data carries the addressed
// macro's output two cycles later, with rd_valid.
module ssbv_capture (
    input  logic        clk,
    input  logic        rst,
    input  logic        hb_valid,
    input  logic [31:0] hb_data,
    output logic [31:0] sample_count,
    input  logic        rd_en,
    input  logic [10:0] rd_addr,
    output logic [63:0] rd_data,
    output logic        rd_valid
);

    localparam int MACROS = 4;

    logic        odd;
    logic [31:0] even_sample;
    logic [63:0] write_word;
    logic        write_pending;
    logic        write_now;
    logic [10:0] write_addr;
    logic [1:0]  read_macro;
    logic [1:0]  write_macro;

    logic [MACROS-1:0] macro_en;
    logic [8:0]        macro_addr;
    logic [63:0]       macro_rdata [MACROS];
    logic              read_delay;
    logic [1:0]        output_macro;

    // Pair the samples into words
    always_ff @(posedge clk) begin
        if (rst) begin
            odd <= 1'b0;
        end else if (hb_valid) begin
            odd <= ~odd;
        end
    end

    always_ff @(posedge clk) begin
        if (hb_valid && !odd) begin
            even_sample <= hb_data;
        end
    end

    always_ff @(posedge clk) begin
        if (hb_valid && odd) begin
            write_word <= {hb_data, even_sample};
        end
    end

    // The next word to write is sample_count / 2, modulo the ring
    assign write_addr = sample_count[11:1];
    assign write_now = write_pending && !rd_en && !read_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
            sample_count <= '0;
        end else begin
            if (hb_valid && odd) begin
                write_pending <= 1'b1;
            end else if (write_now) begin
                write_pending <= 1'b0;
            end
            if (write_now) begin
                sample_count <= sample_count + 32'd2;
            end
        end
    end

    // Macro access, reads first
    assign read_macro = rd_addr[10:9];
    assign write_macro = write_addr[10:9];
    assign macro_addr = rd_en ? rd_addr[8:0] : write_addr[8:0];

    always_comb begin
        for (int k = 0; k < MACROS; k++) begin
            macro_en[k] = rd_en ? read_macro == 2'(k) : write_now && write_macro == 2'(k);
        end
    end

    for (genvar k = 0; k < MACROS; k++) begin : g_ring
        ssbv_sram_512x64 u_ram (
            .clk   (clk),
            .rst   (rst),
            .en    (macro_en[k]),
            .we    (!rd_en),
            .addr  (macro_addr),
            .wdata (write_word),
            .rdata (macro_rdata[k])
        );
    end

    // Read return. The macro outputs have two cycles (a multicycle path in
    // the constraints), so the select sits between them and the user's flop.
    always_ff @(posedge clk) begin
        if (rd_en) begin
            output_macro <= read_macro;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_delay <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            read_delay <= rd_en;
            rd_valid <= read_delay;
        end
    end

    assign rd_data = macro_rdata[output_macro];

    // Assertions wait for the first reset, since a random start state can break them before it
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    // A completed word must find the last one written, since writes now also
    // wait out the cycle after each read
    word_kept : assert property (@(posedge clk) disable iff (rst || !reset_seen) hb_valid && odd |-> !write_pending || write_now)
        else $error("ssbv_capture: word completed while the last one was still waiting");

    // Reads at least two cycles apart, for the two-cycle path from the macros
    read_spacing : assert property (@(posedge clk) disable iff (rst || !reset_seen) rd_en |=> !rd_en)
        else $error("ssbv_capture: rd_en in two consecutive cycles");

endmodule
