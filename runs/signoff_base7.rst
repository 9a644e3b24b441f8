Whole sign-off run on base-7
============================

``signoff run signoff/ulva_fec.toml -D variant=noeco -j 6 --out build/signoff/noeco`` ran
on the routed database and GDS of run ``base-7`` (``route_base7.rst``), finished without
the post-route timing ECO, with the RTL of 0b79855 and the ``signoff/pending`` of base-4.
It was not recorded (no ``--record``).

Grid, lvs, routing, ir and drc fail in this run only because their base-4 rows in
``signoff/pending`` no longer match a miss (``nothing fails under the pending row ...:
remove the row``). Every item of those checks passed, so the rows were removed after it.
The misses left are slack, clocks and electrical, now listed with the base-7 figures.
The rest passed: rtl, mutants, goals and record too.

===========  ======  =============================================================
check        result  figure or first failing item
===========  ======  =============================================================
lock         pass    2 of 2
design       pass    14 of 14
size         pass    2 of 2
structure    pass    6 of 6
placement    pass    4 of 4
equiv        pass    6 of 6 (functional mode; scan outputs not compared)
crossings    pass    10 of 10
power        pass    4 of 4
coverage     pass    3 of 3
bench        pass    16 of 16
parasitics   pass    3 of 3
corners      pass    11 of 11
macros       pass    11 of 11
exceptions   pass    3 of 3
constrained  pass    19 of 19
sdc          pass    21 of 21
gatesim      pass    24 of 24
lvs          fail    7 of 8; the eighth is the stale base-4 row (the short is gone)
grid         fail    7 of 8; the eighth is the stale base-4 row (lead ties joined)
ir           fail    2 of 3; the third is the stale base-4 row; drop 1.70% on VDD,
                     1.79% on VSS
drc          fail    3 of 4; the fourth is the stale base-4 row (grid markers gone)
routing      fail    5 of 6; the sixth is the stale base-4 row (no spacing miss,
                     no short)
slack        open    setup -87.2 ps at SS (79 endpoints); hold -88.5 ps at SS,
                     -80.0 ps at FF (385 endpoints)
clocks       open    port-register skew 67.9 ps at SS against 45.5 ps (3 of 356);
                     clock slew 85.9 ps at TT against 60 ps (2 of 12,530 pins)
electrical   open    845 slew misses at SS, 677 at TT, 1,057 at FF (worst 0.414 ns,
                     limit 0.32 ns)
antenna      n/a     the kit has no antenna rules
frozen       n/a     nothing frozen in A0
rebuilt      n/a     no view listed
===========  ======  =============================================================

Lines from the run::

    FAIL  grid         7 of 8 items passed, 1390 s
            fail pending/*: nothing fails under the pending row ulva_fec:grid: remove the row
    OPEN  slack        35 of 42 items passed, 2803 s
            fail setup/func/SS: -0.087178 ns (at least 0), u_engine.eng_half$_SDFFE_PN0P_/QN to u_chan_a1.u_ram/wd_in[17]; 79 of 26429 endpoints miss, by 1.309 ns in all
            fail hold/func/FF: -0.079992 ns (at least 0), u_engine.g_lane[18].u_lane.min2[1]$_SDFFCE_PP1P_/QN to u_engine.g_lane[1].u_lane.signs[0]$_DFFE_PP_/SI; 385 of 26423 endpoints miss, by 5.961 ns in all
    OPEN  clocks       11 of 16 items passed, 3400 s
            fail port_skew/func/SS/clk: 0.067944 ns (at most 0.04545), spare_1_4_sdfhx1_1/CLK at 0.4186, mean 0.3507; 3 of 356 port registers over
            fail slew/func/TT: 85.91 ps (at most 60), u_engine.g_lane[9].u_lane.signs[7]$_DFFE_PP_/CLK; 2 of 12530 pins over
    OPEN  electrical   7 of 13 items passed, 2801 s
            fail slew/func/SS: 845 pins over; worst _096777_/Y 0.4143 ns (at most 0.32), _136757_/A2 0.3981 ns (at most 0.32)

The sign-off slack equals the flow's final report to the tenth of a picosecond at every
corner. The worst hold paths are scan shift paths from a lane's flop to the next lane's
scan input, where the routed register skew of 133 ps on ``clk`` exceeds the clock-to-Q and
wire delay. These are the paths that the stopped timing ECO was to mend with its 2,169 hold
buffers.

DRC
---
DRC took 72 minutes, most of the run, on 128 of the die's 640 windows (the deck's sample).
Its only failing item is the stale base-4 row: the 48,630 power-grid markers above M6 of
base-4 (M7.W.2, V8.S.1-2, V8.W.1) are gone with the new grid::

    FAIL  drc          3 of 4 items passed, 4344 s
            fail pending/*: nothing fails under the pending row ulva_fec:drc: remove the row
            note: the deck ran on 128 of the die's 640 windows; --seed draws others
            note: 66476 markers lie in 19 rules that stock blocks break too, and are not judged

Summary and figures
-------------------
::

    SIGNOFF FAIL ulva_fec (not signed off): 21 passed; failed: grid, routing, ir, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=98827 ... cell_area_um2=14282 wire_length_um=1.2014e+06 power_mw=112.26 period_ns=0.909 setup_slack_ns=-0.087178 hold_slack_ns=-0.088476 ...

The five failed checks fail only on their stale rows, which are now removed from
``signoff/pending``. With the present rows the same database would leave slack, clocks and
electrical open. The mutants check passed with the survivors it lists (``chan_a_ce[1]``
stuck at 1, a constant bit in ``u_engine.u_reverse.use_direct``, ``group_enable[3]`` stuck
at 1 at a clock gate), which stay listed as weaknesses of the testbench.

Recorded run
------------
The whole run was repeated with ``--record`` on the same database (variant ``noeco``) from a
clean checkout of 2ca6ac4 (RTL equal to 0b79855), ``-j 5``, 88 minutes. It wrote the figures
of ``runs/signoff.csv``. In that checkout there was no copy of the locked limits beside the
project, so the lock check was not applicable there; the same limits file passes the lock
check in the project. Every other check gave the result above, now with the present pending
rows::

    SIGNOFF OPEN ulva_fec (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... die_area_um2=60466 ... die_aspect=1.6 ... setup_slack_ns=-0.087178 hold_slack_ns=-0.088476 ...

A first attempt from the working tree was discarded: it read RTL that was being changed
during the run, and its ``rtl`` check compared the base-7 netlist against that RTL.
