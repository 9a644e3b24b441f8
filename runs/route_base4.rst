Detailed route of run base-4
============================

Run ``base-4`` (RTL 6f64de8, flow 8166983) was routed by the flow's detailed router on
M2 to M7 with 8 threads, from the global route recorded in ``clock_tree.rst``.

Router
------
From ``5_2_route.log``::

    Completing 100% with 32314 violations.     (iteration 0)
    Completing 100% with 6368 violations.      (iteration 1)
    Completing 100% with 4942 violations.      (iteration 2)
    Completing 100% with 153 violations.       (iteration 3)
    Completing 100% with 9 violations.         (iteration 4)
    Completing 100% with 4 violations.         (iterations 7 to 63)
    [INFO DRT-0267] cpu time = 11:14:28, elapsed time = 01:31:31, memory = 36885.20 (MB), peak = 43851.55 (MB)
    Total wire length = 1193793 um.
    Total number of vias = 1322773.

Wire by layer (um): M2 237,114, M3 329,256, M4 282,637, M5 129,751, M6 194,076, M7 20,957;
nothing above M7. ``check_antennas`` found no net or pin violation.

The router needs about 36 GB before its first iteration and peaked at 43.9 GB of the
machine's 47 GB, so nothing else of size can run beside it. A detailed route of the older
database at 2 threads held 34.6 GB as well.

The four violations left
------------------------
All four are M4 spacing at the two SRAM stacks, between the lowest read-data pin of an upper
256x64 macro and the obstruction of the macro under it::

    violation type: Metal Spacing
        srcs: inst:u_chan_a2.u_ram net:u_chan_a1.rdata\[0\]
        bbox = (18.8560, 108.2400) - (18.8800, 108.2880) on Layer M4

``rd_out[0]`` of ``fakeram_256x64`` lies 48 nm above the macro's lower edge, and the stacks
abut, so the wire into that pin cannot keep its spacing to the obstruction below. The router
cannot mend this, which is why the last 57 iterations changed nothing. The fix is a gap of
whole tracks between the macros of each stack in ``flow/floorplan.tcl``; it changes the
floorplan, so it goes into the next placement.

Final timing
------------
Fill, extraction by the flow's own RCX rules and GDS followed (``make final``, timing ECO
left out). From ``6_timing_by_corner.txt`` (each corner reads the SPEF on its own)::

    slow setup worst -74.8 ps
    slow hold worst -79.4 ps
    fast setup worst 197.3 ps
    fast hold worst -91.2 ps
    all tns setup -2390.7 ps, hold -16365.4 ps

The final report also lists 630 slew misses and no capacitance or fanout miss. Design area
29,904 um2 with the macros (51%), so 14,519 um2 of standard cells.

Clock arrivals with extracted parasitics (``6_final_clocks_slow.txt``)::

    clock  sinks  kind  early_min  early_max  late_min  late_max  skew  (slow, extracted, ps)
    pclk     251  flop      220.5      369.4     254.6     420.8  166.2
    clk    12279  flop      318.7      436.3     368.6     512.1  143.5
    clk       10  sram      288.7      360.6     331.3     414.7   83.4

Cause
-----
The trees were built and repaired against clock wires estimated on M5, but the clock nets
were routed on M4 to M7 at single width. The worst hold path shows it: one ``pclk`` wire
from ``clkbuf_2_3_0_pclk`` to ``clkbuf_leaf_12_pclk`` takes 127.5 ps and reaches the leaf
buffer with a 381 ps slew at FF, where the estimate after the tree gave it 46 ps. Register
skew grew from 99.7 ps to 143.5 ps on ``clk`` and from 77.7 ps to 166.2 ps on ``pclk``, which
is most of the hold miss, and the long data wires that setup repair had buffered against
global-route parasitics came out slower again (the worst setup path ends behind an AO21x2
driving 27 fF with a 138 ps slew).

Next fixes
----------
- Route the clock nets on M5 to M7 at double width and spacing (a non-default rule assigned
  after the tree), so that the tree's own estimate holds after routing.
- A gap of whole tracks between the macros of each SRAM stack (the four router violations).
- Run the post-route timing ECO stage, which repairs slew, setup and hold with extracted
  parasitics.

Not done in this run
--------------------
- The post-route timing ECO (``flow/eco_timing.tcl``) was not run: the route ended at 22:22
  and there was no time left in the session for an ECO route (which loads the whole
  database again) ahead of fill, GDS and sign-off.
