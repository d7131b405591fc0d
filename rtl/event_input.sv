module event_input
  import hist_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,

  input  logic ev_valid,
  input  logic [TS_BITS-1:0] ev_ts,
  input  logic [PIXEL_BITS-1:0] ev_pix,
  input  logic shot_start,
  input  logic [LEVEL_BITS-1:0] shot_level,

  input  logic [WINDOW_BITS-1:0] window,
  input  logic [NUM_PIXELS-1:0] pixel_mask,
  input  logic [FRAME_LEN_BITS-1:0] frame_len,
  output logic load_active,

  input  logic sweep_active,
  input  logic readout_busy,

  output logic [NUM_LEVELS-1:0] level_hit,
  output logic [BIN_BITS-1:0] hit_bin,
  output logic [PIXEL_BITS-1:0] hit_pixel,
  output logic event_counted,
  output logic event_dropped,
  output logic [NUM_LEVELS-1:0] shot_fired,
  output logic shot_dropped,

  output logic subframe_close,
  output logic frame_last,
  output logic [NUM_LEVELS*COUNT_BITS-1:0] shots
);

  logic event_valid;
  logic [BIN_BITS-1:0] event_bin;
  logic [PIXEL_BITS-1:0] event_pixel;
  logic shot_valid;
  logic [LEVEL_BITS-1:0] shot_port_level;

  logic window_open;
  logic window_closed;
  logic [WINDOW_BITS-1:0] window_left;
  logic [LEVEL_BITS-1:0] window_level;
  logic window_level_valid;
  logic [2:0] subframe_shots;
  logic subframe_full;
  logic frame_idle;
  logic [FRAME_LEN_BITS-1:0] frame_number;

  logic accept;
  logic shot_level_valid;
  logic [LEVEL_BITS-1:0] level;
  logic level_valid;
  logic in_window;
  logic window_end;
  logic eighth_shot;
  logic close;
  logic frame_end;
  logic counted;
  logic [NUM_LEVELS-1:0] fired;
  logic [COUNT_BITS-1:0] fired_shots;
  logic [COUNT_BITS-1:0] fired_shots_next;

  // port registers
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      event_valid <= 1'b0;
      shot_valid <= 1'b0;
    end else begin
      event_valid <= ev_valid;
      shot_valid <= shot_start;
    end
  end

  always_ff @(posedge clk_core) begin
    event_bin <= ev_ts[TS_BITS-1 -: BIN_BITS];
    event_pixel <= ev_pix;
    shot_port_level <= shot_level;
  end

  // shot acceptance
  // the shot register lags the event register by one cycle, so the shot
  // offered with a window's last event arrives after the window has closed
  assign accept = shot_valid & ~window_open & ~window_closed & ~readout_busy & ~sweep_active;
  assign shot_level_valid = shot_port_level < LEVEL_BITS'(NUM_LEVELS);

  always_comb begin
    for (int l = 0; l < NUM_LEVELS; l++) begin
      fired[l] = accept & shot_level_valid & (shot_port_level == LEVEL_BITS'(l));
    end
  end

  // window timer
  // the event offered with an accepted shot already belongs to its window
  assign level = accept ? shot_port_level : window_level;
  assign level_valid = accept ? shot_level_valid : window_level_valid;
  assign in_window = window_open | (accept & (window != '0));
  assign window_end = (window_open & (window_left == WINDOW_BITS'(1))) | (accept & (window <= WINDOW_BITS'(1)));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      window_open <= 1'b0;
      window_left <= '0;
      window_level <= '0;
      window_level_valid <= 1'b0;
    end else if (accept) begin
      window_open <= window > WINDOW_BITS'(1);
      window_left <= window - WINDOW_BITS'(1);
      window_level <= shot_port_level;
      window_level_valid <= shot_level_valid;
    end else if (window_open) begin
      window_open <= window_left != WINDOW_BITS'(1);
      window_left <= window_left - WINDOW_BITS'(1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      window_closed <= 1'b0;
    end else begin
      window_closed <= window_end;
    end
  end

  // sub-frame and frame
  assign eighth_shot = accept ? (subframe_shots == 3'd7) : subframe_full;
  assign close = window_end & eighth_shot;
  assign frame_end = frame_number >= frame_len;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      subframe_shots <= '0;
      subframe_full <= 1'b0;
      subframe_close <= 1'b0;
    end else begin
      if (accept) begin
        subframe_shots <= subframe_shots + 3'd1;
      end
      if (window_end) begin
        subframe_full <= 1'b0;
      end else if (accept) begin
        subframe_full <= subframe_shots == 3'd7;
      end
      subframe_close <= close;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      frame_number <= FRAME_LEN_BITS'(1);
      frame_last <= 1'b0;
      frame_idle <= 1'b1;
    end else begin
      if (close) begin
        frame_number <= frame_end ? FRAME_LEN_BITS'(1) : frame_number + FRAME_LEN_BITS'(1);
        frame_last <= frame_end;
      end
      if (close && frame_end) begin
        frame_idle <= 1'b1;
      end else if (accept) begin
        frame_idle <= 1'b0;
      end
    end
  end

  // the active set follows the pending set between frames and freezes after the first shot
  assign load_active = frame_idle & ~subframe_close & ~readout_busy;

  // shots fired per level in the frame
  always_comb begin
    fired_shots = '0;
    for (int l = 0; l < NUM_LEVELS; l++) begin
      if (shot_port_level == LEVEL_BITS'(l)) begin
        fired_shots = shots[l*COUNT_BITS +: COUNT_BITS];
      end
    end
  end

  // at most 4096 x 8 shots in a frame, so N never saturates
  assign fired_shots_next = fired_shots + COUNT_BITS'(1);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      shots <= '0;
    end else begin
      for (int l = 0; l < NUM_LEVELS; l++) begin
        if (accept && frame_idle) begin
          shots[l*COUNT_BITS +: COUNT_BITS] <= COUNT_BITS'(fired[l]);
        end else if (fired[l]) begin
          shots[l*COUNT_BITS +: COUNT_BITS] <= fired_shots_next;
        end
      end
    end
  end

  // decode register
  assign counted = event_valid & in_window & pixel_mask[event_pixel] & level_valid;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      level_hit <= '0;
      event_counted <= 1'b0;
      event_dropped <= 1'b0;
      shot_fired <= '0;
      shot_dropped <= 1'b0;
    end else begin
      for (int l = 0; l < NUM_LEVELS; l++) begin
        level_hit[l] <= counted & (level == LEVEL_BITS'(l));
      end
      event_counted <= counted;
      event_dropped <= event_valid & ~counted;
      shot_fired <= fired;
      shot_dropped <= shot_valid & ~(accept & shot_level_valid);
    end
  end

  always_ff @(posedge clk_core) begin
    hit_bin <= event_bin;
    hit_pixel <= event_pixel;
  end

endmodule
