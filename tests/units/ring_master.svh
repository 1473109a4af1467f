// ----------------------------------------------------------------------------
// ring_master.svh: ring master and checks shared by the ring benches
// ----------------------------------------------------------------------------

// ============================================================================
// Checks
// ============================================================================

int errors = 0;

// Every failure names its check, so that a mutant run shows which check
// caught it.
task automatic fail(input string check, input string message);
  $display("%0t ERROR [%s] %s", $time, check, message);
  errors++;
endtask

task automatic expect_byte(input string check, input logic [7:0] seen,
                           input logic [7:0] wanted, input string what);
  if (seen !== wanted) begin
    fail(check, $sformatf("%s: read 0x%02h, expected 0x%02h", what, seen, wanted));
  end
endtask

task automatic finish_bench(input string name);
  if (errors == 0) begin
    $display("PASS %s", name);
    $finish;
  end else begin
    $display("FAIL %s: %0d errors", name, errors);
    $fatal(1);
  end
endtask

// ============================================================================
// Ring master
// ============================================================================

typedef struct {
  int unsigned cycle;
  logic [7:0]  data;
} ring_beat_t;

// Inputs change 1 ns after the edge, as from a flop of the master, so that
// no input moves in the time step of the edge that samples it.
localparam int RING_DRIVE_DELAY = 1000;

task automatic ring_edge();
  @(posedge ring_clk);
  #(RING_DRIVE_DELAY);
endtask

int unsigned ring_cycle = 0;
ring_beat_t  entered[$];
ring_beat_t  returned[$];

// Beats into the first node and out of the last, stamped with the ring cycle
always @(posedge ring_clk) begin
  if (ring_in_valid && ring_rst_n) begin
    entered.push_back('{ring_cycle, ring_in_data});
  end
  if (ring_out_valid) begin
    returned.push_back('{ring_cycle, ring_out_data});
  end
  ring_cycle <= ring_cycle + 1;
end

// Sends the beats on consecutive cycles and collects what returns, with the
// cycle in which the first node took the first beat. With release set,
// ring_rst_n rises in the cycle of the first beat.
task automatic ring_send(input logic [7:0] beats[$], input bit release_reset,
                         output ring_beat_t replies[$], output int unsigned sent);
  ring_edge();
  entered.delete();
  returned.delete();
  if (release_reset) begin
    ring_rst_n = 1'b1;
  end
  foreach (beats[i]) begin
    if (i > 0) begin
      ring_edge();
    end
    ring_in_valid = 1'b1;
    ring_in_data  = beats[i];
  end
  ring_edge();
  ring_in_valid = 1'b0;
  ring_in_data  = 8'h00;
  repeat (RING_NODES + 2) @(posedge ring_clk);
  replies = returned;
  sent    = entered.size() > 0 ? entered[0].cycle : 0;
endtask

// One frame; checks that every byte returns after one register per node.
task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command,
                          input logic [7:0] data, input bit release_reset,
                          output logic [7:0] reply[3]);
  logic [7:0]  beats[$];
  ring_beat_t  replies[$];
  int unsigned sent;
  beats = '{hop, command, data};
  ring_send(beats, release_reset, replies, sent);
  reply = '{8'hxx, 8'hxx, 8'hxx};
  if (replies.size() != 3) begin
    fail("frame_length", $sformatf("frame %02h %02h %02h returned %0d beats",
                                   hop, command, data, replies.size()));
  end
  foreach (replies[i]) begin
    if (i < 3) begin
      reply[i] = replies[i].data;
      if (replies[i].cycle != sent + RING_NODES + i) begin
        fail("latency", $sformatf("beat %0d returned in cycle %0d, expected %0d",
                                  i, replies[i].cycle - sent, RING_NODES + i));
      end
    end
  end
endtask

task automatic ring_read(input int node, input logic [6:0] address,
                         output logic [7:0] value);
  logic [7:0] reply[3];
  ring_frame(8'(node), {1'b0, address}, 8'h00, 1'b0, reply);
  expect_byte("reply_hop", reply[0], 8'h80, $sformatf("node %0d read 0x%02h hop", node, address));
  expect_byte("reply_command", reply[1], {1'b0, address}, "read command");
  value = reply[2];
endtask

task automatic ring_write(input int node, input logic [6:0] address,
                          input logic [7:0] value);
  logic [7:0] reply[3];
  ring_frame(8'(node), {1'b1, address}, value, 1'b0, reply);
  expect_byte("reply_hop", reply[0], 8'h80, $sformatf("node %0d write 0x%02h hop", node, address));
  expect_byte("reply_command", reply[1], {1'b1, address}, "write command");
  expect_byte("write_data_unchanged", reply[2], value, $sformatf("node %0d write 0x%02h data", node, address));
endtask

task automatic ring_expect(input string check, input int node,
                           input logic [6:0] address, input logic [7:0] wanted);
  logic [7:0] value;
  ring_read(node, address, value);
  expect_byte(check, value, wanted, $sformatf("node %0d register 0x%02h", node, address));
endtask

// ring_rst_n low for exactly the given number of ring_clk edges
task automatic ring_reset(input int cycles);
  ring_edge();
  ring_rst_n = 1'b0;
  repeat (cycles) ring_edge();
  ring_rst_n = 1'b1;
endtask

// As ring_reset, but left low for a ring_send with release set
task automatic ring_reset_hold(input int cycles);
  ring_edge();
  ring_rst_n = 1'b0;
  repeat (cycles - 1) @(posedge ring_clk);
endtask
