module stream_output
  import hist_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic h_phase,
  input  logic scan_en,

  input  logic merge_valid,
  input  logic merge_last,
  input  logic [BIN_BITS-1:0] merge_bin,
  input  logic [RATE_BITS-1:0] merge_rate,
  input  logic merge_sat,
  input  logic [NUM_LEVELS-1:0] merge_level_sat,

  output logic hs_valid,
  output logic [BIN_BITS-1:0] hs_bin,
  output logic [RATE_BITS-1:0] hs_rate,
  output logic hs_sat,
  output logic [NUM_LEVELS-1:0] hs_level_sat,
  output logic hs_last
);

  logic clk_stream;

  // clk_core port registers that move with clk_h
  clock_gate u_stream_gate (
    .clk        (clk_core),
    .enable     ((h_phase & (merge_valid | hs_valid)) | rst_core),
    .test_enable(scan_en),
    .gated_clk  (clk_stream)
  );

  always_ff @(posedge clk_stream) begin
    if (rst_core) begin
      hs_valid <= 1'b0;
      hs_last <= 1'b0;
    end else begin
      hs_valid <= merge_valid;
      hs_last <= merge_valid & merge_last;
    end
  end

  always_ff @(posedge clk_stream) begin
    hs_bin <= merge_bin;
    hs_rate <= merge_rate;
    hs_sat <= merge_sat;
    hs_level_sat <= merge_level_sat;
  end

endmodule
