// ----------------------------------------------------------------------------
// decision_sink.sv: decision stream slave and burst checker
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module decision_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [31:0] m_axis_tdata,
  input  logic [15:0] m_axis_tuser,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  output logic        m_axis_tready
);

  localparam int BEATS = 32;
  localparam int BITS  = 1024;

  // Expected bursts in order, each with one or two acceptable decision sets
  logic [BITS-1:0] expected_first [$];
  logic [BITS-1:0] expected_second [$];
  int              expected_choices [$];
  logic [15:0]     expected_tag [$];
  string           expected_name [$];

  int          ready_percent = 100;
  bit          enabled       = 1'b0;
  bit          hold_last     = 1'b0;
  int unsigned random_state  = 32'h8765_4321;
  int          errors        = 0;
  int          checked       = 0;
  int          beat          = 0;
  logic [BITS-1:0] received  = '0;
  longint      done_cycle [$];
  int          chosen [$];

  logic        stalled      = 1'b0;
  logic [31:0] stalled_data = '0;
  logic [15:0] stalled_user = '0;
  logic        stalled_last = 1'b0;

  initial m_axis_tready = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input int unsigned value);
    random_state = value * 32'h85EB_CA6B + 32'hC2B2_AE35;
    if (random_state == 0)
      random_state = 1;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: cycle %0d: %s", cycle, text);
  endtask

  task automatic expect_burst(input logic [BITS-1:0] bits, input logic [15:0] tag,
                              input string name);
    expected_first.push_back(bits);
    expected_second.push_back(bits);
    expected_choices.push_back(1);
    expected_tag.push_back(tag);
    expected_name.push_back(name);
  endtask

  task automatic expect_either(input logic [BITS-1:0] first, input logic [BITS-1:0] second,
                               input logic [15:0] tag, input string name);
    expected_first.push_back(first);
    expected_second.push_back(second);
    expected_choices.push_back(2);
    expected_tag.push_back(tag);
    expected_name.push_back(name);
  endtask

  function automatic int pending();
    return expected_first.size();
  endfunction

  // Forgets the bursts that a core reset lost
  task automatic flush();
    expected_first.delete();
    expected_second.delete();
    expected_choices.delete();
    expected_tag.delete();
    expected_name.delete();
    beat     = 0;
    received = '0;
    stalled  = 1'b0;
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  task automatic report_beats(input logic [BITS-1:0] expected, input logic [BITS-1:0] got,
                              input string what);
    int shown;
    int wrong;
    shown = 0;
    wrong = 0;
    for (int n = 0; n < BEATS; n++)
      if (expected[32*n +: 32] !== got[32*n +: 32]) begin
        wrong += $countones(expected[32*n +: 32] ^ got[32*n +: 32]);
        if (shown < 4)
          fail($sformatf("%s beat %0d: expected %08h, got %08h", what, n,
                         expected[32*n +: 32], got[32*n +: 32]));
        shown++;
      end
    fail($sformatf("%s: %0d of 32 beats and %0d of 1024 bits differ", what, shown, wrong));
  endtask

  task automatic take_beat();
    string name;
    name = expected_name[0];

    if (m_axis_tuser !== expected_tag[0])
      fail($sformatf("burst %s beat %0d: tag expected %04h, got %04h", name, beat,
                     expected_tag[0], m_axis_tuser));
    if (m_axis_tlast !== (beat == BEATS - 1))
      fail($sformatf("burst %s beat %0d: m_axis_tlast is %b", name, beat, m_axis_tlast));
    if (expected_choices[0] == 1 && m_axis_tdata !== expected_first[0][32*beat +: 32])
      fail($sformatf("burst %s beat %0d: expected %08h, got %08h (%0d bits differ)", name, beat,
                     expected_first[0][32*beat +: 32], m_axis_tdata,
                     $countones(expected_first[0][32*beat +: 32] ^ m_axis_tdata)));
    received[32*beat +: 32] = m_axis_tdata;

    if (beat < BEATS - 1) begin
      beat++;
      return;
    end

    if (expected_choices[0] == 2) begin
      if (received === expected_first[0])
        chosen.push_back(0);
      else if (received === expected_second[0])
        chosen.push_back(1);
      else begin
        chosen.push_back(-1);
        fail($sformatf("burst %s matches neither whole set", name));
        report_beats(expected_first[0], received, {name, " against the first set"});
        report_beats(expected_second[0], received, {name, " against the second set"});
      end
    end
    else
      chosen.push_back(0);
    if (expected_choices[0] == 2 && chosen[$] == 1)
      $display("cycle %0d: burst %s checked, decoded with the new set", cycle, name);
    else if (expected_choices[0] == 2)
      $display("cycle %0d: burst %s checked, decoded with the old set", cycle, name);
    else
      $display("cycle %0d: burst %s checked", cycle, name);

    checked++;
    done_cycle.push_back(cycle);
    void'(expected_first.pop_front());
    void'(expected_second.pop_front());
    void'(expected_choices.pop_front());
    void'(expected_tag.pop_front());
    void'(expected_name.pop_front());
    beat     = 0;
    received = '0;
  endtask

  // ==========================================================================
  // Handshake and stream rules
  // ==========================================================================

  // Beats are taken on the rising edge and tready is launched on the falling
  // edge. Nothing is taken before the bench has reset the design.
  always @(posedge clk) begin
    if (!enabled)
      stalled = 1'b0;
    else if (rst_n && stalled) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if (m_axis_tdata !== stalled_data || m_axis_tuser !== stalled_user
               || m_axis_tlast !== stalled_last)
        fail("decision beat changed while m_axis_tready was low");
    end

    if (enabled && m_axis_tvalid && m_axis_tready) begin
      if (expected_first.size() == 0)
        fail($sformatf("decision beat %08h (tag %04h) with no burst expected", m_axis_tdata,
                       m_axis_tuser));
      else
        take_beat();
    end

    stalled      = m_axis_tvalid && !m_axis_tready;
    stalled_data = m_axis_tdata;
    stalled_user = m_axis_tuser;
    stalled_last = m_axis_tlast;
  end

  always @(negedge clk)
    if (!enabled || (hold_last && beat == BEATS - 1))
      m_axis_tready = 1'b0;
    else
      m_axis_tready = (next_random() % 100) < ready_percent;

endmodule
