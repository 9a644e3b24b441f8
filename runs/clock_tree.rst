Clock tree of run base-4
========================

Run ``base-4`` took the present RTL (6f64de8) through the committed flow with the tree
hooks of this record (``make final FLOW_CORES=8``). Placement gave WNS +13.6 ps at SS with
ideal clocks. The first tree on older RTL (``base-3 tree``) had shown 151 ps of register
skew at SS, hold at -121.9 ps before repair at both corners, and 17,328 hold buffers.

Causes
------
- Hold at -121.9 ps at both corners pointed at the SRAMs, whose only view is typical. The
  SRAM inputs need 50 ps of hold, and the old hook hung each SRAM on a new buffer fed from
  the input net of its nearest leaf buffer, so the SRAMs were clocked up to 80 ps after
  the registers that drive them.
- The stock tree used BUFx24 at every level.

Fixes
-----
- ``flow/cts_post.tcl`` taps the SRAM clocks by arrival. It reads the SDC again with the
  tree built, takes the median register arrival at SS, and hangs each SRAM's own buffer on
  the tree net whose arrival puts the SRAM about 80 ps ahead of it (cost: miss of the
  target plus 0.3 ps per micron of wire). The read data (218 ps) gains the same time toward
  its capture registers, and every SRAM input is driven from a register.
- ``CTS_ARGS`` builds the tree from BUFx12f under a BUFx24 root. Trial trees on the same
  placement, before any repair (placement parasitics, M5 clock wires, SS):

  ==========================  ============  ===========  ==========
  buffers                     median (ps)   skew (ps)    p1 to p99
  ==========================  ============  ===========  ==========
  BUFx24 (stock)              445           85           76
  BUFx12f, BUFx24 root        412           73           60
  BUFx12f and 16f, clusters   406           98           66
  of 20 within 40 um
  ==========================  ============  ===========  ==========

  ``-balance_levels`` gave the same tree as the stock run.
- Setup repair after the tree may use SLVT cells (the specification allows 28% of cells);
  hold repair stays on LVT.

Results
-------
From ``4_1_cts.log`` and ``make cts``'s clock reports (placement parasitics)::

    [INFO FLW-0936] Register clock at SS: median 412.5 ps, SRAM target 332.5 ps.
    [INFO FLW-0934] Before repair at slow: setup -34.6 ps, hold -70.0 ps.
    [INFO FLW-0934] Before repair at fast: setup 176.8 ps, hold -81.5 ps.
    [INFO RSZ-0032] Inserted 9473 hold buffers.
    [INFO FLW-0935] After repair at slow: setup 3.0 ps, hold 12.4 ps.
    [INFO FLW-0935] After repair at fast: setup 180.5 ps, hold 6.5 ps.

    clock  sinks  kind  early_min  early_max  late_min  late_max  skew  (slow, placement estimate, ps)
    pclk     251  flop      228.9      290.5     260.0     337.7   77.7
    clk    12279  flop      334.6      422.1     389.0     488.8   99.7
    clk       10  sram      307.7      377.2     352.1     432.3   80.2

=================================  ================  ================
figure                             base-3 tree       base-4
=================================  ================  ================
setup before repair, SS            -186.9 ps         -34.6 ps
hold before repair, SS / FF        -121.9 / -121.6   -70.0 / -81.5
hold buffers                       17,328            9,473
setup after repair, SS             -114.1 ps         +3.0 ps
register skew, SS                  151 ps            99.7 ps
=================================  ================  ================

Of the 9,473 hold buffers, 2,909 end on scan inputs (SI), 2,623 ahead of logic, 370 on
flop data pins and 159 on SRAM write data, counted by following each buffer's output to
its first cell that is not a hold buffer.

Global route
------------
Global route of the same run had no overflow (28.3% of the resources used, M2 the fullest
at 42.4%, M7 at 3.0%). With global-route parasitics setup fell to -171.9 ps on the reverse
network's input stage, and the bounded repair after global route took it to -43.4 ps with
16 endpoints failing.

Hold came back with global-route parasitics: 1,914 endpoints, worst -77.4 ps on a spare
flop's scan input in the ``pclk`` chain. The repair after global route then took about 3 s an
iteration. After 830 iterations (40 minutes) it was still gaining about 3 ps of TNS an
iteration, and its worst endpoint had not moved. A second attempt with ``-max_iterations
400`` passed iteration 420, since that option does not bound the hold repair, so the step was
stopped again and rerun without hold repair (flow 8166983); hold left after
the tree is repaired on the routed database with extracted parasitics instead
(``flow/eco_timing.tcl``). From the rerun's log::

    [INFO FLW-0940] After repair at slow: setup -46.0 ps, hold -73.9 ps.
    [INFO FLW-0940] After repair at fast: setup 176.9 ps, hold -86.8 ps.

The spare flop's path met hold by 33.3 ps at FF with placement parasitics after the tree,
and the ``pclk`` tree reaches its 251 sinks with 361 um of average sink wire, so its skew is
the first suspect; it has not been traced with routed parasitics yet.

Open
----
- The tree's skew grew from 73 ps in the trial to 99.7 ps once repair had resized its
  loads; the spread within one region of the die, not between regions, is most of it.
- The SRAMs came out 40 to 55 ps ahead of the registers rather than 80, because the new
  buffer and its wire take more than the 25 ps allowed.
- No SLVT cell was used by the repair after the tree (every cell is LVT, six are RVT).
