// ----------------------------------------------------------------------------
// sccc_ring_node.sv: register ring node and configuration offer
// ----------------------------------------------------------------------------

module sccc_ring_node
  import sccc_pkg::*;
(
  // Ring, ring_clk domain
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,

  // Committed set to the core
  output logic                   offer,
  output logic [8*CORR_BITS-1:0] committed_table,
  output logic [SCALE_BITS-1:0]  committed_scale,

  // Core status, clk domain
  input  logic                   ack,
  input  logic                   loaded,
  input  logic                   core_in_reset,
  input  logic [7:0]             bursts_gray,
  input  logic [7:0]             malformed_gray
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] ADDR_TABLE     = 7'h00;
  localparam logic [6:0] ADDR_SCALE     = 7'h08;
  localparam logic [6:0] ADDR_COMMIT    = 7'h09;
  localparam logic [6:0] ADDR_STATUS    = 7'h0A;
  localparam logic [6:0] ADDR_CTABLE    = 7'h10;
  localparam logic [6:0] ADDR_CSCALE    = 7'h18;
  localparam logic [6:0] ADDR_BURSTS    = 7'h20;
  localparam logic [6:0] ADDR_MALFORMED = 7'h21;

  localparam int STATUS_REJECTED = 2;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Crossings from the core
  // ==========================================================================

  // Levels and Gray counts from clk, one two-flop synchronizer per bit
  logic       ack_sync;
  logic       loaded_sync;
  logic       core_reset_sync;
  logic [7:0] bursts_sync;
  logic [7:0] malformed_sync;

  sccc_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (ring_clk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  sccc_sync #(.WIDTH(1)) u_loaded_sync (
    .clk      (ring_clk),
    .data_in  (loaded),
    .data_out (loaded_sync)
  );

  sccc_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_in_reset),
    .data_out (core_reset_sync)
  );

  sccc_sync #(.WIDTH(8)) u_bursts_sync (
    .clk      (ring_clk),
    .data_in  (bursts_gray),
    .data_out (bursts_sync)
  );

  sccc_sync #(.WIDTH(8)) u_malformed_sync (
    .clk      (ring_clk),
    .data_in  (malformed_gray),
    .data_out (malformed_sync)
  );

  // ==========================================================================
  // Frame decode
  // ==========================================================================

  logic [1:0] position;
  logic       addressed;
  logic [7:0] command;
  logic       frame_data;
  logic       frame_read;
  logic       frame_write;
  logic [6:0] address;

  // Byte position, restarted by any idle cycle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_in_valid || position == 2'd2) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  // Hop and command of the frame in flight
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      addressed <= 1'b0;
    end else if (ring_in_valid && position == 2'd0) begin
      addressed <= ring_in_data == 8'h00;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && position == 2'd1) begin
      command <= ring_in_data;
    end
  end

  // A frame cut before its data byte never reaches these terms.
  assign frame_data  = ring_rst_n && ring_in_valid && position == 2'd2 && addressed;
  assign frame_read  = frame_data && !command[7];
  assign frame_write = frame_data && command[7];
  assign address     = command[6:0];

  // ==========================================================================
  // Shadow set
  // ==========================================================================

  logic [8*CORR_BITS-1:0] shadow_table;
  logic [SCALE_BITS-1:0]  shadow_scale;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow_table <= DEFAULT_TABLE;
      shadow_scale <= DEFAULT_SCALE;
    end else if (frame_write) begin
      for (int n = 0; n < 8; n++) begin
        if (address == ADDR_TABLE + 7'(n)) begin
          shadow_table[CORR_BITS*n +: CORR_BITS] <= ring_in_data[CORR_BITS-1:0];
        end
      end
      if (address == ADDR_SCALE) begin
        shadow_scale <= ring_in_data[SCALE_BITS-1:0];
      end
    end
  end

  // ==========================================================================
  // Commit and offer
  // ==========================================================================

  logic       outstanding;
  logic       commit;
  logic       commit_taken;
  logic       reoffer;
  logic       offer_due;
  logic       rejected;
  logic [1:0] reset_stage;

  // An offer is outstanding from its rise until the acknowledge has dropped.
  assign outstanding  = offer || ack_sync;
  assign commit       = frame_write && address == ADDR_COMMIT;
  assign commit_taken = commit && !outstanding;

  // Offer again after a ring reset, and whenever the core has lost its copy
  // (a core reset alone clears the loaded flag).
  assign reoffer = !outstanding && (offer_due || !loaded_sync);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      offer     <= 1'b0;
      offer_due <= 1'b1;
    end else if (offer && ack_sync) begin
      offer     <= 1'b0;
    end else if (commit_taken || reoffer) begin
      offer     <= 1'b1;
      offer_due <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rejected <= 1'b0;
    end else if (commit && outstanding) begin
      rejected <= 1'b1;
    end else if (frame_write && address == ADDR_STATUS && ring_in_data[STATUS_REJECTED]) begin
      rejected <= 1'b0;
    end
  end

  // Reset cycles seen, so that the committed set changes only in the third
  // cycle, after the core's offer_sync has fallen. A shift register rather
  // than a counter reaches a known state from any power-up value.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_stage <= {reset_stage[0], 1'b1};
    end else begin
      reset_stage <= 2'b00;
    end
  end

  // Committed set, read by the core under offer_sync
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (reset_stage[1]) begin
        committed_table <= DEFAULT_TABLE;
        committed_scale <= DEFAULT_SCALE;
      end
    end else if (commit_taken) begin
      committed_table <= shadow_table;
      committed_scale <= shadow_scale;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [3:0] status;
  logic       pending;
  logic [7:0] read_value;
  logic       read_hit;

  assign pending = outstanding || offer_due;
  assign status  = {core_reset_sync, rejected, loaded_sync && !pending, pending};

  always_comb begin
    read_value = 8'h00;
    read_hit   = 1'b1;
    if (address[6:3] == ADDR_TABLE[6:3]) begin
      read_value[CORR_BITS-1:0] = shadow_table[CORR_BITS*address[2:0] +: CORR_BITS];
    end else if (address[6:3] == ADDR_CTABLE[6:3]) begin
      read_value[CORR_BITS-1:0] = committed_table[CORR_BITS*address[2:0] +: CORR_BITS];
    end else begin
      case (address)
        ADDR_SCALE:     read_value[SCALE_BITS-1:0] = shadow_scale;
        ADDR_COMMIT:    read_value = 8'h00;
        ADDR_STATUS:    read_value[3:0] = status;
        ADDR_CSCALE:    read_value[SCALE_BITS-1:0] = committed_scale;
        ADDR_BURSTS:    read_value = gray_to_binary(bursts_sync);
        ADDR_MALFORMED: read_value = gray_to_binary(malformed_sync);
        default:        read_hit = 1'b0;
      endcase
    end
  end

  // ==========================================================================
  // Ring output
  // ==========================================================================

  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (ring_in_valid && position == 2'd0 && !ring_in_data[7]) begin
      if (ring_in_data[6:0] == 7'd0) begin
        out_byte = 8'h80;
      end else begin
        out_byte = ring_in_data - 8'd1;
      end
    end else if (frame_read && read_hit) begin
      out_byte = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= out_byte;
    end
  end

endmodule
