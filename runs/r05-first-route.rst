r05: first pass to GDS
======================

``make final`` took the placed design through the clock trees, timing repair
on both corners, global and detailed routing, fill, the final database and
the GDS, with 8 threads. The sign-off checks of timing, clocks, electrical
limits, placement, macros, grid, routing and antennas were then run on the
final DEF and GDS (``signoff run ... --only
slack,clocks,electrical,placement,macros,grid,routing,antenna``).

Stages
------

================================  ========  =========================================
stage                             time      result
================================  ========  =========================================
clock trees and repair            43 s      1,407 hold cells, 826 at SRAM inputs
global routing and repair         11 s      15 gcell edges one track over the
                                            derated capacity, none over the real
                                            one; busiest area 95% of what detailed
                                            routing can fill
detailed routing                  10 s      no marker
fill, final report, GDS           22 s      worst static drop 10.6 mV on VDD
================================  ========  =========================================

From a fresh synthesis ``make final`` takes under 3 minutes. Global routing
was judged first, in the flow's own timing (setup fclk +179.5 ps, lclk
+14.6 ps, hold at least 9.8 ps), and detailed routing followed unchanged.
The drop figure is the flow's estimate at the slow corner's 0.63 V, 1.7%,
and stands for nothing at sign-off, which computes its own.

Sign-off
--------

Every item of the eight checks passed. Each check still reports FAIL,
because ``signoff/pending`` keeps a row for it that nothing fails under.

===================  ==========================  ==========================
mode                 setup, SS (fclk / lclk)     hold, FF (fclk / lclk)
===================  ==========================  ==========================
func                 +185.0 / +25.5 ps           +0.5 / +8.6 ps
capture              +185.0 / +25.5 ps           +0.5 / +8.6 ps
shift (tclk)         +5,602 ps                   +8.9 ps
===================  ==========================  ==========================

No endpoint fails, so TNS is 0 in every mode and corner. mclk has +5,709 ps
of setup and +6.6 ps of hold in func, and tclk +5,376 ps and +1.2 ps in
capture. The worst setup path is the owed R_RDY counter of ``fctx_prim``::

    0.0255  lclk  u_port0/u_prim/owed_q[12] -> u_port0/u_prim/owed_q[7]

The worst hold paths are fabric inputs into the pin registers of port 1, all
within 5 ps::

    0.0005  fclk  fab1_data[13] -> u_port1/u_ingress/pin_word_q[18]
    0.0019  fclk  fab1_data[5]  -> u_port1/u_ingress/pin_word_q[10]

Clock trees
-----------

Insertion and skew per domain, from the clock pin through the controller,
with sign-off's extraction, every register and SRAM clock pin counted
(late arrivals, 5% derate):

=======  ================  ==================  ===========  ===========
domain   registers, SS     SRAM pins, SS       skew, SS     skew, FF
=======  ================  ==================  ===========  ===========
fclk     216.9 to 230.4    200.2 to 212.5      30.2 ps      30.3 ps
lclk     238.2 to 257.5    204.6 to 225.5      52.9 ps      43.0 ps
mclk     136.7 to 142.3    --                  5.6 ps       3.5 ps
=======  ================  ==================  ===========  ===========

Insertion stays under 350 ps and skew within 80 ps in func and capture. The
controllers' own flops sit ahead of the trees, 24 ps from the pins, and are
not counted. Sign-off's clock slew is 41 ps and its port skew 78 ps.

Size
----

=============================  ===========
item                           value
=============================  ===========
cells (no fill, decap, tap)    51,796
SLVT cells                     2,154 (4.2%)
clock tree buffers             267
cell area                      8,410.7 um2
utilization (core)             55.3%
signal wire                    314 mm, 516,477 vias
=============================  ===========

Two fixes came out of the runs before this one. A port whose net reached
logic directly failed the electrical check, ``frst_n`` first and ``lrst_n``
in the next run, so every data input now gets a buffer that repair keeps.
That buffer first stood at its pin, where the one on ``fab1_class[0]``
drove an 80 um wire to a pin register that placement had put mid-die. Hold
there missed by 12 ps at sign-off, while the flow's own timing of the same
path showed +20 ps, most of it in that buffer's delay. The buffer now stands
among its loads. The pin registers of the fabric ports lie 29 to 111 um
from their pins, and the input hold at sign-off is within 5 ps.

Unchecked here: drc, lvs, power, drop, equivalence and gate simulation of
the routed netlist, which the whole sign-off runs.
