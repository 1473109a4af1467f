// ----------------------------------------------------------------------------
// ring_chain_tb.sv: two chained ring nodes, frames and register map
// ----------------------------------------------------------------------------

module ring_chain_tb;
  import sccc_pkg::*;

  localparam int RING_NODES = 2;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic       clk           = 1'b0;
  logic       rst_n         = 1'b0;
  logic       ring_clk      = 1'b0;
  logic       ring_rst_n    = 1'b0;
  logic [7:0] ring_in_data  = 8'h00;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_valid;

  always #625 clk = !clk;

  initial begin
    #3100;
    forever #10000 ring_clk = !ring_clk;
  end

  `include "ring_master.svh"

  // ==========================================================================
  // Two nodes, each with its own core side
  // ==========================================================================

  logic       core_rst;
  logic [7:0] link_data  [RING_NODES+1];
  logic       link_valid [RING_NODES+1];

  logic [RING_NODES-1:0] burst_auto  = '0;
  logic [RING_NODES-1:0] burst_start = '0;
  logic [RING_NODES-1:0] burst_done  = '0;
  logic [RING_NODES-1:0] malformed   = '0;

  logic [31:0] active_table [RING_NODES];
  logic [4:0]  active_scale [RING_NODES];

  assign link_data[0]   = ring_in_data;
  assign link_valid[0]  = ring_in_valid;
  assign ring_out_data  = link_data[RING_NODES];
  assign ring_out_valid = link_valid[RING_NODES];

  sccc_reset_sync u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .core_rst (core_rst)
  );

  for (genvar n = 0; n < RING_NODES; n++) begin : g_node
    logic        offer;
    logic        ack;
    logic        loaded;
    logic        core_in_reset;
    logic [31:0] committed_table;
    logic [4:0]  committed_scale;
    logic [7:0]  bursts_gray;
    logic [7:0]  malformed_gray;

    sccc_ring_node u_ring (
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_rst_n),
      .ring_in_data    (link_data[n]),
      .ring_in_valid   (link_valid[n]),
      .ring_out_data   (link_data[n+1]),
      .ring_out_valid  (link_valid[n+1]),
      .offer           (offer),
      .committed_table (committed_table),
      .committed_scale (committed_scale),
      .ack             (ack),
      .loaded          (loaded),
      .core_in_reset   (core_in_reset),
      .bursts_gray     (bursts_gray),
      .malformed_gray  (malformed_gray)
    );

    sccc_config_capture u_config (
      .clk             (clk),
      .core_rst        (core_rst),
      .burst_start     (burst_start[n]),
      .idle            (1'b0),
      .offer           (offer),
      .committed_table (committed_table),
      .committed_scale (committed_scale),
      .active_table    (active_table[n]),
      .active_scale    (active_scale[n]),
      .ack             (ack),
      .loaded          (loaded),
      .core_in_reset   (core_in_reset)
    );

    sccc_status_counters u_status (
      .clk            (clk),
      .core_rst       (core_rst),
      .burst_done     (burst_done[n]),
      .malformed      (malformed[n]),
      .bursts_gray    (bursts_gray),
      .malformed_gray (malformed_gray)
    );

    // Burst starts at random, about one in sixteen cycles
    always @(negedge clk) begin
      burst_start[n] = burst_auto[n] && $urandom_range(15, 0) == 0;
    end
  end

  // No beat leaves a node while the ring is in reset
  logic ring_reset_seen = 1'b0;

  always @(posedge ring_clk) begin
    ring_reset_seen <= !ring_rst_n;
    if (ring_reset_seen && !ring_rst_n) begin
      for (int n = 1; n <= RING_NODES; n++) begin
        if (link_valid[n] !== 1'b0) begin
          fail("reset_quiet", $sformatf("node %0d drives a beat in ring reset", n - 1));
        end
      end
    end
  end

  // ==========================================================================
  // Register model
  // ==========================================================================

  localparam logic [7:0] STATUS_IDLE = 8'h02;

  logic [3:0] model_table  [RING_NODES][8];
  logic [4:0] model_scale  [RING_NODES];
  logic [3:0] model_ctable [RING_NODES][8];
  logic [4:0] model_cscale [RING_NODES];
  logic [7:0] model_bursts    [RING_NODES];
  logic [7:0] model_malformed [RING_NODES];

  function automatic logic [31:0] packed_table(input logic [3:0] entries[8]);
    logic [31:0] table_bits;
    for (int i = 0; i < 8; i++) begin
      table_bits[4*i +: 4] = entries[i];
    end
    return table_bits;
  endfunction

  task automatic model_ring_reset(input int node);
    for (int i = 0; i < 8; i++) begin
      model_table[node][i]  = DEFAULT_TABLE[4*i +: 4];
      model_ctable[node][i] = DEFAULT_TABLE[4*i +: 4];
    end
    model_scale[node]  = DEFAULT_SCALE;
    model_cscale[node] = DEFAULT_SCALE;
  endtask

  task automatic model_commit(input int node);
    model_ctable[node] = model_table[node];
    model_cscale[node] = model_scale[node];
  endtask

  // Every register of the map against the model
  task automatic check_map(input string check, input int node, input logic [7:0] status);
    for (int i = 0; i < 8; i++) begin
      ring_expect(check, node, 7'h00 + 7'(i), {4'h0, model_table[node][i]});
      ring_expect(check, node, 7'h10 + 7'(i), {4'h0, model_ctable[node][i]});
    end
    ring_expect(check, node, 7'h08, {3'b000, model_scale[node]});
    ring_expect(check, node, 7'h18, {3'b000, model_cscale[node]});
    ring_expect(check, node, 7'h09, 8'h00);
    ring_expect(check, node, 7'h0A, status);
    ring_expect(check, node, 7'h20, model_bursts[node]);
    ring_expect(check, node, 7'h21, model_malformed[node]);
  endtask

  task automatic check_core(input string check, input int node);
    if (active_table[node] !== packed_table(model_ctable[node])
        || active_scale[node] !== model_cscale[node]) begin
      fail(check, $sformatf("core %0d holds %08h/%0d, committed %08h/%0d", node,
                            active_table[node], active_scale[node],
                            packed_table(model_ctable[node]), model_cscale[node]));
    end
  endtask

  // Polls STATUS until the offer has been taken
  task automatic wait_status(input string check, input int node, input logic [7:0] wanted);
    logic [7:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(node, 7'h0A, value);
      if (value === wanted) begin
        return;
      end
    end
    fail(check, $sformatf("node %0d STATUS stays 0x%02h, expected 0x%02h", node, value, wanted));
  endtask

  task automatic pulse_counters(input int node, input int bursts, input int discards);
    for (int i = 0; i < bursts || i < discards; i++) begin
      @(negedge clk);
      burst_done[node] = i < bursts;
      malformed[node]  = i < discards;
      @(negedge clk);
      burst_done[node] = 1'b0;
      malformed[node]  = 1'b0;
    end
    model_bursts[node]    = model_bursts[node] + 8'(bursts);
    model_malformed[node] = model_malformed[node] + 8'(discards);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [7:0]  value;
  logic [7:0]  reply[3];
  logic [7:0]  beats[$];
  ring_beat_t  replies[$];
  int unsigned sent;

  localparam logic [6:0] UNMAPPED[9] = '{7'h0B, 7'h0C, 7'h0F, 7'h19, 7'h1F, 7'h22, 7'h3F, 7'h40, 7'h7F};

  initial begin
    // Both resets from the power-up state, with beats offered during the reset
    for (int n = 0; n < RING_NODES; n++) begin
      model_ring_reset(n);
      model_bursts[n]    = 8'h00;
      model_malformed[n] = 8'h00;
    end
    ring_reset_hold(4);
    #(RING_DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h00;
    ring_edge();
    ring_in_data  = 8'h81;
    ring_edge();
    ring_in_data  = 8'h5A;
    #2700 rst_n = 1'b1;
    ring_edge();
    ring_in_valid = 1'b0;
    ring_rst_n    = 1'b1;
    burst_auto = '1;

    // Defaults
    for (int n = 0; n < RING_NODES; n++) begin
      wait_status("default_offer", n, STATUS_IDLE);
      check_map("defaults", n, STATUS_IDLE);
      check_core("core_defaults", n);
    end

    // Shadow writes with unused bits set, each node its own values
    for (int n = 0; n < RING_NODES; n++) begin
      for (int i = 0; i < 8; i++) begin
        value = 8'($urandom);
        ring_write(n, 7'h00 + 7'(i), value);
        model_table[n][i] = value[3:0];
      end
      value = 8'($urandom) | 8'he0;
      ring_write(n, 7'h08, value);
      model_scale[n] = value[4:0];
    end
    for (int n = 0; n < RING_NODES; n++) begin
      check_map("shadow_write", n, STATUS_IDLE);
    end

    // Read-only and unmapped registers
    for (int i = 0; i < 8; i++) begin
      ring_write(0, 7'h10 + 7'(i), 8'hFF);
    end
    ring_write(0, 7'h18, 8'hFF);
    ring_write(0, 7'h20, 8'h55);
    ring_write(0, 7'h21, 8'h55);
    ring_write(0, 7'h0A, 8'hFB);
    foreach (UNMAPPED[i]) begin
      ring_frame(8'h00, {1'b0, UNMAPPED[i]}, 8'hA5, 1'b0, reply);
      expect_byte("unmapped_read", reply[2], 8'hA5, $sformatf("read of 0x%02h", UNMAPPED[i]));
      expect_byte("reply_hop", reply[0], 8'h80, "unmapped read hop");
      ring_write(0, UNMAPPED[i], 8'h3C);
    end
    check_map("read_only", 0, STATUS_IDLE);
    check_map("read_only", 1, STATUS_IDLE);

    // Commit on the far node alone, then on the near one
    ring_write(1, 7'h09, 8'h00);
    model_commit(1);
    wait_status("commit", 1, STATUS_IDLE);
    check_map("commit", 1, STATUS_IDLE);
    check_map("commit_other_node", 0, STATUS_IDLE);
    check_core("core_commit", 1);
    check_core("core_commit_other_node", 0);
    ring_write(0, 7'h09, 8'h00);
    model_commit(0);
    wait_status("commit", 0, STATUS_IDLE);
    check_core("core_commit", 0);

    // A second commit while the first is pending
    burst_auto[0] = 1'b0;
    ring_write(0, 7'h03, 8'h0E);
    model_table[0][3] = 4'hE;
    ring_write(0, 7'h09, 8'h00);
    model_commit(0);
    ring_expect("pending", 0, 7'h0A, 8'h01);
    ring_write(0, 7'h08, 8'h01);
    model_scale[0] = 5'd1;
    ring_write(0, 7'h09, 8'h00);
    check_map("rejected", 0, 8'h05);
    ring_write(0, 7'h0A, 8'hFB);
    ring_expect("rejected_sticky", 0, 7'h0A, 8'h05);
    ring_write(0, 7'h0A, 8'h04);
    ring_expect("rejected_clear", 0, 7'h0A, 8'h01);
    burst_auto[0] = 1'b1;
    wait_status("commit_after_reject", 0, STATUS_IDLE);
    check_core("core_commit_after_reject", 0);

    // Counters at 2**k - 1, where Gray bit k - 1 alone is set, so that each
    // synchronized bit is read alone
    for (int k = 1; k <= 8; k++) begin
      for (int n = 0; n < RING_NODES; n++) begin
        pulse_counters(n, 1 << (k - 1), 1 << (k - 1));
      end
      repeat (3) @(posedge ring_clk);
      for (int n = 0; n < RING_NODES; n++) begin
        ring_expect("counter_bits", n, 7'h20, model_bursts[n]);
        ring_expect("counter_bits", n, 7'h21, model_malformed[n]);
      end
    end

    // Counters past the wrap
    pulse_counters(0, 300, 7);
    pulse_counters(1, 5, 259);
    repeat (3) @(posedge ring_clk);
    for (int n = 0; n < RING_NODES; n++) begin
      ring_expect("counters", n, 7'h20, model_bursts[n]);
      ring_expect("counters", n, 7'h21, model_malformed[n]);
    end

    // Frames beyond the ring return without the done bit
    ring_frame(8'h02, 8'h00, 8'h77, 1'b0, reply);
    expect_byte("beyond_ring", reply[0], 8'h00, "hop of a frame for node 2");
    expect_byte("beyond_ring", reply[2], 8'h77, "data of a frame for node 2");
    ring_frame(8'h7F, 8'h88, 8'h11, 1'b0, reply);
    expect_byte("beyond_ring", reply[0], 8'h7D, "hop of a frame for node 127");
    expect_byte("beyond_ring", reply[1], 8'h88, "command of a frame for node 127");
    expect_byte("beyond_ring", reply[2], 8'h11, "data of a frame for node 127");

    // Done frames pass unchanged
    ring_frame(8'h80, 8'h80, 8'h09, 1'b0, reply);
    expect_byte("done_frame", reply[0], 8'h80, "done hop");
    expect_byte("done_frame", reply[2], 8'h09, "done data");
    ring_frame(8'h81, 8'h00, 8'h33, 1'b0, reply);
    expect_byte("done_frame", reply[0], 8'h81, "done hop with a count");
    expect_byte("done_frame", reply[2], 8'h33, "done read data");

    // Cut frames are forwarded and not acted on
    beats = '{8'h00, 8'h80};
    ring_send(beats, 1'b0, replies, sent);
    if (replies.size() != 2 || replies[0].data !== 8'h80 || replies[1].data !== 8'h80) begin
      fail("cut_frame", "two-beat frame not forwarded as it arrived");
    end
    beats = '{8'h01};
    ring_send(beats, 1'b0, replies, sent);
    if (replies.size() != 1 || replies[0].data !== 8'h80) begin
      fail("cut_frame", "one-beat frame not forwarded as it arrived");
    end
    beats = '{8'h00, 8'h81};
    ring_send(beats, 1'b0, replies, sent);
    beats = '{8'h02, 8'h00, 8'h00};
    ring_send(beats, 1'b0, replies, sent);
    if (replies.size() != 3 || replies[0].data !== 8'h00 || replies[2].data !== 8'h00) begin
      fail("cut_frame", "frame after a cut frame not forwarded unchanged");
    end
    check_map("cut_frame", 0, STATUS_IDLE);
    check_map("cut_frame", 1, STATUS_IDLE);

    // Frames back to back, the second one for the far node
    beats = '{8'h00, 8'h82, 8'h06, 8'h01, 8'h08, 8'h00};
    ring_send(beats, 1'b0, replies, sent);
    model_table[0][2] = 4'h6;
    if (replies.size() != 6 || replies[3].data !== 8'h80
        || replies[5].data !== {3'b000, model_scale[1]}) begin
      fail("back_to_back", "second frame of a pair not served");
    end
    check_map("back_to_back", 0, STATUS_IDLE);

    // Ring reset in mid-frame, beats sent during it, a write in the first
    // cycle after it
    fork
      begin
        beats = '{8'h00, 8'h81, 8'h0F, 8'h00, 8'h82, 8'h0F};
        ring_send(beats, 1'b0, replies, sent);
      end
      begin
        repeat (2) @(posedge ring_clk);
        ring_reset_hold(3);
      end
    join
    for (int n = 0; n < RING_NODES; n++) begin
      model_ring_reset(n);
    end
    ring_frame(8'h01, 8'h85, 8'h0B, 1'b1, reply);
    expect_byte("first_cycle_write", reply[0], 8'h80, "hop of the first frame after reset");
    model_table[1][5] = 4'hB;
    ring_reset_hold(3);
    ring_frame(8'h00, 8'h08, 8'h00, 1'b1, reply);
    expect_byte("first_cycle_read", reply[0], 8'h80, "hop of the first read after reset");
    expect_byte("first_cycle_read", reply[2], {3'b000, DEFAULT_SCALE}, "first read after reset");
    model_table[1][5] = DEFAULT_TABLE[23:20];
    for (int n = 0; n < RING_NODES; n++) begin
      wait_status("ring_reset_offer", n, STATUS_IDLE);
      check_map("ring_reset", n, STATUS_IDLE);
      check_core("core_ring_reset", n);
    end

    // Core reset alone at its minimum length, ring traffic going on
    ring_write(1, 7'h07, 8'h09);
    model_table[1][7] = 4'h9;
    ring_write(1, 7'h09, 8'h00);
    model_commit(1);
    wait_status("commit", 1, STATUS_IDLE);
    fork
      begin
        ring_expect("core_reset_traffic", 1, 7'h07, 8'h09);
      end
      begin
        @(posedge ring_clk);
        #5300 rst_n = 1'b0;
        #10000 rst_n = 1'b1;
      end
    join
    for (int n = 0; n < RING_NODES; n++) begin
      model_bursts[n]    = 8'h00;
      model_malformed[n] = 8'h00;
      wait_status("core_reset_offer", n, STATUS_IDLE);
      check_map("core_reset", n, STATUS_IDLE);
      check_core("core_reset", n);
    end

    finish_bench("ring_chain_tb");
  end

endmodule
