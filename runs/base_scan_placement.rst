Scan and spares in placement (base)
===================================

This run adds scan to the committed placement flow. After the floorplan,
``flow/scan_swap.tcl`` rebuilds every DFFHQN as the SDFH of the same drive on the same nets
(the masters differ in pins, so ``swapMaster`` refuses them), with SE on ``scan_en``. The six
reset synchronizer flops (DFFASRHQNx1) have no scan twin and stay out of the chains. After
global placement ``flow/spares.tcl`` places the spare groups and ``flow/scan_stitch.tcl``
stitches the chains by location.

Stitching
---------

- Each flop's clock is traced to its port through the clock gates. Chains 0 to 6 take the
  ``clk`` flops in seven bands of equal count, south to north, and chain 7 takes the ``pclk``
  flops. No chain mixes clocks, so no lockup latch is needed.
- A band is walked in an even number of strips, east along one and west along the next, so
  that each chain starts and ends at the west edge beside the scan pins.
- A synchronizer's first stage is stitched right in front of its second stage, so no chain
  ends on it and it drives only the second stage.
- Each chain ends on a spare flop (D tied low), so ``scan_out`` is known one clock after
  reset in functional mode.
- Every scan pin gets a BUFx2 beside it, and the RTL's ties on ``scan_out`` are removed.

From the log of the stitch::

    [INFO FLW-0911] Scan swap: 12341 flops now SDFH, 6 reset synchronizer flops left out: ...
    [INFO FLW-0923] Scan chains: 0:1747 1:1748 2:1747 3:1746 4:1747 5:1747 6:1746 7:249;
                    12477 flops, 30434 um between flops.

The 12,477 flops are the 12,341 swapped ones and the 136 spare flops (68 groups).

Spare spacing
-------------

``scripts/check_spares.py`` had reported 10 of 64 tiles without a group, all beside the
SRAM keep-outs: ``spares.tcl`` blocked every placement blockage, while the check counted the
keep-outs as free core. We now hold both to one rule: free core is the core less the macros
with their row halo and less the 10 um SRAM pin keep-outs, which stay free for the hold
buffers of the SRAM inputs. The facing channels and their mouths only limit density, so
groups may sit there. A tile that is at least half free core must hold a group, and
``spares.tcl`` stops with FLW-0902 if one does not.

=========================  ==============  ==============
figure                     before          after
=========================  ==============  ==============
groups                     66              68
tiles needing a group      64              54
tiles without a group      10              0
spare share                2.01%           1.90%
=========================  ==============  ==============

With a group deleted from a tile, the check reports
``MISS free_tiles_without_spares 1 ... (77,52)``.

scan_en in the flow
-------------------

The flow's SDC (``constraints/flow.sdc``) is the functional one with ``scan_en`` left free,
so that the SI pins are timed and their hold repaired. The first placement gave ``scan_en``
the 360 ps input budget at the 909 ps period. Its tree to 12,477 SE pins came out as a
daisy chain of 16 BUFx24 (2.2 ns), and the setup repair after the tree spent its time on
the SE pins::

    [INFO FLW-0934] Before repair at slow: setup -1500.2 ps, hold -94.9 ps.
    110* | ... | -928.623 | ... | 13149 | u_packer.out_data\[54\]$_SDFFE_PN0P_/SE

``scan_en`` is static in both modes and only has to settle within a 10 ns shift period, so
the flow now bounds it with ``set_max_delay 10000`` and no hold check. Placement was run
again from the floorplan with that SDC.

Functional mode needed delays on the scan ports once they were stitched (the early sign-off
run failed ``constrained``: 8 inputs and 8 outputs without a delay). ``constraints/func.sdc``
gives chains 0 to 6 the LLR port's 360 ps and chain 7 the APB's 4 ns, and the sign-off
configuration gives the same budgets; the early run then passed.

Figures
-------

===============================  ==================  ==================
figure                           before scan         with scan
===============================  ==================  ==================
standard-cell area, um2          12,730              13,806
utilization at floorplan         47.2%               48.8%
WNS at placement, ps             -162.9 (slow)       -142.4
TNS at placement, ns             -40.5 (slow)        -60.2
placement time, min              15                  28 (with synthesis read)
===============================  ==================  ==================

The figures before scan are from the committed placement flow with one corner. The run
with scan loads the slow and fast corners; its worst paths are the forward and reverse shift
network stages, as before.

Checks on this placement
------------------------

- ``scripts/check_floorplan.py``: 0 misses (utilization 48.8%, within 45 to 50%).
- ``scripts/check_spares.py``: 0 misses.
- ``signoff run --early``: PASS of lock, placement, constrained, exceptions and sdc.
- ``scripts/scan_shift.py`` on the placed netlist: all eight chains shift, 0 mismatches
  (2.5 minutes). With the SE pin of one flop in chain 3 tied low
  (``u_engine.g_lane[4].u_lane.carried_4[0]``) it reports
  ``MISS chain_3_shift 1799`` and exits 1.
