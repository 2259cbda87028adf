diff --git a/rtl/bmd_parser.sv b/rtl/bmd_parser.sv
index d918dbf..0628073 100644
--- a/rtl/bmd_parser.sv
+++ b/rtl/bmd_parser.sv
@@ -133,7 +133,7 @@ module bmd_parser (
   assign row_take = decide && is_row;
   assign row_start = row_take && !late_q;
   assign row_closed = header_last;
-  assign reg_write = decide && (packet_type == TYPE_REG) && header_last && (header_address < 4'd7);
+  assign reg_write = decide && (packet_type == TYPE_REG) && header_last && !header_address[3];
   assign underrun_event = row_take && late_q;
   assign cal_refused_event = decide && (packet_type == TYPE_CAL) && run;
 
@@ -154,7 +154,7 @@ module bmd_parser (
     stream_error_event = 1'b0;
     if (decide) begin
       if (packet_type == TYPE_REG) begin
-        stream_error_event = !header_last || (header_address >= 4'd7);
+        stream_error_event = !header_last || header_address[3];
       end else if (is_row) begin
         stream_error_event = header_last;
       end else if (packet_type > TYPE_REG) begin
diff --git a/rtl/bmd_regs.sv b/rtl/bmd_regs.sv
index 62177e8..d895981 100644
--- a/rtl/bmd_regs.sv
+++ b/rtl/bmd_regs.sv
@@ -4,13 +4,14 @@ module bmd_regs (
   input  logic        rst_sync_n,
 
   input  logic        write_valid,
-  input  logic [3:0]  write_address,      // 0 to 6, checked by the parser
+  input  logic [3:0]  write_address,      // 0 to 7, checked by the parser
   input  logic [7:0]  write_data,
   input  logic [5:0]  status_set,
 
   output logic        run,
   output logic        halo_w_enable,
   output logic        halo_e_enable,
+  output logic        blank,
   output logic [31:0] window_base,        // pass p in bits 8p+7:8p
   output logic [7:0]  window_step,
   output logic [5:0]  status
@@ -19,6 +20,7 @@ module bmd_regs (
   localparam logic [3:0] CONTROL = 4'd0;
   localparam logic [3:0] STEP    = 4'd5;
   localparam logic [3:0] STATUS  = 4'd6;
+  localparam logic [3:0] BLANK   = 4'd7;
 
   logic [5:0] status_clear;
 
@@ -30,6 +32,7 @@ module bmd_regs (
       run <= 1'b0;
       halo_w_enable <= 1'b0;
       halo_e_enable <= 1'b0;
+      blank <= 1'b0;
       window_base <= '0;
       window_step <= '0;
     end else if (write_valid) begin
@@ -46,6 +49,9 @@ module bmd_regs (
       if (write_address == STEP) begin
         window_step <= write_data[7:0];
       end
+      if (write_address == BLANK) begin
+        blank <= write_data[0];
+      end
     end
   end
 
diff --git a/rtl/bmd_slot_chain.sv b/rtl/bmd_slot_chain.sv
index 546420f..3bebab1 100644
--- a/rtl/bmd_slot_chain.sv
+++ b/rtl/bmd_slot_chain.sv
@@ -15,6 +15,7 @@ module bmd_slot_chain (
   input  logic        run,
   input  logic        halo_w_enable,
   input  logic        halo_e_enable,
+  input  logic        blank,              // every dose word of a pass that starts now is zero
   input  logic [31:0] window_base,        // pass p in bits 8p+7:8p
   input  logic [7:0]  window_step,
   input  logic [3:0]  slot_ready,         // complete with the pair's own row, one cycle behind
@@ -65,6 +66,8 @@ module bmd_slot_chain (
   logic       zero_q;
   logic       halo_w_q;
   logic       halo_e_q;
+  logic       blank_q;
+  logic       zero_entry;
 
   logic [8:0] word_sum;
   logic [7:0] word_next;
@@ -100,10 +103,12 @@ module bmd_slot_chain (
   // PAIR CHECK
   // The row numbers of the slots are compared with the new pair in the cycle of the strobe and
   // registered, so a pass checks its pair one cycle after it starts. The zero bit of pass cycle 0
-  // then skips stage 0 and enters the pipeline at stage 1.
+  // then skips stage 0 and enters the pipeline at stage 1. A pass that starts with BLANK set is
+  // zero in every cycle, as an incomplete pair is, but is no underrun.
   assign upper_row = pass_row_q + 2'd1;
   assign pair_ready = slot_ready[pass_row_q] && slot_ready[upper_row];
-  assign pass_zero = first_pipe[0] ? !pair_ready : zero_q;
+  assign zero_entry = !pair_ready || blank_q;
+  assign pass_zero = first_pipe[0] ? zero_entry : zero_q;
   assign underrun_event = first_pipe[0] && !pair_ready;
 
   // WINDOW WORD
@@ -150,9 +155,10 @@ module bmd_slot_chain (
       step_q <= window_step;
       halo_w_q <= halo_w_enable;
       halo_e_q <= halo_e_enable;
+      blank_q <= blank;
     end
     if (first_pipe[0]) begin
-      zero_q <= !pair_ready;
+      zero_q <= zero_entry;
     end
     if (issue_valid) begin
       word_q <= word_sum[8] ? 8'hff : word_sum[7:0];
@@ -170,7 +176,7 @@ module bmd_slot_chain (
     end else begin
       valid_pipe <= {valid_pipe[CONTROL_STAGES-2:0], issue_valid};
       first_pipe <= {first_pipe[CONTROL_STAGES-2:0], start};
-      zero_pipe <= {zero_pipe[CONTROL_STAGES-2:1], first_pipe[0] ? !pair_ready : zero_pipe[0], pass_active && pass_zero};
+      zero_pipe <= {zero_pipe[CONTROL_STAGES-2:1], first_pipe[0] ? zero_entry : zero_pipe[0], pass_active && pass_zero};
     end
   end
 
diff --git a/rtl/jabugo_bmd.sv b/rtl/jabugo_bmd.sv
index 86b1db1..242bca1 100644
--- a/rtl/jabugo_bmd.sv
+++ b/rtl/jabugo_bmd.sv
@@ -83,6 +83,7 @@ module jabugo_bmd #(
   // REGISTERS
   logic         run;
   logic         halo_w_enable;
+  logic         blank;
   logic         halo_e_enable;
   logic [31:0]  window_base;
   logic [7:0]   window_step;
@@ -297,6 +298,7 @@ module jabugo_bmd #(
     .status_set    (status_set),
     .run           (run),
     .halo_w_enable (halo_w_enable),
+    .blank         (blank),
     .halo_e_enable (halo_e_enable),
     .window_base   (window_base),
     .window_step   (window_step),
@@ -325,6 +327,7 @@ module jabugo_bmd #(
     .slot_e_row         (slot_e_row),
     .run                (run),
     .halo_w_enable      (halo_w_enable),
+    .blank              (blank),
     .halo_e_enable      (halo_e_enable),
     .window_base        (window_base),
     .window_step        (window_step),
