// Frame, word, recovery and abort counters of one port.
module fctx_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        advance,
  input  logic [1:0]  word_own,
  input  logic        word_end,
  input  logic        word_abort,
  input  logic [2:0]  frame_class,
  input  logic [15:0] credit_recovered,
  input  logic [15:0] rrdy_recovered,
  output logic [31:0] frames_f,
  output logic [31:0] frames_c2,
  output logic [31:0] frames_c3,
  output logic [31:0] words_f,
  output logic [31:0] words_c2,
  output logic [31:0] words_c3,
  output logic [15:0] credit_recovered_total,
  output logic [15:0] rrdy_recovered_total,
  output logic [15:0] frames_aborted
);

  logic [2:0]  frame_done_q;
  logic [1:0]  words_sent_q [3];
  logic        abort_q;
  logic [31:0] frames_q [3];
  logic [31:0] words_q [3];
  logic [15:0] credit_recovered_q;
  logic [15:0] rrdy_recovered_q;
  logic [15:0] aborted_q;
  logic        sent;
  logic [1:0]  words_sent;

  // EVENTS
  // Registered first, so the adders start from flops.
  assign sent = advance & (|word_own);
  assign words_sent = {1'b0, word_own[1]} + {1'b0, word_own[0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_done_q <= 3'b000;
      abort_q <= 1'b0;
      for (int index = 0; index < 3; index++) begin
        words_sent_q[index] <= 2'd0;
      end
    end else begin
      frame_done_q <= (sent & word_end) ? frame_class : 3'b000;
      abort_q <= sent & word_end & word_abort;
      for (int index = 0; index < 3; index++) begin
        words_sent_q[index] <= (sent & frame_class[index]) ? words_sent : 2'd0;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_recovered_q <= 16'd0;
      rrdy_recovered_q <= 16'd0;
      aborted_q <= 16'd0;
      for (int index = 0; index < 3; index++) begin
        frames_q[index] <= 32'd0;
        words_q[index] <= 32'd0;
      end
    end else begin
      credit_recovered_q <= credit_recovered_q + credit_recovered;
      rrdy_recovered_q <= rrdy_recovered_q + rrdy_recovered;
      aborted_q <= aborted_q + {15'd0, abort_q};
      for (int index = 0; index < 3; index++) begin
        frames_q[index] <= frames_q[index] + {31'd0, frame_done_q[index]};
        words_q[index] <= words_q[index] + {30'd0, words_sent_q[index]};
      end
    end
  end

  assign frames_f = frames_q[0];
  assign frames_c2 = frames_q[1];
  assign frames_c3 = frames_q[2];
  assign words_f = words_q[0];
  assign words_c2 = words_q[1];
  assign words_c3 = words_q[2];
  assign credit_recovered_total = credit_recovered_q;
  assign rrdy_recovered_total = rrdy_recovered_q;
  assign frames_aborted = aborted_q;

endmodule
