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

  localparam logic [7:0] CREDIT_LIMIT_OFFSET = 8'h00;
  localparam logic [7:0] BB_SC_N_OFFSET = 8'h01;
  localparam logic [7:0] LINK_INIT_OFFSET = 8'h02;
  localparam logic [7:0] CUT_OFFSET = 8'h08;
  localparam logic [7:0] FRAMES_OFFSET = 8'h10;
  localparam logic [7:0] WORDS_OFFSET = 8'h11;
  localparam logic [7:0] CREDIT_RECOVERED_OFFSET = 8'h18;
  localparam logic [7:0] RRDY_RECOVERED_OFFSET = 8'h19;
  localparam logic [7:0] FRAMES_ABORTED_OFFSET = 8'h1A;
  localparam logic [7:0] CONFIGURED_OFFSET = 8'hFF;
  localparam logic [11:0] CREDIT_LIMIT_RESET = 12'd8;
  localparam logic [7:0] CUT_RESET = 8'd32;
  localparam logic [7:0] CUT_MIN = 8'd8;
  localparam logic [7:0] CUT_MAX = 8'd120;

  logic             write_strobe;
  logic [7:0]       address;
  logic [11:0]      write_data;
  logic [31:0]      read_data;
  logic [11:0]      credit_limit_q;
  logic [3:0]       bb_sc_n_q;
  logic [2:0][7:0]  cut_threshold_q;
  logic             link_init_q;
  logic             configured_xd_q;
  logic [2:0][31:0] frames;
  logic [2:0][31:0] words;

  // HANDSHAKE
  // Bits 11:0 of the write data hold every writable field.
  fctx_reg_slave #(
    .WRITE_WIDTH (12),
    .READ_WIDTH  (32)
  ) u_slave (
    .clk          (clk),
    .reset_n      (reset_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata[11:0]),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .write_strobe (write_strobe),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // LINK CONFIGURATION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_limit_q <= CREDIT_LIMIT_RESET;
      bb_sc_n_q <= 4'd0;
    end else begin
      if (write_strobe && (address == CREDIT_LIMIT_OFFSET)) begin
        credit_limit_q <= write_data;
      end
      if (write_strobe && (address == BB_SC_N_OFFSET)) begin
        bb_sc_n_q <= write_data[3:0];
      end
    end
  end

  assign credit_limit = credit_limit_q;
  assign bb_sc_n = bb_sc_n_q;

  // LINK INIT PULSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_init_q <= 1'b0;
    end else begin
      link_init_q <= write_strobe & (address == LINK_INIT_OFFSET) & write_data[0];
    end
  end

  assign link_init = link_init_q;

  // CUT-THROUGH THRESHOLDS
  // The register keeps the written value for reads; the queues get it
  // clamped. The clamp runs beside the queued-word subtraction, so it adds
  // no delay to the threshold compare.
  function automatic logic [7:0] clamp_cut(input logic [7:0] value);
    if (value < CUT_MIN) begin
      return CUT_MIN;
    end else if (value > CUT_MAX) begin
      return CUT_MAX;
    end else begin
      return value;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cut_threshold_q <= {3{CUT_RESET}};
    end else begin
      for (int class_index = 0; class_index < 3; class_index++) begin
        if (write_strobe && (address == CUT_OFFSET + 8'(class_index))) begin
          cut_threshold_q[class_index] <= write_data[7:0];
        end
      end
    end
  end

  assign cut_threshold_f = clamp_cut(cut_threshold_q[0]);
  assign cut_threshold_c2 = clamp_cut(cut_threshold_q[1]);
  assign cut_threshold_c3 = clamp_cut(cut_threshold_q[2]);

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
  // An AND-OR of decoded offsets, kept flat for the lclk period.
  assign frames = {frames_c3, frames_c2, frames_f};
  assign words = {words_c3, words_c2, words_f};

  always_comb begin
    read_data = {20'd0, credit_limit_q} & {32{address == CREDIT_LIMIT_OFFSET}};
    read_data |= {28'd0, bb_sc_n_q} & {32{address == BB_SC_N_OFFSET}};
    read_data |= {4'd0, credit_available, 15'd0, link_up} & {32{address == LINK_INIT_OFFSET}};
    for (int class_index = 0; class_index < 3; class_index++) begin
      read_data |= {24'd0, cut_threshold_q[class_index]} & {32{address == CUT_OFFSET + 8'(class_index)}};
      read_data |= frames[class_index] & {32{address == FRAMES_OFFSET + 8'(2 * class_index)}};
      read_data |= words[class_index] & {32{address == WORDS_OFFSET + 8'(2 * class_index)}};
    end
    read_data |= {16'd0, credit_recovered} & {32{address == CREDIT_RECOVERED_OFFSET}};
    read_data |= {16'd0, rrdy_recovered} & {32{address == RRDY_RECOVERED_OFFSET}};
    read_data |= {16'd0, frames_aborted} & {32{address == FRAMES_ABORTED_OFFSET}};
  end

endmodule
