// Receive-event pin registers and BB_SC credit recovery of one port.
module fctx_recovery (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  rx_rrdy,
  input  logic [1:0]  rx_bbscr,
  input  logic [1:0]  rx_bbscs,
  input  logic [1:0]  rx_frame,
  input  logic        rx_rdy_req,
  input  logic        link_init,
  input  logic [3:0]  bb_sc_n,
  output logic        link_up,
  output logic [1:0]  rrdy_count,        // received R_RDYs this cycle
  output logic        rdy_request,       // one R_RDY to send
  output logic [15:0] credit_recovered,  // lost BB credits returned this cycle
  output logic [15:0] rrdy_recovered     // extra R_RDYs owed this cycle
);

  logic [1:0]  rrdy_pin_q;
  logic [1:0]  bbscr_pin_q;
  logic [1:0]  bbscs_pin_q;
  logic [1:0]  frame_pin_q;
  logic        rdy_req_pin_q;
  logic        link_up_q;
  logic [14:0] mask_q;
  logic [1:0]  rrdy_event;
  logic [1:0]  bbscr_event;
  logic [1:0]  bbscs_event;
  logic [1:0]  frame_event;
  logic [14:0] rrdy_first;
  logic [14:0] rrdy_second;
  logic [14:0] rrdy_count_next;
  logic [14:0] frame_first;
  logic [14:0] frame_second;
  logic [14:0] frame_count_next;
  logic [14:0] rrdy_count_q;
  logic [14:0] frame_count_q;
  logic [29:0] credit_returns;
  logic [29:0] extra_returns;
  logic [14:0] credit_first_q;
  logic [14:0] credit_second_q;
  logic [14:0] extra_first_q;
  logic [14:0] extra_second_q;
  logic [15:0] credit_recovered_q;
  logic [15:0] rrdy_recovered_q;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rrdy_pin_q <= 2'b00;
      bbscr_pin_q <= 2'b00;
      bbscs_pin_q <= 2'b00;
      frame_pin_q <= 2'b00;
      rdy_req_pin_q <= 1'b0;
    end else begin
      rrdy_pin_q <= rx_rrdy;
      bbscr_pin_q <= rx_bbscr;
      bbscs_pin_q <= rx_bbscs;
      frame_pin_q <= rx_frame;
      rdy_req_pin_q <= rx_rdy_req;
    end
  end

  // LINK STATE
  // Events are dropped until LINK_INIT, and in its own cycle, because the
  // write wins over the data path's update of the same counts.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_up_q <= 1'b0;
    end else if (link_init) begin
      link_up_q <= 1'b1;
    end
  end

  assign rrdy_event = link_up_q ? rrdy_pin_q : 2'b00;
  assign bbscr_event = link_up_q ? bbscr_pin_q : 2'b00;
  assign bbscs_event = link_up_q ? bbscs_pin_q : 2'b00;
  assign frame_event = link_up_q ? frame_pin_q : 2'b00;

  assign link_up = link_up_q;
  assign rrdy_count = {1'b0, rrdy_event[1]} + {1'b0, rrdy_event[0]};
  assign rdy_request = link_up_q & rdy_req_pin_q;

  // WINDOW COUNTS
  // Counts are modulo 2^N, so N = 0 keeps them at zero and returns nothing.
  // Bit 1 is the first transmission word of the line word.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_q <= 15'd0;
    end else begin
      mask_q <= 15'h7FFF >> (4'd15 - bb_sc_n);
    end
  end

  assign rrdy_first = (rrdy_count_q + {14'd0, rrdy_event[1]}) & mask_q;
  assign rrdy_second = ((bbscr_event[1] ? 15'd0 : rrdy_first) + {14'd0, rrdy_event[0]}) & mask_q;
  assign rrdy_count_next = bbscr_event[0] ? 15'd0 : rrdy_second;

  assign frame_first = (frame_count_q + {14'd0, frame_event[1]}) & mask_q;
  assign frame_second = ((bbscs_event[1] ? 15'd0 : frame_first) + {14'd0, frame_event[0]}) & mask_q;
  assign frame_count_next = bbscs_event[0] ? 15'd0 : frame_second;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rrdy_count_q <= 15'd0;
      frame_count_q <= 15'd0;
    end else if (link_init) begin
      rrdy_count_q <= 15'd0;
      frame_count_q <= 15'd0;
    end else begin
      rrdy_count_q <= rrdy_count_next;
      frame_count_q <= frame_count_next;
    end
  end

  // RECOVERED AMOUNTS
  // Each BB_SCr returns (2^N - count) mod 2^N and each BB_SCs owes as many
  // R_RDYs, the count taken after the events ahead of it in the word. With
  // k such events, -(count + k) is ~count + 1 - k, so the amounts come from
  // the count register through one incrementer. The two amounts of a word
  // are added in the next stage.
  function automatic logic [29:0] window_returns(input logic [14:0] count, input logic [1:0] counted, input logic [1:0] closing, input logic [14:0] mask);
    logic [14:0] inverse;
    logic [14:0] first;
    logic [14:0] second;
    inverse = ~count;
    first = counted[1] ? inverse : inverse + 15'd1;
    if (closing[1]) begin
      second = counted[0] ? 15'h7FFF : 15'd0;
    end else begin
      case (counted)
        2'b00: second = inverse + 15'd1;
        2'b11: second = inverse - 15'd1;
        default: second = inverse;
      endcase
    end
    window_returns = {closing[1] ? first & mask : 15'd0, closing[0] ? second & mask : 15'd0};
  endfunction

  assign credit_returns = window_returns(rrdy_count_q, rrdy_event, bbscr_event, mask_q);
  assign extra_returns = window_returns(frame_count_q, frame_event, bbscs_event, mask_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_first_q <= 15'd0;
      credit_second_q <= 15'd0;
      extra_first_q <= 15'd0;
      extra_second_q <= 15'd0;
      credit_recovered_q <= 16'd0;
      rrdy_recovered_q <= 16'd0;
    end else if (link_init) begin
      credit_first_q <= 15'd0;
      credit_second_q <= 15'd0;
      extra_first_q <= 15'd0;
      extra_second_q <= 15'd0;
      credit_recovered_q <= 16'd0;
      rrdy_recovered_q <= 16'd0;
    end else begin
      credit_first_q <= credit_returns[29:15];
      credit_second_q <= credit_returns[14:0];
      extra_first_q <= extra_returns[29:15];
      extra_second_q <= extra_returns[14:0];
      credit_recovered_q <= {1'b0, credit_first_q} + {1'b0, credit_second_q};
      rrdy_recovered_q <= {1'b0, extra_first_q} + {1'b0, extra_second_q};
    end
  end

  assign credit_recovered = credit_recovered_q;
  assign rrdy_recovered = rrdy_recovered_q;

endmodule
