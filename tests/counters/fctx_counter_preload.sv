`timescale 1ns/1ps

// Bound into the testbench by make bench-counters. On the bench's
// preload_request it sets every frame and word counter of the design near a
// carry, and the model's counts with them, while the line is idle.
module fctx_counter_preload;
  import fctx_ref_pkg::*;

  // class F and class 3 carry into bit 20, class 2 wraps, every word count wraps
  localparam logic [31:0] FRAMES_F_START = 32'h000F_FFFE;
  localparam logic [31:0] FRAMES_C2_START = 32'hFFFF_FFFE;
  localparam logic [31:0] FRAMES_C3_START = 32'h000F_FFFF;
  localparam logic [31:0] WORDS_START = 32'hFFFF_FFD8;

`define FCTX_PRELOAD(n) \
    force fctx_tb.dut.u_port``n``.u_counters.frames_q[0] = FRAMES_F_START; \
    force fctx_tb.dut.u_port``n``.u_counters.frames_q[1] = FRAMES_C2_START; \
    force fctx_tb.dut.u_port``n``.u_counters.frames_q[2] = FRAMES_C3_START; \
    force fctx_tb.dut.u_port``n``.u_counters.words_q[0] = WORDS_START; \
    force fctx_tb.dut.u_port``n``.u_counters.words_q[1] = WORDS_START; \
    force fctx_tb.dut.u_port``n``.u_counters.words_q[2] = WORDS_START; \
    #0.1ns; \
    release fctx_tb.dut.u_port``n``.u_counters.frames_q[0]; \
    release fctx_tb.dut.u_port``n``.u_counters.frames_q[1]; \
    release fctx_tb.dut.u_port``n``.u_counters.frames_q[2]; \
    release fctx_tb.dut.u_port``n``.u_counters.words_q[0]; \
    release fctx_tb.dut.u_port``n``.u_counters.words_q[1]; \
    release fctx_tb.dut.u_port``n``.u_counters.words_q[2];

  always @(fctx_tb.preload_request) begin
    `FCTX_PRELOAD(0)
    `FCTX_PRELOAD(1)
    `FCTX_PRELOAD(2)
    `FCTX_PRELOAD(3)
    for (int port = 0; port < PORTS; port++) begin
      fctx_tb.model[port].frames[0] = FRAMES_F_START;
      fctx_tb.model[port].frames[1] = FRAMES_C2_START;
      fctx_tb.model[port].frames[2] = FRAMES_C3_START;
      for (int index = 0; index < CLASSES; index++)
        fctx_tb.model[port].words[index] = WORDS_START;
    end
    fctx_tb.counters_preloaded = 1;
  end

`undef FCTX_PRELOAD

endmodule

bind fctx_tb fctx_counter_preload u_counter_preload ();
