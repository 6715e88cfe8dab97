// On-chip clock controller for launch and capture pulses of one fast clock.
module fctx_occ (
  input  logic clk,
  input  logic tclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_enable,
  output logic clk_out
);

  logic scan_en_sync;
  logic armed_q;
  logic pulse_start;
  logic launch_q;
  logic gate_open_q;
  logic gate_enable;
  logic gated_clk;
  logic tclk_select;

  // SCAN ENABLE SYNCHRONIZER
  fctx_sync #(
    .RESET_VALUE (1'b1)
  ) u_scan_en_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (scan_en),
    .data_out (scan_en_sync)
  );

  // PULSE SEQUENCE
  // These flops have no reset and are not scanned. Four clk edges with
  // scan_en high bring them to the idle state from any start state.
  assign pulse_start = armed_q & ~scan_en_sync & occ_enable;

  always_ff @(posedge clk) begin
    armed_q <= scan_en_sync;
    launch_q <= pulse_start;
    gate_open_q <= pulse_start | launch_q;
  end

  // PULSE GATE
  // The test enable is tied low on purpose. With scan_en on it, the latch
  // would still be open when scan_en falls, and a high clk would reach the
  // mux output at the switch.
  assign gate_enable = ~test_mode | gate_open_q;

  fctx_clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // TEST CLOCK MUX
  assign tclk_select = test_mode & scan_en;

  fctx_clock_mux u_clock_mux (
    .clk     (gated_clk),
    .tclk    (tclk),
    .select  (tclk_select),
    .clk_out (clk_out)
  );

endmodule
