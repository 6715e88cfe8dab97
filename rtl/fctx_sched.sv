// Class scheduler and BB credit counter of one port.
module fctx_sched (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        configured,
  input  logic [2:0]  line_ready,        // registered eligibility, class F, 2, 3
  input  logic        encoder_ready,     // the encoder can take a frame
  input  logic [1:0]  rrdy_count,
  input  logic [15:0] credit_recovered,
  input  logic [11:0] credit_limit,
  input  logic        link_init,         // request from the register end
  output logic        link_apply,        // LINK_INIT taken, one cycle
  output logic [2:0]  grant,             // one-hot, one cycle
  output logic [11:0] credit_available
);

  logic [11:0] credit_q;
  logic        credit_nonzero;
  logic        start;
  logic [13:0] credit_sum;
  logic        credit_over;
  logic        link_pending_q;
  logic        granted_q;

  // GRANT
  // Fixed priority: class F, then class 2, then class 3.
  assign credit_nonzero = |credit_q;
  assign start = configured & encoder_ready & credit_nonzero & ~link_pending_q;

  assign grant[0] = start & line_ready[0];
  assign grant[1] = start & ~line_ready[0] & line_ready[1];
  assign grant[2] = start & ~line_ready[0] & ~line_ready[1] & line_ready[2];

  // LINK_INIT
  // A frame granted before LINK_INIT would reach a peer whose buffers were
  // just counted free, so the command waits until no granted frame is still
  // being formed, and holds grants meanwhile.
  assign link_apply = link_pending_q & encoder_ready & ~granted_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_pending_q <= 1'b0;
      granted_q <= 1'b0;
    end else begin
      link_pending_q <= link_init | (link_pending_q & ~link_apply);
      granted_q <= |grant;
    end
  end

  // CREDIT COUNTER
  // A recovered amount of 4096 or more always reaches the limit, so only its
  // low bits enter the adder.
  assign credit_sum = {2'b00, credit_q} + {2'b00, credit_recovered[11:0]} + {12'd0, rrdy_count} - {13'd0, |grant};
  assign credit_over = (|credit_recovered[15:12]) | (credit_sum > {2'b00, credit_limit});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 12'd0;
    end else if (link_apply) begin
      credit_q <= credit_limit;
    end else if (credit_over) begin
      credit_q <= credit_limit;
    end else begin
      credit_q <= credit_sum[11:0];
    end
  end

  assign credit_available = credit_q;

endmodule
