--- a/rtl/bmd_slot_chain.sv
+++ b/rtl/bmd_slot_chain.sv
@@ -107,7 +107,7 @@
   // zero in every cycle, as an incomplete pair is, but is no underrun.
   assign upper_row = pass_row_q + 2'd1;
   assign pair_ready = slot_ready[pass_row_q] && slot_ready[upper_row];
-  assign zero_entry = !pair_ready || blank_q;
+  assign zero_entry = !pair_ready || blank;
   assign pass_zero = first_pipe[0] ? zero_entry : zero_q;
   assign underrun_event = first_pipe[0] && !pair_ready;
 
