Clock tree
==========

The budget is in the plan (Clock trees): at most 50 ps of routed register skew on ``clk`` and
on ``pclk`` at SS, and at most 500 ps of insertion. Figures below are late arrivals at SS,
written by ``make clock-spread`` (``flow/clock_sinks.tcl``, summary by
``scripts/clock_spread.py``).

Where the spread of run base-7 came from
----------------------------------------

Run base-7 (flow 9a6b245) routed with 132.7 ps of register skew on ``clk`` and 143.6 ps on
``pclk`` (sign-off, SS), which caused nearly all of its hold misses (scan shift paths between
lanes) and part of its setup misses. We traced every sink back through the tree on the routed
database (SPEF), on the tree's own estimate (``4_cts``, M5 clock wires) and on global-route
parasitics (``5_1_grt``):

=======================  ======  ===============  ===============  ===============
sinks                    count   tree estimate    global route     routed
=======================  ======  ===============  ===============  ===============
``clk`` registers        12,279  375-470 (95)     354-468 (115)    349-481 (133)
ungated                  9,175   389-471 (82)     360-464 (104)    356-460 (104)
gate 0                   776     389-429 (40)     362-455 (93)     358-467 (108)
gate 1                   776     379-470 (91)     354-468 (115)    356-481 (125)
gate 2                   776     382-441 (59)     365-417 (52)     358-423 (65)
gate 3                   776     375-457 (82)     355-400 (46)     349-406 (58)
SRAMs                    10      341-389 (48)     309-355 (46)     312-353 (41)
``pclk`` registers       251     219-344 (124)    200-349 (149)    200-343 (144)
=======================  ======  ===============  ===============  ===============

(ps, min-max with the spread in brackets.)

- The spread is between subtrees, not inside them: the sinks of one leaf buffer lie within
  1.4 ps of each other (median; 26.7 ps at most), and leaf nets span 14.5 um (median).
- The tree builder already left 95 ps on its own estimate. Its latency balancing inserted no
  delay buffer (``CTS-0036``). The latest leaves sat at the west edge between the channel
  stack and the first state SRAM (x 30 to 42 um), under the ungated subtree
  ``clkbuf_2_1_*`` and under gates 0 and 1, whose subtrees span the die from west to east.
- Gated and ungated sinks both have long tails, and depth (9 or 10 cells) does not explain
  the spread; the position of the subtree does.
- Routing moved arrivals against the tree's estimate by -44 to +9 ps (1st to 99th
  percentile), and by up to +43 ps on gate 0's subtree. Global-route parasitics followed the
  routed arrivals better (correlation 0.954 against 0.910, residual standard deviation 7.1 ps
  against 9.8 ps). With the trunks' non-default rule lifted, as the flow does around
  incremental routes, they read about 80 ps slow, so the rule has to stay on while
  estimating.
- ``pclk`` sinks sat at depths 4, 5 and 6 (12, 219 and 20 sinks at 220, 307 and 313 ps).

Changes
-------

- ``flow/clock_balance.tcl`` balances the built tree. Bottom-up, every branch that arrives
  more than 6 ps before its latest sibling gets a chain of BUFx4f pads at its input (about
  25 ps each, measured after each pass), or, if it is short by less than one pad, its first
  buffer one size smaller (down to BUFx8). Two last passes do the same for each leaf against
  the latest sink, since what each level leaves adds up over nine levels. It runs after the
  tree on the tree's estimate and again at the end of global routing on global-route
  parasitics with the trunk rule on.
- ``flow/scan_restitch.tcl`` reorders each scan chain after the tree, so that neighbours hang
  on the same leaf buffer.

Trials on the placement of run base-7
-------------------------------------

Balancing alone on the ``4_cts`` database of base-7 (tree estimate, SS):

==================================  ==================  ==================  ===========
version                             ``clk``             ``pclk``            pads
==================================  ==================  ==================  ===========
as built                            375.2-470.5 (95.3)  219.3-343.7 (124.4)
BUFx2 pads, fixed 14 ps step        588.2-649.2 (61.0)  432.6-473.0 (40.4)  1,143 + 129
BUFx4f pads, measured step          413.7-472.4 (58.7)  308.3-337.4 (29.1)  106 + 40
plus slowing by one size            430.7-470.5 (39.8)  306.2-337.4 (31.2)  106 + 40
plus two passes by leaf             438.5-466.1 (27.6)  315.4-337.5 (22.1)  254 + 47
==================================  ==================  ==================  ===========

The first version overshot: a BUFx2 driving a tree buffer takes about 33 ps, not 14, so
every pass pushed the latest branch later. The step is now measured on the pads placed.

The whole tree step on the same placement (``ctstrial``, before the leaf passes) gave::

    [INFO FLW-0970] Clock clk before balancing: sinks from 375.2 to 469.7 ps.
    [INFO FLW-0971] Clock clk pass 4: 0 branches padded, 33 slowed, 22.4 ps a pad, sinks from 422.8 to 455.7 ps.
    [INFO FLW-0964] Scan restitched by leaf cluster: 45492 um between flops (29476 before), 11436 hops within a leaf (6477 before).
    [INFO RSZ-0032] Inserted 6531 hold buffers.

against 8,805 hold buffers on base-7 (hold margin 20 ps here, 10 ps there).

Run base-8
----------

Run base-8 is the RTL of 11edf0a (channel port registers beside the stacks) through the flow
of a1f1de2 with the SRAM buffer fix of 696d487. Its tree (tree estimate, SS)::

    [INFO FLW-0970] Clock clk before balancing: sinks from 389.6 to 477.8 ps.
    [INFO FLW-0971] Clock clk pass 6: 10 branches padded, 540 slowed, 27.9 ps a pad, sinks from 444.2 to 466.2 ps.
    [INFO FLW-0972] Clock clk: 349 pad buffers.
    [INFO FLW-0970] Clock pclk before balancing: sinks from 220.0 to 343.9 ps.
    [INFO FLW-0972] Clock pclk: 49 pad buffers.
    [INFO FLW-0964] Scan restitched by leaf cluster: 43647 um between flops (28957 before), 11480 hops within a leaf (6846 before).
    [INFO RSZ-0032] Inserted 7769 hold buffers.

Read again from ``4_cts.odb`` (``make clock-spread SPREAD_STAGE=4_cts``), ``clk`` spread
over 444.2-501.1 ps (56.9 ps, 1st to 99th percentile 446.9-494.8) and ``pclk`` over
318.3-337.9 ps (19.6). The late tail came from the SRAM clock buffers, which were hung after
the balancing and five of which took a pad buffer as their tap: the extra load slowed every
sink behind that pad. SRAM buffers now never tap a pad. With that fix (rerun of the tree
step), ``clk`` spread over 444.2-485.4 ps (41.2): the SRAM buffers still load the tree nets
they tap, and the sinks behind them arrive up to 20 ps late. A second balancing after the
SRAMs are hung, tried on that database, took ``clk`` to 461.7-484.1 ps (22.4) with 192 more
pads, and is now part of the tree step (not yet run in a flow)::

    [INFO FLW-0970] Clock clk before balancing: sinks from 444.2 to 485.4 ps.
    [INFO FLW-0971] Clock clk pass 6: 50 branches padded, 12 slowed, 21.4 ps a pad, sinks from 461.7 to 484.1 ps.
    [INFO FLW-0972] Clock clk: 192 pad buffers.

The balancing after global route was tried on this run and dropped. Inside the flow's
session it read the clock 80 to 100 ps later than the tree's estimate (``clk`` 475.7-560.0
ps before it), its incremental routes alone moved the latest sink by -46 and +25 ps between
passes, and its leaf passes added 1,441 pads while the spread grew::

    [INFO FLW-0971] Clock clk pass 4: 7 branches padded, 2 slowed, 23.5 ps a pad, sinks from 471.2 to 516.0 ps.
    [INFO FLW-0971] Clock clk pass 5: 640 branches padded, 37 slowed, 21.9 ps a pad, sinks from 468.5 to 541.3 ps.
    [INFO FLW-0972] Clock clk: 1719 pad buffers.

Read from that global route in a session of its own, ``clk`` spread over 490.3-541.0 ps
(50.7) with a clock slew of 115.2 ps at one lane flop, and hold at global route fell to
-8.0 ps at SS and -11.1 ps at FF.

Run base-8 at global route, in a session of its own (``make clock-spread
SPREAD_STAGE=5_1_grt``), against base-7 at the same stage. On base-7 this view followed the
routed arrivals to 7 ps (standard deviation):

=======================  ===============  ===============
sinks                    base-7           base-8
=======================  ===============  ===============
``clk`` registers        354-468 (115)    397-475 (78)
ungated                  360-464 (104)    403-470 (67)
gate 0                   362-455 (93)     417-454 (37)
gate 1                   354-468 (115)    397-475 (78)
gate 2                   365-417 (52)     400-444 (44)
gate 3                   355-400 (46)     414-444 (31)
SRAMs                    309-355 (46)     366-405 (40)
``pclk`` registers       200-349 (149)    293-353 (59)
worst clock slew         --               78.6 ps
=======================  ===============  ===============

(ps, min-max, SS.) The spread at global route fell by a third on ``clk`` and by 60% on
``pclk``, but both stay over the 50 ps budget, and the worst clock slew (78.6 ps at SS, at a
lane flop under gate 1) is over the 60 ps limit that sign-off applies at TT. The tree's
estimate and global-route parasitics still disagree by up to 40 ps between subtrees, mostly
under gate 1, whose subtree spans the die. The second balancing after the SRAMs, the next
step of the tree, was not in this run. Cloning each lane-group gate per region, so that no
gated subtree spans the die, is the change that would attack the rest.

Run base-8b reran the tree step and global route of base-8 on its placement with the flow of
a3855aa, that is with the second balancing, but before 6920d87 (its first pass used the
estimate from before the SRAM buffers). Tree estimate: ``clk`` 463.7-486.4 ps after the
second balancing. Global route (its own session): ``clk`` 425.2-521.4 ps (96.2; 1st to 99th
percentile 428.6-481.1), ungated 59.1, gate 1 94.5 with a tail to 521 ps, ``pclk`` 58.9,
worst clock slew 74.3 ps. Setup at global route -25.6 ps (worst into a channel port register,
``chan_a_wdata[6]``), hold -9.2 ps at SS and -38.0 ps at FF. The second balancing narrowed
the bulk but not the tail under gate 1, which is where the tree's estimate and global-route
parasitics disagree most.


Trial: lane-group gates cloned by region
----------------------------------------

The tail of base-8b sat under gate 1, whose 776 flops spread over the whole die from one
gate at the south edge (146.1, 40.0 um, flops from x 29 to 279 um and y 32 to 168 um). We
cloned each of the four gates once for every region of a 4 x 2 grid that held its flops,
placed each clone at the centroid of its flops and gave it the gate's CLK, ENA and SE nets,
so that no gated subtree left its region. The trial (variant ``clone``, script not kept) ran
the tree step and global route of the present flow on base-8's placement::

    [INFO FLW-0980] Cloned 4 lane-group clock gates into 26 more by region (4 x 2).
    [INFO FLW-0970] Clock clk before balancing: sinks from 347.2 to 450.1 ps.
    [INFO FLW-0971] Clock clk pass 6: 29 branches padded, 125 slowed, 19.5 ps a pad, sinks from 435.3 to 459.1 ps.
    [INFO FLW-0940] After repair at slow: setup -36.8 ps, hold -10.7 ps.
    [INFO FLW-0940] After repair at fast: setup 124.8 ps, hold -24.2 ps.

=======================  ===============  ===============
sinks, global route      base-8b          clones
=======================  ===============  ===============
``clk`` registers        425-521 (96.2)   385-491 (106.6)
ungated                  425-484 (59.1)   385-444 (59.2)
gate 1                   427-521 (94.5)   411-486 (74.7)
gate 3                   429-471 (41.8)   414-491 (77.1)
``pclk`` registers       290-349 (58.9)   278-377 (98.6)
sinks over 60 ps slew    1                84
worst clock slew         74.3 ps          224.0 ps
=======================  ===============  ===============

(ps, min-max, SS, each read in a session of its own.) The tree's estimate looked as good as
before (``clk`` 23.8 ps), but global route was worse. A clone holds 24 to 214 flops, which
lie far apart inside its region, so its leaves spanned up to 87 um. The balancing then
slowed those leaves to BUFx8 and BUFx10, and their slew reached 224 ps on global-route
parasitics against 44 ps on the estimate. Across all sinks, global route read 24 ps earlier
than the estimate (median) with a spread of 23 ps between the 5th and 95th percentile, and
leaves that span more than 60 um read up to 47 ps later than estimated. Of the 12,549
sinks, 9,914 hang on leaves that the balancing had slowed to BUFx8. ``pclk`` was not
changed by the trial and still moved from 58.9 to 98.6 ps, so global route alone shifts
arrivals by tens of picoseconds from one run to the next.

The clones are dropped. What the trial shows for the next attempt: the balancing must not
slow a leaf with a long span, and it has to work from parasitics that follow the router,
since the tree's estimate misses by more than the budget.


Trial: no slowing of long leaves, leaves at most 40 um across
-------------------------------------------------------------

The clone trial pointed at leaves that span 60 to 90 um and are then slowed to BUFx8. The
next trial (variant ``span``) kept the balancing from slowing any buffer whose net spans more
than 40 um (sum of x and y extent of its pins), and asked the tree for leaves at most 40 um
across (``-sink_clustering_max_diameter 40``). It ran the tree step on base-8's placement.
The balancing did not converge::

    [INFO FLW-0970] Clock clk before balancing: sinks from 364.2 to 475.8 ps.
    [INFO FLW-0971] Clock clk pass 4: 0 branches padded, 23 slowed, 27.7 ps a pad, sinks from 358.2 to 454.2 ps.
    [INFO FLW-0971] Clock clk pass 5: 234 branches padded, 129 slowed, 27.0 ps a pad, sinks from 412.9 to 505.3 ps.
    [INFO FLW-0971] Clock clk pass 6: 434 branches padded, 2 slowed, 19.0 ps a pad, sinks from 457.8 to 558.9 ps.
    [INFO FLW-0972] Clock clk: 1197 pad buffers.
    [INFO FLW-0970] Clock pclk before balancing: sinks from 231.7 to 343.0 ps.
    [INFO FLW-0971] Clock pclk pass 6: 29 branches padded, 0 slowed, 27.0 ps a pad, sinks from 320.8 to 435.1 ps.
    [INFO FLW-0971] Clock clk pass 6: 422 branches padded, 0 slowed, 17.7 ps a pad, sinks from 585.8 to 702.3 ps.
    [INFO FLW-0972] Clock clk: 1443 pad buffers.

(4_1_cts log of variant ``span``; the last two lines are the second balancing after the
SRAMs.) With the smaller leaves the tree started 112 ps wide instead of about 100 ps. The
branch passes narrowed it to 96 ps; the leaf passes then moved the earliest and the latest
sink up together, by about 50 ps a pass, so that 1,197 pads bought nothing and the second
balancing ended 116.5 ps wide at 586 to 702 ps, over the 500 ps insertion budget. With slowing
barred on most leaves, the leaf passes could only pad, and a pad of 18 to 27 ps is coarser
than the spread it is meant to trim inside a leaf group. The log shows that the latest sinks
moved as much as the earliest; why a pad on an early leaf delays the latest one was not
found (the pass measures arrivals again after each pass on the tree's estimate). The trial
was not taken to global route, and both changes are dropped.

Routed result of base-9
-----------------------

Run base-9 is the database of base-8b (second balancing) taken through detailed route and
finish without the timing ECO. Clock report of the finished database (6_final, extracted
parasitics, each corner in its own session)::

    clock  sinks  kind  early_min  early_max  late_min  late_max  skew  (slow, extracted, ps)
    pclk     251  flop      249.3      302.9     287.4     344.5   57.1
    clk    12288  flop      374.7      468.1     431.7     541.9  110.2
    clk       10  sram      327.3      375.6     373.7     431.2   57.5

=======================  ===============  ===============
routed, SS               base-7           base-9
=======================  ===============  ===============
``clk`` register skew    132.7            110.2
``pclk`` register skew   143.6            57.1
``clk`` latest sink      481              541.9
=======================  ===============  ===============

(base-7 from its record of the routed tree.) ``pclk`` met the budget's shape but not its 50 ps;
``clk`` narrowed by 22.5 ps and is still more than twice the 50 ps budget, and its latest
sink is over the 500 ps insertion budget.

Run base-10
-----------

Run base-10 built the tree again from its own placement with the flow of 0dc37d0 (second
balancing after the SRAMs, parasitics estimated again before it). The tree step logged the
same shape as base-8b::

    [INFO FLW-0971] Clock clk pass 6: 10 branches padded, 540 slowed, 27.9 ps a pad, sinks from 444.2 to 466.2 ps.
    [INFO FLW-0971] Clock clk pass 6: 18 branches padded, 67 slowed, 21.7 ps a pad, sinks from 461.7 to 482.9 ps.
    [INFO FLW-0972] Clock clk: 165 pad buffers.

At global route (``make clock-spread SPREAD_STAGE=5_1_grt``, SS):

=======================  =======  ===============  ======
sinks                    count    min-max          spread
=======================  =======  ===============  ======
``clk`` registers        12,288   437.4-534.2      96.8
ungated                  9,184    439.2-534.2      95.0
gate 1                   776      439.8-529.8      90.0
gate 2                   776      449.5-500.5      51.0
SRAMs                    10       391.7-418.7      27.0
``pclk`` registers       251      292.6-346.2      53.6
=======================  =======  ===============  ======

Of the 133 sinks later than 490 ps, 73 hang under one BUFx24 (``clkbuf_6_27__f_clk_regs``,
sinks within x 141 to 156 um and y 105 to 124 um) and arrive together at 530.7 to 534.2 ps,
39 under the level-3 buffer of gate 1 and 21 under that of gate 2. The routed sign-off shows
why for the first group: on the worst hold path at FF the capture clock leaves that BUFx24
and passes the pad ``clock_pad_sram_clk_5_583887_0``, whose line takes 78.3 ps against 20 to
35 ps for the other pads on the path. The pad drives one leaf buffer next to it (1.0 fF), so
nearly all of that is the wire from the BUFx24 to the pad. The pad was added by the second
balancing because the tree's estimate put that branch early, and the routed wire is about 50
ps slower than the estimate.

Routed, from the flow's clock report of the finished database (SS, extracted)::

    clock  sinks  kind  early_min  early_max  late_min  late_max  skew  (slow, extracted, ps)
    pclk     251  flop      251.6      290.1     290.0     330.2   40.2
    clk    12288  flop      404.9      480.9     469.6     553.0   83.4
    clk       10  sram      362.2      405.3     413.3     465.0   51.7

``pclk`` meets the 50 ps budget for the first time. ``clk`` narrowed from 110.2 to 83.4 ps but
is still over it, and its latest sink (553.0 ps) is over the 500 ps insertion budget. The
tail comes from a few long tree wires whose routed delay the estimate misses by about 50 ps.
The next change is to balance on global-route parasitics, in a session of its own after the
route as in the base-8 reading above, and not on the estimate. It has not been tried.

After the timing ECO (base-10e)
-------------------------------

The post-route timing ECO (``eco_base10.rst``) upsized five leaf buffers from BUFx8 to BUFx10
for clock slew and routed every net again from its guides, clock nets included. The tree is
otherwise that of base-10::

    clock  sinks  kind  early_min  early_max  late_min  late_max  skew  (slow, extracted, ps)
    pclk     251  flop      248.2      287.5     286.2     327.2   40.9
    clk    12288  flop      405.6      481.0     469.5     553.2   83.7
    clk       10  sram      361.7      403.8     412.7     463.2   50.5

Sign-off's clock slew check now passes. The skew moved by less than a picosecond on each
clock, so the second route of the clock nets kept the tree's spread as it was.

After the reworked timing ECO (base-10g)
----------------------------------------

The ECO of base-10g upsized the same five leaf buffers and routed every net again
(``eco_base10.rst``). From ``6_final_clocks_slow.log``::

    clock  sinks  kind  early_min  early_max  late_min  late_max  skew  (slow, extracted, ps)
    pclk     251  flop      249.1      288.4     287.1     328.1   40.9
    clk    12288  flop      407.0      483.7     471.9     556.3   84.4
    clk       10  sram      363.7      405.7     415.1     465.3   50.3

The clock check of sign-off passes; ``clk`` stays 34.4 ps over the plan's 50 ps budget and its
latest sink 56.3 ps over 500 ps.
