module reset_synchronizer (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync
);

  logic first_stage_n;
  logic second_stage_n;

  // asynchronous assertion, release on the second clock edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  assign rst_sync = ~second_stage_n;

endmodule
