module channel_status
  import hist_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic h_phase,
  input  logic scan_en,

  input  logic event_counted,
  input  logic event_dropped,
  input  logic [PIXEL_BITS-1:0] hit_pixel,
  input  logic [NUM_LEVELS-1:0] shot_fired,
  input  logic shot_dropped,
  input  logic close_pending,
  input  logic start_request,
  input  logic frame_last,

  output logic [NUM_PIXELS*COUNT_BITS-1:0] st_pixel_events,
  output logic [COUNT_BITS-1:0] st_dropped_events,
  output logic [3:0] st_dropped_shots,
  output logic [NUM_LEVELS*4-1:0] st_shots,
  output logic st_frame_last
);

  logic [NUM_PIXELS*COUNT_BITS-1:0] pixel_events;
  logic [COUNT_BITS-1:0] dropped_events;
  logic [3:0] dropped_shots;
  logic [NUM_LEVELS*4-1:0] fired_shots;
  logic held_event;
  logic held_close;
  logic [3:0] closing_shots;

  logic snapshot;
  logic [NUM_PIXELS-1:0] pixel_hit;
  logic [NUM_PIXELS-1:0] clk_pixel;
  logic clk_drop;
  logic clk_status;
  logic [COUNT_BITS-1:0] pixel_count;
  logic [COUNT_BITS-1:0] pixel_count_next;

  // a sub-frame ends with its last window, but the outputs may only change
  // where clk_h rises, so counts from the cycle in between are held back one
  // edge and start the next sub-frame
  assign snapshot = start_request & h_phase;

  // a shot refused in the window's last cycle arrives one cycle after the
  // last event and still counts in the closing sub-frame, also when the
  // snapshot falls on that cycle
  assign closing_shots = (shot_dropped && !held_close && !(&dropped_shots)) ? dropped_shots + 4'd1 : dropped_shots;

  // events per pixel
  // one clock gate per counter in place of an enable; eight windows of at
  // most 4095 cycles cannot fill a counter, so it needs no saturation
  assign pixel_count = pixel_events[hit_pixel*COUNT_BITS +: COUNT_BITS];
  assign pixel_count_next = pixel_count + COUNT_BITS'(1);

  for (genvar k = 0; k < NUM_PIXELS; k++) begin : g_pixel
    logic [COUNT_BITS-1:0] count;

    assign pixel_hit[k] = event_counted & (hit_pixel == PIXEL_BITS'(k));

    clock_gate u_pixel_gate (
      .clk        (clk_core),
      .enable     (pixel_hit[k] | snapshot | rst_core),
      .test_enable(scan_en),
      .gated_clk  (clk_pixel[k])
    );

    always_ff @(posedge clk_pixel[k]) begin
      if (rst_core) begin
        count <= '0;
      end else if (snapshot) begin
        count <= COUNT_BITS'(pixel_hit[k]);
      end else begin
        count <= pixel_count_next;
      end
    end

    assign pixel_events[k*COUNT_BITS +: COUNT_BITS] = count;
  end

  // dropped events and shots, shots fired per level
  clock_gate u_drop_gate (
    .clk        (clk_core),
    .enable     (event_dropped | shot_dropped | (|shot_fired) | snapshot | close_pending | rst_core),
    .test_enable(scan_en),
    .gated_clk  (clk_drop)
  );

  always_ff @(posedge clk_drop) begin
    if (rst_core) begin
      dropped_events <= '0;
      dropped_shots <= '0;
      held_event <= 1'b0;
      held_close <= 1'b0;
    end else if (snapshot) begin
      dropped_events <= COUNT_BITS'(held_event) + COUNT_BITS'(event_dropped);
      dropped_shots <= 4'(shot_dropped & held_close);
      held_event <= 1'b0;
      held_close <= 1'b0;
    end else begin
      if (close_pending) begin
        held_event <= event_dropped;
        held_close <= 1'b1;
      end else if (event_dropped && !(&dropped_events)) begin
        dropped_events <= dropped_events + COUNT_BITS'(1);
      end
      if (shot_dropped && !(&dropped_shots)) begin
        dropped_shots <= dropped_shots + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_drop) begin
    if (rst_core) begin
      fired_shots <= '0;
    end else begin
      for (int l = 0; l < NUM_LEVELS; l++) begin
        if (snapshot) begin
          fired_shots[l*4 +: 4] <= 4'(shot_fired[l]);
        end else if (shot_fired[l]) begin
          fired_shots[l*4 +: 4] <= fired_shots[l*4 +: 4] + 4'd1;
        end
      end
    end
  end

  // status outputs
  clock_gate u_status_gate (
    .clk        (clk_core),
    .enable     (snapshot | rst_core),
    .test_enable(scan_en),
    .gated_clk  (clk_status)
  );

  always_ff @(posedge clk_status) begin
    if (rst_core) begin
      st_pixel_events <= '0;
      st_dropped_events <= '0;
      st_dropped_shots <= '0;
      st_shots <= '0;
      st_frame_last <= 1'b0;
    end else begin
      st_pixel_events <= pixel_events;
      st_dropped_events <= dropped_events;
      st_dropped_shots <= closing_shots;
      st_shots <= fired_shots;
      st_frame_last <= frame_last;
    end
  end

endmodule
