// Domain end of the four-phase register handshake from the register block.
module fctx_reg_slave #(
  parameter int WRITE_WIDTH = 12,
  parameter int READ_WIDTH = 32
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   cfg_req,                 // mclk level
  input  logic                   cfg_we,                  // held while cfg_req is high
  input  logic [7:0]             cfg_addr,
  input  logic [WRITE_WIDTH-1:0] cfg_wdata,
  output logic                   cfg_ack,
  output logic [READ_WIDTH-1:0]  cfg_rdata,
  output logic                   write_strobe,
  output logic [7:0]             address,
  output logic [WRITE_WIDTH-1:0] write_data,
  input  logic [READ_WIDTH-1:0]  read_data
);

  logic                   req_sync;
  logic                   start;
  logic                   access_q;
  logic                   ack_xd_q;
  logic                   we_cdc_q;
  logic [7:0]             addr_cdc_q;
  logic [WRITE_WIDTH-1:0] wdata_cdc_q;
  logic [READ_WIDTH-1:0]  rdata_xd_q;

  // REQUEST SYNCHRONIZER
  fctx_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (reset_n),
    .data_in  (cfg_req),
    .data_out (req_sync)
  );

  // HANDSHAKE
  // A request is taken while req is high and ack is low, so each request
  // is served once. Ack falls only after req has fallen.
  assign start = req_sync & ~ack_xd_q & ~access_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_q <= 1'b0;
      ack_xd_q <= 1'b0;
    end else begin
      access_q <= start;
      if (access_q) begin
        ack_xd_q <= 1'b1;
      end else if (!req_sync) begin
        ack_xd_q <= 1'b0;
      end
    end
  end

  // REQUEST CAPTURE
  always_ff @(posedge clk) begin
    if (start) begin
      we_cdc_q <= cfg_we;
      addr_cdc_q <= cfg_addr;
      wdata_cdc_q <= cfg_wdata;
    end
  end

  // ACCESS
  assign write_strobe = access_q & we_cdc_q;
  assign address = addr_cdc_q;
  assign write_data = wdata_cdc_q;

  // Read data is taken in the access cycle, which makes it the snapshot of
  // a counter; it is held until the next access.
  always_ff @(posedge clk) begin
    if (access_q) begin
      rdata_xd_q <= read_data;
    end
  end

  assign cfg_ack = ack_xd_q;
  assign cfg_rdata = rdata_xd_q;

endmodule
