Machine time
============

``make signoff`` from a clean checkout must end within 6 hours on this machine (15 cores,
47 GB), A0 with its own checks and B1. Flow stages run at 8 threads (``FLOW_CORES``), sign-off
at the cores given with ``-j``.

Stages of run base-7
--------------------

From the ``Elapsed time`` lines of the flow logs of base-7 (variant ``noeco``):

===========================  ==========  ============
stage                        time        peak memory
===========================  ==========  ============
synthesis                    3 min 41 s  0.7 GB
floorplan and grid           2 min 40 s  1.1 GB
global placement             8 min 25 s  2.0 GB
resizing, detailed place     8 min 24 s  3.0 GB
clock tree and repair        8 min 50 s  2.5 GB
global route and repair      20 min 37 s 4.1 GB
detailed route               2 h 43 min  44.6 GB
fill, final report, GDS      12 min      5.2 GB
===========================  ==========  ============

With the hand-off views (about 10 minutes), the whole sign-off of A0 (77 minutes at ``-j 6``,
88 at ``-j 5`` beside other runs), the own checks (about 15 minutes), ``make b1`` (16
minutes) and B1's sign-off (about an hour), one ``make signoff`` takes about 7 hours, over
the 6-hour aim. Detailed routing is 40% of it.

Detailed route memory
---------------------

Detailed routing of base-7 began at 3.8 GB and grew to 39 GB within its first iteration
(49,711 violations left), peaking at 44.6 GB in the second. A trial on the same global route
with ``MALLOC_ARENA_MAX=2`` read 13,492 MB at the first progress line of the first iteration,
against 13,515 MB without it, so the growth is not the allocator's arenas; the trial was
stopped there. The cause is not found. Sign-off cannot run beside this detailed route without
swapping.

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
