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

  localparam logic [7:0] FILL_OFFSET = 8'h04;
  localparam logic [7:0] CONFIGURED_OFFSET = 8'hFF;
  localparam logic [7:0] FILL_RESET = 8'd96;
  localparam logic [7:0] FILL_MIN = 8'd16;
  localparam logic [7:0] FILL_MAX = 8'd128;

  logic            write_strobe;
  logic [7:0]      address;
  logic [7:0]      write_data;
  logic [7:0]      read_data;
  logic [2:0][7:0] fill_threshold_q;
  logic            configured_xd_q;

  // HANDSHAKE
  // Only bits 7:0 of the write data and of the read data are used here.
  fctx_reg_slave #(
    .WRITE_WIDTH (8),
    .READ_WIDTH  (8)
  ) u_slave (
    .clk          (clk),
    .reset_n      (reset_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata[7:0]),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata[7:0]),
    .write_strobe (write_strobe),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  assign cfg_rdata[31:8] = '0;

  // FILL THRESHOLDS
  // The register keeps the written value for reads; the queues get it
  // clamped. The clamp runs beside the fill subtraction, so it adds no
  // delay to the threshold compare.
  function automatic logic [7:0] clamp_fill(input logic [7:0] value);
    if (value < FILL_MIN) begin
      return FILL_MIN;
    end else if (value > FILL_MAX) begin
      return FILL_MAX;
    end else begin
      return value;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_threshold_q <= {3{FILL_RESET}};
    end else begin
      for (int class_index = 0; class_index < 3; class_index++) begin
        if (write_strobe && (address == FILL_OFFSET + 8'(class_index))) begin
          fill_threshold_q[class_index] <= write_data;
        end
      end
    end
  end

  assign fill_threshold_f = clamp_fill(fill_threshold_q[0]);
  assign fill_threshold_c2 = clamp_fill(fill_threshold_q[1]);
  assign fill_threshold_c3 = clamp_fill(fill_threshold_q[2]);

  // CONFIGURED FLAG
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      configured_xd_q <= 1'b0;
    end else if (write_strobe && (address == CONFIGURED_OFFSET)) begin
      configured_xd_q <= 1'b1;
    end
  end

  assign configured = configured_xd_q;

  // READ MULTIPLEXER
  always_comb begin
    read_data = '0;
    for (int class_index = 0; class_index < 3; class_index++) begin
      if (address == FILL_OFFSET + 8'(class_index)) begin
        read_data = fill_threshold_q[class_index];
      end
    end
  end

endmodule
