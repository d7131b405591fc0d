module histogram_memory
  import hist_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core,
  input  logic scan_en,

  input  logic read_enable,
  input  logic [WORD_ADDR_BITS-1:0] read_address,
  output logic [WORD_BITS-1:0] read_data,
  input  logic write_enable,
  input  logic [WORD_ADDR_BITS-1:0] write_address,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [WORD_BITS-1:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // every edge costs the macro's full clock energy, so each port is clocked
  // only in cycles that use it
  clock_gate u_read_gate (
    .clk        (clk_core),
    .enable     (read_enable | rst_core),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  clock_gate u_write_gate (
    .clk        (clk_core),
    .enable     (write_enable | rst_core),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
