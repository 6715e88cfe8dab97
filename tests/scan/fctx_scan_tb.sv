// Shift testbench that passes a random pattern through every scan chain of the netlist.
`timescale 1ns/1ps

module fctx_scan_tb;

  `include "scan_chains.svh"

  localparam real TCLK_PERIOD = 10.0;
  localparam real FCLK_PERIOD = 1.0;
  localparam real LCLK_PERIOD = 1.107;
  localparam real MCLK_PERIOD = 10.0;
  localparam int PATTERN_BITS = 256;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + PATTERN_BITS;

  // PORTS
  logic        fclk = 1'b0;
  logic        frst_n = 1'b0;
  logic [63:0] fab0_data = '0;
  logic        fab0_valid = 1'b0;
  logic        fab0_sof = 1'b0;
  logic        fab0_eof = 1'b0;
  logic        fab0_half = 1'b0;
  logic [1:0]  fab0_class = '0;
  logic [1:0]  fab0_delim = '0;
  logic        fab0_ready;
  logic [2:0]  fab0_credit;
  logic [63:0] fab1_data = '0;
  logic        fab1_valid = 1'b0;
  logic        fab1_sof = 1'b0;
  logic        fab1_eof = 1'b0;
  logic        fab1_half = 1'b0;
  logic [1:0]  fab1_class = '0;
  logic [1:0]  fab1_delim = '0;
  logic        fab1_ready;
  logic [2:0]  fab1_credit;
  logic [63:0] fab2_data = '0;
  logic        fab2_valid = 1'b0;
  logic        fab2_sof = 1'b0;
  logic        fab2_eof = 1'b0;
  logic        fab2_half = 1'b0;
  logic [1:0]  fab2_class = '0;
  logic [1:0]  fab2_delim = '0;
  logic        fab2_ready;
  logic [2:0]  fab2_credit;
  logic [63:0] fab3_data = '0;
  logic        fab3_valid = 1'b0;
  logic        fab3_sof = 1'b0;
  logic        fab3_eof = 1'b0;
  logic        fab3_half = 1'b0;
  logic [1:0]  fab3_class = '0;
  logic [1:0]  fab3_delim = '0;
  logic        fab3_ready;
  logic [2:0]  fab3_credit;
  logic        lclk = 1'b0;
  logic        lrst_n = 1'b0;
  logic [63:0] pcs0_data;
  logic [1:0]  pcs0_ctrl;
  logic        pcs0_ready = 1'b0;
  logic [1:0]  rx0_rrdy = '0;
  logic [1:0]  rx0_bbscr = '0;
  logic [1:0]  rx0_bbscs = '0;
  logic [1:0]  rx0_frame = '0;
  logic        rx0_rdy_req = 1'b0;
  logic [63:0] pcs1_data;
  logic [1:0]  pcs1_ctrl;
  logic        pcs1_ready = 1'b0;
  logic [1:0]  rx1_rrdy = '0;
  logic [1:0]  rx1_bbscr = '0;
  logic [1:0]  rx1_bbscs = '0;
  logic [1:0]  rx1_frame = '0;
  logic        rx1_rdy_req = 1'b0;
  logic [63:0] pcs2_data;
  logic [1:0]  pcs2_ctrl;
  logic        pcs2_ready = 1'b0;
  logic [1:0]  rx2_rrdy = '0;
  logic [1:0]  rx2_bbscr = '0;
  logic [1:0]  rx2_bbscs = '0;
  logic [1:0]  rx2_frame = '0;
  logic        rx2_rdy_req = 1'b0;
  logic [63:0] pcs3_data;
  logic [1:0]  pcs3_ctrl;
  logic        pcs3_ready = 1'b0;
  logic [1:0]  rx3_rrdy = '0;
  logic [1:0]  rx3_bbscr = '0;
  logic [1:0]  rx3_bbscs = '0;
  logic [1:0]  rx3_frame = '0;
  logic        rx3_rdy_req = 1'b0;
  logic        mclk = 1'b0;
  logic        mrst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tclk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  test_occ_en = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  fctx_top u_dut (.*);

  // FUNCTIONAL CLOCKS
  bit clocks_on = 1'b0;

  always begin
    #(FCLK_PERIOD / 2);
    if (clocks_on) fclk = ~fclk;
  end

  always begin
    #(LCLK_PERIOD / 2);
    if (clocks_on) lclk = ~lclk;
  end

  always begin
    #(MCLK_PERIOD / 2);
    if (clocks_on) mclk = ~mclk;
  end

  // PATTERN
  bit pattern [CHAINS][SHIFTS];
  logic returned [CHAINS][SHIFTS];

  initial begin
    int seed;
    int errors;
    int unknown;
    int compared;
    int total_errors;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = 1'($urandom);
      end
    end

    // Test mode is entered with tclk low and the block in reset, then the
    // functional clocks start and bring the clock controllers to idle.
    #(TCLK_PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(TCLK_PERIOD);
    clocks_on = 1'b1;
    #(TCLK_PERIOD);
    frst_n = 1'b1;
    lrst_n = 1'b1;
    mrst_n = 1'b1;
    #(TCLK_PERIOD);

    // SHIFT
    // scan_in changes in the low phase of tclk, and scan_out is sampled just
    // before each rising edge.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[CHAIN_IN[chain]] = pattern[chain][shift];
      end
      #(TCLK_PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        returned[chain][shift] = scan_out[CHAIN_OUT[chain]];
      end
      #1.0;
      tclk = 1'b1;
      #(TCLK_PERIOD / 2);
      tclk = 1'b0;
    end

    // CHECK
    // Before the rising edge of shift k a chain of length L shows the bit
    // that went in at shift k - L, inverted where the report says so.
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      errors = 0;
      unknown = 0;
      compared = 0;

      // The flops start unknown, so the output stays unknown until the
      // first bit of the pattern has passed the whole chain.
      first_known = SHIFTS;
      for (int shift = SHIFTS - 1; shift >= 0; shift--) begin
        if ($isunknown(returned[chain][shift])) begin
          break;
        end
        first_known = shift;
      end
      for (int shift = CHAIN_LENGTH[chain]; shift < SHIFTS; shift++) begin
        logic expected;
        expected = pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain];
        compared++;
        if ($isunknown(returned[chain][shift])) begin
          unknown++;
        end else if (returned[chain][shift] !== expected) begin
          errors++;
        end
      end
      if (errors == 0 && unknown == 0) begin
        $display("chain %2d %s %4d flops: %0d of %0d bits returned%s, output known from shift %0d", chain,
                 CHAIN_DOMAIN[chain], CHAIN_LENGTH[chain], compared, compared,
                 CHAIN_INVERT[chain] ? " inverted" : "", first_known);
      end else begin
        $display("chain %2d %s %4d flops: FAIL, %0d wrong and %0d unknown of %0d bits", chain,
                 CHAIN_DOMAIN[chain], CHAIN_LENGTH[chain], errors, unknown, compared);
        total_errors++;
      end
    end

    if (total_errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts at %0.1f ns", CHAINS, SHIFTS, TCLK_PERIOD);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains did not return their pattern", total_errors, CHAINS);
    end
    $finish;
  end

endmodule
