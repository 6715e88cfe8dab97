// Two-flop synchronizer for one bit.
module fctx_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,   // synchronous, destination domain
  input  logic data_in,
  output logic data_out
);

  logic sync_meta_q;
  logic sync_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_meta_q <= RESET_VALUE;
      sync_out_q <= RESET_VALUE;
    end else begin
      sync_meta_q <= data_in;
      sync_out_q <= sync_meta_q;
    end
  end

  assign data_out = sync_out_q;

endmodule
