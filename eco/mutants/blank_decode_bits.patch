--- a/rtl/bmd_regs.sv
+++ b/rtl/bmd_regs.sv
@@ -49,7 +49,7 @@
       if (write_address == STEP) begin
         window_step <= write_data[7:0];
       end
-      if (write_address == BLANK) begin
+      if (write_address[2:0] == BLANK[2:0]) begin
         blank <= write_data[0];
       end
     end
