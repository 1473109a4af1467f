// ----------------------------------------------------------------------------
// sccc_dec_tb.sv: self-checking top-level testbench of the decoder
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sccc_dec_tb;

  localparam int MAX_BURSTS  = 32;
  localparam int BEATS_IN    = 256;
  localparam int BEATS_OUT   = 32;
  localparam int RESET_CLK   = 8;
  localparam int RESET_RING  = 3;
  localparam int STALL_LIMIT = 40000;
  localparam int IDLE_TRIES  = 40;

  // Register map
  localparam logic [6:0] TABLE_ADDRESS     = 7'h00;
  localparam logic [6:0] SCALE_ADDRESS     = 7'h08;
  localparam logic [6:0] COMMIT_ADDRESS    = 7'h09;
  localparam logic [6:0] STATUS_ADDRESS    = 7'h0A;
  localparam logic [6:0] CTABLE_ADDRESS    = 7'h10;
  localparam logic [6:0] CSCALE_ADDRESS    = 7'h18;
  localparam logic [6:0] BURSTS_ADDRESS    = 7'h20;
  localparam logic [6:0] MALFORMED_ADDRESS = 7'h21;

  // Status bits
  localparam logic [3:0] PENDING    = 4'b0001;
  localparam logic [3:0] LOADED     = 4'b0010;
  localparam logic [3:0] REJECTED   = 4'b0100;
  localparam logic [3:0] CORE_RESET = 4'b1000;
  localparam logic [3:0] ALL_STATUS = 4'b1111;

  // Defaults, entry n of the table in bits 4n+3:4n
  localparam logic [31:0] DEFAULT_TABLE = 32'h0011_1223;
  localparam logic [4:0]  DEFAULT_SCALE = 5'd12;

  // ==========================================================================
  // Design and bench parts
  // ==========================================================================

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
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

  real clk_period_ns;
  real ring_offset_ns;
  int unsigned seed;
  string test;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.25;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The ring period is 20.013 ns, so its phase against clk drifts by 13 ps a
  // cycle and every crossing is seen at many phases within one run.
  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ring_offset_ns = 3.0 + 0.001 * ((seed * 7919 + 271) % 1250);
    #(ring_offset_ns);
    forever begin
      ring_clk = 1'b1;
      #(10.006);
      ring_clk = 1'b0;
      #(10.007);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int          errors       = 0;
  int unsigned random_state = 32'h2545_F491;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: cycle %0d: %s", cycle, text);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [127:0] symbols   [MAX_BURSTS * BEATS_IN];
  logic [31:0]  decisions [MAX_BURSTS * BEATS_OUT];
  logic [63:0]  bursts    [MAX_BURSTS];
  string        burst_name [MAX_BURSTS];
  int           stored = 0;

  task automatic load_case(input string name, output int first, output int count);
    string base;
    int    handle;
    base  = {"tests/cases/", name};
    first = stored;
    count = 0;

    handle = $fopen({base, ".burst.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("vectors of the %s case are missing", name));
      return;
    end
    $fclose(handle);

    for (int n = stored; n < MAX_BURSTS; n++)
      bursts[n] = '1;
    $readmemh({base, ".burst.hex"}, bursts, stored);
    while (stored + count < MAX_BURSTS && bursts[stored + count][63] == 1'b0)
      count++;
    $readmemh({base, ".sym.hex"}, symbols, stored * BEATS_IN);
    $readmemh({base, ".dec.hex"}, decisions, stored * BEATS_OUT);
    for (int n = 0; n < count; n++)
      burst_name[stored + n] = $sformatf("%s#%0d", name, n);
    stored += count;
    if (count == 0)
      fail($sformatf("the %s case holds no burst", name));
  endtask

  function automatic logic [1023:0] decisions_of(input int index);
    logic [1023:0] bits;
    for (int n = 0; n < BEATS_OUT; n++)
      bits[32*n +: 32] = decisions[index * BEATS_OUT + n];
    return bits;
  endfunction

  function automatic logic [15:0] tag_of(input int index);
    return bursts[index][15:0];
  endfunction

  function automatic logic [31:0] table_of(input int index);
    return bursts[index][47:16];
  endfunction

  function automatic logic [4:0] scale_of(input int index);
    return bursts[index][52:48];
  endfunction

  function automatic bit same_symbols(input int first, input int second);
    for (int n = 0; n < BEATS_IN; n++)
      if (symbols[first * BEATS_IN + n] !== symbols[second * BEATS_IN + n])
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Streams
  // ==========================================================================

  task automatic send_beats(input int index, input logic [15:0] tag, input int from,
                            input int to);
    for (int n = from; n <= to; n++)
      u_source.push(symbols[index * BEATS_IN + n], n == 0 ? tag : 16'(next_random()),
                    n == BEATS_IN - 1, index);
  endtask

  task automatic send_burst(input int index);
    send_beats(index, tag_of(index), 0, BEATS_IN - 1);
  endtask

  task automatic expect_burst(input int index);
    u_sink.expect_burst(decisions_of(index), tag_of(index), burst_name[index]);
  endtask

  task automatic run_burst(input int index);
    prepare_set(index);
    send_burst(index);
    expect_burst(index);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic drain();
    while (u_sink.pending() > 0)
      @(posedge clk);
  endtask

  task automatic wait_loaded();
    while (u_source.waiting() > 0)
      @(posedge clk);
  endtask

  // Call only with the decoder free. The sequencer then starts the burst once
  // it is loaded, and a burst decodes for more than 6,000 cycles, so from 400
  // cycles after its last symbol beat there is time for about 60 ring frames.
  task automatic wait_decoding();
    wait_loaded();
    wait_cycles(400);
  endtask

  // Bursts checked since the counters were last cleared
  int checked_at_reset = 0;
  int malformed_sent   = 0;

  // ==========================================================================
  // Ring registers
  // ==========================================================================

  logic [31:0] shadow_table;
  logic [4:0]  shadow_scale;
  logic [31:0] committed_table;
  logic [4:0]  committed_scale;

  task automatic ring_defaults();
    shadow_table    = DEFAULT_TABLE;
    shadow_scale    = DEFAULT_SCALE;
    committed_table = DEFAULT_TABLE;
    committed_scale = DEFAULT_SCALE;
  endtask

  task automatic write_shadow(input logic [31:0] table_value, input logic [4:0] scale_value);
    for (int n = 0; n < 8; n++)
      u_ring.write(TABLE_ADDRESS + 7'(n), {4'h0, table_value[4*n +: 4]});
    u_ring.write(SCALE_ADDRESS, {3'b000, scale_value});
    shadow_table = table_value;
    shadow_scale = scale_value;
  endtask

  task automatic check_shadow(input string when);
    for (int n = 0; n < 8; n++)
      u_ring.expect_read(TABLE_ADDRESS + 7'(n), {4'h0, shadow_table[4*n +: 4]},
                         $sformatf("TABLE%0d %s", n, when));
    u_ring.expect_read(SCALE_ADDRESS, {3'b000, shadow_scale}, {"SCALE ", when});
  endtask

  task automatic check_committed(input string when);
    for (int n = 0; n < 8; n++)
      u_ring.expect_read(CTABLE_ADDRESS + 7'(n), {4'h0, committed_table[4*n +: 4]},
                         $sformatf("CTABLE%0d %s", n, when));
    u_ring.expect_read(CSCALE_ADDRESS, {3'b000, committed_scale}, {"CSCALE ", when});
  endtask

  task automatic check_status(input logic [3:0] expected, input logic [3:0] mask,
                              input string when);
    logic [7:0] value;
    u_ring.read(STATUS_ADDRESS, value);
    if (value[7:4] !== 4'h0 || (value[3:0] & mask) !== (expected & mask))
      fail($sformatf("STATUS %s: got 0x%02h, expected 0x%01h in the bits 0x%01h", when, value,
                     expected & mask, mask));
  endtask

  // An idle core may take an offer at once, so either PENDING or LOADED is
  // read, never both or neither.
  task automatic check_offer_state(input logic [3:0] others, input string when);
    logic [7:0] value;
    u_ring.read(STATUS_ADDRESS, value);
    if (value !== {4'h0, PENDING | others} && value !== {4'h0, LOADED | others})
      fail($sformatf("STATUS %s: got 0x%02h, expected 0x%01h or 0x%01h", when, value,
                     PENDING | others, LOADED | others));
  endtask

  task automatic commit(input bit accepted);
    u_ring.write(COMMIT_ADDRESS, 8'h01);
    if (accepted) begin
      committed_table = shadow_table;
      committed_scale = shadow_scale;
    end
  endtask

  // Waits until the core has taken the outstanding offer. With no burst sent,
  // IDLE_TRIES reads bound the wait, because only an idle core can take it.
  task automatic wait_taken(input string when, input int limit = 400);
    logic [7:0] value;
    for (int tries = 0; tries < limit; tries++) begin
      u_ring.read(STATUS_ADDRESS, value);
      if (!value[0]) begin
        if (!value[1])
          fail($sformatf("STATUS %s: 0x%02h, the offer fell without LOADED", when, value));
        return;
      end
    end
    fail($sformatf("STATUS %s: the offer was never taken", when));
  endtask

  // Commits the set of a burst before it is sent. The previous burst must
  // have left, so that it cannot be the one that takes the new set.
  task automatic prepare_set(input int index);
    if (table_of(index) === committed_table && scale_of(index) === committed_scale)
      return;
    drain();
    wait_taken({"before the set of ", burst_name[index]});
    write_shadow(table_of(index), scale_of(index));
    commit(1'b1);
    check_committed({"after the commit for ", burst_name[index]});
    check_offer_state(4'h0, {"after the commit for ", burst_name[index]});
  endtask

  task automatic check_counters(input string when);
    wait_ring_cycles(4);
    u_ring.expect_read(BURSTS_ADDRESS, 8'(u_sink.checked - checked_at_reset), {"BURSTS ", when});
    u_ring.expect_read(MALFORMED_ADDRESS, 8'(malformed_sent), {"MALFORMED ", when});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  initial rst_n = 1'b0;

  task automatic power_up(input bit minimum);
    ring_defaults();
    fork
      begin
        wait_cycles(minimum ? RESET_CLK : 24);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        u_ring.release_reset(minimum ? RESET_RING : 4);
        u_ring.expect_read(CSCALE_ADDRESS, {3'b000, DEFAULT_SCALE},
                           "CSCALE in the first cycle after power-up", 1'b1);
      end
    join
    wait_cycles(4);
    u_sink.enabled = 1'b1;
  endtask

  // Holds rst_n low for exactly length sampling edges. From the sixth edge
  // after it falls to the fourth after it rises, neither stream may move. A
  // refill burst is put on the symbol port during the reset, with its first
  // beat alone, so that the loader can take it in its first ready cycle.
  // Inputs change and outputs are read on the falling edge ahead of the
  // rising edge that samples them.
  longint release_cycle;
  longint accepted_release;

  task automatic core_reset(input int length, input int refill);
    @(negedge clk);
    rst_n = 1'b0;
    for (int edge_number = 2; edge_number <= length + 4; edge_number++) begin
      @(negedge clk);
      if (edge_number >= 6) begin
        if (s_axis_tready)
          fail($sformatf("s_axis_tready high on edge %0d after rst_n fell", edge_number));
        if (m_axis_tvalid)
          fail($sformatf("m_axis_tvalid high on edge %0d after rst_n fell", edge_number));
      end
      if (edge_number == length) begin
        u_source.flush();
        u_sink.flush();
        if (refill >= 0) begin
          u_source.valid_percent = 100;
          send_beats(refill, tag_of(refill), 0, 0);
        end
      end
      if (edge_number == length + 1) begin
        rst_n            = 1'b1;
        release_cycle    = cycle;
        accepted_release = u_source.accepted;
      end
    end
    checked_at_reset = u_sink.checked;
    malformed_sent   = 0;
  endtask

  // The source logs the count of edges before the one that takes a beat
  task automatic report_first_beat();
    longint taken;
    while (u_source.accepted == accepted_release) begin
      @(posedge clk);
      if (cycle > release_cycle + 2000) begin
        fail("no symbol beat taken after the core reset");
        return;
      end
    end
    taken = u_source.last_accept_cycle + 1 - release_cycle;
    $display("cycle %0d: first symbol beat taken in cycle %0d after rst_n rose", cycle, taken);
    if (taken < 5)
      fail("symbol beat taken before the fifth cycle after rst_n rose");
  endtask

  // ==========================================================================
  // Watchdogs
  // ==========================================================================

  longint last_progress = 0;
  longint limit_cycles  = 200000;

  always @(posedge clk) begin
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready)
        || u_sink.pending() == 0)
      last_progress <= cycle;
    else if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no stream moved for %0d cycles with %0d bursts outstanding", STALL_LIMIT,
                     u_sink.pending()));
      finish_run();
    end
    if (cycle > limit_cycles) begin
      fail($sformatf("run longer than %0d cycles", limit_cycles));
      finish_run();
    end
  end

  task automatic finish_run();
    int total;
    total = errors + u_sink.errors + u_ring.errors;
    if (u_sink.checked == 0 && total == 0)
      $display("ERROR: no burst was checked");
    $display("cycle %0d: %0d bursts checked, %0d ring frames, %0d errors", cycle, u_sink.checked,
             u_ring.frames, total);
    if (total == 0 && u_sink.checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  int bursts_wanted;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("bursts=%d", bursts_wanted))
      bursts_wanted = 0;
    random_state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    if (random_state == 0)
      random_state = 1;
    u_source.seed(seed);
    u_sink.seed(seed);
    $display("run %s, seed %0d, clk %0.3f ns, ring_clk offset %0.3f ns", test, seed,
             clk_period_ns, ring_offset_ns);

    case (test)
      "workload":    run_workload();
      "stalls":      run_stalls();
      "twice":       run_twice();
      "saturated":   run_plain("saturated");
      "phase":       run_plain("phase");
      "config":      run_config();
      "ring":        run_ring();
      "malformed":   run_malformed();
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "both_resets": run_both_resets();
      "drain":       run_drain();
      default:       fail({"unknown test ", test});
    endcase

    drain();
    finish_run();
  end

  function automatic int wanted(input int available, input int planned);
    int count;
    count = bursts_wanted > 0 ? bursts_wanted : planned;
    return count < available ? count : available;
  endfunction

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int     first;
    int     count;
    longint interval;
    longint longest;
    load_case("workload", first, count);
    count = wanted(count, 6);
    limit_cycles = 9000 * (count + 2);
    power_up(1'b0);

    for (int n = 0; n < count; n++)
      run_burst(first + n);
    drain();

    longest = 0;
    for (int n = 2; n < u_sink.done_cycle.size(); n++) begin
      interval = u_sink.done_cycle[n] - u_sink.done_cycle[n - 1];
      $display("burst %0d left %0d cycles after burst %0d", n, interval, n - 1);
      if (interval > longest)
        longest = interval;
    end
    if (longest == 0)
      fail("too few bursts for a steady-state interval");
    $display("FIGURE burst_cycles %0d", longest);
    $display("FIGURE windows %0d", sccc_pkg::WINDOWS);
    check_counters("after the workload");
    check_status(LOADED, ALL_STATUS, "after the workload");
  endtask

  // --------------------------------------------------------------------------
  // Random stalls on both streams
  // --------------------------------------------------------------------------

  task automatic run_stalls();
    int first_basic;
    int count_basic;
    int first_noisy;
    int count_noisy;
    load_case("basic", first_basic, count_basic);
    load_case("noisy", first_noisy, count_noisy);
    count_basic = wanted(count_basic, 3);
    count_noisy = wanted(count_noisy, 3);
    limit_cycles = 12000 * (count_basic + count_noisy + 2);
    power_up(1'b0);

    for (int n = 0; n < count_basic + count_noisy; n++) begin
      u_source.valid_percent = random_range(20, 90);
      u_sink.ready_percent   = random_range(10, 90);
      $display("cycle %0d: valid %0d%%, ready %0d%%", cycle, u_source.valid_percent,
               u_sink.ready_percent);
      run_burst(n < count_basic ? first_basic + n : first_noisy + n - count_basic);
      wait_loaded();
    end
    drain();
    check_counters("after the stalled bursts");
  endtask

  // --------------------------------------------------------------------------
  // One burst twice around another
  // --------------------------------------------------------------------------

  task automatic run_twice();
    int first;
    int count;
    load_case("twice", first, count);
    limit_cycles = 9000 * (count + 2);
    if (count != 3) begin
      fail("the twice case must hold X, Y and X again");
      return;
    end
    if (!same_symbols(first, first + 2) || decisions_of(first) !== decisions_of(first + 2))
      fail("the twice case does not repeat X");
    power_up(1'b0);
    for (int n = 0; n < count; n++)
      run_burst(first + n);
    drain();
    check_counters("after X, Y, X");
  endtask

  task automatic run_plain(input string name);
    int first;
    int count;
    load_case(name, first, count);
    limit_cycles = 9000 * (count + 2);
    power_up(1'b0);
    for (int n = 0; n < count; n++)
      run_burst(first + n);
    drain();
    check_counters({"after the ", name, " case"});
  endtask

  // --------------------------------------------------------------------------
  // Configuration hand-over
  // --------------------------------------------------------------------------

  // The burst that crosses a set change, with its decisions under the
  // default set (0) and the alternate set (1)
  int            cross_index;
  logic [31:0]   set_table [2];
  logic [4:0]    set_scale [2];
  logic [1023:0] reference [2];

  // Takes a burst that the case gives under the default set and under
  // another set from the same samples, and returns the set then loaded.
  task automatic prepare_crossing(input int first, input int count, output int loaded);
    cross_index  = -1;
    set_table[0] = DEFAULT_TABLE;
    set_scale[0] = DEFAULT_SCALE;
    for (int a = first; a < first + count; a++)
      for (int b = first; b < first + count; b++)
        if (cross_index < 0 && a != b && same_symbols(a, b)
            && table_of(a) === DEFAULT_TABLE && scale_of(a) === DEFAULT_SCALE
            && (table_of(b) !== DEFAULT_TABLE || scale_of(b) !== DEFAULT_SCALE)) begin
          cross_index  = a;
          set_table[1] = table_of(b);
          set_scale[1] = scale_of(b);
          reference[0] = decisions_of(a);
          reference[1] = decisions_of(b);
        end
    if (cross_index < 0) begin
      fail("the case gives no burst under two sets");
      finish_run();
    end
    if (reference[1] === reference[0])
      fail("both sets give the same decisions, so a mixture cannot be seen");
    drain();
    wait_taken("before the set change");
    loaded = committed_table === DEFAULT_TABLE && committed_scale === DEFAULT_SCALE ? 0 : 1;
  endtask

  // Commits the shadow set while the crossing burst starts. The last beat is
  // sent offset clk cycles after the edge on which the node takes the
  // commit, and the burst must decode with one whole set.
  task automatic straddle(input int loaded, input int offset);
    logic [7:0] hop_back;
    logic [7:0] command_back;
    logic [7:0] data_back;
    int         held;
    held = offset < 0 ? -offset : offset;

    send_beats(cross_index, tag_of(cross_index), 0, BEATS_IN - 2);
    wait_loaded();
    fork
      u_ring.frame(8'h00, {1'b1, COMMIT_ADDRESS}, 8'h01, 1'b0, hop_back, command_back, data_back);
      begin
        @(negedge ring_clk);
        if (offset < 0) begin
          wait_ring_cycles(2);
          wait_cycles(16 - held);
        end
        else begin
          wait_ring_cycles(3);
          wait_cycles(held);
        end
        send_beats(cross_index, tag_of(cross_index), BEATS_IN - 1, BEATS_IN - 1);
      end
    join
    committed_table = shadow_table;
    committed_scale = shadow_scale;
    u_sink.expect_either(reference[loaded], reference[1 - loaded], tag_of(cross_index),
                         $sformatf("%s, last beat %0d cycles after the commit", burst_name[cross_index],
                                   offset));
  endtask

  task automatic run_config();
    int first;
    int count;
    int loaded;
    int offsets [8];
    load_case("config", first, count);
    limit_cycles = 9000 * (count + 20);
    if (count < 7) begin
      fail("the config case must hold seven bursts");
      return;
    end
    power_up(1'b0);

    // The idle core takes the default offer at once, so the first burst can
    // decode with a set committed after it
    check_offer_state(4'h0, "after reset");
    wait_taken("after reset with the decoder idle", IDLE_TRIES);
    write_shadow(table_of(first + 2), scale_of(first + 2));
    commit(1'b1);
    check_committed("after the first commit");
    check_shadow("after the first commit");
    check_offer_state(4'h0, "after the first commit");
    wait_taken("after the first commit with the decoder idle", IDLE_TRIES);
    run_burst(first + 2);

    // The committed sets of the case
    run_burst(first + 3);
    run_burst(first);
    run_burst(first + 4);
    run_burst(first + 6);
    run_burst(first + 5);
    drain();
    wait_taken("after the sets of the case");
    prepare_crossing(first, count, loaded);

    // Ring reset in mid-burst. The burst keeps its set, and the default offer
    // waits for the decode to end and refuses a commit until then.
    send_burst(cross_index);
    u_sink.expect_burst(reference[loaded], tag_of(cross_index),
                        {burst_name[cross_index], " with a ring reset in mid-burst"});
    wait_decoding();
    u_ring.reset(RESET_RING);
    u_ring.expect_read(STATUS_ADDRESS, {4'h0, PENDING},
                       "STATUS in the first cycle after a ring reset in mid-burst", 1'b1);
    ring_defaults();
    u_ring.write(SCALE_ADDRESS, 8'h03);
    shadow_scale = 5'd3;
    commit(1'b0);
    check_status(PENDING | REJECTED, ALL_STATUS, "after a commit during the reset offer");
    u_ring.write(STATUS_ADDRESS, 8'h04);
    check_status(PENDING, ALL_STATUS, "after clearing REJECTED in mid-burst");
    check_committed("after a commit during the reset offer");
    check_shadow("after a commit during the reset offer");
    drain();
    wait_taken("after the burst with a ring reset", IDLE_TRIES);
    loaded = 0;

    // Commits in mid-burst. The first is taken at the next burst start, and
    // the second is refused while the first is outstanding.
    send_burst(cross_index);
    u_sink.expect_burst(reference[loaded], tag_of(cross_index),
                        {burst_name[cross_index], " with a commit in mid-burst"});
    wait_decoding();
    check_status(LOADED, ALL_STATUS, "before a commit in mid-burst");
    write_shadow(set_table[1 - loaded], set_scale[1 - loaded]);
    commit(1'b1);
    check_status(PENDING, ALL_STATUS, "after a commit in mid-burst");
    u_ring.write(SCALE_ADDRESS, 8'h03);
    shadow_scale = 5'd3;
    commit(1'b0);
    check_status(PENDING | REJECTED, ALL_STATUS, "after a second commit in mid-burst");
    send_burst(cross_index);
    u_sink.expect_burst(reference[1 - loaded], tag_of(cross_index),
                        {burst_name[cross_index], " behind a commit in mid-burst"});
    check_committed("after a second commit in mid-burst");
    check_shadow("after a second commit in mid-burst");
    drain();
    wait_taken("after the burst behind a commit in mid-burst");
    check_status(LOADED | REJECTED, ALL_STATUS, "with REJECTED held");
    u_ring.write(STATUS_ADDRESS, 8'h04);
    check_status(LOADED, ALL_STATUS, "after clearing REJECTED");
    loaded = 1 - loaded;

    // Commit while a burst starts, in both directions. A burst that keeps the
    // old set leaves the core idle, which then takes the new set at once.
    offsets = '{-24, -10, -5, -2, 0, 2, 5, 16};
    foreach (offsets[n]) begin
      write_shadow(set_table[1 - loaded], set_scale[1 - loaded]);
      straddle(loaded, offsets[n]);
      drain();
      if (u_sink.chosen[$] == 0) begin
        wait_taken("after a burst that kept the old set", IDLE_TRIES);
        send_burst(cross_index);
        u_sink.expect_burst(reference[1 - loaded], tag_of(cross_index),
                            {burst_name[cross_index], " after the change"});
        drain();
      end
      wait_taken("after a commit at a burst start");
      loaded = 1 - loaded;
    end
    check_counters("after the configuration changes");
  endtask

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  task automatic check_registers(input string when);
    check_shadow(when);
    check_committed(when);
    u_ring.expect_read(COMMIT_ADDRESS, 8'h00, {"COMMIT ", when});
  endtask

  task automatic hop_frame(input logic [7:0] hop, input logic [7:0] command,
                           input logic [7:0] data, input bit at_edge = 1'b0);
    logic [7:0] hop_back;
    logic [7:0] command_back;
    logic [7:0] data_back;
    u_ring.frame(hop, command, data, at_edge, hop_back, command_back, data_back);
    if (data_back !== data)
      fail($sformatf("frame %02h %02h %02h came back with data 0x%02h", hop, command, data,
                     data_back));
  endtask

  task automatic run_ring();
    int         first;
    int         count;
    logic [7:0] value;
    logic [6:0] unmapped [$];
    load_case("basic", first, count);
    limit_cycles = 60000;
    power_up(1'b0);

    // Access in the first cycle after a ring reset
    u_ring.reset(RESET_RING);
    u_ring.write(SCALE_ADDRESS, 8'h05, 1'b1);
    shadow_scale = 5'd5;
    u_ring.expect_read(SCALE_ADDRESS, 8'h05, "SCALE written in the first cycle after reset");
    u_ring.reset(RESET_RING);
    shadow_scale = DEFAULT_SCALE;
    u_ring.expect_read(CSCALE_ADDRESS, {3'b000, DEFAULT_SCALE},
                       "CSCALE read in the first cycle after reset", 1'b1);
    u_ring.reset(RESET_RING);
    u_ring.expect_read(STATUS_ADDRESS, {4'h0, PENDING},
                       "STATUS read in the first cycle after reset", 1'b1);

    // Defaults
    check_registers("after reset");
    check_offer_state(4'h0, "after reset");
    wait_taken("after reset with the decoder idle", IDLE_TRIES);
    u_ring.expect_read(BURSTS_ADDRESS, 8'h00, "BURSTS after reset");
    u_ring.expect_read(MALFORMED_ADDRESS, 8'h00, "MALFORMED after reset");

    // Read and write registers, with unused bits dropped
    for (int n = 0; n < 8; n++) begin
      u_ring.write(TABLE_ADDRESS + 7'(n), 8'hF0 | 8'(n));
      shadow_table[4*n +: 4] = 4'(n);
    end
    u_ring.write(SCALE_ADDRESS, 8'hFF);
    shadow_scale = 5'h1F;
    check_registers("after writes with unused bits");
    for (int n = 0; n < 8; n++) begin
      u_ring.write(TABLE_ADDRESS + 7'(n), 8'h0F - 8'(n), n % 2 == 1);
      shadow_table[4*n +: 4] = 4'(15 - n);
    end
    u_ring.write(SCALE_ADDRESS, 8'hEA, 1'b1);
    shadow_scale = 5'h0A;
    check_registers("after back-to-back writes");

    // Read-only registers
    for (int n = 0; n < 8; n++)
      u_ring.write(CTABLE_ADDRESS + 7'(n), 8'hFF);
    u_ring.write(CSCALE_ADDRESS, 8'hFF);
    u_ring.write(BURSTS_ADDRESS, 8'h55);
    u_ring.write(MALFORMED_ADDRESS, 8'hAA);
    u_ring.write(STATUS_ADDRESS, 8'hFB);
    check_registers("after writes to read-only registers");
    check_status(LOADED, ALL_STATUS, "after a write of 0xFB");
    u_ring.expect_read(BURSTS_ADDRESS, 8'h00, "BURSTS after a write");
    u_ring.expect_read(MALFORMED_ADDRESS, 8'h00, "MALFORMED after a write");

    // Unmapped addresses pass unchanged and change nothing
    unmapped = '{7'h0B, 7'h0C, 7'h0F, 7'h19, 7'h1F, 7'h22, 7'h30, 7'h40, 7'h7F};
    foreach (unmapped[n]) begin
      hop_frame(8'h00, {1'b0, unmapped[n]}, 8'hA5 ^ 8'(n));
      hop_frame(8'h00, {1'b1, unmapped[n]}, 8'h3C ^ 8'(n));
    end
    check_registers("after unmapped accesses");

    // Hop counts: other nodes' frames and done frames pass without effect
    hop_frame(8'h01, {1'b1, SCALE_ADDRESS}, 8'h03);
    hop_frame(8'h01, {1'b0, SCALE_ADDRESS}, 8'h5A);
    hop_frame(8'h05, {1'b1, TABLE_ADDRESS}, 8'h01);
    hop_frame(8'h7F, {1'b0, CSCALE_ADDRESS}, 8'hC3);
    hop_frame(8'h80, {1'b1, SCALE_ADDRESS}, 8'h04);
    hop_frame(8'h80, {1'b0, SCALE_ADDRESS}, 8'h69);
    hop_frame(8'h81, {1'b1, COMMIT_ADDRESS}, 8'h01);
    hop_frame(8'hFF, {1'b1, TABLE_ADDRESS + 7'd3}, 8'h00);
    hop_frame(8'h02, {1'b1, COMMIT_ADDRESS}, 8'h01, 1'b1);

    // Frames cut short are forwarded and ignored
    u_ring.short_frame(8'h00, {1'b1, SCALE_ADDRESS}, 2);
    u_ring.short_frame(8'h00, 8'h00, 1);
    u_ring.short_frame(8'h01, {1'b1, SCALE_ADDRESS}, 2);
    check_registers("after frames for other nodes and short frames");
    check_status(LOADED, ALL_STATUS, "after frames for other nodes");

    // Commits in mid-burst, the second during the offer, and clearing
    // REJECTED. The burst keeps the default set.
    send_burst(first);
    expect_burst(first);
    wait_decoding();
    commit(1'b1);
    check_status(PENDING, ALL_STATUS, "after a commit in mid-burst");
    u_ring.write(SCALE_ADDRESS, 8'h11);
    shadow_scale = 5'h11;
    commit(1'b0);
    check_status(PENDING | REJECTED, ALL_STATUS, "after a commit during the offer");
    u_ring.write(STATUS_ADDRESS, 8'h0B);
    check_status(PENDING | REJECTED, ALL_STATUS, "after writing 0 to bit 2");
    u_ring.write(STATUS_ADDRESS, 8'h04);
    check_status(PENDING, ALL_STATUS, "after clearing REJECTED");
    check_registers("after a rejected commit");
    drain();
    wait_taken("after the burst", IDLE_TRIES);
    check_counters("after the burst");

    // The default set again, taken at once
    write_shadow(DEFAULT_TABLE, DEFAULT_SCALE);
    commit(1'b1);
    check_registers("after a commit");
    check_offer_state(4'h0, "after a commit");
    wait_taken("after a commit with the decoder idle", IDLE_TRIES);
    send_burst(first + 1);
    expect_burst(first + 1);
  endtask

  // --------------------------------------------------------------------------
  // Framing faults
  // --------------------------------------------------------------------------

  bit discarding = 1'b0;

  always @(posedge clk)
    if (discarding && s_axis_tvalid && !s_axis_tready && u_source.current_burst == -2)
      fail("s_axis_tready low while the loader discards beats");

  // A burst cut short after length beats, or run on by extra beats
  task automatic send_malformed(input int index, input int length, input int extra);
    for (int n = 0; n < length; n++)
      u_source.push(symbols[index * BEATS_IN + n], n == 0 ? 16'hBAD0 : 16'(next_random()),
                    extra == 0 && n == length - 1, index);
    for (int n = 0; n < extra; n++)
      u_source.push({4{next_random()}}, 16'(next_random()), n == extra - 1, -2);
    malformed_sent++;
  endtask

  task automatic run_malformed();
    int first;
    int count;
    load_case("basic", first, count);
    limit_cycles = 60000;
    if (count < 2) begin
      fail("the basic case must hold two bursts");
      return;
    end
    power_up(1'b0);

    send_malformed(first + 1, 100, 0);
    run_burst(first);
    wait_loaded();
    check_counters("after an early tlast");

    discarding = 1'b1;
    send_malformed(first + 1, BEATS_IN, 37);
    send_malformed(first, 1, 0);
    send_malformed(first + 1, BEATS_IN, 1);
    run_burst(first + 1);
    wait_loaded();
    discarding = 1'b0;
    drain();
    check_counters("after missing and early tlast");
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // A reset in mid-pass with both streams busy. The committed set must be
  // offered again and decode the refill burst.
  task automatic mid_pass_reset(input int refill, input int wait_from, input int wait_to);
    int delay;
    delay = random_range(wait_from, wait_to);
    wait_cycles(delay);
    $display("cycle %0d: core reset, %0d decision beats taken and %0d symbol beats waiting",
             cycle, u_sink.beat, u_source.waiting());
    core_reset(RESET_CLK, refill);
    u_sink.ready_percent = 100;
    report_first_beat();

    wait_ring_cycles(3);
    check_offer_state(4'h0, "after the core reset");
    u_ring.expect_read(BURSTS_ADDRESS, 8'h00, "BURSTS after the core reset");
    u_ring.expect_read(MALFORMED_ADDRESS, 8'h00, "MALFORMED after the core reset");
    check_committed("after the core reset");
    wait_taken("after the core reset with the decoder idle", IDLE_TRIES);

    send_beats(refill, tag_of(refill), 1, BEATS_IN - 1);
    expect_burst(refill);
    drain();
    wait_taken("after the refill burst");
    check_counters("after the refill burst");
  endtask

  // A core reset delay clk cycles after the edge on which the node takes a
  // commit, while the crossing burst that takes the new set starts. The node
  // must offer the committed set again, and the refill decodes with it.
  task automatic handover_reset(input int delay, inout int loaded);
    logic [7:0] hop_back;
    logic [7:0] command_back;
    logic [7:0] data_back;

    write_shadow(set_table[1 - loaded], set_scale[1 - loaded]);
    send_beats(cross_index, tag_of(cross_index), 0, BEATS_IN - 2);
    wait_loaded();
    fork
      u_ring.frame(8'h00, {1'b1, COMMIT_ADDRESS}, 8'h01, 1'b0, hop_back, command_back, data_back);
      begin
        @(negedge ring_clk);
        wait_ring_cycles(3);
        wait_cycles(8);
        send_beats(cross_index, tag_of(cross_index), BEATS_IN - 1, BEATS_IN - 1);
      end
      begin
        @(negedge ring_clk);
        wait_ring_cycles(3);
        wait_cycles(delay);
        core_reset(RESET_CLK, cross_index);
      end
    join
    committed_table = shadow_table;
    committed_scale = shadow_scale;
    loaded          = 1 - loaded;
    report_first_beat();

    send_beats(cross_index, tag_of(cross_index), 1, BEATS_IN - 1);
    u_sink.expect_burst(reference[loaded], tag_of(cross_index),
                        $sformatf("%s after a core reset %0d cycles into the hand-over",
                                  burst_name[cross_index], delay));
    drain();
    wait_taken("after a core reset in the hand-over");
  endtask

  task automatic run_core_reset();
    int first_basic;
    int count_basic;
    int first_config;
    int count_config;
    int busy;
    int loaded;
    int delays [6];
    load_case("basic", first_basic, count_basic);
    load_case("config", first_config, count_config);
    limit_cycles = 130000;
    if (count_config < 4) begin
      fail("the config case must hold its bursts under the alternate set");
      return;
    end

    // Long reset first, seen in STATUS
    ring_defaults();
    u_ring.release_reset(4);
    wait_ring_cycles(2);
    check_status(CORE_RESET, CORE_RESET | LOADED, "during a long core reset");
    @(negedge clk);
    rst_n          = 1'b1;
    u_sink.enabled = 1'b1;
    wait_ring_cycles(3);
    check_offer_state(4'h0, "after the long core reset");
    wait_taken("after the long core reset with the decoder idle", IDLE_TRIES);

    // Default burst, then the alternate set with both streams slow
    run_burst(first_basic);
    run_burst(first_config + 2);
    wait_loaded();
    u_source.valid_percent = 5;
    u_sink.ready_percent   = 3;
    send_burst(first_config + 3);
    expect_burst(first_config + 3);
    send_burst(first_basic + 1);
    expect_burst(first_basic + 1);

    // Reset while the first alternate burst drains
    busy = u_sink.checked;
    while (!(u_sink.checked == busy && u_sink.beat >= 2))
      @(posedge clk);
    mid_pass_reset(first_config + 3, 0, 200);

    // Reset at any cycle of a pass, with symbols loading
    send_burst(first_config + 2);
    expect_burst(first_config + 2);
    wait_loaded();
    u_source.valid_percent = 5;
    send_burst(first_config + 3);
    mid_pass_reset(first_config + 2, 100, 6500);

    // Resets across the configuration hand-over
    prepare_crossing(first_config, count_config, loaded);
    delays = '{12, 24, 40, 56, 72, 96};
    foreach (delays[n])
      handover_reset(delays[n], loaded);
    check_counters("after the resets in the hand-over");
  endtask

  // --------------------------------------------------------------------------
  // Ring reset
  // --------------------------------------------------------------------------

  // The ring reset starts start cycles after the edge on which the node takes
  // the commit of the alternate set. The crossing burst starts early in the
  // hand-over in even trials and inside the reset in odd ones. It may take
  // either set, and the check burst behind it must decode with the default.
  task automatic ring_reset_trial(input int start, input int check_index);
    logic [7:0] hop_back;
    logic [7:0] command_back;
    logic [7:0] data_back;
    int         beat_delay;
    beat_delay = start % 2 == 0 ? 8 : 16 * (start + 1 + (start / 2) % 3) + 4;

    write_shadow(set_table[1], set_scale[1]);
    send_beats(cross_index, tag_of(cross_index), 0, BEATS_IN - 2);
    wait_loaded();
    while (u_sink.pending() > 1 || (u_sink.pending() == 1 && u_sink.beat == 0))
      @(posedge clk);
    fork
      u_ring.frame(8'h00, {1'b1, COMMIT_ADDRESS}, 8'h01, 1'b0, hop_back, command_back, data_back);
      begin
        @(negedge ring_clk);
        wait_ring_cycles(3);
        wait_cycles(beat_delay);
        send_beats(cross_index, tag_of(cross_index), BEATS_IN - 1, BEATS_IN - 1);
        u_source.valid_percent = 50;
        send_burst(check_index);
      end
      begin
        @(negedge ring_clk);
        repeat (3 + start) @(negedge ring_clk);
        u_ring.reset(RESET_RING, 1'b0, 1'b1);
        ring_defaults();
        if (start % 2 == 0)
          u_ring.expect_read(CSCALE_ADDRESS, {3'b000, DEFAULT_SCALE},
                             "CSCALE in the first cycle after the ring reset", 1'b1);
        else begin
          u_ring.write(TABLE_ADDRESS + 7'd7, 8'h09, 1'b1);
          shadow_table[31:28] = 4'h9;
          u_ring.expect_read(TABLE_ADDRESS + 7'd7, 8'h09, "TABLE7 written in the first cycle");
        end
      end
    join
    u_sink.expect_either(reference[0], reference[1], tag_of(cross_index),
                         $sformatf("%s, ring reset %0d cycles after its commit",
                                   burst_name[cross_index], start + 1));
    expect_burst(check_index);
    check_registers("after the ring reset");
    check_offer_state(4'h0, "after the ring reset");
  endtask

  task automatic run_ring_reset();
    int first_basic;
    int count_basic;
    int first_config;
    int count_config;
    int loaded;
    int trials;
    load_case("basic", first_basic, count_basic);
    load_case("config", first_config, count_config);
    trials = wanted(8, 8);
    limit_cycles = 18000 * (trials + 3);
    power_up(1'b0);

    // Frame inside the reset is ignored
    u_ring.reset(RESET_RING, 1'b1);
    ring_defaults();
    check_registers("after a reset carrying a frame");

    // Once the idle core has taken the default offer, a commit is taken at
    // once and the next burst decodes with it
    wait_taken("after the ring reset with the decoder idle", IDLE_TRIES);
    prepare_crossing(first_config, count_config, loaded);
    write_shadow(set_table[1], set_scale[1]);
    commit(1'b1);
    check_offer_state(4'h0, "after a commit behind the ring reset");
    wait_taken("after a commit behind the ring reset", IDLE_TRIES);
    check_committed("after a commit behind the ring reset");
    send_burst(cross_index);
    u_sink.expect_burst(reference[1], tag_of(cross_index),
                        {burst_name[cross_index], " under a set committed after the ring reset"});

    run_burst(first_basic);
    prepare_crossing(first_config, count_config, loaded);
    u_sink.ready_percent = 10;
    for (int start = 0; start < trials; start++)
      ring_reset_trial(start, first_basic + start % count_basic);
    drain();
    check_counters("after the ring resets");
  endtask

  // --------------------------------------------------------------------------
  // Both resets
  // --------------------------------------------------------------------------

  task automatic run_both_resets();
    int first_basic;
    int count_basic;
    int first_config;
    int count_config;
    int busy;
    load_case("basic", first_basic, count_basic);
    load_case("config", first_config, count_config);
    limit_cycles = 70000;
    power_up(1'b1);

    run_burst(first_basic);
    run_burst(first_config + 2);
    wait_loaded();
    u_source.valid_percent = 5;
    u_sink.ready_percent   = 3;
    send_burst(first_config + 3);
    expect_burst(first_config + 3);

    busy = u_sink.checked;
    while (!(u_sink.checked == busy && u_sink.beat >= 2))
      @(posedge clk);
    wait_cycles(random_range(0, 200));
    @(negedge ring_clk);
    $display("cycle %0d: both resets", cycle);
    fork
      core_reset(RESET_CLK, first_basic + 1);
      begin
        u_ring.reset(RESET_RING, 1'b0, 1'b1);
        u_ring.expect_read(SCALE_ADDRESS, {3'b000, DEFAULT_SCALE},
                           "SCALE in the first cycle after both resets", 1'b1);
      end
    join
    ring_defaults();
    report_first_beat();
    u_sink.ready_percent = 100;
    wait_ring_cycles(3);
    check_offer_state(4'h0, "after both resets");
    check_registers("after both resets");
    u_ring.expect_read(BURSTS_ADDRESS, 8'h00, "BURSTS after both resets");
    wait_taken("after both resets with the decoder idle", IDLE_TRIES);

    send_beats(first_basic + 1, tag_of(first_basic + 1), 1, BEATS_IN - 1);
    expect_burst(first_basic + 1);
    run_burst(first_config + 3);
    drain();
    check_counters("after both resets");
  endtask

  // --------------------------------------------------------------------------
  // Decision buffer back-pressure
  // --------------------------------------------------------------------------

  task automatic run_drain();
    int first;
    int count;
    int held;
    load_case("noisy", first, count);
    count = wanted(count, 3);
    limit_cycles = 12000 * (count + 2);
    power_up(1'b0);

    u_sink.hold_last     = 1'b1;
    u_sink.ready_percent = 30;
    for (int n = 0; n < count; n++)
      run_burst(first + n);

    // Each last beat is held for longer than a burst takes
    for (int n = 0; n < count; n++) begin
      while (u_sink.beat != BEATS_OUT - 1)
        @(posedge clk);
      held = n == count - 1 ? 200 : random_range(7500, 9000);
      wait_cycles(held);
      $display("cycle %0d: last beat of burst %0d released after %0d cycles", cycle, n, held);
      u_sink.hold_last = 1'b0;
      while (u_sink.beat == BEATS_OUT - 1)
        @(posedge clk);
      u_sink.hold_last = 1'b1;
    end
    u_sink.hold_last = 1'b0;
    drain();
    check_counters("after the held bursts");
  endtask

endmodule
