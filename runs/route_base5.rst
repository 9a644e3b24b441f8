Runs base-5 and base-6
=====================

Run ``base-5`` took the frozen RTL (6f64de8) through the flow again with the fixes that run
``base-4`` called for (``route_base4.rst``, ``signoff_base4.rst``): a grid that joins M6 to M9
one layer pair at a time through new M7 straps, ten M4 tracks between the stacked 256x64
SRAMs, a wide rule on the clock trunk nets, and the post-route timing ECO. Synthesis was
reused from base-4 (same RTL and settings); everything from the floorplan on was run again
with ``make final FLOW_CORES=8``.

Grid above M6
-------------
Before the run, the new grid was built on the floorplan and streamed alone (no cells), and
the flow's KLayout deck ran on three 50 um windows: the south-west corner, where base-4 had its
VDD to VSS short, the middle of the core, and the north-east stack of SRAMs. Apart from the
via classes that sign-off counts as stock (``V2.M3.AUX.2`` to ``V7.M8.AUX.2``), every marker
lay on a window's cut line. No ``M7.W.2``, ``V8.S.1-2`` or ``V8.W.1`` marker was left, where
base-4 had 229, 44,297 and 4,104. The M7 straps take 4.9% of the layer
(``check_floorplan``).

Placement and clock tree
------------------------
Placement and spares came out as in base-4: 48.4% utilization at floorplan, 68 spare groups
(2.00% of 12,768 um2 of logic), eight chains of 1,753 to 1,754 flops on ``clk`` and 249 on
``pclk``. From ``4_1_cts.log``::

    [INFO FLW-0936] Register clock at SS: median 397.9 ps, SRAM target 317.9 ps.
    [INFO FLW-0934] Before repair at slow: setup -57.4 ps, hold -60.3 ps.
    [INFO FLW-0934] Before repair at fast: setup 178.5 ps, hold -69.4 ps.
    [INFO RSZ-0032] Inserted 8805 hold buffers.
    [INFO FLW-0935] After repair at slow: setup 2.3 ps, hold 10.4 ps.
    [INFO FLW-0935] After repair at fast: setup 179.7 ps, hold 5.2 ps.
    [INFO FLW-0938] Wide rule on 185 clock trunk nets.

    clock  sinks  kind  early_min  early_max  late_min  late_max  skew  (slow, placement estimate, ps)
    pclk     251  flop      192.1      301.0     219.3     343.7  124.4
    clk    12279  flop      322.2      404.5     375.2     470.5   95.3
    clk       10  sram      297.4      339.0     340.7     388.8   48.1

Global route
------------
The first global route stopped in the repair that follows it::

    [ERROR GRT-0183] Net clknet_3_1_0_u_engine.g_gate\[1\].u_gate.gclk: heap underflow during 3D maze routing.

The full global route had routed the trunks with their wide rule; the incremental route that
the resizer calls did not. ``flow/setup.tcl`` now lifts the rule around every incremental
global route and sets it again afterwards. The second attempt gave 0 overflow and
1,425,756 um of wire, and after the repair at global route (``5_1_grt.log``)::

    [INFO FLW-0940] After repair at slow: setup -67.5 ps, hold -74.7 ps.
    [INFO FLW-0940] After repair at fast: setup 73.5 ps, hold -72.9 ps.

Base-4 read -46.0 ps and +176.9 ps of setup at this point. We did not find out here why the
fast corner's setup fell to 73.5 ps with global-route parasitics.

Detailed route, first attempt
-----------------------------
The router's violations fell slowly and stopped falling near 500::

    [INFO DRT-0199]   Number of violations = 55949.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 9882.
    [INFO DRT-0199]   Number of violations = 7740.
    [INFO DRT-0199]   Number of violations = 922.
    [INFO DRT-0199]   Number of violations = 607.
    [INFO DRT-0199]   Number of violations = 504.     (iteration 5)

    Viol/Layer          M2     M3     M4     M5     M6
    Metal Spacing        0      2      5      5      1
    Recheck             10      4      0      0      0
    Rect Only            0      0    462     15      0

M4 and M5 take rectangles only, and the trunk rule made wires three tracks wide there, whose
junctions the router cannot draw as rectangles. Left alone, the route would have spent its
remaining 58 iterations on them, so we stopped it in the sixth iteration. ``flow/drt_pre.tcl``
now sets the trunk rule to the least width on M4 and M5 before the detailed route (double
spacing and the 0.16 um width on M6 and M7 stay), and the detailed route was started again
from the same global route.

Detailed route, second attempt, and run base-6
----------------------------------------------
The second attempt reached the router's third iteration (49,711, 7,259 and 5,452 violations
after iterations 0 to 2, about 25 minutes an iteration on 8 threads) and ended there when its
machine was shut down. None of its later stages ran.

Run ``base-6`` is the same commit (flow 9a6b245, RTL 6f64de8) from a clean build on a new
machine, synthesis included, with ``make final FLOW_CORES=12``. Its figures equal base-5's at
every stage it has reached: placed WNS -56.7 ps, the same ``FLW-0934``, ``FLW-0935`` and
``FLW-0938`` lines after the tree, 1,425,756 um of global route with 0 overflow, the same
``FLW-0940`` lines after the repair at global route, and 49,711 and 7,259 router violations
after iterations 0 and 1. Stage times (``Elapsed time`` in each log): synthesis 7.2 minutes,
clock tree 13.9, global route with its repair 38.1. The detailed route held 42.6 GB on
12 threads and took about 43 minutes an iteration; it was in its third iteration when this
record was written, and its result, the timing ECO, the final report and sign-off are not
part of it.
