// Test bypass of the divided clock, built from one kit cell so that constraints can name its pins.
module fdt_clock_mux (
  input  logic clk,
  input  logic clk_div,
  input  logic test_mode,
  output logic clk_out
);

  logic functional;

  INVx1_ASAP7_75t_R u_select_inv (
    .Y (functional),
    .A (test_mode)
  );

  // test_mode selects clk and is static in every mode
  AO22x1_ASAP7_75t_R u_clock_ao (
    .Y  (clk_out),
    .A1 (clk),
    .A2 (test_mode),
    .B1 (clk_div),
    .B2 (functional)
  );

endmodule
