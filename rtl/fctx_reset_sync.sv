// Reset synchronizer with a test-mode bypass to the reset pin.
module fctx_reset_sync (
  input  logic clk,
  input  logic rst_n,        // pin, asynchronous
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync_meta_q;
  logic sync_out_q;

  // Both edges of the pin reset are taken through the flops, so the clock
  // must run during reset. The flops have no reset of their own and are
  // left out of the scan chains.
  always_ff @(posedge clk) begin
    sync_meta_q <= rst_n;
    sync_out_q <= sync_meta_q;
  end

  // TEST BYPASS
  // Built from kit cells so that synthesis can't fold the pin into the
  // functional term: with test_mode low the pin must reach no flop.
  logic test_mode_n;

  INVx1_ASAP7_75t_SL u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_bypass (
    .A1 (sync_out_q),
    .A2 (test_mode_n),
    .B1 (rst_n),
    .B2 (test_mode),
    .Y  (rst_sync_n)
  );

endmodule
