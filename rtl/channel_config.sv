module channel_config
  import hist_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic h_phase,
  input  logic scan_en,

  input  logic cfg_commit,
  input  logic [WINDOW_BITS-1:0] cfg_window,
  input  logic [NUM_PIXELS-1:0] cfg_pixel_mask,
  input  logic [DEAD_BITS-1:0] cfg_dead_bins,
  input  logic [FRAME_LEN_BITS-1:0] cfg_frame_len,

  input  logic load_active,
  output logic [WINDOW_BITS-1:0] window,
  output logic [NUM_PIXELS-1:0] pixel_mask,
  output logic [DEAD_BITS-1:0] dead_bins,
  output logic [FRAME_LEN_BITS-1:0] frame_len,
  output logic [3:0] pixels
);

  logic [WINDOW_BITS-1:0] pending_window;
  logic [NUM_PIXELS-1:0] pending_pixel_mask;
  logic [DEAD_BITS-1:0] pending_dead_bins;
  logic [FRAME_LEN_BITS-1:0] pending_frame_len;
  logic [3:0] pending_pixels;
  logic [WINDOW_BITS-1:0] active_window;
  logic [NUM_PIXELS-1:0] active_pixel_mask;
  logic clk_pending;
  logic clk_active;

  // pending set
  clock_gate u_pending_gate (
    .clk        (clk_core),
    .enable     ((h_phase & cfg_commit) | rst_core),
    .test_enable(scan_en),
    .gated_clk  (clk_pending)
  );

  always_ff @(posedge clk_pending) begin
    if (rst_core) begin
      pending_window <= WINDOW_BITS'(WINDOW_DEFAULT);
      pending_pixel_mask <= '1;
      pending_dead_bins <= DEAD_BITS'(DEAD_BINS_DEFAULT);
      pending_frame_len <= FRAME_LEN_BITS'(FRAME_LEN_DEFAULT);
    end else begin
      pending_window <= cfg_window;
      pending_pixel_mask <= cfg_pixel_mask;
      pending_dead_bins <= cfg_dead_bins;
      pending_frame_len <= cfg_frame_len;
    end
  end

  // active set
  clock_gate u_active_gate (
    .clk        (clk_core),
    .enable     (load_active | rst_core),
    .test_enable(scan_en),
    .gated_clk  (clk_active)
  );

  always_ff @(posedge clk_active) begin
    if (rst_core) begin
      active_window <= WINDOW_BITS'(WINDOW_DEFAULT);
      active_pixel_mask <= '1;
      dead_bins <= DEAD_BITS'(DEAD_BINS_DEFAULT);
      frame_len <= FRAME_LEN_BITS'(FRAME_LEN_DEFAULT);
      pixels <= 4'(NUM_PIXELS);
    end else begin
      active_window <= pending_window;
      active_pixel_mask <= pending_pixel_mask;
      dead_bins <= pending_dead_bins;
      frame_len <= pending_frame_len;
      pixels <= pending_pixels;
    end
  end

  // the first shot of a frame loads the active set at its own edge, so the
  // shot and its events take the pending values directly
  assign window = load_active ? pending_window : active_window;
  assign pixel_mask = load_active ? pending_pixel_mask : active_pixel_mask;

  // enabled pixels
  // counted from the pending set and held with the active one, so the count
  // stays out of the core-to-clk_h path that forms N x P in the correction
  always_comb begin
    pending_pixels = '0;
    for (int i = 0; i < NUM_PIXELS; i++) begin
      pending_pixels = pending_pixels + 4'(pending_pixel_mask[i]);
    end
  end

endmodule
