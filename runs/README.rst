Runs
====

Each run that decided something has a record beside this file, named after the
run. Layout figures are at the slow corner unless the note says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Note
   * - S1
     - c49174f
     - synthesis, ``TAPS`` 4 to 8
     - -1.10 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 588,304 um2 cells
     - ``TAPS`` = 4 gives 31,661 logic cells
   * - B1
     - 96fdd37
     - testbench, both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every run passes; 4,352 and 4,191 cycles
   * - P1
     - c2edc3f
     - detailed placement
     - +1.081
     - 0.000
     - not repaired
     - n/a
     - n/a
     - die 2.896 mm2
     - ideal clocks, utilization 53.8%
