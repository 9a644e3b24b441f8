Run base-10: a full run from synthesis with the sparser rail vias
=================================================================

Run ``base-10`` is the RTL of 11edf0a (frozen RTL plus the channel port registers) taken from
synthesis through detailed route, fill and GDS in one ``make route`` and ``make final`` from a
clean worktree of 0dc37d0, as flow variant ``base10``. Against base-9 it carries the rail vias
of cb4b23c (a V1 cut every 0.54 um on the M1 and M2 rails), 6920d87 (parasitics estimated
again before the tree's second balancing) and detailed routing at 14 threads. The timing ECO
is no longer a step of ``make final``. Stage times are in ``machine_time.rst``.

Detailed route
--------------

The router went from 47,052 violations to 7,305, 5,222, 176, 1 and 0 in 1 h 36 min, with a
peak of 34.8 GB (base-9: 3 h 12 min, 44.9 GB)::

    [INFO DRT-0033] V1 shape region query size = 467884.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:36:11[h:]min:sec. CPU time: user 73130.07 sys 1678.45 (1296%). Peak memory: 34820136KB.

The routed wire length is 1,188,593 um with 1,329,670 vias, on M2 to M7.

Whole sign-off
--------------

``signoff run signoff/ulva_fec.toml -D variant=base10 -j 8 --record`` from a clean worktree
of a55b4d5 (49.5 minutes, nothing else heavy on the machine)::

    SIGNOFF OPEN ulva_fec (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   7 of 13 items passed, 1464 s
            fail slew/func/SS: 26 pins over; worst _116178_/A1 0.4339 ns (at most 0.32), _116167_/A1 0.4339 ns (at most 0.32)
            fail slew/func/FF: 44 pins over; worst _116178_/A1 0.4088 ns (at most 0.32), _116167_/A1 0.4088 ns (at most 0.32)
    OPEN  slack        35 of 42 items passed, 1468 s
            fail setup/func/SS: -0.059956 ns (at least 0), u_engine.ctl_polar[5]$_SDFF_PN0_/QN to chan_a_wdata[94]$_SDFFE_PN0P_/D; 213 of 26447 endpoints miss, by 3.802 ns in all
            fail hold/func/SS: -0.01314 ns (at least 0), u_engine.g_lane[10].u_lane.min1[2]$_DFFE_PP_/QN to u_engine.entry1_data[82]$_DFFE_PP_/D; 8 of 26441 endpoints miss, by 0.05507 ns in all
            fail hold/func/FF: -0.045285 ns (at least 0), ... 31 of 26441 endpoints miss, by 0.6544 ns in all
    OPEN  clocks       14 of 16 items passed, 2616 s
            fail slew/func/TT: 61.225 ps (at most 60), u_engine.g_lane[21].u_lane.min_index[0]$_DFFE_PP_/CLK; 2 of 12539 pins over

(shift mode gives the same figures.) Every other check passed, among them routing, drc, lvs,
grid, ir (1.70% on VDD, 1.79% on VSS, as in base-9, so the sparser rail vias cost nothing
measurable), power (111.6 mW), equivalence, crossings, bench, coverage, mutants and
gate-level simulation. The figures are in ``signoff.csv``. The own checks (``make
own-checks FLOW_VARIANT=base10``) passed: floorplan, Vt mix, spares, scan shift through every
chain, reset with no unknown control output, and RTL equivalence to the frozen RTL.

Before and after
----------------

=====================================  ======================  ======================
sign-off figure                        base-9                  base-10
=====================================  ======================  ======================
setup at SS                            -82.2 ps, 247 endpoints -60.0 ps, 213 endpoints
setup TNS at SS                        -4,964 ps               -3,802 ps
hold at SS                             -30.2 ps, 3 endpoints   -13.1 ps, 8 endpoints
hold at FF                             -53.0 ps, 33 endpoints  -45.3 ps, 31 endpoints
routed ``clk`` register skew at SS     110.2 ps                83.4 ps
routed ``pclk`` register skew at SS    57.1 ps                 40.2 ps
``clk`` latest sink at SS              541.9 ps                553.0 ps
clock slew at TT                       63.7 ps (1 pin)         61.2 ps (2 pins)
slew misses at SS                      2                       26
detailed route                         3 h 12 min, 44.9 GB     1 h 36 min, 34.8 GB
=====================================  ======================  ======================

(register skews from the flow's clock report of the finished database, ``6_final_clocks_slow``.)

Where the misses come from
--------------------------

- Hold. The worst hold path at FF (``g_lane[10].min1[2]`` to ``entry1_data[82]``) has a
  capture clock that passes ``clkbuf_6_27__f_clk_regs`` and then a BUFx4f pad,
  ``clock_pad_sram_clk_5_583887_0``, whose line takes 78.3 ps against 20 to 35 ps for the
  other pads on the path. The pad drives one leaf next to it, so most of that is the wire
  from the BUFx24, which the tree's estimate put about 50 ps early; the second balancing
  padded the branch for that reason. At global route the 73 sinks under that BUFx24 already
  arrived at 530.7 to 534.2 ps, about 50 ps after the bulk (``make clock-spread
  SPREAD_STAGE=5_1_grt``). The same pattern made the gate-1 tail of base-9
  (``clock_tree.rst``).
- Setup. The worst path is the same as in base-9 (``ctl_polar[5]`` through the next-value
  logic of the channel write data into a port register beside the west stack), 22 ps better.
  The fix at its cause is in the RTL (the engine's next-value outputs a cycle earlier) and
  has not been made.
- Clock slew. The worst pin hangs on a leaf of gate 2 with 7 flops over 65.7 um (93.9 ps at
  SS on global-route parasitics).
- Slew. 26 pins at SS, worst three on one net (``net17257``, 0.43 ns) and the others up to
  0.38 ns, against 2 in base-9. Repair at global route aims 30% under the limit on its own
  parasitics, and the routed slew of these nets came out higher.

Not run
-------

The timing ECO was not run on this database. ``make signoff`` was not run as one command:
its parts ran side by side (sign-off, views and own checks, B1), as ``machine_time.rst``
states.
