Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Each row below is a fault that they showed
with a failing case, the fix now in the specification, and the test or run
that covers it. Rows 15 to 19 come from a second review of the plan, and row 20
from the protocol models, which changed the specification. A
covering test that has not run yet, or that fails, is marked so in
``runs/`` and in the README's target table, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A full frame is 537 transmission words, not 538. If the fabric's words
       included the CRC the encoder would add a second one, and an
       even-padded gap after an odd frame would misalign the next SOF or cost
       a clock, missing 272 line clocks per frame.
     - serious
     - The fabric carries header and data field only (at most 267 words); the
       encoder adds SOF, CRC and EOF; the gap is 6 or 7 words so that each
       SOF starts a line word.
     - bench ``test=workload`` (``FIGURE lclk_per_frame``, goal 272); the
       reference model checks CRC and length of every frame in every run
   * - 2
     - Back-to-back long frames of one class free every boundary entry while
       the fill is above the threshold, so their credits are withheld; after
       16 frames the fabric holds no credit and the class runs one frame per
       credit round trip.
     - serious
     - Owed-credit count per class, returned one per fclk cycle while the
       fill is below the threshold; held + owed + queued = ``BOUNDARY_DEPTH``.
     - credit invariant asserted in every bench run; ``test=workload``;
       ``test=short_frames``
   * - 3
     - With no delimiter code on the stream, SOFi3 against SOFn3 and EOFn
       against EOFt cannot be chosen, and a frame found bad after cut-through
       has begun goes out with a good CRC and EOFn.
     - serious
     - ``fabN_delim[1:0]`` gives the SOF code on the first word and EOFn,
       EOFt, EOFni or EOFa on the last.
     - bench ``test=delimiters``
   * - 4
     - With BB_SC_N = 3, a line word holding {BB_SCr, R_RDY} counted as a
       pair gives 9 R_RDYs in the window and 7 false credits; the opposite
       rule fails on {R_RDY, BB_SCr}. The same holds for frames and BB_SCs.
     - serious
     - Receive events per transmission word, bit 1 first, counted in that
       order.
     - link model ``model/link.m``; bench ``test=recovery`` and
       ``test=model_cases``
   * - 5
     - A partner sending 36-byte frames returns more R_RDYs than the 6 or 7
       fill words of a busy port carry.
     - minor
     - Owed primitive signals lengthen the gap by whole line words; the rule
       and its cost are in the interface, section Gap between frames.
     - bench ``test=recovery`` (backlog); ``test=workload``
   * - 6
     - The kit's Verilog for ``fakeregfile_128x64`` is single-clock, has other
       pin names and ORs each write into the stored word, so frames are
       corrupted once the ring wraps.
     - minor
     - Own two-clock model behind the SRAM wrapper
       (``models/fakeregfile_128x64.v``).
     - every bench run wraps each ring more than once
   * - 7
     - ``frst_n`` during a cut-through frame clears the queue while the wire
       carries SOF and data but no EOF; a line-side reset in mid fabric frame
       lets the tail land in an empty queue.
     - serious
     - A frame being sent at a flush ends at once with EOFa and still counts;
       a fabric frame cut by a line-side reset is dropped to its last word
       with exactly one credit owed.
     - bench ``test=reset_fabric`` and ``test=reset_line``
   * - 8
     - A synchronizing glitch-free mux between tclk and the functional clock
       hangs with tclk stopped after shift, passes extra tclk edges into
       capture with tclk running, and drops shift edges on the way back.
     - serious
     - Pulse gate plus a plain mux selected by ``test_mode & scan_en``,
       switched only while tclk is low and the gate is closed, under the
       tester sequence.
     - clock-controller simulation ``make occ-sim``
   * - 9
     - Pin buffer, controller and root cost 73 to 118 ps at SS, not 60, so
       with a 260 to 300 ps tree the insertion reaches 333 to 389 ps against
       350.
     - serious
     - 90 ps for pin, controller and root in SLVT, 230 ps for the tree with
       SLVT buffers and clock wiring on M5 and above.
     - own skew and insertion script on each clock tree (first run with the
       clock tree)
   * - 10
     - ``mrst_n`` alone turns a toggle from 1 to 0 so the lclk side loads
       reset defaults; ``lrst_n`` alone leaves a toggle pair mismatched and
       the next counter read hangs the register port.
     - serious
     - Four-phase handshakes with reset state 0 at both ends; configuration
       re-sent after a data-path reset; a read of a domain in reset completes
       with 0.
     - bench ``test=reset_register``, ``test=reset_fabric`` and
       ``test=reset_line``, with register accesses in flight
   * - 11
     - Six macros with channels make a row about 92 um wide, leaving the east
       band 42 um for about 3,600 um2 of lclk logic, 79% against 53%.
     - serious
     - Real row width; rows about 10 um west of centre; queue logic in the
       channels and strips; each region at 65% or less.
     - floorplan check ``make check-floorplan`` on the placed design
   * - 12
     - A 10 um channel between facing macros holds the interface registers
       plus hold cells for 80 SRAM inputs at 63 to 91%, and its rows get no
       taps.
     - serious
     - Channels of at least 18 um with scripted taps, ``wmask_in`` tied high
       in the wrapper, hold met by hold cells or by clocking the macros early.
     - placement check (taps, legality) at the first placement; hold-cell
       count at the first clock tree
   * - 13
     - At 32 entries the fclk flops reach about 7,900, 1,310 a chain with six
       chains.
     - minor
     - The chain count follows the chosen depth, at most 900 flops a chain.
     - floorplan check (chain lengths and domains); scan shift simulation
   * - 14
     - Scan hold cells, SRAM hold cells, port buffers and trees add 6,800 to
       8,750 cells before setup repair, so a depth chosen from the
       synthesized count overshoots 48,000 placed cells.
     - minor
     - About 12,000 cells allowed after synthesis; depth corrected at the
       first placement.
     - cell counts at synthesis and placement in ``runs/``
   * - 15
     - Counting received frames by EOF: a damaged SOF with a good EOF loses
       a peer credit for good, a good SOF with a damaged EOF makes a false
       extra R_RDY.
     - serious
     - ``rxN_frame`` marks a received SOF that takes a buffer; frames are
       counted by it.
     - link model (damaged SOF and EOF); bench ``test=recovery``
   * - 16
     - After ``lrst_n`` alone the port restarts with full BB credit while the
       peer's buffers are still full, and the BB_SC counts disagree.
     - serious
     - Credit is zero after ``lrst_n`` until ``LINK_INIT``, which the re-send
       excludes; the port sends IDLE only until then.
     - bench ``test=reset_fabric`` and ``test=reset_line``
   * - 17
     - ``frst_n`` alone loses the owed count, so credits are lost for good or
       the fabric ends up holding more than the depth.
     - serious
     - ``frst_n`` also resets the fabric's sender, which then holds no
       credit; the block restarts owing ``BOUNDARY_DEPTH`` per class.
     - bench ``test=reset_fabric`` with the credit invariant
   * - 18
     - ``pcsN_ready`` registered at its pin loses one word and repeats the
       next at every single-cycle stall.
     - serious
     - Ready takes the word shown in the same cycle; the pin drives the
       output register's hold and skid entry directly.
     - bench ``test=pcs_pacing``
   * - 19
     - A reset synchronizer with asynchronous assertion feeding synchronous
       resets lets a register write launch with some data flops cleared and
       the request set.
     - serious
     - Reset synchronizers assert and release on a clock edge; the minimum
       reset lengths include the added cycles.
     - bench reset runs at minimum length; the reset bound of the SDC and
       sign-off ``crossings`` (reset scheme)
   * - 20
     - ``LINK_INIT`` in the cycle of a grant, or while a granted frame is
       still being formed, sets the credit to the limit although that frame
       will take a peer buffer, so the peer gets one frame more than it has
       buffers (found by the credit pipeline model).
     - serious
     - ``LINK_INIT`` waits until no granted frame is being formed and holds
       new grants meanwhile.
     - ``model/credit_pipe.m``; bench ``test=registers`` (``LINK_INIT``
       written while SOFs and R_RDYs go on)
