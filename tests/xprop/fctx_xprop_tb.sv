// Four-state testbench that checks every output of the RTL top is known after each reset sequence.
`timescale 1ns/1ps

module fctx_xprop_tb;

  localparam real FCLK_PERIOD = 1.0;
  localparam real LCLK_PERIOD = 1.107;
  localparam real MCLK_PERIOD = 10.0;
  localparam real FAST_RESET_NS = 64.0;
  localparam real REGISTER_RESET_NS = 100.0;
  localparam real SETTLE_NS = 3000.0;
  localparam int PORTS = 4;
  localparam int SCAN_CHAINS = 15;
  localparam int REPORTED_UNKNOWNS = 20;

  // PORTS
  logic        fclk = 1'b0;
  logic        frst_n = 1'b0;
  logic [63:0] fab0_data;
  logic        fab0_valid = 1'b0;
  logic        fab0_sof;
  logic        fab0_eof;
  logic        fab0_half;
  logic [1:0]  fab0_class;
  logic [1:0]  fab0_delim;
  logic        fab0_ready;
  logic [2:0]  fab0_credit;
  logic [63:0] fab1_data;
  logic        fab1_valid = 1'b0;
  logic        fab1_sof;
  logic        fab1_eof;
  logic        fab1_half;
  logic [1:0]  fab1_class;
  logic [1:0]  fab1_delim;
  logic        fab1_ready;
  logic [2:0]  fab1_credit;
  logic [63:0] fab2_data;
  logic        fab2_valid = 1'b0;
  logic        fab2_sof;
  logic        fab2_eof;
  logic        fab2_half;
  logic [1:0]  fab2_class;
  logic [1:0]  fab2_delim;
  logic        fab2_ready;
  logic [2:0]  fab2_credit;
  logic [63:0] fab3_data;
  logic        fab3_valid = 1'b0;
  logic        fab3_sof;
  logic        fab3_eof;
  logic        fab3_half;
  logic [1:0]  fab3_class;
  logic [1:0]  fab3_delim;
  logic        fab3_ready;
  logic [2:0]  fab3_credit;
  logic        lclk = 1'b0;
  logic        lrst_n = 1'b0;
  logic [63:0] pcs0_data;
  logic [1:0]  pcs0_ctrl;
  logic        pcs0_ready = 1'b1;
  logic [1:0]  rx0_rrdy = '0;
  logic [1:0]  rx0_bbscr = '0;
  logic [1:0]  rx0_bbscs = '0;
  logic [1:0]  rx0_frame = '0;
  logic        rx0_rdy_req = 1'b0;
  logic [63:0] pcs1_data;
  logic [1:0]  pcs1_ctrl;
  logic        pcs1_ready = 1'b1;
  logic [1:0]  rx1_rrdy = '0;
  logic [1:0]  rx1_bbscr = '0;
  logic [1:0]  rx1_bbscs = '0;
  logic [1:0]  rx1_frame = '0;
  logic        rx1_rdy_req = 1'b0;
  logic [63:0] pcs2_data;
  logic [1:0]  pcs2_ctrl;
  logic        pcs2_ready = 1'b1;
  logic [1:0]  rx2_rrdy = '0;
  logic [1:0]  rx2_bbscr = '0;
  logic [1:0]  rx2_bbscs = '0;
  logic [1:0]  rx2_frame = '0;
  logic        rx2_rdy_req = 1'b0;
  logic [63:0] pcs3_data;
  logic [1:0]  pcs3_ctrl;
  logic        pcs3_ready = 1'b1;
  logic [1:0]  rx3_rrdy = '0;
  logic [1:0]  rx3_bbscr = '0;
  logic [1:0]  rx3_bbscs = '0;
  logic [1:0]  rx3_frame = '0;
  logic        rx3_rdy_req = 1'b0;
  logic        mclk = 1'b0;
  logic        mrst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tclk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  test_occ_en = '0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fctx_top u_dut (.*);

  // IDLE INPUTS
  // The fields that a valid word or a register request qualifies stay
  // unknown while nothing qualifies them, so that none of them can reach an
  // output unseen.
  initial begin
    {fab0_data, fab0_sof, fab0_eof, fab0_half, fab0_class, fab0_delim} = 'x;
    {fab1_data, fab1_sof, fab1_eof, fab1_half, fab1_class, fab1_delim} = 'x;
    {fab2_data, fab2_sof, fab2_eof, fab2_half, fab2_class, fab2_delim} = 'x;
    {fab3_data, fab3_sof, fab3_eof, fab3_half, fab3_class, fab3_delim} = 'x;
    {reg_we, reg_addr, reg_wdata} = 'x;
  end

  // CLOCKS
  always #(FCLK_PERIOD / 2) fclk = ~fclk;
  always #(LCLK_PERIOD / 2) lclk = ~lclk;
  always #(MCLK_PERIOD / 2) mclk = ~mclk;
  always #(MCLK_PERIOD / 2) tclk = ~tclk;

  // OUTPUT CHECK
  // Every output is sampled at every falling clock edge of every domain
  // while checking is on.
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int rdata_samples = 0;
  string phase = "power-up";

  task automatic check_known(string name, logic [63:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknowns++;
        if (unknowns <= REPORTED_UNKNOWNS) begin
          $display("%0t ps: %s: %s[%0d] is %b", $time, phase, name, bit_index, value[bit_index]);
        end
        return;
      end
    end
  endtask

  `define CHECK_KNOWN(signal) check_known(`"signal`", 64'(signal), $bits(signal))

  task automatic check_outputs();
    samples++;
    `CHECK_KNOWN(fab0_ready);
    `CHECK_KNOWN(fab0_credit);
    `CHECK_KNOWN(fab1_ready);
    `CHECK_KNOWN(fab1_credit);
    `CHECK_KNOWN(fab2_ready);
    `CHECK_KNOWN(fab2_credit);
    `CHECK_KNOWN(fab3_ready);
    `CHECK_KNOWN(fab3_credit);
    `CHECK_KNOWN(pcs0_data);
    `CHECK_KNOWN(pcs0_ctrl);
    `CHECK_KNOWN(pcs1_data);
    `CHECK_KNOWN(pcs1_ctrl);
    `CHECK_KNOWN(pcs2_data);
    `CHECK_KNOWN(pcs2_ctrl);
    `CHECK_KNOWN(pcs3_data);
    `CHECK_KNOWN(pcs3_ctrl);
    `CHECK_KNOWN(reg_ack);
    `CHECK_KNOWN(scan_out);
    // Read data has no reset and is valid only with the acknowledge.
    if (reg_ack === 1'b1) begin
      `CHECK_KNOWN(reg_rdata);
      rdata_samples++;
    end
  endtask

  always @(negedge fclk) begin
    if (checking) check_outputs();
  end

  always @(negedge lclk) begin
    if (checking) check_outputs();
  end

  always @(negedge mclk) begin
    if (checking) check_outputs();
  end

  // PORT READINESS
  // A port that never raises fabN_ready after a reset has not come out of
  // it, and a check of its outputs would prove little.
  logic [PORTS-1:0] ready_seen;

  always @(posedge fclk) begin
    ready_seen <= ready_seen | {fab3_ready === 1'b1, fab2_ready === 1'b1, fab1_ready === 1'b1, fab0_ready === 1'b1};
  end

  // RESET SEQUENCES
  // Each reset is held for its minimum length with every clock running. The
  // outputs are checked from the end of the first sequence to the end of the
  // run, so they must stay known through each later reset too.
  int failed_phases = 0;

  // One register read, so that the read data is seen with its acknowledge.
  task automatic read_register(logic [9:0] address);
    @(posedge mclk);
    reg_we <= 1'b0;
    reg_addr <= address;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge mclk);
    reg_req <= 1'b0;
    {reg_we, reg_addr} <= 'x;
    wait (reg_ack === 1'b0);
  endtask

  task automatic settle(string name);
    int unknowns_before;
    int samples_before;
    unknowns_before = unknowns;
    samples_before = samples;
    ready_seen = '0;
    #(SETTLE_NS);
    read_register(10'h000);
    if (ready_seen !== {PORTS{1'b1}}) begin
      $display("%s: fabN_ready never rose on ports %b", name, ~ready_seen);
      failed_phases++;
    end
    if (unknowns != unknowns_before) begin
      $display("%s: FAIL, %0d unknown outputs in %0d samples", name, unknowns - unknowns_before,
               samples - samples_before);
      failed_phases++;
    end else begin
      $display("%s: %0d samples of every output known, every port ready", name, samples - samples_before);
    end
  endtask

  initial begin
    // Together from power-up, all registers unknown. Outputs that are all
    // known this early would mean a two-state run, in which this check
    // proves nothing.
    phase = "all resets from power-up";
    #(FCLK_PERIOD);
    if (!$isunknown({fab0_ready, fab0_credit, pcs0_data, pcs0_ctrl, reg_ack})) begin
      $fatal(1, "XPROP FAIL: the outputs of port 0 are known at power-up, so the run is not four-state");
    end
    $display("power-up: port 0 outputs unknown at %0t ps, as expected", $time);
    fork
      #(FAST_RESET_NS - FCLK_PERIOD) frst_n = 1'b1;
      #(FAST_RESET_NS - FCLK_PERIOD) lrst_n = 1'b1;
      #(REGISTER_RESET_NS - FCLK_PERIOD) mrst_n = 1'b1;
    join
    checking = 1'b1;
    settle(phase);

    phase = "frst_n alone";
    frst_n = 1'b0;
    #(FAST_RESET_NS) frst_n = 1'b1;
    settle(phase);

    phase = "lrst_n alone";
    lrst_n = 1'b0;
    #(FAST_RESET_NS) lrst_n = 1'b1;
    settle(phase);

    phase = "mrst_n alone";
    mrst_n = 1'b0;
    #(REGISTER_RESET_NS) mrst_n = 1'b1;
    settle(phase);

    phase = "all resets together";
    frst_n = 1'b0;
    lrst_n = 1'b0;
    mrst_n = 1'b0;
    fork
      #(FAST_RESET_NS) frst_n = 1'b1;
      #(FAST_RESET_NS) lrst_n = 1'b1;
      #(REGISTER_RESET_NS) mrst_n = 1'b1;
    join
    settle(phase);

    if (failed_phases == 0) begin
      $display("XPROP PASS: %0d samples of every output, %0d of them with reg_rdata, none unknown", samples,
               rdata_samples);
    end else begin
      $error("XPROP FAIL: %0d of 5 reset sequences failed, %0d unknown samples", failed_phases, unknowns);
    end
    $finish;
  end

endmodule
