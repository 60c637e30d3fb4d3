module obb_clock_mux (
  input  wire functional_clk,
  input  wire test_clk,
  input  wire test_mode,
  output wire clk_out
);

  wire functional_select;

  // kit cells keep the mux out of synthesis; the select is static in every mode
  INVx1_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(test_mode),
    .A2(test_clk),
    .B1(functional_select),
    .B2(functional_clk),
    .Y(clk_out)
  );

endmodule
