module partition_boundary
  import hist_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic scan_en,
  input  logic h_phase,
  input  logic q_phase,

  // configuration from the registers, clk_q
  input  logic cfg_commit,
  input  logic [WINDOW_BITS-1:0] cfg_window,
  input  logic [NUM_PIXELS-1:0] cfg_pixel_mask,
  input  logic [DEAD_BITS-1:0] cfg_dead_bins,
  input  logic [FRAME_LEN_BITS-1:0] cfg_frame_len,

  // configuration to the partition
  output logic channel_cfg_commit,
  output logic [WINDOW_BITS-1:0] channel_cfg_window,
  output logic [NUM_PIXELS-1:0] channel_cfg_pixel_mask,
  output logic [DEAD_BITS-1:0] channel_cfg_dead_bins,
  output logic [FRAME_LEN_BITS-1:0] channel_cfg_frame_len,

  // histogram stream from the partition
  input  logic hs_valid,
  input  logic [BIN_BITS-1:0] hs_bin,
  input  logic [RATE_BITS-1:0] hs_rate,
  input  logic hs_sat,
  input  logic [NUM_LEVELS-1:0] hs_level_sat,
  input  logic hs_last,

  // captured stream
  output logic stream_valid,
  output logic [BIN_BITS-1:0] stream_bin,
  output logic [RATE_BITS-1:0] stream_rate,
  output logic stream_sat,
  output logic [NUM_LEVELS-1:0] stream_level_sat,
  output logic stream_last,

  // status from the partition
  input  logic [NUM_PIXELS*COUNT_BITS-1:0] st_pixel_events,
  input  logic [COUNT_BITS-1:0] st_dropped_events,
  input  logic [3:0] st_dropped_shots,
  input  logic [NUM_LEVELS*4-1:0] st_shots,
  input  logic st_frame_last,

  // status held for the result packet
  input  logic record_load,
  output logic [NUM_PIXELS*COUNT_BITS-1:0] rec_pixel_events,
  output logic [COUNT_BITS-1:0] rec_dropped_events,
  output logic [3:0] rec_dropped_shots,
  output logic [NUM_LEVELS*4-1:0] rec_shots,
  output logic rec_frame_last
);

  logic commit_load;
  logic config_clk;
  logic status_clk;
  logic stream_clk;

  // configuration registers
  // a clk_q pulse is sampled only at the clk_h edge inside its clk_q cycle, so it gives exactly one clk_h pulse
  assign commit_load = h_phase & ~q_phase & cfg_commit;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      channel_cfg_commit <= 1'b0;
    end else if (h_phase) begin
      channel_cfg_commit <= commit_load;
    end
  end

  clock_gate u_config_gate (
    .clk        (clk_core),
    .enable     (commit_load | rst_core),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    channel_cfg_window <= cfg_window;
    channel_cfg_pixel_mask <= cfg_pixel_mask;
    channel_cfg_dead_bins <= cfg_dead_bins;
    channel_cfg_frame_len <= cfg_frame_len;
  end

  // stream capture
  // the partition's registers change where clk_h rises, so they are taken on
  // clk_core where clk_h falls; a clk_h flop then never samples a value on the
  // edge that changes it, and simulation without delays keeps the silicon's
  // cycle count
  clock_gate u_stream_gate (
    .clk        (clk_core),
    .enable     ((~h_phase & (hs_valid | stream_valid)) | rst_core),
    .test_enable(scan_en),
    .gated_clk  (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (rst_core) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= hs_valid;
    end
    stream_bin <= hs_bin;
    stream_rate <= hs_rate;
    stream_sat <= hs_sat;
    stream_level_sat <= hs_level_sat;
    stream_last <= hs_last;
  end

  // status capture, loaded with the returns of the same readout
  // taken where clk_h falls for the same reason as the stream
  clock_gate u_status_gate (
    .clk        (clk_core),
    .enable     ((~h_phase & record_load) | rst_core),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    rec_pixel_events <= st_pixel_events;
    rec_dropped_events <= st_dropped_events;
    rec_dropped_shots <= st_dropped_shots;
    rec_shots <= st_shots;
    rec_frame_last <= st_frame_last;
  end

endmodule
