diff --git a/rtl/sccc_phase_update.sv b/rtl/sccc_phase_update.sv
index ccc499f..f07046b 100644
--- a/rtl/sccc_phase_update.sv
+++ b/rtl/sccc_phase_update.sv
@@ -122,10 +122,17 @@ module sccc_phase_update
     end
   end
 
+  // Read mask one register late
+  logic mask_late;
+
+  always_ff @(posedge clk) begin
+    mask_late <= mask;
+  end
+
   // Memory port. A read of the first iteration and a write-back of the last
   // pass are not sent to the macro: the mask replaces the word read, and no
   // later pass reads the word written.
-  assign read       = read_request && !mask;
+  assign read       = read_request && !mask_late;
   assign write      = write_request && !last_pass;
   assign address    = read_request ? {read_window, read_segment} : {write_window, pending_segment};
   assign write_data = pending_words[write_window];
