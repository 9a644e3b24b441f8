First whole sign-off run (base-4)
=================================

``signoff run signoff/ulva_fec.toml -j 8 --record --out build/signoff/ulva_fec`` was started
on the routed database and GDS of run ``base-4`` (``route_base4.rst``), without the
post-route timing ECO, at the end of the session. It ended after 53 minutes with
``SIGNOFF FAIL``: 20 checks passed, 8 failed (grid, routing, ir, drc, lvs, slack, clocks,
electrical), and frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
``runs/signoff.csv`` holds its 18 figures (power 112.6 mW, cell area 14,335 um2).

===========  ======  =============================================================
check        result  figure or first failing item
===========  ======  =============================================================
lock         pass    2 of 2
design       pass    14 of 14
size         pass    2 of 2
structure    pass    6 of 6
placement    pass    4 of 4
crossings    pass    10 of 10
equiv        pass    6 of 6 (functional mode; scan outputs not compared)
parasitics   pass    3 of 3
corners      pass    11 of 11
coverage     pass    3 of 3
bench        pass    16 of 16
constrained  pass    19 of 19
exceptions   pass    3 of 3
sdc          pass    21 of 21
macros       pass    11 of 11
power        pass    4 of 4 (workload on the final netlist; figure not read yet)
gatesim      pass    24 of 24 (synthesized and final netlists)
rtl          pass    6 of 6
mutants      pass    2 of 2
goals        pass    2 of 2 (1,610 and 616 cycles an iteration)
routing      fail    4 M4 spacing at the abutting SRAMs; 1 VDD to VSS short on M8
                     at 18.360, 8.342 um
drc          fail    power grid above M6: M7.W.2 229, V8.S.1-2 44,297, V8.W.1 4,104
ir           error   stopped on the lead ties' supply pins on no net; no figure
grid         fail    4 supply pins of the two kept lead ties on no net
lvs          fail    1 short, VDD to VSS
electrical   fail    630 slew misses at SS, 676 at FF (worst 0.518 ns, limit 0.32 ns)
slack        fail    setup -74.8 ps at SS (115 endpoints); hold -91.2 ps at FF
                     (901 endpoints), -79.4 ps at SS
clocks       fail    port-register skew 70.5 ps at SS (limit 45.5 ps, 3 of 356);
                     clock slew 73.8 ps at TT at one flop (limit 60 ps)
antenna      n/a     the kit has no antenna rules
frozen       n/a     nothing frozen in A0
rebuilt      n/a     no view listed
===========  ======  =============================================================

Lines from the run::

    FAIL  grid         6 of 7 items passed, 105 s
            fail pins: 4 supply pins are on no net of their kind (global_connect ties cells that were added late): u_lead.u_lead_bit0/VDD, u_lead.u_lead_bit0/VSS, u_lead.u_lead_bit1/VDD, u_lead.u_lead_bit1/VSS
    FAIL  lvs          6 of 7 items passed, 979 s
            fail shorts: 1 shorts: VDD to VSS
    FAIL  slack        35 of 42 items passed, 1032 s
            fail setup/func/SS: -0.074847 ns (at least 0), u_engine.u_forward.direct_shift[0]$_DFF_P_/QN to u_engine.u_forward.out_data[7]$_DFF_P_/D; 115 of 26429 endpoints miss, by 2.391 ns in all
            fail hold/func/FF: -0.091165 ns (at least 0), spare_2_4_sdfhx1_2/QN to spare_3_4_sdfhx1_2/SI; 901 of 26423 endpoints miss, by 16.37 ns in all
    FAIL  clocks       11 of 16 items passed, 1501 s
            fail port_skew/func/SS/clk: 0.070488 ns (at most 0.04545), spare_1_7_sdfhx1_1/CLK at 0.4481, mean 0.3776; 3 of 356 port registers over

Sign-off's timing agrees with the flow's own final report to 0.1 ps (setup -74.8 ps at SS,
hold -91.2 ps at FF), so the flow's per-corner SPEF reading matches sign-off's.

Diagnosis and next steps
------------------------
- grid: the lead ties keep dont_touch from synthesis and ``global_connect`` skips them.
  ``flow/pdn.tcl`` joins their supply pins since b416a61 (tried in a floorplan run of its
  own); the fix reaches the layout at the next placement.
- lvs and routing: the short is on M8 at 18.360, 8.342 um, in the power mesh near the
  die's south-west corner, where the M8 grid of its own meets the M9 straps. The DRC misses
  are all in the same part of the grid (V8 spacing and width in the M8 to M9 via arrays,
  M7 width in the M6 to M9 stacks). The grid above M6 is the next power work, with wider
  cut pitches, and ir runs again once the lead ties are joined.
- slack, electrical and clocks share a cause found in ``route_base4.rst``: clock nets routed
  at single width below the M5 estimate that the trees were built and repaired against,
  and no repair after routing. The three port-register skew misses are spare flops, which
  sit on tree leaves far from the port registers' mean arrival.
- Every miss stands in ``signoff/pending`` with its figure.
