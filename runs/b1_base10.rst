B1 on the routed A0 of base-10
==============================

B1 was built on the finished A0 of run base-10 (``route_base10.rst``) with ``make b1
FLOW_VARIANT=base10`` from a worktree of a55b4d5, which added the route repair passes of
``eco/b1_repair.tcl`` after the held route.

ECO
---

The script found the STATUS decode active low again (FLW-0987, ``_178311_``), used spare group
``0_1`` (flag flop ``spare_0_1_sdfhx1_2`` at 13.15, 39.55 um) out of 2,040 free gates and 68
free pclk flops, and made 45 pin edits. The held route (2,656 held nets near a touched net,
41,227 shapes copied) went from 52 violations to 5, 2 and 1, and stayed at one for the rest of
its passes::

    [INFO FLW-0984] Held 113586 nets for the route, 2656 of them near a touched net, 41227 shapes copied, with 190372 patches.
    [INFO DRT-0199]   Number of violations = 1.

The ECO script checks only that every net is routed, so the violation went on to the repair.

Route repair
------------

The first repair pass checked two boxes around the ECO's nets and found the violation and
more::

    [INFO FLW-1003] Pass 1, box 0 (-1.4, 26.4)-(59.6, 54.7) um: 35 markers.
    [INFO FLW-1003] Pass 1, box 1 (103.6, 15.9)-(115.6, 27.0) um: 0 markers.
    [INFO FLW-1015] Pass 1: 19 markers name a net of the ECO, 16 name only A0 nets.
    [INFO FLW-1007] Marker Short at (15.4750, 39.9060) on M2: net21214, b1_no_convergence_next.
    [INFO FLW-1007] Marker Corner Spacing at (14.6340, 41.6390) on M3: _001616_, net20673.

The 19 are the short above, three corner spacing misses on M3 between ECO nets and A0 nets,
and 15 end-of-line and spacing markers on M2 at 11.6 to 12.3, 39.87 um on two ECO nets
(``_067957_``, ``_012041_``) beside the spare group. The pass then stopped in its route on
every try:

- With the named A0 neighbours released as well, and again with the router's pin access run
  first, and then with only the ECO's own nets released, the router stopped with
  ``[ERROR DRT-1231] Pin u_engine.g_lane\[7\].u_lane.v2c_large_5$_DFFE_PP_/SE does not have
  access point``. That pin is on ``net20808``, a scan enable net of 70 pins at about 163, 98
  um, far from both boxes and not released. Why the router routes or checks it in the repair
  session, and not in the ECO's own route, was not found.
- ``make b1-eco`` therefore stops at the first repair pass on base-10. The two fixes made on
  the way (dont_touch lifted around the pin that marks a released net, pin access before the
  held route) are in the script.

B1 database used below
----------------------

To keep B1 one A0 behind at most, the ECO's routed database before repair
(``6_0_repair_0.odb``) was taken through ``eco/b1_fill.tcl``, report and GDS by hand. It is not
what ``make b1`` gives, which stops, and it carries the short.

- Base-layer XOR against the A0 GDS: ``BASE XOR PASS: no difference below M1 on 17 layers``.
- ``in_ready`` paths on the B1 SPEF (``make b1-ready-paths``), against the port's 360 ps:

  ======================================  ===========  ===========
  path                                    SS           FF
  ======================================  ===========  ===========
  ``in_ready_q`` to ``in_ready``, setup   +281.8 ps    +391.3 ps
  ``in_ready_q`` to ``in_ready``, hold    +196.5 ps    +100.5 ps
  beat counter to ``in_ready_q``, setup   +305.1 ps    +575.2 ps
  beat counter to ``in_ready_q``, hold    +191.5 ps    +94.2 ps
  ``in_valid`` to ``in_ready_q``, setup   +243.6 ps    +361.9 ps
  ``in_last`` to ``in_ready_q``, hold     +18.6 ps     -0.0 ps
  ======================================  ===========  ===========

  The hold of ``in_last`` into ``in_ready_q`` at FF is at zero (printed as -0.0 ps), against
  +9.0 ps on base-9. It rests on the port's input delay of 0 ps for hold.

Whole sign-off of this B1
-------------------------

``signoff run signoff/ulva_fec_b1.toml -D a0=base10 -j 6 --record`` from a clean worktree of
a55b4d5 (59 minutes, beside the B1 views)::

    SIGNOFF FAIL ulva_fec_b1 (not signed off): 23 passed; failed: drc, lvs; open: routing, slack, clocks, electrical
    FAIL  lvs          6 of 7 items passed, 366 s
            fail shorts: 1 shorts: b1_no_convergence_next to net21214
    OPEN  routing      3 of 6 items passed, 2981 s
            fail rules/Corner_Spacing/M3: 3 ...: _001616_ and net20673 at 14.643 41.641 um, _067843_ and _067851_ at 13.815 42.187 um, _067843_ and net14472 at 17.595 40.026 um
            fail rules/Short/M2: 1 ...: b1_no_convergence_next and net21214 at 15.494 39.915 um
    FAIL  drc          3 of 4 items passed, 3318 s
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (13.81, 42.19) in ulva_fec, (17.59, 40.03) in ulva_fec, (14.64, 41.64) in ulva_fec; stock blocks have none

Slack, clocks and electrical carry A0's misses with A0's figures. Frozen, equivalence,
crossings, bench under ``+revision=B1``, gate-level simulation, coverage and mutants passed.
The four routing misses are exactly the short and the three corner spacing misses that the
first repair pass named, so the pass's check agrees with sign-off here, and its end-of-line
markers on the two ECO nets are not sign-off misses. The LVS and DRC misses are now pending
rows with the routing one.

Route repair in sessions of its own
-----------------------------------

Cause of the DRT-1231 stop: the router loads the design at its first command in a session and
keeps it. The repair pass ran its check (``check_drc``) before the held route, so the router
had loaded every net as routable, and the route then worked over the whole die (27.8 GB at a
fifth of its first pass, against 4 GB for the ECO's own route) and stopped at a pin far from
the ECO. The check and the route of a pass now run in sessions of their own
(``flow/route_repair.tcl``, ``REPAIR_STEP``). Three more changes came from the trials that
followed, all on the base-10 A0 from ``/work/main`` (``make b1-eco FLOW_VARIANT=base10``):

- The held route dropped the guides of every held net, and the incremental global route gives
  none to a net that has none, so four A0 nets released by a pass stayed unrouted
  (ODB-0232). Guides of held nets near a touched net are now kept and put back.
- The short between ``b1_no_convergence_next`` and the held scan net ``scan_chain_7_38196``
  lies on the access point of the spare's D pin, which A0 routed over while the pin was
  unused. Released A0 nets are routed again too (clock nets excepted).
- Routing only the named nets left new corner spacing misses against held ECO nets (4, 6 and
  3 markers named an ECO net in three passes when only they were released, 19, 11, 10 and 7
  before the sessions were split). Markers of one net alone (end-of-line and spacing markers
  at pins, 11 to 26 a pass, none a sign-off miss on base-10) are logged and left to the DRC
  deck.

With every ECO net routed again in each pass, the passes went::

    [INFO FLW-1015] Pass 1: 4 markers name a net of the ECO, 5 name only A0 nets, 26 name one net alone.
    [INFO FLW-1009] Pass 1: 32 nets routed again.
    [INFO FLW-1015] Pass 2: 6 markers name a net of the ECO, 5 name only A0 nets, 11 name one net alone.
    [INFO FLW-1009] Pass 2: 38 nets routed again.
    [INFO FLW-1015] Pass 3: 3 markers name a net of the ECO, 5 name only A0 nets, 11 name one net alone.
    [INFO FLW-1009] Pass 3: 41 nets routed again.
    [INFO FLW-1015] Pass 4: 0 markers name a net of the ECO, 5 name only A0 nets, 11 name one net alone.
    [INFO FLW-1004] Pass 4: no marker around the 41 nets of the ECO.

``make b1-eco`` then ran through fill, report and GDS, about 22 minutes in all at 5.3 GB peak.
Sign-off's routing, DRC and LVS checks on that B1 (``signoff run signoff/ulva_fec_b1.toml -D
a0=base10 --only routing,drc,lvs -j 4``) found no miss: each failed only because its pending
row had nothing left to cover::

    FAIL  lvs          7 of 8 items passed, 157 s
            fail pending/*: nothing fails under the pending row ulva_fec_b1:lvs: remove the row
    FAIL  routing      5 of 6 items passed, 519 s
            fail pending/*: nothing fails under the pending row ulva_fec_b1:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1301 s
            fail pending/*: nothing fails under the pending row ulva_fec_b1:drc: remove the row

The committed script routes again only the ECO nets whose wires come within 2 um of a marker,
not every ECO net as in this trial, so that a larger ECO keeps its passes small; that version
has not yet run on a B1.

B1 on base-10e
--------------

``make b1-eco FLOW_VARIANT=base10e A0_VARIANT=base10e`` ran on the A0 after the timing ECO
(``eco_base10.rst``) with the committed route repair. Its first try stopped in the second pass:
an A0 net that the pass named (``_081964_``) had lost its guides in the ECO's held route and
stayed unrouted (ODB-0232), because only the guides of held nets near a touched net were kept.
With every held net's guides kept (8139fa7) the passes went::

    [INFO FLW-1015] Pass 1: 5 markers name a net of the ECO, 4 name only A0 nets, 17 name one net alone.
    [INFO FLW-1009] Pass 1: 29 nets routed again.
    [INFO FLW-1015] Pass 2: 2 markers name a net of the ECO, 14 name only A0 nets, 136 name one net alone.
    [INFO FLW-1009] Pass 2: 4 nets routed again.
    [INFO FLW-1015] Pass 3: 0 markers name a net of the ECO, 14 name only A0 nets, 136 name one net alone.
    [INFO FLW-1004] Pass 3: no marker around the 35 nets of the ECO.

The whole ``make b1-eco`` took 18 minutes. ``signoff run signoff/ulva_fec_b1.toml -D
a0=base10e -j 7 --record`` from a clean worktree of 8139fa7 (49 minutes, beside A0's own
checks and views)::

    SIGNOFF FAIL ulva_fec_b1 (not signed off): 23 passed; failed: routing, drc, lvs, clocks; open: slack, electrical
    FAIL  lvs          7 of 8 items passed, 485 s
            fail pending/*: nothing fails under the pending row ulva_fec_b1:lvs: remove the row
    FAIL  routing      5 of 6 items passed, 2230 s
            fail pending/*: nothing fails under the pending row ulva_fec_b1:routing: remove the row
    FAIL  drc          3 of 4 items passed, 2721 s
            fail pending/*: nothing fails under the pending row ulva_fec_b1:drc: remove the row
    PASS  frozen       7 of 7 items passed, 375 s

Routing, DRC, LVS and clocks have no miss left, and their rows are removed; slack (-49.0 ps)
and electrical (5 slew pins) are A0's misses with A0's figures. ``make check-base-xor``::

    BASE XOR PASS: no difference below M1 on 17 layers

B1's views and ``in_ready`` paths were written afterwards on this B1 with ``make b1-views
b1-ready-paths FLOW_VARIANT=base10e A0_VARIANT=base10e``, one corner a session, against the
port's 360 ps:

======================================  ===========  ===========
path                                    SS           FF
======================================  ===========  ===========
``in_ready_q`` to ``in_ready``, setup   +282.3 ps    +392.4 ps
``in_ready_q`` to ``in_ready``, hold    +195.0 ps    +100.8 ps
beat counter to ``in_ready_q``, setup   +305.9 ps    +575.3 ps
beat counter to ``in_ready_q``, hold    +190.5 ps    +93.7 ps
worst into ``in_ready_q``, setup        +234.4 ps    +361.0 ps
worst into ``in_ready_q``, hold         +45.9 ps     +15.5 ps
======================================  ===========  ===========

The worst setup into ``in_ready_q`` starts at ``in_last`` at SS and at ``in_valid`` at FF; the
worst hold starts at ``in_valid`` at both. The hold at FF that stood at zero on the B1 before
repair is +15.5 ps here. The worst path out to ``in_ready`` starts at the core reset
synchronizer (+123.8 ps at SS, +288.4 ps at FF).

B1 on the A0 of base-10g
------------------------

``make b1-eco FLOW_VARIANT=base10g A0_VARIANT=base10g`` on the A0 after the reworked ECO made
the same choices (spare group ``0_1``, flag flop ``spare_0_1_sdfhx1_2`` at 13.15, 39.55 um); its
held route of 113,739 held nets went from 28 violations to 1, and the repair passes then found
no marker around the 32 nets of the ECO (``FLW-1004``). ``make check-base-xor``::

    BASE XOR PASS: no difference below M1 on 18 layers

(one more layer than before: the SLVT implant of the ECO's Vt swaps). The whole sign-off,
``signoff run signoff/ulva_fec_b1.toml -D a0=base10g -j 6 --record`` from a clean worktree of
965c4fe, ran beside A0's::

    SIGNOFF FAIL ulva_fec_b1 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Electrical carries A0's 8 slew pins on ``net16026``; frozen, routing, DRC, LVS and slack pass.
