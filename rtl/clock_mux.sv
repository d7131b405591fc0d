module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // static select, so the and-or cell passes one clock at a time
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_functional),
    .A2(select_functional),
    .B1(clk_test),
    .B2(select_test),
    .Y (clk_out)
  );

endmodule
