Runs
====

Every run is of the full ``ulva_fec`` at 32 lanes, on ASAP7 at 909 ps, SS corner for setup.
WNS and TNS are setup figures at SS with ideal clocks and placement parasitics unless the
stage says otherwise. Hold is reported once a clock tree exists.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - std-cell area (um2)
     - record
   * - base-1
     - 5f1e99e + periphery
     - detailed placement
     - -121.9
     - -44,337
     - n/a
     - n/a
     - n/a
     - 11,966 (synthesis)
     - ``place_first.rst``
   * - base-2
     - fcf8fbf
     - global route
     - -162.9
     - -40,547
     - n/a
     - 0
     - n/a
     - 11,986 (synthesis)
     - ``place_first.rst``
   * - timing-1
     - intermediate state
     - detailed placement
     - -93.1
     - -427
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place_timing.rst``
   * - timing-2
     - intermediate state
     - detailed placement
     - -7.1
     - -7.1
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place_timing.rst``
   * - timing-4
     - intermediate state, scan flops
     - detailed placement
     - -52.9
     - -1,039
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place_timing.rst``
   * - timing-5
     - 442b0f5, scan flops, flow ecd0334
     - detailed placement
     - -32.1
     - -106
     - n/a
     - n/a
     - n/a
     - 11,691 (synthesis)
     - ``place_timing.rst``
