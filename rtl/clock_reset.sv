module clock_reset
  import hist_pkg::*;
(
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  input  logic test_mode,

  // divided clocks and their phases on clk_core
  output logic clk_h,
  output logic clk_q,
  output logic h_phase,
  output logic q_phase,
  output logic q_phase_ahead,

  // partition resets and divider phases
  output logic [NUM_CHANNELS-1:0] channel_rst_div,
  output logic [NUM_CHANNELS-1:0] channel_rst_core,
  input  logic [NUM_CHANNELS-1:0] channel_div_phase,

  // sequenced resets of the top
  output logic rst_core,
  output logic rst_h,
  output logic rst_q,
  output logic rst_command,
  output logic rst_fab,
  output logic rst_fab_async,

  // status
  output logic st_phase_error
);

  localparam int DIVIDER_RESET_CYCLES = 4;
  localparam int SEQUENCE_END = 44;
  localparam int SEQUENCE_BITS = 6;
  localparam int FAB_HOLD_BITS = 3;

  logic core_reset_n;
  logic core_reset_async;
  logic core_reset_sync;
  logic core_reset_seen;
  logic sequence_restart;
  logic [SEQUENCE_BITS-1:0] sequence_count;
  logic divider_request;
  logic core_request;
  logic divider_reset;
  logic divider_hold;
  logic divided_reset;
  logic divider_state;
  logic quarter_state;
  logic divider_state_delayed;
  logic [NUM_CHANNELS-1:0] channel_phase;
  logic phase_error;
  logic fab_reset_sync;
  logic [FAB_HOLD_BITS-1:0] fab_hold_count;

  // core reset synchronisation
  // test mode holds the sequencer in reset, so all five dividers restart together when it ends
  assign core_reset_n = rst_core_n & ~test_mode;

  reset_synchronizer u_core_reset_sync (
    .clk        (clk_core),
    .rst_async_n(core_reset_n),
    .rst_sync   (core_reset_async)
  );

  // sampled again, since the synchronised reset asserts asynchronously
  synchronizer #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_core_reset_sample (
    .clk     (clk_core),
    .rst     (1'b0),
    .async_in(core_reset_async),
    .sync_out(core_reset_sync)
  );

  // reset sequencer
  always_ff @(posedge clk_core) begin
    core_reset_seen <= core_reset_sync;
  end

  // restart on both edges of the reset, which ends a power-up from an unknown state with a full release
  assign sequence_restart = core_reset_sync ^ core_reset_seen;

  always_ff @(posedge clk_core) begin
    if (sequence_restart) begin
      sequence_count <= '0;
    end else if (sequence_count != SEQUENCE_BITS'(SEQUENCE_END)) begin
      sequence_count <= sequence_count + 1'b1;
    end
  end

  // The dividers are reset only in the release sequence. They keep running
  // while the reset is asserted, so that rst_h and rst_q reach their registers
  // before a short reset's release stops the divided clocks. The request is
  // taken straight from the count, one cycle ahead of the core request's
  // register, since the dividers take their reset through one more register
  // (divider_hold here, a leaf-tree register in each partition) and still
  // start at edge 12 of the release sequence.
  assign divider_request = ~core_reset_sync & (sequence_restart | (sequence_count < SEQUENCE_BITS'(DIVIDER_RESET_CYCLES)));

  always_ff @(posedge clk_core) begin
    core_request <= core_reset_sync | sequence_restart | (sequence_count != SEQUENCE_BITS'(SEQUENCE_END));
  end

  // reset distribution
  // one register drives every divider and partition reset, and all leave reset on one edge. Copies per
  // destination would be merged by synthesis, and one core period is enough to cross the die.
  always_ff @(posedge clk_core) begin
    divider_reset <= divider_request;
    rst_core <= core_request;
  end

  assign channel_rst_div = {NUM_CHANNELS{divider_reset}};
  assign channel_rst_core = {NUM_CHANNELS{rst_core}};

  // the copy moves only on edges where clk_h falls, away from every clk_h and clk_q rising edge
  always_ff @(posedge clk_core) begin
    if (divider_state) begin
      divided_reset <= core_reset_sync | core_request;
    end
  end

  // test_mode is taken directly because clk_h and clk_q become the test clock as soon as it rises
  always_ff @(posedge clk_h) begin
    rst_h <= divided_reset | test_mode;
  end

  always_ff @(posedge clk_q) begin
    rst_q <= divided_reset | test_mode;
  end

  // The energy command registers also take the clk_core copy, so that they
  // are reset on the first clk_q edge after it and a command never outlasts
  // one clk_q cycle into a core reset.
  assign rst_command = divided_reset | rst_q;

  // dividers
  // Each partition retimes its rst_div on its leaf tree before its divider,
  // so the top's own divider takes the reset one cycle later too, and all
  // five dividers leave reset on one edge.
  always_ff @(posedge clk_core) begin
    divider_hold <= divider_reset;
  end

  always_ff @(posedge clk_core) begin
    if (divider_hold) begin
      divider_state <= 1'b0;
      quarter_state <= 1'b0;
    end else begin
      divider_state <= ~divider_state;
      quarter_state <= quarter_state ^ h_phase;
    end
  end

  assign h_phase = ~divider_state;
  assign q_phase = h_phase & ~quarter_state;

  // q_phase of the next cycle, exact through a divider reset, for the port register
  assign q_phase_ahead = ~divider_reset & (divider_hold | (divider_state & ~quarter_state));

  clock_mux u_clk_h_mux (
    .clk_functional(divider_state),
    .clk_test      (clk_core),
    .select_test   (test_mode),
    .clk_out       (clk_h)
  );

  clock_mux u_clk_q_mux (
    .clk_functional(quarter_state),
    .clk_test      (clk_core),
    .select_test   (test_mode),
    .clk_out       (clk_q)
  );

  // phase monitor
  // div_phase comes from a copy of each partition's divider, and the own state is delayed to match its capture
  always_ff @(posedge clk_core) begin
    channel_phase <= channel_div_phase;
    divider_state_delayed <= divider_state;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      phase_error <= 1'b0;
    end else if (channel_phase != {NUM_CHANNELS{divider_state_delayed}}) begin
      phase_error <= 1'b1;
    end
  end

  always_ff @(posedge clk_q) begin
    st_phase_error <= phase_error;
  end

  // fabric reset
  reset_synchronizer u_fab_reset_sync (
    .clk        (clk_fab),
    .rst_async_n(rst_fab_n),
    .rst_sync   (rst_fab_async)
  );

  synchronizer #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_fab_reset_sample (
    .clk     (clk_fab),
    .rst     (1'b0),
    .async_in(rst_fab_async),
    .sync_out(fab_reset_sync)
  );

  // held 8 clk_fab cycles longer, beyond two clk_q periods, for synchronisers on the core clocks
  always_ff @(posedge clk_fab) begin
    if (fab_reset_sync) begin
      fab_hold_count <= '0;
    end else if (fab_hold_count != '1) begin
      fab_hold_count <= fab_hold_count + 1'b1;
    end
  end

  always_ff @(posedge clk_fab) begin
    rst_fab <= fab_reset_sync | (fab_hold_count != '1);
  end

endmodule
