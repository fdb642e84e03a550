--- a/rtl/sfe_derotator.sv
+++ b/rtl/sfe_derotator.sv
@@ -99,7 +99,8 @@
       y_q <= '0;
     end else begin
       y_i <= choice_i[carry_i];
-      y_q <= choice_q[2'(carry_q + 2'sd1)];
+      // unsigned, because a size cast keeps the sign and a carry of +1 would index element -2
+      y_q <= choice_q[2'($unsigned(carry_q + 2'sd1))];
     end
   end
 
@@ -110,7 +111,7 @@
       y_first_q <= '0;
     end else begin
       y_first_i <= choice_i[carry_i];
-      y_first_q <= choice_q[2'(carry_q + 2'sd1)];
+      y_first_q <= choice_q[2'($unsigned(carry_q + 2'sd1))];
     end
   end
 
