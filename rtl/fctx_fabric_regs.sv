// Fabric-side configuration registers of one port.
module fctx_fabric_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        configured,
  output logic [7:0]  fill_threshold_f,
  output logic [7:0]  fill_threshold_c2,
  output logic [7:0]  fill_threshold_c3
);

endmodule
