// Test clock mux built from one AO22, since the kit has no MUX2
module clock_mux (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_SL u_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1(clk_func),
    .A2(select_n),
    .B1(clk_shift),
    .B2(select),
    .Y (clk_out)
  );

endmodule
