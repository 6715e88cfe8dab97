Integration notes
=================

These notes are for the switch top that places 16 copies of Vardar-FCTX. The
ports and their behaviour are in :doc:`interface`, the scan and tester
sequence in :doc:`test`. What follows is what the top must provide and what
it may rely on. Figures name the run that measured them (``runs/``).

Corners and modes
-----------------

The block is signed off at three corners of the kit's libraries, in all three
threshold flavours, with 5% on-chip variation:

======  =========================================  ==========================
corner  libraries                                  used for
======  =========================================  ==========================
SS      slow, 0.63 V, 100 C                        setup and hold
TT      typical                                    setup, hold, power, IR drop
FF      fast                                       hold
======  =========================================  ==========================

The register file has one typical view, which serves every corner. Three
modes are constrained, each in one SDC of the hand-off views:

- ``func``: ``fclk``, ``lclk`` and ``mclk`` run, ``test_mode``, ``scan_en``
  and ``test_occ_en`` are low.
- ``shift``: ``test_mode`` and ``scan_en`` are high and every scan flop
  shifts on ``tclk``. The functional clocks keep running, since they clock
  the controllers' own flops.
- ``capture``: ``test_mode`` is high and ``scan_en`` low. The enabled
  controller gives one launch and one capture pulse of ``fclk`` or ``lclk``
  at full speed, and the mclk domain captures on ``tclk``.

Clocks
------

- ``fclk`` (1,000 ps), ``lclk`` (1,107 ps), ``mclk`` (10 ns) and ``tclk``
  (10 ns) are asynchronous to each other. ``fclk`` enters at mid-height on
  the west edge, ``lclk`` at mid-height on the east edge, ``mclk`` and
  ``tclk`` on the north edge.
- Each fast clock passes the block's own clock controller (``u_occ_fclk``,
  ``u_occ_lclk``) next to its pin before its tree, and ``mclk`` passes the
  test mux ``u_mclk_mux``, so func and capture share one tree. The block's
  latency counts from the pin. In run r11 the sinks lay 183.5 to 210.2 ps
  (``fclk``), 192.7 to 236.3 ps (``lclk``) and 139.0 to 141.0 ps (``mclk``)
  from their pins at SS, and 107.5 to 147.1 ps for the fast clocks at FF.
  The timing models keep these latencies in their arcs, so the top balances
  its own tree against them.
- In test mode the top's tester controller must keep the sequence of
  :doc:`test` (section Tester sequence): switch ``scan_en`` only while
  ``tclk`` is low, wait at least 8 cycles of the enabled functional clock
  after ``scan_en`` falls, and enter and leave test mode with the functional
  clocks stopped or the block in reset. The controllers hold no
  synchronizer in the clock select, so this sequence is what keeps the
  handover glitch-free (``make occ-sim``).
- Every clock must run while its reset pin is low, since the reset
  synchronizers assert on a clock edge.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, which stand
within 5.5 um of their pins (:doc:`floorplan`, section Port registers):

======================================  ==========  ============
ports                                   direction   budget
======================================  ==========  ============
``fabN_data``, ``_valid``, ``_sof``,    in          500 ps
``_eof``, ``_half``, ``_class``,
``_delim``
``fabN_ready``, ``fabN_credit``         out         450 ps
``pcsN_data``, ``pcsN_ctrl``            out         440 ps
``pcsN_ready``                          in          400 ps
``rxN_*``                               in          440 ps
``reg_*``                               in and out  4 ns
``scan_*``, ``test_*``                  in and out  40% of tclk
======================================  ==========  ============

The top's own flops must leave the rest of each period. The port registers
of one clock are clocked within 66.4 ps of each other (sign-off's port skew,
run r11), so the budgets hold at every port register of a clock. Inputs are
checked with a BUFx2 driver, outputs with a 4 fF load. ``fabN_ready`` and
``fabN_credit`` come straight from flops.

Resets and start-up
-------------------

- Hold ``frst_n`` and ``lrst_n`` low for at least 64 ns and ``mrst_n`` for at
  least 100 ns. They may come in any order.
- ``frst_n`` must also reset the fabric's sender for this block: after it the
  fabric holds no credit, and the block returns ``BOUNDARY_DEPTH`` (8)
  credits per class once the port is configured.
- After power-up and after every ``lrst_n``, the port sends IDLE only until
  software writes ``LINK_INIT`` for it, once the link reset with the peer has
  reinitialized both ends' credit.
- The register block re-sends a data-path domain's configuration by itself
  after that domain's reset. After ``mrst_n`` alone its copies hold reset
  values, so software writes the configuration again before it next resets a
  data-path domain.

Fabric
------

- The fabric sends frames of 3 to 267 words (header and data field only),
  without gaps once started, and starts a frame of a class only while it
  holds a credit of that class.

Test
----

- 15 scan chains (``scan_in[14:0]``, ``scan_out[14:0]``), each in one clock
  domain and at most 842 flops long.
- ``test_mode``, ``scan_en`` and ``test_occ_en`` are low in functional mode.

Pins and power
--------------

============  =====  =====================================================
edge          pins   content
============  =====  =====================================================
west          306    four bands of 76 fabric pins, port 0 northmost, with
                     ``fclk`` and ``frst_n`` at mid-height; M4, 0.288 um
east          306    four bands of 76 PCS and receive pins in the same
                     order and at the same heights, with ``lclk`` and
                     ``lrst_n``; M4, 0.288 um
north         114    ``mclk``, ``mrst_n``, the register port and the test
                     pins; M5, 0.96 um
south         0
============  =====  =====================================================

Signals use M2 to M7, and the abstract obstructs M1 to M7 over the whole
block. M8 and M9 carry only the supply straps, which are the block's power
pins: ``VDD`` and ``VSS`` alternate, 1.6 um wide, each net every 21.6 um,
east-west on M8 and north-south on M9. The top connects its grid to these
straps.

The IR-drop limit of 3% per rail is shared between the block and the top,
since their drops add. With ideal supplies on its nine M9 straps of each
net, the block's own static drop was 1.80% on ``VDD`` (12.6 mV) and 1.70% on
``VSS`` in run r11, at TT with the workload's activity, so the top's grid
must deliver the supply to the straps within 1.2% (8.4 mV). The drop is
highest at ``u_port3/u_queue_c3``'s SRAM.

Estimates
---------

The register file's abstract has one typical view. Every figure that
depends on the SRAMs is therefore an estimate:

- SRAM read and write timing at SS and FF (the typical view is read at every
  corner, with its cell delays derated by 10% early and late),
- hold into the SRAM pins,
- power (81.0 mW of the 101.9 mW in run r11 are the SRAMs: the model's
  5.25 mW each at the workload's activity plus the 1.5 mW per SRAM that the
  specification assumes), and the IR drop that follows from it.

Hand-off views
--------------

``make views`` writes the views from the final layout into
``build/fctx/views/``, and rebuilds the layout first if a committed input has
changed. ``make signoff`` builds them too. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - ``fctx_top.gds``
     - copy of the final GDS
   * - netlist for simulation and timing
     - ``fctx_top.v``
     - the layout tool, without tap, fill and decap cells
   * - netlist for LVS
     - ``fctx_top.physical.v``
     - the layout tool, every cell and the VDD and VSS connections
   * - parasitics
     - ``fctx_top_SS.spef``, ``fctx_top_TT.spef``, ``fctx_top_FF.spef``
     - OpenROAD's extraction with the platform's rules
   * - constraints
     - ``fctx_top_func.sdc``, ``fctx_top_shift.sdc``, ``fctx_top_capture.sdc``
     - ``scripts/mode_sdc.tcl``
   * - abstract
     - ``fctx_top.lef``
     - the layout tool
   * - timing model
     - ``fctx_top_SS.lib``, ``fctx_top_TT.lib``, ``fctx_top_FF.lib``
     - the layout tool, one session a corner, each gate input timed on its
       own

The corners are the kit's SS, TT and FF libraries in all three threshold
flavours, with the register file's one typical view. The platform's
extraction rules have a single RC corner, so the three SPEF files hold the
same parasitics and are named by corner only so that each is read with its
own libraries. Their divider is ``|``, because the flat names keep ``/`` from
the synthesis hierarchy.

The SDC files are plain commands that need neither ``SIGNOFF_MODE`` nor the
sign-off command's SDC procedures. Each is ``constraints/fctx.sdc`` run in its mode on the
routed layout, with every object written out by name and each port budget
counted from a named register clock pin, the one nearest the mean arrival at
every corner. The reasons of the source file stand above each command. Names
that hold ``/`` are escaped as in the netlist, so the files suit a reader of
the netlist views.

The abstract is the die (189.702 x 120.150 um) with every signal pin on its
edge (M4 on the west and east edges, M5 on the north edge), M1 to M7
obstructed over the whole block, and VDD and VSS as pins on their M8 and M9
straps. M8 and M9 carry no obstruction.

The timing model covers functional mode only. It is written from
``fctx_top_func.sdc`` without the driving cells, with every gate input timed
on its own from the cell tables, as sign-off's timer does, also where one net
drives two inputs of a gate. It holds:

- setup and hold of every budgeted input against ``fclk``, ``lclk`` or
  ``mclk``, by clock and data slew, with the block's 5% derates included
- early and late clock to output of every budgeted output and of the scan
  outputs, by clock slew and load, without derates, so that the top's own
  derates apply
- recovery of the three reset pins, minimum period and pulse width of the
  clocks, and pin capacitances

It leaves out clock uncertainty, which the top sets, and the clock tree path
groups, because OpenSTA adds them to arcs that already hold the latency. Their
figures stay in a comment at the head of each file (at SS, fclk 15.0 to
222.0 ps, lclk 15.2 to 251.6 ps and mclk 117.2 to 139.0 ps). It has no arcs for ``tclk``,
``scan_in``, ``scan_en``, ``test_mode`` and ``test_occ_en``, which are held
in functional mode. A test-mode model would add one file per corner written
from ``fctx_top_shift.sdc`` (``tclk`` to ``scan_in``, ``scan_out`` and the
test controls) and one from ``fctx_top_capture.sdc``. It is not built.

View checks
-----------

``make views-check`` reads each view back and fails on a missing file or an
unread line. ``make views-check-bad`` plants faults in copies of the views
(``tests/cases/views/plant_faults.py``) and passes only when each check
rejects its copy for every planted fault.

.. list-table::
   :header-rows: 1

   * - target
     - what is held
     - result (``make views-check``, commit 1e9cfbd)
   * - ``views-check-lef``
     - die size, every RTL port on its edge with its direction, M1 to M7
       obstructed, supply pins on M8 and M9 only
     - pass: 306 ports west, 306 east, 114 north
   * - ``views-check-netlist``
     - every instance and net of the final DEF in both netlists
     - pass: 51,808 and 122,042 instances, 54,870 nets
   * - ``views-check-spef``
     - every net of the netlist annotated in each corner's file
     - pass: 53,594 of 54,870 nets, the other 1,276 being drivers without a
       load (1,252 unused carry outputs, 20 unread ``reg_wdata`` bits and 4
       tie cells)
   * - ``views-check-sdc``
     - each mode's file read alone on the netlist without warnings
     - pass
   * - ``views-check-liberty-SS``, ``-TT``, ``-FF``
     - every port with the LEF's direction, and setup, hold and clock to
       output of the 685 budgeted ports within 2 ps or 1% of OpenSTA's timing
       of the netlist with that corner's SPEF
     - pass: the 1,330 figures of each corner agree within 1.6 ps (SS),
       0.8 ps (TT) and 0.5 ps (FF)

At commit 0e0b7c9 the Liberty check failed at the ``pcsN_ready`` inputs,
where the models were up to 13.0 ps (SS), 4.5 ps (TT) and 3.2 ps (FF) more
pessimistic than OpenSTA. On the path from ``pcs1_ready`` at SS the OA33x2
``u_port1/u_prim/_1281_`` has A2 and A3 on one net. The layout tool times such
inputs as switching together by default, and on the falling arc from A3 it
added 12.2 ps to the 76.1 ps of the cell's table (92.9 ps with the 5% late
derate, against 80.2 ps in OpenSTA at the same 77.6 ps slew and 0.62 fF
load). The tables are characterized with one input switching and the other
inputs held, which is how OpenSTA and sign-off read them. From 1e9cfbd the
model's session times each input on its own (the setting is in ``tools/``),
and the same arc takes 80.15 ps in the layout tool.

.. list-table::
   :header-rows: 1

   * - SS, ps
     - model at 0e0b7c9
     - model at 1e9cfbd
     - routed block
   * - ``pcs0_ready`` hold
     - 127.14
     - 117.29
     - 118.11
   * - ``pcs1_ready`` setup
     - 247.01
     - 233.89
     - 234.01
   * - ``pcs2_ready`` setup
     - 187.62
     - 183.44
     - 183.58
   * - ``pcs2_ready`` hold
     - 134.81
     - 129.33
     - 130.19
   * - ``pcs3_ready`` setup
     - 188.97
     - 182.08
     - 182.20

Note that the tables, and so sign-off and the model, leave out two inputs
on one net switching at once. The view netlist of run r11 has 5,525 gates
with one net on two of their inputs, most of them AO32, OA332, OA331 and AO33
cells. With joint switching the layout tool put the falling arc above 12.2 ps
later, and the model's hold at ``pcs0_ready`` 9.9 ps higher, so sign-off may
read such gates optimistically by some picoseconds on both setup and hold.
This is not checked.

The views at 1e9cfbd were written by ``make -o build/fctx/final/fctx_top.gds
views`` on the layout of run r11. A plain ``make views`` redoes synthesis and
the layout first, because the synthesis stamp covers ``tools/tools.mk``,
which changed after that layout was built. Each model took 5 to 6 s. Then
``make views-check`` passed every view in 331 s, and ``make
views-check-bad`` rejected each copy for every planted fault in 125 s, on
four threads.
