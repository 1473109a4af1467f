// ----------------------------------------------------------------------------
// sccc_dec.sv: return-link burst decoder top level
// ----------------------------------------------------------------------------

module sccc_dec
  import sccc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [CHANNEL_WIDTH-1:0] s_axis_tdata,
  input  logic [TAG_BITS-1:0]      s_axis_tuser,
  input  logic                     s_axis_tvalid,
  input  logic                     s_axis_tlast,
  output logic                     s_axis_tready,

  output logic [31:0]              m_axis_tdata,
  output logic [TAG_BITS-1:0]      m_axis_tuser,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  input  logic                     m_axis_tready,

  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [7:0]               ring_in_data,
  input  logic                     ring_in_valid,
  output logic [7:0]               ring_out_data,
  output logic                     ring_out_valid,

  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]               scan_out
);

  localparam int INNER_METRIC_BITS = 2 * METRIC_BITS;
  localparam int OUTER_METRIC_BITS = 4 * METRIC_BITS;
  localparam int WEIGHTS_BITS      = 4 * WEIGHT_BITS;

  // Chains are stitched in the layout, which also connects scan_in
  assign scan_out = '0;

  // ==========================================================================
  // Reset, ring and configuration
  // ==========================================================================

  logic                   core_rst;
  logic                   offer;
  logic [8*CORR_BITS-1:0] committed_table;
  logic [SCALE_BITS-1:0]  committed_scale;
  logic [8*CORR_BITS-1:0] active_table;
  logic [SCALE_BITS-1:0]  active_scale;
  logic                   ack;
  logic                   config_loaded;
  logic                   core_in_reset;
  logic [7:0]             bursts_gray;
  logic [7:0]             malformed_gray;
  logic                   burst_start;
  logic                   decoder_idle;
  logic                   burst_done;
  logic                   malformed;

  sccc_reset_sync u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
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
    .loaded          (config_loaded),
    .core_in_reset   (core_in_reset),
    .bursts_gray     (bursts_gray),
    .malformed_gray  (malformed_gray)
  );

  sccc_config_capture u_config (
    .clk             (clk),
    .core_rst        (core_rst),
    .burst_start     (burst_start),
    .idle            (decoder_idle),
    .offer           (offer),
    .committed_table (committed_table),
    .committed_scale (committed_scale),
    .active_table    (active_table),
    .active_scale    (active_scale),
    .ack             (ack),
    .loaded          (config_loaded),
    .core_in_reset   (core_in_reset)
  );

  sccc_status_counters u_status (
    .clk            (clk),
    .core_rst       (core_rst),
    .burst_done     (burst_done),
    .malformed      (malformed),
    .bursts_gray    (bursts_gray),
    .malformed_gray (malformed_gray)
  );

  // ==========================================================================
  // Channel buffer
  // ==========================================================================

  logic [1:0]                    loader_write;
  logic [7:0]                    loader_address;
  logic [CHANNEL_WIDTH-1:0]      loader_data;
  logic [1:0]                    half_loaded;
  logic [1:0][TAG_BITS-1:0]      half_tags;
  logic                          release_half;
  logic                          decode_half;
  logic [1:0]                    fetch_read;
  logic [7:0]                    fetch_address;
  logic [1:0][CHANNEL_WIDTH-1:0] channel_data;

  sccc_symbol_loader u_loader (
    .clk           (clk),
    .core_rst      (core_rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .write         (loader_write),
    .write_address (loader_address),
    .write_data    (loader_data),
    .loaded        (half_loaded),
    .tags          (half_tags),
    .release_half  (release_half),
    .release_index (decode_half),
    .malformed     (malformed)
  );

  // The loader and the fetch never own the same half
  sccc_sram_256x128 u_chbuf_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (fetch_read[0]),
    .write      (loader_write[0]),
    .address    (loader_write[0] ? loader_address : fetch_address),
    .write_data (loader_data),
    .read_data  (channel_data[0])
  );

  sccc_sram_256x128 u_chbuf_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (fetch_read[1]),
    .write      (loader_write[1]),
    .address    (loader_write[1] ? loader_address : fetch_address),
    .write_data (loader_data),
    .read_data  (channel_data[1])
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                step_valid;
  logic                step_outer;
  logic [8:0]          step;
  logic                preload;
  logic                preload_first;
  logic                inner_clock_enable;
  logic                outer_clock_enable;
  logic                inner_pass_start;
  logic                outer_pass_start;
  logic                first_iteration;
  logic                last_pass;
  logic                decision_busy;
  logic [TAG_BITS-1:0] burst_tag;
  logic                inner_pass_done;
  logic                outer_pass_done;

  sccc_sequencer u_sequencer (
    .clk                (clk),
    .core_rst           (core_rst),
    .loaded             (half_loaded),
    .tags               (half_tags),
    .decode_half        (decode_half),
    .release_half       (release_half),
    .burst_start        (burst_start),
    .idle               (decoder_idle),
    .burst_done         (burst_done),
    .burst_tag          (burst_tag),
    .decision_busy      (decision_busy),
    .step_valid         (step_valid),
    .step_outer         (step_outer),
    .step               (step),
    .preload            (preload),
    .preload_first      (preload_first),
    .inner_clock_enable (inner_clock_enable),
    .outer_clock_enable (outer_clock_enable),
    .inner_pass_start   (inner_pass_start),
    .outer_pass_start   (outer_pass_start),
    .first_iteration    (first_iteration),
    .last_pass          (last_pass),
    .inner_pass_done    (inner_pass_done),
    .outer_pass_done    (outer_pass_done)
  );

  // ==========================================================================
  // Symbols and segment weights
  // ==========================================================================

  logic [WINDOWS*16-1:0]           symbols;
  logic                            phase_read;
  logic                            phase_write;
  logic [6:0]                      phase_address;
  logic [PHASE_WIDTH-1:0]          phase_write_data;
  logic [PHASE_WIDTH-1:0]          phase_read_data;
  logic                            phase_valid;
  logic [4:0]                      phase_segment;
  logic [WINDOWS*PHASE_WIDTH-1:0]  phase_words;
  logic [WINDOWS*WEIGHTS_BITS-1:0] weights;

  sccc_symbol_fetch u_fetch (
    .clk          (clk),
    .core_rst     (core_rst),
    .preload      (preload),
    .decode_half  (decode_half),
    .step_valid   (step_valid),
    .step_outer   (step_outer),
    .step         (step),
    .read         (fetch_read),
    .read_address (fetch_address),
    .read_data    (channel_data),
    .symbols      (symbols)
  );

  sccc_sram_128x64 u_phase (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (phase_read),
    .write      (phase_write),
    .address    (phase_address),
    .write_data (phase_write_data),
    .read_data  (phase_read_data)
  );

  sccc_phase_update u_phase_update (
    .clk           (clk),
    .core_rst      (core_rst),
    .preload       (preload),
    .preload_first (preload_first),
    .step_valid    (step_valid),
    .step_outer    (step_outer),
    .step          (step),
    .read          (phase_read),
    .write         (phase_write),
    .address       (phase_address),
    .write_data    (phase_write_data),
    .read_data     (phase_read_data),
    .phase_valid   (phase_valid),
    .phase_segment (phase_segment),
    .phase_words   (phase_words),
    .weights       (weights)
  );

  // ==========================================================================
  // Extrinsic memories
  // ==========================================================================

  logic                            read_address_valid;
  logic                            read_address_outer;
  logic                            read_bank;
  logic [7:0]                      read_word;
  logic [1:0]                      read_rotation;
  logic                            write_address_valid;
  logic                            write_address_outer;
  logic                            write_bank;
  logic [7:0]                      write_word;
  logic [1:0]                      write_rotation;
  logic                            inner_out_valid;
  logic [8:0]                      inner_out_step;
  logic                            outer_out_valid;
  logic [7:0]                      outer_out_step;
  logic                            inner_in_valid;
  logic                            outer_in_valid;
  logic [EXTRINSIC_WIDTH-1:0]      apriori_first;
  logic [EXTRINSIC_WIDTH-1:0]      apriori_second;
  logic [EXTRINSIC_WIDTH-1:0]      inner_extrinsic;
  logic [EXTRINSIC_WIDTH-1:0]      outer_extrinsic_even;
  logic [EXTRINSIC_WIDTH-1:0]      outer_extrinsic_odd;
  logic [1:0]                      i2o_read;
  logic [1:0]                      i2o_write;
  logic [1:0][7:0]                 i2o_address;
  logic [1:0][EXTRINSIC_WIDTH-1:0] i2o_write_data;
  logic [1:0][EXTRINSIC_WIDTH-1:0] i2o_read_data;
  logic [1:0]                      o2i_read;
  logic [1:0]                      o2i_write;
  logic [1:0][7:0]                 o2i_address;
  logic [1:0][EXTRINSIC_WIDTH-1:0] o2i_write_data;
  logic [1:0][EXTRINSIC_WIDTH-1:0] o2i_read_data;

  sccc_qpp_address u_address (
    .clk                 (clk),
    .core_rst            (core_rst),
    .read_valid          (step_valid),
    .read_outer          (step_outer),
    .read_step           (step),
    .read_address_valid  (read_address_valid),
    .read_address_outer  (read_address_outer),
    .read_bank           (read_bank),
    .read_word           (read_word),
    .read_rotation       (read_rotation),
    .inner_write_valid   (inner_out_valid),
    .inner_write_step    (inner_out_step),
    .outer_write_valid   (outer_out_valid),
    .outer_write_step    (outer_out_step),
    .write_address_valid (write_address_valid),
    .write_address_outer (write_address_outer),
    .write_bank          (write_bank),
    .write_word          (write_word),
    .write_rotation      (write_rotation)
  );

  sccc_permute u_permute (
    .clk                  (clk),
    .core_rst             (core_rst),
    .first_iteration      (first_iteration),
    .read_address_valid   (read_address_valid),
    .read_address_outer   (read_address_outer),
    .read_bank            (read_bank),
    .read_word            (read_word),
    .read_rotation        (read_rotation),
    .write_address_valid  (write_address_valid),
    .write_address_outer  (write_address_outer),
    .write_bank           (write_bank),
    .write_word           (write_word),
    .write_rotation       (write_rotation),
    .inner_in_valid       (inner_in_valid),
    .outer_in_valid       (outer_in_valid),
    .apriori_first        (apriori_first),
    .apriori_second       (apriori_second),
    .inner_out_valid      (inner_out_valid),
    .inner_extrinsic      (inner_extrinsic),
    .outer_out_valid      (outer_out_valid),
    .outer_extrinsic_even (outer_extrinsic_even),
    .outer_extrinsic_odd  (outer_extrinsic_odd),
    .i2o_read             (i2o_read),
    .i2o_write            (i2o_write),
    .i2o_address          (i2o_address),
    .i2o_write_data       (i2o_write_data),
    .i2o_read_data        (i2o_read_data),
    .o2i_read             (o2i_read),
    .o2i_write            (o2i_write),
    .o2i_address          (o2i_address),
    .o2i_write_data       (o2i_write_data),
    .o2i_read_data        (o2i_read_data)
  );

  sccc_sram_256x32 u_i2o_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (i2o_read[0]),
    .write      (i2o_write[0]),
    .address    (i2o_address[0]),
    .write_data (i2o_write_data[0]),
    .read_data  (i2o_read_data[0])
  );

  sccc_sram_256x32 u_i2o_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (i2o_read[1]),
    .write      (i2o_write[1]),
    .address    (i2o_address[1]),
    .write_data (i2o_write_data[1]),
    .read_data  (i2o_read_data[1])
  );

  sccc_sram_256x32 u_o2i_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (o2i_read[0]),
    .write      (o2i_write[0]),
    .address    (o2i_address[0]),
    .write_data (o2i_write_data[0]),
    .read_data  (o2i_read_data[0])
  );

  sccc_sram_256x32 u_o2i_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (o2i_read[1]),
    .write      (o2i_write[1]),
    .address    (o2i_address[1]),
    .write_data (o2i_write_data[1]),
    .read_data  (o2i_read_data[1])
  );

  // ==========================================================================
  // Decisions
  // ==========================================================================

  logic [WINDOWS-1:0] decision_bits;

  sccc_decision_out u_decision (
    .clk            (clk),
    .core_rst       (core_rst),
    .decision_valid (outer_out_valid),
    .last_pass      (last_pass),
    .decision_step  (outer_out_step),
    .decision_bits  (decision_bits),
    .burst_done     (burst_done),
    .burst_tag      (burst_tag),
    .busy           (decision_busy),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready)
  );

  // ==========================================================================
  // Engine tiles
  // ==========================================================================

  // Per-window engine outputs
  logic [WINDOWS-1:0]                        tile_inner_out_valid;
  logic [WINDOWS-1:0][8:0]                   tile_inner_out_step;
  logic [WINDOWS-1:0]                        tile_inner_phase_valid;
  logic [WINDOWS-1:0][4:0]                   tile_inner_segment;
  logic [WINDOWS-1:0]                        tile_inner_pass_done;
  logic [WINDOWS-1:0]                        tile_outer_out_valid;
  logic [WINDOWS-1:0][7:0]                   tile_outer_out_step;
  logic [WINDOWS-1:0]                        tile_outer_pass_done;
  logic [WINDOWS-1:0]                        inner_bwd_start_valid;
  logic [WINDOWS-1:0][INNER_METRIC_BITS-1:0] inner_bwd_start;
  logic [WINDOWS-1:0]                        inner_fwd_end_valid;
  logic [WINDOWS-1:0][INNER_METRIC_BITS-1:0] inner_fwd_end;
  logic [WINDOWS-1:0]                        outer_bwd_start_valid;
  logic [WINDOWS-1:0][OUTER_METRIC_BITS-1:0] outer_bwd_start;
  logic [WINDOWS-1:0]                        outer_fwd_end_valid;
  logic [WINDOWS-1:0][OUTER_METRIC_BITS-1:0] outer_fwd_end;

  // All engines of one kind run in lock-step, so window 0 speaks for all
  assign inner_out_valid = tile_inner_out_valid[0];
  assign inner_out_step  = tile_inner_out_step[0];
  assign phase_valid     = tile_inner_phase_valid[0];
  assign phase_segment   = tile_inner_segment[0];
  assign inner_pass_done = tile_inner_pass_done[0];
  assign outer_out_valid = tile_outer_out_valid[0];
  assign outer_out_step  = tile_outer_out_step[0];
  assign outer_pass_done = tile_outer_pass_done[0];

  for (genvar w = 0; w < WINDOWS; w++) begin : g_tile

    // Control from the sequencer, registered in the tile so that no net
    // from the column reaches the far tiles in one cycle. The engines copy
    // the configuration at pass start, which it precedes by many cycles.
    logic tile_rst;
    logic inner_enable;
    logic outer_enable;
    logic inner_start;
    logic outer_start;
    logic first;
    logic last;

    always_ff @(posedge clk) begin
      tile_rst <= core_rst;
      if (tile_rst) begin
        inner_enable <= 1'b0;
        outer_enable <= 1'b0;
        inner_start  <= 1'b0;
        outer_start  <= 1'b0;
      end else begin
        inner_enable <= inner_clock_enable;
        outer_enable <= outer_clock_enable;
        inner_start  <= inner_pass_start;
        outer_start  <= outer_pass_start;
      end
      first <= first_iteration;
      last  <= last_pass;
    end

    // Window boundary exchange. The inner engines take the backward start of
    // the next window from the same pass and the forward end of the window
    // before from the previous pass, with zero at the burst ends. The outer
    // windows wrap around, because the outer code is tail-biting.
    localparam int NEXT     = (w + 1) % WINDOWS;
    localparam int PREVIOUS = (w + WINDOWS - 1) % WINDOWS;

    logic [INNER_METRIC_BITS-1:0] inner_bwd_end;
    logic [INNER_METRIC_BITS-1:0] inner_fwd_init;
    logic [OUTER_METRIC_BITS-1:0] outer_bwd_end;
    logic [OUTER_METRIC_BITS-1:0] outer_fwd_init;

    if (w == WINDOWS - 1) begin : g_inner_last
      assign inner_bwd_end = '0;
    end else begin : g_inner_next
      always_ff @(posedge clk) begin
        if (inner_bwd_start_valid[NEXT]) begin
          inner_bwd_end <= inner_bwd_start[NEXT];
        end
      end
    end

    if (w == 0) begin : g_inner_first
      assign inner_fwd_init = '0;
    end else begin : g_inner_previous
      always_ff @(posedge clk) begin
        if (inner_fwd_end_valid[PREVIOUS]) begin
          inner_fwd_init <= inner_fwd_end[PREVIOUS];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (outer_bwd_start_valid[NEXT]) begin
        outer_bwd_end <= outer_bwd_start[NEXT];
      end
      if (outer_fwd_end_valid[PREVIOUS]) begin
        outer_fwd_init <= outer_fwd_end[PREVIOUS];
      end
    end

    sccc_inner_engine #(
      .WINDOW (w)
    ) u_inner (
      .clk             (clk),
      .core_rst        (core_rst),
      .scan_en         (scan_en),
      .clock_enable    (inner_enable),
      .corr_table      (active_table),
      .ext_scale       (active_scale),
      .pass_start      (inner_start),
      .first_iteration (first),
      .in_valid        (inner_in_valid),
      .in_symbol       (symbols[w*16 +: 16]),
      .in_apriori      (apriori_first[w*LLR_BITS +: LLR_BITS]),
      .in_weights      (weights[w*WEIGHTS_BITS +: WEIGHTS_BITS]),
      .out_valid       (tile_inner_out_valid[w]),
      .out_step        (tile_inner_out_step[w]),
      .out_extrinsic   (inner_extrinsic[w*LLR_BITS +: LLR_BITS]),
      .out_phase_valid (tile_inner_phase_valid[w]),
      .out_segment     (tile_inner_segment[w]),
      .out_phase_word  (phase_words[w*PHASE_WIDTH +: PHASE_WIDTH]),
      .bwd_start_valid (inner_bwd_start_valid[w]),
      .bwd_start       (inner_bwd_start[w]),
      .bwd_end         (inner_bwd_end),
      .fwd_end_valid   (inner_fwd_end_valid[w]),
      .fwd_end         (inner_fwd_end[w]),
      .fwd_init        (inner_fwd_init),
      .pass_done       (tile_inner_pass_done[w])
    );

    sccc_outer_engine #(
      .WINDOW (w)
    ) u_outer (
      .clk             (clk),
      .core_rst        (core_rst),
      .scan_en         (scan_en),
      .clock_enable    (outer_enable),
      .corr_table      (active_table),
      .ext_scale       (active_scale),
      .pass_start      (outer_start),
      .first_iteration (first),
      .last_pass       (last),
      .in_valid        (outer_in_valid),
      .in_apriori_even (apriori_first[w*LLR_BITS +: LLR_BITS]),
      .in_apriori_odd  (apriori_second[w*LLR_BITS +: LLR_BITS]),
      .out_valid       (tile_outer_out_valid[w]),
      .out_step        (tile_outer_out_step[w]),
      .out_ext_even    (outer_extrinsic_even[w*LLR_BITS +: LLR_BITS]),
      .out_ext_odd     (outer_extrinsic_odd[w*LLR_BITS +: LLR_BITS]),
      .out_decision    (decision_bits[w]),
      .bwd_start_valid (outer_bwd_start_valid[w]),
      .bwd_start       (outer_bwd_start[w]),
      .bwd_end         (outer_bwd_end),
      .fwd_end_valid   (outer_fwd_end_valid[w]),
      .fwd_end         (outer_fwd_end[w]),
      .fwd_init        (outer_fwd_init),
      .pass_done       (tile_outer_pass_done[w])
    );

  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checked only once rst_n has been released and has passed the
  // synchronizer, because a random start state is meaningless before that.
  always_ff @(posedge clk) begin
    if (rst_n && !core_rst) begin
      assert ((loader_write & fetch_read) == 2'b00);
      assert ((i2o_read & i2o_write) == 2'b00);
      assert ((o2i_read & o2i_write) == 2'b00);
      assert (!(phase_read && phase_write));
      assert (!(burst_done && decision_busy));
      assert (!(inner_out_valid && outer_out_valid));
      for (int t = 1; t < WINDOWS; t++) begin
        assert (tile_inner_out_valid[t] == inner_out_valid);
        assert (tile_inner_phase_valid[t] == phase_valid);
        assert (tile_inner_pass_done[t] == inner_pass_done);
        assert (tile_outer_out_valid[t] == outer_out_valid);
        assert (tile_outer_pass_done[t] == outer_pass_done);
        assert (!inner_out_valid || tile_inner_out_step[t] == inner_out_step);
        assert (!phase_valid || tile_inner_segment[t] == phase_segment);
        assert (!outer_out_valid || tile_outer_out_step[t] == outer_out_step);
      end
    end
  end

endmodule
