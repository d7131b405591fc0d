module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK == 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
