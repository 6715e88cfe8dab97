// Register block: register port, configuration copies and domain handshakes.
module fctx_regs (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             fclk_up,             // fclk domain out of reset
  input  logic             lclk_up,             // lclk domain out of reset
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic [3:0]       fcfg_req,
  output logic [3:0]       lcfg_req,
  output logic             cfg_we,              // shared by every domain
  output logic [7:0]       cfg_addr,
  output logic [11:0]      cfg_wdata,
  input  logic [3:0]       fcfg_ack,
  input  logic [3:0][31:0] fcfg_rdata,
  input  logic [3:0]       fcfg_configured,
  input  logic [3:0]       lcfg_ack,
  input  logic [3:0][31:0] lcfg_rdata,
  input  logic [3:0]       lcfg_configured
);

  localparam logic [7:0] CREDIT_LIMIT_OFFSET = 8'h00;
  localparam logic [7:0] BB_SC_N_OFFSET = 8'h01;
  localparam logic [7:0] LINK_INIT_OFFSET = 8'h02;
  localparam logic [7:0] FILL_OFFSET = 8'h04;
  localparam logic [7:0] CUT_OFFSET = 8'h08;
  localparam logic [7:0] COUNTER_LOW_FIRST = 8'h10;
  localparam logic [7:0] COUNTER_LOW_LAST = 8'h15;
  localparam logic [7:0] COUNTER_HIGH_FIRST = 8'h18;
  localparam logic [7:0] COUNTER_HIGH_LAST = 8'h1A;
  localparam logic [7:0] CONFIGURED_OFFSET = 8'hFF;
  localparam logic [11:0] CREDIT_LIMIT_RESET = 12'd8;
  localparam logic [7:0] FILL_RESET = 8'd96;
  localparam logic [7:0] CUT_RESET = 8'd32;
  localparam logic [2:0] FABRIC_STEPS = 3'd4;
  localparam logic [2:0] LINE_STEPS = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT_ACK,
    WAIT_LOW
  } state_t;

  // register port pins
  logic             req_in_q;
  logic             we_in_q;
  logic [9:0]       addr_in_q;
  logic [11:0]      wdata_in_q;
  logic             reg_ack_q;
  logic [31:0]      reg_rdata_cdc_q;

  // domain status
  logic             fabric_up;
  logic             line_up;
  logic [3:0]       fabric_ack_sync;
  logic [3:0]       line_ack_sync;
  logic [3:0]       fabric_configured_sync;
  logic [3:0]       line_configured_sync;
  logic [3:0]       fabric_stale;
  logic [3:0]       line_stale;

  // configuration copies
  logic [3:0][11:0]     credit_limit_q;
  logic [3:0][3:0]      bb_sc_n_q;
  logic [3:0][2:0][7:0] fill_threshold_q;
  logic [3:0][2:0][7:0] cut_threshold_q;

  // sequencer
  logic [1:0]       settle_q;
  state_t           state_q;
  logic             resend_q;
  logic             line_q;
  logic [1:0]       port_q;
  logic [2:0]       step_q;
  logic [3:0]       fcfg_req_xd_q;
  logic [3:0]       lcfg_req_xd_q;
  logic             we_xd_q;
  logic [7:0]       addr_xd_q;
  logic [11:0]      wdata_xd_q;

  logic             idle;
  logic             resend_found;
  logic             resend_start;
  logic [1:0]       resend_port;
  logic             resend_line;
  logic             resend_done;
  logic [7:0]       resend_offset;
  logic [11:0]      resend_data;

  logic [1:0]       user_port;
  logic [7:0]       user_offset;
  logic             user_pending;
  logic             hit_credit_limit;
  logic             hit_bb_sc_n;
  logic             hit_link_init;
  logic [2:0]       hit_fill;
  logic [2:0]       hit_cut;
  logic             hit_counter;
  logic             user_line;
  logic             user_fabric;
  logic             user_writable;
  logic             user_open;
  logic             user_send;
  logic             user_take;
  logic             copy_write;

  logic             ack_seen;
  logic             abort;
  logic [31:0]      channel_rdata;

  // REGISTER PORT PINS
  // Only bits 11:0 of reg_wdata reach a register, so the rest are not taken.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_in_q <= 1'b0;
      we_in_q <= 1'b0;
    end else begin
      req_in_q <= reg_req;
      we_in_q <= reg_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_in_q <= reg_addr;
    wdata_in_q <= reg_wdata[11:0];
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_cdc_q;

  // DOMAIN SYNCHRONIZERS
  fctx_sync #(
    .RESET_VALUE (1'b0)
  ) u_fabric_up_sync (
    .clk      (clk),
    .rst_n    (reset_n),
    .data_in  (fclk_up),
    .data_out (fabric_up)
  );

  fctx_sync #(
    .RESET_VALUE (1'b0)
  ) u_line_up_sync (
    .clk      (clk),
    .rst_n    (reset_n),
    .data_in  (lclk_up),
    .data_out (line_up)
  );

  for (genvar port = 0; port < 4; port++) begin : g_port_sync
    fctx_sync #(
      .RESET_VALUE (1'b0)
    ) u_fabric_ack_sync (
      .clk      (clk),
      .rst_n    (reset_n),
      .data_in  (fcfg_ack[port]),
      .data_out (fabric_ack_sync[port])
    );

    fctx_sync #(
      .RESET_VALUE (1'b0)
    ) u_line_ack_sync (
      .clk      (clk),
      .rst_n    (reset_n),
      .data_in  (lcfg_ack[port]),
      .data_out (line_ack_sync[port])
    );

    fctx_sync #(
      .RESET_VALUE (1'b0)
    ) u_fabric_configured_sync (
      .clk      (clk),
      .rst_n    (reset_n),
      .data_in  (fcfg_configured[port]),
      .data_out (fabric_configured_sync[port])
    );

    fctx_sync #(
      .RESET_VALUE (1'b0)
    ) u_line_configured_sync (
      .clk      (clk),
      .rst_n    (reset_n),
      .data_in  (lcfg_configured[port]),
      .data_out (line_configured_sync[port])
    );
  end

  // RE-SEND SELECTION
  // A domain out of reset but not configured gets its whole configuration,
  // lowest port first and the fabric side before the line side.
  assign fabric_stale = {4{fabric_up}} & ~fabric_configured_sync;
  assign line_stale = {4{line_up}} & ~line_configured_sync;

  always_comb begin
    resend_found = 1'b0;
    resend_port = 2'd0;
    resend_line = 1'b0;
    for (int port = 3; port >= 0; port--) begin
      if (line_stale[port]) begin
        resend_found = 1'b1;
        resend_port = 2'(port);
        resend_line = 1'b1;
      end
      if (fabric_stale[port]) begin
        resend_found = 1'b1;
        resend_port = 2'(port);
        resend_line = 1'b0;
      end
    end
  end

  // RE-SEND STEPS
  // The write to the configured offset comes last and marks the domain as
  // configured. LINK_INIT is never re-sent.
  assign resend_done = (step_q == (line_q ? LINE_STEPS : FABRIC_STEPS));

  always_comb begin
    if (line_q) begin
      case (step_q)
        3'd0: begin
          resend_offset = CREDIT_LIMIT_OFFSET;
          resend_data = credit_limit_q[port_q];
        end
        3'd1: begin
          resend_offset = BB_SC_N_OFFSET;
          resend_data = {8'd0, bb_sc_n_q[port_q]};
        end
        3'd2: begin
          resend_offset = CUT_OFFSET;
          resend_data = {4'd0, cut_threshold_q[port_q][0]};
        end
        3'd3: begin
          resend_offset = CUT_OFFSET + 8'd1;
          resend_data = {4'd0, cut_threshold_q[port_q][1]};
        end
        3'd4: begin
          resend_offset = CUT_OFFSET + 8'd2;
          resend_data = {4'd0, cut_threshold_q[port_q][2]};
        end
        default: begin
          resend_offset = CONFIGURED_OFFSET;
          resend_data = 12'd0;
        end
      endcase
    end else begin
      case (step_q)
        3'd0: begin
          resend_offset = FILL_OFFSET;
          resend_data = {4'd0, fill_threshold_q[port_q][0]};
        end
        3'd1: begin
          resend_offset = FILL_OFFSET + 8'd1;
          resend_data = {4'd0, fill_threshold_q[port_q][1]};
        end
        3'd2: begin
          resend_offset = FILL_OFFSET + 8'd2;
          resend_data = {4'd0, fill_threshold_q[port_q][2]};
        end
        default: begin
          resend_offset = CONFIGURED_OFFSET;
          resend_data = 12'd0;
        end
      endcase
    end
  end

  // REQUEST DECODE
  assign user_port = addr_in_q[9:8];
  assign user_offset = addr_in_q[7:0];
  assign user_pending = req_in_q & ~reg_ack_q;

  assign hit_credit_limit = (user_offset == CREDIT_LIMIT_OFFSET);
  assign hit_bb_sc_n = (user_offset == BB_SC_N_OFFSET);
  assign hit_link_init = (user_offset == LINK_INIT_OFFSET);

  for (genvar class_index = 0; class_index < 3; class_index++) begin : g_class_decode
    assign hit_fill[class_index] = (user_offset == FILL_OFFSET + 8'(class_index));
    assign hit_cut[class_index] = (user_offset == CUT_OFFSET + 8'(class_index));
  end

  assign hit_counter = ((user_offset >= COUNTER_LOW_FIRST) & (user_offset <= COUNTER_LOW_LAST)) | ((user_offset >= COUNTER_HIGH_FIRST) & (user_offset <= COUNTER_HIGH_LAST));

  assign user_line = hit_credit_limit | hit_bb_sc_n | hit_link_init | (|hit_cut) | hit_counter;
  assign user_fabric = |hit_fill;
  assign user_writable = user_fabric | (user_line & ~hit_counter);

  // Unlisted offsets, and writes to counters, complete here with 0. So does
  // an access to a domain in reset or not configured; its write still goes
  // to the copy, which the re-send delivers.
  assign user_open = user_line ? (line_up & line_configured_sync[user_port]) : (fabric_up & fabric_configured_sync[user_port]);
  assign user_send = (we_in_q ? user_writable : (user_line | user_fabric)) & user_open;

  // CONFIGURATION COPIES
  assign user_take = idle & ~resend_found & user_pending;
  assign copy_write = user_take & we_in_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_limit_q <= {4{CREDIT_LIMIT_RESET}};
      bb_sc_n_q <= '0;
      fill_threshold_q <= {12{FILL_RESET}};
      cut_threshold_q <= {12{CUT_RESET}};
    end else if (copy_write) begin
      if (hit_credit_limit) begin
        credit_limit_q[user_port] <= wdata_in_q;
      end
      if (hit_bb_sc_n) begin
        bb_sc_n_q[user_port] <= wdata_in_q[3:0];
      end
      for (int class_index = 0; class_index < 3; class_index++) begin
        if (hit_fill[class_index]) begin
          fill_threshold_q[user_port][class_index] <= wdata_in_q[7:0];
        end
        if (hit_cut[class_index]) begin
          cut_threshold_q[user_port][class_index] <= wdata_in_q[7:0];
        end
      end
    end
  end

  // CHANNEL IN USE
  // A domain that enters reset during a handshake never answers; its reset
  // is seen here first, because the minimum reset length outlasts the
  // synchronizers on both sides.
  assign ack_seen = line_q ? line_ack_sync[port_q] : fabric_ack_sync[port_q];
  assign abort = line_q ? (~line_up | (~resend_q & ~line_configured_sync[port_q])) : (~fabric_up | (~resend_q & ~fabric_configured_sync[port_q]));
  assign channel_rdata = line_q ? lcfg_rdata[port_q] : fcfg_rdata[port_q];

  // SEQUENCER
  // The domain synchronizers restart from 0 with mrst_n, so the sequencer
  // stays idle until they show the domains again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign idle = (state_q == IDLE) & settle_q[1];
  assign resend_start = idle & resend_found;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      resend_q <= 1'b0;
      line_q <= 1'b0;
      port_q <= 2'd0;
      step_q <= 3'd0;
      fcfg_req_xd_q <= 4'd0;
      lcfg_req_xd_q <= 4'd0;
      reg_ack_q <= 1'b0;
    end else begin
      if (reg_ack_q && !req_in_q) begin
        reg_ack_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (resend_start) begin
            resend_q <= 1'b1;
            line_q <= resend_line;
            port_q <= resend_port;
            state_q <= WAIT_LOW;
          end else if (user_take) begin
            if (user_send) begin
              line_q <= user_line;
              port_q <= user_port;
              state_q <= LAUNCH;
            end else begin
              reg_ack_q <= 1'b1;
            end
          end
        end

        LAUNCH: begin
          fcfg_req_xd_q[port_q] <= ~line_q;
          lcfg_req_xd_q[port_q] <= line_q;
          state_q <= WAIT_ACK;
        end

        WAIT_ACK: begin
          if (ack_seen || abort) begin
            fcfg_req_xd_q <= 4'd0;
            lcfg_req_xd_q <= 4'd0;
            state_q <= WAIT_LOW;
            if (!resend_q) begin
              reg_ack_q <= 1'b1;
            end else if (!ack_seen) begin
              resend_q <= 1'b0;
            end
          end
        end

        WAIT_LOW: begin
          if (!ack_seen) begin
            if (resend_q && !resend_done) begin
              step_q <= step_q + 3'd1;
              state_q <= LAUNCH;
            end else begin
              resend_q <= 1'b0;
              step_q <= 3'd0;
              state_q <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // HANDSHAKE BUS
  // Address and data are set one cycle before the request rises and held
  // until the acknowledge has fallen.
  always_ff @(posedge clk) begin
    if (user_take && user_send) begin
      we_xd_q <= we_in_q;
      addr_xd_q <= user_offset;
      wdata_xd_q <= wdata_in_q;
    end else if ((state_q == WAIT_LOW) && !ack_seen && resend_q && !resend_done) begin
      we_xd_q <= 1'b1;
      addr_xd_q <= resend_offset;
      wdata_xd_q <= resend_data;
    end
  end

  assign fcfg_req = fcfg_req_xd_q;
  assign lcfg_req = lcfg_req_xd_q;
  assign cfg_we = we_xd_q;
  assign cfg_addr = addr_xd_q;
  assign cfg_wdata = wdata_xd_q;

  // READ DATA
  // Taken from the domain's held data once its acknowledge is seen, or 0
  // for an access that completes here.
  always_ff @(posedge clk) begin
    if (user_take && !user_send) begin
      reg_rdata_cdc_q <= 32'd0;
    end else if ((state_q == WAIT_ACK) && !resend_q && (ack_seen || abort)) begin
      reg_rdata_cdc_q <= ack_seen ? channel_rdata : 32'd0;
    end
  end

endmodule
