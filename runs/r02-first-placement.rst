r02: first placement at the real clocks
=======================================

The full design at ``BOUNDARY_DEPTH`` 8 (commit fd6ddb9) was synthesized, floorplanned, swapped to scan
flops, placed, stitched into 15 chains and detail-placed with ``make place``,
then timed with ``make place-timing`` at the slow corner with the sign-off
constraints of each mode (5% derates, uncertainty, port budgets), ideal
clocks and wires estimated from the placement.

Setup after placement, worst slack per clock:

=======  =====  ============  =========  =========
mode     clock  WNS           TNS        endpoints
=======  =====  ============  =========  =========
func     fclk   +141.8 ps     0          9,297
func     lclk   +35.0 ps      0          14,877
func     mclk   +5,690.9 ps   0          811
capture  fclk   +141.8 ps     0          9,138
capture  lclk   +35.0 ps      0          14,670
capture  tclk   +5,583.6 ps   0          807
=======  =====  ============  =========  =========

The placement goal (no worse than -50 ps on fclk and -55 ps on lclk) is met
with margin, so no RTL path was changed for it. The worst lclk paths are the
32-bit frame and word counters of ``fctx_counters`` (+35 ps) and the BB
credit counter of ``fctx_sched`` (+39.7 ps), the credit loop of the plan::

      35.0  lclk  u_port2/u_counters/frames_q[2][0]/QN -> u_port2/u_counters/frames_q[2][31]/D
      39.7  lclk  u_port2/u_sched/credit_q[4]/QN -> u_port2/u_sched/credit_q[4]/D

Cells:

=========  =========  =========
kind       synthesis  placement
=========  =========  =========
total      46,797     53,216
taps       --         3,444
flops      11,875     11,875
buffers    111        1,745
inverters  9,435      10,011
ties       9          774
SLVT       5,385      2,155
=========  =========  =========

The outline came to a core of 184.5 x 115.3 um (``doc/floorplan.rst``). The
fullest region was a channel of row A at 57.3%. The 15 chains hold 389 to 842
flops each, every chain in one domain. The equivalence check proved the
placed netlist equal to the RTL in 12 s.

Of the 765 tie cells added in placement, 768 pins are the SRAMs' ``wmask_in``
tied high in the wrapper; the repair gives each pin its own tie cell. That is
1.4% of the placed cells and is left as it is for now.

Unchecked here: hold (no clock tree), clock skew and insertion, routing.
