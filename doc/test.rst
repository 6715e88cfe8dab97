Test
====

The block has full scan with one set of chains per domain. In shift every
scan flop runs on tclk. In capture the fclk and lclk domains get one launch
and one capture pulse at their functional period from their clock
controllers, ``u_occ_fclk`` and ``u_occ_lclk``, one domain per pattern. The
mclk domain has no controller and captures on tclk.

In ``test_mode`` the reset synchronizers pass ``frst_n``, ``lrst_n`` and
``mrst_n`` straight to their domains, so the tester drives the resets
directly.

Clock controllers
-----------------

Each controller (``fctx_occ``) sits next to its clock pin. Its clock path is
one pulse gate on the functional clock (``u_pulse_gate``, an ICGx1 behind
``fctx_clock_gate``) and one mux to tclk (``u_clock_mux``, ``fctx_clock_mux``).
The mux is built from an INVx1 and an AO22x2 in SLVT, instantiated by name.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``
     - in
     - functional clock pin (``fclk`` or ``lclk``)
   * - ``tclk``
     - in
     - test clock
   * - ``test_mode``
     - in
     - holds the pulse gate open while low
   * - ``scan_en``
     - in
     - selects tclk at the mux while ``test_mode`` is high; its fall starts
       the capture pulses
   * - ``occ_enable``
     - in
     - this controller's bit of ``test_occ_en``
   * - ``clk_out``
     - out
     - root of the domain's clock tree

The gate enable is ``~test_mode | gate_open_q`` and the mux select is
``test_mode & scan_en``, so in functional mode ``clk_out`` is the functional
clock through the open gate. The gate's test enable is tied low. With
``scan_en`` on it, the gate would still be open when ``scan_en`` falls and a
high functional clock would reach ``clk_out`` at the switch.

The select has no synchronizer, so a stopped tclk cannot hang the switch.
The mux is glitch-free only because the tester sequence changes ``scan_en``
while tclk is low and the pulse gate is closed, so that both mux inputs are
low.

Capture pulses
~~~~~~~~~~~~~~

``scan_en`` is synchronized into the functional domain by ``fctx_sync``
(``u_scan_en_sync``), clocked by the raw clock pin. ``armed_q`` holds the
synchronized value of the previous cycle. When the synchronized ``scan_en``
falls while ``armed_q`` is high and ``occ_enable`` is set, ``launch_q`` and
``gate_open_q`` rise. ``gate_open_q`` stays high for two cycles, so the gate
passes exactly two rising edges, then stays closed until ``scan_en`` has risen
and fallen again. With ``occ_enable`` low the gate stays closed.

Counting rising edges of the functional clock after ``scan_en`` falls:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1
     - ``sync_meta_q`` takes the low ``scan_en`` (edge 2 if the first sample
       misses setup or resolves late)
   * - 2
     - ``sync_out_q`` falls, the start condition is true
   * - 3
     - ``launch_q`` and ``gate_open_q`` rise, the gate latch opens in the low
       phase
   * - 4
     - launch pulse at ``clk_out``
   * - 5
     - capture pulse at ``clk_out``, ``gate_open_q`` falls
   * - 5.5
     - the gate latch takes the low enable, the gate is closed

``scan_en`` can fall up to one period before edge 1, and a late sample adds
one more, so the capture pulse ends at most 6.5 functional cycles after
``scan_en`` falls. We give the tester a minimum capture wait of 8 cycles of
the enabled clock (8.0 ns for fclk, 8.9 ns for lclk), which leaves 1.5
cycles of margin and is still shorter than one tclk period.

Start state
~~~~~~~~~~~

The controller's five flops have no reset and are not scanned, so they come
up in any state. They do not matter in functional mode, where the gate is
open and the mux selects the clock pin. Four edges of the functional clock
with ``scan_en`` high bring them to the idle state (both synchronizer stages
and ``armed_q`` high, ``launch_q`` and ``gate_open_q`` low). The functional
clocks must therefore run during shift, which gives far more than four edges,
since one tclk period is nine or ten functional cycles.

Tester sequence
---------------

1. Enter test mode with tclk low and either the functional clocks stopped
   low or the block in reset (``frst_n``, ``lrst_n`` and ``mrst_n`` low):
   set ``test_mode`` and ``scan_en`` high.
2. Start ``fclk`` and ``lclk`` at their functional periods and keep them
   running until test mode is left.
3. Shift with ``scan_en`` high and tclk pulses at 10 ns. Set
   ``test_occ_en`` for the next capture during shift, with at most one bit
   high (bit 0 fclk, bit 1 lclk). It must not change after the last shift
   pulse.
4. Before capture, hold tclk low, then take ``scan_en`` low.
5. Wait at least 8 cycles of the enabled functional clock. The enabled
   controller gives exactly one launch and one capture pulse, one functional
   period apart. The other fast domain gets no pulse.
6. With tclk low, take ``scan_en`` high. The pulse gate is closed by then.
7. Shift out the result, and the next pattern in, as in step 3.
8. Leave test mode as it was entered: tclk low, the functional clocks stopped
   or the block in reset, then ``scan_en`` and ``test_mode`` low.

The mclk domain's mux (``u_mclk_mux``) selects tclk whenever ``test_mode`` is
high, so in capture the mclk flops capture on every tclk pulse that comes
while ``scan_en`` is low. A pattern for the mclk domain keeps both
``test_occ_en`` bits low and gives one tclk pulse between steps 4 and 6. If
tclk keeps running through a fast-domain capture, the mclk flops capture too,
and the pattern must expect or mask their state. Entering and leaving test
mode switch ``u_mclk_mux``, which is why mclk must also be stopped, or the
block in reset, at steps 1 and 8.

Flops that are not scanned
--------------------------

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - reason
   * - ``u_frst_sync``, ``u_lrst_sync``, ``u_mrst_sync``: ``sync_meta_q``,
       ``sync_out_q``
     - 6
     - The first stage samples an asynchronous pin, and a scan mux would add
       delay to its resolution time. In ``test_mode`` the output is bypassed
       to the pin, so nothing in capture depends on these flops.
   * - ``u_occ_fclk``, ``u_occ_lclk``: ``u_scan_en_sync.sync_meta_q``,
       ``u_scan_en_sync.sync_out_q``, ``armed_q``, ``launch_q``,
       ``gate_open_q``
     - 10
     - They run on the raw functional clock, not on tclk, and must keep
       their sequence through shift and capture to produce the pulses.

Clock-controller simulation
---------------------------

``make occ-sim`` simulates both controllers with the kit's cell models
(``tests/occ/fctx_occ_tb.sv``). The kit has Verilog only for its RVT cells,
so the build copies the three cells with their SLVT names into
``build/occ/``. It runs eight seeds: the first in four states, with the
controllers' flops unknown at power-up, and the others in two states from
random start values of the controllers' flops, drawn with the seed. The
testbench powers up in test mode with the functional clocks stopped and the
controllers' flops unknown, then runs patterns with ``scan_en`` falling at
nine phases of the enabled clock, from 1 ps after a rising edge to 1 ps
before the next, each with tclk stopped during capture and with tclk
running. Patterns with no controller enabled check that neither domain
pulses. It waits exactly the minimum capture wait of 8 cycles, and ends with
a check of functional mode.

At ``clk_out`` it checks:

- exactly two rising edges from the enabled clock between the fall and the
  rise of ``scan_en``, one period apart, and no edge from the other domain
- every high phase equal to the high phase of its source clock (500 ps,
  553 ps or 5,000 ps) and every low phase at least half the functional
  period, so that a truncated or runt pulse fails
- every tclk pulse in shift present at both outputs
- ``clk_out`` low at both switches of the mux

Each pattern prints one ``pulse`` line, and the run ends with a summary
by controller and tclk mode. ``make occ-sim`` at commit a1f280d, on
Verilator with seed 1, gave:

.. list-table::
   :header-rows: 1

   * - enabled
     - period (ps)
     - tclk in capture
     - patterns
     - correct pulse pairs
     - launch to capture (ps)
     - pulse width (ps)
     - errors
   * - fclk
     - 1,000
     - stopped
     - 9
     - 9
     - 1,000
     - 500
     - 0
   * - fclk
     - 1,000
     - running
     - 9
     - 9
     - 1,000
     - 500
     - 0
   * - lclk
     - 1,107
     - stopped
     - 9
     - 9
     - 1,107
     - 553
     - 0
   * - lclk
     - 1,107
     - running
     - 9
     - 9
     - 1,107
     - 553
     - 0
   * - none
     -
     - stopped
     - 2
     - 0
     -
     -
     - 0
   * - none
     -
     - running
     - 2
     - 0
     -
     -
     - 0

The excerpt below is from the same run, with the first and last phase of
each controller. All times are in ps. ``fall`` is the time at which
``scan_en`` fell, and ``launch``, ``capture`` and ``rise`` (of ``scan_en``)
are counted from it. The widths are the high phases at ``clk_out``.
``low_at_fall`` and ``low_at_rise`` give how long ``clk_out`` had been low
when the mux switched from tclk and back to it, and ``other_edges`` counts
the edges of the other domain during capture.

.. code-block:: text

   pulse enabled    tclk  phase     fall low_at_fall pulses launch launch_width capture capture_width interval   rise low_at_rise other_edges
   pulse    fclk stopped      1    51001        1001      2   3999          500    4999           500     1000   8000        2501           0
   pulse    fclk stopped    999   371999        1999      2   3001          500    4001           500     1000   8000        3499           0
   pulse    lclk stopped      1   411104        1104      2   4427          553    5534           553     1107   8856        2769           0
   pulse    lclk stopped   1106   732132        2132      2   3322          553    4429           553     1107   8856        3874           0
   pulse    fclk running      1   861001        1001      2   3999          500    4999           500     1000   9200        3701           0
   pulse    fclk running    999  1181999        1999      2   3001          500    4001           500     1000   8300        3799           0
   pulse    lclk running      1  1220321         321      2   4427          553    5534           553     1107   9956        3869           0
   pulse    lclk running   1106  1541349        1349      2   3322          553    4429           553     1107   8856        3874           0

All 124 tclk pulses in shift reached both outputs, and the narrowest phases
at ``clk_out`` were 500 ps (fclk) and 553 ps (lclk). The capture pulse ended
at most 5.5 cycles after ``scan_en`` fell, since the zero-delay simulation
has no late synchronizer sample. Seeds 2 to 8 passed as well and printed the
same pulse lines as seed 1, each from its own random start state of the
flops.

At commit 831a601 ``make occ-sim`` ran on the simulator in four states,
where the flops start unknown with every seed. It passed, and each of the
eight seeds printed the same pulse lines and summary as the run above. Since
then seeds 2 to 8 start the controllers from random values in two states;
all eight seeds passed again with the same pulse lines.

``make occ-sim-bad`` plants three faults, kept in ``tests/cases/occ/``, and
passes only if each one fails the simulation. At commits a1f280d and
831a601 it passed, with the same failures:

.. list-table::
   :header-rows: 1

   * - fault
     - planted as
     - failures seen
   * - ``three_pulses``: gate open for three cycles
     - patch to a copy of ``fctx_occ``
     - fclk gave 6 edges in capture, expected 4
   * - ``gate_test_enable``: ``scan_en`` on the pulse gate's test enable
     - patch to a copy of ``fctx_occ``
     - fclk gave 6 edges in capture, expected 4, and runt pulses down to
       62 ps
   * - ``tclk_high_switch``: ``scan_en`` rises once while tclk is high
     - testbench plusarg
     - fclk gave 5 edges in capture and lclk 1, then a tclk pulse of
       2,500 ps at ``clk_out``, expected 5,000 ps

Testbench runs beside sign-off
------------------------------

Two runs of the top-level testbench need what sign-off's build of the bench
can't give, so each has a make target of its own. Both run in the simulator
with the bench's own sources and are part of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - run
     - target
     - start
     - checks
   * - ``random_reset``
     - ``make bench-random``
     - every register and memory of ``fctx_top`` random, seeds 1 to 8
     - power-up reset of all three pins at their minimum lengths, then
       ``frst_n`` alone, ``lrst_n`` alone, ``mrst_n`` alone and all three
       together, each at minimum length amid traffic; a register access in
       the first mclk cycle after each reset, and an R_RDY in the first line
       cycle after ``frst_n`` and ``lrst_n``; two frames sent whole on every
       port after each reset, and every credit back once the traffic drains
   * - ``counter_carry``
     - ``make bench-counters``
     - zeros, then every frame counter just below its carry into bit 20 or
       its wrap and every word counter just below its wrap
     - ``FRAMES`` and ``WORDS`` of every class and port read against the
       model after a few frames of each class

Sign-off runs ``random_reset`` too, as an extra run of the bench in its
coverage and mutants checks, but not from a random start. ``counter_carry``
is not listed in ``design.json``: its preload
(``tests/counters/fctx_counter_preload.sv``) sets the counters inside the
design, which the sign-off bench may not reach.

The run of ``make bench-random`` at commit 6ceae6f gave:

.. list-table::
   :header-rows: 1

   * - seeds
     - result
     - assertions that fired
   * - 1, 2, 3, 5, 8
     - pass
     -
   * - 4, 7
     - fail
     - ``fctx_prim`` ``!(bbscs_due_q && bbscr_due_q)``, 3 each
   * - 6
     - fail
     - ``fctx_ingress`` skid entry, 1

Every failure comes in the first two clocks, before the reset synchronizer
passes the pin's reset, when the synchronized reset of the domain is a random
1. The queue's assertions had the same fault (seeds 1, 4, 6 and 7 before the
fix) and now wait until that reset has been seen low. The bench's own checks
passed on every seed. The assertions of ``fctx_prim``, ``fctx_ingress`` and
``fctx_encoder`` were then given the same wait, and ``make bench-random``
passed on all eight seeds at commit 592d3e6; the synthesized netlist stayed the same, byte for
byte.

Each target has a ``-bad`` case that must fail:

.. list-table::
   :header-rows: 1

   * - case
     - planted as
     - first failure seen
   * - ``bench-random-bad``: the queue's assertions without their wait
     - patch to a copy of ``fctx_queue``, seed 1
     - 15 failures of the fabric side's check in the first fclk cycle
   * - ``bench-counters-bad``: bit 20 of every frame counter cleared at each
       update
     - patch to a copy of ``fctx_counters``
     - port 0 ``FRAMES`` of class F reads 0x00000002, expected 0x00100002

Mutants
-------

Sign-off's mutants check draws 30 mutants over the RTL and 20 more in
control logic, and runs every bench run on each. A mutant that no run fails
is answered with a sharper check, or with the reason why nothing at the
ports can tell it from the RTL.

The ``delimiters`` run checks class priority at the end of a discard. A
class F frame of 200 words is paused by the fabric after 40 words, so it
starts by cut-through and is cut short with EOFa. A class 2 frame and the
next class F frame, 3 words each, follow its tail on the fabric with no gap.
The line pops the tail more slowly than the fabric sends it, so both are
queued and eligible well before the last discarded word is popped, and
class F must start first (:doc:`interface`, section Class scheduling). ``make
bench-priority-bad`` runs the same check on a copy of the RTL whose encoder
grants in the two cycles after the last pop, while the popped queue's
eligible flag still describes the cut frame. It must fail, and at commit
868bcd9 it did on all four ports (class 2 started at line cycle 6588, class
F at 6595 or 6596).

Sign-off's run at commit 7b486f3 left four survivors in control logic. The
run of ``--only design,bench,mutants,coverage`` at commit 5b2e567, with the
new check, caught 29 of 30 mutants and 17 of 20 in control, and reached
100% of lines and 99.7% of branches. What became of each survivor:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 108
     - ``fctx_encoder``, port 1: the grant no longer waits two cycles after
       the last pop
     - caught by the ``delimiters`` run: on port 1 class 2 started at line
       cycle 6588, 8 cycles ahead of the class F frame queued behind the
       discarded tail
   * - 92
     - ``fctx_queue``, port 1 class 2: ``lrst_n`` no longer clears the
       count of frames sent and its Gray copy to the fabric side
     - can't be caught. ``lrst_n`` also resets the line side's copy of the
       fabric reset, so the queue flushes from the second lclk cycle of the
       reset, and the flush clears both registers. The old count that they
       hold for the one cycle between reaches only the fabric side's
       synchronizer, whose output register the fabric side's own flush
       holds at zero from before it arrives until after the reset. A reset
       of a single clock cycle would show it, and the minimum is 64 ns.
   * - 96
     - ``fctx_queue``, port 0 class 3: ``frst_n`` no longer clears the
       boundary queue's start and end pointers
     - can't be caught, for the same reason on the fabric side: the flush
       clears the pointers from the second fclk cycle of the reset, and
       every register that reads them in the cycle before is in reset
       itself, while no word is written.
   * - 106
     - ``fctx_reg_slave``, port 1 fabric domain: write data taken in every
       cycle except the start of an access
     - can't be caught. The register block holds the data while the
       request is high (:doc:`specification`, section Interfaces inside a
       port). The request reaches the start through two flops, so it was
       already high a cycle before the start, and the data taken then is
       the same. The data is read only in the access cycle.

The reasons for 92, 96 and 106 are argued from the RTL. Sign-off's proof
did not settle them in its time, and no other proof was run.

Mutant 10, bit 20 of a frame counter, is left to ``make bench-counters``.

With the new check ``make bench`` passed all 13 runs at commit 868bcd9 in
5.8 s (7.8 s in a first pass while the machine was busy). The
``delimiters`` run takes about 0.2 s, as before.
