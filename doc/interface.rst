Vardar-FCTX interface
=====================

This note gives what is seen at the ports and registers of ``fctx_top``, in
enough detail to verify the block from outside. Port N is one of the four
port slices (0 to 3). Classes are numbered 0 (class F), 1 (class 2) and
2 (class 3) wherever a bus or a register has one entry per class.

Ports
-----

Every signal port that switches is registered next to its pin. Times are
budgets from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - budget
     - meaning
   * - ``fabN_data[63:0]``
     - in
     - fclk
     - 500 ps
     - frame word; bits 63:32 are the first transmission word
   * - ``fabN_valid``
     - in
     - fclk
     - 500 ps
     - a word is offered
   * - ``fabN_sof``, ``fabN_eof``
     - in
     - fclk
     - 500 ps
     - first and last word of a frame
   * - ``fabN_half``
     - in
     - fclk
     - 500 ps
     - on the last word: bits 31:0 are not part of the frame
   * - ``fabN_class[1:0]``
     - in
     - fclk
     - 500 ps
     - on the first word: 0 class F, 1 class 2, 2 class 3, 3 taken as class 3
   * - ``fabN_delim[1:0]``
     - in
     - fclk
     - 500 ps
     - on the first word: 0 SOFn, 1 SOFi; on the last word: 0 EOFn, 1 EOFt,
       2 EOFni, 3 EOFa
   * - ``fabN_ready``
     - out
     - fclk
     - 450 ps
     - the word offered in this cycle is taken
   * - ``fabN_credit[2:0]``
     - out
     - fclk
     - 450 ps
     - one cycle high returns one frame credit of that class
   * - ``pcsN_data[63:0]``
     - out
     - lclk
     - 440 ps
     - line word; bits 63:32 are sent first
   * - ``pcsN_ctrl[1:0]``
     - out
     - lclk
     - 440 ps
     - bit 1 marks bits 63:32 as an ordered set, bit 0 bits 31:0
   * - ``pcsN_ready``
     - in
     - lclk
     - 400 ps
     - the PCS takes the word shown in this cycle
   * - ``rxN_rrdy[1:0]``
     - in
     - lclk
     - 440 ps
     - an R_RDY was received in that transmission word (bit 1 the first)
   * - ``rxN_bbscr[1:0]``
     - in
     - lclk
     - 440 ps
     - a BB_SCr was received in that transmission word
   * - ``rxN_bbscs[1:0]``
     - in
     - lclk
     - 440 ps
     - a BB_SCs was received in that transmission word
   * - ``rxN_frame[1:0]``
     - in
     - lclk
     - 440 ps
     - a SOF was received in that transmission word and took a receive buffer
   * - ``rxN_rdy_req``
     - in
     - lclk
     - 440 ps
     - one cycle high: a receive buffer was freed, send one R_RDY
   * - ``reg_req``, ``reg_we``
     - in
     - mclk
     - 4 ns
     - register request, write when ``reg_we`` is high
   * - ``reg_addr[9:0]``, ``reg_wdata[31:0]``
     - in
     - mclk
     - 4 ns
     - word address and write data, stable while ``reg_req`` is high
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - mclk
     - 4 ns
     - acknowledge; read data valid while ``reg_ack`` is high
   * - ``fclk``, ``lclk``, ``mclk``, ``tclk``
     - in
     -
     -
     - clocks, 1000, 1107, 10000 and 10000 ps
   * - ``frst_n``, ``lrst_n``, ``mrst_n``
     - in
     - async
     -
     - active-low resets of the fclk, lclk and mclk domains
   * - ``test_mode``, ``scan_en``, ``test_occ_en[1:0]``
     - in
     - tclk
     - 40% of tclk
     - test controls; ``test_occ_en`` bit 0 enables capture on fclk, bit 1 on lclk
   * - ``scan_in[K-1:0]``, ``scan_out[K-1:0]``
     - in, out
     - tclk
     - 40% of tclk
     - scan chains (section Test of the specification)

In functional mode ``test_mode``, ``scan_en`` and ``test_occ_en`` are low.

Fabric stream
-------------

A word is transferred in each fclk cycle in which ``fabN_valid`` and
``fabN_ready`` are both high. The fabric carries the frame header and data
field only, 24 to 2,136 bytes, as 3 to 267 words, and the block adds SOF,
CRC and EOF. ``fabN_sof`` and ``fabN_eof`` never mark the same word.
``fabN_class`` and the SOF code of ``fabN_delim`` are read on the first word,
the EOF code of ``fabN_delim`` and ``fabN_half`` on the last word; on other
words they are ignored.

- The fabric starts a frame of class c only while it holds a credit of class
  c, and spends that credit on the first word.
- Once a frame has started, ``fabN_valid`` stays high until its last word has
  been transferred. ``fabN_ready`` may fall at any time.
- ``fabN_ready`` is low while any part of the port behind the fabric stream is
  in reset or flushing, and while the SRAM ring of the frame's class has room
  for fewer than two more words. It does not depend on ``fabN_valid``.
- Between frames, ``fabN_valid`` may be low for any time.

Fabric credits
--------------

Each class of each port has ``BOUNDARY_DEPTH`` (8) frame credits. At every
moment

    credits held by the fabric + credits owed by the block + frames in the block = ``BOUNDARY_DEPTH``

where a frame is in the block from its first word until its last transmission
word has been sent on the line, or until it is dropped. A frame leaving the
block adds one owed credit. The block returns owed credits on
``fabN_credit[c]``, at most one per fclk cycle and class, while the SRAM ring
of class c holds fewer words than that class's fill threshold. The three
classes return independently and may pulse in the same cycle.

``frst_n`` also resets the fabric's sender for this block: the fabric then
holds no credit and abandons any frame in progress. After the reset the block
owes ``BOUNDARY_DEPTH`` credits per class and returns them once the port is
out of reset and configured.

Frames on the line
------------------

A frame on the line is its SOF, the fabric words, the CRC and the EOF, in
32-bit transmission words, each SOF starting the upper half of a line word
(bits 63:32). A frame of W fabric words with ``half`` clear on its last word
is 2W + 3 transmission words and ends in an upper half; with ``half`` set it
is 2W + 2 words and ends in a lower half. A 2,136-byte frame is 537 words.

Line words are formed with the data shifted by one transmission word:
``{SOF, d0[63:32]}``, ``{d0[31:0], d1[63:32]}``, and so on, then the CRC and
the EOF.

Delimiters
~~~~~~~~~~

Ordered sets are given as four bytes, the first sent first (bits 31:24 of the
transmission word). Their ``pcsN_ctrl`` bit is set; every other transmission
word has it clear.

.. list-table::
   :header-rows: 1

   * - ordered set
     - bytes
     - when
   * - SOFf
     - BC B5 58 58
     - class F, whatever the SOF code
   * - SOFi2, SOFn2
     - BC B5 55 55, BC B5 35 35
     - class 2, code 1 or 0
   * - SOFi3, SOFn3
     - BC B5 56 56, BC B5 36 36
     - class 3, code 1 or 0
   * - EOFn, EOFt
     - BC 95 D5 D5, BC 95 75 75
     - end code 0 or 1
   * - EOFni
     - BC 8A D5 D5
     - end code 2
   * - EOFa
     - BC 95 F5 F5
     - end code 3, and every frame cut short by the block
   * - IDLE
     - BC 95 B5 B5
     - fill between frames
   * - R_RDY
     - BC 95 4A 4A
     - one per receive buffer freed
   * - BB_SCs
     - BC 95 96 96
     - after every 2^N frames sent
   * - BB_SCr
     - BC 95 D6 D6
     - after every 2^N R_RDYs sent

CRC
~~~

The CRC covers the fabric words of the frame (header and data field), not
the delimiters. It is CRC-32 with polynomial 0x04C11DB7, preset to all ones,
fed with each transmission word from bit 31 to bit 0, and sent complemented
with its bit 31 first. For the bytes 00 00 00 00 the CRC word is
0x38FB2284. The CRC word is sent with a good value whatever the EOF code.

Gap between frames
~~~~~~~~~~~~~~~~~~

The gap between a frame's EOF and the next SOF is at least six transmission
words, or seven when the EOF is in an upper half, so that the next SOF starts
a line word. A 2,148-byte frame and its gap take 544 words, or 272 line
clocks. Without frames the line carries IDLE and primitive signals.

Primitive signals (R_RDY, BB_SCs, BB_SCr) take the place of IDLEs. The two
transmission words before each SOF are IDLE, so a gap of six carries at most
four primitive signals and a gap of seven at most five. Each slot takes, in
this order: a BB_SCr that is due (it takes the very next slot after the
R_RDY that completed its count, which is the first slot of the next gap when
the two IDLEs before a SOF come between), a
BB_SCs that is due (it falls due at the SOF of the 2^N-th frame and goes in
that frame's gap), then an owed R_RDY.

If the last gap word was filled with primitive signals and more are still
owed, the next SOF waits by whole line words, each adding two more slots. A
request that arrives after a slot of the gap went free waits for the next
gap, so at one R_RDY owed per frame sent (the workload) the gap is never
lengthened. A backlog of B primitive signals costs ceil((B - 4) / 2) extra
line clocks after an EOF in a lower half and ceil((B - 5) / 2) after one in an
upper half.

BB credit and R_RDY to SOF
~~~~~~~~~~~~~~~~~~~~~~~~~~

The available BB credit of a port starts at zero after ``lrst_n``. A write of
``LINK_INIT`` sets it to ``CREDIT_LIMIT`` and clears the BB_SC counts and
the owed R_RDYs, the pending BB_SCs and BB_SCr and the recovery amounts in
flight. ``LINK_INIT`` takes effect only while no granted frame is still being
formed: new grants wait from the write until then, because a frame granted
before it would reach a peer whose buffers were just counted free. Each frame
takes one credit when it is granted, a few clocks before its SOF is sent, each received R_RDY
(``rxN_rrdy`` bit) returns one, and BB_SCr recovery returns lost ones. The
credit never exceeds ``CREDIT_LIMIT``; a return beyond it is dropped. A
frame starts only with credit above zero.

With credit at zero and a frame eligible to start, an R_RDY at the pins in
line clock t gives the SOF on ``pcsN_data`` in clock t + 10 or earlier, when
``pcsN_ready`` is high throughout.

Until ``LINK_INIT`` is written after ``lrst_n`` the port sends IDLE only and
ignores the receive events, because a peer that was not reset still holds the
old credit state; the link reset that reinitializes both ends is outside the
block. ``LINK_INIT`` is not part of the configuration re-sent after a reset.

Class scheduling
~~~~~~~~~~~~~~~~

A class is eligible when the end of its head frame is queued, or when at
least ``CUT_THRESHOLD`` words of its head frame are queued. Among eligible
classes, class F goes first, then class 2, then class 3 (fixed priority, so
a class can be starved by a busier one). A started frame runs to its end.

A started frame whose next word has not arrived (the fabric broke the rule
that a frame has no gaps) is ended at once with EOFa and counted in
``FRAMES_ABORTED``; its remaining words are discarded as they arrive.

A frame that the block cuts short (underrun or flush) ends with the low half
of its last line word, or the SOF when the cut comes at the SOF, followed by
EOFa in the lower half of the next line word, with no CRC word, and the gap
that follows is six words. It counts for BB credit, BB_SCs, ``FRAMES``,
``WORDS`` (the words actually sent) and ``FRAMES_ABORTED``.

BB_SC
~~~~~

With ``BB_SC_N`` = N above zero the block sends BB_SCs in the gap after every
2^N-th frame sent, and BB_SCr after every 2^N-th R_RDY sent, extra R_RDYs
included. It counts received R_RDYs modulo 2^N since the last received
BB_SCr; on a BB_SCr it returns (2^N - count) mod 2^N lost credits and clears
the count. It counts received frames (``rxN_frame``) modulo 2^N since the
last received BB_SCs; on a BB_SCs it owes (2^N - count) mod 2^N extra R_RDYs
and clears the count. Events of one line word count in transmission order,
bit 1 first, so an R_RDY and a BB_SCr in one word count differently in the
two orders. With N = 0 no BB_SC is sent and received ones are ignored.

BB_SC recovers at most 2^N - 1 lost frames or R_RDYs per window. Losses
beyond that (at credit 2 and N = 1, an R_RDY, a SOF and the BB_SCs after it)
can leave the credit at zero for good; only a link reset outside the block
followed by ``LINK_INIT`` restarts the port. An R_RDY that the limit drops
still counts in the BB_SCr window.

PCS pacing
~~~~~~~~~~

``pcsN_ready`` high in a cycle means that the PCS takes the word shown in
that cycle. The output register holds its word while ``pcsN_ready`` is low,
and shows the next word in the cycle after a cycle with ``pcsN_ready`` high.
No word is lost or repeated whatever the pattern of ``pcsN_ready``.

Registers
---------

The register port is a four-phase handshake on mclk: the master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable; the block
raises ``reg_ack`` (with ``reg_rdata`` valid for a read) once the access is
done; the master drops ``reg_req``; the block drops ``reg_ack``. A new request
may start once ``reg_ack`` is low. ``reg_addr[9:8]`` selects the port and
``reg_addr[7:0]`` the register. Addresses not listed read 0 and ignore
writes, and are acknowledged. For a write, ``reg_rdata`` shows the register's
previous value. A threshold register reads back the value written; the
clamped value is what the queues use.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - reset
     - content
   * - 0x00
     - ``CREDIT_LIMIT``
     - lclk
     - rw
     - 8
     - bits 11:0, BB credit limit
   * - 0x01
     - ``BB_SC_N``
     - lclk
     - rw
     - 0
     - bits 3:0, BB_SC_N; 0 turns BB_SC off
   * - 0x02
     - ``LINK_INIT``
     - lclk
     - w, r
     - 0
     - write with bit 0 set: credit to the limit, BB_SC counts and owed R_RDYs
       cleared; read: bit 0 set once written since ``lrst_n``, bits 27:16 the
       available credit
   * - 0x04 to 0x06
     - ``FILL_THRESHOLD`` (class F, 2, 3)
     - fclk
     - rw
     - 96
     - bits 7:0, owed credits are returned while the ring holds fewer words;
       values below 16 act as 16 and above 128 as 128
   * - 0x08 to 0x0A
     - ``CUT_THRESHOLD`` (class F, 2, 3)
     - lclk
     - rw
     - 32
     - bits 7:0, queued words that make a frame eligible before its end;
       values below 8 act as 8 and above 120 as 120
   * - 0x10, 0x12, 0x14
     - ``FRAMES`` (class F, 2, 3)
     - lclk
     - r
     - 0
     - frames sent, 32 bits, wrapping
   * - 0x11, 0x13, 0x15
     - ``WORDS`` (class F, 2, 3)
     - lclk
     - r
     - 0
     - transmission words of frames sent, delimiters and CRC included
   * - 0x18
     - ``CREDIT_RECOVERED``
     - lclk
     - r
     - 0
     - credits returned by BB_SCr recovery, 16 bits, wrapping
   * - 0x19
     - ``RRDY_RECOVERED``
     - lclk
     - r
     - 0
     - extra R_RDYs owed by BB_SCs recovery, 16 bits, wrapping
   * - 0x1A
     - ``FRAMES_ABORTED``
     - lclk
     - r
     - 0
     - frames ended with EOFa by the block (flush or underrun), 16 bits

Every register is held in its domain. The register block keeps its own copy
of each writable register, sends each write to the domain by a handshake, and
reads every register from its domain, so a read returns what the data path
uses. A write is acknowledged once the domain has taken it. Counters are read
as a snapshot taken when the read reaches the lclk domain.

Outcomes where requests meet:

- ``LINK_INIT`` and an R_RDY or a returned credit in the cycle it takes
  effect: ``LINK_INIT`` wins, and the event of that cycle is lost. No grant
  falls in that cycle.
- A counter read and an increment in one cycle: the snapshot holds the value
  before the increment.
- A ``CREDIT_LIMIT`` write below the available credit lowers the available
  credit to the new limit in the lclk cycle after the write reaches the
  domain.
- An R_RDY and a BB_SCr flagged in the same transmission word (which a real
  link cannot carry) count as the R_RDY first; likewise a frame before a
  BB_SCs.
- ``CREDIT_RECOVERED`` counts each computed return before the limit clamp.
  The owed R_RDY count saturates at 65,535.
- Credits returned by BB_SCr recovery reach the credit counter two cycles
  after the R_RDYs of the same line word, so the credit can only be lower for
  a moment, never higher, than a same-cycle update would give.
- A read or write of a domain in reset, or not yet configured after a reset,
  completes with read data 0 and no effect in that domain; the domain later
  gets the register block's copy by the re-send.
- A request during a re-send waits until the re-send is done, and then
  applies, so the last write wins.

Resets
------

Each reset pin is synchronized in its own domain by two flops that both
assert and release on a clock edge, so its clock must run while the pin is
low. Minimum lengths: ``frst_n`` and ``lrst_n`` 64 ns, ``mrst_n`` 100 ns.
They may be asserted in any order and overlap. From the 13th fclk cycle
after any reset pin falls, ``fabN_ready`` is low and no credit is returned,
until the port is out of reset and configured again.

- ``frst_n`` alone: the fabric side of all four ports clears, with its
  fabric sender (section Fabric credits). The line side of each queue sees it
  and flushes: a frame being sent is ended at once with EOFa and still counts
  for BB credit and BB_SCs, then IDLE follows. The lclk configuration and the
  counters are kept.
- ``lrst_n`` alone: the line side clears, its configuration returns to the
  reset values, the available credit is zero, and ``pcsN_data`` shows IDLE
  with both ``pcsN_ctrl`` bits set from the fifth line clock after the pin
  falls (two synchronizer stages and the output register). The
  fabric side keeps ``fabN_ready`` low, drops every queued frame and owes its
  credit; a frame that the fabric had started is dropped up to its last word,
  which the fabric sends once ``fabN_ready`` rises again, and owes exactly one
  credit.
- ``mrst_n`` alone: the register block clears, its copies return to the reset
  values, and ``reg_ack`` stays low until the reset ends. Traffic goes on with
  the configuration held in the data path. A write in flight has either taken
  effect in its domain or not, since the domain may already have taken it;
  software reads the register back to know.
- After ``frst_n`` or ``lrst_n`` the register block re-sends that domain's
  whole configuration from its copies, and the port stays idle until the
  re-send is done (``fabN_ready`` low and no credit returned, or IDLE only).
  After ``mrst_n`` its copies hold reset values, so software writes the
  configuration again before it next resets a data-path domain.
