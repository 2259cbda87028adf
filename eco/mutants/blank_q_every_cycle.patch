--- a/rtl/bmd_slot_chain.sv
+++ b/rtl/bmd_slot_chain.sv
@@ -155,8 +155,8 @@
       step_q <= window_step;
       halo_w_q <= halo_w_enable;
       halo_e_q <= halo_e_enable;
-      blank_q <= blank;
     end
+    blank_q <= blank;
     if (first_pipe[0]) begin
       zero_q <= zero_entry;
     end
