--- a/rtl/top/mcf_top_registers.sv
+++ b/rtl/top/mcf_top_registers.sv
@@ -203,7 +203,9 @@
     end
   end
 
-  // Status and error record
+  // Status and error record. ERROR_INFO keeps the ID of the first error beat
+  // after a core reset or a STATUS.axi_error clear; a beat in the cycle of a
+  // clear wins, and its ID is loaded.
   logic axi_error;
   logic [15:0] error_count;
   logic [AXI_ID_BITS-1:0] error_latest;
@@ -223,7 +225,9 @@
       end else if (error_count != 16'hffff) begin
         error_count <= error_count + 1'b1;
       end
-      error_latest <= error_id;
+      if (!axi_error || status_clear) begin
+        error_latest <= error_id;
+      end
     end else if (status_clear) begin
       axi_error <= 1'b0;
       error_count <= '0;
