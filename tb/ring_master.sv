// ----------------------------------------------------------------------------
// ring_master.sv: register ring master and frame monitor
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ring_master (
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  longint ring_cycle = 0;
  int     errors     = 0;
  int     frames     = 0;

  initial begin
    ring_rst_n    = 1'b0;
    ring_in_data  = 8'h00;
    ring_in_valid = 1'b0;
  end

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: ring cycle %0d: %s", ring_cycle, text);
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Every input is launched on the falling edge, half a cycle ahead of the
  // rising edge that samples it, and returned bytes are read there too. With
  // at_edge set the caller stands on a falling edge and the hop byte leaves
  // at once, which is how the first cycle after a ring reset is reached. A
  // frame returns on the falling edge after its idle cycle.
  task automatic frame(input  logic [7:0] hop, input logic [7:0] command,
                       input  logic [7:0] data, input bit at_edge,
                       output logic [7:0] hop_back, output logic [7:0] command_back,
                       output logic [7:0] data_back);
    if (!at_edge)
      @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = hop;

    @(negedge ring_clk);
    hop_back     = ring_out_data;
    ring_in_data = command;

    @(negedge ring_clk);
    command_back = ring_out_data;
    ring_in_data = data;

    @(negedge ring_clk);
    data_back     = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;

    @(negedge ring_clk);
    frames++;
  endtask

  // Short frame of one or two bytes, which the node forwards and ignores
  task automatic short_frame(input logic [7:0] hop, input logic [7:0] command,
                             input int length);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = hop;
    if (length > 1) begin
      @(negedge ring_clk);
      ring_in_data = command;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic read(input logic [6:0] address, output logic [7:0] value,
                      input bit at_edge = 1'b0);
    logic [7:0] hop_back;
    logic [7:0] command_back;
    frame(8'h00, {1'b0, address}, 8'h00, at_edge, hop_back, command_back, value);
  endtask

  task automatic write(input logic [6:0] address, input logic [7:0] value,
                       input bit at_edge = 1'b0);
    logic [7:0] hop_back;
    logic [7:0] command_back;
    logic [7:0] data_back;
    frame(8'h00, {1'b1, address}, value, at_edge, hop_back, command_back, data_back);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [7:0] expected,
                             input string name, input bit at_edge = 1'b0);
    logic [7:0] value;
    read(address, value, at_edge);
    if (value !== expected)
      fail($sformatf("read of %s (0x%02h): expected 0x%02h, got 0x%02h",
                     name, address, expected, value));
  endtask

  // ==========================================================================
  // Ring reset
  // ==========================================================================

  // Holds ring_rst_n low for exactly cycles sampling edges and returns on the
  // falling edge that releases it. With junk set the reset cycles carry a
  // whole write frame of SCALE, which the node must ignore.
  task automatic reset(input int cycles, input bit junk = 1'b0, input bit at_edge = 1'b0);
    if (!at_edge)
      @(negedge ring_clk);
    ring_rst_n = 1'b0;
    if (junk) begin
      ring_in_valid = 1'b1;
      ring_in_data  = 8'h00;
    end
    for (int n = 1; n < cycles; n++) begin
      @(negedge ring_clk);
      if (junk)
        ring_in_data = (n == 1) ? 8'h88 : 8'h05;
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (junk) begin
      ring_in_valid = 1'b0;
      ring_in_data  = 8'h00;
    end
  endtask

  // Ends the reset that holds from time zero after cycles sampling edges
  task automatic release_reset(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // The node registers the ring once, so what it samples on one edge leaves
  // on the next. Byte 2 of a read addressed to this node is left to the
  // reading task.
  bit         monitor_on    = 1'b0;
  bit         last_valid    = 1'b0;
  bit         last_rst_n    = 1'b0;
  logic [7:0] last_data     = 8'h00;
  int         last_position = 0;
  int         position      = 0;
  logic [7:0] frame_hop     = 8'h00;
  logic [7:0] frame_command = 8'h00;
  logic [7:0] expected;

  function automatic logic [7:0] forwarded_hop(input logic [7:0] hop);
    if (hop[7])
      return hop;
    if (hop[6:0] == 7'd0)
      return 8'h80;
    return hop - 8'd1;
  endfunction

  always @(posedge ring_clk) begin
    if (monitor_on) begin
      if (ring_out_valid !== (last_rst_n && last_valid))
        fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid,
                       last_rst_n && last_valid));
      else if (last_rst_n && last_valid) begin
        case (last_position)
          0:       expected = forwarded_hop(last_data);
          default: expected = last_data;
        endcase
        if (!(last_position == 2 && frame_hop == 8'h00 && !frame_command[7])
            && ring_out_data !== expected)
          fail($sformatf("frame byte %0d forwarded as 0x%02h, expected 0x%02h",
                         last_position, ring_out_data, expected));
      end
    end
    if (!ring_rst_n)
      monitor_on <= 1'b1;

    if (!ring_rst_n || !ring_in_valid)
      position = 0;
    else if (last_rst_n && last_valid)
      position = last_position + 1;
    else
      position = 0;
    if (ring_rst_n && ring_in_valid && position == 0)
      frame_hop = ring_in_data;
    if (ring_rst_n && ring_in_valid && position == 1)
      frame_command = ring_in_data;
    last_position = position;
    last_valid    = ring_in_valid;
    last_rst_n    = ring_rst_n;
    last_data     = ring_in_data;
  end

endmodule
