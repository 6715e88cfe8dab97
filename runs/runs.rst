Runs
====

One row per run that decided something. Slack is setup at SS; before the
clock tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS fclk / lclk
     - TNS
     - hold
     - overflow
     - DRC
     - area (core)
     - cells
     - record
   * - r01
     - 9876518
     - synthesis at depths 8, 16, 32
     - --
     - --
     - --
     - --
     - --
     - --
     - 46,069 / 51,069 / 61,122
     - ``r01-trial-synthesis.rst``
   * - r02
     - fd6ddb9
     - detailed placement
     - +141.8 / +35.0 ps
     - 0
     - not run
     - not run
     - not run
     - 21,273 um2
     - 53,216
     - ``r02-first-placement.rst``
   * - r03
     - 6425dcc
     - detailed routing
     - --
     - --
     - --
     - none over the real capacity
     - 235, then 0 markers
     - 21,473 um2
     - --
     - ``r03-macro-pins.rst``
   * - r04
     - 9b685bd
     - clock tree and repair
     - --
     - --
     - met, 373 SRAM hold cells
     - --
     - --
     - 21,473 um2
     - --
     - ``r04-sram-clocks.rst``
   * - r05
     - e031087
     - GDS, sign-off of timing, clocks and layout
     - +185.0 / +25.5 ps
     - 0
     - +0.5 ps
     - none over the real capacity
     - 0
     - 21,473 um2
     - 51,796
     - ``r05-first-route.rst``
   * - r06
     - ae461c9
     - whole sign-off
     - +185.0 / +25.5 ps
     - 0
     - +0.5 ps (FF)
     - none
     - 0 judged
     - 21,473 um2
     - 51,796
     - ``r06-first-signoff.rst``
   * - r07
     - e4f48ca
     - whole sign-off, recorded
     - +185.0 / +25.5 ps
     - 0
     - +0.5 ps (FF)
     - none
     - 0 judged
     - 21,473 um2
     - 51,796
     - ``r07-recorded-signoff.rst``
   * - r08
     - a751198
     - make signoff, clean checkout
     - +185.0 / +25.5 ps
     - 0
     - +0.5 ps (FF)
     - none
     - 0 judged
     - 21,473 um2
     - 51,796
     - ``r08-make-signoff.rst``
   * - r09
     - 785aa1c
     - make signoff, clean checkout: SIGNOFF PASS
     - +185.0 / +25.5 ps
     - 0
     - +0.5 ps (FF)
     - none
     - 0 judged
     - 21,473 um2
     - 51,796
     - ``r09-first-signoff-pass.rst``
   * - r10
     - 17136c3
     - GDS; sign-off parasitics, slack and clocks
     - +173.7 / +48.9 ps
     - 0
     - +5.9 ps (FF, tclk in capture)
     - none over the real capacity
     - 0 router markers
     - 21,473 um2
     - 53,050
     - ``r10-port-registers.rst``
   * - r11
     - 73ac54e
     - make signoff, clean checkout, recorded: SIGNOFF PASS
     - +173.7 / +48.9 ps
     - 0
     - +5.9 ps (FF, tclk in capture)
     - none
     - 0 judged
     - 21,473 um2
     - 53,050
     - ``r11-recorded-signoff-pass.rst``
   * - r12
     - b35884c, macro slots changed (not committed)
     - GDS; sign-off parasitics, slack, clocks, electrical and routing
     - +182.8 / +94.2 ps
     - 0
     - +1.7 ps (FF, tclk in capture)
     - none over the real capacity
     - 0 router markers
     - 21,473 um2
     - 52,670
     - ``r12-port-bands.rst``, not taken up
   * - r13
     - 314215e
     - make signoff with views and the new bench runs: SIGNOFF PASS
     - +173.7 / +48.9 ps
     - 0
     - +5.9 ps (FF, tclk in capture)
     - none
     - 0 judged
     - 21,473 um2
     - 53,050
     - ``r13-signoff-with-views.rst``
   * - r14
     - 45e56fe
     - release 1.0: make signoff with the release bars: SIGNOFF PASS
     - +173.7 / +48.9 ps
     - 0
     - +5.9 ps (FF, tclk in capture)
     - none
     - 0 judged
     - 21,473 um2
     - 53,050
     - ``r14-release-1.0.rst``
