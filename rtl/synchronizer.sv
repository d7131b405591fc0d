module synchronizer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      first_stage <= async_in;
      sync_out <= first_stage;
    end
  end

endmodule
