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
  logic rst_core_retimed;

  // divider
  always_ff @(posedge clk_core) begin
    if (rst_div) begin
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
  assign div_phase = div_q;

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
