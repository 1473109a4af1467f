diff --git a/rtl/sccc_dec.sv b/rtl/sccc_dec.sv
index bf1a8a0..090ffe0 100644
--- a/rtl/sccc_dec.sv
+++ b/rtl/sccc_dec.sv
@@ -254,6 +254,7 @@ module sccc_dec
     .core_rst      (core_rst),
     .preload       (preload),
     .preload_first (preload_first),
+    .last_pass     (last_pass),
     .step_valid    (step_valid),
     .step_outer    (step_outer),
     .step          (step),
@@ -330,6 +331,7 @@ module sccc_dec
     .clk                  (clk),
     .core_rst             (core_rst),
     .first_iteration      (first_iteration),
+    .last_pass            (last_pass),
     .read_address_valid   (read_address_valid),
     .read_address_outer   (read_address_outer),
     .read_bank            (read_bank),
diff --git a/rtl/sccc_permute.sv b/rtl/sccc_permute.sv
index 04e0a02..32923ee 100644
--- a/rtl/sccc_permute.sv
+++ b/rtl/sccc_permute.sv
@@ -8,6 +8,7 @@ module sccc_permute
   input  logic                                    clk,
   input  logic                                    core_rst,
   input  logic                                    first_iteration,
+  input  logic                                    last_pass,
 
   // Read address
   input  logic                                    read_address_valid,
@@ -66,9 +67,10 @@ module sccc_permute
   // ==========================================================================
 
   // Requests: the inner pass reads one outer-to-inner bank, the outer pass
-  // reads both inner-to-outer banks at its step.
-  assign o2i_read[0] = read_address_valid && !read_address_outer && !read_bank;
-  assign o2i_read[1] = read_address_valid && !read_address_outer && read_bank;
+  // reads both inner-to-outer banks at its step. The first iteration reads
+  // no outer-to-inner word, because the mask below replaces it by zero.
+  assign o2i_read[0] = read_address_valid && !read_address_outer && !read_bank && !first_iteration;
+  assign o2i_read[1] = read_address_valid && !read_address_outer && read_bank && !first_iteration;
   assign i2o_read[0] = read_address_valid && read_address_outer;
   assign i2o_read[1] = read_address_valid && read_address_outer;
 
@@ -158,7 +160,8 @@ module sccc_permute
     end
   end
 
-  // Output registers toward the macros
+  // Output registers toward the macros. The last pass writes no
+  // outer-to-inner word, because no later pass reads it.
   logic [1:0]                         i2o_write_next;
   logic [$clog2(EXTRINSIC_WORDS)-1:0] write_word_out;
   logic [EXTRINSIC_WIDTH-1:0]         write_first;
@@ -174,7 +177,7 @@ module sccc_permute
       o2i_write_both <= 1'b0;
     end else begin
       i2o_write      <= i2o_write_next;
-      o2i_write_both <= write_address_valid && write_address_outer;
+      o2i_write_both <= write_address_valid && write_address_outer && !last_pass;
     end
     if (write_address_valid) begin
       write_word_out <= write_word;
diff --git a/rtl/sccc_phase_update.sv b/rtl/sccc_phase_update.sv
index 4e0fa3a..ccc499f 100644
--- a/rtl/sccc_phase_update.sv
+++ b/rtl/sccc_phase_update.sv
@@ -11,6 +11,7 @@ module sccc_phase_update
   // Schedule from the sequencer
   input  logic                             preload,
   input  logic                             preload_first,
+  input  logic                             last_pass,
   input  logic                             step_valid,
   input  logic                             step_outer,
   input  logic [8:0]                       step,
@@ -121,9 +122,11 @@ module sccc_phase_update
     end
   end
 
-  // Memory port
-  assign read       = read_request;
-  assign write      = write_request;
+  // Memory port. A read of the first iteration and a write-back of the last
+  // pass are not sent to the macro: the mask replaces the word read, and no
+  // later pass reads the word written.
+  assign read       = read_request && !mask;
+  assign write      = write_request && !last_pass;
   assign address    = read_request ? {read_window, read_segment} : {write_window, pending_segment};
   assign write_data = pending_words[write_window];
 
