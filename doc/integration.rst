Integration notes
=================

These notes are for the switch top that places 16 copies of Vardar-FCTX. The
ports and their behaviour are in :doc:`interface`; what follows is what the
top must provide or may rely on.

Clocks
------

- ``fclk`` (1,000 ps), ``lclk`` (1,107 ps), ``mclk`` (10 ns) and ``tclk``
  (10 ns) are asynchronous to each other. Each fast clock enters at its pin
  and passes the block's own clock controller before its tree, so the block's
  clock latency is counted from the pin.
- Port budgets are from the mean clock arrival at the port registers: fabric
  inputs 500 ps, fabric outputs 450 ps, PCS outputs 440 ps, ``pcsN_ready``
  400 ps, receive events 440 ps, register port 4 ns, scan and test ports 40%
  of the tclk period. The top's own flops must leave the rest of the period.
- Every clock must run while its reset pin is low, since the reset
  synchronizers assert on a clock edge.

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
- ``fabN_ready`` and ``fabN_credit`` come straight from flops.

Test
----

- 15 scan chains (``scan_in[14:0]``, ``scan_out[14:0]``), each in one clock
  domain and at most 842 flops long. The tester
  sequence is in :doc:`test`.
- ``test_mode``, ``scan_en`` and ``test_occ_en`` are low in functional mode.

Physical
--------

- Fabric pins on the west edge, PCS and receive pins on the east edge, port 0
  northmost, register and test pins on the north edge (:doc:`floorplan`).
- Signals use M2 to M7. M8 and M9 carry only the supply straps, which are the
  block's power pins for the top.
- The SRAMs take 1.5 mW each for IR analysis. The IR-drop limit of 3% per rail
  is shared between the block and the top, since their drops add.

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
sign-off helper. Each is ``constraints/fctx.sdc`` run in its mode on the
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
