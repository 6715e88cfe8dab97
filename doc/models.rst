Protocol models
===============

We check the BB credit and BB_SC recovery rules of :doc:`interface` with two
Murphi models. ``model/link.m`` holds the messages between our port and its
peer over a lossy link. ``model/credit_pipe.m`` holds our credit pipeline one
line clock at a time. Both are run by the model checker Rumur (Debian package
``rumur``) with ``make model``, which is not part of CI. The target
generates C for each model, compiles it with ``cc -O2 -mcx16``, runs it on
four threads with a limit of 300 s, and then runs every case under
``tests/cases/model``, each of which must fail with the result that its text
names.

Link model
----------

Side 0 is our port and side 1 the peer. Each side sends frames and BB_SCs,
and returns R_RDYs and BB_SCrs for the frames it receives, so the model
holds two credit loops that share both directions of the link. Each
direction is a queue in order of up to 8 messages, which is never full (a
run with 10 reached the same states). A frame is one message, since no
primitive can stand between its SOF and its EOF.

- A frame arrives good, with a damaged EOF or with a damaged SOF. A damaged
  EOF after a good SOF takes a buffer, counts in the BB_SCs window, and the
  buffer is returned at once. A damaged SOF takes no buffer and does not
  count, and its orphan EOF is dropped.
- Any R_RDY, BB_SCs or BB_SCr can be lost.
- Frame and R_RDY losses are bounded: fewer than 2^N in one window, and at
  most ``LOSS_MAX`` (1) not yet recovered in one credit loop. BB_SC losses
  are not bounded.
- Each side follows the sending rules of the interface: BB_SCs after every
  2^N-th frame and before the next SOF, BB_SCr after every 2^N-th R_RDY
  (extra R_RDYs included) and before any further R_RDY. Within those rules
  the order of sends is free.
- A message that a state does not expect is an error: a frame with no free
  buffer, an R_RDY with the credit at the limit, and a BB_SCs or BB_SCr
  whose return would pass the limit.

Checks, for each credit loop:

- Credit never over-committed: in every state, available credit, frames in
  flight, frames in the receiver's buffers, freed buffers not yet returned
  and R_RDYs in flight add up to at most ``CREDIT_LIMIT``.
- Credit conserved: in every state, the same sum plus the losses not yet
  recovered equals ``CREDIT_LIMIT``. The model keeps the losses as ghost
  counts.
- At every BB_SCs and BB_SCr the amount returned equals the losses since the
  previous one that arrived. A BB_SC sent out of its place in the order
  fails here.
- No state without an enabled rule, and from every state each side's credit
  can return to the limit (a Rumur liveness property).

Credit pipeline model
---------------------

One rule firing is one line clock. Its inputs are free: the peer's two
transmission words (IDLE, R_RDY, BB_SCr, or an R_RDY or BB_SCr lost on the
link), a peer buffer freed, a frame arriving in each class, the encoder
ready to take a frame, and ``LINK_INIT``.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - in the model
   * - 1
     - receive-event pin register
     - R_RDY and BB_SCr flags per transmission word, upper first
   * - 2
     - credit counter, R_RDY window count
     - ``credit + rrdy + recovered - grant`` with the limit compare, the
       BB_SCr recovery taken in transmission order in the same update
   * - 3
     - grant
     - from the registered credit and eligible flags, class F first, then
       class 2, then class 3
   * - 4 to 6
     - SOF word, alignment, output register
     - the frame reaches the peer as it leaves stage 6

- Each class has a count of queued frames (at most 2) and an eligible flag
  registered a cycle ahead, from the count after this cycle's grant and
  arrivals.
- ``LINK_INIT`` sets the credit to the limit, clears the window count and
  drops the events in the pin register of its cycle. It is accepted only
  with the transmitter stopped: no grant in its cycle and no frame between
  grant and output register. The peer is reset in the same cycle and sends
  nothing in it.
- Checks: the credit never goes below zero and never past the limit before
  the limit compare, no grant without a queued frame, no frame reaching the
  peer without a free buffer, each BB_SCr recovers exactly the R_RDYs lost
  ahead of it, the over-commit and conservation invariants of the link
  model, and from every state the credit can return to the limit.

Runs
----

``make model`` ran both models at the committed sizes. We also ran each at
other sizes by editing its constants. The run times are Rumur's own, on four
threads.

.. list-table::
   :header-rows: 1

   * - model
     - sizes
     - states
     - rules fired
     - time
     - result
   * - link
     - credit 2, BB_SC_N 1, 1 loss a loop (committed)
     - 108,321
     - 572,914
     - 3 s
     - no error
   * - link
     - credit 3, BB_SC_N 1, 2 losses a loop, 12 messages a direction
     - 1,314,440
     - 7,599,688
     - 52 s
     - no error
   * - link
     - credit 3, BB_SC_N 2, 2 losses a loop, 12 messages a direction
     - 1,020,017
     - 5,530,778
     - 39 s
     - no error
   * - credit_pipe
     - credit 3, BB_SC_N 2, 3 classes, 2 R_RDY losses (committed)
     - 25,101
     - 1,348,675
     - 52 s
     - no error
   * - credit_pipe
     - credit 2, BB_SC_N 1, 3 classes, 1 R_RDY loss
     - 5,553
     - 244,950
     - 10 s
     - no error
   * - credit_pipe
     - credit 4, BB_SC_N 2, 3 classes, 3 R_RDY losses
     - 60,345
     - 4,086,050
     - 133 s
     - no error

At credit 4 and BB_SC_N 2 with 3 losses a loop the link model was stopped
at 300 s, after 11.3 million states, without a result, so that size is
unchecked.

The cases under ``tests/cases/model`` each fail at once (within 1 s, except
``credit_pipe_word_order`` at 30 s on one thread). ``make model`` took
1 min 43 s in the work tree and 1 min 53 s in a fresh clone.

We confirmed with temporary cover assertions that the runs reach the cases
of interest: a BB_SCr that recovers two credits, the words {BB_SCr, R_RDY}
and {R_RDY, BB_SCr} with a recovery, a grant at credit 1 in a cycle that
returns R_RDYs, ``LINK_INIT`` with events in the pin register, and in the
link model an extra R_RDY owed on a BB_SCs and a credit recovered on a
BB_SCr.

What the models leave out
-------------------------

- Timing on the link, the link reset protocol, classes on the link, frame
  contents and the gap rule. In the link model the sends follow only the
  order rules, not the slots of a gap.
- In the pipeline model, the BB_SCs side (frame window and extra R_RDYs),
  the primitive inserter, and everything after the grant but the three SOF
  stages. The encoder's readiness is a free input, so grants may come in
  consecutive cycles, which the encoder never allows. This covers any
  spacing of grants.
- ``CREDIT_LIMIT`` and ``BB_SC_N`` writes while the link runs, the 12-bit
  counter width, and the configured and link-up gating of the RTL.
- ``fctx_recovery`` puts two more register stages on the recovered amount
  than the pipeline above. The model returns recovered credit in the same
  update as the R_RDYs. A later return only delays credit, and
  ``LINK_INIT`` clears those stages in the RTL, but that pipeline is not
  what was checked.
- Neither model measures the time from R_RDY to SOF.

Findings
--------

- Under the interface's rules and the loss bounds above, the credit is
  never over-committed, not even for one step, recovery returns exactly what
  was lost, and no credit loop deadlocks.
- BB_SC recovery alone cannot restart a credit loop in which every credit
  is lost together with the primitives that would recover them. At credit 2
  and BB_SC_N 1, three losses (an R_RDY, a frame's SOF and the BB_SCs after
  it) leave the credit at zero for good (case ``link_three_losses``). With
  at most ``CREDIT_LIMIT - 1`` losses unrecovered in a loop we found no
  deadlock at any size that ran to the end.
- ``LINK_INIT`` in the cycle of a grant, or with a granted frame on its way
  to the output register, over-commits the peer by one frame (case
  ``credit_pipe_init_running``). The interface's rule for ``LINK_INIT``
  against a SOF (the write wins and the SOF's event is lost) is this case.
- The credit must be taken in the cycle of the grant. Taken when the SOF
  leaves, it over-commits whenever a grant follows another within the three
  cycles to the output register (case ``credit_pipe_credit_at_sof``).
- The eligible flag registered a cycle ahead must not count the frame
  granted in its own cycle, or a class with one frame is granted twice (case
  ``credit_pipe_eligible_stale``).
- The limit compare never drops a return in any reachable state of either
  model. Under these rules no R_RDY or recovered credit arrives with the
  credit at the limit, so a dropped return means a peer fault or an event
  from before a link reset.
- Counting frames by SOF, counting the events of a line word in
  transmission order, sending BB_SCs before the next SOF and sending BB_SCr
  before any further R_RDY are each needed. Breaking any one of them
  returns credit that was never lost (cases below).

Decisions for the specification
-------------------------------

The first three are already in :doc:`interface`. The others are open there
or need a change.

- A frame counts in the BB_SCs window when its SOF takes a buffer
  (``rxN_frame``). A frame with a good SOF and a damaged EOF counts, and its
  buffer is returned with an R_RDY when it is discarded.
- Events of one line word count in transmission order, bit 1 first.
- BB_SCs goes before the next SOF, and BB_SCr right after the R_RDY that
  completes its window, before any further R_RDY. Extra R_RDYs count in the
  window.
- The credit is taken in the cycle of the grant, not when the SOF reaches
  the line. "Each SOF sent takes one credit" should say so.
- The eligible flag of a class excludes the frame granted in the cycle it is
  registered.
- ``LINK_INIT`` must not meet a running transmitter. Either it is taken only
  while no grant is made in its cycle and no granted frame is on its way to
  the output register (the rule that the model checked), or it sets the
  credit to ``CREDIT_LIMIT`` less the frames granted in its cycle and on
  their way. The present rule (the write wins over a SOF) must change. In
  either case ``LINK_INIT`` drops the events in the pin register in its
  cycle and clears the R_RDY window, and the receive block gives no event
  from before the link reset after it, which the model assumes.
- BB_SC recovers at most 2^N - 1 losses in one window, and cannot restart a
  loop at zero credit with nothing outstanding. The specification should say
  what restarts it (a link reset outside the block, then ``LINK_INIT``), and
  that the block then sends no frame and invents no credit.
- Whether an R_RDY dropped by the limit compare still counts in the BB_SCr
  window. The models never drop one, so they do not decide it. The peer
  counts every R_RDY it sends, so we suggest that it counts.

Counterexamples
---------------

Each case is a patch under ``tests/cases/model`` that breaks one rule of a
model, with a text beside it that gives the trace in words and the bench
test that follows from it. The traces below are condensed from the
verifier's output, one line a step, with the variables that changed.

``link_count_by_eof``: frames counted by a good EOF. Our port sends two
frames and a BB_SCs. The peer counts frame 1, not frame 2 with its damaged
EOF, and owes an extra R_RDY besides returning both buffers.

.. code-block:: text

   send frame (0)                  credit 1, frames_sent 1
   send frame (0)                  credit 0, frames_sent 0, scs_owed
   send BB_SCs (0)
   receive frame (1)               held 1, frames_received 1
   receive frame, EOF damaged (1)  rrdy_owed 1, not counted
   receive BB_SCs (1)              BB_SCs returns a count other than the frames lost

``link_word_order``: an R_RDY counted ahead of a BB_SCr that precedes it in
one line word. Our port has count 0 after two R_RDYs, then takes the word
{BB_SCr, R_RDY}.

.. code-block:: text

   receive R_RDY (0)               credit 1, rrdy_received 1
   send frame (0)                  credit 0
   ...
   receive R_RDY (0)               credit 1, rrdy_received 0; queue BB_SCr, R_RDY
   BB_SCr and R_RDY, R_RDY first   credit 2, rrdy_received 1, would recover 1
                                   BB_SCr recovers a count other than the R_RDYs lost

``link_bbscr_late``: the peer sends a third R_RDY before the owed BB_SCr, so
our count at the BB_SCr is 1.

.. code-block:: text

   send R_RDY (1)                  rrdy_sent 0, scr_owed
   ...
   send R_RDY (1)                  rrdy_sent 1 (BB_SCr still owed)
   send BB_SCr (1)
   receive R_RDY (0)               credit 1, rrdy_received 0
   receive R_RDY (0)               credit 2, rrdy_received 1
   receive BB_SCr (0)              BB_SCr recovers a count other than the R_RDYs lost

``link_bbscs_late``: our port sends frame 3 before the BB_SCs owed after
frame 2, so the peer counts three frames in the window.

.. code-block:: text

   send frame (0)                  credit 0, frames_sent 0, scs_owed
   ...
   receive R_RDY (0)               credit 1
   send frame (0)                  credit 0, frames_sent 1
   send BB_SCs (0)
   receive frame (1)               held 2, frames_received 1
   receive BB_SCs (1)              BB_SCs returns a count other than the frames lost

``link_three_losses``: loss bound raised to two a loop. Our loop (side 0
sending) ends with credit 0 and nothing in flight. The peer's loop does the
same.

.. code-block:: text

   send frame (0), send frame (0)  credit 0, scs_owed
   send BB_SCs (0)
   ...
   receive frame, EOF damaged (1)  frames_received 1, rrdy_owed 1
   send R_RDY (1)                  rrdy_sent 1
   ...
   receive frame, SOF damaged (1)  frames_lost 1
   ...
   lose BB_SCs (1)
   ...
   lose R_RDY (0)                  rrdy_lost 1
                                   deadlock

``credit_pipe_word_order``: the update counts every R_RDY of a word before
its BB_SCr. At BB_SC_N 2 the word {R_RDY, R_RDY} completes a window of
four, and the next word {BB_SCr, R_RDY} recovers 3 false credits.

.. code-block:: text

   clock 14  upper R_RDY,  lower R_RDY   rrdy_q 11, peer_sent 0, scr owed
   clock 15  upper BB_SCR, lower R_RDY   bbscr_q 10, rrdy_q 01, tag 0, rrdy_count 0
   clock 16                              BB_SCr recovers a count other than the R_RDYs lost

``credit_pipe_credit_at_sof``: credit taken as the SOF leaves stage 6.

.. code-block:: text

   clock 1   arrive class F               queued 1, eligible
   clock 2   encoder ready                grant, credit stays 3
                                          credit never over-committed failed

With that invariant removed, four grants in clocks 2 to 5 on credit 3 take
the credit below zero in clock 9.

``credit_pipe_eligible_stale``: eligible flag from the count before the
grant.

.. code-block:: text

   clock 1   arrive class F               queued 1
   clock 2                                eligible_q 1
   clock 3   encoder ready                grant, queued 0, credit 2
   clock 4   encoder ready                grant with no frame queued

``credit_pipe_init_running``: ``LINK_INIT`` in the cycle of a grant.

.. code-block:: text

   clock 1   arrive class F               queued 1, eligible
   clock 2   encoder ready, LINK_INIT     grant, credit 3
                                          credit never over-committed failed

With that invariant removed, a grant in clock 2 and ``LINK_INIT`` in clock
5, with the frame in stage 5, let the frame reach the reset peer, and its
R_RDY takes the credit past the limit in clock 8.
