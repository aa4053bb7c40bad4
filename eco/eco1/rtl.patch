--- a/rtl/minv_regs.sv
+++ b/rtl/minv_regs.sv
@@ -89,7 +89,7 @@
   // Configuration
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
-      enable <= 1'b1;
+      enable <= 1'b0;
     end else if (write_control) begin
       enable <= reg_wdata[0];
     end
