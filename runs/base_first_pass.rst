First full pass: clock tree, routing and GDS (base)
==================================================

This run takes the scan placement (``base_scan_placement.rst``) through the clock tree,
global and detailed routing, fill and GDS. Its purpose is a complete database and the list
of misses while the RTL timing fixes are under way, so the setup misses of the shift
networks are carried along, not chased.

Clock tree
----------

- ``flow/cts_pre.tcl`` sets the clock wire estimate to M5 (``set_wire_rc -clock -layer M5``)
  and takes the ten SRAM clock pins off ``clk``.
- ``flow/cts_post.tcl`` gives each SRAM a buffer of its own beside its pins, driven from the
  input of the nearest leaf buffer of the register tree, reads the SDC again with
  ``clock_tree_built`` set, so that the port budgets count from the registers' mean arrival,
  and repairs setup and then hold at both corners.
- The spare flops are sinks like any other flop, so they sit on tree leaves.

From the log::

    [INFO CTS-0011]  Clock net "clk" for macros has 4 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 9608 sinks.
    [INFO CTS-0010]  Clock net "u_engine.g_gate\[3\].u_gate.gclk" has 656 sinks.
    [INFO FLW-0933] Hung 10 SRAM clock pins on the register tree.
    [INFO FLW-0934] Before repair at slow: setup -186.9 ps, hold -121.9 ps.
    [INFO FLW-0935] After repair at slow: setup -114.1 ps, hold 10.6 ps.
    [INFO FLW-0935] After repair at fast: setup 182.2 ps, hold 5.7 ps.
    [INFO RSZ-0032] Inserted 17328 hold buffers.

Latency and skew at the register clock pins (``flow/clock_report.tcl``, placement estimate
with the M5 clock wire, ps):

=====  =====  ======  =============  =============  =====
clock  kind   sinks   slow, late     fast, late     skew
=====  =====  ======  =============  =============  =====
clk    flops  12,232  408 to 559     262 to 403     151
clk    SRAMs  10      451 to 563     299 to 405     113
pclk   flops  251     269 to 355     175 to 256     86
=====  =====  ======  =============  =============  =====

The skew of ``clk`` is large. The tree builder takes the four clock gates for macro sinks
and builds their gated trees apart from the 9,608 ungated registers, which it balances only
coarsely against them: the ungated flops arrive 430 to 563 ps, the gated ones 408 to 524 ps
(slow). Most of the 17,328 hold buffers follow from it. By what the last buffer of each
chain drives:

==============================  =======
hold buffer drives              buffers
==============================  =======
another hold buffer             9,909
logic into a flop or SRAM       4,071
a scan input (SI)               2,673
an SRAM input                   1,071
a flop's D                      463
==============================  =======

Setup repair after the tree ended on its own after 1,178 moves and 548 s, with the shift
network stages at -113 ps from move 200 on. An earlier attempt was stopped at move 710 in
the belief that it would not end.

Global route
------------

The west pins, on horizontal M4, had been drawn as vertical slivers (0.024 by 0.24 um), and
pin access found no access point for any of the 103 west pins::

    [ERROR DRT-0074] No access point for PIN/clk.
    ...
    Error: global_route.tcl, 121 DRT-0074

``flow/pins.tcl`` now draws each pin along its layer's direction. For this run the 103 pin
shapes of the tree database were turned in place (same centre and track) rather than
placing again from the floorplan.

Global route then found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1177717        528030           44.84%             0 /  0 /  0
    M3             1554679        605284           38.93%             0 /  0 /  0
    M4             1195761        441447           36.92%             0 /  0 /  0
    Total          7325192       2168011           29.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1499376 um

With global-route parasitics the setup repair went from -262.5 to -208.6 ps (TNS -158 to
-117 ns, 949 endpoints left) in 1,177 s. Hold started at -135 ps on 2,263 endpoints, most
of them scan inputs of the lanes' sign registers.
