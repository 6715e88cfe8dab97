package fctx_ref_pkg;

  // ORDERED SETS
  localparam logic [31:0] OS_IDLE   = 32'hBC95_B5B5;
  localparam logic [31:0] OS_R_RDY  = 32'hBC95_4A4A;
  localparam logic [31:0] OS_BB_SCS = 32'hBC95_9696;
  localparam logic [31:0] OS_BB_SCR = 32'hBC95_D6D6;
  localparam logic [31:0] OS_SOFF   = 32'hBCB5_5858;
  localparam logic [31:0] OS_SOFI2  = 32'hBCB5_5555;
  localparam logic [31:0] OS_SOFN2  = 32'hBCB5_3535;
  localparam logic [31:0] OS_SOFI3  = 32'hBCB5_5656;
  localparam logic [31:0] OS_SOFN3  = 32'hBCB5_3636;
  localparam logic [31:0] OS_EOFN   = 32'hBC95_D5D5;
  localparam logic [31:0] OS_EOFT   = 32'hBC95_7575;
  localparam logic [31:0] OS_EOFNI  = 32'hBC8A_D5D5;
  localparam logic [31:0] OS_EOFA   = 32'hBC95_F5F5;

  // SIZES
  localparam int PORTS = 4;
  localparam int CLASSES = 3;
  localparam int MAX_FABRIC_WORDS = 267;

  // REGISTER OFFSETS
  localparam logic [7:0] REG_CREDIT_LIMIT = 8'h00;
  localparam logic [7:0] REG_BB_SC_N = 8'h01;
  localparam logic [7:0] REG_LINK_INIT = 8'h02;
  localparam logic [7:0] REG_FILL_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_CUT_THRESHOLD = 8'h08;
  localparam logic [7:0] REG_FRAMES = 8'h10;
  localparam logic [7:0] REG_WORDS = 8'h11;
  localparam logic [7:0] REG_CREDIT_RECOVERED = 8'h18;
  localparam logic [7:0] REG_RRDY_RECOVERED = 8'h19;
  localparam logic [7:0] REG_FRAMES_ABORTED = 8'h1A;

  // RESET VALUES
  localparam int RESET_CREDIT_LIMIT = 8;
  localparam int RESET_BB_SC_N = 0;
  localparam int RESET_FILL_THRESHOLD = 96;
  localparam int RESET_CUT_THRESHOLD = 32;

  // Line progress (words taken by the PCS) between a head frame becoming
  // eligible and a lower class starting, beyond which priority is broken.
  // It covers the crossing and the grant pipeline with room to spare.
  localparam int PRIORITY_MARGIN = 48;

  // Cycles in which a credit return dropped at the limit may still have
  // raced a SOF that was already granted.
  localparam int CAP_RACE_CYCLES = 24;

  // LINE EVENTS
  localparam int EV_SOF = 1;
  localparam int EV_EOF = 2;
  localparam int EV_BB_SCS = 4;
  localparam int EV_R_RDY = 8;
  localparam int EV_BB_SCR = 16;

  // FAILURE REPORTING
  int unsigned errors = 0;
  bit keep_going = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s", message);
    if (!keep_going)
      $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("bench: %s", message);
  endfunction

  // HELPERS
  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int class_index(int class_code);
    return class_code > 2 ? 2 : class_code;
  endfunction

  function automatic logic [31:0] sof_set(int index, int sof_code);
    case (index)
      0: return OS_SOFF;
      1: return sof_code[0] ? OS_SOFI2 : OS_SOFN2;
      default: return sof_code[0] ? OS_SOFI3 : OS_SOFN3;
    endcase
  endfunction

  function automatic logic [31:0] eof_set(int eof_code);
    case (eof_code & 3)
      0: return OS_EOFN;
      1: return OS_EOFT;
      2: return OS_EOFNI;
      default: return OS_EOFA;
    endcase
  endfunction

  function automatic int sof_class(logic [31:0] word);
    case (word)
      OS_SOFF: return 0;
      OS_SOFI2, OS_SOFN2: return 1;
      OS_SOFI3, OS_SOFN3: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic bit is_eof(logic [31:0] word);
    return word == OS_EOFN || word == OS_EOFT || word == OS_EOFNI || word == OS_EOFA;
  endfunction

  function automatic string set_name(logic [31:0] word);
    case (word)
      OS_IDLE: return "IDLE";
      OS_R_RDY: return "R_RDY";
      OS_BB_SCS: return "BB_SCs";
      OS_BB_SCR: return "BB_SCr";
      OS_SOFF: return "SOFf";
      OS_SOFI2: return "SOFi2";
      OS_SOFN2: return "SOFn2";
      OS_SOFI3: return "SOFi3";
      OS_SOFN3: return "SOFn3";
      OS_EOFN: return "EOFn";
      OS_EOFT: return "EOFt";
      OS_EOFNI: return "EOFni";
      OS_EOFA: return "EOFa";
      default: return $sformatf("%08h", word);
    endcase
  endfunction

  // CRC-32, transmission words fed from bit 31, sent complemented
  function automatic logic [31:0] crc_step(logic [31:0] state, logic [31:0] word);
    logic [31:0] next;
    next = state;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (next[31] ^ word[bit_index])
        next = {next[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else
        next = {next[30:0], 1'b0};
    end
    return next;
  endfunction

  function automatic logic [31:0] crc_of(const ref logic [31:0] words[$], input int count);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int index = 0; index < count; index++)
      state = crc_step(state, words[index]);
    return ~state;
  endfunction

  // RANDOM SOURCE
  // Own generator, so that a run repeats whatever the simulator seeds.
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int count);
      longint unsigned value;
      if (count <= 1)
        return 0;
      value = next() >> 33;
      return int'(value % longint'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // FRAME
  class Frame;
    static int next_id = 0;
    int id;
    int port;
    int class_code;
    int index;
    int sof_code;
    int eof_code;
    bit half;
    logic [63:0] words[$];
    logic [31:0] line_data[$];
    logic [31:0] crc;

    // fabric underrun: valid falls after this many words
    int pause_after;
    int pause_cycles;

    // progress of the frame
    bit started;
    bit fabric_done;
    bit doomed;
    bit may_abort;
    int outcome;
    int words_sent;
    longint eligible_progress;
    longint end_cycle;
    longint sof_cycle;

    function new(int port_number, int code, int sof, int eof, bit half_word, int length, Random random);
      id = next_id++;
      port = port_number;
      class_code = code;
      index = class_index(code);
      sof_code = sof;
      eof_code = eof;
      half = half_word;
      for (int word = 0; word < length; word++)
        words.push_back({random.next()});
      pause_after = -1;
      pause_cycles = 0;
      started = 0;
      fabric_done = 0;
      doomed = 0;
      may_abort = 0;
      words_sent = 0;
      eligible_progress = -1;
      end_cycle = -1;
      sof_cycle = -1;
      outcome = 0;
      build();
    endfunction

    function void build();
      line_data.delete();
      foreach (words[word]) begin
        line_data.push_back(words[word][63:32]);
        if (word != words.size() - 1 || !half)
          line_data.push_back(words[word][31:0]);
      end
      crc = crc_of(line_data, line_data.size());
    endfunction

    function int length();
      return words.size();
    endfunction

    function int line_words();
      return line_data.size() + 3;
    endfunction

    function string name();
      return $sformatf("frame %0d (port %0d class %0d, %0d words)", id, port, index, words.size());
    endfunction
  endclass

  // QUEUES
  // Per-port and per-class queues are wrapped in classes and changed
  // through a handle, because a push through an indexed array of queues
  // keeps only the last entry in Verilator 5.046.
  class FrameQueue;
    Frame items[$];
  endclass

  typedef struct {
    int kind;
    bit lost;
    longint due;
  } rx_item_t;

  class EventQueue;
    rx_item_t items[$];
  endclass

  class CycleQueue;
    longint items[$];
  endclass

  // PORT MODEL
  // Predicts and checks one PCS output from the events at the pins: the
  // frames handed to the fabric stream, the receive events and the line
  // configuration. Timing is checked by rules where the spec leaves it free.
  class PortModel;
    int port;

    // line configuration as the data path holds it
    int credit_limit;
    int bb_sc_n;
    int cut_threshold[CLASSES];
    bit link_up;
    bit link_written;
    bit relaxed;

    // BB credit and recovery: credit is the most the pin order allows and
    // credit_low the least, which differ only where a return dropped at the
    // limit came close to a SOF
    int credit;
    int credit_low;
    longint capped_cycles[$];
    int rrdy_window;
    int frame_window;
    int owed;
    int sent_rrdy;

    // counters
    logic [31:0] frames[CLASSES];
    logic [31:0] words[CLASSES];
    logic [15:0] credit_recovered;
    logic [15:0] rrdy_recovered;
    logic [15:0] frames_aborted;

    // transmit BB_SC state
    int frames_since_init;
    int rrdy_since_init;
    bit bb_scs_after_frame;
    bit bb_scs_due;
    bit bb_scr_due;
    int bb_scr_idles;
    bit bb_scr_first;

    // parser
    longint word_index;
    longint last_eof_index;
    logic [31:0] previous_word[2];
    bit in_frame;
    int frame_index;
    logic [31:0] frame_sof;
    logic [31:0] content[$];
    longint sof_cycle;
    int gap_primitives;

    // expected frames, oldest first per class
    FrameQueue expected[CLASSES];
    longint head_progress[CLASSES];

    // results for the bench
    int sofs[CLASSES];
    Frame last_frame;
    int last_gap;
    int last_gap_primitives;
    int sof_count;
    int eof_count;
    int aborted_count;

    function new(int number);
      port = number;
      credit_limit = RESET_CREDIT_LIMIT;
      bb_sc_n = RESET_BB_SC_N;
      for (int index = 0; index < CLASSES; index++) begin
        cut_threshold[index] = RESET_CUT_THRESHOLD;
        frames[index] = 0;
        words[index] = 0;
        head_progress[index] = 0;
        sofs[index] = 0;
        expected[index] = new();
      end
      relaxed = 0;
      credit_recovered = 0;
      rrdy_recovered = 0;
      frames_aborted = 0;
      sof_count = 0;
      eof_count = 0;
      aborted_count = 0;
      last_frame = null;
      reset_line();
    endfunction

    function string where(longint cycle);
      return $sformatf("port %0d lclk %0d:", port, cycle);
    endfunction

    function int window();
      return 1 << bb_sc_n;
    endfunction

    // lrst_n: line side cleared, link down until LINK_INIT
    function void reset_line();
      link_up = 0;
      link_written = 0;
      credit = 0;
      credit_low = 0;
      capped_cycles.delete();
      rrdy_window = 0;
      frame_window = 0;
      owed = 0;
      sent_rrdy = 0;
      frames_since_init = 0;
      rrdy_since_init = 0;
      bb_scs_after_frame = 0;
      bb_scs_due = 0;
      bb_scr_due = 0;
      bb_scr_idles = 0;
      bb_scr_first = 0;
      for (int index = 0; index < CLASSES; index++) begin
        frames[index] = 0;
        words[index] = 0;
      end
      credit_recovered = 0;
      rrdy_recovered = 0;
      frames_aborted = 0;
      restart_parser();
    endfunction

    function void restart_parser();
      word_index = 0;
      last_eof_index = -100;
      previous_word[0] = OS_IDLE;
      previous_word[1] = OS_IDLE;
      in_frame = 0;
      content.delete();
      gap_primitives = 0;
    endfunction

    function void link_init();
      link_up = 1;
      link_written = 1;
      credit = credit_limit;
      credit_low = credit_limit;
      capped_cycles.delete();
      rrdy_window = 0;
      frame_window = 0;
      owed = 0;
      sent_rrdy = 0;
      frames_since_init = 0;
      rrdy_since_init = 0;
      bb_scs_after_frame = 0;
      bb_scs_due = 0;
      bb_scr_due = 0;
      bb_scr_idles = 0;
      bb_scr_first = 0;
    endfunction

    function void set_credit_limit(int value);
      credit_limit = value & 12'hFFF;
      if (credit > credit_limit)
        credit = credit_limit;
      if (credit_low > credit_limit)
        credit_low = credit_limit;
    endfunction

    function int cut_effective(int index);
      return clamp(cut_threshold[index], 8, 120);
    endfunction

    // RECEIVE EVENTS, in transmission order
    function void add_credit(int count, longint cycle);
      for (int step = 0; step < count; step++) begin
        if (credit < credit_limit)
          credit++;
        else
          capped_cycles.push_back(cycle);
        if (credit_low < credit_limit)
          credit_low++;
      end
    endfunction

    function void rx_rrdy(longint cycle);
      if (!link_up)
        return;
      add_credit(1, cycle);
      if (bb_sc_n != 0)
        rrdy_window = (rrdy_window + 1) % window();
    endfunction

    function void rx_bb_scr(longint cycle);
      int lost;
      if (!link_up || bb_sc_n == 0)
        return;
      lost = (window() - rrdy_window) % window();
      add_credit(lost, cycle);
      credit_recovered += 16'(lost);
      rrdy_window = 0;
    endfunction

    function void rx_frame();
      if (!link_up || bb_sc_n == 0)
        return;
      frame_window = (frame_window + 1) % window();
    endfunction

    function void rx_bb_scs();
      int lost;
      if (!link_up || bb_sc_n == 0)
        return;
      lost = (window() - frame_window) % window();
      owed += lost;
      if (owed - sent_rrdy > 65535)
        owed = sent_rrdy + 65535;
      rrdy_recovered += 16'(lost);
      frame_window = 0;
    endfunction

    function void rdy_request();
      if (link_up && owed - sent_rrdy < 65535)
        owed++;
    endfunction

    // EXPECTED FRAMES
    function void expect_frame(Frame frame);
      FrameQueue queue;
      queue = expected[frame.index];
      queue.items.push_back(frame);
    endfunction

    function int pending_frames();
      int count;
      FrameQueue queue;
      count = 0;
      for (int index = 0; index < CLASSES; index++) begin
        queue = expected[index];
        foreach (queue.items[position])
          if (!queue.items[position].doomed)
            count++;
      end
      return count;
    endfunction

    function bit any_doomed();
      FrameQueue queue;
      for (int index = 0; index < CLASSES; index++) begin
        queue = expected[index];
        foreach (queue.items[position])
          if (queue.items[position].doomed)
            return 1;
      end
      return 0;
    endfunction

    // frames lost to a reset that never reached the line
    function int purge_doomed();
      int count;
      FrameQueue queue;
      FrameQueue kept;
      count = 0;
      for (int index = 0; index < CLASSES; index++) begin
        queue = expected[index];
        kept = new();
        foreach (queue.items[position])
          if (queue.items[position].doomed)
            count++;
          else
            kept.items.push_back(queue.items[position]);
        expected[index] = kept;
      end
      return count;
    endfunction

    // LINE WORDS, one transmission word at a time as the PCS takes it
    function int line_word(logic [31:0] word, bit control, longint cycle, longint progress);
      int events;
      events = 0;
      if (!in_frame)
        events = gap_word(word, control, cycle, progress);
      else if (!control) begin
        content.push_back(word);
        if (content.size() > 2 * MAX_FABRIC_WORDS + 1)
          fail($sformatf("%s frame runs past %0d words without EOF", where(cycle), content.size()));
      end
      else if (is_eof(word)) begin
        end_frame(word, cycle, progress);
        events = EV_EOF;
      end
      else
        fail($sformatf("%s %s inside a frame after %0d words", where(cycle), set_name(word), content.size()));
      previous_word[1] = previous_word[0];
      previous_word[0] = control ? word : 32'h0;
      word_index++;
      return events;
    endfunction

    // Slot order: a due BB_SCr (the slot after its R_RDY, or the first slot
    // of the next gap when the two IDLEs before a SOF come between), then a
    // due BB_SCs (first slot of its frame's gap), then owed R_RDYs.
    function int gap_word(logic [31:0] word, bit control, longint cycle, longint progress);
      int index;
      bit first_slot;
      if (!control) begin
        fail($sformatf("%s data word %08h outside a frame", where(cycle), word));
        return 0;
      end
      if (!link_up && word != OS_IDLE) begin
        fail($sformatf("%s %s before LINK_INIT", where(cycle), set_name(word)));
        return 0;
      end
      first_slot = word_index == last_eof_index + 1;
      index = sof_class(word);
      if (bb_scr_due && word != OS_BB_SCR) begin
        if (bb_scr_first && first_slot)
          fail($sformatf("%s %s in the first slot of a gap, where the BB_SCr after R_RDY %0d belongs", where(cycle),
                         set_name(word), rrdy_since_init));
        else if (!bb_scr_first && word == OS_IDLE && bb_scr_idles < 2)
          bb_scr_idles++;
        else if (!bb_scr_first && index >= 0 && bb_scr_idles == 2)
          bb_scr_first = 1;
        else
          fail($sformatf("%s %s where the BB_SCr after R_RDY %0d belongs", where(cycle), set_name(word),
                         rrdy_since_init));
        if (bb_scr_first && first_slot) begin
          bb_scr_due = 0;
          bb_scr_first = 0;
        end
      end
      if (bb_scs_due && word != OS_BB_SCS && !(word == OS_BB_SCR && bb_scr_due)) begin
        fail($sformatf("%s %s where the BB_SCs after frame %0d belongs", where(cycle), set_name(word),
                       frames_since_init));
        bb_scs_due = 0;
      end
      if (index >= 0) begin
        start_frame(word, index, cycle, progress);
        return EV_SOF;
      end
      case (word)
        OS_IDLE: ;
        OS_R_RDY: begin
          gap_primitives++;
          sent_rrdy++;
          if (sent_rrdy > owed && !relaxed)
            fail($sformatf("%s R_RDY %0d sent with %0d owed", where(cycle), sent_rrdy, owed));
          rrdy_since_init++;
          if (bb_sc_n != 0 && rrdy_since_init % window() == 0) begin
            bb_scr_due = 1;
            bb_scr_idles = 0;
            bb_scr_first = 0;
          end
          return EV_R_RDY;
        end
        OS_BB_SCR: begin
          gap_primitives++;
          if (!bb_scr_due)
            fail($sformatf("%s BB_SCr after %0d R_RDYs with BB_SC_N %0d", where(cycle), rrdy_since_init, bb_sc_n));
          bb_scr_due = 0;
          bb_scr_first = 0;
          return EV_BB_SCR;
        end
        OS_BB_SCS: begin
          gap_primitives++;
          if (!bb_scs_due)
            fail($sformatf("%s BB_SCs after %0d frames with BB_SC_N %0d", where(cycle), frames_since_init, bb_sc_n));
          bb_scs_due = 0;
          return EV_BB_SCS;
        end
        default:
          fail($sformatf("%s unexpected ordered set %s between frames", where(cycle), set_name(word)));
      endcase
      return 0;
    endfunction

    function void start_frame(logic [31:0] word, int index, longint cycle, longint progress);
      Frame head;
      FrameQueue queue;
      longint gap;
      gap = word_index - last_eof_index - 1;
      if (word_index % 2 != 0)
        fail($sformatf("%s %s in the lower half of a line word", where(cycle), set_name(word)));
      if (gap < 6)
        fail($sformatf("%s gap of %0d words before %s", where(cycle), gap, set_name(word)));
      if (previous_word[0] != OS_IDLE || previous_word[1] != OS_IDLE)
        fail($sformatf("%s %s not preceded by two IDLEs (%s %s)", where(cycle), set_name(word),
                       set_name(previous_word[1]), set_name(previous_word[0])));
      if (bb_scs_due) begin
        fail($sformatf("%s SOF before the BB_SCs that is due", where(cycle)));
        bb_scs_due = 0;
      end
      last_gap = int'(gap);
      last_gap_primitives = gap_primitives;

      // BB credit, with a return dropped at the limit taken to follow this SOF
      while (capped_cycles.size() > 0 && cycle - capped_cycles[0] > CAP_RACE_CYCLES)
        void'(capped_cycles.pop_front());
      if (credit_low > 0)
        credit_low--;
      if (capped_cycles.size() > 0)
        void'(capped_cycles.pop_front());
      else if (credit > 0)
        credit--;
      else if (!relaxed)
        fail($sformatf("%s %s sent without BB credit", where(cycle), set_name(word)));

      frames_since_init++;
      bb_scs_after_frame = bb_sc_n != 0 && frames_since_init % window() == 0;

      // eligibility and class priority, judged on the head frames
      head = null;
      queue = expected[index];
      foreach (queue.items[position])
        if (!queue.items[position].doomed) begin
          head = queue.items[position];
          break;
        end
      if (head != null && !any_doomed()) begin
        int needed;
        needed = head.length() < cut_effective(index) ? head.length() : cut_effective(index);
        if (head.words_sent < needed)
          fail($sformatf("%s %s started with %0d of %0d words queued (cut threshold %0d)", where(cycle),
                         head.name(), head.words_sent, head.length(), cut_effective(index)));
        for (int higher = 0; higher < index; higher++)
          check_priority(higher, index, cycle, progress);
      end
      if (head != null)
        head.sof_cycle = cycle;

      in_frame = 1;
      frame_index = index;
      frame_sof = word;
      sof_cycle = cycle;
      content.delete();
      sof_count++;
      sofs[index]++;
    endfunction

    function void check_priority(int higher, int index, longint cycle, longint progress);
      Frame waiting;
      FrameQueue queue;
      longint since;
      queue = expected[higher];
      if (queue.items.size() == 0)
        return;
      waiting = queue.items[0];
      if (waiting.eligible_progress < 0)
        return;
      since = waiting.eligible_progress > head_progress[higher] ? waiting.eligible_progress : head_progress[higher];
      if (progress - since > PRIORITY_MARGIN)
        fail($sformatf("%s class %0d started while %s had been eligible for %0d line words", where(cycle),
                       index, waiting.name(), progress - since));
    endfunction

    function void end_frame(logic [31:0] word, longint cycle, longint progress);
      int result;
      Frame candidate;
      FrameQueue queue;
      last_frame = null;
      in_frame = 0;
      last_eof_index = word_index;
      gap_primitives = 0;
      eof_count++;
      frames[frame_index]++;
      words[frame_index] += 32'(content.size() + 2);
      bb_scs_due = bb_scs_after_frame;
      bb_scs_after_frame = 0;

      queue = expected[frame_index];
      while (queue.items.size() > 0) begin
        candidate = queue.items[0];
        result = compare(candidate, word);
        if (result > 0 || !candidate.doomed)
          break;
        void'(queue.items.pop_front());
      end
      if (queue.items.size() == 0) begin
        fail($sformatf("%s %s frame of %0d words with %s that was never offered", where(cycle),
                       set_name(frame_sof), content.size(), set_name(word)));
        if (word == OS_EOFA)
          frames_aborted++;
        return;
      end
      candidate = queue.items.pop_front();
      head_progress[frame_index] = progress;
      if (result == 0)
        report_mismatch(candidate, word, cycle);
      last_frame = candidate;
      candidate.outcome = result;
      if (result == 2 && word_index % 2 == 0)
        fail($sformatf("%s %s cut short with EOFa in an upper half", where(cycle), candidate.name()));
      if (result == 2) begin
        frames_aborted++;
        aborted_count++;
      end
    endfunction

    // 0 mismatch, 1 sent whole, 2 cut short and ended EOFa by the block
    function int compare(Frame frame, logic [31:0] word);
      int size;
      bit prefix;
      if (frame_sof != sof_set(frame.index, frame.sof_code))
        return 0;
      if (content.size() == frame.line_data.size() + 1 && word == eof_set(frame.eof_code)) begin
        prefix = content[content.size() - 1] == frame.crc;
        foreach (frame.line_data[index])
          if (content[index] != frame.line_data[index])
            prefix = 0;
        if (prefix)
          return 1;
      end
      if (word != OS_EOFA || !(frame.doomed || frame.may_abort))
        return 0;
      size = content.size();
      if (size > frame.line_data.size())
        return 0;
      for (int index = 0; index < size; index++)
        if (content[index] != frame.line_data[index])
          return 0;
      return 2;
    endfunction

    function void report_mismatch(Frame frame, logic [31:0] word, longint cycle);
      int limit;
      logic [31:0] wanted[$];
      foreach (frame.line_data[index])
        wanted.push_back(frame.line_data[index]);
      wanted.push_back(frame.crc);
      if (frame_sof != sof_set(frame.index, frame.sof_code)) begin
        fail($sformatf("%s %s started with %s, expected %s", where(cycle), frame.name(), set_name(frame_sof),
                       set_name(sof_set(frame.index, frame.sof_code))));
        return;
      end
      limit = content.size() < wanted.size() ? content.size() : wanted.size();
      for (int index = 0; index < limit; index++)
        if (content[index] != wanted[index]) begin
          fail($sformatf("%s %s word %0d of %0d is %08h, expected %08h%s", where(cycle), frame.name(), index,
                         wanted.size(), content[index], wanted[index],
                         index == wanted.size() - 1 ? " (CRC)" : ""));
          return;
        end
      if (content.size() != wanted.size()) begin
        fail($sformatf("%s %s has %0d words with CRC, expected %0d, ended %s", where(cycle), frame.name(),
                       content.size(), wanted.size(), set_name(word)));
        return;
      end
      fail($sformatf("%s %s ended %s, expected %s", where(cycle), frame.name(), set_name(word),
                     set_name(eof_set(frame.eof_code))));
    endfunction

    // REGISTER READ VALUES
    function logic [31:0] link_init_value();
      return {4'h0, 12'(credit), 15'h0, link_written};
    endfunction

    // a read of LINK_INIT within the bounds settles the credit
    function bit link_init_matches(logic [31:0] value);
      if (value[0] != link_written || value[15:1] != 0 || value[31:28] != 0)
        return 0;
      if (int'(value[27:16]) > credit || int'(value[27:16]) < credit_low)
        return 0;
      credit = int'(value[27:16]);
      credit_low = credit;
      capped_cycles.delete();
      return 1;
    endfunction

    function logic [31:0] counter_value(logic [7:0] offset);
      case (offset)
        8'h10: return frames[0];
        8'h11: return words[0];
        8'h12: return frames[1];
        8'h13: return words[1];
        8'h14: return frames[2];
        8'h15: return words[2];
        REG_CREDIT_RECOVERED: return {16'h0, credit_recovered};
        REG_RRDY_RECOVERED: return {16'h0, rrdy_recovered};
        REG_FRAMES_ABORTED: return {16'h0, frames_aborted};
        default: return 32'h0;
      endcase
    endfunction
  endclass

  // REGISTER MODEL
  // Register block copies and data-path values of the writable registers.
  class RegisterModel;
    logic [31:0] copy[PORTS][256];
    logic [31:0] path[PORTS][256];
    logic [31:0] alternative[PORTS][256];
    bit uncertain[PORTS][256];

    function new();
      for (int port = 0; port < PORTS; port++)
        for (int offset = 0; offset < 256; offset++) begin
          copy[port][offset] = reset_value(8'(offset));
          path[port][offset] = reset_value(8'(offset));
          alternative[port][offset] = 0;
          uncertain[port][offset] = 0;
        end
    endfunction

    static function bit writable(logic [7:0] offset);
      return offset == REG_CREDIT_LIMIT || offset == REG_BB_SC_N || (offset >= 8'h04 && offset <= 8'h06) ||
             (offset >= 8'h08 && offset <= 8'h0A);
    endfunction

    static function bit fabric_domain(logic [7:0] offset);
      return offset >= 8'h04 && offset <= 8'h06;
    endfunction

    static function bit listed(logic [7:0] offset);
      return writable(offset) || offset == REG_LINK_INIT || (offset >= 8'h10 && offset <= 8'h15) ||
             (offset >= 8'h18 && offset <= 8'h1A);
    endfunction

    static function logic [31:0] mask(logic [7:0] offset);
      case (offset)
        REG_CREDIT_LIMIT: return 32'h0000_0FFF;
        REG_BB_SC_N: return 32'h0000_000F;
        default: return writable(offset) ? 32'h0000_00FF : 32'h0;
      endcase
    endfunction

    static function logic [31:0] reset_value(logic [7:0] offset);
      case (offset)
        REG_CREDIT_LIMIT: return RESET_CREDIT_LIMIT;
        REG_BB_SC_N: return RESET_BB_SC_N;
        8'h04, 8'h05, 8'h06: return RESET_FILL_THRESHOLD;
        8'h08, 8'h09, 8'h0A: return RESET_CUT_THRESHOLD;
        default: return 0;
      endcase
    endfunction

    // a write that the data path has taken
    function void write(int port, logic [7:0] offset, logic [31:0] data);
      if (!writable(offset))
        return;
      copy[port][offset] = data & mask(offset);
      path[port][offset] = data & mask(offset);
      uncertain[port][offset] = 0;
    endfunction

    // a write cut by mrst_n: the data path may or may not hold it
    function void write_uncertain(int port, logic [7:0] offset, logic [31:0] data);
      if (!writable(offset))
        return;
      if ((data & mask(offset)) == path[port][offset])
        return;
      alternative[port][offset] = data & mask(offset);
      uncertain[port][offset] = 1;
    endfunction

    // re-send of the copies after a data-path reset
    function void resend(bit fabric_side);
      for (int port = 0; port < PORTS; port++)
        for (int offset = 0; offset < 256; offset++)
          if (writable(8'(offset)) && fabric_domain(8'(offset)) == fabric_side) begin
            path[port][offset] = copy[port][offset];
            uncertain[port][offset] = 0;
          end
    endfunction

    function void reset_copies();
      for (int port = 0; port < PORTS; port++)
        for (int offset = 0; offset < 256; offset++)
          copy[port][offset] = reset_value(8'(offset));
    endfunction
  endclass

endpackage
