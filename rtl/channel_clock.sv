module channel_clock (
  input  logic clk_core,
  input  logic rst_div,
  input  logic rst_core,
  input  logic test_mode,
  output logic clk_h,
  output logic h_phase,
  output logic div_phase,
  output logic rst_h
);

  logic div_q;
  logic div_copy;
  logic rst_div_retimed;
  logic rst_core_retimed;

  // divider reset
  // The divider is clocked from the clk_core pin ahead of the leaf tree. The
  // rst_div port is captured on the leaf tree, at the partition's boundary
  // latency like every other input, and the divider and its copy take the
  // retimed reset one cycle later: captured by the divider itself, the port
  // sat 379 ps ahead of the mean port register arrival at the slow corner
  // (sign-off port skew, limit 44 ps). The top's own divider leaves reset one
  // cycle later to match.
  always_ff @(posedge clk_core) begin
    rst_div_retimed <= rst_div;
  end

  // divider
  always_ff @(posedge clk_core) begin
    if (rst_div_retimed) begin
      div_q <= 1'b0;
    end else begin
      div_q <= ~div_q;
    end
  end

  clock_mux u_clk_h_mux (
    .clk_functional(div_q),
    .clk_test      (clk_core),
    .select_test   (test_mode),
    .clk_out       (clk_h)
  );

  assign h_phase = ~div_q;

  // phase output
  // The divider is clocked from the clk_core pin ahead of the leaf tree, so
  // that clk_h reaches its registers with clk_core. The div_phase port is
  // driven by a copy on the leaf tree, launched at the partition's boundary
  // latency like every other output: from the divider itself the port's
  // register sat 336 ps ahead of the mean port register arrival at the slow
  // corner (sign-off port skew, limit 44 ps). The copy toggles and resets with
  // the divider, so it always holds the divider's state.
  always_ff @(posedge clk_core) begin
    if (rst_div_retimed) begin
      div_copy <= 1'b0;
    end else begin
      div_copy <= ~div_copy;
    end
  end

  assign div_phase = div_copy;

  // clk_h reset
  // the copy on clk_core moves only where clk_h falls, so the clk_h flop never
  // samples it on the edge at which it changes
  always_ff @(posedge clk_core) begin
    if (div_q) begin
      rst_core_retimed <= rst_core;
    end
  end

  always_ff @(posedge clk_h) begin
    rst_h <= rst_core_retimed;
  end

endmodule
