// Line-side configuration and status registers of one port.
module fctx_line_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        configured,
  output logic [11:0] credit_limit,
  output logic [3:0]  bb_sc_n,
  output logic [7:0]  cut_threshold_f,
  output logic [7:0]  cut_threshold_c2,
  output logic [7:0]  cut_threshold_c3,
  output logic        link_init,
  input  logic [31:0] frames_f,
  input  logic [31:0] frames_c2,
  input  logic [31:0] frames_c3,
  input  logic [31:0] words_f,
  input  logic [31:0] words_c2,
  input  logic [31:0] words_c3,
  input  logic [15:0] credit_recovered,
  input  logic [15:0] rrdy_recovered,
  input  logic [15:0] frames_aborted,
  input  logic        link_up,
  input  logic [11:0] credit_available
);

endmodule
