B1 on the routed A0 of base-9
=============================

B1 was built on the finished database of run ``base-9`` (``route_base9.rst``) from a clean
checkout of 83163da, with the ECO script that finds the STATUS decode of either polarity::

    make b1 FLOW_VARIANT=base9 FLOW_CORES=4
    make check-base-xor FLOW_VARIANT=base9 FLOW_CORES=2
    signoff run signoff/ulva_fec_b1.toml -D a0=base9 -j 4 --record

The route of this B1 ran with the held-net code as it stood in 83163da, which copies every
shape of a held net that comes within 5 um of a touched net; it is now in
``flow/held_route.tcl`` and copies only the shapes within 5 um.

ECO and route
-------------
From ``6_0_eco.log`` (45 pin edits, FLW-0972, not shown)::

    [INFO FLW-0974] Free spares: 2040 gates, 68 pclk flops.
    [INFO FLW-0987] STATUS decode from _178311_, active low.
    [INFO FLW-0982] Flag register spare_0_1_sdfhx1_2 at (13.15, 39.55) um.
    [INFO FLW-0984] Held 113421 nets for the route, 2662 of them near a touched net, with 189884 patches.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The synthesis of 11edf0a decodes the STATUS write with the inverted ``pwdata[8]`` (an OR3 whose
output is low on a write), where the frozen netlist had an AND3; the script now reads the
polarity from the decode cell and builds the write access and the read select from a NOR2 and
an inverter. The ECO with its route took 17 min 35 s, and the router peaked at 5.5 GB.

Checks
------
Base-layer XOR of the B1 GDS against the A0 GDS of base-9::

    BASE XOR PASS: no difference below M1 on 17 layers

Whole sign-off of B1 (118 minutes at ``-j 4`` beside other runs)::

    SIGNOFF FAIL ulva_fec_b1 (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  routing      4 of 6 items passed, 5537 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: lead[1] and net17618 at 109.393 20.889 um
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _012047_ and clock_pad_cts_pclk_5_590179_net_0 at 19.899 42.330 um
    PASS  frozen       7 of 7 items passed, 368 s
    PASS  bench        16 of 16 items passed, 4568 s

Slack, clocks and electrical fail on A0's own misses with A0's figures (setup -82.2 ps at SS,
hold -53.0 ps at FF, clock slew 63.7 ps at TT, two signal slew misses), and the ECO's nets
add none. Every other check passed, among them frozen (logic changes only at the listed
exceptions), equivalence against the patched RTL, gate-level simulation, drc, ir and the B1
bench runs. The routing check was at the time a failure with no pending row; it now has
one.

Corner spacing
--------------
The two misses lie between a wire that the ECO routed and a wire of a held A0 net: on M2 at
the lead ties (``lead[1]``), and on M3 near the flag (``_012047_``) against a pclk leaf net.
The router does not hold new wires to the corner spacing of special wires, which is how the
held nets are presented to it; base-4's B1 showed five such misses and base-7's none. The fix
is not yet made. The way that this record points to is a second route, in a session of its
own, in which only the held nets that sign-off's routing check names are released, so that
the router can see and mend both sides; releasing every net within 5 um gave 60 misses on
base-4, since those nets then moved as well.

The in_ready path
-----------------
``make b1-ready-paths`` timed the paths through ``u_writer.in_ready_q`` on the routed B1,
one corner a session, with the SPEF that ``make b1-views`` extracted for that corner, the
functional SDC and propagated clocks. The port leaves 360 ps of the 909 ps period to the
outside. Every figure is slack, and every path meets:

==================================================  ==========  ==========
path                                                SS (ps)     FF (ps)
==================================================  ==========  ==========
``in_ready_q`` to ``in_ready``, setup              +291.1      +398.8
``in_ready_q`` to ``in_ready``, hold               +185.6      +94.6
core reset synchronizer to ``in_ready``, setup     +125.0      +286.8
beat counter (``head_remaining``) to D, setup      +306.8      +575.8
beat counter to D, hold                            +190.6      +93.3
worst into D, setup (from ``in_valid``)            +243.1      +360.8
worst into D, hold (from ``in_last``)              +31.9       +9.0
==================================================  ==========  ==========

(``7_ready_paths_slow.log`` and ``7_ready_paths_fast.log`` of variant ``b1``.) The script
reports slack and stops only when a register, counter or SPEF is missing. It judges nothing,
so these figures are read here, not checked. The tightest is the hold from the ``in_last``
port at FF, 9.0 ps, which rests on the port's input delay in the functional SDC.

B1 views
--------
``make b1-views`` wrote GDS, LEF, Liberty and SPEF for the slow and the fast corner, the
netlist and both SDC files from this B1 (``build/flow/views/b1``, not committed).
