r09: first SIGNOFF PASS from a clean checkout
=============================================

``make signoff`` ran in a fresh clone at commit 785aa1c, with an empty build
folder and an empty home folder: synthesis, floorplan, placement, clock
trees, routing, fill and GDS, then the whole sign-off in func, shift and
capture at SS, TT and FF, then the project's own checks on the final layout.
It took 24 min 45 s on 8 threads. The commit differs from r08's only in the
README, the run records, the Makefile's stage names and the locked limits,
which now hold the die-area goal fixed at RTL freeze (at most 22,793 um2).
The lock check is not applicable in a clone outside the project's working
area and was run on its own at the same commit (``lock``: 2 of 2 passed).

::

    PASS  slack        54 of 54 items passed, 436 s
    PASS  clocks       27 of 27 items passed, 1047 s
    PASS  mutants      2 of 2 items passed, 1137 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fctx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks on the same layout, all passing:

================  ========================================================
check             result
================  ========================================================
occ-sim           pass
scan-sim          pass, 15 chains, 11,859 flops, longest 842
xprop-sim         pass, 31,631 samples of every output, none unknown
clock-check       pass; skew at most 47.3 ps (lclk, SS), insertion at most
                  236.7 ps; SLVT 2,154 of 51,796 cells (4.2%)
check-floorplan   pass (regions, keep-outs, pins, macros, chains, layers)
================  ========================================================

The final DEF equals r08's byte for byte, and so do the figures: setup +25.5 ps (lclk, SS), hold +0.475 ps (FF,
func and capture), +8.9 ps in shift, port skew 77.9 ps, IR drop 1.80%,
power 101.9 mW, of which 81.0 mW in the SRAMs (estimate), 55.3% utilisation,
router violations 0, mutants 28 of 30 and 16 of 20 in control logic.

The block is signed off at 785aa1c. The margins that sign-off passes by a
hair remain: hold at the fabric inputs (+0.5 ps at FF) and the port skew
(77.9 of 80 ps). Both follow from port registers placed away from their
pins, which the next runs address.
