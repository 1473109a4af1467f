// ----------------------------------------------------------------------------
// sccc_dec_xcheck_tb.sv: four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sccc_dec_xcheck_tb;

  localparam int BEATS_IN  = 256;
  localparam int BEATS_OUT = 32;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  longint       cycle = 0;

  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [5:0]   scan_out;

  sccc_dec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (6'b000000),
    .scan_out       (scan_out)
  );

  symbol_source u_source (
    .clk           (clk),
    .cycle         (cycle),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready)
  );

  decision_sink u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.625 clk = ~clk;

  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #10.006;
      ring_clk = 1'b0;
      #10.007;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // rst_n is low from time zero, so the core reset has reached every
  // register by the sixth clk edge and the node's by the second ring edge.
  int  errors = 0;
  int  ring_edges = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk)
    if (cycle >= 5 && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}))
      fail($sformatf("unknown control output: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast));

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_edges >= 1 && $isunknown(ring_out_valid))
      fail("unknown ring_out_valid");
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  // The first burst of the basic case
  logic [127:0] symbols   [3 * BEATS_IN];
  logic [31:0]  decisions [3 * BEATS_OUT];
  logic [63:0]  bursts    [3];
  logic [63:0]  burst;

  initial begin
    logic [1023:0] bits;
    logic [7:0]    status;
    $readmemh("tests/cases/basic.sym.hex", symbols);
    $readmemh("tests/cases/basic.dec.hex", decisions);
    $readmemh("tests/cases/basic.burst.hex", bursts);
    burst = bursts[0];

    // Both resets at their minimum lengths, from an unknown start
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      u_ring.release_reset(3);
    join
    repeat (4) @(posedge clk);
    u_sink.enabled = 1'b1;

    u_ring.expect_read(7'h18, 8'h0C, "CSCALE after reset");
    u_ring.read(7'h0A, status);
    if (status !== 8'h01 && status !== 8'h02)
      fail($sformatf("STATUS after reset: got 0x%02h, expected 0x01 or 0x02", status));

    // One burst, so unwritten memory words meet the decoder once
    for (int n = 0; n < BEATS_IN; n++)
      u_source.push(symbols[n], n == 0 ? burst[15:0] : 16'h0000, n == BEATS_IN - 1, 0);
    for (int n = 0; n < BEATS_OUT; n++)
      bits[32*n +: 32] = decisions[n];
    u_sink.expect_burst(bits, burst[15:0], "basic#0");
    while (u_sink.pending() > 0 && cycle < 20000)
      @(posedge clk);
    if (u_sink.pending() > 0)
      fail("the burst did not leave");

    errors += u_sink.errors + u_ring.errors;
    if (errors == 0 && u_sink.checked == 1)
      $display("BENCH PASS");
    else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
