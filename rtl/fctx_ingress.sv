// Fabric stream intake of one port: pin registers, skid entry and class demultiplexer.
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

  typedef struct packed {
    logic [63:0] data;
    logic        sof;
    logic        eof;
    logic        half;
    logic [1:0]  delim;
  } word_t;

  logic ready_q;

  // PIN REGISTERS
  logic       pin_valid_q;
  word_t      pin_word_q;
  logic [1:0] pin_class_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= fab_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_word_q <= '{data: fab_data, sof: fab_sof, eof: fab_eof, half: fab_half, delim: fab_delim};
    pin_class_q <= fab_class;
  end

  // FRAME TRACKING
  logic       frame_open_q;
  logic [1:0] frame_class_q;
  logic [1:0] pin_class_code;
  logic       frame_open_next;
  logic [1:0] frame_class_next;

  // Class code 3 is taken as class 3, which is queue 2.
  assign pin_class_code = {pin_class_q[1], pin_class_q[0] & ~pin_class_q[1]};
  assign frame_open_next = pin_valid_q ? ~pin_word_q.eof : frame_open_q;
  assign frame_class_next = (pin_valid_q & pin_word_q.sof) ? pin_class_code : frame_class_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open_q <= 1'b0;
      frame_class_q <= 2'd0;
    end else begin
      frame_open_q <= frame_open_next;
      frame_class_q <= frame_class_next;
    end
  end

  // SKID ENTRY
  // Ready falls while the ring has room for fewer than two more words, so
  // only the second word of a frame that starts into a ring with one free
  // word is ever held here, and one entry is enough. Every pin word is
  // written into it, so that the data registers do not wait for the release
  // decision; an empty entry is bypassed.
  logic       skid_valid_q;
  word_t      skid_word_q;
  logic [1:0] skid_class_q;
  word_t      head_word;
  logic [1:0] head_class;
  logic       release_word;

  assign head_word = skid_valid_q ? skid_word_q : pin_word_q;
  assign head_class = skid_valid_q ? skid_class_q : frame_class_next;
  // Code 3 never reaches head_class; the default keeps the index in range.
  logic [2:0] head_space;

  always_comb begin
    case (head_class)
      2'd0: head_space = queue_space[0];
      2'd1: head_space = queue_space[1];
      default: head_space = queue_space[2];
    endcase
  end

  assign release_word = (skid_valid_q | pin_valid_q) & (head_space != 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= (skid_valid_q & pin_valid_q) | ((skid_valid_q | pin_valid_q) & ~release_word);
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid_q) begin
      skid_word_q <= pin_word_q;
      skid_class_q <= frame_class_next;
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
      assert (!(skid_valid_q && pin_valid_q && !release_word));
    end
  end

  // READY
  // Words taken but not yet released count against the ring of the open
  // frame, and so does the word that may be taken in this cycle. Between
  // frames the class of the next word is unknown and ready stays high.
  logic [2:0] pending;
  logic       room;

  assign pending = 3'(skid_valid_q && skid_class_q == frame_class_next)
                 + 3'(pin_valid_q)
                 + 3'(ready_q);
  assign room = queue_space[frame_class_next] >= pending + 3'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (&queue_open) & (~frame_open_next | room);
    end
  end

  assign fab_ready = ready_q;

  // MID-RUN REGISTER
  logic [2:0] mid_valid_q;
  word_t      mid_word_q;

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
    mid_word_q <= head_word;
  end

  assign write_valid = mid_valid_q;
  assign write_data = mid_word_q.data;
  assign write_sof = mid_word_q.sof;
  assign write_eof = mid_word_q.eof;
  assign write_half = mid_word_q.half;
  assign write_delim = mid_word_q.delim;

endmodule
