Release 1.0
===========

Release 1.0 of Vardar-FCTX is commit 45e56fe. ``make signoff`` from a clean
checkout of that commit (run r14) built the block from its RTL to GDS and
the hand-off views, gave SIGNOFF PASS for ``fctx`` in func, shift and
capture at SS, TT and FF, and every own check passed on the same layout.
The block is signed off at this commit.

What is released
----------------

Everything is built by ``make views`` (also part of ``make signoff``) from
the committed files into ``build/fctx/views/``. Nothing built is committed.

=====================  =================================================
view                   files
=====================  =================================================
layout                 ``fctx_top.gds``
netlists               ``fctx_top.v`` (simulation and timing),
                       ``fctx_top.physical.v`` (with tap, fill and decap
                       cells and the supply connections)
parasitics             ``fctx_top_SS.spef``, ``fctx_top_TT.spef``,
                       ``fctx_top_FF.spef``
constraints            ``fctx_top_func.sdc``, ``fctx_top_shift.sdc``,
                       ``fctx_top_capture.sdc``
abstract               ``fctx_top.lef``
timing models          ``fctx_top_SS.lib``, ``fctx_top_TT.lib``,
                       ``fctx_top_FF.lib`` (functional mode)
=====================  =================================================

The clock-controller simulation is ``make occ-sim``, with its pulse report
in :doc:`test`. :doc:`integration` tells the switch top how to use the
views.

Figures at release
------------------

=====================================  ===================================
figure                                 run r14
=====================================  ===================================
setup at SS, worst (lclk)              +48.9 ps
hold at FF, worst (tclk in capture)    +5.9 ps
hold at SS, worst                      +24.5 ps
clock skew, worst domain (lclk, SS)    43.6 ps
port skew                              66.4 ps
insertion, worst (lclk, SS)            236.3 ps
static IR drop (VDD)                   1.80% (estimate)
power, workload at TT                  101.9 mW (estimate)
SLVT share                             4.5%
placed cells                           53,050
throughput                             272 lclk a frame
R_RDY to SOF                           5 lclk
mutants                                29 of 30, 17 of 20 in control
=====================================  ===================================

The README's target table gives each figure with its limit and source.

Open items and known weaknesses
-------------------------------

Nothing is pending in sign-off. What the release does not cover, and the
known weaknesses, are:

- No test-mode timing model is built. The models cover functional mode,
  and the top times shift and capture with the SDC and SPEF views.
- The platform's extraction rules have one RC corner, so the three SPEF
  views hold the same parasitics.
- Figures that depend on the SRAMs (their timing at SS and FF, hold into
  their pins, power and IR drop) rest on a typical-only abstract model and
  are estimates.
- Four mutants survive: bit 20 of a frame counter, which no run of
  sign-off can reach and ``make bench-counters`` checks instead, and three
  in control logic that change nothing at the ports, by reasons argued
  from the RTL and not proved (:doc:`test`, section Mutants).
- The port slices lie in quadrants rather than in the bands of their pins
  (:doc:`floorplan`, section Macros).
- Sign-off and the timing models read the cell tables one input at a
  time, also at the 5,525 gates with one net on two inputs
  (:doc:`integration`, section View checks).
- 53,050 placed cells against the about 48,000 planned.
