// ----------------------------------------------------------------------------
// sccc_decision_out.sv: decision buffer and decision stream
// ----------------------------------------------------------------------------

module sccc_decision_out
  import sccc_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,

  // Decisions of the last outer pass, bit 256 t + k' from window t
  input  logic                decision_valid,
  input  logic                last_pass,
  input  logic [7:0]          decision_step,
  input  logic [WINDOWS-1:0]  decision_bits,

  // Burst end from the sequencer
  input  logic                burst_done,
  input  logic [TAG_BITS-1:0] burst_tag,
  output logic                busy,

  // Decision stream
  output logic [31:0]         m_axis_tdata,
  output logic [TAG_BITS-1:0] m_axis_tuser,
  output logic                m_axis_tvalid,
  output logic                m_axis_tlast,
  input  logic                m_axis_tready
);

  localparam int BEAT_BITS = $clog2(DECISION_BEATS);
  localparam int WORD_BITS = $clog2(OUTER_STEPS / 32);

  logic rst;

  // Local reset
  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  // Input registers from the engine tiles
  logic               write_valid;
  logic [7:0]         write_step;
  logic [WINDOWS-1:0] write_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decision_valid && last_pass;
    end
    write_step <= decision_step;
    write_bits <= decision_bits;
  end

  logic [WINDOWS-1:0][OUTER_STEPS-1:0] decisions;

  always_ff @(posedge clk) begin
    for (int t = 0; t < WINDOWS; t++) begin
      for (int k = 0; k < OUTER_STEPS; k++) begin
        if (write_valid && write_step == 8'(k)) begin
          decisions[t][k] <= write_bits[t];
        end
      end
    end
  end

  // ==========================================================================
  // Stream
  // ==========================================================================

  // busy from the end of a burst until its last beat is taken. The last
  // outer pass of the next burst waits for it, so the buffer is never
  // written while it drains.
  logic                 sending;
  logic [BEAT_BITS-1:0] beat;
  logic                 beat_valid;
  logic                 load;
  logic [31:0]          beat_data;

  assign load      = sending && (!beat_valid || m_axis_tready);
  assign beat_data = decisions[beat[BEAT_BITS-1:WORD_BITS]][beat[WORD_BITS-1:0]*32 +: 32];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      sending      <= 1'b0;
      beat         <= '0;
      beat_valid   <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (burst_done) begin
        busy    <= 1'b1;
        sending <= 1'b1;
        beat    <= '0;
      end else if (load) begin
        sending <= beat != BEAT_BITS'(DECISION_BEATS - 1);
        beat    <= beat + 1'b1;
      end
      if (load) begin
        beat_valid   <= 1'b1;
        m_axis_tlast <= beat == BEAT_BITS'(DECISION_BEATS - 1);
      end else if (m_axis_tready) begin
        beat_valid <= 1'b0;
      end
      if (beat_valid && m_axis_tready && m_axis_tlast) begin
        busy <= 1'b0;
      end
    end
  end

  // Masked in the first cycle of a reset, before the register has cleared
  assign m_axis_tvalid = beat_valid && !rst;

  always_ff @(posedge clk) begin
    if (burst_done) begin
      m_axis_tuser <= burst_tag;
    end
    if (load) begin
      m_axis_tdata <= beat_data;
    end
  end

endmodule
