// Gray-coded pointer crossing into the clock of its reader, with a binary register.
module fctx_gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary_out
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_q;

  // SYNCHRONIZERS
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_sync
    fctx_sync u_sync (
      .clk      (clk),
      .rst_n    (reset_n),
      .data_in  (gray_in[bit_index]),
      .data_out (gray_sync[bit_index])
    );
  end

  // GRAY TO BINARY
  assign binary[WIDTH-1] = gray_sync[WIDTH-1];

  for (genvar bit_index = WIDTH - 2; bit_index >= 0; bit_index--) begin : g_binary
    assign binary[bit_index] = binary[bit_index+1] ^ gray_sync[bit_index];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      binary_q <= '0;
    end else begin
      binary_q <= binary;
    end
  end

  assign binary_out = binary_q;

endmodule
