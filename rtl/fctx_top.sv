// Quad transmit block with its register block, clock control and reset synchronizers.
module fctx_top #(
  parameter int BOUNDARY_DEPTH = 8,
  localparam int SCAN_CHAINS = 15
) (
  input  logic        fclk,
  input  logic        frst_n,
  input  logic [63:0] fab0_data,
  input  logic        fab0_valid,
  input  logic        fab0_sof,
  input  logic        fab0_eof,
  input  logic        fab0_half,
  input  logic [1:0]  fab0_class,
  input  logic [1:0]  fab0_delim,
  output logic        fab0_ready,
  output logic [2:0]  fab0_credit,
  input  logic [63:0] fab1_data,
  input  logic        fab1_valid,
  input  logic        fab1_sof,
  input  logic        fab1_eof,
  input  logic        fab1_half,
  input  logic [1:0]  fab1_class,
  input  logic [1:0]  fab1_delim,
  output logic        fab1_ready,
  output logic [2:0]  fab1_credit,
  input  logic [63:0] fab2_data,
  input  logic        fab2_valid,
  input  logic        fab2_sof,
  input  logic        fab2_eof,
  input  logic        fab2_half,
  input  logic [1:0]  fab2_class,
  input  logic [1:0]  fab2_delim,
  output logic        fab2_ready,
  output logic [2:0]  fab2_credit,
  input  logic [63:0] fab3_data,
  input  logic        fab3_valid,
  input  logic        fab3_sof,
  input  logic        fab3_eof,
  input  logic        fab3_half,
  input  logic [1:0]  fab3_class,
  input  logic [1:0]  fab3_delim,
  output logic        fab3_ready,
  output logic [2:0]  fab3_credit,
  input  logic        lclk,
  input  logic        lrst_n,
  output logic [63:0] pcs0_data,
  output logic [1:0]  pcs0_ctrl,
  input  logic        pcs0_ready,
  input  logic [1:0]  rx0_rrdy,
  input  logic [1:0]  rx0_bbscr,
  input  logic [1:0]  rx0_bbscs,
  input  logic [1:0]  rx0_frame,
  input  logic        rx0_rdy_req,
  output logic [63:0] pcs1_data,
  output logic [1:0]  pcs1_ctrl,
  input  logic        pcs1_ready,
  input  logic [1:0]  rx1_rrdy,
  input  logic [1:0]  rx1_bbscr,
  input  logic [1:0]  rx1_bbscs,
  input  logic [1:0]  rx1_frame,
  input  logic        rx1_rdy_req,
  output logic [63:0] pcs2_data,
  output logic [1:0]  pcs2_ctrl,
  input  logic        pcs2_ready,
  input  logic [1:0]  rx2_rrdy,
  input  logic [1:0]  rx2_bbscr,
  input  logic [1:0]  rx2_bbscs,
  input  logic [1:0]  rx2_frame,
  input  logic        rx2_rdy_req,
  output logic [63:0] pcs3_data,
  output logic [1:0]  pcs3_ctrl,
  input  logic        pcs3_ready,
  input  logic [1:0]  rx3_rrdy,
  input  logic [1:0]  rx3_bbscr,
  input  logic [1:0]  rx3_bbscs,
  input  logic [1:0]  rx3_frame,
  input  logic        rx3_rdy_req,
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        tclk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  test_occ_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic             fclk_root;
  logic             lclk_root;
  logic             mclk_root;
  logic             fclk_reset_n;
  logic             lclk_reset_n;
  logic             mclk_reset_n;
  logic             fclk_up_xd_q;
  logic             lclk_up_xd_q;
  logic [3:0]       fcfg_req;
  logic [3:0]       lcfg_req;
  logic             cfg_we;
  logic [7:0]       cfg_addr;
  logic [11:0]      cfg_wdata;
  logic [3:0]       fcfg_ack;
  logic [3:0][31:0] fcfg_rdata;
  logic [3:0]       fcfg_configured;
  logic [3:0]       lcfg_ack;
  logic [3:0][31:0] lcfg_rdata;
  logic [3:0]       lcfg_configured;

  // CLOCK CONTROL
  fctx_occ u_occ_fclk (
    .clk        (fclk),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[0]),
    .clk_out    (fclk_root)
  );

  fctx_occ u_occ_lclk (
    .clk        (lclk),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (test_occ_en[1]),
    .clk_out    (lclk_root)
  );

  fctx_clock_mux u_mclk_mux (
    .clk     (mclk),
    .tclk    (tclk),
    .select  (test_mode),
    .clk_out (mclk_root)
  );

  // RESET SYNCHRONIZERS
  // Each runs on the clock that its domain's flops see, after the clock
  // control, so the reset is released on the same tree as the logic.
  fctx_reset_sync u_frst_sync (
    .clk        (fclk_root),
    .rst_n      (frst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fclk_reset_n)
  );

  fctx_reset_sync u_lrst_sync (
    .clk        (lclk_root),
    .rst_n      (lrst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lclk_reset_n)
  );

  fctx_reset_sync u_mrst_sync (
    .clk        (mclk_root),
    .rst_n      (mrst_n),
    .test_mode  (test_mode),
    .rst_sync_n (mclk_reset_n)
  );

  // DOMAIN STATUS
  // Each fast domain tells the register block that it is out of reset by a
  // level from a flop of its own, so the crossing starts at a named register.
  always_ff @(posedge fclk_root) begin
    if (!fclk_reset_n) begin
      fclk_up_xd_q <= 1'b0;
    end else begin
      fclk_up_xd_q <= 1'b1;
    end
  end

  always_ff @(posedge lclk_root) begin
    if (!lclk_reset_n) begin
      lclk_up_xd_q <= 1'b0;
    end else begin
      lclk_up_xd_q <= 1'b1;
    end
  end

  // PORT SLICES
  fctx_port #(
    .BOUNDARY_DEPTH (BOUNDARY_DEPTH)
  ) u_port0 (
    .fclk            (fclk_root),
    .fclk_reset_n    (fclk_reset_n),
    .lclk            (lclk_root),
    .lclk_reset_n    (lclk_reset_n),
    .scan_en         (scan_en),
    .fab_data        (fab0_data),
    .fab_valid       (fab0_valid),
    .fab_sof         (fab0_sof),
    .fab_eof         (fab0_eof),
    .fab_half        (fab0_half),
    .fab_class       (fab0_class),
    .fab_delim       (fab0_delim),
    .fab_ready       (fab0_ready),
    .fab_credit      (fab0_credit),
    .pcs_data        (pcs0_data),
    .pcs_ctrl        (pcs0_ctrl),
    .pcs_ready       (pcs0_ready),
    .rx_rrdy         (rx0_rrdy),
    .rx_bbscr        (rx0_bbscr),
    .rx_bbscs        (rx0_bbscs),
    .rx_frame        (rx0_frame),
    .rx_rdy_req      (rx0_rdy_req),
    .fcfg_req        (fcfg_req[0]),
    .fcfg_we         (cfg_we),
    .fcfg_addr       (cfg_addr),
    .fcfg_wdata      ({20'd0, cfg_wdata}),
    .fcfg_ack        (fcfg_ack[0]),
    .fcfg_rdata      (fcfg_rdata[0]),
    .fcfg_configured (fcfg_configured[0]),
    .lcfg_req        (lcfg_req[0]),
    .lcfg_we         (cfg_we),
    .lcfg_addr       (cfg_addr),
    .lcfg_wdata      ({20'd0, cfg_wdata}),
    .lcfg_ack        (lcfg_ack[0]),
    .lcfg_rdata      (lcfg_rdata[0]),
    .lcfg_configured (lcfg_configured[0])
  );

  fctx_port #(
    .BOUNDARY_DEPTH (BOUNDARY_DEPTH)
  ) u_port1 (
    .fclk            (fclk_root),
    .fclk_reset_n    (fclk_reset_n),
    .lclk            (lclk_root),
    .lclk_reset_n    (lclk_reset_n),
    .scan_en         (scan_en),
    .fab_data        (fab1_data),
    .fab_valid       (fab1_valid),
    .fab_sof         (fab1_sof),
    .fab_eof         (fab1_eof),
    .fab_half        (fab1_half),
    .fab_class       (fab1_class),
    .fab_delim       (fab1_delim),
    .fab_ready       (fab1_ready),
    .fab_credit      (fab1_credit),
    .pcs_data        (pcs1_data),
    .pcs_ctrl        (pcs1_ctrl),
    .pcs_ready       (pcs1_ready),
    .rx_rrdy         (rx1_rrdy),
    .rx_bbscr        (rx1_bbscr),
    .rx_bbscs        (rx1_bbscs),
    .rx_frame        (rx1_frame),
    .rx_rdy_req      (rx1_rdy_req),
    .fcfg_req        (fcfg_req[1]),
    .fcfg_we         (cfg_we),
    .fcfg_addr       (cfg_addr),
    .fcfg_wdata      ({20'd0, cfg_wdata}),
    .fcfg_ack        (fcfg_ack[1]),
    .fcfg_rdata      (fcfg_rdata[1]),
    .fcfg_configured (fcfg_configured[1]),
    .lcfg_req        (lcfg_req[1]),
    .lcfg_we         (cfg_we),
    .lcfg_addr       (cfg_addr),
    .lcfg_wdata      ({20'd0, cfg_wdata}),
    .lcfg_ack        (lcfg_ack[1]),
    .lcfg_rdata      (lcfg_rdata[1]),
    .lcfg_configured (lcfg_configured[1])
  );

  fctx_port #(
    .BOUNDARY_DEPTH (BOUNDARY_DEPTH)
  ) u_port2 (
    .fclk            (fclk_root),
    .fclk_reset_n    (fclk_reset_n),
    .lclk            (lclk_root),
    .lclk_reset_n    (lclk_reset_n),
    .scan_en         (scan_en),
    .fab_data        (fab2_data),
    .fab_valid       (fab2_valid),
    .fab_sof         (fab2_sof),
    .fab_eof         (fab2_eof),
    .fab_half        (fab2_half),
    .fab_class       (fab2_class),
    .fab_delim       (fab2_delim),
    .fab_ready       (fab2_ready),
    .fab_credit      (fab2_credit),
    .pcs_data        (pcs2_data),
    .pcs_ctrl        (pcs2_ctrl),
    .pcs_ready       (pcs2_ready),
    .rx_rrdy         (rx2_rrdy),
    .rx_bbscr        (rx2_bbscr),
    .rx_bbscs        (rx2_bbscs),
    .rx_frame        (rx2_frame),
    .rx_rdy_req      (rx2_rdy_req),
    .fcfg_req        (fcfg_req[2]),
    .fcfg_we         (cfg_we),
    .fcfg_addr       (cfg_addr),
    .fcfg_wdata      ({20'd0, cfg_wdata}),
    .fcfg_ack        (fcfg_ack[2]),
    .fcfg_rdata      (fcfg_rdata[2]),
    .fcfg_configured (fcfg_configured[2]),
    .lcfg_req        (lcfg_req[2]),
    .lcfg_we         (cfg_we),
    .lcfg_addr       (cfg_addr),
    .lcfg_wdata      ({20'd0, cfg_wdata}),
    .lcfg_ack        (lcfg_ack[2]),
    .lcfg_rdata      (lcfg_rdata[2]),
    .lcfg_configured (lcfg_configured[2])
  );

  fctx_port #(
    .BOUNDARY_DEPTH (BOUNDARY_DEPTH)
  ) u_port3 (
    .fclk            (fclk_root),
    .fclk_reset_n    (fclk_reset_n),
    .lclk            (lclk_root),
    .lclk_reset_n    (lclk_reset_n),
    .scan_en         (scan_en),
    .fab_data        (fab3_data),
    .fab_valid       (fab3_valid),
    .fab_sof         (fab3_sof),
    .fab_eof         (fab3_eof),
    .fab_half        (fab3_half),
    .fab_class       (fab3_class),
    .fab_delim       (fab3_delim),
    .fab_ready       (fab3_ready),
    .fab_credit      (fab3_credit),
    .pcs_data        (pcs3_data),
    .pcs_ctrl        (pcs3_ctrl),
    .pcs_ready       (pcs3_ready),
    .rx_rrdy         (rx3_rrdy),
    .rx_bbscr        (rx3_bbscr),
    .rx_bbscs        (rx3_bbscs),
    .rx_frame        (rx3_frame),
    .rx_rdy_req      (rx3_rdy_req),
    .fcfg_req        (fcfg_req[3]),
    .fcfg_we         (cfg_we),
    .fcfg_addr       (cfg_addr),
    .fcfg_wdata      ({20'd0, cfg_wdata}),
    .fcfg_ack        (fcfg_ack[3]),
    .fcfg_rdata      (fcfg_rdata[3]),
    .fcfg_configured (fcfg_configured[3]),
    .lcfg_req        (lcfg_req[3]),
    .lcfg_we         (cfg_we),
    .lcfg_addr       (cfg_addr),
    .lcfg_wdata      ({20'd0, cfg_wdata}),
    .lcfg_ack        (lcfg_ack[3]),
    .lcfg_rdata      (lcfg_rdata[3]),
    .lcfg_configured (lcfg_configured[3])
  );

  // REGISTER BLOCK
  fctx_regs u_regs (
    .clk             (mclk_root),
    .reset_n         (mclk_reset_n),
    .fclk_up         (fclk_up_xd_q),
    .lclk_up         (lclk_up_xd_q),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .fcfg_req        (fcfg_req),
    .lcfg_req        (lcfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .fcfg_ack        (fcfg_ack),
    .fcfg_rdata      (fcfg_rdata),
    .fcfg_configured (fcfg_configured),
    .lcfg_ack        (lcfg_ack),
    .lcfg_rdata      (lcfg_rdata),
    .lcfg_configured (lcfg_configured)
  );

  // SCAN OUTPUTS
  // Tied low here; the chains are stitched in the layout.
  assign scan_out = '0;

endmodule
