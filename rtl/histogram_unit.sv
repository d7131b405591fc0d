module histogram_unit
  import hist_pkg::*;
(
  // clocks and resets
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out,

  // events
  input  logic ev0_valid,
  input  logic [TS_BITS-1:0] ev0_ts,
  input  logic [PIXEL_BITS-1:0] ev0_pix,
  input  logic ev1_valid,
  input  logic [TS_BITS-1:0] ev1_ts,
  input  logic [PIXEL_BITS-1:0] ev1_pix,
  input  logic ev2_valid,
  input  logic [TS_BITS-1:0] ev2_ts,
  input  logic [PIXEL_BITS-1:0] ev2_pix,
  input  logic ev3_valid,
  input  logic [TS_BITS-1:0] ev3_ts,
  input  logic [PIXEL_BITS-1:0] ev3_pix,

  // shot
  input  logic shot_start,
  input  logic [NUM_CHANNELS*LEVEL_BITS-1:0] shot_level,

  // energy command
  output logic ecmd_valid,
  output logic [NUM_CHANNELS*LEVEL_BITS-1:0] ecmd_level,
  output logic ecmd_phase,

  // inbound stream
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tlast,

  // outbound stream
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tlast
);

  // clocks and resets
  logic clk_h;
  logic clk_q;
  logic h_phase;
  logic q_phase;
  logic q_phase_ahead;
  logic rst_core;
  logic rst_h;
  logic rst_q;
  logic rst_command;
  logic rst_fab;
  logic rst_fab_async;
  logic [NUM_CHANNELS-1:0] channel_rst_div;
  logic [NUM_CHANNELS-1:0] channel_rst_core;
  logic [NUM_CHANNELS-1:0] channel_div_phase;
  logic st_phase_error;

  // partition ports
  logic [NUM_CHANNELS-1:0] channel_shot_start;
  logic [NUM_CHANNELS*LEVEL_BITS-1:0] channel_shot_level;
  logic [NUM_CHANNELS-1:0] channel_cfg_commit;
  logic [NUM_CHANNELS*WINDOW_BITS-1:0] channel_cfg_window;
  logic [NUM_CHANNELS*NUM_PIXELS-1:0] channel_cfg_pixel_mask;
  logic [NUM_CHANNELS*DEAD_BITS-1:0] channel_cfg_dead_bins;
  logic [NUM_CHANNELS*FRAME_LEN_BITS-1:0] channel_cfg_frame_len;
  logic [NUM_CHANNELS-1:0] hs_valid;
  logic [NUM_CHANNELS*BIN_BITS-1:0] hs_bin;
  logic [NUM_CHANNELS*RATE_BITS-1:0] hs_rate;
  logic [NUM_CHANNELS-1:0] hs_sat;
  logic [NUM_CHANNELS*NUM_LEVELS-1:0] hs_level_sat;
  logic [NUM_CHANNELS-1:0] hs_last;
  logic [NUM_CHANNELS*NUM_PIXELS*COUNT_BITS-1:0] st_pixel_events;
  logic [NUM_CHANNELS*COUNT_BITS-1:0] st_dropped_events;
  logic [NUM_CHANNELS*4-1:0] st_dropped_shots;
  logic [NUM_CHANNELS*NUM_LEVELS*4-1:0] st_shots;
  logic [NUM_CHANNELS-1:0] st_frame_last;
  logic [SCAN_CHAINS-1:0] channel_scan_out [NUM_CHANNELS];

  // captured streams and returns
  logic [NUM_CHANNELS-1:0] stream_valid;
  logic [NUM_CHANNELS*BIN_BITS-1:0] stream_bin;
  logic [NUM_CHANNELS*RATE_BITS-1:0] stream_rate;
  logic [NUM_CHANNELS-1:0] stream_sat;
  logic [NUM_CHANNELS*NUM_LEVELS-1:0] stream_level_sat;
  logic [NUM_CHANNELS-1:0] stream_last;
  logic readout_start;
  logic [NUM_CHANNELS-1:0] result_ready;
  logic [NUM_CHANNELS-1:0] strongest_valid;
  logic [NUM_CHANNELS*RATE_BITS-1:0] strongest_rate;
  logic [NUM_CHANNELS*NUM_LEVELS-1:0] strongest_level_sat;
  logic [NUM_CHANNELS*RATE_BITS-1:0] mean_rate;

  // sub-frame record
  logic record_valid;
  logic [NUM_CHANNELS*NUM_RETURNS*RETURN_BITS-1:0] rec_returns;
  logic [NUM_CHANNELS*LEVEL_BITS-1:0] rec_level_current;
  logic [NUM_CHANNELS*LEVEL_BITS-1:0] rec_level_next;
  logic [NUM_CHANNELS*NUM_LEVELS-1:0] rec_level_sat;
  logic [NUM_CHANNELS*NUM_PIXELS*COUNT_BITS-1:0] rec_pixel_events;
  logic [NUM_CHANNELS*COUNT_BITS-1:0] rec_dropped_events;
  logic [NUM_CHANNELS*4-1:0] rec_dropped_shots;
  logic [NUM_CHANNELS*NUM_LEVELS*4-1:0] rec_shots;
  logic [NUM_CHANNELS-1:0] rec_frame_last;
  logic command_pending;

  // configuration and stream units
  logic request_valid;
  logic request_ready;
  logic [1:0] request_kind;
  logic [47:0] request_data;
  logic response_valid;
  logic response_ready;
  logic response_flush;
  logic [47:0] response_data;
  logic result_valid;
  logic result_ready_out;
  logic result_idle;
  logic result_flush;
  logic [63:0] result_data;
  logic [15:0] st_dropped_packets;
  logic [15:0] st_subframes;
  logic cfg_commit;
  logic [WINDOW_BITS-1:0] cfg_window;
  logic [DEAD_BITS-1:0] cfg_dead_bins;
  logic [FRAME_LEN_BITS-1:0] cfg_frame_len;
  logic [RATE_BITS-1:0] cfg_low_rate;
  logic cfg_dump_enable;
  logic [1:0] cfg_dump_channel;
  logic [NUM_CHANNELS*NUM_PIXELS-1:0] cfg_pixel_mask;

  clock_reset u_clock_reset (
    .clk_core         (clk_core),
    .clk_fab          (clk_fab),
    .rst_core_n       (rst_core_n),
    .rst_fab_n        (rst_fab_n),
    .test_mode        (test_mode),
    .clk_h            (clk_h),
    .clk_q            (clk_q),
    .h_phase          (h_phase),
    .q_phase          (q_phase),
    .q_phase_ahead    (q_phase_ahead),
    .channel_rst_div  (channel_rst_div),
    .channel_rst_core (channel_rst_core),
    .channel_div_phase(channel_div_phase),
    .rst_core         (rst_core),
    .rst_h            (rst_h),
    .rst_q            (rst_q),
    .rst_command      (rst_command),
    .rst_fab          (rst_fab),
    .rst_fab_async    (rst_fab_async),
    .st_phase_error   (st_phase_error)
  );

  shot_interface u_shot_interface (
    .clk_core          (clk_core),
    .clk_q             (clk_q),
    .rst_core          (rst_core),
    .rst_command       (rst_command),
    .q_phase_ahead     (q_phase_ahead),
    .shot_start        (shot_start),
    .shot_level        (shot_level),
    .channel_shot_start(channel_shot_start),
    .channel_shot_level(channel_shot_level),
    .command_pending   (command_pending),
    .command_level     (rec_level_next),
    .ecmd_valid        (ecmd_valid),
    .ecmd_level        (ecmd_level),
    .ecmd_phase        (ecmd_phase)
  );

  // partitions
  // events go from the pins to the partition's own port registers
  channel_histogram u_channel0 (
    .clk_core         (clk_core),
    .rst_div          (channel_rst_div[0]),
    .rst_core         (channel_rst_core[0]),
    .div_phase        (channel_div_phase[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SCAN_CHAINS-1:0]),
    .scan_out         (channel_scan_out[0]),
    .ev_valid         (ev0_valid),
    .ev_ts            (ev0_ts),
    .ev_pix           (ev0_pix),
    .shot_start       (channel_shot_start[0]),
    .shot_level       (channel_shot_level[0 +: LEVEL_BITS]),
    .cfg_commit       (channel_cfg_commit[0]),
    .cfg_window       (channel_cfg_window[0 +: WINDOW_BITS]),
    .cfg_pixel_mask   (channel_cfg_pixel_mask[0 +: NUM_PIXELS]),
    .cfg_dead_bins    (channel_cfg_dead_bins[0 +: DEAD_BITS]),
    .cfg_frame_len    (channel_cfg_frame_len[0 +: FRAME_LEN_BITS]),
    .hs_valid         (hs_valid[0]),
    .hs_bin           (hs_bin[0 +: BIN_BITS]),
    .hs_rate          (hs_rate[0 +: RATE_BITS]),
    .hs_sat           (hs_sat[0]),
    .hs_level_sat     (hs_level_sat[0 +: NUM_LEVELS]),
    .hs_last          (hs_last[0]),
    .st_pixel_events  (st_pixel_events[0 +: NUM_PIXELS*COUNT_BITS]),
    .st_dropped_events(st_dropped_events[0 +: COUNT_BITS]),
    .st_dropped_shots (st_dropped_shots[0*4 +: 4]),
    .st_shots         (st_shots[0*NUM_LEVELS*4 +: NUM_LEVELS*4]),
    .st_frame_last    (st_frame_last[0])
  );

  channel_histogram u_channel1 (
    .clk_core         (clk_core),
    .rst_div          (channel_rst_div[1]),
    .rst_core         (channel_rst_core[1]),
    .div_phase        (channel_div_phase[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (channel_scan_out[0]),
    .scan_out         (channel_scan_out[1]),
    .ev_valid         (ev1_valid),
    .ev_ts            (ev1_ts),
    .ev_pix           (ev1_pix),
    .shot_start       (channel_shot_start[1]),
    .shot_level       (channel_shot_level[1*LEVEL_BITS +: LEVEL_BITS]),
    .cfg_commit       (channel_cfg_commit[1]),
    .cfg_window       (channel_cfg_window[1*WINDOW_BITS +: WINDOW_BITS]),
    .cfg_pixel_mask   (channel_cfg_pixel_mask[1*NUM_PIXELS +: NUM_PIXELS]),
    .cfg_dead_bins    (channel_cfg_dead_bins[1*DEAD_BITS +: DEAD_BITS]),
    .cfg_frame_len    (channel_cfg_frame_len[1*FRAME_LEN_BITS +: FRAME_LEN_BITS]),
    .hs_valid         (hs_valid[1]),
    .hs_bin           (hs_bin[1*BIN_BITS +: BIN_BITS]),
    .hs_rate          (hs_rate[1*RATE_BITS +: RATE_BITS]),
    .hs_sat           (hs_sat[1]),
    .hs_level_sat     (hs_level_sat[1*NUM_LEVELS +: NUM_LEVELS]),
    .hs_last          (hs_last[1]),
    .st_pixel_events  (st_pixel_events[1*NUM_PIXELS*COUNT_BITS +: NUM_PIXELS*COUNT_BITS]),
    .st_dropped_events(st_dropped_events[1*COUNT_BITS +: COUNT_BITS]),
    .st_dropped_shots (st_dropped_shots[1*4 +: 4]),
    .st_shots         (st_shots[1*NUM_LEVELS*4 +: NUM_LEVELS*4]),
    .st_frame_last    (st_frame_last[1])
  );

  channel_histogram u_channel2 (
    .clk_core         (clk_core),
    .rst_div          (channel_rst_div[2]),
    .rst_core         (channel_rst_core[2]),
    .div_phase        (channel_div_phase[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (channel_scan_out[1]),
    .scan_out         (channel_scan_out[2]),
    .ev_valid         (ev2_valid),
    .ev_ts            (ev2_ts),
    .ev_pix           (ev2_pix),
    .shot_start       (channel_shot_start[2]),
    .shot_level       (channel_shot_level[2*LEVEL_BITS +: LEVEL_BITS]),
    .cfg_commit       (channel_cfg_commit[2]),
    .cfg_window       (channel_cfg_window[2*WINDOW_BITS +: WINDOW_BITS]),
    .cfg_pixel_mask   (channel_cfg_pixel_mask[2*NUM_PIXELS +: NUM_PIXELS]),
    .cfg_dead_bins    (channel_cfg_dead_bins[2*DEAD_BITS +: DEAD_BITS]),
    .cfg_frame_len    (channel_cfg_frame_len[2*FRAME_LEN_BITS +: FRAME_LEN_BITS]),
    .hs_valid         (hs_valid[2]),
    .hs_bin           (hs_bin[2*BIN_BITS +: BIN_BITS]),
    .hs_rate          (hs_rate[2*RATE_BITS +: RATE_BITS]),
    .hs_sat           (hs_sat[2]),
    .hs_level_sat     (hs_level_sat[2*NUM_LEVELS +: NUM_LEVELS]),
    .hs_last          (hs_last[2]),
    .st_pixel_events  (st_pixel_events[2*NUM_PIXELS*COUNT_BITS +: NUM_PIXELS*COUNT_BITS]),
    .st_dropped_events(st_dropped_events[2*COUNT_BITS +: COUNT_BITS]),
    .st_dropped_shots (st_dropped_shots[2*4 +: 4]),
    .st_shots         (st_shots[2*NUM_LEVELS*4 +: NUM_LEVELS*4]),
    .st_frame_last    (st_frame_last[2])
  );

  channel_histogram u_channel3 (
    .clk_core         (clk_core),
    .rst_div          (channel_rst_div[3]),
    .rst_core         (channel_rst_core[3]),
    .div_phase        (channel_div_phase[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (channel_scan_out[2]),
    .scan_out         (channel_scan_out[3]),
    .ev_valid         (ev3_valid),
    .ev_ts            (ev3_ts),
    .ev_pix           (ev3_pix),
    .shot_start       (channel_shot_start[3]),
    .shot_level       (channel_shot_level[3*LEVEL_BITS +: LEVEL_BITS]),
    .cfg_commit       (channel_cfg_commit[3]),
    .cfg_window       (channel_cfg_window[3*WINDOW_BITS +: WINDOW_BITS]),
    .cfg_pixel_mask   (channel_cfg_pixel_mask[3*NUM_PIXELS +: NUM_PIXELS]),
    .cfg_dead_bins    (channel_cfg_dead_bins[3*DEAD_BITS +: DEAD_BITS]),
    .cfg_frame_len    (channel_cfg_frame_len[3*FRAME_LEN_BITS +: FRAME_LEN_BITS]),
    .hs_valid         (hs_valid[3]),
    .hs_bin           (hs_bin[3*BIN_BITS +: BIN_BITS]),
    .hs_rate          (hs_rate[3*RATE_BITS +: RATE_BITS]),
    .hs_sat           (hs_sat[3]),
    .hs_level_sat     (hs_level_sat[3*NUM_LEVELS +: NUM_LEVELS]),
    .hs_last          (hs_last[3]),
    .st_pixel_events  (st_pixel_events[3*NUM_PIXELS*COUNT_BITS +: NUM_PIXELS*COUNT_BITS]),
    .st_dropped_events(st_dropped_events[3*COUNT_BITS +: COUNT_BITS]),
    .st_dropped_shots (st_dropped_shots[3*4 +: 4]),
    .st_shots         (st_shots[3*NUM_LEVELS*4 +: NUM_LEVELS*4]),
    .st_frame_last    (st_frame_last[3])
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // boundary registers and peak tracking per channel
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    partition_boundary u_boundary (
      .clk_core              (clk_core),
      .rst_core              (rst_core),
      .scan_en               (scan_en),
      .h_phase               (h_phase),
      .q_phase               (q_phase),
      .cfg_commit            (cfg_commit),
      .cfg_window            (cfg_window),
      .cfg_pixel_mask        (cfg_pixel_mask[c*NUM_PIXELS +: NUM_PIXELS]),
      .cfg_dead_bins         (cfg_dead_bins),
      .cfg_frame_len         (cfg_frame_len),
      .channel_cfg_commit    (channel_cfg_commit[c]),
      .channel_cfg_window    (channel_cfg_window[c*WINDOW_BITS +: WINDOW_BITS]),
      .channel_cfg_pixel_mask(channel_cfg_pixel_mask[c*NUM_PIXELS +: NUM_PIXELS]),
      .channel_cfg_dead_bins (channel_cfg_dead_bins[c*DEAD_BITS +: DEAD_BITS]),
      .channel_cfg_frame_len (channel_cfg_frame_len[c*FRAME_LEN_BITS +: FRAME_LEN_BITS]),
      .hs_valid              (hs_valid[c]),
      .hs_bin                (hs_bin[c*BIN_BITS +: BIN_BITS]),
      .hs_rate               (hs_rate[c*RATE_BITS +: RATE_BITS]),
      .hs_sat                (hs_sat[c]),
      .hs_level_sat          (hs_level_sat[c*NUM_LEVELS +: NUM_LEVELS]),
      .hs_last               (hs_last[c]),
      .stream_valid          (stream_valid[c]),
      .stream_bin            (stream_bin[c*BIN_BITS +: BIN_BITS]),
      .stream_rate           (stream_rate[c*RATE_BITS +: RATE_BITS]),
      .stream_sat            (stream_sat[c]),
      .stream_level_sat      (stream_level_sat[c*NUM_LEVELS +: NUM_LEVELS]),
      .stream_last           (stream_last[c]),
      .st_pixel_events       (st_pixel_events[c*NUM_PIXELS*COUNT_BITS +: NUM_PIXELS*COUNT_BITS]),
      .st_dropped_events     (st_dropped_events[c*COUNT_BITS +: COUNT_BITS]),
      .st_dropped_shots      (st_dropped_shots[c*4 +: 4]),
      .st_shots              (st_shots[c*NUM_LEVELS*4 +: NUM_LEVELS*4]),
      .st_frame_last         (st_frame_last[c]),
      .record_load           (result_ready[c]),
      .rec_pixel_events      (rec_pixel_events[c*NUM_PIXELS*COUNT_BITS +: NUM_PIXELS*COUNT_BITS]),
      .rec_dropped_events    (rec_dropped_events[c*COUNT_BITS +: COUNT_BITS]),
      .rec_dropped_shots     (rec_dropped_shots[c*4 +: 4]),
      .rec_shots             (rec_shots[c*NUM_LEVELS*4 +: NUM_LEVELS*4]),
      .rec_frame_last        (rec_frame_last[c])
    );

    peak_tracker u_peak_tracker (
      .clk                (clk_h),
      .rst                (rst_h),
      .scan_en            (scan_en),
      .in_valid           (stream_valid[c]),
      .in_last            (stream_last[c]),
      .in_bin             (stream_bin[c*BIN_BITS +: BIN_BITS]),
      .in_rate            (stream_rate[c*RATE_BITS +: RATE_BITS]),
      .in_sat             (stream_sat[c]),
      .in_level_sat       (stream_level_sat[c*NUM_LEVELS +: NUM_LEVELS]),
      .result_ready       (result_ready[c]),
      .strongest_valid    (strongest_valid[c]),
      .strongest_rate     (strongest_rate[c*RATE_BITS +: RATE_BITS]),
      .strongest_level_sat(strongest_level_sat[c*NUM_LEVELS +: NUM_LEVELS]),
      .mean_rate          (mean_rate[c*RATE_BITS +: RATE_BITS]),
      .record_returns     (rec_returns[c*NUM_RETURNS*RETURN_BITS +: NUM_RETURNS*RETURN_BITS]),
      .record_level_sat   (rec_level_sat[c*NUM_LEVELS +: NUM_LEVELS])
    );
  end

  // power selection
  assign readout_start = stream_valid[0] & (stream_bin[0 +: BIN_BITS] == '0);

  power_select u_power_select (
    .clk                (clk_h),
    .rst                (rst_h),
    .scan_en            (scan_en),
    .readout_start      (readout_start),
    .cfg_low_rate       (cfg_low_rate),
    .result_ready       (result_ready),
    .strongest_valid    (strongest_valid),
    .strongest_rate     (strongest_rate),
    .strongest_level_sat(strongest_level_sat),
    .mean_rate          (mean_rate),
    .record_valid       (record_valid),
    .level_current      (rec_level_current),
    .level_next         (rec_level_next),
    .command_pending    (command_pending),
    .command_taken      (ecmd_valid)
  );

  // configuration and packets
  stream_in u_stream_in (
    .clk_fab      (clk_fab),
    .rst_fab      (rst_fab),
    .rst_fab_async(rst_fab_async),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .clk_q        (clk_q),
    .rst_q        (rst_q),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tlast (s_axis_tlast),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_kind (request_kind),
    .request_data (request_data)
  );

  config_registers u_config_registers (
    .clk_q             (clk_q),
    .rst_q             (rst_q),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_kind      (request_kind),
    .request_data      (request_data),
    .response_valid    (response_valid),
    .response_ready    (response_ready),
    .response_flush    (response_flush),
    .response_data     (response_data),
    .st_phase_error    (st_phase_error),
    .st_levels         (ecmd_level),
    .st_dropped_packets(st_dropped_packets),
    .st_subframes      (st_subframes),
    .cfg_commit        (cfg_commit),
    .cfg_window        (cfg_window),
    .cfg_dead_bins     (cfg_dead_bins),
    .cfg_frame_len     (cfg_frame_len),
    .cfg_low_rate      (cfg_low_rate),
    .cfg_dump_enable   (cfg_dump_enable),
    .cfg_dump_channel  (cfg_dump_channel),
    .cfg_pixel_mask    (cfg_pixel_mask)
  );

  result_formatter u_result_formatter (
    .clk_h             (clk_h),
    .rst_h             (rst_h),
    .hs_valid          (stream_valid[0]),
    .hs_last           (stream_last[0]),
    .hs_rate_all       (stream_rate),
    .record_valid      (record_valid),
    .rec_returns       (rec_returns),
    .rec_level_current (rec_level_current),
    .rec_level_next    (rec_level_next),
    .rec_level_sat     (rec_level_sat),
    .rec_pixel_events  (rec_pixel_events),
    .rec_dropped_events(rec_dropped_events),
    .rec_dropped_shots (rec_dropped_shots),
    .rec_shots         (rec_shots),
    .rec_frame_last    (rec_frame_last[0]),
    .cfg_dump_enable   (cfg_dump_enable),
    .cfg_dump_channel  (cfg_dump_channel),
    .result_valid      (result_valid),
    .result_ready      (result_ready_out),
    .result_idle       (result_idle),
    .result_flush      (result_flush),
    .result_data       (result_data),
    .st_dropped_packets(st_dropped_packets),
    .st_subframes      (st_subframes)
  );

  stream_out u_stream_out (
    .clk_fab       (clk_fab),
    .rst_fab       (rst_fab),
    .rst_fab_async (rst_fab_async),
    .clk_h         (clk_h),
    .rst_h         (rst_h),
    .clk_q         (clk_q),
    .rst_q         (rst_q),
    .result_valid  (result_valid),
    .result_ready  (result_ready_out),
    .result_idle   (result_idle),
    .result_flush  (result_flush),
    .result_data   (result_data),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response_flush(response_flush),
    .response_data (response_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
