--- a/rtl/minv_reset.sv
+++ b/rtl/minv_reset.sv
@@ -24,6 +24,8 @@
   logic core_request;
   logic core_request_seen;
   logic core_request_echo;
+  logic core_request_pending;
+  logic core_request_echo_live;
 
   // Pin synchronizers
   minv_sync u_core_pin (
@@ -55,12 +57,26 @@
   // and the pin has risen. The core's crossing logic leaves reset only once
   // the register domain has seen the request withdrawn, so the core never
   // takes an image transfer that the register domain started before it saw
-  // the reset. The register reset needs no request, since its minimum length
-  // covers the core's view of it.
+  // the reset. A request is raised only while the echo of the one before is
+  // low, so that an echo still high from an earlier reset never clears it.
+  // A reset that meets such an echo is held as pending, which also holds the
+  // core's crossing logic in reset, and raises the request once the echo has
+  // fallen. While the register domain is in reset, its side of the crossings
+  // is held by that reset, so the request is raised without waiting for the
+  // echo; at power-up this also gives the request a value. The register
+  // reset needs no request, since its minimum length covers the core's view
+  // of it.
+  assign core_request_echo_live = core_request_echo & reg_seen_n;
+
   always_ff @(posedge clk) begin
     if (!core_sync_n) begin
+      core_request_pending <= 1'b1;
+    end else if (core_request && core_request_echo) begin
+      core_request_pending <= 1'b0;
+    end
+    if ((core_request_pending || !core_sync_n) && !core_request_echo_live) begin
       core_request <= 1'b1;
-    end else if (core_request_echo) begin
+    end else if (core_request && core_request_echo && core_sync_n) begin
       core_request <= 1'b0;
     end
   end
@@ -87,7 +103,8 @@
     core_root_n      <= core_sync_n;
     core_unit_rst_n  <= core_root_n;
     tile_rst_n       <= {8{core_root_n}};
-    core_cross_rst_n <= core_sync_n & reg_seen_n & ~core_request & ~core_request_echo;
+    core_cross_rst_n <= core_sync_n & reg_seen_n & ~core_request_pending & ~core_request
+                        & ~core_request_echo;
   end
 
   // Register tree
