r14: release 1.0, make signoff with the release bars
====================================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone at commit
45e56fe, with empty build and home folders, beside the project's working
copy, so that the lock check compared the locked limits. The run rebuilt the
block from its RTL to GDS, built the hand-off views, ran the whole sign-off
with the release bars (nothing may be open) and then every own check. It
took 32 min 42 s on 8 layout and 10 sign-off threads. The final DEF equals
r11's and r13's byte for byte.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed, 925 s
            note: survivor 10 (all): rtl/fctx_counters.sv:70: bit 20 of 'frames_q[index]' stuck at 0 ...
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fctx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the same layout, all passing::

    occ-sim: PASS
    SCAN PASS: 15 chains, 1098 shifts at 10.0 ns
    XPROP PASS: 31631 samples of every output, 300 of them with reg_rdata, none unknown
    clock-check: 144 s, 0 failures
    ok   port registers: fabric out      16 ports, farthest 3.7 um (fab2_ready to u_port2/u_ingress/ready_q$_SDFF_PP0_)
    check_floorplan: all checks passed
    netlist: build/fctx/views/fctx_top.v: 53062 of 53062 instances, 56124 of 56124 nets of the DEF
    views-check: 283 s, every view passed
    bench-random: 8 of 8 seeds passed
    bench-counters: simulation exit 0

Figures: setup +48.9 ps (lclk, SS), +284.3 ps in shift; hold +5.9 ps at FF
(tclk in capture), +9.6 ps at FF in func, +24.5 ps at SS; port skew 66.4 ps;
IR drop 1.80% on VDD and 1.70% on VSS; power 101.9 mW at TT (81.0 mW of it in
the SRAMs, an estimate); 55.6% utilisation; die 22,792.7 um2; mutants 29 of
30 and 17 of 20 in control; coverage 100% of lines and 99.7% of branches;
272 line clocks a frame and 5 from R_RDY to SOF.

Not covered by this run: the -bad cases of the own checks (each was seen to
fail on its case when it was added), ``make model``, and a test-mode timing
model, which is not built.
