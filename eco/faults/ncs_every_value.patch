deliberate test bug: the Ncs compare is stuck at 1, so every cyclic packet is refused (prach_corr_params, the rule on Ncs above 139)

--- a/rtl/prach_corr_params.sv
+++ b/rtl/prach_corr_params.sv
@@ -55,7 +55,7 @@
   assign is_occasion = !cmd_addr[7] && group == 4'd3 && fdm == 2'd0;
   assign known = is_root || is_cyclic || is_threshold || is_occasion;
   assign bad_root = is_root && (cmd_data[7:0] == 8'd0 || cmd_data[7:0] > 8'(TONES - 1));
-  assign bad_ncs = is_cyclic && cmd_data[7:0] > 8'(TONES);
+  assign bad_ncs = is_cyclic;
   assign names_active = active_valid && set_index == active_set;
   assign take = cmd_valid && known && !names_active && !bad_root && !bad_ncs;
 
