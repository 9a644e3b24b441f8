Run base-13: make signoff of the crossing mend
=============================================

Run base-13 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean worktree of 9fccc9b with
``build/`` linked to an empty folder, started at 12:43, flow stages at 8 threads and detailed
routing at 14. Its RTL is that of 11eebbd, the mend of the block-done and configuration
crossings, and its flow that of base-12, so it carries the long-wire split and the SLVT driver
swap committed after base-11. The host (15 cores, 47 GB) ran each stage within 10% of
base-11's time, where base-12's host had taken 1.6 to 2.1 times as long. The make ran every
part without a stop or a step by hand.

Flow
----
Up to the ECO repair session the run repeats base-12 line for line (the same tree, the same
``FLW-0935`` and ``FLW-0940`` slack, 1,561 nets touched). From the flow's logs:

==============================================  ===============  ============  ============
stage                                           clock            time          base-11
==============================================  ===============  ============  ============
synthesis                                       12:43 to 12:49   5 min         3 min 40 s
floorplan and grid                              12:49 to 12:52   3 min 30 s    3 min
placement                                       12:52 to 13:08   16 min        17 min
clock tree and repair                           13:08 to 13:25   16 min        15 min 28 s
global route and repair                         13:25 to 13:54   28 min        27 min 25 s
first detailed route, 14 threads, 34.5 GB peak  13:54 to 14:52   58 min        57 min
timing ECO repair session                       14:53 to 15:05   12 min        11 min
ECO route of the whole block, 14 threads        15:05 to 17:03   1 h 58 min    1 h 34 min
ECO finish and Vt swaps                         17:03 to 17:11   8 min         6 min
fill, final report, GDS, clock reports          17:11 to 17:25   14 min        12 min
hand-off views                                  17:25 to 17:31   6 min         4 min
==============================================  ===============  ============  ============

The ECO route made eight passes (47,232, 6,999, 5,324, 161, 5, 1, 1 and 0 violations left),
three more than base-11's, which explains its longer time. The ECO's lines::

    [INFO FLW-0950] Routed, before the ECO at slow: setup -69.6 ps, hold -24.6 ps.
    [INFO FLW-0950] Routed, before the ECO at fast: setup 174.9 ps, hold -35.1 ps.
    [INFO FLW-0957] 5 clock buffers upsized.
    [INFO FLW-0966] 6 long wires split.
    [INFO FLW-0950] After repair, in the session at slow: setup 10.1 ps, hold 6.5 ps.
    [INFO FLW-0950] After repair, in the session at fast: setup 174.9 ps, hold 5.0 ps.
    [INFO FLW-0951] ECO touched 1561 nets.
    [INFO FLW-0950] After the ECO at slow: setup -5.1 ps, hold 6.5 ps.
    [INFO FLW-0950] After the ECO at fast: setup 182.8 ps, hold -1.9 ps.
    [WARNING FLW-1026] Net net31507: 305.6 ps at _112449_/A2, driver BUFx12_ASAP7_75t_SL has no SLVT twin.
    [INFO FLW-1028] 0 drivers of loads over 304.0 ps swapped to SLVT.
    [INFO FLW-0975] 5 cells swapped to another Vt, none added, moved or reshaped.
    [INFO FLW-0971] After the Vt swaps at slow: setup 3.5 ps, hold 6.5 ps.
    [INFO FLW-0971] After the Vt swaps at fast: setup 182.8 ps, hold -1.9 ps.

The split took six nets, against nine in base-11. No load was over 320 ps after the route in
the flow's own extraction, so the SLVT driver swap had nothing to do; the one load over its
305.6 ps trigger is under the limit. The route cost 15.2 ps of setup at SS (set back by five
Vt swaps) and 6.9 ps of hold at FF, which nothing after the route repairs.

Clock trees of the finished database (``6_final_clocks_slow.log``, ``6_final_clocks_fast.log``)::

    clock  sinks  kind  early_min  early_max  late_min  late_max  skew  (slow, extracted, ps)
    pclk     251  flop      242.0      286.2     280.4     325.4   45.0
    clk    12285  flop      350.9      419.3     402.3     483.1   80.8
    clk       10  sram      302.4      326.4     345.6     373.9   28.3

The latest ``clk`` register is at 483.1 ps, within the 500 ps insertion budget for the first
time (550.6 ps in base-11). The register skew of ``clk``, 80.8 ps, still misses the plan's
50 ps.

A0 sign-off
-----------
The make's sign-off step with ``--record`` at ``-j 8``, 17:31 to 18:46, beside B1::

    FAIL  electrical   13 of 15 items passed, 2506 s
            fail pending/slew/func/SS: nothing fails under the pending row ulva_fec:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row ulva_fec:electrical:slew/shift/SS: remove the row
    FAIL  slack        40 of 42 items passed, 2509 s
            fail hold/func/FF: -0.001943 ns (at least 0), u_engine.u_forward.input_stage[250]$_DFF_P_/QN to u_engine.g_lane[21].u_lane.carried_3[3]$_DFF_P_/SI; 1 of 26436 endpoints miss, by 0.001943 ns in all
            fail hold/shift/FF: -0.001943 ns (at least 0), u_engine.u_forward.input_stage[250]$_DFF_P_/QN to u_engine.g_lane[21].u_lane.carried_3[3]$_DFF_P_/SI; 1 of 26431 endpoints miss, by 0.001943 ns in all
    PASS  crossings    10 of 10 items passed, 1170 s
    PASS  routing      5 of 5 items passed, 3776 s
    PASS  drc          3 of 3 items passed, 4038 s
    PASS  ir           2 of 2 items passed, 4014 s
    PASS  clocks       16 of 16 items passed, 3591 s
    SIGNOFF FAIL ulva_fec (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every slew and capacitance item passes (worst ``_112449_/A2`` at 305.6 ps at SS), so the
electrical check failed only on the two pending rows of base-11's slew pin, which the command
asks to remove. They are removed, and the hold miss stands in ``signoff/pending`` for A0 and
B1 in their place.

===========================  ==================  ==================
figure                       base-11             base-13
===========================  ==================  ==================
setup, SS / TT / FF (ps)     +3.1 / +117.0 /     +3.5 / +132.6 /
                             +131.7              +182.8
hold, SS / TT / FF (ps)      +13.8 / +11.2 /     +0.3 / +3.7 / -1.9
                             +2.0
slew pins over 320 ps, SS    1 (336.4 ps)        0 (305.6 ps worst)
IR drop, VDD / VSS           1.70% / 1.79%       1.69% / 1.78%
power                        111.6 mW            111.7 mW
cells after synthesis        98,943              99,471
standard cell area           14,525 um2          14,556 um2
``clk`` skew, latest sink    84.0 / 550.6 ps     80.8 / 483.1 ps
``pclk`` skew                40.6 ps             45.0 ps
verdict                      FAIL, 27 passed     FAIL, 26 passed
===========================  ==================  ==================

The own checks of the make passed (SLVT share 0.20%). DRC ran on 128 of the die's 640
windows, and 64,264 markers in 18 rules that stock blocks also break were not judged.

Cause of the hold miss
----------------------
The one endpoint is a scan hop. The launch flop ``input_stage[250]`` of the forward shift
network sits on an ungated leaf (clock at 239.8 ps at FF), and the capture flop
``carried_3[3]`` of lane 21 behind lane gate 2, whose leaf ``clkbuf_leaf_54`` drives ten
flops through 63.4 ps, so it is clocked 53.0 ps later. Two hold buffers (``hold32853``,
``hold32669``) carry the hop, and the path is short of the library hold time by 1.9 ps::

    0.2398 ^ u_engine.u_forward.input_stage[250]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3010 v u_engine.g_lane[21].u_lane.carried_3[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.2928 ^ u_engine.g_lane[21].u_lane.carried_3[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0019   slack (VIOLATED)

The ECO's repair session, on the extraction of the first route, left +5.0 ps of hold at FF,
and the ECO's route took it to -1.9 ps, as the flow's own line after the route shows. The
Vt step after the route repairs setup only, so nothing in the flow meets a hold miss that the
route makes. The next step is a hold repair on the routed result (a delay buffer on the hop
with an incremental route of its nets, as B1's held route does), which has not been written.

B1
--
``make b1-signoff`` ran beside A0's sign-off: B1's synthesis for the equivalence check (17:31
to 17:38), the ECO and its held route (0 violations), the route repair, fill, report and GDS
(to 18:03), and B1's whole sign-off with ``--record`` at ``-j 6`` (18:03 to 19:26). The ECO
took the decode from ``_177965_`` (active high, where base-11's was active low), spare group
``0_1`` with 14 gates and the flag flop ``spare_0_1_sdfhx1_2``, and made 44 pin edits. The
route repair was clean at the check of pass 4::

    [INFO FLW-1015] Pass 4: 0 markers name a net of the ECO, 7 name only A0 nets, 37 name one net alone.
    [INFO FLW-1004] Pass 4: no marker around the 31 nets of the ECO.

B1's sign-off::

    PASS  frozen       7 of 7 items passed, 454 s
    FAIL  electrical   13 of 14 items passed, 1867 s
            fail pending/slew/func/SS: nothing fails under the pending row ulva_fec_b1:electrical:slew/func/SS: remove the row
    FAIL  slack        40 of 42 items passed, 1870 s
            fail hold/func/FF: -0.001943 ns (at least 0), ... 1 of 26437 endpoints miss, by 0.001943 ns in all
            fail hold/shift/FF: -0.001943 ns (at least 0), ... 1 of 26432 endpoints miss, by 0.001943 ns in all
    PASS  routing      5 of 5 items passed, 4231 s
    PASS  drc          3 of 3 items passed, 4703 s
    SIGNOFF FAIL ulva_fec_b1 (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

The hold endpoint is A0's, with A0's figure, and setup (+3.5 ps at SS), IR drop and the rest
match A0's.

What failed in the make
-----------------------
``make b1-signoff`` ran the base-layer XOR as a second command after the sign-off, so the
failed sign-off stopped it before the XOR. The XOR was run by hand from the same worktree with
``make check-base-xor FLOW_VARIANT=base`` at 19:33::

    BASE XOR PASS: no difference below M1 on 18 layers

The target now runs the XOR after a failed sign-off too and fails if either failed.

After the make
--------------
``make signoff`` ended at 19:32 with exit 2 (both sign-offs failed), after ``make b1-views``.
``make b1-ready-paths FLOW_VARIANT=base`` then timed B1's LLR ready port on the B1 views, at
SS and then at FF::

    worst to in_ready, setup                        188.3 ps  from u_core_reset.stage2$_DFF_PN0_/QN
    in_ready_q to in_ready, hold                    171.8 ps  from u_writer.in_ready_q$_SDFF_PN0_/QN
    beat counter to in_ready_q, setup               269.5 ps  from u_writer.head_remaining[4]$_SDFFE_PN0P_/QN
    worst into in_ready_q, hold                      29.4 ps  from in_last
    (FF)
    in_ready_q to in_ready, hold                     95.7 ps  from u_writer.in_ready_q$_SDFF_PN0_/QN
    worst into in_ready_q, hold                      12.5 ps  from in_last

Not done
--------
The hold repair after the ECO's route, and with it a sign-off that passes, are left to the next
run. The release bars were not run.
