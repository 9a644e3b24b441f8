Run base-9: the channel port registers and the balanced tree, routed
====================================================================

Run ``base-9`` is the first routed database of the RTL of 11edf0a (channel SRAM inputs from
port registers beside each stack). Synthesis, floorplan and placement are those of base-8
(flow variant ``base``), and the tree step and global route those of base-8b (the flow of
a3855aa: the tree balanced after it is built and again after the SRAMs are hung, scan chains
restitched by leaf buffer; ``clock_tree.rst``). The global route of base-8b was copied to
variant ``base9`` and taken through detailed route, fill and GDS at 8 threads, without the
post-route timing ECO (``make finish-only FLOW_VARIANT=base9``). The flow of today's main
differs from the one that made base-9 in two lines that take effect before detailed routing:
6920d87 (parasitics estimated again before the second balancing) and the rail vias of the
grid (``machine_time.rst``).

Stages
------
From the ``Elapsed time`` line of each log (synthesis to placement in variant ``base``):

==========================  ============  ==============================================
stage                       time          result
==========================  ============  ==============================================
synthesis                   4.1 min       98,943 cells (sign-off's size check)
floorplan                   3.7 min       311.04 x 194.40 um
global placement            13.0 min
resizing, detailed place    9.8 min
clock tree                  15.4 min      second balancing after the SRAMs
global route and repair     27.6 min      0 overflow
detailed route              3 h 12 min    0 violations after 6 iterations, 44.9 GB peak
fill, report, GDS           9.7 min
==========================  ============  ==============================================

The detailed route went from 46,972 violations to 7,253, 5,131, 148, 2 and 0. The routed
wire length is 1,179,326 um with 1,323,184 vias, and nothing is routed above M7. The router
and the antenna check found no antenna violation.

Whole sign-off
--------------
``signoff run signoff/ulva_fec.toml -D variant=base9 -j 8 --record`` from a clean checkout of
83163da (75 minutes)::

    SIGNOFF OPEN ulva_fec (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   11 of 13 items passed, 2287 s
            fail slew/func/SS: 2 pins over; worst _132977_/A 0.335 ns (at most 0.32), place17305/A 0.3314 ns (at most 0.32)
    OPEN  slack        35 of 42 items passed, 2292 s
            fail setup/func/SS: -0.082233 ns (at least 0), u_engine.ctl_polar[5]$_SDFF_PN0_/QN to chan_a_wdata[182]$_SDFFE_PN0P_/D; 247 of 26447 endpoints miss, by 4.964 ns in all
            fail hold/func/SS: -0.03018 ns (at least 0), u_engine.entry1_data[517]$_DFFE_PP_/QN to u_engine.g_lane[14].u_lane.signs[1]$_DFFE_PP_/SI; 3 of 26441 endpoints miss, by 0.03918 ns in all
            fail hold/func/TT: -0.045642 ns (at least 0), ... 12 of 26441 endpoints miss, by 0.1351 ns in all
            fail hold/func/FF: -0.053003 ns (at least 0), ... 33 of 26441 endpoints miss, by 0.3785 ns in all
    OPEN  clocks       14 of 16 items passed, 3332 s
            fail slew/func/TT: 63.735 ps (at most 60), u_engine.g_lane[4].u_lane.min_index[1]$_DFFE_PP_/CLK; 1 of 12539 pins over

(shift mode gives the same figures; the ``[open: ...]`` notes of the old pending rows are cut.)
Every other check passed: grid, lvs, routing, drc (128 of 640 windows), ir (1.70% on VDD,
1.78% on VSS), power (111.8 mW), goals (60,466 um2, 1.600), equivalence, crossings, bench,
coverage, mutants, gate-level simulation, macros, constraints and exceptions. The port-register
skew, which base-7 missed, passed. The figures are in ``signoff.csv``.

Before and after, by class
--------------------------

=====================================  ======================  ======================
sign-off figure (both from sign-off)   base-7                  base-9
=====================================  ======================  ======================
setup at SS                            -87.2 ps, 79 endpoints  -82.2 ps, 247 endpoints
setup TNS at SS                        -1,309 ps               -4,964 ps
hold at SS                             -88.5 ps                -30.2 ps, 3 endpoints
hold at FF                             -80.0 ps, 385 endpts    -53.0 ps, 33 endpoints
routed ``clk`` register skew at SS     132.7 ps                110.2 ps (p1-p99 46.9)
routed ``pclk`` register skew at SS    143.6 ps                57.1 ps
port-register skew                     67.9 ps (3 of 356)      passes
clock slew at TT                       85.9 ps (2 pins)        63.7 ps (1 pin)
slew misses at SS                      845                     2
detailed route                         2 h 43 min, 44.6 GB     3 h 12 min, 44.9 GB
=====================================  ======================  ======================

(clock skews from the flow's clock reports of the finished database, ``clock_tree.rst``.)

Where the misses come from
--------------------------

- Setup: the worst path runs from the engine's control register ``ctl_polar[5]`` through
  the next-value logic of the channel write data (OR3, OR2, INV, an AO21 with fanout 60,
  OA211, AOI211) into the port register ``chan_a_wdata[182]`` beside the west stack. Four of
  its wires carry 139 to 207 ps of slew and 38 to 58 ps of wire delay each. The launch clock
  arrives 58 ps after the capture clock, so the tree's spread costs this path as much as
  its own miss. Moving the registers next to the stacks (11edf0a) moved the long wire from
  behind the register to in front of it.
- Hold: 33 endpoints at FF, all on scan inputs of lane flops fed by engine registers, after
  the 324 hold buffers that the tree step of base-8b inserted.
- Clock: the 110.2 ps of ``clk`` come from 49 sinks under four leaves of clock gate 1 that
  arrive after 490 ps; the other 12,239 registers lie within 437.6 to 484.5 ps. The four
  leaves hang from one level-3 buffer of gate 1's subtree (``clkbuf_3_3_0``, at 98.4,
  107.2 um), whose net reaches seven pads from 70 to 149 um in x and 84 to 159 um in y
  over 285 um of wire. The latest leaf sits at the far end, behind a pad that the
  balancing had added on the tree's estimate.

Post-route timing ECO
---------------------

See ``eco_base9.rst``.
