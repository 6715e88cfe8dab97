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

  assign rst_sync_n = test_mode ? rst_n : sync_out_q;

endmodule
