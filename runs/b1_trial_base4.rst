B1 trial on the routed A0 of base-4
===================================

B1 was built on the routed database of run ``base-4`` (RTL 6f64de8, the frozen RTL, without
the post-route timing ECO) to try ``eco/b1_eco.tcl`` and the B1 checks end to end. This is
not the final A0. The trial ran in its own work folder, with the A0 results and the work
folder given on make's command line::

    make b1-synth FLOW_CORES=1 FLOW_WORK=<trial>/flow
    make b1-eco FLOW_CORES=3 A0_RESULTS=<base-4 results> FLOW_WORK=<trial>/flow

ECO and route
-------------
The ECO took spare group ``0_1``, as in the earlier trials on the placed A0, and routed only
the 28 touched nets, with every other net held. From ``6_0_eco.log``::

    [INFO FLW-0974] Free spares: 2040 gates, 68 pclk flops.
    [INFO FLW-0982] Flag register spare_0_1_sdfhx1_2 at (13.15, 39.55) um.
    [INFO FLW-0984] Held 111104 nets for the route, 3016 of them near a touched net, with 188452 patches.
    Completing 100% with 4 violations.     (iteration 0)
    Completing 100% with 0 violations.     (iteration 3)
    [INFO DRT-0267] cpu time = 00:02:59, elapsed time = 00:01:09, memory = 3575.94 (MB), peak = 4047.97 (MB)
    [INFO ANT-0002] Found 0 net violations.

The ECO step took about 3 minutes, and ``b1-eco`` with the final report and GDS 12.5 minutes
at 5.2 GB. The final report (``6_timing_by_corner.txt``) gives A0's own misses:

=================  =========  =========
figure (ps)        A0         B1
=================  =========  =========
slow setup worst   -74.8      -74.8
slow hold worst    -79.4      -79.3
fast setup worst   197.3      197.3
fast hold worst    -91.2      -91.1
setup TNS          -2,390.7   -2,390.8
hold TNS           -16,365.4  -16,365.3
=================  =========  =========

The ECO's own endpoints (extracted, propagated clocks, flow SDC) meet setup and hold. The
closest is the flag's D at +16.7 ps of hold at the fast corner.

==============================  ==========  =========
endpoint                        setup (SS)  hold (FF)
==============================  ==========  =========
flag flop D                     9,776.0     +16.7
``u_apb.prdata[9]`` D           5,452.2     +43.4
``u_writer.in_ready_q`` D       +152.6      +45.4
``u_writer.in_take_q`` D        +248.0      +48.2
==============================  ==========  =========

Corner spacing against held wires
---------------------------------
``drt::check_drc`` over each touched net's guides plus 5 um, run on B1 and on A0, found five
markers in B1 that A0 lacks. All are corner spacing between a new wire and a held wire, for
example::

    violation type: Corner Spacing
        srcs: net:spare_0_1_tie net:_066269_
        bbox = (18.2440, 39.8160) - (18.2470, 39.8340) on Layer M2

=====  =============================  ===========================
layer  nets (new wire, held wire)     at (um)
=====  =============================  ===========================
M2     ``spare_0_1_tie``, _066269_    18.244, 39.816
M3     _012041_, _010149_             12.618, 38.669
M3     b1_read_bit9_term, _066093_    15.102, 40.349
M3     b1_status_write, net27625      14.778, 39.358
M3     ``lead[1]``, net209            113.490, 20.489
=====  =============================  ===========================

They are the same five that sign-off's routing check found in an earlier trial whose copies
had no patches, so the patches do not cause them. The router does not hold new wires to
the corner spacing of special wires, and reports 0 violations. In the first case the new
M2 wire of ``spare_0_1_tie`` ends in a router patch whose corner lies 3 nm across and 18 nm
down from the via enclosure of ``_066269_`` on the next track, where the rule asks for 20 nm.

Three ways round it were tried and dropped:

=====================================================  ==========================================
variant                                                result
=====================================================  ==========================================
nets within 5 um of the guides left routable           3,077 nets routable, 225 router markers in
(copies without patches)                               the first pass, 13.7 minutes and 15.8 GB;
                                                       60 new markers in B1, mostly corner
                                                       spacing of moved neighbours
nets within 0.3 um of the guides left routable         874 nets routable, 84 markers in the
                                                       first pass and 1 M2 spacing left after 19
                                                       passes at 11 GB; stopped
a second detailed_route in the same session with the   the router did not read the released
neighbours of the new wires released                   nets' wires (wire length stayed at the
                                                       touched nets' 364 um); stopped
plain detailed_route on the whole ECO database         29 GB a tenth of the way into the first
                                                       pass; stopped before the main run's route
=====================================================  ==========================================

Checks
------
``signoff run`` on a copy of ``signoff/ulva_fec_b1.toml`` whose files point at the trial
results and the base-4 ``6_final.odb``::

    PASS  structure    6 of 6 items passed, 34 s
    PASS  crossings    10 of 10 items passed, 64 s
    PASS  frozen       7 of 7 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 164 s

The base-layer XOR of the two GDS files (``make check-base-xor``, two threads, 85 s)::

    BASE XOR PASS: no difference below M1 on 17 layers

Not run
-------
The testbench with ``+revision=B1`` is not part of this record.
