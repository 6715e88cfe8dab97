// Fabric stream intake of one port: pin registers, skid buffer and class demultiplexer.
module fctx_ingress (
  input  logic                  clk,
  input  logic                  reset_n,

  // FABRIC PINS
  input  logic [63:0]           fab_data,
  input  logic                  fab_valid,
  input  logic                  fab_sof,
  input  logic                  fab_eof,
  input  logic                  fab_half,
  input  logic [1:0]            fab_class,
  input  logic [1:0]            fab_delim,
  output logic                  fab_ready,

  // QUEUE STATE, ONE PER CLASS
  input  logic [2:0]            queue_open,
  input  logic [2:0][2:0]       queue_space,

  // WRITE STREAM TO THE QUEUES
  output logic [2:0]            write_reserve,
  output logic [2:0]            write_valid,
  output logic [63:0]           write_data,
  output logic                  write_sof,
  output logic                  write_eof,
  output logic                  write_half,
  output logic [1:0]            write_delim
);

endmodule
