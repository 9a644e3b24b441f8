Runs
====

Every run is of the full ``ulva_fec`` at 32 lanes on ASAP7 at 909 ps. Slack is in ps at SS
for setup, from the flow's own timer at the stage reached (placement parasitics, ideal clocks
before the tree); hold is given once a clock tree exists. TNS is the setup total in ps.
Area is standard cells only (15,385 um2 of macros apart), in um2. Runs named ``base-N`` and
``timing-N`` are flow variants ``base`` and ``timing``; only rows that name a commit are of a
committed state.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - base-1
     - engine 5f1e99e and periphery
     - placement
     - -121.9
     - -44,337
     - --
     - --
     - --
     - 11,966 (synthesis)
     - ``place_first.rst``
   * - base-2
     - fcf8fbf, flow c67e706
     - global route
     - -162.9
     - -40,547
     - --
     - 0
     - --
     - 12,730
     - ``place_first.rst``
   * - base-3
     - RTL of base-2, scan swap and stitch
     - placement
     - -142.4
     - -60,167
     - --
     - --
     - --
     - 13,806
     - ``base_scan_placement.rst``
   * - base-3 tree
     - same database, first clock tree
     - clock tree
     - -186.9
     - --
     - -121.9
     - --
     - --
     - --
     - ``base_scan_placement.rst`` (tree work continues)
   * - timing-1
     - intermediate state
     - placement
     - -93.1
     - -427
     - --
     - --
     - --
     - --
     - ``place_timing.rst``
   * - timing-2
     - intermediate state
     - placement
     - -7.1
     - -7.1
     - --
     - --
     - --
     - --
     - ``place_timing.rst``
   * - timing-4
     - intermediate state, scan flops
     - placement
     - -52.9
     - -1,039
     - --
     - --
     - --
     - --
     - ``place_timing.rst``
   * - timing-5
     - 442b0f5, flow ecd0334, scan flops
     - placement
     - -32.1
     - -106
     - --
     - --
     - --
     - 11,691 (synthesis)
     - ``place_timing.rst``
   * - CI trial
     - ecd0334 in a clean clone, 8 threads
     - placement
     - -32.1
     - -106
     - --
     - --
     - --
     - --
     - same figures as timing-5 (4 threads)
   * - timing-6
     - 6f64de8 (the engineer's own run of the flow's stages)
     - placement
     - +13.6
     - 0
     - --
     - --
     - --
     - 11,761 (synthesis)
     - ``place_timing.rst``
   * - CI trial 2
     - 6f64de8 in a clean clone, 8 threads
     - placement
     - -21.5
     - -40
     - --
     - --
     - --
     - --
     - ``place_timing.rst``
   * - base-4
     - 6f64de8, flow 651dde8
     - placement
     - +13.6
     - 0
     - --
     - --
     - --
     - 13,295
     - ``clock_tree.rst``
   * - base-4 tree
     - same run, tree hooks of 651dde8
     - clock tree
     - +3.0
     - --
     - +12.4 (SS), +6.5 (FF)
     - --
     - --
     - 13,695
     - ``clock_tree.rst``
   * - base-4 route
     - same run, flow 8166983 (no hold repair at global route)
     - global route
     - -46.0
     - --
     - -73.9 (SS), -86.8 (FF)
     - 0
     - --
     - 14,388 (before repair)
     - ``clock_tree.rst``
   * - base-4 final
     - same run, ``make final`` without the timing ECO
     - GDS
     - -74.8
     - -2,391
     - -79.4 (SS), -91.2 (FF)
     - 0
     - 4 (router)
     - 14,519
     - ``route_base4.rst``, ``signoff_base4.rst``
   * - base-5 route
     - 6f64de8, flow 9a6b245, 8 threads
     - global route (detailed route cut off by a machine stop)
     - -67.5
     - --
     - -74.7 (SS), -72.9 (FF)
     - 0
     - --
     - --
     - ``route_base5.rst``
   * - base-6 route
     - 6f64de8, flow 9a6b245 from a clean build, 12 threads
     - global route (detailed route cut off at the session's end)
     - -67.5
     - --
     - -74.7 (SS), -72.9 (FF)
     - 0
     - --
     - --
     - ``route_base5.rst``
   * - base-7
     - 0b79855 (equivalent to 6f64de8), flow 9a6b245 from a clean build, 8 threads
     - detailed route and GDS without the timing ECO (variant ``noeco``); ECO stopped
     - -87.2
     - -1,309
     - -88.5 (SS), -80.0 (FF)
     - 0
     - 0 (router)
     - 14,466
     - ``route_base7.rst``, ``signoff_base7.rst``
   * - base-8
     - 11edf0a, flow a3855aa without the tree's second balancing, 8 threads
     - global route (stopped there; the tree and global route run again once for the SRAM tap fix)
     - -34.4
     - -86.6
     - +8.2 (SS), -21.4 (FF)
     - 0
     - --
     - --
     - ``clock_tree.rst``
   * - base-8b
     - 11edf0a, flow a3855aa (tree step and global route of base-8 again), 12 threads
     - global route
     - -25.6
     - -177.8
     - -9.2 (SS), -38.0 (FF)
     - 0
     - --
     - --
     - ``clock_tree.rst``
   * - base-9
     - 11edf0a, the global route of base-8b, detailed route at 8 threads
     - detailed route and GDS without the timing ECO (``make finish-only``)
     - -82.2
     - -4,964
     - -30.2 (SS), -53.0 (FF)
     - 0
     - 0 (router)
     - 14,500
     - ``route_base9.rst``

   * - base-10
     - 11edf0a, flow 0dc37d0 from synthesis, detailed route at 14 threads
     - detailed route and GDS (``make route``, ``make final``)
     - -60.0
     - -3,802
     - -13.1 (SS), -45.3 (FF)
     - 0
     - 0 (router)
     - 14,512
     - ``route_base10.rst``

   * - base-10e
     - base-10 with the post-route timing ECO of 5c240bf (repair on extracted parasitics, whole block routed again)
     - GDS (``make eco-timing``, ``make finish-only``); sign-off figures
     - -49.0
     - -208
     - met (+1.6 at FF)
     - 0
     - 0 (router)
     - 14,532
     - ``eco_base10.rst``
   * - base-10g
     - base-10 with the timing ECO of 22ac2b7 and 965c4fe (sizing and SLVT swaps, long wires split, whole block routed again, Vt swaps on the routed result)
     - GDS (ECO by hand from the working tree, ``make finish-only``); sign-off figures
     - +4.6
     - 0
     - met (+4.4 at FF)
     - 0
     - 0 (router)
     - 14,525
     - ``eco_base10.rst``
   * - base-11
     - 681c3c9 from a clean checkout, ``make signoff`` (flow, timing ECO, views, own checks, B1); A0 sign-off and the rest of B1 finished by hand
     - GDS and views; whole sign-off of A0 and B1 with ``--record``
     - +3.1
     - 0
     - met (+2.0 at FF)
     - 0
     - 0 (router)
     - 14,525
     - ``signoff_base11.rst``
   * - base-12
     - 11eebbd (crossing mend) from a clean checkout, ``make signoff``; stopped in the ECO route, which could not end within the session
     - routed, ECO repair session
     - +10.1 (in the ECO session; -69.6 routed before it)
     - --
     - met in the session (+5.0 at FF)
     - 0
     - 7,287 after the first route
     - 14,451 (global route)
     - ``flow_base12.rst``
   * - base-13
     - 9fccc9b (RTL of the crossing mend) from a clean checkout, one ``make signoff`` with ``--record``, no step by hand
     - GDS and views; whole sign-off of A0 and B1
     - +3.5
     - 0
     - -1.9 at FF (one scan hop)
     - 0
     - 0 (router)
     - 14,556
     - ``signoff_base13.rst``
   * - base-13h
     - base-13's routed ECO database through the hold repair of 8e83187 (two hold buffers to RVT), then fill, GDS, views, own checks and B1 by hand in the order of ``make signoff``
     - GDS and views; whole sign-off of A0 and B1
     - +3.5
     - 0
     - met (+3.1 at FF, +0.3 at SS)
     - 0
     - 0 (router)
     - 14,556
     - ``signoff_base13h.rst``
