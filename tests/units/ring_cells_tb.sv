// ----------------------------------------------------------------------------
// ring_cells_tb.sv: synchronizer, reset synchronizer and clock gate
// ----------------------------------------------------------------------------

module ring_cells_tb;

  logic clk         = 1'b0;
  logic enable      = 1'b0;
  logic test_enable = 1'b0;
  logic rst_n       = 1'b1;
  logic scan_en     = 1'b0;
  logic [3:0] data_in = 4'h0;
  logic [3:0] data_out;
  logic gated_clk;
  logic core_rst;

  always #625 clk = !clk;

  int errors = 0;

  task automatic fail(input string check, input string message);
    $display("%0t ERROR [%s] %s", $time, check, message);
    errors++;
  endtask

  sccc_sync #(.WIDTH(4)) u_sync (
    .clk      (clk),
    .data_in  (data_in),
    .data_out (data_out)
  );

  sccc_reset_sync u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .core_rst (core_rst)
  );

  sccc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Two edges from input to output, nothing more and nothing less
  logic [3:0] data_history [2];

  always @(posedge clk) begin
    if ($time > 5000 && data_out !== data_history[1]) begin
      fail("sync_two_stages", $sformatf("output %h, input two edges back %h", data_out, data_history[1]));
    end
    data_history[1] = data_history[0];
    data_history[0] = data_in;
  end

  // Every gated pulse is a whole clk high phase, and only when the enable
  // was high before the rising edge.
  int   gated_pulses   = 0;
  int   enabled_edges  = 0;
  logic enable_at_edge = 1'b0;
  realtime gated_rise;

  always @(negedge clk) begin
    enable_at_edge = enable || test_enable;
  end

  always @(posedge clk) begin
    if (enable_at_edge) begin
      enabled_edges++;
    end
  end

  always @(posedge gated_clk) begin
    gated_pulses++;
    gated_rise = $realtime;
    if (!clk) begin
      fail("gate_glitch", "gated clock rose while clk was low");
    end
  end

  always @(negedge gated_clk) begin
    if ($realtime - gated_rise != 625) begin
      fail("gate_glitch", $sformatf("gated pulse of %0t ps", $realtime - gated_rise));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int cycles;

  initial begin
    // Synchronizer and clock gate: the enable moves after the rising edge as
    // from a flop, and also inside the high phase, where it must do nothing.
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      #100;
      data_in = 4'($urandom);
      enable  = $urandom_range(1, 0) == 1;
      test_enable = i > 1500 && $urandom_range(3, 0) == 0;
      if ($urandom_range(3, 0) == 0) begin
        #($urandom_range(400, 1));
        enable = !enable;
        #($urandom_range(100, 1));
        enable = !enable;
      end
    end
    @(negedge clk);
    if (gated_pulses != enabled_edges || gated_pulses < 500) begin
      fail("gate_count", $sformatf("%0d gated pulses for %0d enabled edges", gated_pulses, enabled_edges));
    end

    // Reset asserted and released through exactly two edges
    for (int i = 0; i < 20; i++) begin
      #($urandom_range(1249, 1));
      rst_n = 1'b0;
      @(posedge clk);
      #1;
      cycles = 1;
      while (!core_rst && cycles < 10) begin
        @(posedge clk);
        #1;
        cycles++;
      end
      if (cycles != 2) begin
        fail("reset_sync", $sformatf("reset asserted after %0d edges", cycles));
      end
      repeat (8) @(posedge clk);
      #($urandom_range(1249, 1));
      rst_n = 1'b1;
      @(posedge clk);
      #1;
      cycles = 1;
      while (core_rst && cycles < 10) begin
        @(posedge clk);
        #1;
        cycles++;
      end
      if (cycles != 2) begin
        fail("reset_sync", $sformatf("reset released after %0d edges", cycles));
      end
    end

    // Scan shift holds the reset tree quiet
    scan_en = 1'b1;
    rst_n   = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (core_rst !== 1'b0) begin
      fail("reset_scan", "core reset asserted in scan shift");
    end
    scan_en = 1'b0;
    #1;
    if (core_rst !== 1'b1) begin
      fail("reset_scan", "core reset not asserted after scan shift");
    end

    if (errors == 0) begin
      $display("PASS ring_cells_tb (%0d gated pulses)", gated_pulses);
      $finish;
    end else begin
      $display("FAIL ring_cells_tb: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
