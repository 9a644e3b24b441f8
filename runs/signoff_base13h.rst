Run base-13h: hold repair on base-13
====================================

Run base-13h is base-13 with the hold repair of the timing ECO (``flow/eco_hold.tcl``,
8e83187) run on base-13's routed ECO database (``5_4_eco_vt.odb``), and every step after it
run again from a worktree of 8e83187: fill, final report and GDS (``do-finish do-gds``), the
clock reports, the views, A0's sign-off with ``--record`` and the own checks, then ``make
b1-signoff SIGNOFF_FLAGS=--record`` and ``make b1-views``. The steps up to the ECO were not
run again, since nothing before the hold repair changed. The steps after it were given by hand
in the order of ``make signoff``, because the flow's own makefile judges by file dates and
would have begun again at synthesis in a new checkout. ``signoff/pending`` was emptied before
both sign-offs. A first start of A0's sign-off, with the hold rows still in, was stopped after
half a minute.

Hold repair
-----------
The stage's lines (``5_4_eco_hold.log``, 2 min 34 s at 8 threads)::

    [INFO FLW-1029] Before the hold swaps at slow: setup 3.5 ps, hold 6.5 ps.
    [INFO FLW-1029] Before the hold swaps at fast: setup 182.8 ps, hold -1.9 ps.
    [INFO FLW-1031] hold32853: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold at u_engine.g_lane[21].u_lane.carried_3[3]$_DFF_P_/SI from -1.9 to 1.0 ps, setup through it 699.6 ps.
    [INFO FLW-1031] hold32669: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold at u_engine.g_lane[21].u_lane.carried_3[3]$_DFF_P_/SI from 1.0 to 3.1 ps, setup through it 692.1 ps.
    [INFO FLW-1034] 2 cells swapped to RVT for hold, 0 swaps undone for setup, in 1 rounds.
    [INFO FLW-1029] After the hold swaps at slow: setup 3.5 ps, hold 6.5 ps.
    [INFO FLW-1029] After the hold swaps at fast: setup 182.8 ps, hold 3.1 ps.
    [INFO FLW-0979] 2 Vt swaps applied; every net with two pins or more keeps its wire.

The two hold buffers of the scan hop now take 17.6 and 14.6 ps at FF. No cell moved and no wire
changed. The same stage on the same database with
``ECO_HOLD_SETUP_GUARD=100000`` undid both swaps and stopped, as it must::

    [ERROR FLW-1035] 1 hold misses left after the swaps: u_engine.g_lane[21].u_lane.carried_3[3]$_DFF_P_/SI (-1.9 ps).

A0 sign-off
-----------
``signoff run signoff/ulva_fec.toml -D variant=base -j 8 --record``, 21:23 to 22:29, then the
own checks to 22:39::

    PASS  electrical   13 of 13 items passed, 1938 s
    PASS  slack        42 of 42 items passed, 1943 s
    PASS  clocks       16 of 16 items passed, 3006 s
    PASS  ir           2 of 2 items passed, 3132 s
    PASS  routing      5 of 5 items passed, 3249 s
    PASS  drc          3 of 3 items passed, 3594 s
    SIGNOFF PASS ulva_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ==================  ==================
figure                       base-13             base-13h
===========================  ==================  ==================
setup, SS / TT / FF (ps)     +3.5 / +132.6 /     +3.5 / +132.6 /
                             +182.8              +182.8
hold, SS / TT / FF (ps)      +0.3 / +3.7 / -1.9  +0.3 / +6.3 / +3.1
IR drop, VDD / VSS           1.69% / 1.78%       1.69% / 1.78%
power                        111.7 mW            111.7 mW
RVT cells                    6 (clock gates,     8 (and the two hold
                             lead ties)          buffers)
verdict                      FAIL, 26 passed     PASS, 28 passed
===========================  ==================  ==================

The thinnest hold is now +0.3 ps at SS in both modes, on the port path from ``scan_in[6]``
through ``scan_in_buffer_6`` to the SI pin of lane 11's ``min2[2]``. Sign-off refers the port's
input delay to a register at the mean clock arrival of the finished tree (lane 11's
``held_min[4]``), while the flow's SDC (``5_route.sdc``) keeps the one picked when it was
written (``u_engine.u_deinterleave.slot_value[1][526]``), so the flow's own hold figure at SS is
+6.5 ps. It was +0.3 ps in base-13 as well. The own checks
passed 68 of 68 items (SLVT 236 of 115,242 cells, 0.20%).

B1 sign-off
-----------
``make b1-signoff JOBS=6 SIGNOFF_FLAGS=--record``, 21:17 to 22:59, beside A0's sign-off. The
ECO made base-13's choices again (decode from ``_177965_``, active high, flag flop
``spare_0_1_sdfhx1_2`` at 13.15, 39.55 um, 14 gates), and the route repair was clean at the
check of pass 4 (``FLW-1004 Pass 4: no marker around the 31 nets of the ECO``). Fill, report
and GDS ended at 21:44::

    PASS  frozen       7 of 7 items passed, 375 s
    PASS  lvs          7 of 7 items passed, 486 s
    PASS  slack        42 of 42 items passed, 1217 s
    PASS  routing      5 of 5 items passed, 3853 s
    PASS  drc          3 of 3 items passed, 4243 s
    SIGNOFF PASS ulva_fec_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    BASE XOR PASS: no difference below M1 on 18 layers

B1's hold is +0.3 ps at SS and +3.1 ps at FF, on A0's endpoints, and its setup +3.5 ps at SS.
``make b1-ready-paths``, run after the release bars, repeats base-13's figures::

    worst to in_ready, setup                        188.3 ps  from u_core_reset.stage2$_DFF_PN0_/QN   (slow)
    in_ready_q to in_ready, hold                     95.7 ps  from u_writer.in_ready_q$_SDFF_PN0_/QN  (fast)

The clock reports of the finished database repeat base-13's figures (``clk`` 80.8 ps of
register skew, latest sink 483.1 ps, ``pclk`` 45.0 ps), since no clock cell changed.

Release bars
------------
``make release`` from the same worktree after both recorded sign-offs, 23:08 to 00:28, B1 at
``-j 6`` beside A0 at ``-j 8``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ulva_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ulva_fec_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not run
----------------
- The run is not one ``make signoff`` from a clean checkout, and its time says nothing about
  the 6-hour aim. The hold repair adds 2.5 minutes to a whole run.
- The DRC deck ran on 128 of the die's 640 windows in each sign-off, and 64,264 markers in A0
  (64,266 in B1) in 18 rules that stock blocks also break were not judged.
