// ----------------------------------------------------------------------------
// ring_handover_tb.sv: configuration hand-over across the two clocks
// ----------------------------------------------------------------------------

module ring_handover_tb;
  import sccc_pkg::*;

  localparam int RING_NODES = 1;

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

  // Ring clock, its high phase stretched on request to move its phase
  int ring_stretch = 0;

  initial begin
    #3100;
    forever begin
      #10000 ring_clk = 1'b1;
      #(10000 + ring_stretch) ring_clk = 1'b0;
      ring_stretch = 0;
    end
  end

  `include "ring_master.svh"

  // ==========================================================================
  // Node and core side
  // ==========================================================================

  logic        core_rst;
  logic        offer;
  logic        ack;
  logic        loaded;
  logic        core_in_reset;
  logic [31:0] committed_table;
  logic [4:0]  committed_scale;
  logic [31:0] active_table;
  logic [4:0]  active_scale;
  logic        burst_start;
  logic        core_idle = 1'b0;

  sccc_reset_sync u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .core_rst (core_rst)
  );

  sccc_ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .offer           (offer),
    .committed_table (committed_table),
    .committed_scale (committed_scale),
    .ack             (ack),
    .loaded          (loaded),
    .core_in_reset   (core_in_reset),
    .bursts_gray     (8'h00),
    .malformed_gray  (8'h00)
  );

  sccc_config_capture u_config (
    .clk             (clk),
    .core_rst        (core_rst),
    .burst_start     (burst_start),
    .idle            (core_idle),
    .offer           (offer),
    .committed_table (committed_table),
    .committed_scale (committed_scale),
    .active_table    (active_table),
    .active_scale    (active_scale),
    .ack             (ack),
    .loaded          (loaded),
    .core_in_reset   (core_in_reset)
  );

  // ==========================================================================
  // Burst starts
  // ==========================================================================

  logic burst_auto         = 1'b0;
  logic burst_auto_pulse   = 1'b0;
  logic burst_single_pulse = 1'b0;
  int   burst_gap          = 0;

  assign burst_start = burst_auto_pulse || burst_single_pulse;

  // Pulses change on the falling edge, clear of the edge that samples them
  always @(negedge clk) begin
    burst_auto_pulse = 1'b0;
    if (burst_auto) begin
      if (burst_gap == 0) begin
        burst_auto_pulse = 1'b1;
        burst_gap        = $urandom_range(40, 3);
      end else begin
        burst_gap = burst_gap - 1;
      end
    end
  end

  task automatic burst_pulse_after(input int cycles);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    burst_single_pulse = 1'b1;
    @(negedge clk);
    burst_single_pulse = 1'b0;
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  typedef logic [36:0] config_t;

  // Off until the power-up resets are over, from a random start state
  logic    checks_on = 1'b0;
  config_t offered_set;
  int      offers = 0;
  int      copies = 0;

  // Set on offer, sampled just after the offer rises
  always @(posedge offer) begin
    #1;
    offered_set = {committed_scale, committed_table};
    offers++;
  end

  // Every copy the core makes is the whole set of the latest offer
  logic    ack_before   = 1'b0;
  logic    burst_before = 1'b0;
  logic    idle_before  = 1'b0;
  logic    rst_before   = 1'b0;
  config_t active_before;

  // Burst start and reset as sampled by the edge
  always @(posedge clk) begin
    burst_before = burst_start;
    idle_before  = core_idle;
    rst_before   = u_config.rst;
  end

  always @(negedge clk) begin
    if (checks_on && ack && !ack_before) begin
      copies++;
      if ({active_scale, active_table} !== offered_set) begin
        fail("copy_whole_set", $sformatf("core copied %010h, offered %010h",
                                         {active_scale, active_table}, offered_set));
      end
    end
    if (checks_on && {active_scale, active_table} !== active_before && !burst_before
        && !idle_before && !rst_before) begin
      fail("active_stable", "active set changed in a burst without a burst start or reset");
    end
    ack_before    = ack;
    active_before = {active_scale, active_table};
  end

  // The committed set changes only at an accepted commit or in the third
  // ring reset cycle, and an offer rises only when none is outstanding.
  config_t committed_before;
  logic    outstanding_before = 1'b0;
  logic    offer_before       = 1'b0;
  logic    ring_rst_n_before  = 1'b0;
  int      reset_streak       = 1;

  always @(negedge ring_clk) begin
    if (checks_on && {committed_scale, committed_table} !== committed_before) begin
      if (!(ring_rst_n_before && offer && !offer_before && !outstanding_before)
          && !(!ring_rst_n_before && reset_streak == 3)) begin
        fail("committed_frozen", $sformatf("committed set changed to %010h (offer %0b, ack_sync %0b, reset cycle %0d)",
                                           {committed_scale, committed_table}, offer_before,
                                           outstanding_before, ring_rst_n_before ? 0 : reset_streak));
      end
    end
    if (checks_on && offer && !offer_before && outstanding_before) begin
      fail("offer_four_phase", "offer raised while the last one was outstanding");
    end
    committed_before   = {committed_scale, committed_table};
    outstanding_before = offer || u_ring.ack_sync;
    offer_before       = offer;
    ring_rst_n_before  = ring_rst_n;
    reset_streak       = ring_rst_n ? 0 : reset_streak + 1;
  end

  // ==========================================================================
  // Configuration sets
  // ==========================================================================

  localparam config_t DEFAULT_SET = {DEFAULT_SCALE, DEFAULT_TABLE};

  // Every entry differs from the default, so a mixture always shows.
  function automatic config_t random_set();
    config_t set;
    for (int i = 0; i < 8; i++) begin
      set[4*i +: 4] = DEFAULT_TABLE[4*i +: 4] ^ 4'($urandom_range(15, 1));
    end
    set[36:32] = DEFAULT_SCALE ^ 5'($urandom_range(31, 1));
    return set;
  endfunction

  task automatic write_set(input config_t set);
    for (int i = 0; i < 8; i++) begin
      ring_write(0, 7'h00 + 7'(i), {4'h0, set[4*i +: 4]});
    end
    ring_write(0, 7'h08, {3'b000, set[36:32]});
  endtask

  task automatic check_committed_reads(input string check, input config_t set);
    for (int i = 0; i < 8; i++) begin
      ring_expect(check, 0, 7'h10 + 7'(i), {4'h0, set[4*i +: 4]});
    end
    ring_expect(check, 0, 7'h18, {3'b000, set[36:32]});
  endtask

  task automatic check_active(input string check, input config_t set);
    if ({active_scale, active_table} !== set) begin
      fail(check, $sformatf("core holds %010h, expected %010h", {active_scale, active_table}, set));
    end
  endtask

  task automatic wait_status(input string check, input logic [7:0] wanted);
    logic [7:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(0, 7'h0A, value);
      if (value === wanted) begin
        return;
      end
    end
    fail(check, $sformatf("STATUS stays 0x%02h, expected 0x%02h", value, wanted));
  endtask

  // Beats on consecutive cycles, returning in the cycle that takes the last
  task automatic drive_beats(input logic [7:0] beats[$]);
    foreach (beats[i]) begin
      ring_edge();
      ring_in_valid = 1'b1;
      ring_in_data  = beats[i];
    end
    ring_edge();
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // Drives the commit frame up to its data byte; the caller's next ring_clk
  // edge applies it.
  task automatic commit_frame_start();
    ring_edge();
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h00;
    ring_edge();
    ring_in_data  = 8'h89;
    ring_edge();
    ring_in_data  = 8'h00;
  endtask

  task automatic frame_end();
    ring_edge();
    ring_in_valid = 1'b0;
  endtask

  task automatic core_reset_pulse(input int delay_ps, input int clk_cycles);
    #(delay_ps);
    rst_n = 1'b0;
    #(clk_cycles * 1250);
    rst_n = 1'b1;
  endtask

  // First frame after a ring reset, a write or a read of a table entry
  task automatic first_cycle_access(input int entry, input bit write, input logic [3:0] value);
    logic [7:0] reply[3];
    ring_frame(8'h00, {write, 7'(entry)}, {4'h0, value}, 1'b1, reply);
    expect_byte("first_cycle", reply[0], 8'h80, "hop of the first frame after ring reset");
    if (write) begin
      ring_expect("first_cycle", 0, 7'(entry), {4'h0, value});
    end else begin
      expect_byte("first_cycle", reply[2], {4'h0, DEFAULT_TABLE[4*entry +: 4]},
                  "read in the first cycle after ring reset");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  config_t    set_a;
  config_t    set_b;
  config_t    current;
  logic [7:0] value;
  int         iterations;
  int         rejections;

  initial begin
    // Both resets from the power-up state
    ring_reset(4);
    #4100 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checks_on  = 1'b1;
    burst_auto = 1'b1;
    wait_status("power_up", 8'h02);
    check_active("power_up", DEFAULT_SET);
    check_committed_reads("power_up", DEFAULT_SET);

    // Commit, then a shadow write before the burst start
    for (int i = 0; i < 8; i++) begin
      ring_stretch = $urandom_range(1249, 0);
      burst_auto   = 1'b0;
      set_a = random_set();
      write_set(set_a);
      ring_write(0, 7'h09, 8'h00);
      set_b = random_set();
      ring_write(0, 7'(i), {4'h0, set_b[4*i +: 4]});
      ring_write(0, 7'h08, {3'b000, set_b[36:32]});
      ring_expect("shadow_after_commit", 0, 7'h0A, 8'h01);
      burst_pulse_after($urandom_range(20, 0));
      wait_status("shadow_after_commit", 8'h02);
      check_active("shadow_after_commit", set_a);
      check_committed_reads("shadow_after_commit", set_a);
      ring_expect("shadow_after_commit", 0, 7'(i), {4'h0, set_b[4*i +: 4]});
    end
    current = set_a;

    // A second commit while the first is pending
    for (int i = 0; i < 4; i++) begin
      ring_stretch = $urandom_range(1249, 0);
      set_a = random_set();
      write_set(set_a);
      ring_write(0, 7'h09, 8'h00);
      set_b = random_set();
      write_set(set_b);
      ring_write(0, 7'h09, 8'h00);
      ring_expect("reject", 0, 7'h0A, 8'h05);
      check_committed_reads("reject", set_a);
      burst_pulse_after($urandom_range(20, 0));
      wait_status("reject", 8'h06);
      check_active("reject", set_a);
      ring_write(0, 7'h0A, 8'hFB);
      ring_expect("reject_sticky", 0, 7'h0A, 8'h06);
      ring_write(0, 7'h0A, 8'h04);
      ring_expect("reject_clear", 0, 7'h0A, 8'h02);
      ring_write(0, 7'h09, 8'h00);
      burst_pulse_after($urandom_range(20, 0));
      wait_status("commit_after_reject", 8'h02);
      check_active("commit_after_reject", set_b);
    end
    current = set_b;

    // Core reset alone at its minimum length: LOADED falls, the set is
    // offered again and taken at the next burst start.
    for (int i = 0; i < 8; i++) begin
      ring_stretch = $urandom_range(1249, 0);
      core_reset_pulse($urandom_range(20000, 0), 8);
      repeat (4) @(posedge clk);
      check_active("core_reset_defaults", DEFAULT_SET);
      wait_status("core_reset_reoffer", 8'h01);
      burst_pulse_after($urandom_range(20, 0));
      wait_status("core_reset_reload", 8'h02);
      check_active("core_reset_reload", current);
    end

    // A long core reset shows in STATUS
    fork
      core_reset_pulse(0, 200);
      begin
        repeat (4) @(posedge ring_clk);
        ring_expect("core_reset_status", 0, 7'h0A, 8'h09);
      end
    join
    burst_pulse_after(10);
    wait_status("core_reset_status", 8'h02);
    check_active("core_reset_status", current);

    // Ring reset alone in each cycle of a hand-over, against each burst
    // start time, then an access in the first cycle after the reset
    iterations = 0;
    for (int reset_at = 0; reset_at < 12; reset_at++) begin
      for (int burst_at = 0; burst_at < 150; burst_at += 5) begin
        ring_stretch = $urandom_range(1249, 0);
        set_a = random_set();
        write_set(set_a);
        commit_frame_start();
        fork
          frame_end();
          begin
            @(posedge ring_clk);
            burst_pulse_after(burst_at);
          end
          begin
            repeat (reset_at) @(posedge ring_clk);
            #(RING_DRIVE_DELAY);
            ring_rst_n = 1'b0;
            repeat (2) @(posedge ring_clk);
            first_cycle_access(iterations % 8, iterations % 2 == 1, 4'(iterations));
          end
        join
        burst_auto = 1'b1;
        wait_status("ring_reset_sweep", 8'h02);
        burst_auto = 1'b0;
        check_active("ring_reset_sweep", DEFAULT_SET);
        if ({committed_scale, committed_table} !== DEFAULT_SET) begin
          fail("ring_reset_sweep", "committed set is not the default after ring reset");
        end
        iterations++;
      end
    end
    check_committed_reads("ring_reset_sweep", DEFAULT_SET);
    $display("ring reset sweep: %0d hand-overs", iterations);

    // Core reset alone in each cycle of a hand-over
    for (int reset_at = 0; reset_at < 200; reset_at += 3) begin
      ring_stretch = $urandom_range(1249, 0);
      set_a = random_set();
      write_set(set_a);
      commit_frame_start();
      fork
        frame_end();
        begin
          @(posedge ring_clk);
          burst_pulse_after($urandom_range(60, 0));
        end
        begin
          @(posedge ring_clk);
          core_reset_pulse(reset_at * 1250 + $urandom_range(1249, 0), 8);
        end
      join
      burst_auto = 1'b1;
      wait_status("core_reset_sweep", 8'h02);
      burst_auto = 1'b0;
      check_active("core_reset_sweep", set_a);
    end

    // Both resets together, the core reset moved across the ring reset
    for (int reset_at = 0; reset_at < 11; reset_at++) begin
      for (int offset = 0; offset < 80000; offset += 6250) begin
        ring_stretch = $urandom_range(1249, 0);
        set_a = random_set();
        write_set(set_a);
        burst_auto = 1'b1;
        commit_frame_start();
        fork
          frame_end();
          begin
            repeat (reset_at) @(posedge ring_clk);
            #(RING_DRIVE_DELAY);
            ring_rst_n = 1'b0;
            fork
              core_reset_pulse(offset, 8);
            join_none
            repeat (3) ring_edge();
            ring_rst_n = 1'b1;
          end
        join
        #80000;
        wait_status("both_resets", 8'h02);
        burst_auto = 1'b0;
        check_active("both_resets", DEFAULT_SET);
      end
    end

    // A second commit in each cycle of a hand-over: refused and flagged while
    // the first is outstanding, taken after it
    rejections = 0;
    iterations = 0;
    for (int burst_at = 40; burst_at <= 200; burst_at += 40) begin
      for (int commit_at = 8; commit_at < 22; commit_at++) begin
        ring_stretch = $urandom_range(1249, 0);
        set_a = random_set();
        write_set(set_a);
        set_b = set_a;
        set_b[3:0] = set_a[3:0] ^ 4'($urandom_range(15, 1));
        fork
          begin
            drive_beats('{8'h00, 8'h89, 8'h00});
            drive_beats('{8'h00, 8'h80, {4'h0, set_b[3:0]}});
            repeat (commit_at - 8) @(posedge ring_clk);
            drive_beats('{8'h00, 8'h89, 8'h00});
          end
          begin
            repeat (4) @(posedge ring_clk);
            burst_pulse_after(burst_at);
          end
        join
        burst_auto = 1'b1;
        for (int attempt = 0; attempt < 40; attempt++) begin
          ring_read(0, 7'h0A, value);
          if (value == 8'h02 || value == 8'h06) begin
            break;
          end
        end
        burst_auto = 1'b0;
        if (value == 8'h06) begin
          rejections++;
          check_active("second_commit_refused", set_a);
          ring_write(0, 7'h0A, 8'h04);
        end else if (value == 8'h02) begin
          check_active("second_commit_taken", set_b);
        end else begin
          fail("second_commit", $sformatf("STATUS stays 0x%02h", value));
        end
        iterations++;
      end
    end
    $display("second commit: %0d of %0d refused", rejections, iterations);

    // An idle core takes each offer without a burst start
    core_idle = 1'b1;
    for (int i = 0; i < 8; i++) begin
      ring_stretch = $urandom_range(1249, 0);
      set_a = random_set();
      write_set(set_a);
      ring_write(0, 7'h09, 8'h00);
      wait_status("idle_take", 8'h02);
      check_active("idle_take", set_a);
    end
    core_idle = 1'b0;

    $display("offers %0d, copies %0d", offers, copies);
    finish_bench("ring_handover_tb");
  end

endmodule
