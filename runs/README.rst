Runs
====

One line for each run that decided something, newest last. Stage is the last
stage reached. Slack is at the slow corner in mode ``func`` unless the record
says otherwise. A dash means that the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 2bda39c
     - synthesis, LAGS = 8
     - -
     - -
     - -
     - -
     - -
     - 15,407
     - `r01 <r01_synthesis_cell_count.rst>`_
   * - r02
     - 2bda39c
     - synthesis, LAGS = 6
     - -
     - -
     - -
     - -
     - -
     - 15,002
     - `r01 <r01_synthesis_cell_count.rst>`_
   * - r03
     - b10df60
     - synthesis, ABC area script
     - +175
     - 0
     - -
     - -
     - -
     - 15,676
     - `r03 <r03_synthesis_abc_script.rst>`_
   * - r04
     - b9cd16a
     - detailed placement
     - -5.9
     - -0.017
     - -14.3 (FF, ideal clocks)
     - -
     - -
     - 16,534 (cells, taps, macros)
     - `r04 <r04_placement.rst>`_
   * - r05
     - e115eb9
     - global route
     - -5.9
     - -0.0
     - +9.4 (FF)
     - 0
     - -
     - 17,131 (cells and macros)
     - `r05 <r05_clock_tree_global_route.rst>`_
   * - r06
     - a3284a8
     - detailed route, stopped in round 5
     - -
     - -
     - -
     - 0
     - 2,447 router markers after round 4
     - -
     - `r06 <r06_detailed_route_attempts.rst>`_
