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
