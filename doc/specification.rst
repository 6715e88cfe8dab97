Vardar-FCTX specification
=========================

Vardar-FCTX is the transmit half of a quad 64GFC Fibre Channel port in
ASAP7. It takes frames from the switch fabric on four 64-bit streams, queues
them per class in twelve two-clock SRAMs, and sends them to four PCS lanes
with delimiters, CRC-32 and link primitives. A switch of 64 ports carries 16
copies. The ports, the registers and everything seen at them are specified in
:doc:`interface`; this note covers the structure, clocks, resets, floorplan
and test.

We implement the block flat, as one level ``fctx`` with top module
``fctx_top``. The four port slices are instances ``u_port0`` to ``u_port3``
of ``fctx_port``, kept as hierarchy in synthesis so that cells keep their
slice's name.

Throughput
----------

A full frame is 2,148 bytes: SOF (4), header (24), data field (2,112), CRC
(4) and EOF (4), or 537 transmission words. The fabric carries the header and
data field only, at most 2,136 bytes or 267 words. With a gap of seven words
after an EOF in an upper half, a full frame takes 544 words, which is 272
line clocks of two words. The target is one full frame every 272 line clocks
on all four ports at once.

The fabric side writes one word per fclk cycle, 267 ns for a full frame,
against 301 ns for the line to send it, so a frame that has started on the
line cannot run dry while the fabric keeps to its no-gap rule.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - clocks
     - modes
   * - fclk
     - ``fclk``, west
     - 1,000 ps
     - ingress, SRAM write ports, boundary queues, owed credits
     - func, capture (through ``u_occ_fclk``)
   * - lclk
     - ``lclk``, east
     - 1,107 ps
     - SRAM read ports, scheduler, encoder, primitives, recovery, counters
     - func, capture (through ``u_occ_lclk``)
   * - mclk
     - ``mclk``, north
     - 10,000 ps
     - register block
     - func; capture through ``u_mclk_mux`` on tclk
   * - tclk
     - ``tclk``, north
     - 10,000 ps
     - every scan flop in shift, the mclk domain in capture
     - shift, capture

All four are asynchronous to each other. The lclk period is 64 / 57.8 Gb/s
rounded to 1,107 ps.

Each fast domain has a clock controller (``fctx_occ``) next to its clock pin.
Its clock path is one pulse gate, open whenever ``test_mode`` is low, then
one mux to tclk, selected by ``test_mode & scan_en``. Both fast trees start
at that mux, so func and capture share one tree and one set of skew and
insertion limits. At SS the pin buffer, gate and mux take 75 to 120 ps, so
the insertion budget of 350 ps is split as 90 ps for pin, controller and root
buffer in SLVT and 230 ps for the tree, with SLVT buffers and clock wiring on
M5 and above, leaving 30 ps. Skew (80 ps) counts every sink of a domain,
SRAM clock pins included.

Crossings
~~~~~~~~~

Every signal between domains passes a two-flop synchronizer (``fctx_sync``)
or is data held stable while a synchronized control says it may be read:

- SRAM ring pointers cross in Gray code, each way.
- Boundary-queue pointers cross in Gray code, each way. Entries are written
  before their pointer moves and read only behind the synchronized pointer.
- Register writes, reads and counter snapshots use four-phase
  request/acknowledge handshakes with reset state 0 at both ends. Address and
  data are held while the request is high.
- Each domain's reset and configured state reaches the other domains as
  levels through synchronizers.

In the SDC each crossing is bounded by ``set_max_delay`` with
``set_false_path -hold``, so that pointer bits stay within one period of the
capturing clock.

Resets
~~~~~~

``frst_n``, ``lrst_n`` and ``mrst_n`` are active low and asynchronous at the
pins. Each is synchronized in its own domain by ``fctx_reset_sync``: two
plain flops that assert and release on a clock edge, bypassed to the pin in
``test_mode``. Functional flops take the result as a synchronous reset,
because ASAP7 has no scan flop with an asynchronous reset, and because a
reset that fell asynchronously could reach some flops of a register write
before the clock edge and others after it.

A queue is cleared when either of its sides is in reset. Each side sees the
other's reset through a synchronizer and holds its interface idle until both
are out of reset and the flush has completed. What each reset does at the
ports is in :doc:`interface`, section Resets. The minimum lengths, 64 ns for
``frst_n`` and ``lrst_n`` and 100 ns for ``mrst_n``, cover the two
synchronizer flops, the other domains' synchronizers (three cycles of the
slowest clock that must see the reset) and the flush handshake of the
queues, with margin.

Units
-----

One port slice holds:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - content
   * - ``fctx_ingress``
     - fclk
     - pin registers and a skid entry, frame tracking, class
       demultiplexer, SRAM write stage
   * - ``fctx_queue`` (x3)
     - fclk, lclk
     - one ``fctx_sram_128x64`` ring with wrap-bit pointers, Gray crossing
       both ways, fill and threshold, owed credits and their return, boundary
       queue of ``BOUNDARY_DEPTH`` flop entries, flush, read-ahead of the head
       frame
   * - ``fctx_sched``
     - lclk
     - eligibility, class priority, BB credit counter, limit compare, grant
   * - ``fctx_encoder``
     - lclk
     - 32-bit alignment, SOF and EOF, CRC-32 over 64 bits a cycle with a
       32-bit tail step
   * - ``fctx_prim``
     - lclk
     - gap rule, IDLE, R_RDY, BB_SCs and BB_SCr insertion, output register
       with its skid entry, PCS pacing
   * - ``fctx_recovery``
     - lclk
     - receive-event pin registers, BB_SCr and BB_SCs recovery
   * - ``fctx_counters``
     - lclk
     - per-class frame and word counters, recovery and abort counters
   * - ``fctx_reg_slave`` (x2)
     - fclk or lclk
     - domain end of the register handshake
   * - ``fctx_fabric_regs``, ``fctx_line_regs``
     - fclk, lclk
     - the domain's registers, configured flag, read multiplexer

The top adds ``fctx_regs`` (mclk: the register port, the copies of the
writable registers, the handshakes and the re-send), the clock controllers
``u_occ_fclk`` and ``u_occ_lclk``, the mclk test mux ``u_mclk_mux`` and the
reset synchronizers ``u_frst_sync``, ``u_lrst_sync`` and ``u_mrst_sync``.
SRAMs, clock gates and synchronizers stay behind wrappers
(``fctx_sram_128x64``, ``fctx_clock_gate``, ``fctx_sync``).

Queue
~~~~~

Each class queue is one ``fakeregfile_128x64`` (1R1W, ``wclk`` and
``rclk``) used as a ring of 128 words with 8-bit pointers (7 address bits
and a wrap bit). The ring is empty when the pointers are equal and full when
they differ only in the wrap bit, so unlike the power-of-two ring buffer of
the Mikrocontroller.net article "FIFO" (section Standard-Ringpuffer) no entry
is lost to tell full from empty. The write pointer crosses to lclk and the read pointer to fclk
in Gray code.

The boundary queue holds one entry per frame: end address with wrap bit,
``half``, SOF code and EOF code, 12 bits. A frame starts where the previous
one ended, so no start address is kept. The queue has a start pointer (moved
when a first word is written), an end pointer (moved when a last word is
written) and a read pointer (moved when the frame has left), all with a wrap
bit and Gray coded where they cross. A frame's start becomes visible to lclk
before its end when it passes cut-through. The ring's write pointer is
published to lclk two fclk cycles after the end pointer of the frame that
holds those words, so a last word is never read ahead of its entry whatever
the skew between the two crossings.

A frame leaves at the later of its last word read and its EOF word taken by
the PCS (``line_sent``). An EOFa after an underrun is sent before the
remaining words arrive, so such a frame leaves when they have been read and
dropped.

The owed-credit count of each class rises by one for each frame that leaves
(read pointer moved, seen in fclk, or frame dropped by a flush) and falls by
one for each ``fabN_credit`` pulse. Credits are returned while the ring's fill
(write pointer minus the synchronized read pointer) is below the fill
threshold.

Each class keeps the first words of its head frame read ahead (three reads
outstanding: a two-word buffer and the register behind the SRAM, whose
output holds until the next read), so the SRAM read is off the path from
grant to SOF and words follow at one a cycle. ``line_ready`` needs the head
word present and the end queued or the cut-through threshold reached; once
the first word is taken it stays high until the last, and the next frame can
be eligible two cycles after that.

The ingress has one skid entry. ``fabN_ready`` counts the word that may be
taken in the current cycle and stays high between frames, so the only word
ever held there is the second word of a frame started into a ring with one
free word.

Interfaces inside a port
~~~~~~~~~~~~~~~~~~~~~~~~

Queue to encoder and scheduler, one set per class, lclk:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``line_ready``
     - out
     - the head frame is eligible (end queued or cut-through threshold
       reached); registered
   * - ``line_sofi``
     - out
     - SOF code of the head frame, valid with ``line_ready``
   * - ``line_valid``, ``line_data[63:0]``
     - out
     - current word of the head frame
   * - ``line_last``, ``line_half``, ``line_eof_code[1:0]``
     - out
     - the current word is the frame's last, its low half is unused, its
       EOF code
   * - ``line_pop``
     - in
     - takes the current word (only while ``line_valid``); a word can be
       taken every cycle
   * - ``line_sent``
     - in
     - one cycle high when the PCS has taken the line word that holds the EOF
       of a frame of this class (EOFa included); registered after the pin
   * - ``line_flush``
     - out
     - the queue is flushing; the frame being sent ends with EOFa
   * - ``cut_threshold[7:0]``
     - in
     - from the lclk configuration, already clamped

Register handshake between ``fctx_regs`` and a domain, per port and domain:
``req`` (mclk level), ``we``, ``addr[7:0]``, ``wdata[31:0]`` (held while
``req`` is high), ``ack`` (domain level), ``rdata[31:0]`` (held while ``ack``
is high) and ``configured`` (domain level: low from reset until the re-send
writes offset 0xFF, which is not reachable from the register port).

Long paths and the pipeline
---------------------------

- Credit loop: ``credit_next = credit + rrdy + recovered - sof`` with the
  limit compare and the grant in one lclk cycle. The counter has 12 bits,
  and each class's eligible flag is registered a cycle ahead.
- R_RDY to SOF: event registered at the pin (1), credit updated (2), grant
  (3), SOF word formed from the head buffer (4), alignment and output mux
  (5), output register (6). The RTL budget is 8 of the 10 line clocks.
- Fabric to SRAM: pin registers at the west edge, one register stage in the
  middle of the run, SRAM write register next to the macro.
- CRC-32: the data term of the next state is computed one stage ahead, so the
  loop is the 32-input state term and one XOR.
- SRAM read: ``rdata_out`` (218 ps typical, 240 ps with the 10% derate) goes
  straight into a flop next to the macro.
- PCS ready: ``pcsN_ready`` goes straight to the output register's hold and
  the skid entry, and is registered for the earlier stages.

Sizes
-----

``BOUNDARY_DEPTH`` (entries per class boundary queue, a power of two from 8
to 32, 16 planned) is set after the first synthesis to come nearest 48,000
placed cells, allowing about 12,000 cells for scan-shift hold cells, SRAM
hold cells, port buffers, the trees and repair. The trial synthesis gave
46,069 cells at 8 entries, 51,069 at 16 and 61,122 at 32, so every depth
lands above 48,000 once placed and 8 comes nearest: ``BOUNDARY_DEPTH`` is 8.
A class then holds at most eight frames, which still covers the credit
round trip of the workload (one frame a class in flight on the line, a few
waiting). The counts and the runs that gave them are in ``runs/``.

The scan chain count K follows from the flop count: at 8 entries the trial
synthesis has 11,867 flops, about 4,100 on fclk, 7,300 on lclk and 390 on
mclk, so five fclk chains, nine lclk chains and one mclk chain of at most 900
flops give K = 15.

Floorplan
---------

The outline is 1.6 times wider than tall, at 53% utilization of cells and
macros over the core, and is fixed at RTL freeze. The RTL was frozen at
commit e5f9b72: the die is 189.702 x 120.150 um (22,792.7 um2) and the core
185.382 x 115.830 um (21,472.8 um2). The derivation from the synthesized area
is in :doc:`floorplan`. A later RTL change needs a reason from a report, a
review item or a failing test.

- Fabric pins on the west edge, PCS and receive pins on the east edge, both
  in port order north to south, port N at one height on both edges. Register
  and test pins on the north edge. ``fclk`` and ``frst_n`` at mid-height on
  the west edge, ``lclk`` and ``lrst_n`` on the east edge.
- The 12 macros stand upright (8.36 x 33.6 um) in two rows of six, row A for
  ports 0 and 1 and row B for ports 2 and 3. Macros stand back to back in
  pairs with their pins outward, and the two inner pin edges of each pair of
  pairs share a channel of at least 18 um that holds the SRAM interface
  registers and their hold cells and gets taps placed by script. A row is
  about 92 um wide and sits about 10 um west of centre.
- Each port's fclk logic sits west of its macros and its lclk logic east of
  them. Each region is held at 65% utilization or less.
- Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps,
  straps over the macros to their M4 supply pins, and M8 and M9 straps that
  are the block's supply pins. IR drop is at most 3% per rail with 1.5 mW
  per SRAM.

Test
----

Full scan, flops swapped for scan flops after the floorplan and stitched by
location after the first global placement, each chain in one domain with at
most 900 flops. The tester sequence, the clock controllers and the flops that
are not scanned are in :doc:`test`.
