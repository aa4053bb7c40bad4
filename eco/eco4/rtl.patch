--- a/rtl/minv_reset.sv
+++ b/rtl/minv_reset.sv
@@ -61,15 +61,18 @@
   // low, so that an echo still high from an earlier reset never clears it.
   // A reset that meets such an echo is held as pending, which also holds the
   // core's crossing logic in reset, and raises the request once the echo has
-  // fallen. While the register domain is in reset, its side of the crossings
-  // is held by that reset, so the request is raised without waiting for the
-  // echo; at power-up this also gives the request a value. The register
-  // reset needs no request, since its minimum length covers the core's view
-  // of it.
+  // fallen. A register reset, as the core sees it, is held as pending too,
+  // and while it lasts the request is raised without waiting for the echo,
+  // since that reset holds the register side of the crossings. Once it has
+  // ended and the echo is high, the request is withdrawn as after a core
+  // reset, and both sides of the crossings leave reset in the same order.
+  // The register reset thus gives the pending flag and the request their
+  // first values at power-up, however it overlaps the core reset, and its
+  // minimum length lets the echo follow the request before it ends.
   assign core_request_echo_live = core_request_echo & reg_seen_n;
 
   always_ff @(posedge clk) begin
-    if (!core_sync_n) begin
+    if (!core_sync_n || !reg_seen_n) begin
       core_request_pending <= 1'b1;
     end else if (core_request && core_request_echo) begin
       core_request_pending <= 1'b0;
