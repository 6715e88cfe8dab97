`timescale 1ns/1ps

module fctx_tb;
  import fctx_ref_pkg::*;

  // Must match the design's BOUNDARY_DEPTH, which the bench cannot read.
  localparam int BOUNDARY_DEPTH = 8;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;

  localparam int RX_R_RDY = 0;
  localparam int RX_BB_SCR = 1;
  localparam int RX_BB_SCS = 2;
  localparam int RX_FRAME = 3;
  // both flags in one transmission word, which the spec counts event first
  localparam int RX_R_RDY_BB_SCR = 4;
  localparam int RX_FRAME_BB_SCS = 5;

  // TEST MODE
  localparam int SEEN_LIMIT = 16;  // line words kept per port in one window
  localparam int CAPTURE_CYCLES = 10;  // capture wait, the spec's minimum is 8
  localparam int ACCESS_STEPS = 12;
  localparam int SHIFT_PULSES = 20;

  localparam int REMOTE_GOOD = 0;
  localparam int REMOTE_LOST = 1;
  localparam int REMOTE_BAD_SOF = 2;
  localparam int REMOTE_BAD_EOF = 3;

  // CLOCKS AND RESETS
  logic fclk;
  logic lclk;
  logic mclk;
  logic tclk;
  logic frst_n;
  logic lrst_n;
  logic mrst_n;

  // FABRIC STREAMS
  logic [63:0] fab_data[PORTS];
  logic fab_valid[PORTS];
  logic fab_sof[PORTS];
  logic fab_eof[PORTS];
  logic fab_half[PORTS];
  logic [1:0] fab_class[PORTS];
  logic [1:0] fab_delim[PORTS];
  logic fab_ready[PORTS];
  logic [2:0] fab_credit[PORTS];

  // PCS AND RECEIVE EVENTS
  logic [63:0] pcs_data[PORTS];
  logic [1:0] pcs_ctrl[PORTS];
  logic pcs_ready[PORTS];
  logic [1:0] rx_rrdy[PORTS];
  logic [1:0] rx_bbscr[PORTS];
  logic [1:0] rx_bbscs[PORTS];
  logic [1:0] rx_frame[PORTS];
  logic rx_rdy_req[PORTS];

  // REGISTER PORT AND TEST PINS
  logic reg_req;
  logic reg_we;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [1:0] test_occ_en;

  // DESIGN UNDER TEST
`define FCTX_TB_PORT(n) \
    .fab``n``_data(fab_data[n]), \
    .fab``n``_valid(fab_valid[n]), \
    .fab``n``_sof(fab_sof[n]), \
    .fab``n``_eof(fab_eof[n]), \
    .fab``n``_half(fab_half[n]), \
    .fab``n``_class(fab_class[n]), \
    .fab``n``_delim(fab_delim[n]), \
    .fab``n``_ready(fab_ready[n]), \
    .fab``n``_credit(fab_credit[n]), \
    .pcs``n``_data(pcs_data[n]), \
    .pcs``n``_ctrl(pcs_ctrl[n]), \
    .pcs``n``_ready(pcs_ready[n]), \
    .rx``n``_rrdy(rx_rrdy[n]), \
    .rx``n``_bbscr(rx_bbscr[n]), \
    .rx``n``_bbscs(rx_bbscs[n]), \
    .rx``n``_frame(rx_frame[n]), \
    .rx``n``_rdy_req(rx_rdy_req[n]),

  fctx_top dut (
    `FCTX_TB_PORT(0)
    `FCTX_TB_PORT(1)
    `FCTX_TB_PORT(2)
    `FCTX_TB_PORT(3)
    .fclk(fclk),
    .frst_n(frst_n),
    .lclk(lclk),
    .lrst_n(lrst_n),
    .mclk(mclk),
    .mrst_n(mrst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_occ_en(test_occ_en),
    .scan_in('0),
    .scan_out()
  );

`undef FCTX_TB_PORT

  // BENCH STATE
  string test_name;
  int seed;
  int start_seed;
  Random random;
  PortModel model[PORTS];
  RegisterModel registers;
  bit running;
  longint fabric_cycle;
  longint line_cycle;
  longint register_cycle;

  // fabric driver
  FrameQueue fabric_queue[PORTS];
  Frame current[PORTS];
  int current_word[PORTS];
  int pause_left[PORTS];
  int idle_left[PORTS];
  int idle_low[PORTS];
  int idle_high[PORTS];
  bit fabric_enable[PORTS];
  int held[PORTS][CLASSES];
  int in_block[PORTS][CLASSES];
  longint ring_words[PORTS][CLASSES];
  int fabric_reset_cycles;

  // PCS sink
  int ready_mode[PORTS];
  int ready_percent[PORTS];
  int burst_on_max[PORTS];
  int burst_off_max[PORTS];
  int burst_left[PORTS];
  bit burst_state[PORTS];
  logic [63:0] shown_data[PORTS];
  logic [1:0] shown_ctrl[PORTS];
  bit shown_held[PORTS];
  longint progress[PORTS];
  int line_reset_cycles;
  longint last_sof_cycle[PORTS];
  longint last_eof_cycle[PORTS];
  CycleQueue sof_cycles[PORTS];
  CycleQueue sof_gaps[PORTS];

  // link peer
  EventQueue rx_stream[PORTS];
  CycleQueue rdy_due[PORTS];
  bit peer_auto[PORTS];
  int peer_delay_low[PORTS];
  int peer_delay_high[PORTS];
  int peer_window[PORTS];
  int peer_rrdy_sent[PORTS];
  bit peer_took_frame[PORTS];
  int peer_lose_frames[PORTS];
  int peer_lose_rrdy[PORTS];
  int peer_lose_bb_scr[PORTS];
  int peer_miss_bb_scs[PORTS];
  int remote_sent[PORTS];
  int remote_lose_bb_scs[PORTS];
  int rdy_delay_low[PORTS];
  int rdy_delay_high[PORTS];
  longint last_rrdy_pin_cycle[PORTS];
  int rx_pulses[PORTS];

  // traffic sources
  bit feeding;

  // register master
  bit register_busy;
  logic [31:0] write_data_returned;
  int register_reset_cycles;

  // line words printed for this port
  int trace_port;

  // figures
  int figure_rrdy_to_sof;

  // counter preload
  event preload_request;
  bit counters_preloaded;

  // test mode
  bit fclk_run;
  bit lclk_run;
  bit mclk_run;
  bit tclk_run;
  bit sampling;
  logic [63:0] seen_data[PORTS][SEEN_LIMIT];
  logic [1:0] seen_ctrl[PORTS][SEEN_LIMIT];
  int seen_words[PORTS];
  bit ready_low[PORTS];
  bit credit_seen[PORTS];
  logic ack_before;
  int capture_patterns;

  // INITIAL VALUES
  // Every bench variable is set here, because gate-level runs fill
  // uninitialised variables with random values.
  task automatic initialise();
    fclk = 0;
    lclk = 0;
    mclk = 0;
    tclk = 0;
    frst_n = 0;
    lrst_n = 0;
    mrst_n = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    test_mode = 0;
    scan_en = 0;
    test_occ_en = 0;
    running = 0;
    start_seed = 0;
    fabric_cycle = 0;
    line_cycle = 0;
    register_cycle = 0;
    fabric_reset_cycles = 0;
    line_reset_cycles = 0;
    register_busy = 0;
    register_reset_cycles = 0;
    write_data_returned = 0;
    feeding = 0;
    figure_rrdy_to_sof = 0;
    counters_preloaded = 0;
    fclk_run = 1;
    lclk_run = 1;
    mclk_run = 1;
    tclk_run = 1;
    sampling = 0;
    ack_before = 0;
    capture_patterns = 0;
    registers = new();
    for (int port = 0; port < PORTS; port++) begin
      model[port] = new(port);
      fab_data[port] = 0;
      fab_valid[port] = 0;
      fab_sof[port] = 0;
      fab_eof[port] = 0;
      fab_half[port] = 0;
      fab_class[port] = 0;
      fab_delim[port] = 0;
      pcs_ready[port] = 1;
      rx_rrdy[port] = 0;
      rx_bbscr[port] = 0;
      rx_bbscs[port] = 0;
      rx_frame[port] = 0;
      rx_rdy_req[port] = 0;
      fabric_queue[port] = new();
      current[port] = null;
      current_word[port] = 0;
      pause_left[port] = 0;
      idle_left[port] = 0;
      idle_low[port] = 0;
      idle_high[port] = 0;
      fabric_enable[port] = 1;
      for (int index = 0; index < CLASSES; index++) begin
        held[port][index] = 0;
        in_block[port][index] = 0;
        ring_words[port][index] = 0;
      end
      ready_mode[port] = READY_ALWAYS;
      ready_percent[port] = 100;
      burst_on_max[port] = 1;
      burst_off_max[port] = 1;
      burst_left[port] = 0;
      burst_state[port] = 1;
      shown_data[port] = 0;
      shown_ctrl[port] = 0;
      shown_held[port] = 0;
      progress[port] = 0;
      last_sof_cycle[port] = -1;
      last_eof_cycle[port] = -1;
      sof_cycles[port] = new();
      sof_gaps[port] = new();
      rx_stream[port] = new();
      rdy_due[port] = new();
      peer_auto[port] = 1;
      peer_delay_low[port] = 20;
      peer_delay_high[port] = 80;
      peer_window[port] = 0;
      peer_rrdy_sent[port] = 0;
      peer_took_frame[port] = 0;
      peer_lose_frames[port] = 0;
      peer_lose_rrdy[port] = 0;
      peer_lose_bb_scr[port] = 0;
      peer_miss_bb_scs[port] = 0;
      remote_sent[port] = 0;
      remote_lose_bb_scs[port] = 0;
      rdy_delay_low[port] = 10;
      rdy_delay_high[port] = 60;
      last_rrdy_pin_cycle[port] = -1;
      rx_pulses[port] = 0;
      for (int index = 0; index < SEEN_LIMIT; index++) begin
        seen_data[port][index] = 0;
        seen_ctrl[port][index] = 0;
      end
      seen_words[port] = 0;
      ready_low[port] = 0;
      credit_seen[port] = 0;
    end
  endtask

  // CLOCK GENERATION
  // A clock whose run flag is low stays low from its next rising edge on,
  // and a pulse that has begun keeps its full width.
  task automatic run_fclk();
    bit raised;
    forever begin
      #0.5;
      raised = fclk_run;
      if (raised)
        fclk = 1;
      #0.5;
      if (raised)
        fclk = 0;
    end
  endtask

  task automatic run_lclk(int phase_ps);
    bit raised;
    #(phase_ps * 1ps);
    forever begin
      #0.553;
      raised = lclk_run;
      if (raised)
        lclk = 1;
      #0.554;
      if (raised)
        lclk = 0;
    end
  endtask

  task automatic run_mclk(int phase_ps);
    bit raised;
    #(phase_ps * 1ps);
    forever begin
      #5;
      raised = mclk_run;
      if (raised)
        mclk = 1;
      #5;
      if (raised)
        mclk = 0;
    end
  endtask

  task automatic run_tclk(int phase_ps);
    bit raised;
    #(phase_ps * 1ps);
    forever begin
      #5;
      raised = tclk_run;
      if (raised)
        tclk = 1;
      #5;
      if (raised)
        tclk = 0;
    end
  endtask

  // FABRIC DRIVER
  always @(negedge fclk)
    if (running) begin
      fabric_cycle++;
      if (!frst_n || !lrst_n)
        fabric_reset_cycles++;
      else
        fabric_reset_cycles = 0;
      for (int port = 0; port < PORTS; port++)
        fabric_port(port);
    end

  function automatic int pick_frame(int port);
    FrameQueue queue;
    queue = fabric_queue[port];
    foreach (queue.items[position])
      if (held[port][queue.items[position].index] > 0)
        return position;
    return -1;
  endfunction

  function automatic void fabric_port(int port);
    bit ready;
    bit valid;
    logic [2:0] credit;
    Frame frame;
    FrameQueue queue;
    int position;
    ready = fab_ready[port];
    credit = fab_credit[port];

    // nothing is taken or returned while a domain behind the port is in reset
    if (fabric_reset_cycles > 12) begin
      if (ready)
        fail($sformatf("port %0d fclk %0d: fabN_ready high in reset", port, fabric_cycle));
      if (credit != 0)
        fail($sformatf("port %0d fclk %0d: credit returned in reset", port, fabric_cycle));
    end

    // the fabric's sender is reset with frst_n
    queue = fabric_queue[port];
    if (!frst_n) begin
      if (current[port] != null && !current[port].started)
        queue.items.push_front(current[port]);
      current[port] = null;
      pause_left[port] = 0;
      for (int index = 0; index < CLASSES; index++)
        held[port][index] = 0;
      fab_valid[port] = 0;
      fab_sof[port] = 0;
      fab_eof[port] = 0;
      return;
    end

    // credits returned
    for (int index = 0; index < CLASSES; index++)
      if (credit[index]) begin
        held[port][index]++;
        if (held[port][index] + in_block[port][index] > BOUNDARY_DEPTH)
          fail($sformatf("port %0d fclk %0d: class %0d credit invariant broken, fabric holds %0d with %0d frames in the block",
                         port, fabric_cycle, index, held[port][index], in_block[port][index]));
      end

    // offer a word
    if (current[port] == null) begin
      if (idle_left[port] > 0)
        idle_left[port]--;
      else if (fabric_enable[port]) begin
        position = pick_frame(port);
        if (position >= 0) begin
          current[port] = queue.items[position];
          queue.items.delete(position);
          current_word[port] = 0;
        end
      end
    end
    frame = current[port];
    valid = 0;
    if (frame != null) begin
      if (pause_left[port] > 0)
        pause_left[port]--;
      else
        valid = 1;
    end
    fab_valid[port] = valid;
    if (valid) begin
      fab_data[port] = frame.words[current_word[port]];
      fab_sof[port] = current_word[port] == 0;
      fab_eof[port] = current_word[port] == frame.length() - 1;
      fab_class[port] = current_word[port] == 0 ? 2'(frame.class_code) : 2'(random.below(4));
      if (current_word[port] == 0)
        fab_delim[port] = 2'(frame.sof_code);
      else if (current_word[port] == frame.length() - 1)
        fab_delim[port] = 2'(frame.eof_code);
      else
        fab_delim[port] = 2'(random.below(4));
      fab_half[port] = current_word[port] == frame.length() - 1 ? frame.half : 1'(random.below(2));
    end
    else begin
      fab_sof[port] = 0;
      fab_eof[port] = 0;
    end

    // a transfer
    if (valid && ready)
      fabric_transfer(port, frame);
  endfunction

  function automatic void fabric_transfer(int port, Frame frame);
    int needed;
    if (current_word[port] == 0) begin
      if (held[port][frame.index] <= 0)
        fail($sformatf("port %0d: bench started %s without credit", port, frame.name()));
      held[port][frame.index]--;
      frame.started = 1;
      if (!lrst_n)
        frame.doomed = 1;
      else
        in_block[port][frame.index]++;
      model[port].expect_frame(frame);
    end
    current_word[port]++;
    frame.words_sent = current_word[port];
    ring_words[port][frame.index]++;
    needed = frame.length() < model[port].cut_effective(frame.index) ? frame.length() :
             model[port].cut_effective(frame.index);
    if (frame.words_sent >= needed && frame.eligible_progress < 0)
      frame.eligible_progress = progress[port];
    if (frame.words_sent == frame.pause_after)
      pause_left[port] = frame.pause_cycles;
    if (frame.words_sent == frame.length()) begin
      frame.fabric_done = 1;
      frame.end_cycle = line_cycle;
      current[port] = null;
      idle_left[port] = idle_high[port] > 0 ? random.range(idle_low[port], idle_high[port]) : 0;
    end
  endfunction

  // PCS SINK AND RECEIVE EVENTS
  always @(negedge lclk)
    if (running) begin
      line_cycle++;
      if (!lrst_n)
        line_reset_cycles++;
      else
        line_reset_cycles = 0;
      for (int port = 0; port < PORTS; port++) begin
        drive_receive(port);
        line_port(port);
      end
    end

  function automatic bit next_ready(int port);
    case (ready_mode[port])
      READY_RANDOM:
        return random.chance(ready_percent[port]);
      READY_BURSTY: begin
        if (burst_left[port] == 0) begin
          burst_state[port] = !burst_state[port];
          burst_left[port] = random.range(1, burst_state[port] ? burst_on_max[port] : burst_off_max[port]);
        end
        burst_left[port]--;
        return burst_state[port];
      end
      default:
        return 1;
    endcase
  endfunction

  function automatic void line_port(int port);
    logic [63:0] data;
    logic [1:0] control;
    bit ready;
    data = pcs_data[port];
    control = pcs_ctrl[port];

    if (!lrst_n) begin
      if (line_reset_cycles > 4 && (data != {OS_IDLE, OS_IDLE} || control != 2'b11))
        fail($sformatf("port %0d lclk %0d: %08h %08h ctrl %b in lrst_n, expected IDLE IDLE ctrl 11", port,
                       line_cycle, data[63:32], data[31:0], control));
      pcs_ready[port] = 1'(random.below(2));
      shown_held[port] = 0;
      return;
    end

    if (shown_held[port] && (data != shown_data[port] || control != shown_ctrl[port]))
      fail($sformatf("port %0d lclk %0d: output word changed while pcsN_ready was low", port, line_cycle));

    ready = next_ready(port);
    pcs_ready[port] = ready;
    shown_data[port] = data;
    shown_ctrl[port] = control;
    shown_held[port] = !ready;
    if (!ready)
      return;
    line_take(port, data, control);
  endfunction

  // a line word taken by the PCS
  function automatic void line_take(int port, logic [63:0] data, logic [1:0] control);
    int events;
    progress[port]++;
    if (port == trace_port)
      $display("trace port %0d lclk %0d: %s %s", port, line_cycle, control[1] ? set_name(data[63:32]) : $sformatf("%08h", data[63:32]),
               control[0] ? set_name(data[31:0]) : $sformatf("%08h", data[31:0]));
    events = model[port].line_word(data[63:32], control[1], line_cycle, progress[port]);
    line_events(port, events);
    events = model[port].line_word(data[31:0], control[0], line_cycle, progress[port]);
    line_events(port, events);
  endfunction

  // peer receiver of this port's frames
  function automatic void line_events(int port, int events);
    CycleQueue cycles;
    if (events & EV_SOF) begin
      last_sof_cycle[port] = line_cycle;
      cycles = sof_cycles[port];
      cycles.items.push_back(line_cycle);
      cycles = sof_gaps[port];
      cycles.items.push_back(model[port].last_gap);
      peer_took_frame[port] = 1;
      if (peer_lose_frames[port] > 0) begin
        peer_lose_frames[port]--;
        peer_took_frame[port] = 0;
      end
      else if (model[port].bb_sc_n != 0)
        peer_window[port] = (peer_window[port] + 1) % (1 << model[port].bb_sc_n);
    end
    if (events & EV_EOF) begin
      last_eof_cycle[port] = line_cycle;
      if (model[port].last_frame != null && !model[port].last_frame.doomed)
        for (int index = 0; index < CLASSES; index++)
          if (index == model[port].last_frame.index)
            in_block[port][index]--;
      if (peer_took_frame[port] && peer_auto[port])
        peer_rrdy(port, line_cycle + random.range(peer_delay_low[port], peer_delay_high[port]));
      peer_took_frame[port] = 0;
    end
    if (events & EV_BB_SCS) begin
      if (peer_miss_bb_scs[port] > 0)
        peer_miss_bb_scs[port]--;
      else if (peer_auto[port]) begin
        int lost;
        lost = ((1 << model[port].bb_sc_n) - peer_window[port]) % (1 << model[port].bb_sc_n);
        for (int count = 0; count < lost; count++)
          peer_rrdy(port, line_cycle + random.range(peer_delay_low[port], peer_delay_high[port]));
        peer_window[port] = 0;
      end
    end
  endfunction

  // R_RDY from the peer, with its BB_SCr after every 2^N
  function automatic void peer_rrdy(int port, longint due);
    bit lost;
    lost = 0;
    if (peer_lose_rrdy[port] > 0) begin
      peer_lose_rrdy[port]--;
      lost = 1;
    end
    rx_push(port, RX_R_RDY, lost, due);
    peer_rrdy_sent[port]++;
    if (model[port].bb_sc_n != 0 && peer_rrdy_sent[port] % (1 << model[port].bb_sc_n) == 0) begin
      lost = 0;
      if (peer_lose_bb_scr[port] > 0) begin
        peer_lose_bb_scr[port]--;
        lost = 1;
      end
      rx_push(port, RX_BB_SCR, lost, due);
    end
  endfunction

  // frame from the remote transmitter to this port's receiver
  function automatic void remote_frame(int port, int mode, longint due);
    bit lost;
    lost = mode == REMOTE_LOST || mode == REMOTE_BAD_SOF;
    rx_push(port, RX_FRAME, lost, due);
    if (!lost)
      rdy_push(port, due + random.range(rdy_delay_low[port], rdy_delay_high[port]));
    remote_sent[port]++;
    if (model[port].bb_sc_n != 0 && remote_sent[port] % (1 << model[port].bb_sc_n) == 0) begin
      lost = 0;
      if (remote_lose_bb_scs[port] > 0) begin
        remote_lose_bb_scs[port]--;
        lost = 1;
      end
      rx_push(port, RX_BB_SCS, lost, due);
    end
  endfunction

  function automatic void rx_push(int port, int kind, bit lost, longint due, bit front = 0);
    EventQueue queue;
    queue = rx_stream[port];
    if (front)
      queue.items.push_front('{kind: kind, lost: lost, due: due});
    else
      queue.items.push_back('{kind: kind, lost: lost, due: due});
  endfunction

  function automatic void rdy_push(int port, longint due);
    CycleQueue queue;
    queue = rdy_due[port];
    queue.items.push_back(due);
  endfunction

  function automatic void drive_receive(int port);
    logic [1:0] rrdy;
    logic [1:0] bb_scr;
    logic [1:0] bb_scs;
    logic [1:0] frame;
    int kinds[2];
    bit present[2];
    rx_item_t item;
    EventQueue stream;
    CycleQueue requests;
    stream = rx_stream[port];
    requests = rdy_due[port];
    rrdy = 0;
    bb_scr = 0;
    bb_scs = 0;
    frame = 0;
    present[0] = 0;
    present[1] = 0;
    kinds[0] = 0;
    kinds[1] = 0;

    // bit 1 is the first transmission word of the line word
    for (int slot = 1; slot >= 0; slot--) begin
      if (stream.items.size() == 0 || stream.items[0].due > line_cycle)
        break;
      item = stream.items.pop_front();
      if (item.lost)
        continue;
      present[slot] = 1;
      kinds[slot] = item.kind;
      case (item.kind)
        RX_R_RDY: rrdy[slot] = 1;
        RX_BB_SCR: bb_scr[slot] = 1;
        RX_BB_SCS: bb_scs[slot] = 1;
        RX_R_RDY_BB_SCR: begin
          rrdy[slot] = 1;
          bb_scr[slot] = 1;
        end
        RX_FRAME_BB_SCS: begin
          frame[slot] = 1;
          bb_scs[slot] = 1;
        end
        default: frame[slot] = 1;
      endcase
    end
    rx_rrdy[port] = rrdy;
    rx_bbscr[port] = bb_scr;
    rx_bbscs[port] = bb_scs;
    rx_frame[port] = frame;
    rx_rdy_req[port] = 0;
    if (requests.items.size() > 0 && requests.items[0] <= line_cycle) begin
      void'(requests.items.pop_front());
      rx_rdy_req[port] = 1;
    end

    if (!lrst_n)
      return;
    for (int slot = 1; slot >= 0; slot--)
      if (present[slot]) begin
        rx_pulses[port]++;
        case (kinds[slot])
          RX_R_RDY: begin
            model[port].rx_rrdy(line_cycle);
            last_rrdy_pin_cycle[port] = line_cycle;
          end
          RX_BB_SCR: model[port].rx_bb_scr(line_cycle);
          RX_BB_SCS: model[port].rx_bb_scs();
          RX_R_RDY_BB_SCR: begin
            model[port].rx_rrdy(line_cycle);
            last_rrdy_pin_cycle[port] = line_cycle;
            model[port].rx_bb_scr(line_cycle);
          end
          RX_FRAME_BB_SCS: begin
            model[port].rx_frame();
            model[port].rx_bb_scs();
          end
          default: model[port].rx_frame();
        endcase
      end
    if (rx_rdy_req[port])
      model[port].rdy_request();
  endfunction

  // REGISTER MASTER
  always @(negedge mclk)
    if (running) begin
      register_cycle++;
      if (!mrst_n)
        register_reset_cycles++;
      else
        register_reset_cycles = 0;
      if (register_reset_cycles > 3 && reg_ack)
        fail($sformatf("mclk %0d: reg_ack high in mrst_n", register_cycle));
    end

  // Four-phase access. Returns 0 when mrst_n cut it short.
  task automatic register_access(input bit write, input int port, input logic [7:0] offset,
                                 input logic [31:0] data, output logic [31:0] read_data, output bit done);
    int waited;
    while (register_busy)
      @(negedge mclk);
    register_busy = 1;
    done = 0;
    read_data = 0;
    waited = 0;
    while (reg_ack && mrst_n) begin
      @(negedge mclk);
      if (++waited > 2000) begin
        fail($sformatf("register port: reg_ack stays high before a request"));
        break;
      end
    end
    reg_we = write;
    reg_addr = {2'(port), offset};
    reg_wdata = write ? data : 32'(random.next());
    reg_req = 1;
    waited = 0;
    forever begin
      @(negedge mclk);
      if (!mrst_n)
        break;
      if (reg_ack) begin
        read_data = reg_rdata;
        done = 1;
        break;
      end
      if (++waited > 2000) begin
        fail($sformatf("register port: no reg_ack for %s of port %0d offset %02h", write ? "write" : "read", port,
                       offset));
        break;
      end
    end
    reg_req = 0;
    waited = 0;
    while (reg_ack && mrst_n) begin
      @(negedge mclk);
      if (++waited > 2000) begin
        fail($sformatf("register port: reg_ack stays high after reg_req fell"));
        break;
      end
    end
    reg_we = 1'(random.below(2));
    reg_addr = 10'(random.next());
    reg_wdata = 32'(random.next());
    register_busy = 0;
  endtask

  // a write that the bench's models follow
  task automatic write_register(int port, logic [7:0] offset, logic [31:0] data);
    bit done;
    if (offset == REG_LINK_INIT && data[0])
      model[port].link_init();
    register_access(1, port, offset, data, write_data_returned, done);
    if (!done) begin
      registers.write_uncertain(port, offset, data);
      return;
    end
    registers.write(port, offset, data);
    apply_line_config(port);
  endtask

  // a write whose acknowledge must show the register's previous value
  task automatic write_register_checked(int port, logic [7:0] offset, logic [31:0] data);
    logic [31:0] previous;
    previous = RegisterModel::listed(offset) ? expected_read(port, offset) : 0;
    write_register(port, offset, data);
    if (write_data_returned !== previous)
      fail($sformatf("port %0d register %02h write returned %08h, expected the previous value %08h", port, offset,
                     write_data_returned, previous));
  endtask

  task automatic read_register(int port, logic [7:0] offset, output logic [31:0] data);
    bit done;
    register_access(0, port, offset, 0, data, done);
  endtask

  function automatic void apply_line_config(int port);
    model[port].set_credit_limit(registers.path[port][REG_CREDIT_LIMIT]);
    model[port].bb_sc_n = registers.path[port][REG_BB_SC_N];
    for (int index = 0; index < CLASSES; index++)
      model[port].cut_threshold[index] = registers.path[port][REG_CUT_THRESHOLD + index];
  endfunction

  function automatic logic [31:0] expected_read(int port, logic [7:0] offset);
    if (RegisterModel::writable(offset))
      return registers.path[port][offset];
    if (offset == REG_LINK_INIT)
      return model[port].link_init_value();
    return model[port].counter_value(offset);
  endfunction

  task automatic check_register(int port, logic [7:0] offset);
    logic [31:0] data;
    logic [31:0] wanted;
    read_register(port, offset, data);
    wanted = expected_read(port, offset);
    if (registers.uncertain[port][offset] && data == registers.alternative[port][offset]) begin
      registers.path[port][offset] = data;
      registers.uncertain[port][offset] = 0;
      apply_line_config(port);
      return;
    end
    registers.uncertain[port][offset] = 0;
    if (offset == REG_LINK_INIT) begin
      if (!model[port].link_init_matches(data))
        fail($sformatf("port %0d LINK_INIT reads %08h, expected bit 0 %0d and credit %0d to %0d", port, data,
                       model[port].link_written, model[port].credit_low, model[port].credit));
      return;
    end
    if (data !== wanted)
      fail($sformatf("port %0d register %02h reads %08h, expected %08h", port, offset, data, wanted));
  endtask

  task automatic check_all_registers();
    for (int port = 0; port < PORTS; port++)
      for (int offset = 0; offset < 8'h1B; offset++)
        if (RegisterModel::listed(8'(offset)))
          check_register(port, 8'(offset));
  endtask

  // RESETS
  // Each handler runs at the pin edge, before any clock sees it.
  function automatic void doom_frames(int port);
    FrameQueue queue;
    Frame frame;
    for (int index = 0; index < CLASSES; index++) begin
      queue = model[port].expected[index];
      foreach (queue.items[position]) begin
        frame = queue.items[position];
        if (!frame.doomed) begin
          frame.doomed = 1;
          in_block[port][index]--;
        end
      end
    end
  endfunction

  function automatic void fabric_reset_asserted();
    for (int port = 0; port < PORTS; port++) begin
      doom_frames(port);
      if (current[port] != null && current[port].started)
        current[port] = null;
      for (int index = 0; index < CLASSES; index++)
        held[port][index] = 0;
    end
  endfunction

  function automatic void peer_reset(int port);
    rx_stream[port] = new();
    rdy_due[port] = new();
    peer_window[port] = 0;
    peer_rrdy_sent[port] = 0;
    peer_took_frame[port] = 0;
    remote_sent[port] = 0;
  endfunction

  function automatic void line_reset_asserted();
    for (int port = 0; port < PORTS; port++) begin
      doom_frames(port);
      model[port].reset_line();
      peer_reset(port);
    end
  endfunction

  task automatic pulse_reset(bit fabric, bit line, bit register, real length_ns);
    string names;
    names = "";
    if (fabric)
      names = {names, " frst_n"};
    if (line)
      names = {names, " lrst_n"};
    if (register)
      names = {names, " mrst_n"};
    if (trace_port >= 0)
      note($sformatf("reset%s for %0.1f ns at lclk %0d", names, length_ns, line_cycle));
    if (fabric) begin
      frst_n = 0;
      fabric_reset_asserted();
    end
    if (line) begin
      lrst_n = 0;
      line_reset_asserted();
    end
    if (register) begin
      mrst_n = 0;
      registers.reset_copies();
    end
    #(length_ns * 1ns);
    release_resets(fabric, line, register);
  endtask

  function automatic void release_resets(bit fabric, bit line, bit register);
    if (fabric) begin
      frst_n = 1;
      registers.resend(1);
    end
    if (line) begin
      lrst_n = 1;
      registers.resend(0);
      for (int port = 0; port < PORTS; port++)
        apply_line_config(port);
    end
    if (register)
      mrst_n = 1;
  endfunction

  // WAITS
  task automatic wait_lclk(int count);
    repeat (count) @(negedge lclk);
  endtask

  task automatic wait_fclk(int count);
    repeat (count) @(negedge fclk);
  endtask

  // poll until the line and fabric domains of a port have their configuration
  task automatic wait_configured(int port);
    logic [31:0] data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(port, REG_CREDIT_LIMIT, data);
      if (data == registers.path[port][REG_CREDIT_LIMIT]) begin
        read_register(port, REG_FILL_THRESHOLD, data);
        if (data == registers.path[port][REG_FILL_THRESHOLD])
          return;
      end
    end
    fail($sformatf("port %0d: configuration not back after reset", port));
  endtask

  task automatic link_init(int port, bit check = 1);
    logic [31:0] data;
    peer_reset(port);
    write_register(port, REG_LINK_INIT, 1);
    if (!check)
      return;
    read_register(port, REG_LINK_INIT, data);
    if (!model[port].link_init_matches(data))
      fail($sformatf("port %0d: LINK_INIT reads %08h after the write, expected %08h", port, data,
                     model[port].link_init_value()));
  endtask

  task automatic wait_credits(int timeout_ns);
    realtime deadline;
    bit full;
    deadline = $realtime + timeout_ns * 1ns;
    forever begin
      full = 1;
      for (int port = 0; port < PORTS; port++)
        for (int index = 0; index < CLASSES; index++)
          if (held[port][index] != BOUNDARY_DEPTH)
            full = 0;
      if (full)
        break;
      if ($realtime > deadline) begin
        for (int port = 0; port < PORTS; port++)
          for (int index = 0; index < CLASSES; index++)
            if (held[port][index] != BOUNDARY_DEPTH)
              fail($sformatf("port %0d class %0d: fabric holds %0d credits after traffic stopped, expected %0d",
                             port, index, held[port][index], BOUNDARY_DEPTH));
        break;
      end
      wait_fclk(16);
    end
  endtask

  function automatic bit port_quiet(int port);
    return fabric_queue[port].items.size() == 0 && current[port] == null && model[port].pending_frames() == 0 &&
           rx_stream[port].items.size() == 0 && rdy_due[port].items.size() == 0 &&
           (model[port].sent_rrdy == model[port].owed || !model[port].link_up) && !model[port].in_frame;
  endfunction

  // all frames sent, all primitives out, all credits back
  task automatic drain(int timeout_ns);
    realtime deadline;
    bit quiet;
    deadline = $realtime + timeout_ns * 1ns;
    forever begin
      quiet = 1;
      for (int port = 0; port < PORTS; port++)
        if (!port_quiet(port))
          quiet = 0;
      if (quiet)
        break;
      if ($realtime > deadline) begin
        for (int port = 0; port < PORTS; port++)
          if (!port_quiet(port))
            fail($sformatf("port %0d: traffic did not drain: %0d frames to offer, %0d expected on the line, R_RDY %0d of %0d sent, credit %0d",
                           port, fabric_queue[port].items.size() + (current[port] != null), model[port].pending_frames(),
                           model[port].sent_rrdy, model[port].owed, model[port].credit));
        break;
      end
      wait_lclk(32);
    end
    wait_lclk(64);
    for (int port = 0; port < PORTS; port++)
      void'(model[port].purge_doomed());
    wait_credits(4000);
  endtask

  // TRAFFIC
  function automatic Frame make_frame(int port, int class_code, int length);
    Frame frame;
    frame = new(port, class_code, random.below(2), random.below(2), 1'(random.below(2)), length, random);
    return frame;
  endfunction

  function automatic void send(Frame frame);
    FrameQueue queue;
    queue = fabric_queue[frame.port];
    queue.items.push_back(frame);
  endfunction

  function automatic void send_random(int port, int count, int shortest, int longest);
    Frame frame;
    for (int number = 0; number < count; number++) begin
      frame = make_frame(port, random.below(4), random.range(shortest, longest));
      send(frame);
    end
  endfunction

  // enough traffic that every ring wraps more than once in the run
  task automatic top_up_rings();
    Frame frame;
    FrameQueue queue;
    longint planned;
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < CLASSES; index++) begin
        planned = ring_words[port][index];
        queue = fabric_queue[port];
        foreach (queue.items[position])
          if (queue.items[position].index == index)
            planned += queue.items[position].length();
        while (planned < 300) begin
          frame = make_frame(port, index, 150);
          send(frame);
          planned += 150;
        end
      end
  endtask

  task automatic remote_traffic(int port, int count, int spacing, int lost_percent);
    int mode;
    for (int number = 0; number < count; number++) begin
      mode = REMOTE_GOOD;
      if (random.chance(lost_percent))
        mode = 1 + random.below(3);
      remote_frame(port, mode, line_cycle + 1);
      wait_lclk(spacing);
    end
  endtask

  // RUN START AND END
  task automatic start_run();
    int order;
    fork
      run_fclk();
      run_lclk(random.below(1107));
      run_mclk(random.below(10000));
      run_tclk(random.below(10000));
    join_none
    wait_fclk(2);
    running = 1;

    // power-up reset, released in a random order
    #(random.range(120, 200) * 1ns);
    order = random.below(6);
    for (int step = 0; step < 3; step++) begin
      case ((order + step) % 3)
        0: release_resets(1, 0, 0);
        1: release_resets(0, 1, 0);
        default: release_resets(0, 0, 1);
      endcase
      #(random.range(0, 30) * 1ns);
    end
    for (int port = 0; port < PORTS; port++)
      wait_configured(port);
  endtask

  // Power-up reset of all three pins at their minimum lengths, counted from
  // time 0, and a register write in the first mclk cycle after the last
  // pin rises.
  task automatic start_minimum_run();
    fork
      run_fclk();
      run_lclk(random.below(1107));
      run_mclk(random.below(10000));
      run_tclk(random.below(10000));
    join_none
    wait_fclk(2);
    running = 1;
    #((64.0 - $realtime) * 1ns);
    release_resets(1, 1, 0);
    #36ns;
    fork
      release_resets(0, 0, 1);
      first_cycle_accesses(0, REG_CUT_THRESHOLD + 8'(random.below(CLASSES)), random.range(24, 40));
    join
    for (int port = 0; port < PORTS; port++)
      wait_configured(port);
  endtask

  task automatic bring_up();
    for (int port = 0; port < PORTS; port++)
      link_init(port);
    wait_credits(2000);
  endtask

  task automatic finish_run();
    top_up_rings();
    drain(60000);
    check_all_registers();
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < CLASSES; index++)
        if (ring_words[port][index] <= 256)
          fail($sformatf("port %0d class %0d: only %0d words through the ring", port, index, ring_words[port][index]));
    for (int port = 0; port < PORTS; port++)
      note($sformatf("port %0d: %0d frames on the line, %0d cut short, %0d receive events, credit %0d", port,
                     model[port].eof_count, model[port].aborted_count, rx_pulses[port], model[port].credit));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // TESTS
  // WORKLOAD
  // Back-to-back full frames on every port, one R_RDY owed and one
  // returned per frame, BB_SC_N 2 both ways.
  task automatic test_workload();
    int order[3];
    int swap;
    int held_index;
    real worst;
    real mean;
    for (int port = 0; port < PORTS; port++)
      write_register(port, REG_BB_SC_N, 2);
    bring_up();
    for (int port = 0; port < PORTS; port++) begin
      peer_delay_low[port] = 40;
      peer_delay_high[port] = 120;
      rdy_delay_low[port] = 30;
      rdy_delay_high[port] = 100;
      for (int frame_number = 0; frame_number < 20; frame_number++) begin
        Frame frame;
        if (frame_number % 3 == 0) begin
          order = '{0, 1, 2};
          for (int index = 2; index > 0; index--) begin
            held_index = random.below(index + 1);
            swap = order[index];
            order[index] = order[held_index];
            order[held_index] = swap;
          end
        end
        frame = make_frame(port, order[frame_number % 3], MAX_FABRIC_WORDS);
        frame.half = 0;
        frame.eof_code = random.below(2);
        frame.build();
        send(frame);
      end
    end
    fork
      remote_traffic(0, 20, 272, 0);
      remote_traffic(1, 20, 272, 0);
      remote_traffic(2, 20, 272, 0);
      remote_traffic(3, 20, 272, 0);
      wait_sofs(17, 40000);
    join

    // steady window from the fifth to the seventeenth SOF, where one R_RDY
    // owed per frame never lengthens the gap of seven words
    worst = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int number = 5; number <= 16; number++)
        if (sof_gaps[port].items[number] != 7)
          fail($sformatf("port %0d: gap of %0d words before frame %0d of the workload, expected 7", port,
                         sof_gaps[port].items[number], number));
      mean = real'(sof_cycles[port].items[16] - sof_cycles[port].items[4]) / 12.0;
      note($sformatf("port %0d: %0.2f line clocks per frame", port, mean));
      if (mean > worst)
        worst = mean;
    end
    $display("FIGURE lclk_per_frame %0.2f", worst);
  endtask

  task automatic wait_sofs(int count, int timeout_ns);
    realtime deadline;
    bit enough;
    deadline = $realtime + timeout_ns * 1ns;
    forever begin
      enough = 1;
      for (int port = 0; port < PORTS; port++)
        if (sof_cycles[port].items.size() < count)
          enough = 0;
      if (enough)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("fewer than %0d frames started on some port", count));
        return;
      end
      wait_lclk(64);
    end
  endtask

  // SHORT FRAMES
  // Zero BB credit holds the line until every boundary queue is full.
  task automatic test_short_frames();
    Frame frame;
    bit full;
    for (int port = 0; port < PORTS; port++) begin
      write_register(port, REG_CREDIT_LIMIT, 0);
      write_register(port, REG_BB_SC_N, 1);
    end
    bring_up();
    for (int port = 0; port < PORTS; port++)
      for (int round = 0; round < BOUNDARY_DEPTH + 8; round++)
        for (int index = 0; index < CLASSES; index++) begin
          frame = make_frame(port, index == 2 ? 2 + random.below(2) : index, 3);
          send(frame);
        end

    for (int attempt = 0; attempt < 400; attempt++) begin
      full = 1;
      for (int port = 0; port < PORTS; port++)
        for (int index = 0; index < CLASSES; index++)
          if (in_block[port][index] != BOUNDARY_DEPTH || held[port][index] != 0)
            full = 0;
      if (full)
        break;
      wait_fclk(16);
    end
    if (!full)
      fail("boundary queues did not fill with the line held");
    wait_lclk(300);
    for (int port = 0; port < PORTS; port++)
      if (model[port].sof_count != 0)
        fail($sformatf("port %0d: frames sent with zero BB credit", port));

    // release
    for (int port = 0; port < PORTS; port++) begin
      write_register(port, REG_CREDIT_LIMIT, 8);
      link_init(port, 0);
    end
    fork
      remote_traffic(0, 40, 12, 0);
      remote_traffic(1, 40, 12, 0);
      remote_traffic(2, 40, 12, 0);
      remote_traffic(3, 40, 12, 0);
    join

    // back-to-back short frames of mixed classes on ample credit
    drain(20000);
    for (int port = 0; port < PORTS; port++) begin
      write_register(port, REG_CREDIT_LIMIT, 64);
      link_init(port);
      send_random(port, 120, 3, 6);
    end
  endtask

  // R_RDY TO SOF
  task automatic test_credit();
    Frame frame;
    for (int port = 0; port < PORTS; port++) begin
      write_register(port, REG_CREDIT_LIMIT, 1);
      peer_auto[port] = 0;
    end
    bring_up();
    for (int port = 0; port < PORTS; port++)
      for (int number = 0; number < 40; number++) begin
        frame = make_frame(port, random.below(4), random.range(3, 6));
        send(frame);
      end
    fork
      credit_trials(0);
      credit_trials(1);
      credit_trials(2);
      credit_trials(3);
    join
    $display("FIGURE rrdy_to_sof_lclk %0d", figure_rrdy_to_sof);

    for (int port = 0; port < PORTS; port++) begin
      write_register(port, REG_CREDIT_LIMIT, 8);
      peer_auto[port] = 1;
      link_init(port, 0);
    end
  endtask

  function automatic bit frame_waiting(int port);
    FrameQueue queue;
    for (int index = 0; index < CLASSES; index++) begin
      queue = model[port].expected[index];
      foreach (queue.items[position])
        if (queue.items[position].fabric_done && line_cycle - queue.items[position].end_cycle > 40)
          return 1;
    end
    return 0;
  endfunction

  task automatic credit_trials(int port);
    int starts;
    int latency;
    longint target;
    while (model[port].eof_count < 1)
      wait_lclk(1);
    for (int trial = 0; trial < 34; trial++) begin
      while (!frame_waiting(port))
        wait_lclk(1);
      target = last_eof_cycle[port] + 6 + (trial * 7 + port) % 40;
      while (line_cycle < target)
        wait_lclk(1);
      starts = model[port].sof_count;

      // an R_RDY in either half of the line word
      if (trial % 2 == 1)
        rx_push(port, RX_R_RDY, 1, line_cycle + 1);
      rx_push(port, RX_R_RDY, 0, line_cycle + 1);
      for (int waited = 0; model[port].sof_count == starts; waited++) begin
        if (waited > 400) begin
          fail($sformatf("port %0d: no SOF 400 line clocks after an R_RDY with a frame waiting", port));
          return;
        end
        wait_lclk(1);
      end
      latency = int'(last_sof_cycle[port] - last_rrdy_pin_cycle[port]);
      if (latency > figure_rrdy_to_sof)
        figure_rrdy_to_sof = latency;
      if (latency > 10)
        fail($sformatf("port %0d: SOF %0d line clocks after the R_RDY at lclk %0d, at most 10 allowed", port, latency,
                       last_rrdy_pin_cycle[port]));
      while (model[port].in_frame)
        wait_lclk(1);
    end
  endtask

  // RECOVERY
  task automatic test_recovery();
    for (int port = 0; port < PORTS; port++)
      write_register(port, REG_BB_SC_N, port == 0 ? 1 : port == 1 ? 2 : 3);
    bring_up();
    fork
      recovery_port(0);
      recovery_port(1);
      recovery_port(2);
      recovery_port(3);
    join
  endtask

  task automatic drain_port(int port, int timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns * 1ns;
    while (!port_quiet(port)) begin
      if ($realtime > deadline) begin
        fail($sformatf("port %0d: traffic did not drain: %0d expected on the line, R_RDY %0d of %0d sent, credit %0d",
                       port, model[port].pending_frames(), model[port].sent_rrdy, model[port].owed,
                       model[port].credit));
        return;
      end
      wait_lclk(16);
    end
    wait_lclk(40);
  endtask

  task automatic check_recovery_registers(int port);
    check_register(port, REG_LINK_INIT);
    check_register(port, REG_CREDIT_RECOVERED);
    check_register(port, REG_RRDY_RECOVERED);
  endtask

  task automatic recovery_port(int port);
    int window;
    int recovered_before;
    window = 1 << model[port].bb_sc_n;

    // lost R_RDYs come back with the next BB_SCr
    recovered_before = model[port].credit_recovered;
    peer_lose_rrdy[port] = window > 2 ? 2 : 1;
    send_random(port, 3 * window, 3, 12);
    drain_port(port, 20000);
    if (model[port].credit_recovered - recovered_before != (window > 2 ? 2 : 1))
      fail($sformatf("port %0d: lost R_RDYs not all recovered", port));
    if (model[port].credit != model[port].credit_limit)
      fail($sformatf("port %0d: credit %0d after recovery, limit %0d", port, model[port].credit,
                     model[port].credit_limit));
    check_recovery_registers(port);

    // frames lost at the peer come back as extra R_RDYs after BB_SCs
    peer_lose_frames[port] = window > 2 ? 2 : 1;
    send_random(port, 3 * window, 3, 12);
    drain_port(port, 20000);
    check_recovery_registers(port);

    // lost BB_SCr, lost frames and R_RDYs together
    peer_lose_bb_scr[port] = 1;
    peer_lose_rrdy[port] = 1;
    send_random(port, 4 * window, 3, 30);
    drain_port(port, 30000);
    check_recovery_registers(port);

    // remote frames lost, damaged SOF, damaged EOF, one BB_SCs lost
    remote_lose_bb_scs[port] = 1;
    remote_traffic(port, 4 * window, 4, 40);
    drain_port(port, 20000);
    check_recovery_registers(port);

    // events in one line word, both orders
    same_word_cases(port);

    // R_RDY backlog lengthens the gap
    for (int backlog = 3; backlog <= 13; backlog += 5)
      backlog_case(port, backlog);

    // windows longer than 256 events, closed with the BB_SC first or second in its word
    large_window_case(port, port == 0 ? 9 : port == 1 ? 11 : port == 2 ? 12 : 10, 0);
    large_window_case(port, port == 0 ? 10 : port == 1 ? 9 : port == 2 ? 11 : 12, 1);

    // frame windows whose count carries into bit 8
    frame_carry_case(port, port == 0 ? 9 : port == 1 ? 9 : port == 2 ? 10 : 12);
  endtask

  // mostly R_RDYs and frames, now and then a BB_SC in either half
  function automatic int window_event();
    int draw;
    draw = random.below(400);
    if (draw == 0)
      return RX_BB_SCR;
    if (draw == 1)
      return RX_BB_SCS;
    if (draw == 2)
      return RX_R_RDY_BB_SCR;
    if (draw == 3)
      return RX_FRAME_BB_SCS;
    return draw % 2 == 0 ? RX_R_RDY : RX_FRAME;
  endfunction

  // Hundreds of events in one window, both ways, then the BB_SC that closes
  // it. The limit is raised above the credit first, so that every returned
  // credit shows in the available credit.
  task automatic large_window_case(int port, int bb_sc_n, bit event_first);
    int count;
    write_register(port, REG_BB_SC_N, bb_sc_n);
    write_register(port, REG_CREDIT_LIMIT, 1);
    peer_auto[port] = 0;
    link_init(port);
    send_random(port, 1, 3, 4);
    drain_port(port, 4000);
    write_register(port, REG_CREDIT_LIMIT, 4095);
    for (int round = 0; round < 2; round++) begin
      count = random.range(600, 900);
      for (int event_number = 0; event_number < count; event_number += 2) begin
        rx_push(port, window_event(), 0, line_cycle + 1);
        rx_push(port, window_event(), 0, line_cycle + 1);
        wait_lclk(1);
      end
      if (event_first) begin
        inject(port, RX_R_RDY, RX_BB_SCR);
        inject(port, RX_FRAME, RX_BB_SCS);
      end
      else begin
        inject(port, RX_BB_SCR, RX_R_RDY);
        inject(port, RX_BB_SCS, RX_FRAME);
      end
      inject(port, round == 0 ? RX_R_RDY_BB_SCR : -1, round == 0 ? -1 : RX_R_RDY_BB_SCR);
      inject(port, round == 0 ? -1 : RX_FRAME_BB_SCS, round == 0 ? RX_FRAME_BB_SCS : -1);
      drain_port(port, 60000);
      check_recovery_registers(port);
    end
    peer_auto[port] = 1;
    write_register(port, REG_BB_SC_N, 3);
    write_register(port, REG_CREDIT_LIMIT, 8);
    link_init(port);
  endtask

  // The windows above close on random BB_SCs every 200 events or so, so
  // their frame counts rarely pass 255. Here 256 or more frames arrive with
  // no BB_SCs between them, two to a line word, with the 256th in the first
  // half of its word in one round and in the second half in the other.
  task automatic frame_carry_case(int port, int bb_sc_n);
    int frames;
    write_register(port, REG_BB_SC_N, bb_sc_n);
    peer_auto[port] = 0;
    link_init(port);
    for (int round = 0; round < 2; round++) begin
      frames = 256 + 2 * random.range(0, 30);
      if (round == 1)
        inject(port, -1, RX_FRAME);
      for (int count = round; count < frames; count++)
        rx_push(port, RX_FRAME, 0, line_cycle + 1);
      while (rx_stream[port].items.size() != 0)
        wait_lclk(1);
      wait_lclk(3);
      if (model[port].frame_window < 256)
        fail($sformatf("port %0d: frame count of the window is %0d, the case needs 256 or more", port,
                       model[port].frame_window));
      if (round == 0)
        inject(port, RX_FRAME, RX_BB_SCS);
      else
        inject(port, RX_BB_SCS, -1);
      drain_port(port, 20000);
      check_recovery_registers(port);
    end
    peer_auto[port] = 1;
    write_register(port, REG_BB_SC_N, 3);
    link_init(port);
  endtask

  // Inject receive events by hand, two to a line word where asked.
  task automatic inject(int port, int first_kind, int second_kind);
    while (rx_stream[port].items.size() != 0)
      wait_lclk(1);
    rx_push(port, first_kind < 0 ? RX_R_RDY : first_kind, first_kind < 0, line_cycle + 1);
    if (second_kind >= 0)
      rx_push(port, second_kind, 0, line_cycle + 1);
    wait_lclk(3);
  endtask

  task automatic same_word_cases(int port);
    int window;
    window = 1 << model[port].bb_sc_n;
    peer_auto[port] = 0;
    for (int order = 0; order < 2; order++) begin
      // spend all credit so that returns show
      send_random(port, model[port].credit, 3, 5);
      drain_port(port, 20000);
      if (model[port].credit != 0)
        fail($sformatf("port %0d: credit %0d after spending it", port, model[port].credit));

      // R_RDYs up to one short of the window, then R_RDY and BB_SCr in one word
      for (int count = 0; count < window - 1; count++)
        inject(port, RX_R_RDY, -1);
      if (order == 0)
        inject(port, RX_R_RDY, RX_BB_SCR);
      else
        inject(port, RX_BB_SCR, RX_R_RDY);
      wait_lclk(10);
      check_recovery_registers(port);

      // frames received and BB_SCs in one word
      for (int count = 0; count < window - 2; count++)
        inject(port, RX_FRAME, -1);
      if (order == 0)
        inject(port, RX_FRAME, RX_BB_SCS);
      else
        inject(port, RX_BB_SCS, RX_FRAME);
      drain_port(port, 4000);
      check_recovery_registers(port);

      // the same pairs again in the other half-word positions
      inject(port, -1, RX_R_RDY);
      inject(port, RX_BB_SCR, -1);
      inject(port, -1, RX_FRAME);
      inject(port, RX_BB_SCS, -1);
      drain_port(port, 4000);
      check_recovery_registers(port);
    end
    peer_auto[port] = 1;
    link_init(port);
  endtask

  task automatic backlog_case(int port, int backlog);
    Frame long_frame;
    Frame short_frame;
    int rrdy_before;
    int primitives;
    int gap;
    int expected_gap;
    bit bb_scs;
    long_frame = make_frame(port, 1, 200);
    short_frame = make_frame(port, 1, 3);
    send(long_frame);
    send(short_frame);
    while (!short_frame.fabric_done)
      wait_fclk(1);
    if (long_frame.sof_cycle < 0 || long_frame.outcome != 0)
      fail($sformatf("port %0d: backlog case lost its timing, first frame not on the line", port));

    // the backlog owed before the first frame ends
    rrdy_before = model[port].rrdy_since_init;
    for (int count = 0; count < backlog; count++)
      rdy_push(port, line_cycle + 1 + count);
    bb_scs = model[port].bb_sc_n != 0 && model[port].frames_since_init % model[port].window() == 0;
    primitives = backlog + (bb_scs ? 1 : 0);
    if (model[port].bb_sc_n != 0)
      primitives += (rrdy_before + backlog) / model[port].window() - rrdy_before / model[port].window();
    while (short_frame.sof_cycle < 0)
      wait_lclk(1);

    // smallest gap of at least six words with room for the primitives and two IDLEs
    expected_gap = primitives + 2 > 6 ? primitives + 2 : 6;
    if ((model[port].last_eof_index + expected_gap + 1) % 2 != 0)
      expected_gap++;
    gap = model[port].last_gap;
    if (model[port].last_gap_primitives != primitives || gap != expected_gap)
      fail($sformatf("port %0d: gap of %0d words with %0d primitive signals after a backlog of %0d, expected %0d with %0d",
                     port, gap, model[port].last_gap_primitives, backlog, expected_gap, primitives));
    drain_port(port, 4000);
  endtask

  // DELIMITERS AND CUT-THROUGH
  task automatic test_delimiters();
    Frame frame;
    Frame long_frames[$];
    int combination;
    bring_up();
    for (int port = 0; port < PORTS; port++) begin
      idle_low[port] = 0;
      idle_high[port] = 6;
    end

    // every class code, SOF code, EOF code and half flag
    for (int class_code = 0; class_code < 4; class_code++)
      for (int sof = 0; sof < 2; sof++)
        for (int eof = 0; eof < 4; eof++)
          for (int half = 0; half < 2; half++) begin
            combination = ((class_code * 2 + sof) * 4 + eof) * 2 + half;
            frame = new(combination % PORTS, class_code, sof, eof, 1'(half), random.range(3, 24), random);
            send(frame);
          end

    // cut-through frames ended EOFni and EOFa, and the longest frames
    for (int port = 0; port < PORTS; port++) begin
      frame = new(port, random.below(4), random.below(2), 2, 1'(random.below(2)), 200, random);
      long_frames.push_back(frame);
      send(frame);
      frame = new(port, random.below(4), random.below(2), 3, 1'(random.below(2)), 200, random);
      long_frames.push_back(frame);
      send(frame);
      frame = new(port, random.below(4), random.below(2), random.below(2), 1, MAX_FABRIC_WORDS, random);
      long_frames.push_back(frame);
      send(frame);
    end
    drain(40000);
    foreach (long_frames[position])
      if (long_frames[position].sof_cycle < 0 || long_frames[position].sof_cycle >= long_frames[position].end_cycle)
        fail($sformatf("%s did not start before its last word arrived", long_frames[position].name()));
      else if (long_frames[position].outcome != 1)
        fail($sformatf("%s not sent whole", long_frames[position].name()));

    // fabric underrun after cut-through has begun
    fork
      underrun_case(0);
      underrun_case(1);
      underrun_case(2);
      underrun_case(3);
    join

    // class priority as the discard of an underrun's tail ends
    fork
      discard_priority_case(0);
      discard_priority_case(1);
      discard_priority_case(2);
      discard_priority_case(3);
    join

    // cut-through threshold at its edge
    fork
      cut_probe(0, 0, 8);
      cut_probe(1, 1, 40);
      cut_probe(2, 2, 120);
      cut_probe(3, 0, 77);
    join
  endtask

  task automatic underrun_case(int port);
    Frame frame;
    int aborted;
    aborted = model[port].aborted_count;
    frame = new(port, random.below(4), random.below(2), random.below(3), 1'(random.below(2)), 100, random);
    frame.may_abort = 1;
    frame.pause_after = 40;
    frame.pause_cycles = 400;
    send(frame);
    drain_port(port, 8000);
    if (frame.outcome != 2)
      fail($sformatf("port %0d: underrun frame not ended EOFa by the block (outcome %0d)", port, frame.outcome));
    if (model[port].aborted_count != aborted + 1)
      fail($sformatf("port %0d: underrun not counted", port));
    check_register(port, REG_FRAMES_ABORTED);
  endtask

  // A class F frame is cut by an underrun, and a class 2 frame and the next
  // class F frame follow its tail on the fabric at once. Both are queued
  // long before the last discarded word is popped, because the line pops
  // the tail more slowly than the fabric sends it, so class F must start
  // first. An encoder that granted in the two cycles after that pop, while
  // class F's eligible flag still describes the cut frame, sends class 2
  // first.
  task automatic discard_priority_case(int port);
    Frame cut_frame;
    Frame lower_frame;
    Frame next_frame;
    int idle_limit;
    drain_port(port, 8000);
    idle_limit = idle_high[port];
    idle_high[port] = 0;
    cut_frame = make_frame(port, 0, 200);
    cut_frame.may_abort = 1;
    cut_frame.pause_after = 40;
    cut_frame.pause_cycles = 400;
    lower_frame = make_frame(port, 1, 3);
    next_frame = make_frame(port, 0, 3);
    send(cut_frame);
    send(lower_frame);
    send(next_frame);
    drain_port(port, 8000);
    if (cut_frame.outcome != 2)
      fail($sformatf("port %0d: underrun frame not ended EOFa by the block (outcome %0d)", port, cut_frame.outcome));
    if (next_frame.sof_cycle < 0 || lower_frame.sof_cycle < 0 || next_frame.sof_cycle > lower_frame.sof_cycle)
      fail($sformatf("port %0d: after the discarded tail class F started at %0d and class 2 at %0d, expected class F first",
                     port, next_frame.sof_cycle, lower_frame.sof_cycle));
    idle_high[port] = idle_limit;
  endtask

  // A frame paused one word short of the threshold must wait, and one
  // paused at the threshold must start and then be ended EOFa.
  task automatic cut_probe(int port, int index, int written);
    Frame frame;
    int effective;
    effective = clamp(written, 8, 120);
    drain_port(port, 8000);
    write_register(port, REG_CUT_THRESHOLD + 8'(index), written);
    for (int step = 0; step < 2; step++) begin
      frame = new(port, index, random.below(2), random.below(2), 1'(random.below(2)), effective + 30, random);
      frame.may_abort = 1;
      frame.pause_after = effective - 1 + step;
      frame.pause_cycles = 300;
      send(frame);
      while (frame.words_sent < frame.pause_after)
        wait_fclk(1);
      wait_fclk(250);
      if (step == 0 && frame.sof_cycle >= 0)
        fail($sformatf("port %0d class %0d: frame started with %0d words queued, cut threshold %0d written %0d", port,
                       index, frame.words_sent, effective, written));
      if (step == 1 && frame.sof_cycle < 0)
        fail($sformatf("port %0d class %0d: frame not started with %0d words queued, cut threshold %0d written %0d",
                       port, index, frame.words_sent, effective, written));
      drain_port(port, 8000);
      if (frame.outcome != (step == 0 ? 1 : 2))
        fail($sformatf("port %0d class %0d: paused frame outcome %0d at cut threshold %0d", port, index, frame.outcome,
                       effective));
    end
    write_register(port, REG_CUT_THRESHOLD + 8'(index), RESET_CUT_THRESHOLD);
  endtask

  // PCS PACING
  task automatic test_pcs_pacing();
    for (int port = 0; port < PORTS; port++)
      write_register(port, REG_BB_SC_N, port % 2 == 0 ? 1 : 3);
    bring_up();
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 50;
    ready_mode[1] = READY_BURSTY;
    burst_on_max[1] = 20;
    burst_off_max[1] = 20;
    ready_mode[2] = READY_RANDOM;
    ready_percent[2] = 85;
    ready_mode[3] = READY_BURSTY;
    burst_on_max[3] = 8;
    burst_off_max[3] = 60;
    for (int port = 0; port < PORTS; port++) begin
      idle_low[port] = 0;
      idle_high[port] = port * 10;
      send_random(port, 24, 3, MAX_FABRIC_WORDS);
    end
    fork
      remote_traffic(0, 60, 40, 10);
      remote_traffic(1, 60, 40, 10);
      remote_traffic(2, 60, 40, 10);
      remote_traffic(3, 60, 40, 10);
    join
    drain(60000);
    for (int port = 0; port < PORTS; port++)
      ready_mode[port] = READY_ALWAYS;
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] offsets[$];
    int port;

    // reset values, before any write
    check_all_registers();
    bring_up();

    // every writable register through its mask
    for (int number = 0; number < PORTS; number++)
      for (int offset = 0; offset < 8'h0B; offset++)
        if (RegisterModel::writable(8'(offset))) begin
          value = 32'(random.next());
          if (offset == REG_CREDIT_LIMIT)
            value[11:0] = 12'(random.range(1, 4095));
          write_register_checked(number, 8'(offset), value);
          check_register(number, 8'(offset));
        end
    for (int number = 0; number < PORTS; number++)
      for (int offset = 0; offset < 8'h0B; offset++)
        if (RegisterModel::writable(8'(offset)))
          write_register_checked(number, 8'(offset), RegisterModel::reset_value(8'(offset)));
    for (int number = 0; number < PORTS; number++)
      link_init(number);

    // unlisted addresses read 0 and ignore writes: all of one port, some of the others
    port = random.below(PORTS);
    for (int offset = 0; offset < 256; offset++)
      if (!RegisterModel::listed(8'(offset)))
        offsets.push_back(8'(offset));
    foreach (offsets[position]) begin
      write_register_checked(port, offsets[position], 32'(random.next()));
      read_register(port, offsets[position], data);
      if (data !== 0)
        fail($sformatf("port %0d unlisted offset %02h reads %08h", port, offsets[position], data));
    end
    for (int number = 0; number < PORTS; number++)
      if (number != port)
        foreach (offsets[position])
          if (random.chance(8) || offsets[position] == 8'hFF) begin
            write_register(number, offsets[position], 32'(random.next()));
            read_register(number, offsets[position], data);
            if (data !== 0)
              fail($sformatf("port %0d unlisted offset %02h reads %08h", number, offsets[position], data));
          end
    check_all_registers();

    // clamped thresholds, both ends, every class of every port
    fork
      cut_probes(0);
      cut_probes(1);
      cut_probes(2);
      cut_probes(3);
    join
    fork
      fill_probes(0);
      fill_probes(1);
      fill_probes(2);
      fill_probes(3);
    join

    // CREDIT_LIMIT below the available credit, and its field width
    for (int number = 0; number < PORTS; number++) begin
      write_register(number, REG_CREDIT_LIMIT, 3);
      check_register(number, REG_LINK_INIT);
      write_register(number, REG_CREDIT_LIMIT, 32'hFFFF_FFFF);
      check_register(number, REG_CREDIT_LIMIT);
      check_register(number, REG_LINK_INIT);
      link_init(number);
      write_register(number, REG_CREDIT_LIMIT, 8);
      check_register(number, REG_LINK_INIT);
    end

    // requests that meet
    fork
      link_init_meets(0);
      link_init_meets(1);
      counter_read_meets(2);
      counter_read_meets(3);
    join
    domain_reset_access();
  endtask

  task automatic cut_probes(int port);
    for (int index = 0; index < CLASSES; index++) begin
      cut_probe(port, index, (port + index) % 2 == 0 ? 0 : 7);
      cut_probe(port, index, (port + index) % 2 == 0 ? 255 : 121);
    end
  endtask

  // The reset value, a value below the clamp and one inside the range, each
  // with a frame left in the ring just below and well above the threshold.
  task automatic fill_probes(int port);
    int index;
    index = port % CLASSES;
    fill_probe(port, index, RESET_FILL_THRESHOLD, 88, 1);
    fill_probe(port, index, RESET_FILL_THRESHOLD, 112, 0);
    fill_probe(port, index, 40, 30, 1);
    fill_probe(port, index, 40, 64, 0);
    for (int step = 0; step < CLASSES; step++) begin
      fill_probe(port, (index + step) % CLASSES, 0, 12, 1);
      fill_probe(port, (index + step) % CLASSES, 0, 48, 0);
    end
  endtask

  // Owed credits come back only while the ring holds fewer words than the
  // fill threshold: a frame of known length is left in the ring after the
  // frame ahead of it leaves.
  task automatic fill_probe(int port, int index, int written, int length, bit returned);
    Frame first;
    Frame second;
    int held_before;
    drain_port(port, 8000);
    peer_auto[port] = 0;
    write_register(port, REG_FILL_THRESHOLD + 8'(index), written);
    write_register(port, REG_CREDIT_LIMIT, 0);
    first = make_frame(port, index, 3);
    second = make_frame(port, index, length);
    send(first);
    send(second);
    while (!second.fabric_done)
      wait_fclk(1);
    wait_fclk(100);
    write_register(port, REG_CREDIT_LIMIT, 1);
    held_before = held[port][index];
    inject(port, RX_R_RDY, -1);
    while (first.outcome == 0)
      wait_lclk(1);
    wait_fclk(300);
    if (returned && held[port][index] != held_before + 1)
      fail($sformatf("port %0d class %0d: no credit returned with %0d words in the ring, fill threshold written %0d",
                     port, index, length, written));
    if (!returned && held[port][index] != held_before)
      fail($sformatf("port %0d class %0d: credit returned with %0d words in the ring, fill threshold written %0d",
                     port, index, length, written));
    write_register(port, REG_CREDIT_LIMIT, 8);
    link_init(port, 0);
    drain_port(port, 8000);
    peer_auto[port] = 1;
    write_register(port, REG_FILL_THRESHOLD + 8'(index), RESET_FILL_THRESHOLD);
  endtask

  // LINK_INIT written while SOFs and R_RDYs go on: the credit ends at the limit.
  task automatic link_init_meets(int port);
    write_register(port, REG_CREDIT_LIMIT, 4);
    link_init(port);
    model[port].relaxed = 1;
    send_random(port, 60, 3, 8);
    for (int trial = 0; trial < 12; trial++) begin
      wait_lclk(random.range(10, 90));
      write_register(port, REG_LINK_INIT, 1);
    end
    drain_port(port, 20000);
    wait_lclk(200);
    model[port].relaxed = 0;
    model[port].credit = model[port].credit_limit;
    check_register(port, REG_LINK_INIT);
    write_register(port, REG_CREDIT_LIMIT, 8);
    link_init(port);
  endtask

  // Counter snapshots taken while frames go out lie between the counts
  // before the request and after the acknowledge.
  task automatic counter_read_meets(int port);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    int index;
    bit words;
    Frame head;
    FrameQueue queue;
    send_random(port, 50, 3, 40);
    for (int trial = 0; trial < 24; trial++) begin
      wait_lclk(random.range(0, 40));
      index = random.below(CLASSES);
      words = random.below(2);
      low = words ? model[port].words[index] : model[port].frames[index];
      read_register(port, (words ? REG_WORDS : REG_FRAMES) + 8'(2 * index), data);
      if (words) begin
        high = model[port].words[index];
        if (model[port].in_frame && model[port].frame_index == index) begin
          queue = model[port].expected[index];
          head = queue.items.size() > 0 ? queue.items[0] : null;
          if (head != null)
            high += 32'(head.line_words());
        end
      end
      else
        high = model[port].sofs[index];
      if (data < low || data > high)
        fail($sformatf("port %0d: %s class %0d snapshot %0d outside %0d to %0d", port, words ? "WORDS" : "FRAMES",
                       index, data, low, high));
    end
    drain_port(port, 20000);
  endtask

  // A domain in reset answers 0, and a write to it lands with the re-send.
  task automatic domain_reset_access();
    logic [31:0] data;
    drain(20000);
    fork
      pulse_reset(0, 1, 0, 700);
      begin
        #200ns;
        read_register(1, REG_CREDIT_LIMIT, data);
        if (data !== 0)
          fail($sformatf("CREDIT_LIMIT of a port in lrst_n reads %08h", data));
        write_register(1, REG_CREDIT_LIMIT, 6);
        read_register(2, REG_FRAMES, data);
        if (data !== 0)
          fail($sformatf("FRAMES of a port in lrst_n reads %08h", data));
      end
    join
    after_line_reset();
    fork
      pulse_reset(1, 0, 0, 700);
      begin
        #200ns;
        read_register(3, REG_FILL_THRESHOLD + 1, data);
        if (data !== 0)
          fail($sformatf("FILL_THRESHOLD of a port in frst_n reads %08h", data));
        write_register(3, REG_FILL_THRESHOLD + 1, 50);
      end
    join
    for (int port = 0; port < PORTS; port++)
      wait_configured(port);
    check_register(1, REG_CREDIT_LIMIT);
    check_register(3, REG_FILL_THRESHOLD + 1);
  endtask

  // RESET HELPERS

  // keeps every port busy with mixed frames and receive traffic
  task automatic feeder(int port);
    int mode;
    while (feeding) begin
      if (fabric_queue[port].items.size() < 3)
        send_random(port, 1, 3, MAX_FABRIC_WORDS);
      if (lrst_n && model[port].link_up && !register_busy && random.chance(3)) begin
        mode = random.chance(90) ? REMOTE_GOOD : 1 + random.below(3);
        remote_frame(port, mode, line_cycle + 1);
      end
      wait_lclk(4);
    end
  endtask

  task automatic start_feeding();
    feeding = 1;
    fork
      feeder(0);
      feeder(1);
      feeder(2);
      feeder(3);
    join_none
  endtask

  task automatic after_line_reset();
    logic [31:0] data;
    for (int port = 0; port < PORTS; port++) begin
      wait_configured(port);
      read_register(port, REG_LINK_INIT, data);
      if (data !== 0)
        fail($sformatf("port %0d: LINK_INIT reads %08h after lrst_n, expected 0", port, data));
      link_init(port, 0);
    end
  endtask

  // wait for a port's fabric to send the last word of a frame
  task automatic wait_frame_end(int port);
    Frame frame;
    while (current[port] == null || current[port].length() > 40)
      wait_fclk(1);
    frame = current[port];
    while (!frame.fabric_done && current[port] == frame)
      wait_fclk(1);
  endtask

  task automatic first_cycle_accesses(int port, logic [7:0] offset, logic [31:0] value);
    @(negedge mclk);
    write_register(port, offset, value);
    wait_configured(port);
    check_register(port, offset);
  endtask

  task automatic random_rrdy_now(int port);
    rx_push(port, RX_R_RDY, 0, line_cycle, 1);
  endtask

  task automatic tail_drop_reset(int round);
    Frame frames[PORTS];
    for (int port = 0; port < PORTS; port++) begin
      while (current[port] != null || fabric_queue[port].items.size() != 0)
        wait_fclk(1);
      frames[port] = make_frame(port, (port + round) % CLASSES, 250);
      send(frames[port]);
    end
    for (int port = 0; port < PORTS; port++)
      while (frames[port].words_sent < 20)
        wait_fclk(1);
    pulse_reset(0, 1, 0, 64);
    after_line_reset();
    for (int port = 0; port < PORTS; port++)
      while (frames[port].words_sent < 100 + 30 * round && current[port] == frames[port])
        wait_fclk(1);
    pulse_reset(1, 0, 0, 64);
    wait_lclk(300);
    for (int port = 0; port < PORTS; port++)
      send_random(port, 3, 3, 30);
    for (int port = 0; port < PORTS; port++)
      drain_port(port, 20000);
  endtask

  // RESET OF THE FABRIC DOMAIN
  task automatic test_reset_fabric();
    logic [31:0] value;
    for (int port = 0; port < PORTS; port++)
      write_register(port, REG_BB_SC_N, random.below(3));
    bring_up();
    start_feeding();
    wait_lclk(1500);

    // mid-traffic, minimum length
    pulse_reset(1, 0, 0, 64);
    wait_lclk(random.range(600, 900));

    // over a frame crossing into the line domain
    for (int offset = 0; offset < 16; offset++) begin
      wait_frame_end(offset % PORTS);
      wait_fclk(offset);
      pulse_reset(1, 0, 0, 64);
      wait_lclk(random.range(500, 700));
    end

    // over a register write handshake into the fabric domain
    for (int offset = 0; offset < 14; offset++) begin
      value = random.range(16, 128);
      fork
        write_register(offset % PORTS, REG_FILL_THRESHOLD + 8'(offset % CLASSES), value);
        begin
          #(offset * 4ns);
          pulse_reset(1, 0, 0, 64);
        end
      join
      wait_configured(offset % PORTS);
      check_register(offset % PORTS, REG_FILL_THRESHOLD + 8'(offset % CLASSES));
      wait_lclk(random.range(200, 400));
    end

    // frst_n while the tail of a frame cut by lrst_n is being dropped
    feeding = 0;
    for (int round = 0; round < 3; round++)
      tail_drop_reset(round);
    start_feeding();

    // a register write, an R_RDY and a fabric word in the first cycle after
    frst_n = 0;
    fabric_reset_asserted();
    #64ns;
    fork
      begin
        release_resets(1, 0, 0);
        random_rrdy_now(0);
      end
      first_cycle_accesses(1, REG_FILL_THRESHOLD + 2, 33);
    join
    wait_lclk(600);
    feeding = 0;
  endtask

  // Each port offers a frame of one class that starts this many fclk cycles
  // after lrst_n falls, or before it when negative.
  task automatic first_word_reset(int index, int offset);
    Frame frames[PORTS];
    for (int port = 0; port < PORTS; port++) begin
      while (current[port] != null || fabric_queue[port].items.size() != 0)
        wait_fclk(1);
      fabric_enable[port] = 0;
      frames[port] = make_frame(port, index, random.range(3, 40));
      send(frames[port]);
    end
    wait_fclk(4);
    if (offset < 0) begin
      for (int port = 0; port < PORTS; port++)
        fabric_enable[port] = 1;
      wait_fclk(-offset);
    end
    fork
      pulse_reset(0, 1, 0, 64);
      begin
        if (offset >= 0) begin
          wait_fclk(offset);
          for (int port = 0; port < PORTS; port++)
            fabric_enable[port] = 1;
        end
      end
    join
    after_line_reset();
  endtask

  // RESET OF THE LINE DOMAIN
  task automatic test_reset_line();
    logic [31:0] value;
    for (int port = 0; port < PORTS; port++)
      write_register(port, REG_BB_SC_N, random.below(3));
    bring_up();
    start_feeding();
    wait_lclk(1500);

    // mid-traffic, minimum length
    pulse_reset(0, 1, 0, 64);
    after_line_reset();
    wait_lclk(random.range(600, 900));

    // over a frame crossing into the line domain
    for (int offset = 0; offset < 12; offset++) begin
      wait_frame_end(offset % PORTS);
      wait_fclk(offset);
      pulse_reset(0, 1, 0, 64);
      after_line_reset();
      wait_lclk(random.range(300, 500));
    end

    // over the first word of a frame of each class entering the queues
    feeding = 0;
    wait_lclk(10);
    for (int pass = 0; pass < 2; pass++)
      for (int offset = -6; offset <= 6; offset++)
        first_word_reset((offset + 6 + pass) % CLASSES, offset);
    start_feeding();

    // over a register write handshake into the line domain
    for (int offset = 0; offset < 12; offset++) begin
      value = random.range(4, 12);
      fork
        write_register(offset % PORTS, REG_CREDIT_LIMIT, value);
        begin
          #(offset * 4ns);
          pulse_reset(0, 1, 0, 64);
        end
      join
      after_line_reset();
      check_register(offset % PORTS, REG_CREDIT_LIMIT);
      wait_lclk(random.range(200, 400));
    end

    // a register write, an R_RDY and a fabric word in the first cycle after
    lrst_n = 0;
    line_reset_asserted();
    #64ns;
    fork
      begin
        release_resets(0, 1, 0);
        random_rrdy_now(2);
      end
      first_cycle_accesses(3, REG_CREDIT_LIMIT, 7);
    join
    after_line_reset();
    wait_lclk(600);
    feeding = 0;
  endtask

  // RESET OF THE REGISTER DOMAIN, AND ALL THREE TOGETHER
  task automatic test_reset_register();
    logic [31:0] value;
    logic [7:0] offset;
    int port;
    bring_up();
    start_feeding();
    wait_lclk(1000);

    // mid-traffic with a write in flight, swept over its handshake
    for (int step = 0; step < 14; step++) begin
      port = step % PORTS;
      offset = REG_FILL_THRESHOLD + 8'(step % CLASSES);
      value = random.range(16, 128);
      fork
        write_register(port, offset, value);
        begin
          #(step * 5ns);
          pulse_reset(0, 0, 1, 100);
        end
      join
      check_register(port, offset);
      wait_lclk(random.range(100, 300));
    end

    // a read in the first cycle after
    mrst_n = 0;
    registers.reset_copies();
    #100ns;
    fork
      release_resets(0, 0, 1);
      begin
        @(negedge mclk);
        check_register(1, REG_CUT_THRESHOLD);
      end
    join

    // every writable register re-sent after both data-path resets
    feeding = 0;
    drain(40000);
    for (int port = 0; port < PORTS; port++) begin
      write_register(port, REG_CREDIT_LIMIT, random.range(4, 12));
      write_register(port, REG_BB_SC_N, random.range(0, 3));
      for (int index = 0; index < CLASSES; index++) begin
        write_register(port, REG_FILL_THRESHOLD + 8'(index), random.range(16, 128));
        write_register(port, REG_CUT_THRESHOLD + 8'(index), random.range(24, 40));
      end
    end
    pulse_reset(1, 1, 0, 64);
    after_line_reset();
    for (int port = 0; port < PORTS; port++)
      for (int offset = 0; offset < 8'h0B; offset++)
        if (RegisterModel::writable(8'(offset)))
          check_register(port, 8'(offset));
    start_feeding();

    // all three at minimum length, overlapping in a random order
    for (int round = 0; round < 3; round++) begin
      fork
        begin
          #(random.range(0, 40) * 1ns);
          pulse_reset(1, 0, 0, 64);
        end
        begin
          #(random.range(0, 40) * 1ns);
          pulse_reset(0, 1, 0, 64);
        end
        begin
          #(random.range(0, 40) * 1ns);
          pulse_reset(0, 0, 1, 100);
        end
      join
      after_line_reset();
      wait_lclk(random.range(500, 800));
    end
    feeding = 0;
  endtask

  // RESETS FROM A RANDOM START
  // The run is meant to start from random register values (make
  // bench-random), which only the power-up reset clears. Each pin then
  // falls alone, and all three together, for its minimum length while
  // every port carries traffic, with a register access, an R_RDY or a
  // fabric word in the first cycle after the reset ends.
  task automatic test_random_reset();
    for (int port = 0; port < PORTS; port++)
      write_register(port, REG_BB_SC_N, random.below(3));
    bring_up();
    start_feeding();
    traffic_resumes("power-up reset");

    // frst_n alone
    frst_n = 0;
    fabric_reset_asserted();
    #64ns;
    fork
      begin
        release_resets(1, 0, 0);
        random_rrdy_now(random.below(PORTS));
      end
      first_cycle_accesses(random.below(PORTS), REG_FILL_THRESHOLD + 8'(random.below(CLASSES)), random.range(16, 128));
    join
    traffic_resumes("frst_n alone");

    // lrst_n alone
    lrst_n = 0;
    line_reset_asserted();
    #64ns;
    fork
      begin
        release_resets(0, 1, 0);
        random_rrdy_now(random.below(PORTS));
      end
      first_cycle_accesses(random.below(PORTS), REG_CREDIT_LIMIT, random.range(4, 12));
    join
    after_line_reset();
    traffic_resumes("lrst_n alone");

    // mrst_n alone
    mrst_n = 0;
    registers.reset_copies();
    #100ns;
    fork
      release_resets(0, 0, 1);
      begin
        @(negedge mclk);
        check_register(random.below(PORTS), REG_CUT_THRESHOLD + 8'(random.below(CLASSES)));
      end
    join
    traffic_resumes("mrst_n alone");

    // all three together, each for its own minimum length
    frst_n = 0;
    fabric_reset_asserted();
    lrst_n = 0;
    line_reset_asserted();
    mrst_n = 0;
    registers.reset_copies();
    #64ns;
    release_resets(1, 1, 0);
    #36ns;
    fork
      release_resets(0, 0, 1);
      first_cycle_accesses(random.below(PORTS), REG_CUT_THRESHOLD + 8'(random.below(CLASSES)), random.range(24, 40));
    join
    after_line_reset();
    traffic_resumes("all three resets");
    feeding = 0;
  endtask

  // Every port sends two more frames whole, then the traffic drains and
  // every credit must come back to the fabric. Traffic starts again, so
  // that the next reset falls amid frames.
  task automatic traffic_resumes(string phase);
    int whole[PORTS];
    bit done;
    for (int port = 0; port < PORTS; port++)
      whole[port] = model[port].eof_count - model[port].aborted_count;
    for (int waited = 0; waited < 400; waited++) begin
      done = 1;
      for (int port = 0; port < PORTS; port++)
        if (model[port].eof_count - model[port].aborted_count < whole[port] + 2)
          done = 0;
      if (done)
        break;
      wait_lclk(16);
    end
    for (int port = 0; port < PORTS; port++)
      if (model[port].eof_count - model[port].aborted_count < whole[port] + 2)
        fail($sformatf("port %0d: fewer than two frames sent whole after the %s", port, phase));
    feeding = 0;
    drain(40000);
    start_feeding();
    wait_lclk(random.range(200, 600));
  endtask

  // COUNTER CARRIES
  // A frame counter reaches bit 20 only after 2^20 frames, which no run can
  // send, and the sign-off bench may not reach inside the design. make
  // bench-counters binds a preload into the bench that sets every frame and
  // word counter near a carry, in the design and in the model, on
  // preload_request. The run is not listed in design.json.
  task automatic test_counter_carry();
    bring_up();
    wait_lclk(20);
    -> preload_request;
    wait_lclk(4);
    if (!counters_preloaded) begin
      fail("counter_carry: the counters were not preloaded, the run needs make bench-counters");
      return;
    end
    for (int port = 0; port < PORTS; port++)
      for (int round = 0; round < 4; round++)
        for (int index = 0; index < CLASSES; index++)
          send(make_frame(port, index, random.range(3, 8)));
    drain(20000);
    check_all_registers();
  endtask

  // MODEL COUNTEREXAMPLES
  // One case for each counterexample of the protocol models, in pairs on
  // the four ports.
  task automatic test_model_cases();
    bring_up();
    fork
      begin
        case_credit_at_sof(0);
        case_eligible_stale(0);
      end
      begin
        case_init_running(1);
        case_pipe_word_order(1);
      end
      begin
        case_bb_scr_late(2);
        case_bb_scs_late(2);
        case_count_by_eof(2);
      end
      begin
        case_three_losses(3);
        case_link_word_order(3);
      end
    join
  endtask

  task automatic set_link(int port, int limit, int bb_sc_n);
    drain_port(port, 20000);
    write_register(port, REG_CREDIT_LIMIT, limit);
    write_register(port, REG_BB_SC_N, bb_sc_n);
    link_init(port);
  endtask

  task automatic wait_starts(int port, int count, int timeout_cycles);
    for (int waited = 0; model[port].sof_count < count; waited++) begin
      if (waited > timeout_cycles) begin
        fail($sformatf("port %0d: %0d SOFs, expected %0d", port, model[port].sof_count, count));
        return;
      end
      wait_lclk(1);
    end
  endtask

  // credit taken at the SOF instead of the grant: exactly the limit goes out
  task automatic case_credit_at_sof(int port);
    int starts;
    peer_auto[port] = 0;
    for (int limit = 1; limit <= 3; limit += 2) begin
      set_link(port, limit, 0);
      starts = model[port].sof_count;
      for (int index = 0; index < CLASSES; index++)
        for (int count = 0; count < 2; count++)
          send(make_frame(port, index, 3));
      wait_lclk(300);
      if (model[port].sof_count - starts != limit)
        fail($sformatf("port %0d: %0d SOFs on credit %0d", port, model[port].sof_count - starts, limit));
      inject(port, RX_R_RDY, -1);
      wait_lclk(100);
      if (model[port].sof_count - starts != limit + 1)
        fail($sformatf("port %0d: %0d SOFs after one R_RDY on credit %0d", port, model[port].sof_count - starts, limit));
      write_register(port, REG_CREDIT_LIMIT, 8);
      link_init(port, 0);
      drain_port(port, 20000);
    end
    peer_auto[port] = 1;
  endtask

  // a stale eligible flag would send a frame twice; then priority F, 2, 3
  task automatic case_eligible_stale(int port);
    Frame frames[3];
    int starts;
    set_link(port, 3, 0);
    starts = model[port].sof_count;
    send(make_frame(port, 0, 3));
    wait_lclk(200);
    if (model[port].sof_count - starts != 1)
      fail($sformatf("port %0d: %0d SOFs for one frame", port, model[port].sof_count - starts));
    drain_port(port, 4000);

    peer_auto[port] = 0;
    write_register(port, REG_CREDIT_LIMIT, 0);
    for (int index = CLASSES - 1; index >= 0; index--) begin
      frames[index] = make_frame(port, index, 3);
      send(frames[index]);
    end
    while (!frames[0].fabric_done)
      wait_fclk(1);
    wait_lclk(100);
    write_register(port, REG_CREDIT_LIMIT, 3);
    inject(port, RX_R_RDY, RX_R_RDY);
    inject(port, RX_R_RDY, -1);
    drain_port(port, 4000);
    if (!(frames[0].sof_cycle < frames[1].sof_cycle && frames[1].sof_cycle < frames[2].sof_cycle))
      fail($sformatf("port %0d: classes started at %0d, %0d, %0d, expected class F first, then 2, then 3", port,
                     frames[0].sof_cycle, frames[1].sof_cycle, frames[2].sof_cycle));
    peer_auto[port] = 1;
    write_register(port, REG_CREDIT_LIMIT, 8);
    link_init(port);
  endtask

  // LINK_INIT swept over the grants of a running port
  task automatic case_init_running(int port);
    logic [31:0] ignored;
    bit done;
    int starts;
    set_link(port, 2, 0);
    peer_delay_low[port] = 60;
    peer_delay_high[port] = 80;
    send_random(port, 80, 3, 6);
    for (int offset = 0; offset < 24; offset++) begin
      starts = model[port].sof_count;
      while (model[port].sof_count == starts)
        wait_lclk(1);
      wait_lclk(offset);

      // the old credit state holds until the write is taken, the new one after
      model[port].relaxed = 1;
      peer_reset(port);
      register_access(1, port, REG_LINK_INIT, 1, ignored, done);
      model[port].link_init();
      model[port].relaxed = 0;
      if (fabric_queue[port].items.size() < 4)
        send_random(port, 20, 3, 6);
    end
    drain_port(port, 20000);
    peer_delay_low[port] = 20;
    peer_delay_high[port] = 80;
    write_register(port, REG_CREDIT_LIMIT, 8);
    link_init(port);
  endtask

  // R_RDYs ahead of the BB_SCr of their line word
  task automatic case_pipe_word_order(int port);
    logic [15:0] recovered;
    set_link(port, 3, 2);
    peer_auto[port] = 0;
    send_random(port, 3, 3, 4);
    drain_port(port, 4000);
    recovered = model[port].credit_recovered;
    send_random(port, 6, 3, 4);
    inject(port, -1, RX_R_RDY);
    inject(port, -1, RX_R_RDY);
    inject(port, RX_R_RDY, RX_R_RDY);
    inject(port, RX_BB_SCR, RX_R_RDY);
    wait_lclk(100);
    if (model[port].credit_recovered != recovered)
      fail($sformatf("port %0d: model recovered credit from an R_RDY window with no loss", port));
    check_recovery_registers(port);
    write_register(port, REG_CREDIT_LIMIT, 8);
    link_init(port, 0);
    peer_auto[port] = 1;
    drain_port(port, 8000);
  endtask

  // a backlog of R_RDYs, extras included, each second one followed by BB_SCr
  task automatic case_bb_scr_late(int port);
    set_link(port, 8, 1);
    send_random(port, 30, 3, 8);
    for (int burst = 0; burst < 6; burst++) begin
      wait_lclk(random.range(10, 40));
      for (int count = 0; count < 3 + burst % 3; count++)
        rdy_push(port, line_cycle + 1 + count);
      remote_frame(port, REMOTE_LOST, line_cycle + 1);
      remote_frame(port, REMOTE_GOOD, line_cycle + 2);
    end
    drain_port(port, 20000);
    check_recovery_registers(port);
  endtask

  // BB_SCs first in the gap after every second frame, R_RDYs owed alongside
  task automatic case_bb_scs_late(int port);
    set_link(port, 3, 1);
    peer_delay_low[port] = 1;
    peer_delay_high[port] = 3;
    send_random(port, 24, 3, 4);
    for (int burst = 0; burst < 10; burst++) begin
      wait_lclk(random.range(5, 20));
      rdy_push(port, line_cycle + 1);
      rdy_push(port, line_cycle + 2);
    end
    drain_port(port, 20000);
    peer_delay_low[port] = 20;
    peer_delay_high[port] = 80;
  endtask

  // received frames count by SOF: a damaged EOF still counts, a damaged SOF not
  task automatic case_count_by_eof(int port);
    int sent;
    logic [15:0] recovered;
    set_link(port, 2, 1);
    for (int variant = 0; variant < 2; variant++) begin
      sent = model[port].sent_rrdy;
      recovered = model[port].rrdy_recovered;
      remote_frame(port, REMOTE_GOOD, line_cycle + 1);
      wait_lclk(20);
      remote_frame(port, variant == 0 ? REMOTE_BAD_EOF : REMOTE_BAD_SOF, line_cycle + 1);
      drain_port(port, 4000);
      if (model[port].sent_rrdy - sent != 2 || model[port].rrdy_recovered - recovered != variant)
        fail($sformatf("port %0d: %0d R_RDYs and %0d recovered for two frames, one with a damaged %s", port,
                       model[port].sent_rrdy - sent, model[port].rrdy_recovered - recovered,
                       variant == 0 ? "EOF" : "SOF"));
      check_recovery_registers(port);
    end
  endtask

  // three losses in one window stop the port until LINK_INIT
  task automatic case_three_losses(int port);
    int starts;
    logic [15:0] recovered;
    set_link(port, 2, 1);
    recovered = model[port].credit_recovered;
    starts = model[port].sof_count;
    peer_lose_rrdy[port] = 1;
    send_random(port, 8, 3, 4);
    wait_starts(port, starts + 1, 400);
    peer_lose_frames[port] = 1;
    peer_miss_bb_scs[port] = 1;
    wait_starts(port, starts + 2, 400);
    wait_lclk(2000);
    if (model[port].sof_count != starts + 2)
      fail($sformatf("port %0d: %0d SOFs after three losses on credit 2", port, model[port].sof_count - starts));
    check_register(port, REG_LINK_INIT);
    check_register(port, REG_CREDIT_RECOVERED);
    if (model[port].credit != 0 || model[port].credit_recovered != recovered)
      fail($sformatf("port %0d: model credit %0d after three losses", port, model[port].credit));
    link_init(port, 0);
    drain_port(port, 20000);
  endtask

  // {BB_SCr, R_RDY} and {R_RDY, BB_SCr} in one line word
  task automatic case_link_word_order(int port);
    logic [15:0] recovered;
    set_link(port, 2, 1);
    peer_auto[port] = 0;
    recovered = model[port].credit_recovered;
    send_random(port, 6, 3, 4);
    wait_lclk(100);
    inject(port, RX_R_RDY, -1);
    wait_lclk(20);
    inject(port, RX_R_RDY, -1);
    wait_lclk(40);
    inject(port, RX_BB_SCR, RX_R_RDY);
    wait_lclk(40);
    inject(port, RX_R_RDY, RX_BB_SCR);
    wait_lclk(100);
    check_register(port, REG_CREDIT_RECOVERED);
    if (model[port].credit_recovered != recovered)
      fail($sformatf("port %0d: model recovered credit from words with no loss", port));
    write_register(port, REG_CREDIT_LIMIT, 8);
    link_init(port, 0);
    peer_auto[port] = 1;
    drain_port(port, 8000);
  endtask

  // TESTER SEQUENCE
  // In test mode the fast domains move only on their capture pulses and the
  // mclk domain only on tclk, so the bench's drivers stop with the clocks and
  // the pattern task takes their place after each capture.

  // outputs seen on every edge of the running clocks
  always @(negedge lclk)
    if (sampling)
      for (int port = 0; port < PORTS; port++)
        note_line_word(port);

  always @(negedge fclk)
    if (sampling)
      for (int port = 0; port < PORTS; port++) begin
        if (!fab_ready[port])
          ready_low[port] = 1;
        if (fab_credit[port] != 0)
          credit_seen[port] = 1;
      end

  function automatic void note_line_word(int port);
    int last;
    last = (seen_words[port] < SEEN_LIMIT ? seen_words[port] : SEEN_LIMIT) - 1;
    if (pcs_data[port] === seen_data[port][last] && pcs_ctrl[port] === seen_ctrl[port][last])
      return;
    if (seen_words[port] < SEEN_LIMIT) begin
      seen_data[port][seen_words[port]] = pcs_data[port];
      seen_ctrl[port][seen_words[port]] = pcs_ctrl[port];
    end
    seen_words[port]++;
  endfunction

  function automatic void open_window();
    for (int port = 0; port < PORTS; port++) begin
      seen_data[port][0] = pcs_data[port];
      seen_ctrl[port][0] = pcs_ctrl[port];
      seen_words[port] = 1;
      ready_low[port] = !fab_ready[port];
      credit_seen[port] = fab_credit[port] != 0;
    end
    ack_before = reg_ack;
  endfunction

  // The fabric ring of every port has ample room and no frame leaves, so
  // fabN_ready stays high and no credit comes back.
  function automatic void close_window(string phase, int line_words, bit tclk_pulsed);
    for (int port = 0; port < PORTS; port++) begin
      note_line_word(port);
      if (seen_words[port] - 1 != line_words)
        fail($sformatf("port %0d %s at %0.3f ns: line output moved %0d words, expected %0d", port, phase, $realtime,
                       seen_words[port] - 1, line_words));
      if (ready_low[port] || !fab_ready[port])
        fail($sformatf("port %0d %s at %0.3f ns: fabN_ready low with the ring far from full", port, phase, $realtime));
      if (credit_seen[port] || fab_credit[port] != 0)
        fail($sformatf("port %0d %s at %0.3f ns: credit returned with no frame leaving", port, phase, $realtime));
    end
    if (!tclk_pulsed && reg_ack !== ack_before)
      fail($sformatf("%s at %0.3f ns: reg_ack moved from %b to %b without a tclk pulse", phase, $realtime, ack_before,
                     reg_ack));
  endfunction

  // Both capture edges of the fclk domain take the word held at the pins,
  // so the frame carries that word twice.
  function automatic void fabric_second_take(int port);
    Frame frame;
    int held_word;
    frame = current[port];
    if (frame == null || !fab_valid[port])
      return;
    held_word = current_word[port] - 1;
    frame.words.insert(held_word + 1, frame.words[held_word]);
    frame.build();
    fabric_transfer(port, frame);
  endfunction

  // One pattern: a shift without tclk pulses, then a capture. A shift pulse
  // clocks every flop with its functional input in RTL but moves the chains
  // in the scan netlist, so no check after it could hold for both.
  task automatic scan_pattern(logic [1:0] enable, bit tclk_pulse);
    string name;
    name = $sformatf("pattern %0d (test_occ_en %b)", capture_patterns, enable);
    if (tclk_pulse)
      name = $sformatf("pattern %0d (test_occ_en %b, tclk pulse)", capture_patterns, enable);

    // shift, long enough for the controllers to see scan_en high
    open_window();
    test_occ_en = enable;
    #12ns;
    close_window({name, " shift"}, 0, 0);

    // capture, with tclk low at both edges of scan_en
    open_window();
    scan_en = 0;
    fork
      if (enable[0])
        wait_fclk(CAPTURE_CYCLES);
      else
        wait_lclk(CAPTURE_CYCLES);
      if (tclk_pulse) begin
        #1ns;
        tclk = 1;
        #5ns;
        tclk = 0;
      end
    join
    scan_en = 1;
    #1ns;
    close_window({name, " capture"}, enable[1] ? 2 : 0, tclk_pulse);
    capture_patterns++;

    // the drivers catch up with what the capture edges took
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 1; index < seen_words[port] - 1 && index < SEEN_LIMIT; index++)
        line_take(port, seen_data[port][index], seen_ctrl[port][index]);
      if (seen_words[port] > 1)
        line_port(port);
      if (enable[0]) begin
        fabric_second_take(port);
        fabric_port(port);
      end
    end
    line_cycle += enable[1] ? 2 : 0;
    fabric_cycle += enable[0] ? 2 : 0;
  endtask

  // A domain pattern, then a pattern of one tclk pulse for the mclk domain
  // unless tclk already runs through the domain's capture.
  task automatic access_step(logic [1:0] domain, bit tclk_through);
    scan_pattern(domain, tclk_through);
    if (!tclk_through)
      scan_pattern(2'b00, 1);
  endtask

  // A register access on the pins with mclk stopped: the register block
  // moves only on tclk pulses in capture, the register's domain only on its
  // own capture pulses.
  task automatic capture_access(bit write, int port, logic [7:0] offset, logic [31:0] data, logic [1:0] domain,
                                bit tclk_through);
    logic [31:0] wanted;
    int steps;
    string kind;
    kind = write ? "write" : "read";
    wanted = expected_read(port, offset);
    reg_we = write;
    reg_addr = {2'(port), offset};
    reg_wdata = data;
    reg_req = 1;
    for (steps = 0; !reg_ack && steps < ACCESS_STEPS; steps++)
      access_step(domain, tclk_through);
    if (!reg_ack)
      fail($sformatf("port %0d offset %02h: no reg_ack after %0d capture steps on tclk with mclk stopped", port, offset,
                     steps));
    else begin
      if (reg_rdata !== wanted)
        fail($sformatf("port %0d offset %02h: %s in test mode returned %08h, expected %08h", port, offset, kind,
                       reg_rdata, wanted));
      if (write) begin
        registers.write(port, offset, data);
        apply_line_config(port);
      end
      note($sformatf("port %0d offset %02h: %s acknowledged after %0d capture steps", port, offset, kind, steps));
    end
    reg_req = 0;
    for (steps = 0; reg_ack && steps < ACCESS_STEPS; steps++)
      access_step(domain, tclk_through);
    if (reg_ack)
      fail($sformatf("port %0d offset %02h: reg_ack still high %0d capture steps after reg_req fell", port, offset,
                     steps));
  endtask

  function automatic bit heads_on_line(Frame frames[PORTS]);
    for (int port = 0; port < PORTS; port++)
      if (frames[port].sof_cycle < 0 || !model[port].in_frame || model[port].content.size() < 16)
        return 0;
    return 1;
  endfunction

  task automatic stop_clocks();
    fclk_run = 0;
    lclk_run = 0;
    mclk_run = 0;
    tclk_run = 0;
    #12ns;
    running = 0;
    if (fclk || lclk || mclk || tclk)
      fail("a clock did not stop low");
  endtask

  task automatic test_tester_sequence();
    Frame frames[PORTS];
    bring_up();

    // a long frame on every port, its head on the line and its tail still
    // coming from the fabric when the clocks stop
    for (int port = 0; port < PORTS; port++) begin
      frames[port] = make_frame(port, random.below(4), 220);
      send(frames[port]);
    end
    for (int waited = 0; !heads_on_line(frames); waited++) begin
      if (waited > 2000) begin
        fail("long frames did not reach the line");
        return;
      end
      wait_lclk(1);
    end
    stop_clocks();
    for (int port = 0; port < PORTS; port++) begin
      if (current[port] != frames[port] || frames[port].words_sent > frames[port].length() - 60 || !fab_valid[port]
          || !fab_ready[port])
        fail($sformatf("port %0d: %s not in flight on the fabric when the clocks stopped (%0d words sent, ready %b)",
                       port, frames[port].name(), frames[port].words_sent, fab_ready[port]));
      for (int index = 0; index < CLASSES; index++)
        if (held[port][index] + in_block[port][index] != BOUNDARY_DEPTH)
          fail($sformatf("port %0d class %0d: credits owed when the clocks stopped", port, index));
      if (rx_rrdy[port] != 0 || rx_bbscr[port] != 0 || rx_bbscs[port] != 0 || rx_frame[port] != 0 || rx_rdy_req[port])
        fail($sformatf("port %0d: receive events at the pins when the clocks stopped", port));
    end

    // enter with every clock stopped low, then restart the fast clocks
    register_busy = 1;
    test_occ_en = 0;
    test_mode = 1;
    scan_en = 1;
    sampling = 1;
    open_window();
    fclk_run = 1;
    lclk_run = 1;
    #20ns;
    close_window("entry", 0, 0);

    // line advances two words, fabric word held; line held, fabric word
    // taken twice; both held while the mclk domain takes one tclk edge
    scan_pattern(2'b10, 0);
    scan_pattern(2'b01, 0);
    scan_pattern(2'b00, 1);

    // register accesses to both data-path domains, the last with tclk
    // running through the lclk captures
    capture_access(0, 0, REG_CREDIT_LIMIT, 0, 2'b10, 0);
    capture_access(1, 1, REG_FILL_THRESHOLD + 8'd1, 90, 2'b01, 0);
    capture_access(0, 2, REG_CUT_THRESHOLD + 8'd2, 0, 2'b10, 1);

    // leave as entered
    open_window();
    fclk_run = 0;
    lclk_run = 0;
    #2ns;
    close_window("exit", 0, 0);
    sampling = 0;
    scan_en = 0;
    test_mode = 0;
    test_occ_en = 0;
    #1ns;
    running = 1;
    register_busy = 0;
    fclk_run = 1;
    lclk_run = 1;
    mclk_run = 1;
    tclk_run = 1;
    note($sformatf("%0d capture patterns", capture_patterns));

    drain(40000);
    for (int port = 0; port < PORTS; port++)
      if (frames[port].outcome != 1)
        fail($sformatf("port %0d: %s, held through test mode, not sent whole", port, frames[port].name()));

    // Entry and exit with the block in reset, here with shift pulses. The
    // resets clear whatever the pulses moved, so nothing they move is
    // checked, and the bench's reset checks pause with the drivers.
    frst_n = 0;
    fabric_reset_asserted();
    lrst_n = 0;
    line_reset_asserted();
    mrst_n = 0;
    registers.reset_copies();
    #100ns;
    running = 0;
    tclk_run = 0;
    #10ns;
    test_mode = 1;
    scan_en = 1;
    repeat (SHIFT_PULSES) begin
      #5ns;
      tclk = 1;
      #5ns;
      tclk = 0;
    end
    scan_en = 0;
    test_mode = 0;
    fabric_reset_cycles = 0;
    line_reset_cycles = 0;
    register_reset_cycles = 0;
    running = 1;
    tclk_run = 1;
    #100ns;
    release_resets(1, 1, 1);
    after_line_reset();
  endtask

  // MAIN
  initial begin
    initialise();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("trace=%d", trace_port))
      trace_port = -1;
    random = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    note($sformatf("test %s seed %0d", test_name, seed));
    if ($value$plusargs("start_seed=%d", start_seed))
      note($sformatf("design started from random values, seed %0d", start_seed));
    fork
      watchdog();
    join_none
    if (test_name == "random_reset")
      start_minimum_run();
    else
      start_run();
    case (test_name)
      "workload": test_workload();
      "short_frames": test_short_frames();
      "credit": test_credit();
      "recovery": test_recovery();
      "delimiters": test_delimiters();
      "pcs_pacing": test_pcs_pacing();
      "registers": test_registers();
      "reset_fabric": test_reset_fabric();
      "reset_line": test_reset_line();
      "reset_register": test_reset_register();
      "model_cases": test_model_cases();
      "test_mode": test_tester_sequence();
      "random_reset": test_random_reset();
      "counter_carry": test_counter_carry();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic watchdog();
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 400;
    #(limit_us * 1us);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    $finish;
  endtask

endmodule
