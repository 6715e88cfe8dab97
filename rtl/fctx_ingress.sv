// Fabric stream intake of one port: pin registers, skid buffer and class demultiplexer.
module fctx_ingress (
  input  logic                  clk,
  input  logic                  reset_n,

  // FABRIC PINS
  input  logic [63:0]           fab_data,
  input  logic                  fab_valid,
  input  logic                  fab_sof,
  input  logic                  fab_eof,
  input  logic                  fab_half,
  input  logic [1:0]            fab_class,
  input  logic [1:0]            fab_delim,
  output logic                  fab_ready,

  // QUEUE STATE, ONE PER CLASS
  input  logic [2:0]            queue_open,
  input  logic [2:0][2:0]       queue_space,

  // WRITE STREAM TO THE QUEUES
  output logic [2:0]            write_valid,
  output logic [63:0]           write_data,
  output logic                  write_sof,
  output logic                  write_eof,
  output logic                  write_half,
  output logic [1:0]            write_delim
);

  localparam int SKID_DEPTH = 2;

  logic        ready_q;

  // PIN REGISTERS
  logic        pin_valid_q;
  logic [63:0] pin_data_q;
  logic        pin_sof_q;
  logic        pin_eof_q;
  logic        pin_half_q;
  logic [1:0]  pin_class_q;
  logic [1:0]  pin_delim_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= fab_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= fab_data;
    pin_sof_q <= fab_sof;
    pin_eof_q <= fab_eof;
    pin_half_q <= fab_half;
    pin_class_q <= fab_class;
    pin_delim_q <= fab_delim;
  end

  // FRAME TRACKING
  logic       frame_open_q;
  logic [1:0] frame_class_q;
  logic [1:0] pin_class_code;
  logic       pin_first;
  logic       frame_open_next;
  logic [1:0] frame_class_next;

  // Class code 3 is taken as class 3, which is queue 2.
  assign pin_class_code = {pin_class_q[1], pin_class_q[0] & ~pin_class_q[1]};
  assign pin_first = pin_valid_q & pin_sof_q;
  assign frame_open_next = pin_valid_q ? ~pin_eof_q : frame_open_q;
  assign frame_class_next = pin_first ? pin_class_code : frame_class_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open_q <= 1'b0;
      frame_class_q <= 2'd0;
    end else begin
      frame_open_q <= frame_open_next;
      frame_class_q <= frame_class_next;
    end
  end

  // SKID BUFFER
  // Entry 0 is the oldest word. The pin word bypasses an empty buffer.
  logic [1:0]  skid_count_q;
  logic [63:0] skid_data_q [SKID_DEPTH];
  logic        skid_sof_q [SKID_DEPTH];
  logic        skid_eof_q [SKID_DEPTH];
  logic        skid_half_q [SKID_DEPTH];
  logic [1:0]  skid_class_q [SKID_DEPTH];
  logic [1:0]  skid_delim_q [SKID_DEPTH];

  logic        skid_filled;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_sof;
  logic        head_eof;
  logic        head_half;
  logic [1:0]  head_class;
  logic [1:0]  head_delim;
  logic        release_word;
  logic        skid_pop;
  logic        skid_push;
  logic [1:0]  push_index;

  assign skid_filled = skid_count_q != 2'd0;
  assign head_valid = skid_filled | pin_valid_q;
  assign head_data = skid_filled ? skid_data_q[0] : pin_data_q;
  assign head_sof = skid_filled ? skid_sof_q[0] : pin_sof_q;
  assign head_eof = skid_filled ? skid_eof_q[0] : pin_eof_q;
  assign head_half = skid_filled ? skid_half_q[0] : pin_half_q;
  assign head_class = skid_filled ? skid_class_q[0] : frame_class_next;
  assign head_delim = skid_filled ? skid_delim_q[0] : pin_delim_q;

  assign release_word = head_valid & (queue_space[head_class] != 3'd0);
  assign skid_pop = release_word & skid_filled;
  assign skid_push = pin_valid_q & (skid_filled | ~release_word);
  assign push_index = skid_count_q - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count_q <= 2'd0;
    end else begin
      skid_count_q <= skid_count_q - {1'b0, skid_pop} + {1'b0, skid_push};
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push && push_index == 2'd0) begin
      skid_data_q[0] <= pin_data_q;
      skid_sof_q[0] <= pin_sof_q;
      skid_eof_q[0] <= pin_eof_q;
      skid_half_q[0] <= pin_half_q;
      skid_class_q[0] <= frame_class_next;
      skid_delim_q[0] <= pin_delim_q;
    end else if (skid_pop) begin
      skid_data_q[0] <= skid_data_q[1];
      skid_sof_q[0] <= skid_sof_q[1];
      skid_eof_q[0] <= skid_eof_q[1];
      skid_half_q[0] <= skid_half_q[1];
      skid_class_q[0] <= skid_class_q[1];
      skid_delim_q[0] <= skid_delim_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push && push_index == 2'd1) begin
      skid_data_q[1] <= pin_data_q;
      skid_sof_q[1] <= pin_sof_q;
      skid_eof_q[1] <= pin_eof_q;
      skid_half_q[1] <= pin_half_q;
      skid_class_q[1] <= frame_class_next;
      skid_delim_q[1] <= pin_delim_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(skid_push && !skid_pop && skid_count_q == 2'(SKID_DEPTH)));
    end
  end

  // READY
  // Every word not yet released counts against the ring of the open frame,
  // and so does the word that may be on the pins in this cycle. Between
  // frames the class of the next word is unknown, so ready stays high and
  // the skid buffer holds the first two words if their ring is full.
  logic [2:0] pending;
  logic [2:0] class_space;
  logic       room;
  logic       ready_next;

  assign pending = 3'(skid_filled && skid_class_q[0] == frame_class_next)
                 + 3'(skid_count_q == 2'd2 && skid_class_q[1] == frame_class_next)
                 + 3'(pin_valid_q)
                 + 3'(ready_q);
  assign class_space = queue_space[frame_class_next];
  assign room = {1'b0, class_space} >= {1'b0, pending} + 4'd2;
  assign ready_next = (&queue_open) & (~frame_open_next | room);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign fab_ready = ready_q;

  // MID-RUN REGISTER
  logic [2:0]  mid_valid_q;
  logic [63:0] mid_data_q;
  logic        mid_sof_q;
  logic        mid_eof_q;
  logic        mid_half_q;
  logic [1:0]  mid_delim_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mid_valid_q <= 3'd0;
    end else begin
      mid_valid_q[0] <= release_word & (head_class == 2'd0);
      mid_valid_q[1] <= release_word & (head_class == 2'd1);
      mid_valid_q[2] <= release_word & (head_class == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    mid_data_q <= head_data;
    mid_sof_q <= head_sof;
    mid_eof_q <= head_eof;
    mid_half_q <= head_half;
    mid_delim_q <= head_delim;
  end

  assign write_valid = mid_valid_q;
  assign write_data = mid_data_q;
  assign write_sof = mid_sof_q;
  assign write_eof = mid_eof_q;
  assign write_half = mid_half_q;
  assign write_delim = mid_delim_q;

endmodule
