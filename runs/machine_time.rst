Machine time
============

``make signoff`` from a clean checkout must end within 6 hours on this machine (15 cores,
47 GB), A0 with its own checks and B1. Flow stages run at 8 threads (``FLOW_CORES``), sign-off
at the cores given with ``-j``.

Stages of run base-7
--------------------

From the ``Elapsed time`` lines of the flow logs of base-7 (variant ``noeco``):

===========================  ============  ============
stage                        time          peak memory
===========================  ============  ============
synthesis                    3 min 41 s    0.7 GB
floorplan and grid           2 min 40 s    1.1 GB
global placement             8 min 25 s    2.0 GB
resizing, detailed place     8 min 24 s    3.0 GB
clock tree and repair        8 min 50 s    2.5 GB
global route and repair      20 min 37 s   4.1 GB
detailed route               2 h 43 min    44.6 GB
fill, final report, GDS      12 min        5.2 GB
===========================  ============  ============

With the hand-off views (about 10 minutes), the whole sign-off of A0 (77 minutes at ``-j 6``,
88 at ``-j 5`` beside other runs), the own checks (about 15 minutes), ``make b1`` (16
minutes) and B1's sign-off (about an hour), one ``make signoff`` takes about 7 hours, over
the 6-hour aim. Detailed routing is 40% of it.

Stages of run base-10
---------------------

Run base-10 is the first run from floorplan with the sparser rail vias (V1 every 0.54 um)
and detailed routing at 14 threads (``ROUTE_CORES``), the other stages at 8. From the
``Elapsed time`` lines of its logs, with nothing else heavy on the machine:

===========================  ============  ============
stage                        time          peak memory
===========================  ============  ============
synthesis                    3 min 34 s    0.7 GB
floorplan and grid           2 min 34 s    1.1 GB
global placement             9 min 16 s    2.0 GB
resizing, detailed place     6 min 33 s    1.9 GB
clock tree and repair        14 min 17 s   2.6 GB
global route and repair      26 min 56 s   4.0 GB
detailed route               1 h 36 min    34.8 GB
fill, final report, GDS      about 10 min  5.1 GB
===========================  ============  ============

``make route`` began at 20:43 and ended at 23:36 (2 h 53 min with the reports and pictures
between stages), and ``make final`` at 23:55. Detailed routing took 22, 33, 23, 12 and 2
minutes for its five passes (47,052, 7,305, 5,222, 176, 1 and 0 violations left), against
53, 67, 44 and 19 minutes for the first four of base-9 at 8 threads. Its peak fell from
44.9 to 34.8 GB with the rail vias (467,884 V1 shapes against 4,373,621).

The rest of base-10 ran beside each other from a worktree, as the parts of ``make signoff``:

==============================================  ===============  =========
part                                            clock            time
==============================================  ===============  =========
``make route`` (synthesis to detailed route)    20:43 to 23:36   2 h 53 min
``make final`` (fill, report, GDS)              23:36 to 23:55   19 min
A0 sign-off at ``-j 8``                         23:55 to 00:45   50 min
``make views``, then the own checks             23:55 to 00:17   22 min
``make b1`` (stopped at the route repair)       23:55 to 00:05   10 min
B1 fill, report and GDS by hand, XOR, views     00:40 to 00:56   16 min
B1 sign-off at ``-j 6``                         00:48 to 01:47   59 min
==============================================  ===============  =========

Run one after another with a working B1, the same parts add up to about 5 h 45 min, and side
by side as here to about 4 h 30 min, so the 6-hour aim is within reach once ``make b1``
passes. ``make signoff`` itself runs its parts one after another and has not been run as one
command on this flow.

Detailed route memory
---------------------

Detailed routing of base-7 began at 3.8 GB and grew to 39 GB within its first iteration
(49,711 violations left), peaking at 44.6 GB in the second. A trial on the same global route
with ``MALLOC_ARENA_MAX=2`` read 13,492 MB at the first progress line of the first iteration,
against 13,515 MB without it, so the growth is not the allocator's arenas; the trial was
stopped there. Sign-off cannot run beside this detailed route without swapping.

Run base-9 routed in 3 h 12 min (elapsed, 8 threads; detailed routing 3 h 5 min of it)
with a peak of 44.9 GB; iteration 0 took 53 min, iteration 1 67 min, iteration 2 44 min and
iteration 3 19 min (46,972, 7,253, 5,131 and 148 violations left). Its router log counted
4,373,621 V1 shapes and 2,199,548 M1 shapes against at most 120,000 on any other layer: the
M1 and M2 rails, which lie on each other along every row, were joined by a V1 cut at the
least pitch all along. A probe read the global route of base-9, rebuilt the grid with a V1
cut every 0.54 um on the rails (467,882 V1 shapes) and ran the first iteration at 8 threads:

=========================  ==============  ==============
first iteration            base-9          probe, V1 0.54
=========================  ==============  ==============
memory at 10%              13,603 MB       7,887 MB
memory at 30%              29,977 MB       17,448 MB
memory at 60%              33,113 MB       20,746 MB
violations at 60%          20,784          20,784
=========================  ==============  ==============

(probe stopped at 60% to free memory for other runs; elapsed times are not comparable, since
the probe shared the machine.) The rail vias were the cause of about 12 GB. The grid now puts
a V1 cut every 0.54 um on the rails (``flow/pdn.tcl``), which takes effect from the next
floorplan; its effect on IR drop is measured by the next sign-off. The run time of detailed
routing is not explained by the rail vias: the probe reached each point at about the same
time.

Continuous integration
----------------------

``make ci`` now runs the function checks beside the flow, and the flow stops at global
placement. A clean trial of a1f1de2 with an empty HOME, on the machine loaded by a flow run
and a sign-off run beside it, took 26 minutes for the model tests and the function checks
(bench 11 minutes, mutants 26 minutes from the start). Its flow part stopped at once: under
``-j 2`` the flow's own makefile lost the rule for ``2_1_floorplan.sdc``. The flow's
makefile now runs with ``-j 1`` (8fbb5e9). The flow part alone (``make -j 2 -k ci-flow``)
then passed from a clean checkout of 1ab7a0d in 22 minutes 50 seconds on the same loaded
machine: synthesis, floorplan and global placement (9 minutes 23 seconds), the floorplan and
scan check with 0 misses, and ``signoff run --early`` with placement, constrained,
exceptions and sdc passing. Side by side, the two parts would take about 27 minutes on the
loaded machine; the aim is 20.

Held-net route of the timing ECO
--------------------------------

The post-route timing ECO now routes only the nets that it touched, with every other net held
(``flow/held_route.tcl``, the scheme of the B1 ECO). On base-9 the router's memory followed
how widely the touched nets were spread, not how many there were:

======================================  ======  ==============  ===================================
route                                   nets    held copies     router memory
======================================  ======  ==============  ===================================
B1 ECO (two small regions)              28      2,662 nets      5.5 GB peak
timing ECO, 40% slew margin, 20 ps      4,742   110,578 nets    22.3 GB at 10% of the first pass
timing ECO, 10%, 5 ps                   458     1.82 M shapes   44.2 GB at 30% (old rail vias)
the same, grid rebuilt (V1 at 0.54 um)  458     1.82 M shapes   31.3 GB at 30%, 32.5 GB peak
                                                                 in the first pass
======================================  ======  ==============  ===================================

(first two stopped to protect other runs.) The 458 nets of the small ECO lie all over the
die (hold buffers on lane flops), so the router visits as many regions as a full route, and
its first pass took 46 minutes with 3,240 violations left, close to the 53 minutes of the full
route of base-9.

A clean clone of 4bff11c ran ``.ci/run`` with an empty HOME in 1,249 s (20.8 minutes) with
nothing else on the machine: the bench passed at 499 s, coverage at 543 s, the floorplan
check with 0 misses and ``signoff run --early`` (placement, exceptions, constrained, sdc)
in the flow part, and mutants, the last to end, at 1,234 s. The aim of 20 minutes is missed
by under a minute.

Timing ECO of base-10e
----------------------

The post-route timing ECO, now a step of ``make final``, ran on the finished route of
base-10 (``eco_base10.rst``), with nothing else heavy on the machine until its route ended:

==============================================  ===============  =========
part                                            clock            time
==============================================  ===============  =========
repair session (extraction, repair, legalize)   04:33 to 04:41   8 min
route of the whole block, 14 threads, 33.6 GB   04:41 to 06:16   1 h 34 min
filler cells and slack after the ECO            06:16 to 06:19   3 min
``make finish-only`` (fill, report, GDS)        06:19 to 06:31   12 min
A0 sign-off at ``-j 8``                         06:30 to 07:24   54 min
``make b1-eco`` (ECO, three repair checks)      06:43 to 07:01   18 min
``make own-checks``, ``make views``             07:24 to 07:32   8 min
B1 sign-off at ``-j 7``                         07:01 to 07:50   49 min
==============================================  ===============  =========

The ECO adds about 1 h 45 min to the flow, most of it a second detailed route, so one
``make signoff`` now needs about 7 hours with B1 beside A0's sign-off. A first route stopped
after its first iterations, whose extraction would serve the ECO as well, is the next way to
bring it back under 6 hours; it has not been tried.

Timing ECO of base-10g
----------------------

The ECO of 22ac2b7 and 965c4fe ran on the finished route of base-10 (``eco_base10.rst``):

==============================================  ===============  =========
part                                            clock            time
==============================================  ===============  =========
repair session (SLVT copy, extraction, repair)  10:38 to 10:43   5 min
route of the whole block, 14 threads, 33.9 GB   10:43 to 12:17   1 h 34 min
filler cells and slack after the ECO            12:17 to 12:20   3 min
Vt swaps on the routed result, applied by odb   14:42 to 14:57   15 min
``make finish-only`` (fill, report, GDS)        14:57 to 15:06   9 min
==============================================  ===============  =========

The Vt step was run three times by hand (a crash, a run that lost four wires, and the run
above); its first two runs are not counted. ``make`` now stops the first detailed route after
one pass of the router (``FIRST_ROUTE_ITERATIONS``), since the ECO routes every wire again:
on base-10 that pass took 22 of the route's 96 minutes, so one ``make signoff`` would need
about 5 h 45 min. The shortened first route has not been run; whether the ECO's repair on
the extraction of a one-pass route gives the same result is not known.

Run base-11, make signoff as one command
----------------------------------------

Run base-11 is ``make signoff`` from a clean worktree of 681c3c9 with an empty build folder
(``signoff_base11.rst``). The flow from synthesis to the hand-off views took 4 h 16 min
(17:11 to 21:27): synthesis to global route 1 h 11 min, the first detailed route 57 min (two
router passes, 34.8 GB peak), the timing ECO 1 h 51 min with its route of 1 h 34 min, and
finish, reports and views 16 min. The make then stopped on two faults of its own, not of the
design: the sign-off step refused ``--record`` and ``--release`` together, and the B1 route
repair hit its limit of 6 passes. The own checks ran in about 26 minutes beside B1's ECO.
The A0 sign-off, the rest of B1 and B1's sign-off were finished by hand from the same
worktree (times in ``signoff_base11.rst``). With the two faults fixed, the same parts run as
the make runs them add up to about 5 h 50 min: 4 h 16 min to the views, then A0's sign-off
(about an hour) beside B1's ECO, repair and sign-off (about 1 h 20 min), then B1's views.

Run base-12, on a slower host
-----------------------------

Run base-12 (``flow_base12.rst``) started ``make signoff`` from a clean worktree of 11eebbd
at the same thread counts. Every stage took 1.6 to 2.1 times as long as in base-11:
synthesis to global route 1 h 55 min (1 h 11 min), the first detailed route 2 h 1 min at
34.5 GB (57 min), the ECO repair session 18 min (11 min). At that pace the whole make takes
about 10 hours, so the 6-hour aim is not met on this host, and the run was stopped in the ECO
route at the end of the session.

Run base-13, make signoff on one host
-------------------------------------

Run base-13 (``signoff_base13.rst``) is one ``make signoff`` from a clean worktree of 9fccc9b,
on a host (15 cores, 47 GB) that ran each flow stage within 10% of base-11's time. The flow
from synthesis to the hand-off views took 4 h 48 min (12:43 to 17:31): synthesis to global
route 1 h 11 min, the first detailed route 58 min (34.5 GB peak), the timing ECO 2 h 18 min
with its route of 1 h 58 min in eight router passes, and finish, reports and views 20 min.
A0's sign-off at ``-j 8`` then took 1 h 15 min (17:31 to 18:46), and the own checks ran
after it. B1 ran beside them: synthesis, ECO, route repair (clean at the check of pass 4),
fill and GDS 32 minutes, then its sign-off at ``-j 6`` 1 h 23 min (18:03 to 19:26). With
``make b1-views`` the make ended at 19:32, 6 h 49 min after it began, so the 6-hour aim is
missed by 49 minutes on this host. A0's verdict came at 6 h 3 min. B1's sign-off, which starts
only when A0's views are written, is the tail: it ran 83 minutes at ``-j 6`` beside A0's
sign-off at ``-j 8``, against 63 minutes in base-11.

Run base-13h, the steps after the hold repair
---------------------------------------------

Run base-13h (``signoff_base13h.rst``) ran on the same host from base-13's routed ECO database.
The hold repair took 2 min 34 s, fill, final report, GDS and the clock reports 14 minutes, and
the views 5 minutes. A0's sign-off at ``-j 8`` took 66 minutes and the own checks 10 more. B1 ran
beside them: ECO, route repair (clean at the check of pass 4), fill and GDS 27 minutes, then
its sign-off at ``-j 6`` 75 minutes. A whole ``make signoff`` gains only the 2.5 minutes of
the hold repair over base-13's 6 h 49 min.
