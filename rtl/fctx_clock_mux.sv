// Two-input clock mux from kit cells, selecting tclk when select is high.
module fctx_clock_mux (
  input  logic clk,
  input  logic tclk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The select is not synchronized to either clock. It may change only while
  // both inputs are low, which the tester sequence guarantees, or the output
  // can glitch.
  INVx1_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk),
    .A2 (select_n),
    .B1 (tclk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
