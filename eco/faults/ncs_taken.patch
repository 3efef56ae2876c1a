deliberate test bug: a bad Ncs is counted but still taken into the register (prach_corr_params, the rule on Ncs above 139)

--- a/rtl/prach_corr_params.sv
+++ b/rtl/prach_corr_params.sv
@@ -57,7 +57,7 @@
   assign bad_root = is_root && (cmd_data[7:0] == 8'd0 || cmd_data[7:0] > 8'(TONES - 1));
   assign bad_ncs = is_cyclic && cmd_data[7:0] > 8'(TONES);
   assign names_active = active_valid && set_index == active_set;
-  assign take = cmd_valid && known && !names_active && !bad_root && !bad_ncs;
+  assign take = cmd_valid && known && !names_active && !bad_root;
 
   // Addresses the unit does not have are refused and counted by the top's
   // decoder, so they never arrive here.
