// Two-clock class queue: SRAM ring, boundary queue, owed credits and head read-ahead.
module fctx_queue #(
  parameter int BOUNDARY_DEPTH = 8
) (
  // FABRIC SIDE
  input  logic        fclk,
  input  logic        fabric_reset_n,
  input  logic        fabric_configured,
  input  logic [7:0]  fill_threshold,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_sof,
  input  logic        write_eof,
  input  logic        write_half,
  input  logic [1:0]  write_delim,
  output logic        write_open,
  output logic [2:0]  write_space,
  output logic        fab_credit,

  // LINE SIDE
  input  logic        lclk,
  input  logic        line_reset_n,
  input  logic [7:0]  cut_threshold,
  output logic        line_ready,
  output logic        line_sofi,
  output logic        line_valid,
  output logic [63:0] line_data,
  output logic        line_last,
  output logic        line_half,
  output logic [1:0]  line_eof_code,
  input  logic        line_pop,
  input  logic        line_sent,
  output logic        line_flush
);

  localparam int INDEX_WIDTH = $clog2(BOUNDARY_DEPTH);
  localparam int FRAME_WIDTH = INDEX_WIDTH + 1;
  localparam int AHEAD_DEPTH = 3;

  // Registers read by the other clock
  logic [7:0]             write_gray_xd_q;
  logic [FRAME_WIDTH-1:0] start_gray_xd_q;
  logic [FRAME_WIDTH-1:0] end_gray_xd_q;
  logic [7:0]             entry_end_xd_q [BOUNDARY_DEPTH];
  logic                   entry_half_xd_q [BOUNDARY_DEPTH];
  logic [1:0]             entry_eof_xd_q [BOUNDARY_DEPTH];
  logic                   entry_sofi_xd_q [BOUNDARY_DEPTH];
  logic [7:0]             read_gray_xd_q;
  logic [FRAME_WIDTH-1:0] left_gray_xd_q;

  // SRAM ports
  logic                   sram_write_enable_q;
  logic [6:0]             sram_write_address_q;
  logic [63:0]            sram_write_data_q;
  logic                   sram_read_enable_q;
  logic [6:0]             sram_read_address_q;
  logic [63:0]            sram_read_data;

  fctx_sram_128x64 u_sram (
    .wclk          (fclk),
    .write_enable  (sram_write_enable_q),
    .write_address (sram_write_address_q),
    .write_data    (sram_write_data_q),
    .rclk          (lclk),
    .read_enable   (sram_read_enable_q),
    .read_address  (sram_read_address_q),
    .read_data     (sram_read_data)
  );

  // FABRIC SIDE

  // LINE SIDE STATE
  // The queue is flushed while the line side is in reset. Every pointer of
  // this side is cleared then, and so are the pointers that the line side
  // gives back, so both ends start again from zero.
  logic                   line_up;
  logic                   fabric_flush;
  logic [7:0]             read_seen;
  logic [FRAME_WIDTH-1:0] left_seen;

  fctx_sync u_line_up_sync (
    .clk      (fclk),
    .rst_n    (fabric_reset_n),
    .data_in  (line_reset_n),
    .data_out (line_up)
  );

  assign fabric_flush = ~line_up;

  fctx_gray_sync #(
    .WIDTH (8)
  ) u_read_sync (
    .clk        (fclk),
    .reset_n    (fabric_reset_n),
    .clear      (fabric_flush),
    .gray_in    (read_gray_xd_q),
    .binary_out (read_seen)
  );

  fctx_gray_sync #(
    .WIDTH (FRAME_WIDTH)
  ) u_left_sync (
    .clk        (fclk),
    .reset_n    (fabric_reset_n),
    .clear      (fabric_flush),
    .gray_in    (left_gray_xd_q),
    .binary_out (left_seen)
  );

  // WORD INTAKE
  // The rest of a frame that was cut by a flush is dropped up to its last word.
  logic                   drop_q;
  logic [FRAME_WIDTH-1:0] start_pointer_q;
  logic [FRAME_WIDTH-1:0] end_pointer_q;
  logic                   frame_open;
  logic                   take_first;
  logic                   take_last;
  logic                   keep;
  logic                   keep_first;
  logic                   keep_last;
  logic                   drop_next;

  assign frame_open = (start_pointer_q != end_pointer_q) | drop_q;
  assign take_first = write_valid & write_sof;
  assign take_last = write_valid & write_eof;
  assign keep = write_valid & ~fabric_flush & ~drop_q;
  assign keep_first = keep & write_sof;
  assign keep_last = keep & write_eof;
  assign drop_next = fabric_flush ? (take_first | (frame_open & ~take_last))
                                  : (drop_q & ~take_last);

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= drop_next;
    end
  end

  // SRAM WRITE
  logic [7:0] write_pointer_q;

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n || fabric_flush) begin
      write_pointer_q <= 8'd0;
      sram_write_enable_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 8'(keep);
      sram_write_enable_q <= keep;
    end
  end

  always_ff @(posedge fclk) begin
    sram_write_address_q <= write_pointer_q[6:0];
    sram_write_data_q <= write_data;
  end

  // BOUNDARY QUEUE
  always_ff @(posedge fclk) begin
    if (!fabric_reset_n || fabric_flush) begin
      start_pointer_q <= '0;
      end_pointer_q <= '0;
    end else begin
      start_pointer_q <= start_pointer_q + FRAME_WIDTH'(keep_first);
      end_pointer_q <= end_pointer_q + FRAME_WIDTH'(keep_last);
    end
  end

  always_ff @(posedge fclk) begin
    if (keep_first) begin
      entry_sofi_xd_q[start_pointer_q[INDEX_WIDTH-1:0]] <= write_delim[0];
    end
    if (keep_last) begin
      entry_end_xd_q[end_pointer_q[INDEX_WIDTH-1:0]] <= write_pointer_q;
      entry_half_xd_q[end_pointer_q[INDEX_WIDTH-1:0]] <= write_half;
      entry_eof_xd_q[end_pointer_q[INDEX_WIDTH-1:0]] <= write_delim;
    end
  end

  // POINTERS TO THE LINE SIDE
  // Words are shown to the line side two cycles after the end pointer of
  // their frame, so that a last word is never read ahead before its
  // boundary entry can be seen.
  logic       publish_q;
  logic [7:0] visible_pointer_q;

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n || fabric_flush) begin
      publish_q <= 1'b0;
      visible_pointer_q <= 8'd0;
      write_gray_xd_q <= 8'd0;
      start_gray_xd_q <= '0;
      end_gray_xd_q <= '0;
    end else begin
      publish_q <= sram_write_enable_q;
      visible_pointer_q <= visible_pointer_q + 8'(publish_q);
      write_gray_xd_q <= visible_pointer_q ^ (visible_pointer_q >> 1);
      start_gray_xd_q <= start_pointer_q ^ (start_pointer_q >> 1);
      end_gray_xd_q <= end_pointer_q ^ (end_pointer_q >> 1);
    end
  end

  // RING SPACE FOR THE INGRESS
  // The space register counts the word taken in this cycle; the word
  // released by the ingress in the cycle before is on write_valid now.
  logic [7:0] ring_fill;
  logic [7:0] ring_free;
  logic [2:0] free_clamped;
  logic [2:0] free_after_keep;
  logic [2:0] space_q;

  assign ring_fill = write_pointer_q - read_seen;
  assign ring_free = 8'd128 - ring_fill;
  assign free_clamped = (ring_free > 8'd7) ? 3'd7 : ring_free[2:0];
  assign free_after_keep = (ring_free > 8'd8) ? 3'd7 : ring_free[2:0] - 3'd1;

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n) begin
      space_q <= 3'd0;
    end else begin
      space_q <= keep ? free_after_keep : free_clamped;
    end
  end

  assign write_space = space_q - 3'(write_valid);

  // OPEN STATE
  logic open_q;

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= fabric_configured & line_up;
    end
  end

  assign write_open = open_q;

  // OWED CREDITS
  // A frame leaves when the line side has sent it, or when a flush drops it.
  // Frames still counted in the queue at a flush are dropped in its first
  // cycle, and each first word that arrives during the flush adds one more.
  localparam int OWED_WIDTH = $clog2(BOUNDARY_DEPTH + 1);

  logic [FRAME_WIDTH-1:0] left_count_q;
  logic [FRAME_WIDTH-1:0] frames_queued;
  logic                   frame_leaves;
  logic [OWED_WIDTH-1:0]  frames_dropped;
  logic [OWED_WIDTH-1:0]  owed_q;
  logic                   below_threshold_q;
  logic                   credit_next;
  logic                   credit_q;

  assign frames_queued = start_pointer_q - left_count_q;
  assign frame_leaves = ~fabric_flush & (left_count_q != left_seen);
  assign frames_dropped = fabric_flush ? OWED_WIDTH'(frames_queued) + OWED_WIDTH'(take_first)
                                       : '0;
  assign credit_next = (owed_q != '0) & below_threshold_q & open_q;

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n || fabric_flush) begin
      left_count_q <= '0;
    end else begin
      left_count_q <= left_count_q + FRAME_WIDTH'(frame_leaves);
    end
  end

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n) begin
      owed_q <= OWED_WIDTH'(BOUNDARY_DEPTH);
      below_threshold_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q + frames_dropped + OWED_WIDTH'(frame_leaves) - OWED_WIDTH'(credit_next);
      below_threshold_q <= ring_fill < fill_threshold;
      credit_q <= credit_next;
    end
  end

  assign fab_credit = credit_q;

  // The reset synchronizer's flops start in any state, so the checks wait
  // until the synchronized reset has been seen low. The flag drives no logic.
  bit fabric_reset_seen = 1'b0;

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n) begin
      fabric_reset_seen <= 1'b1;
    end
    if (fabric_reset_n && fabric_reset_seen) begin
      assert ({1'b0, owed_q} + (OWED_WIDTH + 1)'(frames_queued) <= (OWED_WIDTH + 1)'(BOUNDARY_DEPTH));
      assert (!(keep && ring_fill == 8'd128));
    end
  end

  // LINE SIDE

  // FABRIC SIDE STATE
  // While the fabric side is in reset the line side flushes: the frame being
  // sent is cut, and every pointer of this side returns to zero.
  logic                   fabric_up;
  logic                   flush;
  logic [7:0]             write_seen;
  logic [FRAME_WIDTH-1:0] start_seen;
  logic [FRAME_WIDTH-1:0] end_seen;

  fctx_sync u_fabric_up_sync (
    .clk      (lclk),
    .rst_n    (line_reset_n),
    .data_in  (fabric_reset_n),
    .data_out (fabric_up)
  );

  assign flush = ~fabric_up;

  fctx_gray_sync #(
    .WIDTH (8)
  ) u_write_sync (
    .clk        (lclk),
    .reset_n    (line_reset_n),
    .clear      (flush),
    .gray_in    (write_gray_xd_q),
    .binary_out (write_seen)
  );

  fctx_gray_sync #(
    .WIDTH (FRAME_WIDTH)
  ) u_start_sync (
    .clk        (lclk),
    .reset_n    (line_reset_n),
    .clear      (flush),
    .gray_in    (start_gray_xd_q),
    .binary_out (start_seen)
  );

  fctx_gray_sync #(
    .WIDTH (FRAME_WIDTH)
  ) u_end_sync (
    .clk        (lclk),
    .reset_n    (line_reset_n),
    .clear      (flush),
    .gray_in    (end_gray_xd_q),
    .binary_out (end_seen)
  );

  // SRAM READ
  // Reads run up to three words ahead of the head word, which is what it
  // takes to pop one word every cycle through the read pipeline.
  logic [7:0]  read_pointer_q;
  logic [1:0]  ahead_q;
  logic        read_issue;
  logic        read_pending_q;
  logic [63:0] read_data_q;

  assign read_issue = (read_pointer_q != write_seen) & ((ahead_q != 2'(AHEAD_DEPTH)) | line_pop);

  always_ff @(posedge lclk) begin
    if (!line_reset_n || flush) begin
      read_pointer_q <= 8'd0;
      ahead_q <= 2'd0;
      sram_read_enable_q <= 1'b0;
      read_pending_q <= 1'b0;
      read_gray_xd_q <= 8'd0;
    end else begin
      read_pointer_q <= read_pointer_q + 8'(read_issue);
      ahead_q <= ahead_q + 2'(read_issue) - 2'(line_pop);
      sram_read_enable_q <= read_issue;
      read_pending_q <= sram_read_enable_q;
      read_gray_xd_q <= read_pointer_q ^ (read_pointer_q >> 1);
    end
  end

  always_ff @(posedge lclk) begin
    sram_read_address_q <= read_pointer_q[6:0];
    read_data_q <= sram_read_data;
  end

  // HEAD BUFFER
  // The SRAM holds its output until the next read, so the newest word stays
  // in read_data_q until another word arrives behind it. Only then is it
  // moved into the buffer, whose entry 0 is the oldest word.
  logic        held_q;
  logic [1:0]  buffer_count_q;
  logic [63:0] buffer_q [AHEAD_DEPTH-1];
  logic        buffer_filled;
  logic        buffer_pop;
  logic        held_pop;
  logic        buffer_load;
  logic [1:0]  load_index;

  assign buffer_filled = buffer_count_q != 2'd0;
  assign buffer_pop = line_pop & buffer_filled;
  assign held_pop = line_pop & ~buffer_filled;
  assign buffer_load = held_q & read_pending_q & ~held_pop;
  assign load_index = buffer_count_q - 2'(buffer_pop);

  always_ff @(posedge lclk) begin
    if (!line_reset_n || flush) begin
      held_q <= 1'b0;
      buffer_count_q <= 2'd0;
    end else begin
      held_q <= read_pending_q | (held_q & ~held_pop);
      buffer_count_q <= buffer_count_q - 2'(buffer_pop) + 2'(buffer_load);
    end
  end

  always_ff @(posedge lclk) begin
    if (buffer_load && load_index == 2'd0) begin
      buffer_q[0] <= read_data_q;
    end else if (buffer_pop) begin
      buffer_q[0] <= buffer_q[1];
    end
    if (buffer_load && load_index == 2'd1) begin
      buffer_q[1] <= read_data_q;
    end
  end

  assign line_valid = buffer_filled | held_q;
  assign line_data = buffer_filled ? buffer_q[0] : read_data_q;

  // HEAD FRAME
  logic [7:0]             pop_pointer_q;
  logic [FRAME_WIDTH-1:0] frame_read_q;
  logic [INDEX_WIDTH-1:0] head_index;
  logic                   started_q;
  logic                   end_known_q;
  logic                   start_visible;
  logic                   end_visible;
  logic                   frame_popped;
  logic [7:0]             words_queued;
  logic                   cut_reached;
  logic                   ready_next;
  logic                   line_ready_q;
  logic [7:0]             head_end_cdc_q;
  logic                   head_half_cdc_q;
  logic [1:0]             head_eof_cdc_q;
  logic                   head_sofi_cdc_q;

  assign head_index = frame_read_q[INDEX_WIDTH-1:0];
  assign start_visible = start_seen != frame_read_q;
  assign end_visible = end_seen != frame_read_q;
  assign frame_popped = line_pop & line_last;

  // Before the first pop the head word is the frame's first word.
  assign words_queued = write_seen - pop_pointer_q;
  assign cut_reached = words_queued >= cut_threshold;
  assign ready_next = ~frame_popped & (started_q | (start_visible & line_valid & (end_visible | cut_reached)));

  always_ff @(posedge lclk) begin
    if (!line_reset_n || flush) begin
      pop_pointer_q <= 8'd0;
      frame_read_q <= '0;
      started_q <= 1'b0;
      end_known_q <= 1'b0;
      line_ready_q <= 1'b0;
    end else begin
      pop_pointer_q <= pop_pointer_q + 8'(line_pop);
      frame_read_q <= frame_read_q + FRAME_WIDTH'(frame_popped);
      started_q <= (started_q | line_pop) & ~frame_popped;
      end_known_q <= end_visible;
      line_ready_q <= ready_next;
    end
  end

  // FRAMES SENT
  // A frame leaves the block once its last word has been popped and its EOF
  // has been taken by the PCS. The EOFa of a frame cut short by an underrun
  // is sent before its remaining words are popped, so the pointer that
  // crosses is the lesser of the two counts. A sent pulse with no frame
  // popped or started is left over from a flush and is ignored.
  logic [FRAME_WIDTH-1:0] sent_count_q;
  logic [FRAME_WIDTH-1:0] sent_ahead;
  logic                   sent_take;
  logic [FRAME_WIDTH-1:0] frames_left;

  assign sent_ahead = sent_count_q - frame_read_q;
  assign sent_take = line_sent & ((sent_count_q != frame_read_q) | started_q);
  assign frames_left = (sent_ahead == FRAME_WIDTH'(1)) ? frame_read_q : sent_count_q;

  always_ff @(posedge lclk) begin
    if (!line_reset_n || flush) begin
      sent_count_q <= '0;
      left_gray_xd_q <= '0;
    end else begin
      sent_count_q <= sent_count_q + FRAME_WIDTH'(sent_take);
      left_gray_xd_q <= frames_left ^ (frames_left >> 1);
    end
  end

  // Boundary entries are read only behind the synchronized pointers.
  always_ff @(posedge lclk) begin
    if (start_visible) begin
      head_sofi_cdc_q <= entry_sofi_xd_q[head_index];
    end
    if (end_visible) begin
      head_end_cdc_q <= entry_end_xd_q[head_index];
      head_half_cdc_q <= entry_half_xd_q[head_index];
      head_eof_cdc_q <= entry_eof_xd_q[head_index];
    end
  end

  assign line_ready = line_ready_q;
  assign line_sofi = head_sofi_cdc_q;
  assign line_last = end_known_q & (pop_pointer_q == head_end_cdc_q);
  assign line_half = head_half_cdc_q;
  assign line_eof_code = head_eof_cdc_q;
  assign line_flush = flush;

  bit line_reset_seen = 1'b0;

  always_ff @(posedge lclk) begin
    if (!line_reset_n) begin
      line_reset_seen <= 1'b1;
    end
    if (line_reset_n && line_reset_seen) begin
      assert (!(line_pop && !line_valid));
      assert (!(buffer_load && load_index == 2'(AHEAD_DEPTH - 1)));
    end
  end

endmodule
