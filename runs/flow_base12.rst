Run base-12: the crossing mend through the flow, stopped in the ECO route
========================================================================

Run base-12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean worktree of 11eebbd (the
crossing mend) with ``build/`` linked to an empty folder, started at 05:45, flow stages at 8
threads and detailed routing at 14. Commits after 11eebbd changed only the bench, the
documents, the B1 file list and the own checks, none of them an input of the flow, and the
worktree was moved to each of them while the flow ran, so that the sign-off step would judge
the final bench. The run reached the post-route timing ECO's route of the whole block, which
was stopped after 16 minutes because it could not end within the working session, so it has
no GDS, no sign-off and no B1. The databases up to the ECO session's output
(``5_4_eco_placed.odb``) were kept outside the repository.

Flow
----
From the flow's logs, against base-11 (681c3c9, the RTL before the mend):

==============================================  ===============  ============  ============
stage                                           clock            time          base-11
==============================================  ===============  ============  ============
synthesis                                       05:45 to 05:52   6 min         3 min 40 s
floorplan and grid                              05:52 to 05:56   4 min         3 min
placement                                       05:56 to 06:24   28 min        17 min
clock tree and repair                           06:24 to 06:51   27 min        15 min 28 s
global route and repair                         06:51 to 07:40   48 min        27 min 25 s
first detailed route, 14 threads, 34.5 GB peak  07:40 to 09:41   2 h 1 min     57 min
timing ECO repair session                       09:42 to 10:01   18 min        11 min
ECO route of the whole block, 14 threads        10:01 to 10:17   stopped       1 h 34 min
==============================================  ===============  ============  ============

Every stage took 1.6 to 2.1 times as long as in base-11, the single-threaded ones (synthesis,
global route's ``repair_design`` at 1,054 s) as much as the router, so the host ran slower;
base-11's host was not recorded. At this pace the whole ``make signoff`` would take about 10
hours, and the ECO route alone about 3.

The flow's own timing at SS::

    [INFO FLW-0935] After repair at slow: setup 0.6 ps, hold 24.5 ps.            (clock tree)
    [INFO FLW-0940] After repair at slow: setup -43.5 ps, hold -21.0 ps.         (global route)
    [INFO FLW-0950] Routed, before the ECO at slow: setup -69.6 ps, hold -24.6 ps.
    [INFO FLW-0950] Routed, before the ECO at fast: setup 174.9 ps, hold -35.1 ps.
    [INFO FLW-0957] 5 clock buffers upsized.
    [INFO FLW-0966] 6 long wires split.
    [INFO FLW-0950] After repair, in the session at slow: setup 10.1 ps, hold 6.5 ps.
    [INFO FLW-0950] After repair, in the session at fast: setup 174.9 ps, hold 5.0 ps.
    [INFO FLW-0951] ECO touched 1561 nets.

Global route had no overflow (28.6% of the derated resources used, 1.41 m of wire) and 14,451
um2 of standard cells. The first detailed route made its two passes (47,504 and 7,287
violations left). Before the ECO, setup at SS was 15 ps worse than in base-11 (-54.5 ps)
and the same after the repair session (+10.1 ps). The long-wire split with its new rule took
six nets, among them ``net31045`` with one load at 320.0 ps and ``net31530`` at 420.1 ps, and
the session logged no net that it left unsplit.

Checks of the mended RTL
------------------------
Run beside the flow from the work tree, each with its own output folder:

- ``signoff run --only crossings`` on the synthesized netlist of this run (put in place of
  the final database of a scratch variant): 12 of 12 items passed, with the new reasons.
- ``make check-equiv-rtl``: 8 proofs pass, the three mended files against 11eebbd and the
  rest against the freeze, the retimed top by induction.
- ``make check-reset-x-rtl``: no unknown sample in 3,286 clk and 300 pclk cycles after both
  resets.
- The bench, mutants and coverage, with the final bench: see ``README.md``, row testbench.

Not done
--------
The ECO route, fill, GDS, views, A0's whole sign-off, the own checks on the layout, B1's ECO,
sign-off and base-layer XOR were not reached. The pending rows still give base-11's slew
figures, the latest whole run.
