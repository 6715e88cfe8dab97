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

``make final`` builds the routed database, DEF and GDS. The other hand-off
views (LEF, Liberty per corner, final netlist, SPEF and the SDC of each mode)
are not built yet.
