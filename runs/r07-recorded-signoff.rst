r07: whole sign-off, recorded
=============================

The whole sign-off ran again on the same final layout as r06, at commit
e4f48ca, where the write-data bits that no register holds are allowed and the
pending list keeps only the real misses. It was run with ``--record``, which
wrote ``runs/signoff.csv``, on 12 threads in 18 minutes.

Every check passed except the mutants, which stay open::

    PASS  slack        54 of 54 items passed, 206 s
    PASS  clocks       27 of 27 items passed, 913 s
    PASS  drc          3 of 3 items passed, 832 s
    PASS  ir           2 of 2 items passed, 933 s
    PASS  gatesim      22 of 22 items passed, 960 s
    OPEN  mutants      1 of 2 items passed, 1047 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fctx:record: remove the row
    SIGNOFF FAIL fctx (not signed off): 26 passed; failed: record; open: mutants

The record row failed only because the run itself had just written the
record; the row is gone. The figures equal r06's: setup +25.5 ps, hold
+0.475 ps, power 101.9 mW, 314,263 um of wire. With the record row removed
the verdict of this layout is SIGNOFF OPEN, the mutants being its only miss.
