diff --git a/tb/README.rst b/tb/README.rst
index 795ef37..275d37a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,7 +21,7 @@ File                       Content
 ``sccc_dec_xcheck_tb.sv``  four-state reset run (section 4)
 =========================  ==========================================================
 
-Three assertions on signals inside the design are kept apart from this bench
+Four assertions on signals inside the design are kept apart from this bench
 and bound in by a build of their own (section 6).
 
 ``clk`` runs at the period given by ``+period_ns``. ``ring_clk`` runs at
@@ -188,11 +188,11 @@ word is read twice without a write between the reads.
 6. Design assertions
 --------------------
 
-Three assertions watch signals inside the design. They are bound into the
+Four assertions watch signals inside the design. They are bound into the
 RTL modules with ``bind`` and built only by ``tb/assertions``, because the
 bench that sign-off builds must not reach inside ``dut``, and it also runs
 on the netlists, which hold none of these modules. The script builds the
-bench of ``design.json`` with the three files below and runs its twelve
+bench of ``design.json`` with the four files below and runs its twelve
 runs in Verilator and in the simulator (``tools/``). Run it from the top of
 the repository::
 
@@ -220,24 +220,51 @@ File                           Bound into                        Assertion
 ``extrinsic_read_check.sv``    ``sccc_dec``, once for each of    no word is read a second time before it   reads
                                ``u_i2o_even``, ``u_i2o_odd``,    is written again
                                ``u_o2i_even`` and ``u_o2i_odd``
+``memory_schedule_check.sv``   ``sccc_dec``                      the seven SRAM macros see the accesses    accesses in
+                                                                 of the memory schedule of the metal-only  judged
+                                                                 ECO level, in every pass and in every     bursts and
+                                                                 burst that completes                      loads
 =============================  ================================  ========================================  ============
 
 The read check watches the request ports of each extrinsic memory wrapper
 (``read``, ``write`` and ``address``), which the permutation network drives.
 A request with ``write`` set is a write, as in the wrapper, and one with
 ``read`` alone is a read. The check covers all four banks, across passes
-and bursts. The first inner pass of a burst counts, because its
-outer-to-inner reads reach the macros although the multiplexer replaces
-their data by zero, and those words were written by the last outer pass of
-the burst before. The record of reads is cleared while ``core_rst`` is
-high, since a reset can stop a pass halfway and the next first inner pass
-then reads words that were not written again. Without that clearing the
-check fails in the ``core_reset`` and ``both_resets`` runs, on the
-outer-to-inner banks alone.
-
-Each assertion was seen to fail on a copy of the RTL with one planted
-change, given below with the first message of the ``twice`` run in
-Verilator.
+and bursts. On this level the first inner pass of a burst sends no
+outer-to-inner read to the wrappers and the last outer pass sends no
+outer-to-inner write, so an inner pass reads only words that the outer
+pass before it in the same burst has written. The record of reads is
+cleared while ``core_rst`` is high, since a reset can stop a pass halfway.
+The clearing changes no result on this level. Without it the
+``core_reset`` and ``both_resets`` runs still pass, because the first outer
+pass after a reset writes every outer-to-inner word before the next read.
+
+The memory schedule check counts the accesses that each macro takes at its
+own clock, from its ``ce_in`` and ``we_in`` pins, and judges them against
+the memory schedule of the metal-only ECO level (specification section 7.4)
+in windows set by the sequencer's ``burst_start``, ``preload``, step stream,
+``iteration`` and ``burst_done``. A pass of the outer-to-inner banks starts
+two cycles after its first step, where its first read lands behind the
+address and macro input registers, and ends where the next pass starts. The
+last write of an outer pass lands two cycles before that. A pass of the
+phase memory starts with its first preload read, two cycles after
+``preload``, and ends at the next preload, because its last write-backs
+land in the first three cycles of the outer pass. A burst closes one cycle
+after ``burst_done``. An access outside every burst, or an outer-to-inner
+access in a burst before its first pass, is an error. A burst is judged
+only if no core reset falls between its start and ``burst_done``, and
+accesses that land during a reset are not counted. The specification's
+channel buffer figures share each burst's accesses between the two halves,
+which alternate from burst to burst. The check therefore expects 2,048
+reads of the burst's own half, none of the other half, and 256 writes in
+its load. A load counts the writes that its half took since the half's
+previous burst started or since reset. It is not judged behind a framing
+fault (``MALFORMED``), because a discarded burst may have written the same
+half.
+
+Each of the first three assertions was seen to fail on a copy of the RTL
+with one planted change, given below with the first message of the
+``twice`` run in Verilator.
 
 ==================================================  ============================================================
 Planted change                                      First message
@@ -257,3 +284,15 @@ All 24 runs failed on each copy, while the simulator's runs, which go on
 past a failed assertion, still ended with ``BENCH PASS``. With the old
 index, all eight stores read index ``ENTRIES`` (31 inner, 15 outer) for the
 16 cycles of the first and of the last sub-window of every pass.
+
+The memory schedule check was seen to fail on the frozen design's RTL and on
+a copy that takes the phase read mask from a register one cycle behind the
+mask. The first messages of the ``twice`` run in Verilator were
+``u_o2i_even: 256 reads in the inner pass of iteration 1, expected 0`` at
+1,174 ns and ``u_phase: 127 reads in the inner pass of iteration 2,
+expected 128`` at 2,533 ns. With the late mask every burst after the first
+reads one phase word in iteration 1 and 127 in iteration 2, and so keeps
+its 896 phase reads. Only the first burst after a reset, whose mask starts
+set, falls to 895. All 24 runs failed on both copies, and the simulator's
+runs on the frozen RTL still ended with ``BENCH PASS``. ``make
+metal-assertions-selftest`` repeats both cases.
diff --git a/tb/assertions b/tb/assertions
index 714da3a..fc9ffd3 100755
--- a/tb/assertions
+++ b/tb/assertions
@@ -12,7 +12,7 @@ out=${OUT:-build/tb/assertions}
 rtl=${RTL_DIR:-rtl}
 sim=${BENCH_SIM:-tools/bench_sim}
 jobs=${JOBS:-4}
-checks="tb/boundary_index_check.sv tb/outer_write_check.sv tb/extrinsic_read_check.sv"
+checks="tb/boundary_index_check.sv tb/outer_write_check.sv tb/extrinsic_read_check.sv tb/memory_schedule_check.sv"
 
 for tool in verilator python3 "${sim%% *}"; do
   if [ ! -x "$tool" ] && ! command -v "$tool" > /dev/null; then
@@ -68,7 +68,7 @@ run() {
 }
 
 # A run passes with exit 0, BENCH PASS, no error line, and a non-zero count
-# on every assertion line of each of the three checks.
+# on every assertion line of each of the four checks.
 judge() {
   local log=$out/$1.log
   local verdict=PASS
@@ -79,8 +79,8 @@ judge() {
   counts=$(awk '
     /^ASSERTION / { lines[$2]++; total[$2] += $3; if ($3 == 0) zero[$2] = 1 }
     END {
-      split("boundary_index outer_write_bank extrinsic_reads", names, " ")
-      for (n = 1; n <= 3; n++) {
+      split("boundary_index outer_write_bank extrinsic_reads memory_schedule", names, " ")
+      for (n = 1; n <= 4; n++) {
         name = names[n]
         printf "  %s %d/%d", name, lines[name], total[name]
         if (lines[name] == 0 || zero[name]) bad = 1
diff --git a/tb/memory_schedule_check.sv b/tb/memory_schedule_check.sv
new file mode 100644
index 0000000..4859300
--- /dev/null
+++ b/tb/memory_schedule_check.sv
@@ -0,0 +1,368 @@
+// ----------------------------------------------------------------------------
+// memory_schedule_check.sv: SRAM accesses per pass and per burst
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module memory_schedule_check (
+  input  logic       clk,
+  input  logic       rst,
+  input  logic [6:0] macro_clock,
+  input  logic [6:0] macro_enable,
+  input  logic [6:0] macro_write,
+  input  logic       burst_start,
+  input  logic       burst_done,
+  input  logic       decode_half,
+  input  logic       preload,
+  input  logic       step_valid,
+  input  logic       step_outer,
+  input  logic [8:0] step,
+  input  logic [2:0] iteration,
+  input  logic       malformed
+);
+
+  localparam int MACROS   = 7;
+  localparam int CHBUF_0  = 0;
+  localparam int CHBUF_1  = 1;
+  localparam int I2O_EVEN = 2;
+  localparam int I2O_ODD  = 3;
+  localparam int O2I_EVEN = 4;
+  localparam int O2I_ODD  = 5;
+  localparam int PHASE    = 6;
+
+  // Accesses per pass and per burst at four windows
+  localparam int ITERATIONS    = 8;
+  localparam int O2I_PASS      = 256;
+  localparam int PHASE_PASS    = 128;
+  localparam int CHANNEL_READS = 2048;
+  localparam int CHANNEL_LOAD  = 256;
+  localparam int I2O_BURST     = 2048;
+  localparam int O2I_BURST     = 1792;
+  localparam int PHASE_BURST   = 896;
+
+  string names [MACROS] = '{"u_chbuf_0", "u_chbuf_1", "u_i2o_even", "u_i2o_odd",
+                            "u_o2i_even", "u_o2i_odd", "u_phase"};
+
+  initial
+    assert (sccc_pkg::WINDOWS == 4)
+      else $error("access figures are those of four windows, the design has %0d", sccc_pkg::WINDOWS);
+
+  // ==========================================================================
+  // Accesses at each macro's own clock
+  // ==========================================================================
+
+  longint read_total  [MACROS];
+  longint write_total [MACROS];
+
+  for (genvar m = 0; m < MACROS; m++) begin : g_macro
+    longint reads  = 0;
+    longint writes = 0;
+
+    always @(posedge macro_clock[m]) begin
+      if (macro_enable[m] && macro_write[m]) begin
+        writes <= writes + 1;
+      end else if (macro_enable[m]) begin
+        reads <= reads + 1;
+      end
+    end
+
+    assign read_total[m]  = reads;
+    assign write_total[m] = writes;
+  end
+
+  // ==========================================================================
+  // Check state
+  // ==========================================================================
+
+  logic   armed        = 1'b0;
+  logic   rst_previous = 1'b0;
+  longint checked      = 0;
+  longint seen_reads   [MACROS] = '{default: 0};
+  longint seen_writes  [MACROS] = '{default: 0};
+  longint new_reads    [MACROS];
+  longint new_writes   [MACROS];
+
+  // Sequencer events, delayed to the edge of their first access
+  logic [1:0]      start_delay;
+  logic [1:0]      half_delay;
+  logic [1:0]      preload_delay;
+  logic [1:0]      inner_delay;
+  logic [1:0]      outer_delay;
+  logic [1:0][2:0] iteration_delay;
+  logic            done_delay;
+
+  // Burst
+  logic   burst_open   = 1'b0;
+  logic   burst_half;
+  int     burst_number = 0;
+  longint burst_reads  [MACROS];
+  longint burst_writes [MACROS];
+  longint load_writes  [2];
+  logic   load_faulted [2];
+
+  // Inner pass of the phase memory
+  logic   phase_open = 1'b0;
+  int     phase_pass;
+  longint phase_reads;
+  longint phase_writes;
+
+  // Pass of the outer-to-inner banks
+  logic   o2i_open = 1'b0;
+  logic   o2i_outer;
+  int     o2i_iteration;
+  int     inner_passes;
+  int     outer_passes;
+  longint o2i_reads  [2];
+  longint o2i_writes [2];
+
+  // ==========================================================================
+  // Judgement
+  // ==========================================================================
+
+  task automatic judge(input string macro, input string what, input longint count, input longint expected);
+    assert (count == expected)
+      else $error("%s: %0d %s, expected %0d", macro, count, what, expected);
+  endtask
+
+  task automatic close_phase();
+    if (phase_open) begin
+      judge(names[PHASE], $sformatf("reads in the inner pass of iteration %0d", phase_pass),
+            phase_reads, phase_pass == 1 ? 0 : PHASE_PASS);
+      judge(names[PHASE], $sformatf("writes in the inner pass of iteration %0d", phase_pass),
+            phase_writes, phase_pass == ITERATIONS ? 0 : PHASE_PASS);
+    end
+    phase_open = 1'b0;
+  endtask
+
+  task automatic close_o2i();
+    if (o2i_open) begin
+      for (int bank = 0; bank < 2; bank++) begin
+        if (o2i_outer) begin
+          judge(names[O2I_EVEN + bank], $sformatf("writes in the outer pass of iteration %0d", o2i_iteration),
+                o2i_writes[bank], o2i_iteration == ITERATIONS ? 0 : O2I_PASS);
+          judge(names[O2I_EVEN + bank], $sformatf("reads in the outer pass of iteration %0d", o2i_iteration),
+                o2i_reads[bank], 0);
+        end else begin
+          judge(names[O2I_EVEN + bank], $sformatf("reads in the inner pass of iteration %0d", o2i_iteration),
+                o2i_reads[bank], o2i_iteration == 1 ? 0 : O2I_PASS);
+          judge(names[O2I_EVEN + bank], $sformatf("writes in the inner pass of iteration %0d", o2i_iteration),
+                o2i_writes[bank], 0);
+        end
+      end
+      if (o2i_outer) begin
+        outer_passes++;
+      end else begin
+        inner_passes++;
+      end
+    end
+    o2i_open = 1'b0;
+  endtask
+
+  task automatic open_o2i(input logic outer, input int number);
+    close_o2i();
+    assert (burst_open && number == phase_pass && number == inner_passes + (outer ? 0 : 1))
+      else $error("%s pass of iteration %0d out of order in burst %0d", outer ? "outer" : "inner", number, burst_number);
+    o2i_open      = 1'b1;
+    o2i_outer     = outer;
+    o2i_iteration = number;
+    o2i_reads     = '{0, 0};
+    o2i_writes    = '{0, 0};
+  endtask
+
+  task automatic close_burst();
+    string what;
+    close_phase();
+    close_o2i();
+    if (burst_open) begin
+      what = $sformatf("in burst %0d", burst_number);
+      judge(names[CHBUF_0 + burst_half], {"reads ", what}, burst_reads[CHBUF_0 + burst_half], CHANNEL_READS);
+      judge(names[CHBUF_0 + !burst_half], {"reads ", what}, burst_reads[CHBUF_0 + !burst_half], 0);
+      for (int m = I2O_EVEN; m <= I2O_ODD; m++) begin
+        judge(names[m], {"reads ", what}, burst_reads[m], I2O_BURST);
+        judge(names[m], {"writes ", what}, burst_writes[m], I2O_BURST);
+      end
+      for (int m = O2I_EVEN; m <= O2I_ODD; m++) begin
+        judge(names[m], {"reads ", what}, burst_reads[m], O2I_BURST);
+        judge(names[m], {"writes ", what}, burst_writes[m], O2I_BURST);
+      end
+      judge(names[PHASE], {"reads ", what}, burst_reads[PHASE], PHASE_BURST);
+      judge(names[PHASE], {"writes ", what}, burst_writes[PHASE], PHASE_BURST);
+      judge("sequencer", {"inner passes ", what}, inner_passes, ITERATIONS);
+      judge("sequencer", {"outer passes ", what}, outer_passes, ITERATIONS);
+      for (int m = 0; m < MACROS; m++) begin
+        checked += burst_reads[m] + burst_writes[m];
+      end
+    end
+    burst_open = 1'b0;
+  endtask
+
+  // The writes of a burst's load are those that its half took since the
+  // half's previous burst started, or since reset. A discarded burst may
+  // also have written that half, so a load behind a framing fault is not
+  // counted.
+  task automatic open_burst(input logic half);
+    close_burst();
+    burst_number++;
+    if (!load_faulted[half]) begin
+      judge(names[CHBUF_0 + half], $sformatf("writes in the load of burst %0d", burst_number),
+            load_writes[half], CHANNEL_LOAD);
+      checked += load_writes[half];
+    end
+    load_writes[half]  = 0;
+    load_faulted[half] = 1'b0;
+    burst_open   = 1'b1;
+    burst_half   = half;
+    inner_passes = 0;
+    outer_passes = 0;
+    phase_pass   = 0;
+    for (int m = 0; m < MACROS; m++) begin
+      burst_reads[m]  = 0;
+      burst_writes[m] = 0;
+    end
+  endtask
+
+  // ==========================================================================
+  // Every clock edge
+  // ==========================================================================
+
+  // The totals change at the macro clock edges, so the accesses of one edge
+  // are read at the next clk edge. They are judged against the windows that
+  // held at their own edge, and before this edge moves any window.
+  always @(posedge clk) begin
+
+    // Accesses at the previous edge
+    for (int m = 0; m < MACROS; m++) begin
+      new_reads[m]   = read_total[m] - seen_reads[m];
+      new_writes[m]  = write_total[m] - seen_writes[m];
+      seen_reads[m]  = read_total[m];
+      seen_writes[m] = write_total[m];
+    end
+
+    // Attribution to the windows. An access in flight when the reset came
+    // lands in the reset and is not judged.
+    if (armed && !rst_previous) begin
+      for (int m = CHBUF_0; m <= CHBUF_1; m++) begin
+        load_writes[m] += new_writes[m];
+        if (new_reads[m] != 0) begin
+          assert (burst_open)
+            else $error("%s: read outside a burst", names[m]);
+          burst_reads[m] += new_reads[m];
+        end
+      end
+      for (int m = I2O_EVEN; m <= PHASE; m++) begin
+        if (new_reads[m] + new_writes[m] != 0) begin
+          assert (burst_open)
+            else $error("%s: access outside a burst", names[m]);
+          burst_reads[m]  += new_reads[m];
+          burst_writes[m] += new_writes[m];
+        end
+      end
+      for (int bank = 0; bank < 2; bank++) begin
+        if (new_reads[O2I_EVEN + bank] + new_writes[O2I_EVEN + bank] != 0) begin
+          assert (!burst_open || o2i_open)
+            else $error("%s: access outside a pass", names[O2I_EVEN + bank]);
+          o2i_reads[bank]  += new_reads[O2I_EVEN + bank];
+          o2i_writes[bank] += new_writes[O2I_EVEN + bank];
+        end
+      end
+      phase_reads  += new_reads[PHASE];
+      phase_writes += new_writes[PHASE];
+    end
+
+    // Reset: the burst in decode is not judged, and the halves start empty
+    if (rst) begin
+      armed        = 1'b1;
+      burst_open   = 1'b0;
+      phase_open   = 1'b0;
+      o2i_open     = 1'b0;
+      load_writes  = '{0, 0};
+      load_faulted = '{1'b0, 1'b0};
+    end else if (armed) begin
+
+      // Burst end, one edge after burst_done, since the last pass has
+      // landed its writes by then
+      if (done_delay) begin
+        close_burst();
+      end
+
+      // Burst start, at the first preload read
+      if (start_delay[1]) begin
+        open_burst(half_delay[1]);
+      end
+
+      // Phase memory: an inner pass runs from its preload reads to the next
+      // preload, because its last write-backs land in the first cycles of
+      // the outer pass
+      if (preload_delay[1]) begin
+        close_phase();
+        assert (burst_open)
+          else $error("phase preload outside a burst");
+        phase_open   = 1'b1;
+        phase_pass   = phase_pass + 1;
+        phase_reads  = 0;
+        phase_writes = 0;
+      end
+
+      // Outer-to-inner banks: a pass runs from its first read, two edges
+      // after its first step, to the first read of the next pass
+      if (inner_delay[1]) begin
+        open_o2i(1'b0, int'(iteration_delay[1]) + 1);
+      end
+      if (outer_delay[1]) begin
+        open_o2i(1'b1, int'(iteration_delay[1]) + 1);
+      end
+
+      // Framing fault
+      if (malformed) begin
+        load_faulted = '{1'b1, 1'b1};
+      end
+    end
+
+    // Event delays
+    if (rst) begin
+      start_delay   = '0;
+      preload_delay = '0;
+      inner_delay   = '0;
+      outer_delay   = '0;
+      done_delay    = 1'b0;
+    end else begin
+      start_delay     = {start_delay[0], burst_start};
+      half_delay      = {half_delay[0], decode_half};
+      preload_delay   = {preload_delay[0], preload};
+      inner_delay     = {inner_delay[0], step_valid && !step_outer && step == '0};
+      outer_delay     = {outer_delay[0], step_valid && step_outer && step == '0};
+      iteration_delay = {iteration_delay[0], iteration};
+      done_delay      = burst_done;
+    end
+    rst_previous = rst;
+  end
+
+  final
+    $display("ASSERTION memory_schedule %0d %m", checked);
+
+endmodule
+
+// Macro pins, index 0 to 6: u_chbuf_0, u_chbuf_1, u_i2o_even, u_i2o_odd,
+// u_o2i_even, u_o2i_odd, u_phase
+bind sccc_dec memory_schedule_check u_memory_schedule (
+  .clk          (clk),
+  .rst          (core_rst),
+  .macro_clock  ({u_phase.u_macro.clk, u_o2i_odd.u_macro.clk, u_o2i_even.u_macro.clk,
+                  u_i2o_odd.u_macro.clk, u_i2o_even.u_macro.clk, u_chbuf_1.u_macro.clk,
+                  u_chbuf_0.u_macro.clk}),
+  .macro_enable ({u_phase.u_macro.ce_in, u_o2i_odd.u_macro.ce_in, u_o2i_even.u_macro.ce_in,
+                  u_i2o_odd.u_macro.ce_in, u_i2o_even.u_macro.ce_in, u_chbuf_1.u_macro.ce_in,
+                  u_chbuf_0.u_macro.ce_in}),
+  .macro_write  ({u_phase.u_macro.we_in, u_o2i_odd.u_macro.we_in, u_o2i_even.u_macro.we_in,
+                  u_i2o_odd.u_macro.we_in, u_i2o_even.u_macro.we_in, u_chbuf_1.u_macro.we_in,
+                  u_chbuf_0.u_macro.we_in}),
+  .burst_start  (u_sequencer.burst_start),
+  .burst_done   (u_sequencer.burst_done),
+  .decode_half  (u_sequencer.decode_half),
+  .preload      (u_sequencer.preload),
+  .step_valid   (u_sequencer.step_valid),
+  .step_outer   (u_sequencer.step_outer),
+  .step         (u_sequencer.step),
+  .iteration    (u_sequencer.iteration),
+  .malformed    (u_loader.malformed)
+);
