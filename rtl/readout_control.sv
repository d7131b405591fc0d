module readout_control
  import hist_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic h_phase,
  input  logic clk_h,
  input  logic rst_h,
  input  logic scan_en,

  input  logic subframe_close,
  input  logic frame_last,
  output logic readout_busy,
  output logic close_pending,
  output logic start_request,
  output logic sweep_active,

  output logic readout_read,
  output logic readout_write,
  output logic [WORD_ADDR_BITS-1:0] readout_word,
  input  logic [NUM_LEVELS*WORD_BITS-1:0] read_data,

  output logic stream_enable,
  input  logic stream_last,
  output logic in_valid,
  output logic in_first,
  output logic in_last,
  output logic [BIN_BITS-1:0] in_bin,
  output logic [NUM_LEVELS*COUNT_BITS-1:0] in_count
);

  logic [WORD_ADDR_BITS-1:0] sweep_word;
  logic clk_readout;
  logic stream_on;
  logic read_active;
  logic [BIN_BITS-1:0] read_bin;
  logic read_strobe;

  // start request
  // the request changes only where clk_h falls, so clk_h never samples it on
  // an edge where it moves, and the clk_h edge that takes it follows the
  // write of the window's last event
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      close_pending <= 1'b0;
      start_request <= 1'b0;
    end else if (h_phase) begin
      close_pending <= close_pending | subframe_close;
    end else begin
      close_pending <= 1'b0;
      start_request <= close_pending | subframe_close;
    end
  end

  assign readout_busy = close_pending | start_request | stream_on;

  // clearing sweep after reset
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sweep_active <= 1'b1;
      sweep_word <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_word != '1;
      sweep_word <= sweep_word + WORD_ADDR_BITS'(1);
    end
  end

  // memory reads and clears
  // a word is read on the clk_core edge where clk_h falls, and the clear of
  // the last sub-frame writes zero on that same edge, which still reads the old word
  assign read_strobe = read_active & (read_bin[1:0] == 2'd0) & ~h_phase;
  assign readout_read = read_strobe;
  assign readout_write = sweep_active | (read_strobe & frame_last);
  assign readout_word = sweep_active ? sweep_word : read_bin[BIN_BITS-1:2];

  // bin sequence on clk_h
  assign stream_enable = start_request | stream_on | rst_h;

  clock_gate u_readout_gate (
    .clk        (clk_h),
    .enable     (stream_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_readout)
  );

  always_ff @(posedge clk_readout) begin
    if (rst_h) begin
      stream_on <= 1'b0;
      read_active <= 1'b0;
      read_bin <= '0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      if (start_request) begin
        stream_on <= 1'b1;
        read_active <= 1'b1;
      end else begin
        if (stream_last) begin
          stream_on <= 1'b0;
        end
        if (read_bin == '1) begin
          read_active <= 1'b0;
        end
      end
      if (read_active) begin
        read_bin <= read_bin + BIN_BITS'(1);
      end
      in_valid <= read_active;
      in_first <= read_active & (read_bin == '0);
      in_last <= read_active & (read_bin == '1);
    end
  end

  // capture
  // the read data holds between reads, so each bin's lane is taken straight
  // from the memory output
  always_ff @(posedge clk_readout) begin
    in_bin <= read_bin;
    for (int l = 0; l < NUM_LEVELS; l++) begin
      in_count[l*COUNT_BITS +: COUNT_BITS] <= read_data[l*WORD_BITS + COUNT_BITS*read_bin[1:0] +: COUNT_BITS];
    end
  end

endmodule
