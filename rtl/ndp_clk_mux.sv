// Root clock multiplexer built from kit cells, test_mode selecting scan_clk.
module ndp_clk_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;

  // The kit has no MUX2 cell, so the select is decoded by hand
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_R u_select_ao (
    .A1 (clk_in),
    .A2 (func_mode),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
