r13: make signoff with the hand-off views and the new bench runs
================================================================

``make signoff`` ran in a fresh clone at commit 314215e, with empty build and
home folders. Besides r11's content it builds the hand-off views and runs
their checks, the testbench's resets from a random start
(``make bench-random``) and the counter carries (``make bench-counters``)
with the other own checks, and the bench has the long BB_SCs windows and the
``random_reset`` run. The flow's inputs changed only in the make include of
the tools, and the final DEF equals r11's byte for byte. It took 38 min
25 s on 8 threads.

::

    PASS  slack        54 of 54 items passed, 407 s
    PASS  mutants      2 of 2 items passed, 1240 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fctx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks, all passing:

::

    occ-sim: PASS
    SCAN PASS: 15 chains, 1098 shifts at 10.0 ns
    XPROP PASS: 31631 samples of every output, 300 of them with reg_rdata, none unknown
    clock-check: 160 s, 0 failures
    check_floorplan: all checks passed
    liberty SS: 1330 figures of 685 ports compared, largest gap -0.83 ps (hold at rx1_frame[0] (lclk)), tolerance 2.0 ps or 1.0%
    views-check: 306 s, every view passed
    bench-random: 8 of 8 seeds passed
    bench-counters: simulation exit 0

The sign-off figures equal r11's (``record`` compares them within 2%). The
mutants stood at 29 of 30 and 16 of 20 in control here; the class-priority
check that kills the encoder's grant mutant came after this commit.
