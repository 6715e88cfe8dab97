r01: trial synthesis and the boundary-queue depth
=================================================

We synthesized the full RTL (commit 9876518) at the slow corner with the
LVT, RVT and SLVT libraries, once for each boundary-queue depth, to choose
``BOUNDARY_DEPTH`` against the planned 48,000 placed cells with about 12,000
cells allowed for scan hold cells, SRAM hold cells, port buffers, the trees
and repair (review item 14).

=====  =========  ======  =========  ======
depth  cells      flops   inverters  logic
=====  =========  ======  =========  ======
8      46,069     11,867  9,030      25,040
16     51,069     13,167  10,427     27,343
32     61,122     15,659  12,464     32,675
=====  =========  ======  =========  ======

Every depth is above the plan's 36,000 cells after synthesis, so every depth
lands above 48,000 once placed. Depth 8 comes nearest and was chosen.

Causes of the excess, read from the netlist and the unit reports:

- Most inverters follow a flop. ASAP7's scan-capable flops have only a QN
  output, and synthesis keeps every register at the RTL's polarity for the
  equivalence check, so the true value is rebuilt by an inverter where the
  logic did not absorb it.
- The queues carry more flops than the plan's estimate: each class keeps a
  two-word read-ahead buffer (128 data flops) and its pointer crossings, and
  one port's ingress and three queues came to about 8,600 cells at depth 16,
  against 4,800 planned.
- lclk holds about 7,300 flops against 5,000 planned: the read-ahead
  buffers, the 32-bit counters and their snapshot, and the recovery counts.

At depth 8 the flops split into about 4,100 on fclk, 7,300 on lclk and 390 on
mclk, so the chains are five on fclk, nine on lclk and one on mclk, K = 15
(review item 13).

Not done: a synthesis with registers free to hold their complement, which
would remove most of those inverters but breaks the register-by-register
equivalence check.
