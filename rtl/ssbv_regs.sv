// Register file and its access logic in the core.
//
// The AXI4-Lite slave on clk_cfg holds the settings and runs one access at a time, in
// the order in which the channels accepted them, the write first on a tie. An access to
// a core register leaves as a strobe that the core takes only in a phase cycle, and it
// returns as a done flag that the core holds until the next phase cycle. Core events
// reach IRQ_STATUS the same way.
module ssbv_regs #(
    parameter int LANES = 9
) (
    // Register side
    input  logic                   clk_cfg,
    input  logic                   rst_cfg,
    input  logic [15:0]            cfg_awaddr,
    input  logic                   cfg_awvalid,
    output logic                   cfg_awready,
    input  logic [31:0]            cfg_wdata,
    // No register has read-write bits in byte 3
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]             cfg_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                   cfg_wvalid,
    output logic                   cfg_wready,
    output logic [1:0]             cfg_bresp,
    output logic                   cfg_bvalid,
    input  logic                   cfg_bready,
    input  logic [15:0]            cfg_araddr,
    input  logic                   cfg_arvalid,
    output logic                   cfg_arready,
    output logic [31:0]            cfg_rdata,
    output logic [1:0]             cfg_rresp,
    output logic                   cfg_rvalid,
    input  logic                   cfg_rready,
    output logic                   cfg_irq,

    // Core side
    input  logic                   clk_core,
    input  logic                   rst_core,
    output logic                   search_en,
    output logic                   lmax4,
    output logic [15:0]            threshold,
    output logic [6:0]             span,
    output logic [19:0]            sweep_period,
    output logic [15:0]            sweep_guard,
    output logic [7:0]             beam_mask,
    output logic [5:0][15:0]       bin_freq,
    output logic                   cmd_close,
    output logic                   cmd_clear,
    output logic                   cmd_realign,
    output logic [3:0]             bank_lane,
    output logic                   bank_wr,
    output logic                   bank_rd,
    output logic [7:0]             bank_addr,
    output logic [31:0]            bank_wdata,
    input  logic [LANES-1:0][31:0] bank_rdata,
    output logic                   stat_rd,
    output logic [5:0]             stat_addr,
    input  logic [31:0]            stat_rdata,
    input  logic                   searching,
    input  logic                   decoding,
    input  logic                   aligned,
    input  logic [1:0]             step,
    // STATUS shows the low byte of the sweep count
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]            sweep_count,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                   ev_sweep,
    input  logic                   ev_overrun,
    input  logic                   ev_drop,
    input  logic                   ev_record,
    input  logic                   ev_crc_fail
);

    // Register targets, numbered as their word address where there is one
    localparam logic [4:0] REG_ID = 5'd0;
    localparam logic [4:0] REG_CTRL = 5'd1;
    localparam logic [4:0] REG_CMD = 5'd2;
    localparam logic [4:0] REG_STATUS = 5'd3;
    localparam logic [4:0] REG_IRQ_STATUS = 5'd4;
    localparam logic [4:0] REG_IRQ_ENABLE = 5'd5;
    localparam logic [4:0] REG_THRESHOLD = 5'd6;
    localparam logic [4:0] REG_SPAN = 5'd7;
    localparam logic [4:0] REG_SWEEP_PERIOD = 5'd8;
    localparam logic [4:0] REG_SWEEP_GUARD = 5'd9;
    localparam logic [4:0] REG_BEAM_MASK = 5'd10;
    localparam logic [4:0] REG_BIN_FREQ0 = 5'd12;
    localparam logic [4:0] REG_BANK_ADDR = 5'd20;
    localparam logic [4:0] REG_BANK_DATA = 5'd21;
    localparam logic [4:0] REG_STATS = 5'd22;
    localparam logic [4:0] REG_NONE = 5'd23;

    // Accesses carried out by the core, bit 1 set for reads
    localparam logic [1:0] OP_CMD = 2'b00;
    localparam logic [1:0] OP_BANK_WRITE = 2'b01;
    localparam logic [1:0] OP_BANK_READ = 2'b10;
    localparam logic [1:0] OP_STAT_READ = 2'b11;

    localparam logic [31:0] ID_VALUE = {24'h55B701, 8'(LANES)};
    localparam logic [3:0] LANE_LIMIT = 4'(LANES);

    // Unaligned addresses are not listed and answer SLVERR
    function automatic logic [4:0] decode(input logic [15:0] address);
        logic [13:0] word;
        logic [4:0]  target;
        word = address[15:2];
        target = REG_NONE;
        if (address[1:0] != 2'd0) begin
            target = REG_NONE;
        end
        else if (word[13:5] == 9'd0) begin
            case (word[4:0])
                5'd11,
                5'd18,
                5'd19: target = REG_NONE;
                default: target = (word[4:0] <= REG_BANK_DATA) ? word[4:0] : REG_NONE;
            endcase
        end
        else if (word[13:5] == 9'd2) begin
            if (word[4:0] <= 5'd6 || word[4:0] >= 5'd16) begin
                target = REG_STATS;
            end
        end
        return target;
    endfunction

    // ------------------------------------------------------------------------
    // Register domain
    // ------------------------------------------------------------------------

    logic        cfg_toggle;

    logic        write_ready;
    logic        read_ready;
    logic        write_accept;
    logic        read_accept;
    logic        write_queued;
    logic        read_queued;
    logic        read_older;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [2:0]  write_strobe;
    logic [15:0] read_address;

    logic        exec_valid;
    logic        exec_write;
    logic [4:0]  exec_target;
    logic        exec_idle;
    logic        pick_write;
    logic        pick_read;

    logic        write_slverr;
    logic        read_slverr;

    logic        core_req;
    logic        core_wait;
    logic [1:0]  core_op;
    logic        core_finish;
    logic        core_error;

    logic        ctrl_search_en;
    logic [4:0]  irq_status;
    logic [4:0]  irq_enable;
    logic [11:0] bank_address;

    logic        core_in_reset;
    logic        searching_seen;
    logic        decoding_seen;
    logic        aligned_seen;
    logic [1:0]  step_seen;
    logic [7:0]  sweep_seen;

    logic        target_stats;
    logic        target_bank;
    logic        bank_blocked;
    logic        write_error;
    logic        write_to_core;
    logic        write_local;
    logic        read_error;
    logic        read_to_core;
    logic [19:0] merged;
    logic [31:0] read_value;
    logic [31:0] status_value;
    logic [4:0]  irq_clear;

    // Core-side flops read by the register domain
    logic        core_reset_held;
    logic        access_done;
    logic [31:0] access_rdata;
    logic [4:0]  event_held;

    // Phase source for the core
    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            cfg_toggle <= 1'b0;
        end
        else begin
            cfg_toggle <= ~cfg_toggle;
        end
    end

    // Address and data channels
    assign cfg_awready = write_ready;
    assign cfg_wready = write_ready;
    assign cfg_arready = read_ready;
    assign write_accept = write_ready & cfg_awvalid & cfg_wvalid;
    assign read_accept = read_ready & cfg_arvalid;

    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
        end
        else begin
            write_ready <= ~write_ready & cfg_awvalid & cfg_wvalid & ~write_queued & ~cfg_bvalid;
            read_ready <= ~read_ready & cfg_arvalid & ~read_queued & ~cfg_rvalid;
        end
    end

    always_ff @(posedge clk_cfg) begin
        if (write_accept) begin
            write_address <= cfg_awaddr;
            write_data <= cfg_wdata;
            write_strobe <= cfg_wstrb[2:0];
        end
        if (read_accept) begin
            read_address <= cfg_araddr;
        end
    end

    // Acceptance order, the write first when both are taken together
    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            read_older <= 1'b0;
        end
        else if (write_accept) begin
            read_older <= read_queued & ~read_accept;
        end
        else if (read_accept) begin
            read_older <= ~write_queued;
        end
    end

    // Pick the next access
    assign exec_idle = ~exec_valid & ~core_wait;
    assign pick_write = exec_idle & write_queued & ~(read_queued & read_older);
    assign pick_read = exec_idle & read_queued & ~pick_write;

    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            exec_valid <= 1'b0;
        end
        else begin
            exec_valid <= pick_write | pick_read;
        end
    end

    always_ff @(posedge clk_cfg) begin
        if (pick_write) begin
            exec_write <= 1'b1;
            exec_target <= decode(write_address);
        end
        else if (pick_read) begin
            exec_write <= 1'b0;
            exec_target <= decode(read_address);
        end
    end

    // Error and routing of the access being carried out
    assign target_stats = exec_target == REG_STATS;
    assign target_bank = exec_target == REG_BANK_DATA;
    assign bank_blocked = ctrl_search_en | searching_seen | (bank_address[11:8] >= LANE_LIMIT);

    assign write_error = (exec_target == REG_NONE)
                       | ((exec_target == REG_CMD | target_stats | target_bank) & core_in_reset)
                       | (target_bank & bank_blocked);
    assign write_to_core = (exec_target == REG_CMD | target_bank) & ~write_error;
    assign write_local = exec_valid & exec_write & ~write_error & ~write_to_core;

    assign read_error = (exec_target == REG_NONE)
                      | (exec_target == REG_CMD)
                      | ((target_stats | target_bank) & core_in_reset)
                      | (target_bank & bank_blocked);
    assign read_to_core = (target_stats | target_bank) & ~read_error;

    // Request to the core, high for one clk_cfg cycle
    assign core_finish = core_wait & (access_done | core_in_reset);
    assign core_error = ~access_done;

    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            core_req <= 1'b0;
            core_wait <= 1'b0;
        end
        else begin
            core_req <= exec_valid & (exec_write ? write_to_core : read_to_core);
            if (exec_valid) begin
                core_wait <= exec_write ? write_to_core : read_to_core;
            end
            else if (core_finish) begin
                core_wait <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_cfg) begin
        if (exec_valid) begin
            if (exec_write) begin
                core_op <= target_bank ? OP_BANK_WRITE : OP_CMD;
            end
            else begin
                core_op <= target_bank ? OP_BANK_READ : OP_STAT_READ;
            end
        end
    end

    // Write response
    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            cfg_bvalid <= 1'b0;
            write_slverr <= 1'b0;
            write_queued <= 1'b0;
        end
        else begin
            if (write_accept) begin
                write_queued <= 1'b1;
            end
            if (exec_valid & exec_write & ~write_to_core) begin
                cfg_bvalid <= 1'b1;
                write_slverr <= write_error;
                write_queued <= 1'b0;
            end
            else if (core_finish & ~core_op[1]) begin
                cfg_bvalid <= 1'b1;
                write_slverr <= core_error;
                write_queued <= 1'b0;
            end
            else if (cfg_bready) begin
                cfg_bvalid <= 1'b0;
            end
        end
    end

    // OKAY or SLVERR
    assign cfg_bresp = {write_slverr, 1'b0};
    assign cfg_rresp = {read_slverr, 1'b0};

    // Read response
    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            cfg_rvalid <= 1'b0;
            read_slverr <= 1'b0;
            read_queued <= 1'b0;
        end
        else begin
            if (read_accept) begin
                read_queued <= 1'b1;
            end
            if (exec_valid & ~exec_write & ~read_to_core) begin
                cfg_rvalid <= 1'b1;
                read_slverr <= read_error;
                read_queued <= 1'b0;
            end
            else if (core_finish & core_op[1]) begin
                cfg_rvalid <= 1'b1;
                read_slverr <= core_error;
                read_queued <= 1'b0;
            end
            else if (cfg_rready) begin
                cfg_rvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_cfg) begin
        if (exec_valid & ~exec_write & ~read_to_core) begin
            cfg_rdata <= read_error ? 32'd0 : read_value;
        end
        else if (core_finish & core_op[1]) begin
            cfg_rdata <= core_error ? 32'd0 : access_rdata;
        end
    end

    // Read multiplexer
    assign status_value = {16'd0, sweep_seen, 2'd0, step_seen, aligned_seen, decoding_seen,
                           searching_seen, core_in_reset};

    always_comb begin
        read_value = 32'd0;
        case (exec_target)
            REG_ID: read_value = ID_VALUE;
            REG_CTRL: read_value = {30'd0, lmax4, ctrl_search_en};
            REG_STATUS: read_value = status_value;
            REG_IRQ_STATUS: read_value = {27'd0, irq_status};
            REG_IRQ_ENABLE: read_value = {27'd0, irq_enable};
            REG_THRESHOLD: read_value = {16'd0, threshold};
            REG_SPAN: read_value = {25'd0, span};
            REG_SWEEP_PERIOD: read_value = {12'd0, sweep_period};
            REG_SWEEP_GUARD: read_value = {16'd0, sweep_guard};
            REG_BEAM_MASK: read_value = {24'd0, beam_mask};
            REG_BANK_ADDR: read_value = {20'd0, bank_address};
            default: begin
                for (int b = 0; b < 6; b++) begin
                    if (exec_target == REG_BIN_FREQ0 + 5'(b)) begin
                        read_value = {16'd0, bin_freq[b]};
                    end
                end
            end
        endcase
    end

    // Settings, written through the byte strobes over their current value
    assign merged[7:0] = write_strobe[0] ? write_data[7:0] : read_value[7:0];
    assign merged[15:8] = write_strobe[1] ? write_data[15:8] : read_value[15:8];
    assign merged[19:16] = write_strobe[2] ? write_data[19:16] : read_value[19:16];

    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            ctrl_search_en <= 1'b0;
            lmax4 <= 1'b0;
            irq_enable <= 5'd0;
            threshold <= 16'h0100;
            span <= 7'd8;
            sweep_period <= 20'd38400;
            sweep_guard <= 16'd64;
            beam_mask <= 8'h0F;
            bin_freq <= '0;
        end
        else if (write_local) begin
            case (exec_target)
                REG_CTRL: begin
                    ctrl_search_en <= merged[0];
                    lmax4 <= merged[1];
                end
                REG_IRQ_ENABLE: irq_enable <= merged[4:0];
                REG_THRESHOLD: threshold <= merged[15:0];
                REG_SPAN: begin
                    if (merged[6:0] == 7'd0) begin
                        span <= 7'd1;
                    end
                    else if (merged[6:0] > 7'd64) begin
                        span <= 7'd64;
                    end
                    else begin
                        span <= merged[6:0];
                    end
                end
                REG_SWEEP_PERIOD: begin
                    if (merged[19:8] == 12'd0) begin
                        sweep_period <= 20'd256;
                    end
                    else begin
                        sweep_period <= merged[19:0];
                    end
                end
                REG_SWEEP_GUARD: sweep_guard <= merged[15:0];
                REG_BEAM_MASK: beam_mask <= merged[7:0];
                default: begin
                    for (int b = 0; b < 6; b++) begin
                        if (exec_target == REG_BIN_FREQ0 + 5'(b)) begin
                            bin_freq[b] <= merged[15:0];
                        end
                    end
                end
            endcase
        end
    end

    // Bank word address, stepped by every bank write that completes
    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            bank_address <= 12'd0;
        end
        else if (write_local & exec_target == REG_BANK_ADDR) begin
            bank_address <= merged[11:0];
        end
        else if (core_finish & ~core_error & core_op == OP_BANK_WRITE) begin
            bank_address[7:0] <= bank_address[7:0] + 8'd1;
        end
    end

    // Interrupts
    assign irq_clear = (write_local & exec_target == REG_IRQ_STATUS) ? write_data[4:0] : 5'd0;

    always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
            irq_status <= 5'd0;
            cfg_irq <= 1'b0;
        end
        else begin
            irq_status <= (irq_status & ~irq_clear) | event_held;
            cfg_irq <= |(irq_status & irq_enable);
        end
    end

    // Core status, one register on this side
    always_ff @(posedge clk_cfg) begin
        core_in_reset <= core_reset_held;
        searching_seen <= searching;
        decoding_seen <= decoding;
        aligned_seen <= aligned;
        step_seen <= step;
        sweep_seen <= sweep_count[7:0];
    end

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    logic        toggle_seen;
    logic        toggle_last;
    logic        phase;
    logic        cfg_reset_seen;
    logic        act;
    logic        write_issued;
    logic [2:0]  read_pipe;
    logic        complete;
    logic [31:0] lane_rdata;
    logic [4:0]  events;

    // Phase flag: the two copies of the toggle differ in the core cycles that end on a
    // clk_cfg edge. They carry no reset, so that a core reset never hides a phase cycle.
    always_ff @(posedge clk_core) begin
        toggle_seen <= cfg_toggle;
        toggle_last <= toggle_seen;
        cfg_reset_seen <= rst_cfg;
        core_reset_held <= rst_core;
    end

    assign phase = toggle_seen ^ toggle_last;
    assign stat_addr[5] = 1'b0;
    assign act = core_req & phase & ~cfg_reset_seen;

    // Strobes and requests towards the core units
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            search_en <= 1'b0;
            cmd_close <= 1'b0;
            cmd_clear <= 1'b0;
            cmd_realign <= 1'b0;
            bank_wr <= 1'b0;
            bank_rd <= 1'b0;
            stat_rd <= 1'b0;
            write_issued <= 1'b0;
            read_pipe <= 3'd0;
        end
        else begin
            search_en <= ctrl_search_en;
            cmd_close <= act & core_op == OP_CMD & write_data[0];
            cmd_clear <= act & core_op == OP_CMD & write_data[1];
            cmd_realign <= act & core_op == OP_CMD & write_data[2];
            bank_wr <= act & core_op == OP_BANK_WRITE;
            bank_rd <= act & core_op == OP_BANK_READ;
            stat_rd <= act & core_op == OP_STAT_READ;
            write_issued <= act & ~core_op[1];
            read_pipe[0] <= bank_rd;
            read_pipe[1] <= read_pipe[0] | stat_rd;
            read_pipe[2] <= read_pipe[1];
        end
    end

    always_ff @(posedge clk_core) begin
        if (act) begin
            bank_lane <= bank_address[11:8];
            bank_addr <= bank_address[7:0];
            bank_wdata <= write_data;
            stat_addr[4:0] <= read_address[6:2];
        end
    end

    // Read data: three cycles after bank_rd, two after stat_rd
    always_comb begin
        lane_rdata = 32'd0;
        for (int i = 0; i < LANES; i++) begin
            if (bank_lane == 4'(i)) begin
                lane_rdata = bank_rdata[i];
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (read_pipe[2] & ~rst_core) begin
            access_rdata <= core_op == OP_STAT_READ ? stat_rdata : lane_rdata;
        end
    end

    // Done and event flags wait for the next phase cycle. Only a register reset clears
    // them: an access that the core has carried out answers OKAY even if a core reset
    // follows, and an event is never lost to one.
    assign complete = ~rst_core & (write_issued | read_pipe[2]);
    assign events = {ev_crc_fail, ev_record, ev_drop, ev_overrun, ev_sweep};

    always_ff @(posedge clk_core) begin
        if (cfg_reset_seen) begin
            access_done <= 1'b0;
            event_held <= 5'd0;
        end
        else begin
            access_done <= complete | (access_done & ~phase);
            event_held <= events | (event_held & ~{5{phase}});
        end
    end

endmodule
