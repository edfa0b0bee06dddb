Runs
====

Each row is a run that decided something. Timing is at the SS corner with
3% setup uncertainty and 5% derates (10% on the SRAMs), ideal clocks and
placement parasitics. Hold is at FF with ideal clocks. Overflow is of global
routing where it was run. No run has reached routing yet, so DRC counts are
not available.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - slice, first placement (:doc:`slice_place`)
     - 8b0d281
     - detailed placement, global route trial
     - +47.9
     - 0
     - -15.1
     - 0
     - not run
     - core 99.6 x 248.9 um, 56.3%, 33,953 cells
   * - slice, after the throughput change (:doc:`slice_place`)
     - 016518d
     - detailed placement
     - +17.1
     - 0
     - -15.3
     - not run
     - not run
     - core 101.9 x 254.6 um, 56.5%, 37,843 cells
   * - top, first placements (:doc:`top_place`)
     - 384a20a
     - detailed placement
     - -144.5
     - -34,161
     - not read
     - not run
     - not run
     - 918.5 x 283.8 um
   * - top, requantizer and broadcast fixed (:doc:`top_place`)
     - c655a4e
     - detailed placement
     - -22.8
     - -260
     - not read
     - not run
     - not run
     - 918.5 x 283.8 um, 49,397 cells
   * - top, ECO pins and final budgets (:doc:`top_eco_trial`)
     - c655a4e
     - detailed placement
     - -42.0
     - -2,040
     - not read
     - not run
     - not run
     - 918.5 x 283.8 um, 49,514 cells
