Run base-7: the first routed database of flow 9a6b245
=====================================================

Run ``base-7`` is ``make final FLOW_CORES=8`` from a clean build folder, with the RTL of
0b79855 (the frozen RTL of 6f64de8 with the five lines that Icarus rejected rewritten, each
changed module proved equivalent) and the flow of 9a6b245. Up to global route its figures
equal those of base-5 and base-6 (``route_base5.rst``), so the flow repeats at 8 threads as
it did at 12. Its detailed route ended clean, and its post-route timing ECO was stopped in
its detailed route. The routed database was then finished without the ECO, as variant
``noeco`` (fill, final report, GDS and the clock reports on a copy of the base results, the
steps that ``make final-noeco`` now makes), and that database had the whole ``signoff run``
(``signoff_base7.rst``), the own checks and the hand-off views.

Stages
------
From the ``Elapsed time`` line of each log:

==========================  ============  ==============================================
stage                       time          result
==========================  ============  ==============================================
synthesis                   3.7 min       98,837 cells, 26,896 um2
global placement            8.4 min       placed WNS -56.7 ps at SS
clock tree                  8.8 min       10 SRAM clock pins tapped ahead of the registers
global route and repair     20.6 min      0 overflow, 1,425,756 um, setup -67.5 ps at SS
detailed route              2 h 43 min    0 violations after 7 iterations, 44.6 GB peak
timing ECO                  stopped       see below
fill, report, GDS (noeco)   about 15 min  GDS of 171 MB
==========================  ============  ==============================================

The detailed route went from 49,711 violations to 7,259, 5,452, 215, 22, 3 and 0. Its first
two iterations took about 45 minutes each at 8 threads, and the last four about 25 minutes
together. The routed wire length is 1,201,426 um with 1,335,493 vias, and nothing is routed
above M7.

Timing of the routed database
-----------------------------
From ``6_timing_by_corner.txt`` of ``noeco`` (flow's extraction, read for each corner):

=================  =========  =========
figure (ps)        base-4     base-7
=================  =========  =========
slow setup worst   -74.8      -87.2
slow hold worst    -79.4      -88.5
fast setup worst   +197.3     +86.1
fast hold worst    -91.2      -80.0
setup TNS          -2,390.7   -1,309.0
hold TNS           -16,365.4  -5,967.6
=================  =========  =========

Clock arrivals on the routed database (``6_final_clocks_*.txt``, project script):

=====  ======  =====  ==========  ==========  =========
clock  sinks   kind   skew SS     skew FF     late max SS
=====  ======  =====  ==========  ==========  =========
pclk   251     flop   143.6       107.7       343.1
clk    12,279  flop   132.7       123.4       481.4
clk    10      sram   41.2        33.6        352.9
=====  ======  =====  ==========  ==========  =========

Register skew on ``clk`` is still about 133 ps routed, against about 100 ps with placement
parasitics. It is the largest part of both the setup and the hold misses.

Timing ECO stopped
------------------
The ECO read the routed database at -87.2 ps of setup and -88.5 ps of hold at SS, moved three
port registers, buffered 1,398 nets for slew, added 2,169 hold buffers and resized 25 cells,
and touched 13,436 nets::

    [INFO RSZ-0038] Inserted 1736 buffers in 1398 nets.
    [INFO RSZ-0032] Inserted 2169 hold buffers.
    [INFO FLW-0951] ECO touched 13436 nets.

Its detailed route then reported 1,556,950 violations at 30% of the first iteration, with
the log full of single-net markers on M2 and M3 around (72.76, 68.69) um::

    marker -- src: _010592_
      bbox = ( 72.756, 68.67 ) - ( 72.774, 68.706 ) on Layer M3
    Warning: marker bloat 4x width but could not find two grids to add marker cost

It held 36 GB while the sign-off run was using 10 GB, and the machine had started to swap,
so we stopped it.

The cause is the extraction in the ECO's own session. ``extract_parasitics`` rewrites the
wires of every routed net in the database, ordered from the driver, and the router then
marks the junctions of nets that the ECO never touched. Neither marked net at
(72.76, 68.69) um was touched (``_010592_`` is a scan hop, ``net20755`` a scan-enable leaf
with 83 pins), no cell there was new, moved or resized, and ``check_placement`` was clean.
We repeated the ECO's edits on a copy of the ``noeco`` database and routed a 40 by 24 um
cut around that point at 4 threads. The same cut with fill removed and nothing else
changed routed with no violations, and it gave 49,138 once ``extract_parasitics`` had run
in the routing session. The ECO script now extracts in a separate session that only writes
the SPEF, writes its database before the final extraction, locks the unchanged cells
around legalisation and routes again every net whose pins changed.

=====================================  ==============  ==============
reproduction, before detailed route    old script      new script
=====================================  ==============  ==============
unchanged cells moved by legalisation  3,395           0
nets routed again                      13,436          7,319
cut, violations after iteration 0      44,982          135
cut, nets with unreached pins          271             0
cut, end of routing                    DRT-0206        0 violations
=====================================  ==============  ==============

The slack read before repair is unchanged (-87.2 ps setup, -88.5 ps hold at SS), since the
SPEF from the separate session equals the old one line for line below its header. The
ECO has not yet been routed on the whole die, so its run time, memory and slack after
routing are still open.

B1 ECO on the new A0
--------------------
``make b1-eco`` on the ``noeco`` database stopped with signal 11 in
``global_route -end_incremental``, right after the spare gates were connected. It also
stopped there with the clock trunk rule lifted around the incremental route (as the flow's
own incremental routes do), with the base taken from ``5_route.odb`` instead of
``6_final.odb``, with a step that removes fill (the database had none), and with the
flow's routing layers set first (M2 to M7). The same script ran on base-4. An incremental
global route with no edits between its start and end ended cleanly on the same database, and
the crash stayed when the wires of the lead nets, or of the spare tie net, were left in place.
So it needs the B1 edits, but not those nets. The cause is not found, and B1 has no build on
the base-7 A0.

Own checks and views
--------------------
``make own-checks FLOW_VARIANT=noeco`` passed every check, among them::

    ok   utilization_pct 48.426  (cells, taps and macros over the core at floorplan)
    ok   slvt_share_pct 0.00  (at most 28% of cells)
    ok   spare_area_pct 1.816  (254.8 of 14027.5 um2 of other standard cells, taps, fill and decap left out; about 2% asked, 1.5 to 2.5 accepted)
    scan_shift: 0 misses (build/flow/results/asap7/ulva_fec/noeco/6_final.v)
    ok   reset_x_unknown_samples 0  (3286 clk and 300 pclk cycles after both resets, build/flow/results/asap7/ulva_fec/noeco/6_final.v)
    ok   reset_x_unknown_samples 0  (3286 clk and 300 pclk cycles after both resets, RTL of design.json)

``make views -o final FLOW_VARIANT=noeco`` wrote the GDS, LEF, netlist, SPEF, the SDC of
both modes and a Liberty model for each corner, each corner in a session of its own. The
clock-to-output of ``in_ready`` is 672 ps in the slow model and 412 ps in the fast one.

Not run
-------
The timing ECO did not finish, and B1 did not build, on this database. The sign-off run
was not recorded into ``runs/signoff.csv``, because its DRC alone took over an hour.

Later, B1 built on this database once the held-wire reader was fixed (recorded in the B1
trial on base-7), and a whole sign-off of it was recorded (recorded in the sign-off of
base-7).
