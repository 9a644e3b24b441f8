Run base-11: make signoff from a clean checkout
===============================================

Run base-11 is the first ``make signoff`` of the whole project as one command: a clean
worktree of 681c3c9 with ``build/`` linked to an empty folder, started at 17:11 with
``SIGNOFF_FLAGS="--record --release"``, flow stages at 8 threads and detailed routing at 14.
It rebuilt synthesis, floorplan, placement, clock tree, global and detailed route, the
post-route timing ECO, fill, GDS and the hand-off views, then ran the own checks and B1.

Flow
----
Up to global route the run repeats base-10 exactly (the tree step logged the same balancing
passes, ``Clock clk: 165 pad buffers``). From the flow's logs:

==============================================  ===============  ============
stage                                           clock            time
==============================================  ===============  ============
synthesis                                       17:11 to 17:15   3 min 40 s
floorplan and grid                              17:15 to 17:19   3 min
placement                                       17:19 to 17:36   17 min
clock tree and repair                           17:36 to 17:53   15 min 28 s
global route and repair                         17:53 to 18:22   27 min 25 s
first detailed route, 14 threads, 34.8 GB peak  18:22 to 19:19   57 min
timing ECO repair session                       19:20 to 19:31   11 min
ECO route of the whole block, 14 threads        19:31 to 21:05   1 h 34 min
ECO finish and Vt swaps                         21:05 to 21:11   6 min
fill, final report, GDS, clock reports          21:11 to 21:23   12 min
hand-off views                                  21:23 to 21:27   4 min
==============================================  ===============  ============

``FIRST_ROUTE_ITERATIONS=1`` is the router's last iteration counted from 0, so the first
route made two passes (47,052 and 6,914 violations left) and not one; the comment in
``flow/flow.mk`` now says so. The ECO's lines::

    [INFO FLW-0950] Routed, before the ECO at slow: setup -54.5 ps, hold -13.3 ps.
    [INFO FLW-0950] Routed, before the ECO at fast: setup 138.6 ps, hold -45.5 ps.
    [INFO FLW-0957] 5 clock buffers upsized.
    [INFO FLW-0965] Net net16026: 14 loads up to 321.7 ps of slew; buffer eco_wire_5 at (122.5, 74.9) um.
    [INFO FLW-0966] 9 long wires split.
    [INFO FLW-0950] After repair, in the session at slow: setup 10.1 ps, hold 16.1 ps.
    [INFO FLW-0951] ECO touched 813 nets.
    [INFO FLW-0950] After the ECO at slow: setup 1.6 ps, hold 13.8 ps.
    [INFO FLW-0950] After the ECO at fast: setup 131.7 ps, hold 2.0 ps.
    [INFO FLW-0975] 4 cells swapped to another Vt, none added, moved or reshaped.
    [INFO FLW-0971] After the Vt swaps at slow: setup 3.1 ps, hold 13.8 ps.

The net that carried the slew misses of base-10g (``net16026``) is split now that the
long-wire split has no load limit. The ECO route ended with 0 violations after five passes.

What failed in the make
-----------------------
- Sign-off of A0 stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with
  the record; write it in a run of your own``. ``--release`` and ``--record`` cannot be
  given to one run, so the make's sign-off step judged nothing. The own checks that follow it
  ran and passed (65 items, no miss; SLVT 0.15%).
- ``make b1-eco`` stopped: ``Route repair 6_0_repair not clean after 6 passes``. In every
  pass one to six two-net corner spacing markers on M2 and M3 named a net of the ECO,
  all within x 9 to 21 um, y 39 to 43 um at the crowded west pin edge, and each new route
  moved them rather than clearing them (pass 1: 6, then 5, 3, 1, 2, 3, 1). ``make b1-views``
  then had no B1 database.

Finished by hand
----------------
From the same worktree and database:

- A0 sign-off with ``--record`` alone (``signoff run signoff/ulva_fec.toml -D variant=base
  -j 8 --record``), 21:54 onward.
- The B1 route repair went on from pass 7 with the same script and settings; the check of
  pass 8 found no marker on a net of the ECO (``FLW-1004 Pass 8: no marker around the 46
  nets of the ECO``). Fill, report and GDS of ``make b1-eco`` followed, then B1's sign-off
  with ``--record`` and the base-layer XOR.

A0 sign-off
-----------
Whole run with ``--record`` from the worktree of 681c3c9, 21:54 to 22:50 at ``-j 8``::

    FAIL  electrical   11 of 13 items passed, 2163 s
            fail slew/func/SS: 1 pins over; worst _117357_/A 0.3364 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _117357_/A 0.3364 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 2167 s
    PASS  routing      5 of 5 items passed, 1897 s
    PASS  drc          3 of 3 items passed, 3072 s
    PASS  ir           2 of 2 items passed, 3079 s
    PASS  clocks       16 of 16 items passed, 3108 s
    SIGNOFF FAIL ulva_fec (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ==================  ==================
figure                       base-10g            base-11
===========================  ==================  ==================
setup, SS / TT / FF (ps)     +4.6 / +121.5 /     +3.1 / +117.0 /
                             +145.8              +131.7
hold, SS / TT / FF (ps)      +12.2 / +9.8 / +4.4 +13.8 / +11.2 / +2.0
slew pins over 320 ps, SS    8 (338 ps)          1 (336.4 ps)
IR drop, VDD / VSS           1.70% / 1.79%       1.70% / 1.79%
power                        111.6 mW            111.6 mW
``clk`` skew, latest sink    84.4 / 556.3 ps     84.0 / 550.6 ps
``pclk`` skew                40.9 ps             40.6 ps
verdict                      FAIL, 27 passed     FAIL, 27 passed
===========================  ==================  ==================

(base-10g is base-10 with the ECO by hand, from its record; clock figures from
``6_final_clocks_slow.log``.) The own checks of the make passed, SLVT share 0.15%.

Cause of the slew pin
---------------------
``_117357_/A`` is one of two loads of ``net19635``, driven by the BUFx3 ``place19636``. The
ECO's repair session read it at 318.3 ps with 166.0 ps at the driver and left it::

    [INFO FLW-0968] Net net19635: 2 loads up to 318.3 ps, 166.0 ps at the driver; not split.

The split took only nets whose driver pin is under half the loads' slew, to leave
driver-limited nets to repair_design. Here the driver sat 7 ps above that bound while the
wire added about 270 ps (sqrt(318.3^2 - 166.0^2)). The session's repair_design, which aims
10% under the limit, left the net at 318.3 ps; why it did not size the driver was not looked
into. The routed result read 336.4 ps in the
flow's own extraction too, the same as sign-off.

Two changes, committed after 681c3c9:

- The split now takes every net whose slew grows by at least half the loads' slew along the
  wire (driver under 0.87 of the loads' slew). The repair session alone, rerun on base-11's
  first route (variant ``base11t``), split ``net19635`` among 10 wires, and the session's
  slack after repair was as before (+10.1 ps at SS, 815 nets touched against 813). It has not
  been routed.
- The Vt step gives the driver of any load still over the limit less 5% its SLVT twin, which
  keeps the outline and every wire. On base-11's routed result (variant ``base11v``) it
  swapped ``place19636`` and took the pin from 336.4 to 322.8 ps, which alone does not meet
  320 ps::

    [INFO FLW-1027] Net net19635: _117357_/A from 336.4 to 322.8 ps, driver to SLVT.
    [INFO FLW-1028] 1 drivers of loads over 304.0 ps swapped to SLVT.

Neither change has been through a whole route and sign-off; the next ``make signoff`` judges
them.

B1 sign-off
-----------
After the repair, fill, report and GDS (22:14 to 22:25), the base-layer XOR and B1's whole
sign-off with ``--record`` at ``-j 6`` (22:25 to 23:28)::

    BASE XOR PASS: no difference below M1 on 18 layers
    FAIL  electrical   11 of 13 items passed, 1195 s
            fail slew/func/SS: 1 pins over; worst _117357_/A 0.3364 ns (at most 0.32)
    PASS  frozen       7 of 7 items passed, 354 s
    PASS  slack        42 of 42 items passed, 1202 s
    PASS  routing      5 of 5 items passed, 2876 s
    PASS  drc          3 of 3 items passed, 3459 s
    SIGNOFF FAIL ulva_fec_b1 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

``make b1-views`` then built B1's views. The release bars were not run, since neither
revision passed. The electrical miss stands in ``signoff/pending`` for both.
