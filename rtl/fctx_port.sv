// One transmit port: fabric ingress, class queues, line scheduler and encoder.
module fctx_port #(
  parameter int BOUNDARY_DEPTH = 8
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

  // FABRIC SIDE SIGNALS
  logic [2:0]       queue_open;
  logic [2:0][2:0]  queue_space;
  logic [2:0]       write_valid;
  logic [63:0]      write_data;
  logic             write_sof;
  logic             write_eof;
  logic             write_half;
  logic [1:0]       write_delim;
  logic [7:0]       fill_threshold_f;
  logic [7:0]       fill_threshold_c2;
  logic [7:0]       fill_threshold_c3;

  // LINE SIDE SIGNALS
  logic [7:0]       cut_threshold_f;
  logic [7:0]       cut_threshold_c2;
  logic [7:0]       cut_threshold_c3;
  logic [2:0]       line_ready;
  logic [2:0]       line_sofi;
  logic [2:0]       line_valid;
  logic [63:0]      line_data_f;
  logic [63:0]      line_data_c2;
  logic [63:0]      line_data_c3;
  logic [2:0]       line_last;
  logic [2:0]       line_half;
  logic [1:0]       line_eof_code_f;
  logic [1:0]       line_eof_code_c2;
  logic [1:0]       line_eof_code_c3;
  logic [2:0]       line_pop;
  logic [2:0]       line_flush;
  logic [11:0]      credit_limit;
  logic [3:0]       bb_sc_n;
  logic             link_init;
  logic             link_apply;
  logic             link_up;
  logic [11:0]      credit_available;
  logic [1:0]       rrdy_count;
  logic             rdy_request;
  logic [15:0]      credit_recovered;
  logic [15:0]      rrdy_recovered;
  logic [2:0]       grant;
  logic             encoder_ready;
  logic             start;
  logic             advance;
  logic             sof_allowed;
  logic [63:0]      word;
  logic [1:0]       word_ctrl;
  logic [1:0]       word_own;
  logic             word_end;
  logic             word_abort;
  logic [2:0]       frame_class;
  logic [2:0]       end_sent;
  logic [31:0]      frames_f;
  logic [31:0]      frames_c2;
  logic [31:0]      frames_c3;
  logic [31:0]      words_f;
  logic [31:0]      words_c2;
  logic [31:0]      words_c3;
  logic [15:0]      credit_recovered_total;
  logic [15:0]      rrdy_recovered_total;
  logic [15:0]      frames_aborted;

  // FABRIC INGRESS
  fctx_ingress u_ingress (
    .clk           (fclk),
    .reset_n       (fclk_reset_n),
    .fab_data      (fab_data),
    .fab_valid     (fab_valid),
    .fab_sof       (fab_sof),
    .fab_eof       (fab_eof),
    .fab_half      (fab_half),
    .fab_class     (fab_class),
    .fab_delim     (fab_delim),
    .fab_ready     (fab_ready),
    .queue_open    (queue_open),
    .queue_space   (queue_space),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_sof     (write_sof),
    .write_eof     (write_eof),
    .write_half    (write_half),
    .write_delim   (write_delim)
  );

  // CLASS QUEUES
  fctx_queue #(
    .BOUNDARY_DEPTH (BOUNDARY_DEPTH)
  ) u_queue_f (
    .fclk              (fclk),
    .fabric_reset_n    (fclk_reset_n),
    .fabric_configured (fcfg_configured),
    .fill_threshold    (fill_threshold_f),
    .write_valid       (write_valid[0]),
    .write_data        (write_data),
    .write_sof         (write_sof),
    .write_eof         (write_eof),
    .write_half        (write_half),
    .write_delim       (write_delim),
    .write_open        (queue_open[0]),
    .write_space       (queue_space[0]),
    .fab_credit        (fab_credit[0]),
    .lclk              (lclk),
    .line_reset_n      (lclk_reset_n),
    .cut_threshold     (cut_threshold_f),
    .line_ready        (line_ready[0]),
    .line_sofi         (line_sofi[0]),
    .line_valid        (line_valid[0]),
    .line_data         (line_data_f),
    .line_last         (line_last[0]),
    .line_half         (line_half[0]),
    .line_eof_code     (line_eof_code_f),
    .line_pop          (line_pop[0]),
    .line_sent         (end_sent[0]),
    .line_flush        (line_flush[0])
  );

  fctx_queue #(
    .BOUNDARY_DEPTH (BOUNDARY_DEPTH)
  ) u_queue_c2 (
    .fclk              (fclk),
    .fabric_reset_n    (fclk_reset_n),
    .fabric_configured (fcfg_configured),
    .fill_threshold    (fill_threshold_c2),
    .write_valid       (write_valid[1]),
    .write_data        (write_data),
    .write_sof         (write_sof),
    .write_eof         (write_eof),
    .write_half        (write_half),
    .write_delim       (write_delim),
    .write_open        (queue_open[1]),
    .write_space       (queue_space[1]),
    .fab_credit        (fab_credit[1]),
    .lclk              (lclk),
    .line_reset_n      (lclk_reset_n),
    .cut_threshold     (cut_threshold_c2),
    .line_ready        (line_ready[1]),
    .line_sofi         (line_sofi[1]),
    .line_valid        (line_valid[1]),
    .line_data         (line_data_c2),
    .line_last         (line_last[1]),
    .line_half         (line_half[1]),
    .line_eof_code     (line_eof_code_c2),
    .line_pop          (line_pop[1]),
    .line_sent         (end_sent[1]),
    .line_flush        (line_flush[1])
  );

  fctx_queue #(
    .BOUNDARY_DEPTH (BOUNDARY_DEPTH)
  ) u_queue_c3 (
    .fclk              (fclk),
    .fabric_reset_n    (fclk_reset_n),
    .fabric_configured (fcfg_configured),
    .fill_threshold    (fill_threshold_c3),
    .write_valid       (write_valid[2]),
    .write_data        (write_data),
    .write_sof         (write_sof),
    .write_eof         (write_eof),
    .write_half        (write_half),
    .write_delim       (write_delim),
    .write_open        (queue_open[2]),
    .write_space       (queue_space[2]),
    .fab_credit        (fab_credit[2]),
    .lclk              (lclk),
    .line_reset_n      (lclk_reset_n),
    .cut_threshold     (cut_threshold_c3),
    .line_ready        (line_ready[2]),
    .line_sofi         (line_sofi[2]),
    .line_valid        (line_valid[2]),
    .line_data         (line_data_c3),
    .line_last         (line_last[2]),
    .line_half         (line_half[2]),
    .line_eof_code     (line_eof_code_c3),
    .line_pop          (line_pop[2]),
    .line_sent         (end_sent[2]),
    .line_flush        (line_flush[2])
  );

  // LINE UNITS
  fctx_recovery u_recovery (
    .clk              (lclk),
    .reset_n          (lclk_reset_n),
    .rx_rrdy          (rx_rrdy),
    .rx_bbscr         (rx_bbscr),
    .rx_bbscs         (rx_bbscs),
    .rx_frame         (rx_frame),
    .rx_rdy_req       (rx_rdy_req),
    .link_init        (link_apply),
    .bb_sc_n          (bb_sc_n),
    .link_up          (link_up),
    .rrdy_count       (rrdy_count),
    .rdy_request      (rdy_request),
    .credit_recovered (credit_recovered),
    .rrdy_recovered   (rrdy_recovered)
  );

  fctx_sched u_sched (
    .clk              (lclk),
    .reset_n          (lclk_reset_n),
    .configured       (lcfg_configured),
    .line_ready       (line_ready),
    .encoder_ready    (encoder_ready),
    .rrdy_count       (rrdy_count),
    .credit_recovered (credit_recovered),
    .credit_limit     (credit_limit),
    .link_init        (link_init),
    .link_apply       (link_apply),
    .grant            (grant),
    .credit_available (credit_available)
  );

  fctx_encoder u_encoder (
    .clk              (lclk),
    .reset_n          (lclk_reset_n),
    .advance          (advance),
    .sof_allowed      (sof_allowed),
    .grant            (grant),
    .ready            (encoder_ready),
    .start            (start),
    .line_valid       (line_valid),
    .line_data_f      (line_data_f),
    .line_data_c2     (line_data_c2),
    .line_data_c3     (line_data_c3),
    .line_last        (line_last),
    .line_half        (line_half),
    .line_eof_code_f  (line_eof_code_f),
    .line_eof_code_c2 (line_eof_code_c2),
    .line_eof_code_c3 (line_eof_code_c3),
    .line_sofi        (line_sofi),
    .line_flush       (line_flush),
    .line_pop         (line_pop),
    .word             (word),
    .word_ctrl        (word_ctrl),
    .word_own         (word_own),
    .word_end         (word_end),
    .word_abort       (word_abort),
    .frame_class      (frame_class)
  );

  fctx_prim u_prim (
    .clk            (lclk),
    .reset_n        (lclk_reset_n),
    .pcs_ready      (pcs_ready),
    .pcs_data       (pcs_data),
    .pcs_ctrl       (pcs_ctrl),
    .bb_sc_n        (bb_sc_n),
    .link_init      (link_apply),
    .rdy_request    (rdy_request),
    .rrdy_recovered (rrdy_recovered),
    .start          (start),
    .word           (word),
    .word_ctrl      (word_ctrl),
    .word_own       (word_own),
    .word_end       (word_end),
    .word_class     (frame_class),
    .advance        (advance),
    .end_sent       (end_sent),
    .sof_allowed    (sof_allowed)
  );

  fctx_counters u_counters (
    .clk                    (lclk),
    .reset_n                (lclk_reset_n),
    .advance                (advance),
    .word_own               (word_own),
    .word_end               (word_end),
    .word_abort             (word_abort),
    .frame_class            (frame_class),
    .credit_recovered       (credit_recovered),
    .rrdy_recovered         (rrdy_recovered),
    .frames_f               (frames_f),
    .frames_c2              (frames_c2),
    .frames_c3              (frames_c3),
    .words_f                (words_f),
    .words_c2               (words_c2),
    .words_c3               (words_c3),
    .credit_recovered_total (credit_recovered_total),
    .rrdy_recovered_total   (rrdy_recovered_total),
    .frames_aborted         (frames_aborted)
  );

  // REGISTER ENDS
  fctx_fabric_regs u_fabric_regs (
    .clk               (fclk),
    .reset_n           (fclk_reset_n),
    .cfg_req           (fcfg_req),
    .cfg_we            (fcfg_we),
    .cfg_addr          (fcfg_addr),
    .cfg_wdata         (fcfg_wdata),
    .cfg_ack           (fcfg_ack),
    .cfg_rdata         (fcfg_rdata),
    .configured        (fcfg_configured),
    .fill_threshold_f  (fill_threshold_f),
    .fill_threshold_c2 (fill_threshold_c2),
    .fill_threshold_c3 (fill_threshold_c3)
  );

  fctx_line_regs u_line_regs (
    .clk              (lclk),
    .reset_n          (lclk_reset_n),
    .cfg_req          (lcfg_req),
    .cfg_we           (lcfg_we),
    .cfg_addr         (lcfg_addr),
    .cfg_wdata        (lcfg_wdata),
    .cfg_ack          (lcfg_ack),
    .cfg_rdata        (lcfg_rdata),
    .configured       (lcfg_configured),
    .credit_limit     (credit_limit),
    .bb_sc_n          (bb_sc_n),
    .cut_threshold_f  (cut_threshold_f),
    .cut_threshold_c2 (cut_threshold_c2),
    .cut_threshold_c3 (cut_threshold_c3),
    .link_init        (link_init),
    .frames_f         (frames_f),
    .frames_c2        (frames_c2),
    .frames_c3        (frames_c3),
    .words_f          (words_f),
    .words_c2         (words_c2),
    .words_c3         (words_c3),
    .credit_recovered (credit_recovered_total),
    .rrdy_recovered   (rrdy_recovered_total),
    .frames_aborted   (frames_aborted),
    .link_up          (link_up),
    .credit_available (credit_available)
  );

endmodule
