r12: port bands in the placement
================================

Cause
-----

The floorplan puts each port's pins in one horizontal band, but the placed
slices lie in quadrants: ``u_port0`` north-west, ``u_port1`` north-east,
``u_port2`` south-west and ``u_port3`` south-east. The macro script takes the
macros in name order, so row A holds the three macros of port 0 in its west
half and those of port 1 in its east half (row B likewise ports 2 and 3), and
the placer gathers each slice round its own macros. The fabric data of ports
1 and 3 then cross the block from their west pins, and the PCS data of ports
0 and 2 cross it to their east pins.

What was tried
--------------

Each try changed only the macro slots, or added placement regions, and ran
from the floorplan to global routing with 6 threads on commit b35884c.
Synthesis ran once more before the first try and gave the same cell counts.

- **A, ports alternating slot by slot.** The north port of a row took the
  west macro of every pair (pins west) and the south port the east one (pins
  east). Each port then has one macro at an outer edge and one at each
  channel.
- **Regions for the bands.** One region a port, the band across the whole
  core, of type INCLUSIVE, with the slice's cells in its group. Global
  placement stopped at once (GPL-0303, no free rows for the top level),
  because a region closes its rows to every cell outside its group,
  whatever its type. Narrower regions would leave the clock-tree and repair
  buffers outside every group, and legalization would move them out of the
  bands, so regions were not taken further.
- **E, one macro of each port in every pair.** The north port took the west
  macro of pairs 1 and 3 and the east macro of pair 2, and the south port the
  others. In row A, from west to east: ``u_port0`` c2, ``u_port1`` c2,
  ``u_port1`` c3, ``u_port0`` c3, ``u_port0`` f, ``u_port1`` f. Each port has
  one macro on an outer edge and two that face each other across one
  channel. E was taken on to the GDS and to sign-off.

The share of the slice cells in their own band and the mean place of the
fabric and line logic were measured on the DEF by a short script that is not
committed with this record.

At global routing
-----------------

The flow's own figures at the end of global routing, after its hold repair.
Setup is at the slow corner. Cells are counted without taps, fill and the
12 macros.

=====================================  ==========  ==========  ==========
item                                   before      A           E
=====================================  ==========  ==========  ==========
wire length (global routes)            425,805 um  451,189 um  448,922 um
gcell edges over derated capacity      4           16          9
setup fclk / lclk                      +157.3 /    +174.6 /    +155.0 /
                                       +26.8 ps    +18.1 ps    +80.5 ps
worst hold, any clock                  +9.2 ps     +7.6 ps     +5.3 ps
hold buffers after the tree            1,981       1,402       1,481
hold buffers at global routing         245         341         243
cells                                  52,964      52,589      52,633
slice cells in their own band          63.6%       70.0%       74.9%
=====================================  ==========  ==========  ==========

No gcell edge went over its real capacity in any run. In A, port 1 kept the
east half of row A and port 2 was pushed to the middle, and lclk lost 8.7 ps.
In E every port's fabric logic lay at a mean x of 13 to 20 um and its line
logic at 136 to 162 um, where before ports 1 and 3 had their fabric logic at
77 and 59 um. The pictures (cells shaded by port) show ports 0 and 3 along
their bands in E, and ports 1 and 2 sharing the strip between the rows.

Final layout and sign-off
-------------------------

E went through ``make final`` and ``signoff run signoff/fctx.toml --only
parasitics,slack,clocks,electrical,routing -j 4``, and ``make
check-floorplan`` and ``make clock-check`` passed on it. Before is the layout
of run r10 (the flow at b35884c builds it), with the sign-off figures of
that run.

::

    PASS  routing      6 of 6 items passed, 449 s
    PASS  parasitics   3 of 3 items passed, 471 s
    PASS  electrical   19 of 19 items passed, 471 s
    PASS  slack        54 of 54 items passed, 472 s
    PASS  clocks       27 of 27 items passed, 1425 s
    figures: wire_length_um=3.4392e+05 period_ns=1 setup_slack_ns=0.09419 hold_slack_ns=0.00173

==========================================  ==================  ==================
item                                        before (r10)        E
==========================================  ==================  ==================
setup, SS, fclk / lclk                      +173.7 / +48.9 ps   +182.8 / +94.2 ps
setup in the flow, fclk / lclk              +161.3 / +36.5 ps   +171.0 / +86.1 ps
hold, FF, worst (tclk, capture)             +5.9 ps             +1.7 ps
hold, FF, func                              +9.6 ps             +7.1 ps
port skew (tclk, shift)                     66.4 ps             74.9 ps
clock slew                                  41.6 ps             42.5 ps
routed signal wire                          321,763 um          343,921 um
wire capacitance, SS                        47.73 pF            52.53 pF
hold buffers after detailed routing         86                  37
hold buffers, all repairs                   2,312               1,761
cells (no fill, decap, tap, macro)          53,050              52,670
SLVT cells                                  2,391               3,004
router markers                              0                   0
==========================================  ==================  ==================

The worst hold in E is a register-port input, ``reg_addr[5]`` to
``u_regs/addr_in_q[5]``, in capture at FF. In r10 it was its neighbour
``reg_wdata[5]`` at +5.9 ps. With the new slots the register block
(``u_regs``) moved from between the rows (mean place 83, 62 um) into the
west channel of row A (69, 98 um). Why its input hold got thinner was not
traced. The flow's last repair read a worst hold of +7.8 ps after detailed
routing, against +1.7 ps at sign-off. The clock
check on E gave fclk 25.8 to 33.6 ps of skew and lclk 31.5 to 41.7 ps, and
insertion at most 224.9 ps (lclk, SS), where r10 had fclk 25.7 to 26.7 ps.

Decision
--------

E is not taken up. It keeps the slices much closer to their bands, gains
45 ps of setup at sign-off on lclk, the binding clock, and needs 551 fewer
hold buffers and 380 fewer cells. But its wires are 6.9% longer and carry
10% more capacitance, it has 613 more SLVT cells, and its worst hold at
sign-off is 4.2 ps thinner than before, on the register-port inputs. Each port's
macros now span the whole row, so its SRAM buses likely run farther than to
three neighbouring macros, and that seems to cost more wire than the pin
crossings save. This was not measured net by net. The floorplan note now describes the quadrants as they
are placed. Before E is taken up, the register-port hold in capture would
need its own margin, and the extra wire would need to be priced in the power
check.

Not checked
-----------

- Only A and E were tried, each with one placement. No other slot order,
  placement seed or soft guide was run.
- On E, the sign-off checks other than parasitics, slack, clocks,
  electrical and routing were not run (drc, lvs, antenna, power, ir, gatesim
  and the rest). Equivalence, ``make scan-sim`` and ``make port-paths`` were
  not run.
- Power was not compared. The 10% more wire capacitance suggests more
  switching power, but that was not measured.
