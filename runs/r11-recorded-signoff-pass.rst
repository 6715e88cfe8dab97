r11: SIGNOFF PASS with the port registers at their pins, recorded
=================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at commit
73ac54e, with empty build and home folders. The commit adds to r09 the port
registers fixed next to their pins, the last hold repair on the extraction of
the routed design (run r10), the README picture's script and the
clock-controller simulation on the team's simulator. It took 35 min 41 s on
8 threads, with other runs sharing the machine. The routed DEF equals the one
of run r10 in a second checkout, byte for byte.

::

    PASS  slack        54 of 54 items passed, 399 s
    PASS  clocks       27 of 27 items passed, 1399 s
    PASS  mutants      2 of 2 items passed, 1608 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fctx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of this run. Every own check passed on
the same layout (occ-sim, scan-sim with 15 chains, xprop-sim, clock-check,
check-floorplan with every port register at most 3.06 um from its pin).

=========================  ===========  ===========
figure                     r09          r11
=========================  ===========  ===========
setup, SS (lclk)           +25.5 ps     +48.9 ps
hold, FF, func             +0.5 ps      +9.6 ps
hold, FF, capture          +0.5 ps      +5.9 ps
hold, SS, func             +14.2 ps     +24.5 ps
port skew                  77.9 ps      66.4 ps
clock skew, lclk SS        47.3 ps      43.6 ps
clock insertion, max       236.7 ps     236.3 ps
IR drop                    1.80%        1.80%
power                      101.9 mW     101.9 mW
cells (placed)             51,796       53,050
SLVT share                 4.2%         4.5%
wire length                314,263 um   321,764 um
router violations          0            0
=========================  ===========  ===========

The worst hold is now an input of the register port in capture mode
(``reg_wdata[5]``, tclk), which the port-register placement does not move.
The cost is 1,254 more cells, most of them hold buffers: 1,955 at the tree
(1,071 in front of SRAM inputs), 245 at global routing and 86 on the routed
extraction.
