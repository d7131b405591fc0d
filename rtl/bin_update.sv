module bin_update
  import hist_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic scan_en,

  input  logic hit,
  input  logic [BIN_BITS-1:0] hit_bin,

  input  logic readout_read,
  input  logic readout_write,
  input  logic [WORD_ADDR_BITS-1:0] readout_word,

  output logic read_enable,
  output logic [WORD_ADDR_BITS-1:0] read_address,
  input  logic [WORD_BITS-1:0] read_data,
  output logic write_enable,
  output logic [WORD_ADDR_BITS-1:0] write_address,
  output logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] write_mask
);

  logic clk_update;
  logic update_valid;
  logic [BIN_BITS-1:0] update_bin;
  logic [BINS_PER_WORD-1:0] update_lane;
  logic use_read;
  logic use_forward;
  logic [COUNT_BITS-1:0] forward_count;

  logic same_bin;
  logic [COUNT_BITS-1:0] lane_count;
  logic [COUNT_BITS-1:0] read_increment;
  logic [COUNT_BITS-1:0] forward_increment;
  logic [COUNT_BITS-1:0] new_count;

  clock_gate u_update_gate (
    .clk        (clk_core),
    .enable     (hit | update_valid | rst_core),
    .test_enable(scan_en),
    .gated_clk  (clk_update)
  );

  // update stage
  // the lane flops double as the write mask, all ones for sweeps and clears
  assign same_bin = update_valid & (hit_bin == update_bin);

  always_ff @(posedge clk_update) begin
    if (rst_core) begin
      update_valid <= 1'b0;
      update_lane <= '1;
      use_read <= 1'b0;
      use_forward <= 1'b0;
    end else begin
      update_valid <= hit;
      update_lane <= hit ? BINS_PER_WORD'(1) << hit_bin[1:0] : '1;
      use_read <= hit & ~same_bin;
      use_forward <= hit & same_bin;
    end
  end

  always_ff @(posedge clk_update) begin
    update_bin <= hit_bin;
    forward_count <= new_count;
  end

  // read, select, increment, write in one cycle
  // the forwarded count is incremented from its flops ahead of the read data,
  // so only the late select follows the read path
  always_comb begin
    lane_count = '0;
    for (int k = 0; k < BINS_PER_WORD; k++) begin
      lane_count = lane_count | (read_data[k*COUNT_BITS +: COUNT_BITS] & {COUNT_BITS{update_lane[k]}});
    end
  end

  assign read_increment = (lane_count + COUNT_BITS'(1)) | {COUNT_BITS{&lane_count}};
  assign forward_increment = (forward_count + COUNT_BITS'(1)) | {COUNT_BITS{&forward_count}};
  assign new_count = (read_increment & {COUNT_BITS{use_read}}) | (forward_increment & {COUNT_BITS{use_forward}});

  // memory ports
  assign read_enable = hit | readout_read;
  assign read_address = hit ? hit_bin[BIN_BITS-1:2] : readout_word;
  assign write_enable = update_valid | readout_write;
  assign write_address = update_valid ? update_bin[BIN_BITS-1:2] : readout_word;
  assign write_data = {BINS_PER_WORD{new_count}};

  always_comb begin
    for (int k = 0; k < BINS_PER_WORD; k++) begin
      write_mask[k*COUNT_BITS +: COUNT_BITS] = {COUNT_BITS{update_lane[k]}};
    end
  end

endmodule
