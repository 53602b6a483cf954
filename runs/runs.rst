Runs
====

Each row is one run of the flow or of a check that decided something. Setup slack is at
ss_100C_1v60 with 5% OCV, the specification's uncertainties and ideal clocks until the clock tree
exists. Area is the standard-cell area without the macros. A record of each run stands beside this
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS / TNS (ns)
     - clk_fft WNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells / area
   * - `r01 <r01_first_synthesis.rst>`_
     - ca15844
     - synthesis
     - +0.19 (estimate)
     - n/a
     - not timed
     - n/a
     - n/a
     - 41,108 cells, 0.40 mm2
   * - `r02 <r02_first_placement.rst>`_
     - 419b4a2
     - detailed placement
     - +0.208 / 0
     - +7.317
     - not timed
     - not routed
     - not routed
     - 67,059 instances
   * - `r03 <r03_track_update_path.rst>`_
     - c0472cb
     - detailed placement
     - -0.553 / -3.534
     - +7.207
     - not timed
     - not routed
     - not routed
     - 58% of the core
   * - `r03 <r03_track_update_path.rst>`_
     - d2f55bc
     - detailed placement
     - +0.252 / 0
     - +6.238
     - not timed
     - not routed
     - not routed
     - 39,311 synthesized cells
   * - `r04 <r04_checks.rst>`_
     - fe471d1
     - equivalence, bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - placed netlist equal to the RTL
