r10: port registers at their pins, last hold repair on extracted wires
======================================================================

Cause
-----

Run r08 met hold at the fabric inputs by +0.5 ps at FF (``fab1_data[13]``
to ``u_port1/u_ingress/pin_word_q[18]``) and tclk in capture by +1.2 ps,
while the flow's last repair, at global routing, had read at least +9.8 ps.
Two things made up the difference:

- Placement had left the port registers far from their pins. On the r08
  layout ``make check-floorplan`` finds the farthest 112 um from its pin at
  the fabric inputs, 164 um at the fabric outputs, 127 um at the PCS
  outputs, 158 um at PCS ready and 168 um at the receive events. The input
  buffer stood among its loads, so the port wire was long. On
  ``fab1_data[13]`` it was 68 um, estimated at 12.2 fF from the global
  routes and extracted at 8.2 fF, and with the slower slew at the buffer the
  path from the port took 10 ps longer in the flow than at sign-off. Hold on
  that path read 15 ps better in all.
- The constraints of each stage are written by the flow after the clock
  tree, and they keep the reference register of every port budget (the mean
  clock arrival) chosen then, on estimated wires. Sign-off chooses it again
  on its extraction. With the registers at the pins the clock to them reads
  later in the estimate than in extraction, and the kept reference made
  port hold read 5 ps better than sign-off did.

Fix
---

- ``flow/port_registers.tcl`` (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``) finds the
  608 port registers from the ports and fixes each in the nearest free place
  of the rows at its pin, before the first global placement. The bound is
  5.5 um (floorplan note, section Port registers), and ``make
  check-floorplan`` now measures every interface against it.
- After detailed routing the hook extracts the routed design with the kit's
  rules and sign-off's via resistance, reads the constraints again so that
  the port budgets count from the extracted arrivals, and the layout tool's
  repair on extracted wires (``tools/routed_repair.tcl``) repairs hold to
  the flow's 5 ps margin and routes the changed nets again. In that session
  the worst hold read +3.9 ps before the repair. It added 86 hold buffers
  and read +9.9 ps after.
- A per-layer wire model fitted to r08's extraction was tried on the global
  routes first and not kept. It gave 0.141 to 0.171 fF/um on signal wires
  (0.147 to 0.189 in the platform's model) and 0.096 to 0.133 fF/um on the
  clock wires of M5 to M7. It moved the worst fabric-input estimate by
  0.2 ps, since what was left lay in the routes of the clock nets to the edge
  registers and in the kept reference registers, not in the wire per um.

Report lines
------------

``make check-floorplan`` on the placed design::

    ok   port registers: fabric in      288 ports, farthest 2.8 um (fab0_data[12] to u_port0/u_ingress/pin_word_q\[17\]$_DFF_P_)
    ok   port registers: fabric out      16 ports, farthest 3.7 um (fab2_ready to u_port2/u_ingress/ready_q$_SDFF_PP0_)
    ok   port registers: PCS out        264 ports, farthest 2.4 um (pcs2_data[21] to u_port2/u_prim/out_q\[21\]$_SDFFE_PP0P_)
    ok   port registers: PCS ready        4 ports, farthest 3.4 um (pcs0_ready to u_port0/u_prim/skid_valid_q$_SDFFE_PP0P_)
    ok   port registers: receive events  36 ports, farthest 3.3 um (rx3_bbscr[0] to u_port3/u_recovery/bbscr_pin_q\[0\]$_SDFF_PP0_)

The repair after detailed routing::

    [INFO RCX-0910] Routed: setup slack 36.606, total 0.000, hold slack 3.941, pins at or over limits 0.
    [INFO RSZ-0032] Inserted 86 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 36.606, total 0.000, hold slack 9.906, pins at or over limits 0.

Sign-off, ``--only parasitics,slack,clocks``::

    PASS  parasitics   3 of 3 items passed, 352 s
    PASS  slack        54 of 54 items passed, 354 s
    PASS  clocks       27 of 27 items passed, 1279 s
    figures: period_ns=1 setup_slack_ns=0.048863 hold_slack_ns=0.005886

Before and after
----------------

Worst hold at FF of each interface, in func, and of the tclk group in
capture, in ps, from ``make port-paths``. It times one corner as sign-off
does, with three sets of wires: the estimate from the global routes, which
the repair at global routing saw, the flow's own extraction of the final
layout, and sign-off's extraction of it. It runs on the layout tool's timer,
which read the r08 fabric path 1.0 ps worse than sign-off's own report
(-0.5 against +0.5 ps). Before is the layout of r08 (commit 785aa1c builds
it), after that of commit 17136c3.

==================  ========  ========  ========  ========  ========  ========
interface           estimate  flow      sign-off  estimate  flow      sign-off
layout              r08       r08       r08       r10       r10       r10
==================  ========  ========  ========  ========  ========  ========
fabric in           9.5       1.3       -0.5      10.8      18.3      17.2
fabric out          45.4      46.0      45.0      40.4      45.4      45.3
PCS out             35.5      37.9      37.6      46.5      44.6      44.1
PCS ready           27.3      23.5      21.7      19.7      22.9      21.4
receive events      19.4      14.4      13.9      11.0      21.5      20.0
tclk, capture       5.9       2.9       1.7       5.5       7.0       6.0
==================  ========  ========  ========  ========  ========  ========

The estimate after is that of global routing, before the repair on
extracted wires added its hold buffers. The flow's extraction of r08 ran
without the cuts' resistance and read the fabric path 1.8 ps better than
sign-off's. With it, the two agree within 1.5 ps on every interface of r10. The worst tclk path in capture is
a register-port input (``reg_wdata[5]`` to ``u_regs/wdata_in_q[5]``), which
this run did not move.

==========================  ===================  ===================
figure (sign-off)           r08                  r10
==========================  ===================  ===================
setup, SS (fclk / lclk)     +185.0 / +25.5 ps    +173.7 / +48.9 ps
hold, FF, worst             +0.5 ps (fabric in)  +5.9 ps (tclk, capture)
hold, FF, func              +0.5 ps              +9.6 ps
port skew                   77.9 ps              66.4 ps
clock slew                  41.1 ps              41.6 ps
TNS, every mode             0                    0
==========================  ===================  ===================

Size and route
--------------

==============================  ===========  ===========
item                            r08          r10
==============================  ===========  ===========
cells (no fill, decap, tap)     51,796       53,050
SLVT cells                      2,154        2,391 (4.5%)
hold buffers, all repairs       1,805        2,312
of them at the tree, at SRAMs   826          1,071
utilization (core)              55.3%        55.6%
signal wire                     314 mm       322 mm
edges over derated capacity     15           4
router markers                  0            0
==============================  ===========  ===========

No gcell edge of the global route went over its real capacity. The clock
check gave fclk 25.7 to 26.7 ps of skew and lclk 30.4 to 43.6 ps
in func and capture, insertion at most 236.3 ps (lclk, SS), and the scan
check and ``make scan-sim`` found 15 chains of at most 842 flops shifting on
the final netlist. ``make equiv`` proved the placed netlist equal to the
RTL. A second checkout of commit 17136c3 gave the same final DEF, byte for
byte.

Not checked
-----------

- The whole sign-off was not run: drc, lvs, gatesim, power, ir, electrical,
  routing, antenna and the other checks remain from r08, on another layout.
- The design grew by 1,254 cells, against the plan's 48,000. The repairs
  count 507 more hold buffers (245 of them at the tree, in front of SRAM
  inputs) and setup repair left 249 more rebuffer cells. Why the tree's hold
  repair needed more was not traced.
- The routed netlist was not proved against the RTL, and ``make
  xprop-sim`` and ``make occ-sim`` were not run again (the RTL is
  unchanged).
