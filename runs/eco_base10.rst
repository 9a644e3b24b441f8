Post-route timing ECO on base-10
================================

The timing ECO ran on the finished route of base-10 (``route_base10.rst``) in variant
``base10e``, a copy of base-10's results, from ``/work/main``::

    make <results>/base10e/5_4_eco.odb FLOW_VARIANT=base10e

Repair
------

The repair session (``flow/eco_timing.tcl``) reads the routed database with its own
extraction, one SPEF for each corner. Before the ECO it measured what sign-off had measured on
base-10::

    [INFO FLW-0950] Routed, before the ECO at slow: setup -60.0 ps, hold -13.1 ps.
    [INFO FLW-0950] Routed, before the ECO at fast: setup 113.2 ps, hold -45.3 ps.

It upsized five leaf clock buffers whose sinks saw more than 60 ps of slew at SS, among them
the gate-2 leaf whose two flops missed sign-off's clock slew limit at TT (61.2 ps)::

    [INFO FLW-0956] Clock buffer clkbuf_leaf_15_u_engine.g_gate\[2\].u_gate.gclk: BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L, sink slew 73.2 ps at SS.

Then slew (10% margin), hold (5 ps margin) and setup were repaired:

=====================  ======================  ======================
step                   first try               second try
=====================  ======================  ======================
slew misses found      26, 15 buffers          26, 15 buffers
hold endpoints found   48, 132 buffers         48, 132 buffers
setup margin           0 ps, 300 iterations    10 ps, 2,000 iterations
setup repair           114 resized, 9 cloned   201 resized, 12 cloned, 11 buffers
setup at SS after      -0.5 ps                 +7.2 ps
nets touched           553                     753
=====================  ======================  ======================

Slack after repair is that of the session, where the touched nets carry estimated wires.

Held route of the touched nets (first try)
-------------------------------------------

The first try routed only the touched nets, every other net held (``flow/held_route.tcl``),
in a session of its own, so that the router loaded only the touched nets as routable. (On
base-9 the route had worked over the whole die because ``pin_access`` ran in the same
session before it.) The 553 nets lay all over the die, and 87,965 held nets came within 5 um
of them (1.96 million shapes copied). The router went from 2,139 violations to 41 in six
iterations and then stood between 40 and 68 for eleven more, at up to four minutes and 33 GB
each. It was stopped, then run again with at most eight iterations, which ended at 41 (33
shorts on M2 and M3 where a new cell's pin lies under a held wire, 6 end-of-line, 2 spacing).

The first pass of the route repair (``flow/route_repair.tcl``) then checked one box over the
whole die::

    [INFO FLW-1003] Pass 1, box 0 (6.4, -4.8)-(305.3, 197.4) um: 1685 markers.
    [INFO FLW-1015] Pass 1: 290 markers name a net of the ECO, 176 name only A0 nets, 1219 name one net alone.

Of the 290, 247 are corner spacing misses between new wires and held wires, which the router
does not see against held copies, and 33 are the shorts. The pass released 682 nets, and its
route was at 3,589 violations after the first iteration when it was stopped. Held routing
serves an ECO whose nets lie in a few small regions, as in B1, and not one spread over the
die.

Route of the whole block (second try)
-------------------------------------

The second try removes every signal wire and routes the whole block again from its guides
(``flow/eco_route.tcl``): the touched nets' guides come from the ECO's incremental global
route, all others from the flow's. This is the flow's own detailed route on the repaired
netlist, so the setup repair keeps 10 ps of margin for the difference between the wires it
was measured on and the new ones.

The route of the whole block took 1 h 34 min at 14 threads and peaked at 33.6 GB, much as the
flow's own route of base-10 (1 h 36 min, 34.8 GB), and went from 47,494 violations to 7,348,
5,141, 127, 4 and 0. The ECO's last session (``flow/eco_finish.tcl``) put the filler cells
back and read its own extraction::

    [INFO FLW-0950] After the ECO at slow: setup -49.0 ps, hold 11.0 ps.
    [INFO FLW-0950] After the ECO at fast: setup 124.0 ps, hold 1.6 ps.

=================  ================  ==================
at SS / FF         base-10 routed    after the ECO
=================  ================  ==================
setup, SS          -60.0 ps          -49.0 ps
hold, SS           -13.1 ps          +11.0 ps
hold, FF           -45.3 ps          +1.6 ps
setup TNS, SS      -3,802 ps         -208 ps
=================  ================  ==================

Hold is met, but setup did not reach what the repair session reported (+7.2 ps). The worst
path after the ECO (``u_engine.u_forward.out_data[241]`` to
``u_engine.g_lane[30].u_lane.v2c_large_5``, -49.0 ps) was read again on the database before
the ECO with the extraction that the session had read (``report_checks`` in a session of its
own): it was at -51.4 ps there, with the same cells, places and clock arrivals (launch 489.8
ps, capture 418.5 ps; 488.5 and 417.7 ps after the ECO), and its 78 um net from ``place13539``
(BUFx2) to ``_175207_`` carried 27.6 fF before and 27.6 fF after. The ECO did not touch this
path, so the route of the whole block is not what lost the setup: the session counted as met
a path that was 51 ps short. Every repair in the session warns ``[WARNING EST-0027] no
estimated parasitics. Using wire load models.``, so each net that the resizer changes is
timed from wire load models, with no wire. Whether that alone made the session's figure
wrong was not checked. The next change is to make global-route estimates the resizer's
source (``estimate_parasitics -global_routing``) before the extraction is read, and to
report the worst paths in the session after repair, on the same parasitics as the figure
before it.

A first try of that change, on a copy of base-10 (variant ``base10f``), read the extraction
again over the global-route estimates and measured the same slack (-60.0 ps setup and -13.1
ps hold at SS, -45.3 ps hold at FF), but ``repair_design`` then stopped at once with
``[ERROR EST-0104] inconsistent parasitics state``. The change is not in the script.

Whole sign-off of base-10e
--------------------------

``make finish-only FLOW_VARIANT=base10e`` took the ECO's database through fill, report and GDS
(12 minutes), and ``signoff run signoff/ulva_fec.toml -D variant=base10e -j 8 --record`` ran
from a clean worktree of 5c240bf (54 minutes)::

    SIGNOFF FAIL ulva_fec (not signed off): 25 passed; failed: clocks; open: slack, electrical
    FAIL  clocks       16 of 17 items passed, 2012 s
            fail pending/*: nothing fails under the pending row ulva_fec:clocks: remove the row
    setup/func/SS fail -0.049006 ns (at least 0), u_engine.u_forward.out_data[241]$_DFF_P_/QN to u_engine.g_lane[30].u_lane.v2c_large_5$_DFFE_PP_/D; 20 of 26447 endpoints miss, by 0.2079 ns in all
    slew/func/SS fail 5 pins over; worst _116167_/A1 0.4294 ns (at most 0.32), _116178_/A1 0.4294 ns (at most 0.32)

The clocks check failed only because its pending row had nothing left to cover: the clock
slew miss is gone, so the row is removed. Routing, DRC, LVS, IR drop, power and the function
checks pass as on base-10.

===================================  ==============  ================
sign-off, A0                         base-10         base-10e (ECO)
===================================  ==============  ================
setup WNS at SS                      -60.0 ps        -49.0 ps
setup endpoints missing / TNS        213 / -3,802    20 / -208 ps
hold, worst (FF)                     -45.3 ps        +1.6 ps
clock slew at TT                     61.2 ps         passes
signal slew misses at SS             26              5
cell area                            14,511.5 um2    14,531.8 um2
power                                111.6 mW        111.6 mW
routed clk / pclk skew at SS         83.4 / 40.2 ps  83.7 / 40.9 ps
===================================  ==============  ================

The five slew misses are on ``net17257``, a BUFx5 (``place17258`` at 238.5 um) that drives
four loads 118 to 122 um to its west. It was the worst slew miss of base-10 too, and the ECO
did not split it, for the same reason as above not yet settled.

Why the session's figure was wrong, and the ECO of base-10g
-----------------------------------------------------------

Trial sessions on the same database and extraction (``report_checks`` to
``u_engine.g_lane[30].u_lane.v2c_large_5`` before and after each repair step) found two causes:

- The setup repair's pin swap moved ``net13538`` (78 um, from ``place13539``) from
  ``_175207_/C`` to ``_175207_/B``. The extracted network of the net ends at pin C, so the
  session timed the load on B with no wire: the wire delay to the load went from 48.9 ps to
  0.0, the path from -51.4 ps to +14.6 ps, and read again after the route it was -49.0 ps.
  Reading the extraction once more in the session did not restore it
  (``STA-1651 _175207_ not connected to net net13538``). Buffering, cloning and buffer
  removal make or merge nets in the same way. Making placement estimates the resizer's source
  (``est::set_parasitics_src placement`` after ``read_spef``) did not change the session's
  figure, and with ``detailed_routing`` as the source ``repair_design`` stopped on RSZ-0074.
- The database has no SLVT master. It was made at floorplan, with LVT and RVT read, so
  ``report_equiv_cells`` listed LVT and RVT only and every setup repair since the tree swapped
  no cell to SLVT ("0 VT"), although the Liberty was loaded and the cells freed. A LEF read into
  the loaded session did not help, since the resizer had grouped its equivalent cells already;
  a database written with the SLVT LEF and loaded afresh gave LVT, RVT and SLVT.

``flow/eco_timing.tcl`` now adds the SLVT LEF to a copy of the routed database in a session of
its own, loads that copy, and repairs setup by sizing and Vt swaps only
(``-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal``), so that every
net keeps its pins and its extracted wire. It also buffers long wires that ``repair_design``
leaves: a signal net with at most eight loads, a load over 288 ps at SS (320 ps less the 10%
margin) and a driver pin under half that gets a BUFx6f halfway between the driver and the
loads' centre. On base-10 ``net17257`` had 50 ps at its driver (``place17258``, BUFx5) and
433.9 ps at its four loads; six nets were split, and five others were left to the driver
(for example ``net20784``, 59 loads, 339.5 ps at the loads and 35.0 ps at the driver).

Run base-10g is base-10's route with this ECO (``make <results>/base10g/5_4_eco.odb
FLOW_VARIANT=base10g`` from ``/work/main``)::

    [INFO FLW-0950] Routed, before the ECO at slow: setup -60.0 ps, hold -13.1 ps.
    [INFO FLW-0966] 6 long wires split.
    [INFO RSZ-0032] Inserted 132 hold buffers.
    [INFO RSZ-0051] Resized 244 instances: 45 up, 0 up match, 0 down, 199 VT
    [INFO FLW-0950] After repair, in the session at slow: setup 10.1 ps, hold 15.9 ps.
    [INFO FLW-0951] ECO touched 863 nets.

The route of the whole block took 1 h 30 min at 14 threads and peaked at 33.9 GB (47,597
violations, then 6,919, 5,162, 117 and 0). Read on its own extraction::

    [INFO FLW-0950] After the ECO at slow: setup -12.4 ps, hold 12.2 ps.
    [INFO FLW-0950] After the ECO at fast: setup 145.8 ps, hold 4.4 ps.

The route moved setup by 22.5 ps from the session's figure, now with every net timed on its
own wire in both. The difference is that of routing every wire again, clock nets included.

Vt swaps on the routed result
-----------------------------

What the route leaves is repaired by Vt swaps alone (``flow/eco_vt.tcl``): an SLVT cell has the
LVT cell's outline and pins, so no wire moves and the extraction that sign-off reads stays
exact. The script stops if a cell was added, removed, moved or reshaped. A first try crashed
(signal 11 in ``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``) because the global
router held no routes; with the routes loaded as for an incremental route, and no incremental
route after, it ran::

    [INFO FLW-0971] Before the Vt swaps at slow: setup -12.4 ps, hold 12.2 ps.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO FLW-0975] 2 cells swapped to another Vt, none added, moved or reshaped.
    [INFO FLW-0971] After the Vt swaps at slow: setup 4.6 ps, hold 12.2 ps.
    [INFO FLW-0971] After the Vt swaps at fast: setup 145.8 ps, hold 4.4 ps.

``make`` runs it after ``flow/eco_finish.tcl`` with 3 ps of margin (``ECO_VT_MARGIN``), and its
database becomes the routed database.

The first database written by the Vt step lost the wires of four nets of the two swapped cells
(``_000213_``, ``net20019``, ``_072148_``, ``net33077``): the resizer's swap in a session with the
global router's routes loaded. B1's ECO then stopped with ``The ECO left unrouted nets``
(FLW-0983), and a read of the database counted the four. The swaps are now written to a list
and applied by odb's ``swapMaster`` in a session of their own (``flow/eco_vt_apply.tcl``), which
stops if any net with two pins or more has no wire; on a copy with one wire removed it stopped
with ``[ERROR FLW-0978] 1 nets have no wire after the Vt swaps.``

Whole sign-off of base-10g
--------------------------

``make finish-only FLOW_VARIANT=base10g`` took the ECO's database through fill, report and GDS
(9 minutes), and ``signoff run signoff/ulva_fec.toml -D variant=base10g -j 8 --record`` ran
from a clean worktree of 965c4fe (51 minutes, beside B1's ECO and sign-off)::

    FAIL  electrical   7 of 13 items passed, 980 s
            fail slew/func/SS: 8 pins over; worst _113327_/A1 0.338 ns (at most 0.32), _113014_/A 0.3379 ns (at most 0.32)
            fail slew/func/TT: 7 pins over; worst _113327_/A1 0.3276 ns (at most 0.32), _113014_/A 0.3275 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 983 s
    SIGNOFF FAIL ulva_fec (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack from its timing reports (``sta.tsv``), in ps:

=====  ==========  ==========
corner setup        hold
=====  ==========  ==========
SS     +4.6        +12.2
TT     +121.5      +9.8
FF     +145.8      +4.4
=====  ==========  ==========

Every other check passes, routing, DRC, LVS, clocks, IR drop (1.70% VDD, 1.79% VSS) and power
(111.6 mW) among them. The slew misses all lie on ``net16026`` (driver ``place16027``, BUFx5,
15 loads). In the repair session its loads read 317.7 ps and its driver 107.2 ps; the split
skipped it because it then took only nets of at most eight loads. The load count is dropped
from ``flow/eco_timing.tcl`` (any net whose driver is under half its loads' slew is split),
which would also split ``net20784`` (59 loads) and ``net20845`` (62 loads); this has not been
run. ``make own-checks FLOW_VARIANT=base10g`` passed every check, with an SLVT share of 0.16%.

=================================  ==============  ================  ================
sign-off, A0                       base-10         base-10e          base-10g
=================================  ==============  ================  ================
setup WNS at SS                    -60.0 ps        -49.0 ps          +4.6 ps
setup endpoints missing            213             20                0
hold, worst (FF)                   -45.3 ps        +1.6 ps           +4.4 ps
signal slew misses at SS           26              5                 8 (one net)
cell area                          14,511.5 um2    14,531.8 um2      14,525.4 um2
routed clk / pclk skew at SS       83.4 / 40.2 ps  83.7 / 40.9 ps    84.4 / 40.9 ps
=================================  ==============  ================  ================
