r08: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone at commit a751198, with an empty build
folder: synthesis, floorplan, placement, clock trees, routing, fill and GDS,
then the whole sign-off in func, shift and capture at SS, TT and FF, then the
project's own checks on the final layout. The final DEF equals the one of
r05 to r07, byte for byte, and the recorded figures matched (``record`` 17 of
17).

::

    PASS  slack        54 of 54 items passed, 526 s
    PASS  clocks       27 of 27 items passed, 1704 s
    PASS  gatesim      24 of 24 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 1620 s
    FAIL  mutants      2 of 3 items passed, 1823 s
            fail pending/*: nothing fails under the pending row fctx:mutants: remove the row
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL fctx (not signed off): 27 passed; failed: mutants; ...

Every check passed on its own items. The mutants reached 28 of 30 (93.3%)
and 16 of 20 in control logic, with the bench's new test-mode run, so the
pending row for them, written while they missed, failed as stale. It was
removed at the next commit, cad27aa. No whole run has been made since, so the
block has no SIGNOFF PASS yet.

Own checks on the same layout:

================  ========================================================
check             result
================  ========================================================
occ-sim           pass
scan-sim          pass, 15 chains, 11,859 flops, longest 842
xprop-sim         pass, no output unknown after any reset
clock-check       pass; SLVT 2,154 of 51,796 cells (4.2%)
check-floorplan   pass (regions, keep-outs, pins, macros, chains, layers)
================  ========================================================

The clock check gave every domain within 350 ps of insertion and 80 ps of
skew at both corners in func and capture (for example tclk in capture at FF:
129.0 to 131.5 ps, 2.5 ps of skew).

Survivors that want better tests: bit 20 of a frame counter (only 2^20
frames reach it) and bit 8 of the received-frame count of the BB_SCs window
in ``fctx_recovery``.
