// Gap rule, primitive signal insertion and PCS output register of one port.
module fctx_prim (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pcs_ready,
  output logic [63:0] pcs_data,
  output logic [1:0]  pcs_ctrl,
  input  logic [3:0]  bb_sc_n,
  input  logic        link_init,
  input  logic        rdy_request,
  input  logic [15:0] rrdy_recovered,
  input  logic        start,
  input  logic [63:0] word,
  input  logic [1:0]  word_ctrl,
  input  logic [1:0]  word_own,
  input  logic        word_end,
  input  logic [2:0]  word_class,
  output logic        advance,
  output logic [2:0]  end_sent,
  output logic        sof_allowed
);

  localparam logic [31:0] IDLE = 32'hBC95B5B5;
  localparam logic [31:0] R_RDY = 32'hBC954A4A;
  localparam logic [31:0] BB_SCS = 32'hBC959696;
  localparam logic [31:0] BB_SCR = 32'hBC95D6D6;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_RRDY,
    FILL_BBSCS,
    FILL_BBSCR
  } fill_t;

  logic [15:0] owed_q;
  logic [14:0] rrdy_sent_q;
  logic [14:0] frames_sent_q;
  logic        bbscs_due_q;
  logic        bbscr_due_q;
  logic [1:0]  gap_q;
  logic        full_q;
  logic [63:0] out_q;
  logic [1:0]  out_ctrl_q;
  logic [2:0]  out_end_q;
  logic [63:0] skid_q;
  logic [1:0]  skid_ctrl_q;
  logic [2:0]  skid_end_q;
  logic        skid_valid_q;
  logic [2:0]  end_sent_q;
  logic [2:0]  line_end;

  logic [14:0] mask_q;
  logic        bb_sc_on;
  logic        owed_any;
  logic [1:0]  slots;
  logic        second_slot;
  logic        rrdy_wrap_first;
  logic        rrdy_wrap_second;
  fill_t       fill_first;
  fill_t       fill_second;
  logic        bbscr_after_first;
  logic [15:0] owed_after_first;
  logic [1:0]  rrdy_sends;
  logic        bbscr_due_next;
  logic        bbscs_due_next;
  logic [14:0] rrdy_sent_next;
  logic [16:0] owed_base;
  logic [16:0] owed_sum;
  logic        frame_wrap;
  logic [31:0] fill_high;
  logic [31:0] fill_low;
  logic [63:0] line_word;
  logic [1:0]  line_ctrl;

  // OUTPUT REGISTER AND SKID ENTRY
  // The pin steers both registers directly. Earlier stages advance while
  // the skid entry is empty, so they see ready only through a flop.
  assign advance = ~skid_valid_q;

  // Each word carries its frame's class while it holds that frame's EOF.
  assign line_end = word_end ? word_class : 3'b000;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_q <= {IDLE, IDLE};
      out_ctrl_q <= 2'b11;
      out_end_q <= 3'b000;
      skid_valid_q <= 1'b0;
    end else if (pcs_ready) begin
      out_q <= skid_valid_q ? skid_q : line_word;
      out_ctrl_q <= skid_valid_q ? skid_ctrl_q : line_ctrl;
      out_end_q <= skid_valid_q ? skid_end_q : line_end;
      skid_valid_q <= 1'b0;
    end else if (!skid_valid_q) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!pcs_ready && !skid_valid_q) begin
      skid_q <= line_word;
      skid_ctrl_q <= line_ctrl;
      skid_end_q <= line_end;
    end
  end

  assign pcs_data = out_q;
  assign pcs_ctrl = out_ctrl_q;

  // EOF TAKEN BY THE PCS
  // A frame leaves the block when the PCS takes the word with its EOF. The
  // pulse is registered to keep the ready pin off the queues' paths.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_sent_q <= 3'b000;
    end else begin
      end_sent_q <= pcs_ready ? out_end_q : 3'b000;
    end
  end

  assign end_sent = end_sent_q;

  // GAP
  // gap_q counts the words that followed the EOF word, up to three. The
  // word shown while the encoder forms the SOF word is IDLE IDLE, so a SOF
  // may be formed once two words have followed. Owed signals hold it back
  // by whole words only while the last word was full of them: a request
  // that arrives after the gap had a free slot waits for the next gap, so
  // one R_RDY a frame never lengthens a gap.
  assign bb_sc_on = |mask_q;
  assign owed_any = bbscs_due_q | bbscr_due_q | (|owed_q);
  assign sof_allowed = gap_q[1] & ~(full_q & owed_any);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap_q <= 2'd3;
      full_q <= 1'b0;
    end else if (advance) begin
      if (word_end) begin
        gap_q <= 2'd0;
      end else if (word_own == 2'b00 && gap_q != 2'd3) begin
        gap_q <= gap_q + 2'd1;
      end
      full_q <= (slots == 2'd2) & (fill_second != FILL_IDLE);
    end
  end

  // BB_SC WINDOW
  // The modulus mask is registered to keep its decode out of the slot logic.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_q <= 15'd0;
    end else begin
      mask_q <= 15'h7FFF >> (4'd15 - bb_sc_n);
    end
  end

  // SLOTS
  // Upper half first. BB_SCr follows the R_RDY that completes its count,
  // BB_SCs goes first in a gap, then R_RDYs. A BB_SCs falls due only at a
  // SOF, when no BB_SCr can be owed, so it always takes the first slot.
  always_comb begin
    if (start || word_own == 2'b11) begin
      slots = 2'd0;
    end else if (word_own == 2'b10) begin
      slots = 2'd1;
    end else begin
      slots = 2'd2;
    end
  end

  assign second_slot = (slots == 2'd2);
  assign rrdy_wrap_first = bb_sc_on & ((rrdy_sent_q & mask_q) == mask_q);
  assign rrdy_wrap_second = bb_sc_on & (((rrdy_sent_q + 15'd1) & mask_q) == mask_q);

  always_comb begin
    if (slots == 2'd0) begin
      fill_first = FILL_IDLE;
    end else if (bbscr_due_q) begin
      fill_first = FILL_BBSCR;
    end else if (bbscs_due_q) begin
      fill_first = FILL_BBSCS;
    end else if (|owed_q) begin
      fill_first = FILL_RRDY;
    end else begin
      fill_first = FILL_IDLE;
    end
  end

  assign bbscr_after_first = (fill_first == FILL_BBSCR) ? 1'b0 : bbscr_due_q | ((fill_first == FILL_RRDY) & rrdy_wrap_first);
  assign owed_after_first = owed_q - {15'd0, fill_first == FILL_RRDY};

  always_comb begin
    if (!second_slot) begin
      fill_second = FILL_IDLE;
    end else if (bbscr_after_first) begin
      fill_second = FILL_BBSCR;
    end else if (|owed_after_first) begin
      fill_second = FILL_RRDY;
    end else begin
      fill_second = FILL_IDLE;
    end
  end

  assign rrdy_sends = {1'b0, fill_first == FILL_RRDY} + {1'b0, fill_second == FILL_RRDY};

  always_comb begin
    if (fill_second == FILL_BBSCR) begin
      bbscr_due_next = 1'b0;
    end else if (fill_second == FILL_RRDY) begin
      bbscr_due_next = (fill_first == FILL_RRDY) ? rrdy_wrap_second : rrdy_wrap_first;
    end else begin
      bbscr_due_next = bbscr_after_first;
    end
  end

  assign bbscs_due_next = bbscs_due_q & (fill_first != FILL_BBSCS);

  assign rrdy_sent_next = (rrdy_sent_q + {13'd0, rrdy_sends}) & mask_q;

  // OWED SIGNALS
  // The R_RDY count saturates at 65,535, far above any buffer count, so it
  // can't wrap to a small value.
  // New requests are added apart from the slot logic, which only selects
  // how many are taken off.
  assign owed_base = {1'b0, owed_q} + {16'd0, rdy_request} + {1'b0, rrdy_recovered};

  always_comb begin
    if (!advance || rrdy_sends == 2'd0) begin
      owed_sum = owed_base;
    end else if (rrdy_sends == 2'd1) begin
      owed_sum = owed_base - 17'd1;
    end else begin
      owed_sum = owed_base - 17'd2;
    end
  end

  assign frame_wrap = bb_sc_on & ((frames_sent_q & mask_q) == mask_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed_q <= 16'd0;
      rrdy_sent_q <= 15'd0;
      frames_sent_q <= 15'd0;
      bbscs_due_q <= 1'b0;
      bbscr_due_q <= 1'b0;
    end else if (link_init) begin
      owed_q <= 16'd0;
      rrdy_sent_q <= 15'd0;
      frames_sent_q <= 15'd0;
      bbscs_due_q <= 1'b0;
      bbscr_due_q <= 1'b0;
    end else begin
      owed_q <= owed_sum[16] ? 16'hFFFF : owed_sum[15:0];
      if (advance) begin
        rrdy_sent_q <= rrdy_sent_next;
        bbscr_due_q <= bbscr_due_next;
        if (start) begin
          frames_sent_q <= (frames_sent_q + 15'd1) & mask_q;
          bbscs_due_q <= frame_wrap | bbscs_due_next;
        end else begin
          bbscs_due_q <= bbscs_due_next;
        end
      end
    end
  end

  // The reset synchronizer's flops start in any state, so the checks wait
  // until the synchronized reset has been seen low. The flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (!(bbscs_due_q && bbscr_due_q));
      assert (!(advance && owed_q < {14'd0, rrdy_sends}));
    end
  end

  // LINE WORD
  always_comb begin
    case (fill_first)
      FILL_RRDY: fill_high = R_RDY;
      FILL_BBSCS: fill_high = BB_SCS;
      FILL_BBSCR: fill_high = BB_SCR;
      default: fill_high = IDLE;
    endcase
  end

  always_comb begin
    case (fill_second)
      FILL_RRDY: fill_low = R_RDY;
      FILL_BBSCR: fill_low = BB_SCR;
      default: fill_low = IDLE;
    endcase
  end

  // With one slot the first fill goes to the lower half.
  always_comb begin
    if (word_own == 2'b11) begin
      line_word = word;
      line_ctrl = word_ctrl;
    end else if (word_own == 2'b10) begin
      line_word = {word[63:32], fill_high};
      line_ctrl = {word_ctrl[1], 1'b1};
    end else begin
      line_word = {fill_high, fill_low};
      line_ctrl = 2'b11;
    end
  end

endmodule
