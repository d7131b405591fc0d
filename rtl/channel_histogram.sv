module channel_histogram
  import hist_pkg::*;
(
  // clock, reset, test
  input  logic clk_core,
  input  logic rst_div,
  input  logic rst_core,
  output logic div_phase,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // events
  input  logic ev_valid,
  input  logic [TS_BITS-1:0] ev_ts,
  input  logic [PIXEL_BITS-1:0] ev_pix,

  // shot
  input  logic shot_start,
  input  logic [LEVEL_BITS-1:0] shot_level,

  // configuration
  input  logic cfg_commit,
  input  logic [WINDOW_BITS-1:0] cfg_window,
  input  logic [NUM_PIXELS-1:0] cfg_pixel_mask,
  input  logic [DEAD_BITS-1:0] cfg_dead_bins,
  input  logic [FRAME_LEN_BITS-1:0] cfg_frame_len,

  // histogram stream
  output logic hs_valid,
  output logic [BIN_BITS-1:0] hs_bin,
  output logic [RATE_BITS-1:0] hs_rate,
  output logic hs_sat,
  output logic [NUM_LEVELS-1:0] hs_level_sat,
  output logic hs_last,

  // status
  output logic [NUM_PIXELS*COUNT_BITS-1:0] st_pixel_events,
  output logic [COUNT_BITS-1:0] st_dropped_events,
  output logic [3:0] st_dropped_shots,
  output logic [NUM_LEVELS*4-1:0] st_shots,
  output logic st_frame_last
);

  logic clk_h;
  logic h_phase;
  logic rst_h;

  logic [WINDOW_BITS-1:0] window;
  logic [NUM_PIXELS-1:0] pixel_mask;
  logic [DEAD_BITS-1:0] dead_bins;
  logic [FRAME_LEN_BITS-1:0] frame_len;
  logic [3:0] pixels;
  logic load_active;

  logic [NUM_LEVELS-1:0] level_hit;
  logic [BIN_BITS-1:0] hit_bin;
  logic [PIXEL_BITS-1:0] hit_pixel;
  logic event_counted;
  logic event_dropped;
  logic [NUM_LEVELS-1:0] shot_fired;
  logic shot_dropped;
  logic subframe_close;
  logic frame_last;
  logic [NUM_LEVELS*COUNT_BITS-1:0] shots;

  logic readout_busy;
  logic close_pending;
  logic start_request;
  logic sweep_active;
  logic readout_read;
  logic readout_write;
  logic [WORD_ADDR_BITS-1:0] readout_word;
  logic [NUM_LEVELS*WORD_BITS-1:0] read_data;

  logic stream_enable;
  logic in_valid;
  logic in_first;
  logic in_last;
  logic [BIN_BITS-1:0] in_bin;
  logic [NUM_LEVELS*COUNT_BITS-1:0] in_count;

  logic [NUM_LEVELS-1:0] correction_valid;
  logic [NUM_LEVELS-1:0] correction_last;
  logic [BIN_BITS-1:0] correction_bin [NUM_LEVELS];
  logic [NUM_LEVELS*RATE_BITS-1:0] correction_rate;
  logic [NUM_LEVELS*WEIGHT_BITS-1:0] correction_weight;
  logic [NUM_LEVELS*2-1:0] correction_state;

  logic clk_merge;
  logic merge_valid;
  logic merge_last;
  logic [BIN_BITS-1:0] merge_bin;
  logic [RATE_BITS-1:0] merge_rate;
  logic merge_sat;
  logic [NUM_LEVELS-1:0] merge_level_sat;

  // scan chains are stitched in the netlist
  assign scan_out = '0;

  channel_clock u_clock (
    .clk_core (clk_core),
    .rst_div  (rst_div),
    .rst_core (rst_core),
    .test_mode(test_mode),
    .clk_h    (clk_h),
    .h_phase  (h_phase),
    .div_phase(div_phase),
    .rst_h    (rst_h)
  );

  channel_config u_config (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .h_phase       (h_phase),
    .scan_en       (scan_en),
    .cfg_commit    (cfg_commit),
    .cfg_window    (cfg_window),
    .cfg_pixel_mask(cfg_pixel_mask),
    .cfg_dead_bins (cfg_dead_bins),
    .cfg_frame_len (cfg_frame_len),
    .load_active   (load_active),
    .window        (window),
    .pixel_mask    (pixel_mask),
    .dead_bins     (dead_bins),
    .frame_len     (frame_len),
    .pixels        (pixels)
  );

  event_input u_event_input (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .ev_valid      (ev_valid),
    .ev_ts         (ev_ts),
    .ev_pix        (ev_pix),
    .shot_start    (shot_start),
    .shot_level    (shot_level),
    .window        (window),
    .pixel_mask    (pixel_mask),
    .frame_len     (frame_len),
    .load_active   (load_active),
    .sweep_active  (sweep_active),
    .readout_busy  (readout_busy),
    .level_hit     (level_hit),
    .hit_bin       (hit_bin),
    .hit_pixel     (hit_pixel),
    .event_counted (event_counted),
    .event_dropped (event_dropped),
    .shot_fired    (shot_fired),
    .shot_dropped  (shot_dropped),
    .subframe_close(subframe_close),
    .frame_last    (frame_last),
    .shots         (shots)
  );

  // one histogram per level
  for (genvar l = 0; l < NUM_LEVELS; l++) begin : g_level
    logic read_enable;
    logic [WORD_ADDR_BITS-1:0] read_address;
    logic write_enable;
    logic [WORD_ADDR_BITS-1:0] write_address;
    logic [WORD_BITS-1:0] write_data;
    logic [WORD_BITS-1:0] write_mask;
    logic clk_correction;
    level_state_t state;

    bin_update u_bin_update (
      .clk_core     (clk_core),
      .rst_core     (rst_core),
      .scan_en      (scan_en),
      .hit          (level_hit[l]),
      .hit_bin      (hit_bin),
      .readout_read (readout_read),
      .readout_write(readout_write),
      .readout_word (readout_word),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data[l*WORD_BITS +: WORD_BITS]),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );

    histogram_memory u_memory (
      .clk_core     (clk_core),
      .rst_core     (rst_core),
      .scan_en      (scan_en),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data[l*WORD_BITS +: WORD_BITS]),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );

    clock_gate u_correction_gate (
      .clk        (clk_h),
      .enable     (stream_enable),
      .test_enable(scan_en),
      .gated_clk  (clk_correction)
    );

    pileup_correction u_correction (
      .clk       (clk_correction),
      .rst       (rst_h),
      .in_valid  (in_valid),
      .in_first  (in_first),
      .in_last   (in_last),
      .in_bin    (in_bin),
      .in_count  (in_count[l*COUNT_BITS +: COUNT_BITS]),
      .shots     (shots[l*COUNT_BITS +: COUNT_BITS]),
      .pixels    (pixels),
      .dead_bins (dead_bins),
      .out_valid (correction_valid[l]),
      .out_last  (correction_last[l]),
      .out_bin   (correction_bin[l]),
      .out_rate  (correction_rate[l*RATE_BITS +: RATE_BITS]),
      .out_weight(correction_weight[l*WEIGHT_BITS +: WEIGHT_BITS]),
      .out_state (state)
    );

    assign correction_state[l*2 +: 2] = state;
  end

  readout_control u_readout (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .h_phase       (h_phase),
    .clk_h         (clk_h),
    .rst_h         (rst_h),
    .scan_en       (scan_en),
    .subframe_close(subframe_close),
    .frame_last    (frame_last),
    .readout_busy  (readout_busy),
    .close_pending (close_pending),
    .start_request (start_request),
    .sweep_active  (sweep_active),
    .readout_read  (readout_read),
    .readout_write (readout_write),
    .readout_word  (readout_word),
    .read_data     (read_data),
    .stream_enable (stream_enable),
    .stream_last   (merge_valid & merge_last),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_bin        (in_bin),
    .in_count      (in_count)
  );

  // merge of the levels, which run in step
  clock_gate u_merge_gate (
    .clk        (clk_h),
    .enable     (stream_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_merge)
  );

  level_merge u_merge (
    .clk          (clk_merge),
    .rst          (rst_h),
    .in_valid     (correction_valid[0]),
    .in_last      (correction_last[0]),
    .in_bin       (correction_bin[0]),
    .in_rate      (correction_rate),
    .in_weight    (correction_weight),
    .in_state     (correction_state),
    .out_valid    (merge_valid),
    .out_last     (merge_last),
    .out_bin      (merge_bin),
    .out_rate     (merge_rate),
    .out_sat      (merge_sat),
    .out_level_sat(merge_level_sat)
  );

  stream_output u_stream_output (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .h_phase        (h_phase),
    .scan_en        (scan_en),
    .merge_valid    (merge_valid),
    .merge_last     (merge_last),
    .merge_bin      (merge_bin),
    .merge_rate     (merge_rate),
    .merge_sat      (merge_sat),
    .merge_level_sat(merge_level_sat),
    .hs_valid       (hs_valid),
    .hs_bin         (hs_bin),
    .hs_rate        (hs_rate),
    .hs_sat         (hs_sat),
    .hs_level_sat   (hs_level_sat),
    .hs_last        (hs_last)
  );

  channel_status u_status (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .h_phase          (h_phase),
    .scan_en          (scan_en),
    .event_counted    (event_counted),
    .event_dropped    (event_dropped),
    .hit_pixel        (hit_pixel),
    .shot_fired       (shot_fired),
    .shot_dropped     (shot_dropped),
    .close_pending    (close_pending),
    .start_request    (start_request),
    .frame_last       (frame_last),
    .st_pixel_events  (st_pixel_events),
    .st_dropped_events(st_dropped_events),
    .st_dropped_shots (st_dropped_shots),
    .st_shots         (st_shots),
    .st_frame_last    (st_frame_last)
  );

endmodule
