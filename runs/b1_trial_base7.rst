B1 on the routed A0 of base-7
=============================

B1 was built on the routed database of run ``base-7`` (variant ``noeco``, finished without the
post-route timing ECO). The B1 RTL copy was made from the committed RTL with ``eco/b1.patch``,
and the flow ran in its own work folder::

    make b1 A0_RESULTS=<noeco results> FLOW_CORES=4 FLOW_WORK=build/b1/flow
    make check-base-xor A0_RESULTS=<noeco results> FLOW_CORES=4 FLOW_WORK=build/b1/flow

Cause of the crash
------------------
``b1-eco`` stopped with signal 11 right after ``global_route -end_incremental``, and since the
incremental route prints nothing, the crash was put down to it. Under gdb the fault lies in
``odb::dbSBox::create``, called from Tcl, with a null layer::

    Thread 1 "openroad.bin" received signal SIGSEGV, Segmentation fault.
    #0  0x0000555558938ecb in ?? ()      dbSBox::create, reading the layer (rax = 0)
    #1  0x0000555556656666 in ?? ()      Tcl wrapper of dbSBox_create
    #2  0x00007ffff7e28fb0 in TclNRRunCallbacks () from /lib/x86_64-linux-gnu/libtcl8.6.so

The binary has no symbols. The frame was named from its disassembly, which calls
``dbTable<_dbSBox>::create`` and ``_dbBlock::add_rect``. The box in the registers
(58378, 36018 to 58401, 36036) is a patch of ``clknet_6_1__leaf_clk_regs``, one of the 109
clock nets under the non-default rule ``clock_trunk``. DEF marks their default-width segments
with ``TAPER``::

    NEW M2 TAPER ( 58401 36027 ) RECT ( -23 -9 0 9 )

The script's patch reader took the word before the point as the layer, which was ``TAPER``
here, and the copy of the held wire was made with no layer. Base-4 had no trunk rule, so the
trial there passed.

Edits bisected in a scratch copy (the copy stops after the held wires are copied):

===============================================  ======  ===============================================
edits                                            nets    result
===============================================  ======  ===============================================
all                                              28      signal 11, ``clknet_6_1__leaf_clk_regs``
lead swap only                                   2       signal 11, ``clknet_6_3__leaf_clk_regs``
tie-high onto ``lead[1]`` only (one pin)         2       signal 11, ``clknet_6_3__leaf_clk_regs``
read path only                                   7       signal 11, ``clknet_6_1__leaf_clk_regs``
===============================================  ======  ===============================================

Fix
---
The reader now takes the optional ``TAPER``, ``TAPERRULE``, ``STYLE`` and ``MASK`` words, and
stops with FLW-0985 on a ``RECT`` line that it cannot read and with FLW-0986 on an unknown
layer. On the ``noeco`` DEF it read all 188,659 patches (123,410 on M2, 46,767 on M3, 13,864 on
M4, 4,385 on M5, 227 on M6 and 6 on M7). Run on its own in tclsh, the reader left a line with a
``SHAPE`` word unread, as it should. The error stops were not run in OpenROAD. The route itself
is unchanged.

ECO and route
-------------
From ``6_0_eco.log``::

    [INFO FLW-0974] Free spares: 2040 gates, 68 pclk flops.
    [INFO FLW-0982] Flag register spare_0_1_sdfhx1_2 at (13.15, 39.55) um.
    [INFO FLW-0984] Held 110397 nets for the route, 1873 of them near a touched net, with 188612 patches.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:02:35, elapsed time = 00:00:50, memory = 3386.67 (MB), peak = 3857.73 (MB)
    [INFO ANT-0002] Found 0 net violations.

``make b1`` took 16 minutes, and its final report took 12 minutes at 5.2 GB. The final report
gives the same figures for A0 and B1:

=================  ========  ========
figure (ps)        A0        B1
=================  ========  ========
slow setup worst   -87.2     -87.2
slow hold worst    -88.5     -88.5
fast setup worst   86.1      86.1
fast hold worst    -80.0     -80.0
setup TNS          -1,309.0  -1,309.0
hold TNS           -5,967.6  -5,967.6
=================  ========  ========

Corner spacing against held wires
---------------------------------
``drt::check_drc_cmd`` was run on B1 and on A0 over two boxes that cover every touched net's
wires plus 5 um: (0, 29.465) to (32.059, 50.491) um around the flag, and (105.335, 14.273) to
(118.009, 24.877) um around the lead ties. Both gave the same 32 markers (25 EOL keep-out, 6
metal spacing, 1 end-of-line spacing, each naming one held net of A0), and B1 has no marker
that A0 lacks. On a bad input, a copy of B1 with a 200 nm M2 wire added 3 nm past the end of a
wire of ``_001810_``, the same region check found a new short.

Sign-off's routing check, which found the five corner spacing misses of base-4, passes on this
B1 (below), so those misses do not occur on this A0. The script does not prevent them, and the
region check is still a manual step.

Checks
------
The base-layer XOR of the two GDS files::

    BASE XOR PASS: no difference below M1 on 17 layers

``signoff run`` on a copy of ``signoff/ulva_fec_b1.toml``, with its files in ``build/b1/flow``
and ``[frozen] start`` at the ``noeco`` ``6_final.odb``, without drc::

    signoff run <copy> --only function,logic,layout,lvs,timing,project -j 4

The run had not ended when this record was written (gatesim, mutants, rtl, goals, record and
faults were still running). Its checks so far:

===========  ======  ==========================================================================
check        result  figure or first failing item
===========  ======  ==========================================================================
lock         pass    1 of 1
design       pass    14 of 14
bench        pass    16 of 16, with ``+revision=B1``
coverage     pass    3 of 3
size         pass    2 of 2
structure    pass    6 of 6
crossings    pass    10 of 10
frozen       pass    7 of 7 (logic changes only at the four listed exceptions)
equiv        pass    6 of 6
placement    pass    4 of 4
grid         pass    7 of 7
macros       pass    11 of 11
routing      pass    5 of 5
lvs          pass    7 of 7
power        pass    4 of 4
ir           pass    2 of 2
parasitics   pass    3 of 3
corners      pass    11 of 11
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
slack        fail    35 of 42: setup -87.2 ps at SS (79 endpoints), hold -88.5 ps at SS and -80.0 ps
                     at FF (385 endpoints), in both modes
clocks       fail    11 of 16: port-register skew 67.9 ps at SS against 45.5 ps (3 of 356, worst
                     ``spare_1_4_sdfhx1_1``), clock slew 85.9 ps at TT (2 pins)
electrical   fail    7 of 13: 845 slew misses at SS, 677 at TT, 1,057 at FF, in both modes
===========  ======  ==========================================================================

The three misses are those of the A0 sign-off of base-7, with the same figures. The B1 file
has no pending rows, so they fail here. No pending row was added for B1.

The ``in_ready`` path was timed on sign-off's parasitics and the functional SDC in an OpenROAD
session of our own, with propagated clocks and on-chip variation. The reset row and the two
worst-into-D rows come from sign-off's own timing facts. The port leaves 360 ps of the 909 ps
period to the outside, and every figure is slack:

================================================  ==========  ==========
path                                              SS (ps)     FF (ps)
================================================  ==========  ==========
``in_ready_q`` to ``in_ready``, setup            +352.6      +428.8
``in_ready_q`` to ``in_ready``, hold             +134.2      +70.7
reset synchroniser to ``in_ready``, setup        +175.0      +325.8
beat counter (``head_remaining``) to D, setup    +228.7      +535.6
beat counters to D, hold                         +158.6      +77.2
worst into D, setup (from ``in_valid``)          +180.6      +323.4
worst into D, hold (from ``in_last``)            +52.5       +19.4
================================================  ==========  ==========

Not run
-------
- Sign-off's drc, and the checks that had not ended (gatesim, mutants, rtl, goals, record,
  faults).
- Copies of the held wires grown by 4 nm, an idea against the corner spacing misses. It was
  not tried, because the plain spacing on M2 and M3 equals the track gap, so a grown copy would
  close the tracks beside every held wire.
