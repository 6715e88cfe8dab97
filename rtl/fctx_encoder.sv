// Frame encoder of one port: delimiters, 32-bit alignment and CRC-32.
module fctx_encoder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        advance,          // the line takes a word this cycle
  input  logic        sof_allowed,      // the gap allows a SOF in the next word
  input  logic [2:0]  grant,
  output logic        ready,
  output logic        start,
  input  logic [2:0]  line_valid,
  input  logic [63:0] line_data_f,
  input  logic [63:0] line_data_c2,
  input  logic [63:0] line_data_c3,
  input  logic [2:0]  line_last,
  input  logic [2:0]  line_half,
  input  logic [1:0]  line_eof_code_f,
  input  logic [1:0]  line_eof_code_c2,
  input  logic [1:0]  line_eof_code_c3,
  input  logic [2:0]  line_sofi,
  input  logic [2:0]  line_flush,
  output logic [2:0]  line_pop,
  output logic [63:0] word,
  output logic [1:0]  word_ctrl,
  output logic [1:0]  word_own,         // halves that belong to a frame
  output logic        word_end,         // the word holds the EOF
  output logic        word_abort,       // the EOF is an EOFa of the block
  output logic [2:0]  frame_class
);

  localparam logic [31:0] SOF_F = 32'hBCB55858;
  localparam logic [31:0] SOF_I2 = 32'hBCB55555;
  localparam logic [31:0] SOF_N2 = 32'hBCB53535;
  localparam logic [31:0] SOF_I3 = 32'hBCB55656;
  localparam logic [31:0] SOF_N3 = 32'hBCB53636;
  localparam logic [31:0] EOF_N = 32'hBC95D5D5;
  localparam logic [31:0] EOF_T = 32'hBC957575;
  localparam logic [31:0] EOF_NI = 32'hBC8AD5D5;
  localparam logic [31:0] EOF_A = 32'hBC95F5F5;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    DATA,
    CRC,
    EOF,
    CRC_EOF,
    DISCARD
  } state_t;

  state_t      state_q;
  logic [2:0]  class_q;
  logic [31:0] low_q;
  logic [31:0] crc_q;
  logic [31:0] data_term_q;
  logic        tail_q;
  logic [1:0]  eof_code_q;
  logic [63:0] word_q;
  logic [1:0]  ctrl_q;
  logic [1:0]  own_q;
  logic        end_q;
  logic        abort_q;
  logic [1:0]  popped_q;

  logic        head_valid;
  logic        head_flush;
  logic        head_last;
  logic        head_half;
  logic        head_sofi;
  logic [1:0]  head_eof_code;
  logic [63:0] head_data;
  logic        sending;
  logic        cut;
  logic        take;
  logic        discard_take;
  logic [31:0] sof_code;
  logic [31:0] eof_code;
  logic [31:0] state_term;
  logic [31:0] data_term;
  logic [31:0] crc_next;

  // HEAD OF THE GRANTED CLASS
  assign head_valid = |(line_valid & class_q);
  assign head_flush = |(line_flush & class_q);
  assign head_last = |(line_last & class_q);
  assign head_half = |(line_half & class_q);
  assign head_sofi = |(line_sofi & class_q);
  assign head_data = ({64{class_q[0]}} & line_data_f) | ({64{class_q[1]}} & line_data_c2) | ({64{class_q[2]}} & line_data_c3);
  assign head_eof_code = ({2{class_q[0]}} & line_eof_code_f) | ({2{class_q[1]}} & line_eof_code_c2) | ({2{class_q[2]}} & line_eof_code_c3);

  // WORD SLOT
  // A frame word is formed in every cycle that the line advances, from the
  // SOF on. A missing word or a flush cuts the frame at once with EOFa.
  assign start = (state_q == PENDING) & advance & sof_allowed;
  assign sending = start | ((state_q == DATA) & advance);
  assign cut = sending & (head_flush | ~head_valid);
  assign take = sending & ~cut;
  assign discard_take = (state_q == DISCARD) & head_valid & ~head_flush;

  // Each class's pop looks only at its own head, to keep the other queues'
  // outputs off the path into its read pointer.
  assign line_pop = {3{sending | (state_q == DISCARD)}} & class_q & line_valid & ~line_flush;

  // The queue's eligibility is registered, so it describes the next head
  // frame only two cycles after the last pop. Until then no grant is taken.
  assign ready = (state_q == IDLE) & ~|own_q & ~|popped_q;

  // DELIMITERS
  always_comb begin
    if (class_q[0]) begin
      sof_code = SOF_F;
    end else if (class_q[1]) begin
      sof_code = head_sofi ? SOF_I2 : SOF_N2;
    end else begin
      sof_code = head_sofi ? SOF_I3 : SOF_N3;
    end
  end

  always_comb begin
    case (eof_code_q)
      2'd0: eof_code = EOF_N;
      2'd1: eof_code = EOF_T;
      2'd2: eof_code = EOF_NI;
      default: eof_code = EOF_A;
    endcase
  end

  // CRC
  // The data term of each word is registered as the word is taken, so the
  // remainder loop holds only the state term and one XOR.
  fctx_crc32 u_crc32 (
    .state      (crc_q),
    .state_tail (tail_q),
    .data       (head_data),
    .data_tail  (head_last & head_half),
    .state_term (state_term),
    .data_term  (data_term)
  );

  assign crc_next = state_term ^ data_term_q;

  always_ff @(posedge clk) begin
    if (take) begin
      crc_q <= start ? 32'hFFFFFFFF : crc_next;
      data_term_q <= data_term;
      tail_q <= head_last & head_half;
      low_q <= head_data[31:0];
      eof_code_q <= head_eof_code;
    end
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      popped_q <= 2'b00;
    end else begin
      popped_q <= {popped_q[0], |line_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      class_q <= 3'b000;
    end else begin
      case (state_q)
        IDLE: begin
          if (|grant) begin
            state_q <= PENDING;
            class_q <= grant;
          end
        end
        PENDING, DATA: begin
          if (cut) begin
            state_q <= head_flush ? IDLE : DISCARD;
          end else if (take & head_last) begin
            state_q <= head_half ? CRC_EOF : CRC;
          end else if (take) begin
            state_q <= DATA;
          end
        end
        CRC: begin
          if (advance) begin
            state_q <= EOF;
          end
        end
        EOF, CRC_EOF: begin
          if (advance) begin
            state_q <= IDLE;
          end
        end
        default: begin
          if (head_flush | (discard_take & head_last)) begin
            state_q <= IDLE;
          end
        end
      endcase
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
      assert (!((|grant) && !ready));
      assert (!(|(line_pop & ~line_valid)));
    end
  end

  // OUTPUT WORD
  always_ff @(posedge clk) begin
    if (advance) begin
      if (cut) begin
        word_q <= {start ? sof_code : low_q, EOF_A};
        ctrl_q <= {start, 1'b1};
      end else if (take) begin
        word_q <= {start ? sof_code : low_q, head_data[63:32]};
        ctrl_q <= {start, 1'b0};
      end else if (state_q == CRC) begin
        word_q <= {low_q, ~crc_next};
        ctrl_q <= 2'b00;
      end else if (state_q == CRC_EOF) begin
        word_q <= {~crc_next, eof_code};
        ctrl_q <= 2'b01;
      end else begin
        word_q <= {eof_code, 32'd0};
        ctrl_q <= 2'b10;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_q <= 2'b00;
      end_q <= 1'b0;
      abort_q <= 1'b0;
    end else if (advance) begin
      if (sending | (state_q == CRC) | (state_q == CRC_EOF)) begin
        own_q <= 2'b11;
      end else if (state_q == EOF) begin
        own_q <= 2'b10;
      end else begin
        own_q <= 2'b00;
      end
      end_q <= cut | (state_q == EOF) | (state_q == CRC_EOF);
      abort_q <= cut;
    end
  end

  assign word = word_q;
  assign word_ctrl = ctrl_q;
  assign word_own = own_q;
  assign word_end = end_q;
  assign word_abort = abort_q;
  assign frame_class = class_q;

endmodule
