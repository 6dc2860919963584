// Capture ring: the last 4,096 HB1 samples in four 512x64 macros.
// Two samples make a word, the even one in the low half. A finished word
// waits in a holding register for a cycle without an FFT read, and reads
// are never refused. Read data comes from the addressed macro two cycles
// after the read, through a select that is held for those two cycles.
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

    logic [31:0] even_sample;
    logic        write_pending;
    logic [10:0] write_addr;
    logic [63:0] write_word;
    logic        write_now;
    logic [1:0]  read_select;
    logic        read_stage;

    logic [MACROS-1:0] macro_en;
    logic [MACROS-1:0] macro_we;
    logic [8:0]        macro_addr [MACROS];
    logic [63:0]       macro_rdata [MACROS];

    // Sample count and word packing
    always_ff @(posedge clk) begin
        if (rst) begin
            sample_count <= 32'd0;
        end else if (hb_valid) begin
            sample_count <= sample_count + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (hb_valid && !sample_count[0]) begin
            even_sample <= hb_data;
        end
    end

    // Holding register for one word
    assign write_now = write_pending && !rd_en;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
        end else if (hb_valid && sample_count[0]) begin
            write_pending <= 1'b1;
        end else if (write_now) begin
            write_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (hb_valid && sample_count[0]) begin
            write_addr <= sample_count[11:1];
            write_word <= {hb_data, even_sample};
        end
    end

    // Macro ports
    for (genvar k = 0; k < MACROS; k++) begin : g_ring
        assign macro_en[k] = (rd_en && rd_addr[10:9] == 2'(k)) || (write_now && write_addr[10:9] == 2'(k));
        assign macro_we[k] = !rd_en;
        assign macro_addr[k] = rd_en ? rd_addr[8:0] : write_addr[8:0];

        ssbv_sram_512x64 u_ram (
            .clk   (clk),
            .en    (macro_en[k]),
            .we    (macro_we[k]),
            .addr  (macro_addr[k]),
            .wdata (write_word),
            .rdata (macro_rdata[k])
        );
    end

    // Read return
    always_ff @(posedge clk) begin
        if (rd_en) begin
            read_select <= rd_addr[10:9];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_stage <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            read_stage <= rd_en;
            rd_valid <= read_stage;
        end
    end

    // The macros' outputs have two cycles (a multicycle path in the
    // constraints), so the select may sit between them and the user's flop.
    assign rd_data = macro_rdata[read_select];

endmodule
