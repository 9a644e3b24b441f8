Post-route timing ECO on base-9
===============================

The timing ECO (``flow/eco_timing.tcl``, stage 5_4_eco) was run on the finished route of
base-9, in variant ``base9e`` (a copy of base-9's results), from worktrees of the commits
named below::

    make <results>/base9e/5_4_eco.odb FLOW_VARIANT=base9e

Its repair works on the extraction of the routed database, read for each corner, and the nets
that it touches are routed again with every other net held (``flow/held_route.tcl``).

Attempts
--------

=====  ==========  =======================================  ======================================
try    commit      change                                   outcome
=====  ==========  =======================================  ======================================
1      2a34814     held route, slew margin 40%, hold 20 ps  1,107 slew and 1,309 hold buffers,
                                                            4,742 nets touched; every shape of
                                                            110,578 held nets copied; 22.3 GB at
                                                            10% of the first pass, machine
                                                            swapping, stopped
2      17f9885     slew margin 10%, hold margin 5 ps        2 slew and 104 hold buffers, 458 nets
                                                            touched; every shape of 79,589 held
                                                            nets copied; stopped at 16 GB before
                                                            10% to take the next change
3      422c670     copy only shapes within 5 um             1.82 million shapes copied; 38.3 GB at
                                                            20% and 44.2 GB at 30% of the first
                                                            pass, stopped
4      fededf1     grid rebuilt from the committed grid     31.3 GB at 30%, first pass 46 min with
                   (V1 every 0.54 um on the rails)          3,240 violations left; see below
=====  ==========  =======================================  ======================================

Repair of the last attempt (``5_4_eco.log``)::

    [INFO FLW-0950] Routed, before the ECO at slow: setup -82.2 ps, hold -30.2 ps.
    [INFO FLW-0950] Routed, before the ECO at fast: setup 146.7 ps, hold -53.0 ps.
    [INFO FLW-0958] Clock mean 454.2 ps at SS; 356 port registers checked, 0 moved.
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0046] Found 51 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 104 hold buffers.
    [INFO RSZ-0051] Resized 82 instances: 82 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0049] Cloned 11 instances.
    [INFO FLW-0951] ECO touched 458 nets.

Setup repair ended at -4.5 ps at SS in the ECO's session, where the changed nets carry
estimated wires, against -82.2 ps before. Hold at 5 ps of margin was met there.

Why the route is large
----------------------

The held route was taken from the B1 ECO, where 28 nets in two small regions routed in about
two minutes at 5.5 GB. The timing ECO's 458 nets lie all over the die, because its hold buffers sit
at lane flops in every lane. The router then works through as many regions as in a full route
and needs about as much memory (32.5 GB peak in the first pass, against 40.4 GB for the full
route of base-9, which still had the dense rail vias) and time (46 minutes for the first pass
against 53). Copying fewer held shapes did not change that. A held route pays only for an ECO
that stays local, so the way forward is either a smaller ECO (setup only, with hold left to
the tree and global route) or a timing ECO that runs before detailed routing, at global route.

Route of the fourth attempt
---------------------------

After the first pass the violations fell to 149, 94, 45, 43 and 43 in five more passes of
2 to 4 minutes each, and the first stubborn pass ran for more than 13 minutes without a
report at 31.6 GB. The route was stopped there, so its report of the 43 markers was never
written and their kind is not known. Two causes are open: markers against held copies, which
the router cannot move, and the rebuilt grid's V1 cuts against held signal vias, since the new
cuts need not sit where old ones were. The timing ECO has therefore not produced a routed
database, and the sign-off figures of base-9 stand.
