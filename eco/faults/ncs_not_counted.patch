deliberate test bug: a bad Ncs is refused but not counted (prach_corr_params, the rule on Ncs above 139)

--- a/rtl/prach_corr_params.sv
+++ b/rtl/prach_corr_params.sv
@@ -65,7 +65,7 @@
     if (!rst_n) begin
       refused <= 1'b0;
     end else begin
-      refused <= cmd_valid && known && (names_active || bad_root || bad_ncs);
+      refused <= cmd_valid && known && (names_active || bad_root);
     end
   end
 
