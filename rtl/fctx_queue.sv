// Two-clock class queue: SRAM ring, boundary queue, owed credits and head read-ahead.
module fctx_queue #(
  parameter int BOUNDARY_DEPTH = 16
) (
  // FABRIC SIDE
  input  logic        fclk,
  input  logic        fabric_reset_n,
  input  logic        fabric_configured,
  input  logic [7:0]  fill_threshold,
  input  logic        write_reserve,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_sof,
  input  logic        write_eof,
  input  logic        write_half,
  input  logic [1:0]  write_delim,
  output logic        write_open,
  output logic [2:0]  write_space,
  output logic        fab_credit,

  // LINE SIDE
  input  logic        lclk,
  input  logic        line_reset_n,
  input  logic [7:0]  cut_threshold,
  output logic        line_ready,
  output logic        line_sofi,
  output logic        line_valid,
  output logic [63:0] line_data,
  output logic        line_last,
  output logic        line_half,
  output logic [1:0]  line_eof_code,
  input  logic        line_pop,
  output logic        line_flush
);

endmodule
