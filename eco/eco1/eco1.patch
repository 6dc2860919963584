diff --git a/rtl/ssbv.sv b/rtl/ssbv.sv
index ff9fd35..0442099 100644
--- a/rtl/ssbv.sv
+++ b/rtl/ssbv.sv
@@ -169,6 +169,7 @@ module ssbv #(
     logic         ev_sweep;
     logic         ev_record;
     logic         ev_crc_fail;
+    logic         ev_alarm;
     logic         stat_rd;
     logic [5:0]   stat_addr;
     logic [31:0]  stat_rdata;
@@ -177,6 +178,7 @@ module ssbv #(
     logic         search_run;
     logic         lmax4;
     logic [15:0]  threshold;
+    logic [7:0]   evm_limit;
     logic [6:0]   span;
     logic [19:0]  sweep_period;
     logic [15:0]  sweep_guard;
@@ -465,6 +467,7 @@ module ssbv #(
         .sweep_period     (sweep_period),
         .sweep_guard      (sweep_guard),
         .beam_mask        (beam_mask),
+        .evm_limit        (evm_limit),
         .cmd_close        (cmd_close),
         .cmd_clear        (cmd_clear),
         .cmd_realign      (cmd_realign),
@@ -477,6 +480,7 @@ module ssbv #(
         .ev_sweep         (ev_sweep),
         .ev_record        (ev_record),
         .ev_crc_fail      (ev_crc_fail),
+        .ev_alarm         (ev_alarm),
         .stat_rd          (stat_rd),
         .stat_addr        (stat_addr),
         .stat_rdata       (stat_rdata)
@@ -514,6 +518,7 @@ module ssbv #(
         .sweep_period (sweep_period),
         .sweep_guard  (sweep_guard),
         .beam_mask    (beam_mask),
+        .evm_limit    (evm_limit),
         .bin_freq     (bin_freq),
         .cmd_close    (cmd_close),
         .cmd_clear    (cmd_clear),
@@ -536,7 +541,8 @@ module ssbv #(
         .ev_overrun   (overrun),
         .ev_drop      (trig_drop),
         .ev_record    (ev_record),
-        .ev_crc_fail  (ev_crc_fail)
+        .ev_crc_fail  (ev_crc_fail),
+        .ev_alarm     (ev_alarm)
     );
 
 endmodule
diff --git a/rtl/ssbv_regs.sv b/rtl/ssbv_regs.sv
index 3d2a9e3..3c57e77 100644
--- a/rtl/ssbv_regs.sv
+++ b/rtl/ssbv_regs.sv
@@ -43,6 +43,7 @@ module ssbv_regs #(
     output logic [19:0]            sweep_period,
     output logic [15:0]            sweep_guard,
     output logic [7:0]             beam_mask,
+    output logic [7:0]             evm_limit,
     output logic [5:0][15:0]       bin_freq,
     output logic                   cmd_close,
     output logic                   cmd_clear,
@@ -68,7 +69,8 @@ module ssbv_regs #(
     input  logic                   ev_overrun,
     input  logic                   ev_drop,
     input  logic                   ev_record,
-    input  logic                   ev_crc_fail
+    input  logic                   ev_crc_fail,
+    input  logic                   ev_alarm
 );
 
     // Register targets, numbered as their word address where there is one
@@ -83,6 +85,7 @@ module ssbv_regs #(
     localparam logic [4:0] REG_SWEEP_PERIOD = 5'd8;
     localparam logic [4:0] REG_SWEEP_GUARD = 5'd9;
     localparam logic [4:0] REG_BEAM_MASK = 5'd10;
+    localparam logic [4:0] REG_EVM_LIMIT = 5'd11;
     localparam logic [4:0] REG_BIN_FREQ0 = 5'd12;
     localparam logic [4:0] REG_BANK_ADDR = 5'd20;
     localparam logic [4:0] REG_BANK_DATA = 5'd21;
@@ -95,7 +98,7 @@ module ssbv_regs #(
     localparam logic [1:0] OP_BANK_READ = 2'b10;
     localparam logic [1:0] OP_STAT_READ = 2'b11;
 
-    localparam logic [31:0] ID_VALUE = {24'h55B701, 8'(LANES)};
+    localparam logic [31:0] ID_VALUE = {24'h55B702, 8'(LANES)};
     localparam logic [3:0] LANE_LIMIT = 4'(LANES);
 
     // Unaligned addresses are not listed and answer SLVERR
@@ -109,14 +112,13 @@ module ssbv_regs #(
         end
         else if (word[13:5] == 9'd0) begin
             case (word[4:0])
-                5'd11,
                 5'd18,
                 5'd19: target = REG_NONE;
                 default: target = (word[4:0] <= REG_BANK_DATA) ? word[4:0] : REG_NONE;
             endcase
         end
         else if (word[13:5] == 9'd2) begin
-            if (word[4:0] <= 5'd6 || word[4:0] >= 5'd16) begin
+            if (word[4:0] <= 5'd7 || word[4:0] >= 5'd16) begin
                 target = REG_STATS;
             end
         end
@@ -158,8 +160,8 @@ module ssbv_regs #(
     logic        core_error;
 
     logic        ctrl_search_en;
-    logic [4:0]  irq_status;
-    logic [4:0]  irq_enable;
+    logic [5:0]  irq_status;
+    logic [5:0]  irq_enable;
     logic [11:0] bank_address;
 
     logic        core_in_reset;
@@ -180,13 +182,13 @@ module ssbv_regs #(
     logic [19:0] merged;
     logic [31:0] read_value;
     logic [31:0] status_value;
-    logic [4:0]  irq_clear;
+    logic [5:0]  irq_clear;
 
     // Core-side flops read by the register domain
     logic        core_reset_held;
     logic        access_done;
     logic [31:0] access_rdata;
-    logic [4:0]  event_held;
+    logic [5:0]  event_held;
 
     // Phase source for the core
     always_ff @(posedge clk_cfg) begin
@@ -390,13 +392,14 @@ module ssbv_regs #(
             REG_ID: read_value = ID_VALUE;
             REG_CTRL: read_value = {30'd0, lmax4, ctrl_search_en};
             REG_STATUS: read_value = status_value;
-            REG_IRQ_STATUS: read_value = {27'd0, irq_status};
-            REG_IRQ_ENABLE: read_value = {27'd0, irq_enable};
+            REG_IRQ_STATUS: read_value = {26'd0, irq_status};
+            REG_IRQ_ENABLE: read_value = {26'd0, irq_enable};
             REG_THRESHOLD: read_value = {16'd0, threshold};
             REG_SPAN: read_value = {25'd0, span};
             REG_SWEEP_PERIOD: read_value = {12'd0, sweep_period};
             REG_SWEEP_GUARD: read_value = {16'd0, sweep_guard};
             REG_BEAM_MASK: read_value = {24'd0, beam_mask};
+            REG_EVM_LIMIT: read_value = {24'd0, evm_limit};
             REG_BANK_ADDR: read_value = {20'd0, bank_address};
             default: begin
                 for (int b = 0; b < 6; b++) begin
@@ -417,12 +420,13 @@ module ssbv_regs #(
         if (rst_cfg) begin
             ctrl_search_en <= 1'b0;
             lmax4 <= 1'b0;
-            irq_enable <= 5'd0;
+            irq_enable <= 6'd0;
             threshold <= 16'h0100;
             span <= 7'd8;
             sweep_period <= 20'd38400;
             sweep_guard <= 16'd64;
             beam_mask <= 8'h0F;
+            evm_limit <= 8'hFF;
             bin_freq <= '0;
         end
         else if (write_local) begin
@@ -431,7 +435,7 @@ module ssbv_regs #(
                     ctrl_search_en <= merged[0];
                     lmax4 <= merged[1];
                 end
-                REG_IRQ_ENABLE: irq_enable <= merged[4:0];
+                REG_IRQ_ENABLE: irq_enable <= merged[5:0];
                 REG_THRESHOLD: threshold <= merged[15:0];
                 REG_SPAN: begin
                     if (merged[6:0] == 7'd0) begin
@@ -454,6 +458,7 @@ module ssbv_regs #(
                 end
                 REG_SWEEP_GUARD: sweep_guard <= merged[15:0];
                 REG_BEAM_MASK: beam_mask <= merged[7:0];
+                REG_EVM_LIMIT: evm_limit <= merged[7:0];
                 default: begin
                     for (int b = 0; b < 6; b++) begin
                         if (exec_target == REG_BIN_FREQ0 + 5'(b)) begin
@@ -479,11 +484,11 @@ module ssbv_regs #(
     end
 
     // Interrupts
-    assign irq_clear = (write_local & exec_target == REG_IRQ_STATUS) ? write_data[4:0] : 5'd0;
+    assign irq_clear = (write_local & exec_target == REG_IRQ_STATUS) ? write_data[5:0] : 6'd0;
 
     always_ff @(posedge clk_cfg) begin
         if (rst_cfg) begin
-            irq_status <= 5'd0;
+            irq_status <= 6'd0;
             cfg_irq <= 1'b0;
         end
         else begin
@@ -515,7 +520,7 @@ module ssbv_regs #(
     logic [2:0]  read_pipe;
     logic        complete;
     logic [31:0] lane_rdata;
-    logic [4:0]  events;
+    logic [5:0]  events;
 
     // Phase flag: the two copies of the toggle differ in the core cycles that end on a
     // clk_cfg edge. They carry no reset, so that a core reset never hides a phase cycle.
@@ -587,16 +592,16 @@ module ssbv_regs #(
     // them: an access that the core has carried out answers OKAY even if a core reset
     // follows, and an event is never lost to one.
     assign complete = ~rst_core & (write_issued | read_pipe[2]);
-    assign events = {ev_crc_fail, ev_record, ev_drop, ev_overrun, ev_sweep};
+    assign events = {ev_alarm, ev_crc_fail, ev_record, ev_drop, ev_overrun, ev_sweep};
 
     always_ff @(posedge clk_core) begin
         if (cfg_reset_seen) begin
             access_done <= 1'b0;
-            event_held <= 5'd0;
+            event_held <= 6'd0;
         end
         else begin
             access_done <= complete | (access_done & ~phase);
-            event_held <= events | (event_held & ~{5{phase}});
+            event_held <= events | (event_held & ~{6{phase}});
         end
     end
 
diff --git a/rtl/ssbv_report.sv b/rtl/ssbv_report.sv
index 45c66d8..9a12b7d 100644
--- a/rtl/ssbv_report.sv
+++ b/rtl/ssbv_report.sv
@@ -28,6 +28,7 @@ module ssbv_report #(
     input  logic [19:0] sweep_period,
     input  logic [15:0] sweep_guard,
     input  logic [7:0]  beam_mask,
+    input  logic [7:0]  evm_limit,
     input  logic        cmd_close,
     input  logic        cmd_clear,
     input  logic        cmd_realign,
@@ -42,6 +43,7 @@ module ssbv_report #(
     output logic        ev_sweep,
     output logic        ev_record,
     output logic        ev_crc_fail,
+    output logic        ev_alarm,
 
     // Statistics read port
     input  logic        stat_rd,
@@ -65,6 +67,11 @@ module ssbv_report #(
     assign rec_evm = rec_data[49:42];
     assign rec_timing = rec_data[41:26];
 
+    // Beam-quality alarm: a passing record above the limit
+    logic        alarm;
+
+    assign alarm = rec_valid & rec_crc & (rec_evm > evm_limit);
+
     // East register
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -205,6 +212,10 @@ module ssbv_report #(
         assign step = 2'd0;
     end
 
+    // Alarm figures of the open sweep, declared here for the close event
+    logic [7:0]       live_alarms;
+    logic [7:0]       live_alarm_beams;
+
     // Sweep count
 
     always_ff @(posedge clk) begin
@@ -217,11 +228,13 @@ module ssbv_report #(
             ev_sweep <= 1'b0;
             ev_record <= 1'b0;
             ev_crc_fail <= 1'b0;
+            ev_alarm <= 1'b0;
         end
         else begin
             ev_sweep <= close;
             ev_record <= rec_valid;
             ev_crc_fail <= rec_valid & ~rec_crc;
+            ev_alarm <= close & (live_alarms != 8'd0);
         end
     end
 
@@ -241,6 +254,7 @@ module ssbv_report #(
     logic [7:0][7:0]  live_beam_evm;
     logic [7:0][9:0]  live_beam_nid;
     logic [7:0][15:0] live_beam_timing;
+    logic [7:0][7:0]  live_beam_worst;
     logic [7:0]       hit;
     logic [7:0]       first;
 
@@ -276,6 +290,25 @@ module ssbv_report #(
         end
     end
 
+    // Alarms of the open sweep, counted like the other events
+    always_ff @(posedge clk) begin
+        if (count_clear) begin
+            live_alarms <= {7'd0, alarm};
+        end
+        else if (alarm & live_alarms != 8'hFF) begin
+            live_alarms <= live_alarms + 8'd1;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            live_alarm_beams <= 8'd0;
+        end
+        else begin
+            live_alarm_beams <= (restart ? 8'd0 : live_alarm_beams) | (hit & {8{alarm}});
+        end
+    end
+
     // Per-beam counts saturate at 255
     always_ff @(posedge clk) begin
         for (int b = 0; b < 8; b++) begin
@@ -286,6 +319,7 @@ module ssbv_report #(
                 if (first[b]) begin
                     live_beam_records[b] <= 8'd1;
                     live_beam_passes[b] <= {7'd0, rec_crc};
+                    live_beam_worst[b] <= rec_crc ? rec_evm : 8'd0;
                 end
                 else begin
                     if (live_beam_records[b] != 8'hFF) begin
@@ -294,6 +328,9 @@ module ssbv_report #(
                     if (rec_crc & live_beam_passes[b] != 8'hFF) begin
                         live_beam_passes[b] <= live_beam_passes[b] + 8'd1;
                     end
+                    if (rec_crc & rec_evm > live_beam_worst[b]) begin
+                        live_beam_worst[b] <= rec_evm;
+                    end
                 end
             end
         end
@@ -319,6 +356,9 @@ module ssbv_report #(
     logic [7:0][7:0]  snap_beam_evm;
     logic [7:0][9:0]  snap_beam_nid;
     logic [7:0][15:0] snap_beam_timing;
+    logic [7:0][7:0]  snap_beam_worst;
+    logic [7:0]       snap_alarms;
+    logic [7:0]       snap_alarm_beams;
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -326,12 +366,16 @@ module ssbv_report #(
             snap_seen <= 8'd0;
             snap_missing <= 8'd0;
             snap_failed <= 8'd0;
+            snap_alarms <= 8'd0;
+            snap_alarm_beams <= 8'd0;
         end
         else if (close) begin
             snap_valid <= 1'b1;
             snap_seen <= live_seen;
             snap_missing <= beam_mask & ~live_seen;
             snap_failed <= live_failed;
+            snap_alarms <= live_alarms;
+            snap_alarm_beams <= live_alarm_beams;
         end
     end
 
@@ -347,6 +391,7 @@ module ssbv_report #(
             snap_beam_evm <= live_beam_evm;
             snap_beam_nid <= live_beam_nid;
             snap_beam_timing <= live_beam_timing;
+            snap_beam_worst <= live_beam_worst;
         end
     end
 
@@ -383,10 +428,11 @@ module ssbv_report #(
             6'd4: read_value = snap_valid ? snap_drops : 32'd0;
             6'd5: read_value = snap_valid ? snap_overruns : 32'd0;
             6'd6: read_value = snap_valid ? snap_records : 32'd0;
+            6'd7: read_value = {16'd0, snap_alarm_beams, snap_alarms};
             default: begin
                 for (int b = 0; b < 8; b++) begin
                     if (read_word == 6'd16 + 6'(b) && snap_seen[b]) begin
-                        read_value = {8'd0, snap_beam_evm[b], snap_beam_passes[b], snap_beam_records[b]};
+                        read_value = {snap_beam_worst[b], snap_beam_evm[b], snap_beam_passes[b], snap_beam_records[b]};
                     end
                     if (read_word == 6'd24 + 6'(b) && snap_seen[b]) begin
                         read_value = {snap_beam_timing[b], 6'd0, snap_beam_nid[b]};
