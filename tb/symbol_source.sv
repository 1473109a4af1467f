// ----------------------------------------------------------------------------
// symbol_source.sv: symbol stream master with random stalls
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module symbol_source (
  input  logic         clk,
  input  longint       cycle,
  output logic [127:0] s_axis_tdata,
  output logic [15:0]  s_axis_tuser,
  output logic         s_axis_tvalid,
  output logic         s_axis_tlast,
  input  logic         s_axis_tready
);

  // Beats waiting behind the one on the port
  logic [127:0] queue_data [$];
  logic [15:0]  queue_user [$];
  logic         queue_last [$];
  int           queue_burst [$];

  int          valid_percent = 100;
  int unsigned random_state  = 32'h1234_5678;
  bit          withdraw      = 1'b0;
  bit          consumed      = 1'b0;
  int          current_burst = -1;

  // Accepted beats
  longint      accepted          = 0;
  longint      last_accept_cycle = -1;

  initial begin
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input int unsigned value);
    random_state = value * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endtask

  task automatic push(input logic [127:0] data, input logic [15:0] user,
                      input logic last, input int burst);
    queue_data.push_back(data);
    queue_user.push_back(user);
    queue_last.push_back(last);
    queue_burst.push_back(burst);
  endtask

  // Drops every waiting beat, and takes the one on the port back at the next
  // edge unless the loader takes it there.
  task automatic flush();
    queue_data.delete();
    queue_user.delete();
    queue_last.delete();
    queue_burst.delete();
    withdraw = 1'b1;
  endtask

  function automatic int waiting();
    return queue_data.size() + (s_axis_tvalid ? 1 : 0);
  endfunction

  // Beats are taken on the rising edge and launched on the falling edge
  always @(posedge clk)
    if (s_axis_tvalid && s_axis_tready) begin
      accepted++;
      last_accept_cycle = cycle;
      consumed = 1'b1;
    end

  always @(negedge clk) begin
    if (withdraw) begin
      consumed = 1'b1;
      withdraw = 1'b0;
    end
    if (!s_axis_tvalid || consumed) begin
      consumed = 1'b0;
      if (queue_data.size() > 0 && (next_random() % 100) < valid_percent) begin
        s_axis_tdata  = queue_data.pop_front();
        s_axis_tuser  = queue_user.pop_front();
        s_axis_tlast  = queue_last.pop_front();
        current_burst = queue_burst.pop_front();
        s_axis_tvalid = 1'b1;
      end
      else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = {4{next_random()}};
        s_axis_tuser  = 16'(next_random());
        s_axis_tlast  = next_random() % 2 == 0;
        current_burst = -1;
      end
    end
  end

endmodule
