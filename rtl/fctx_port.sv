// One transmit port: fabric ingress, class queues, line scheduler and encoder.
module fctx_port #(
  parameter int BOUNDARY_DEPTH = 16
) (
  input  logic        fclk,
  input  logic        fclk_reset_n,
  input  logic        lclk,
  input  logic        lclk_reset_n,
  input  logic        scan_en,
  input  logic [63:0] fab_data,
  input  logic        fab_valid,
  input  logic        fab_sof,
  input  logic        fab_eof,
  input  logic        fab_half,
  input  logic [1:0]  fab_class,
  input  logic [1:0]  fab_delim,
  output logic        fab_ready,
  output logic [2:0]  fab_credit,
  output logic [63:0] pcs_data,
  output logic [1:0]  pcs_ctrl,
  input  logic        pcs_ready,
  input  logic [1:0]  rx_rrdy,
  input  logic [1:0]  rx_bbscr,
  input  logic [1:0]  rx_bbscs,
  input  logic [1:0]  rx_frame,
  input  logic        rx_rdy_req,
  input  logic        fcfg_req,
  input  logic        fcfg_we,
  input  logic [7:0]  fcfg_addr,
  input  logic [31:0] fcfg_wdata,
  output logic        fcfg_ack,
  output logic [31:0] fcfg_rdata,
  output logic        fcfg_configured,
  input  logic        lcfg_req,
  input  logic        lcfg_we,
  input  logic [7:0]  lcfg_addr,
  input  logic [31:0] lcfg_wdata,
  output logic        lcfg_ack,
  output logic [31:0] lcfg_rdata,
  output logic        lcfg_configured
);

  // The body follows once the units exist; outputs are idle until then.
  assign fab_ready = 1'b0;
  assign fab_credit = 3'd0;
  assign pcs_data = 64'd0;
  assign pcs_ctrl = 2'b11;
  assign fcfg_ack = 1'b0;
  assign fcfg_rdata = 32'd0;
  assign fcfg_configured = 1'b0;
  assign lcfg_ack = 1'b0;
  assign lcfg_rdata = 32'd0;
  assign lcfg_configured = 1'b0;

endmodule
