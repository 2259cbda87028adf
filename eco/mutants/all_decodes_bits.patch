--- a/rtl/bmd_regs.sv
+++ b/rtl/bmd_regs.sv
@@ -24,7 +24,7 @@
 
   logic [5:0] status_clear;
 
-  assign status_clear = (write_valid && (write_address == STATUS)) ? write_data[5:0] : 6'd0;
+  assign status_clear = (write_valid && (write_address[2:0] == STATUS[2:0])) ? write_data[5:0] : 6'd0;
 
   // CONTROL AND WINDOW
   always_ff @(posedge clk) begin
@@ -36,20 +36,20 @@
       window_base <= '0;
       window_step <= '0;
     end else if (write_valid) begin
-      if (write_address == CONTROL) begin
+      if (write_address[2:0] == CONTROL[2:0]) begin
         run <= write_data[0];
         halo_w_enable <= write_data[1];
         halo_e_enable <= write_data[2];
       end
       for (int p = 0; p < 4; p++) begin
-        if (write_address == 4'(p + 1)) begin
+        if (write_address[2:0] == 3'(p + 1)) begin
           window_base[8*p +: 8] <= write_data[7:0];
         end
       end
-      if (write_address == STEP) begin
+      if (write_address[2:0] == STEP[2:0]) begin
         window_step <= write_data[7:0];
       end
-      if (write_address == BLANK) begin
+      if (write_address[2:0] == BLANK[2:0]) begin
         blank <= write_data[0];
       end
     end
