Floorplan
=========

The floorplan follows the data flow: fabric words enter on the west edge, are
written into the twelve SRAMs in the middle, and leave from the line logic on
the east edge. The pins of each port lie in one horizontal band, a quarter of
the core's height, on both side edges. The slices are not placed in those
bands: each row of macros holds two ports, one in its west half and one in
its east half, and the placer gathers each slice round its own macros
(section Macros). The scripts are ``flow/floorplan.tcl`` (outline), ``flow/pins.tcl``,
``flow/macros.tcl``, ``flow/taps.tcl`` and ``flow/pdn.tcl``, and each finds its
objects by query and prints what it derived.

Outline
-------

The core is sized from the synthesized netlist at 53% utilization of cells
and macros, 1.6 times wider than tall, and rounded up to whole rows and
sites. The RTL is frozen at commit e5f9b72, and the outline derived from its
synthesis is now fixed in ``flow/config.mk`` (``FCTX_FROZEN_CORE``); the
floorplan script prints the derived core beside the fixed one.

=============================  =======================================
item                           value at RTL freeze
=============================  =======================================
standard cells (synthesis)     7,132.1 um2
growth from the scan flops     864.5 um2 (11,859 flops)
macros (12 x 8.36 x 33.6 um)   3,370.8 um2
core at 53%                    21,447.9 um2
core                           185.382 x 115.830 um, 21,472.8 um2
die (2.16 um margin)           189.702 x 120.150 um, 22,792.7 um2
=============================  =======================================

The scan growth is counted before the swap, because the swap comes after the
floorplan and would otherwise push the utilization past 53%. The die area of
22,792.7 um2 is the figure for the specification's limits.

Pins
----

Port N's fabric pins (76) sit on the west edge and its PCS and receive pins
(76) on the east edge, in one band of a quarter of the height, port 0
northmost, at a pitch of 0.288 um on the vertical layers. ``fclk`` and
``frst_n`` sit at mid-height on the west edge, ``lclk`` and ``lrst_n`` on
the east edge. The register and test pins (114) spread along the north edge at
0.96 um. That is 306 pins on each side edge and 114 on the north edge.

Port registers
--------------

The first register behind every fabric, PCS and receive input and the last
register before every such output stand next to the pin, so that the wire
between them is short and its hold is set by the clock tree, not by a long
wire whose estimate and extraction differ. ``flow/port_registers.tcl`` finds
them from the ports through buffers and inverters, and through one gate more
where that finds none (the synchronous reset or load enable that synthesis
puts in front of the pin registers of the valid, receive-event and PCS ready
inputs). It places each in the free place of the rows next to its pin and
fixes it, before the first global placement, so that the scan stitching and
every later stage take it as placed. The one register that ``pcsN_ready``
reaches and that is not an output register, the skid entry's valid flag, is
placed at that pin; the output registers that it enables stand at their own
pins along the band.

The bound on the distance from a pin's centre to its register's data or
output pin is 5.5 um. A pin lies 2.16 um outside the core, the row begins
with a 0.108 um end cap, and a register is 1.35 um wide. A side pin every
0.288 um against a row every 0.27 um leaves about one register to a row,
and a register that finds its row taken moves one register width inward or
one row up or down. So the farthest register lies 2.16 + 0.108 + 2 x 1.35 +
2 x 0.27 = 5.5 um from its pin. ``make check-floorplan`` measures the
farthest register of each interface against this bound. In run r10 the
farthest lay 3.7 um from its pin (``fab2_ready``), and every fabric input
register 2.8 um or less.

Macros
------

The 12 macros stand upright in two rows of six, row A (ports 0 and 1) centred
in the north half and row B (ports 2 and 3) in the south half, so that each
row lies across the bands of its two ports. In each row the macros form three
back-to-back pairs: the west macro of a pair is placed R0 with its pins on the
west edge and the east one MY with its pins on the east edge. The outer pin
edges face the fabric logic and the line logic, and the inner pin edges of
neighbouring pairs face each other across a channel of about 20.5 um, which
holds the SRAM interface registers and their hold cells.

=========================  =========
item                       value
=========================  =========
row width                  91.27 um
channel between pairs      20.47 um
gap within a pair          0.056 um
row shift west of centre   10 um
row A, row B lower edge    71.28 um, 15.12 um
halo                       1.0 x 1.08 um
=========================  =========

The macros are taken in name order, so that row A holds the three macros of
``u_port0`` (c2, c3, f) in its west half and those of ``u_port1`` in its
east half, and row B those of ``u_port2`` and ``u_port3`` likewise. The
placer gathers each slice round its own macros, so the slices lie in
quadrants: port 0 north-west, port 1 north-east, port 2 south-west and
port 3 south-east. Each slice keeps its fabric logic west of its own macros
and its line logic east of them, but the fabric data of ports 1 and 3 cross
the block from their west pins to the middle, and the PCS data of ports 0
and 2 cross it from the middle to their east pins. On the layout of run r10,
measured in run r12, 63.6% of the slice cells lay in their own port's band:

====  ============  ===================  =================
port  in own band   fabric logic, x      line logic, x
====  ============  ===================  =================
0     74.9%         12 um                100 um
1     58.3%         77 um                162 um
2     58.3%         12 um                93 um
3     62.8%         59 um                156 um
====  ============  ===================  =================

The fabric logic is ``u_ingress`` and ``u_fabric_regs``, the line logic
``u_encoder``, ``u_prim``, ``u_sched``, ``u_recovery``, ``u_counters`` and
``u_line_regs``, and x is their mean place from the die's west edge, which is
189.7 um wide. Run r12 tried giving every pair one macro of each port. That
kept 74.9% of the slice cells in their bands and gained 45 ps of setup, but
it lengthened the wires by 6.9% and thinned the worst hold, so it was not
taken up (run record r12, Decision).

A row is about 3 x 2 x 8.36 + 2 x 20.52 = 91.2 um wide and leaves 56.7 um of
core to the east for the denser lclk logic and 36.6 um to the west for the
fabric side (review item 11).

The pins are M4 squares every 144 nm along the long edge. The rows stand at
multiples of 2.16 um from the core's origin, the least common multiple of
the row height (0.27 um) and the M4 pitch (48 nm), so that every pin lies on
an M4 track. Across, each macro stands where its pin strip lies midway
between two M5 tracks, so that the router takes each pin out on its own M4
track. That puts the two macros of a pair 56 nm apart, more than the widest
spacing of the layers that they obstruct. The M5 tracks between a pin strip
and the macro's own M4 obstruction are blocked for routing, because a via
there meets the macro's supply stripes (run r03).

Regions
-------

Each region is held at 65% utilization or less; ``make check-floorplan``
measures them on the placed design. In run r02 the fullest region was a
channel of row A at 57.3%, the line side of port 1 was at 54.2% and the
region between the rows at 41.9%.

Power grid
----------

The grid has M1 and M2 rails under the cells, M5 and M6 straps over the whole
core and over the macros, where they reach the macros' M4 supply stripes, M7
straps, and M8 and M9 straps that are the block's supply pins for the switch
top. Signals route on M2 to M7; M1 carries only the cells' own pins and rails.
