Ulva-FEC integration notes
==========================

``ulva_fec`` is a flat hard block on ASAP7 that decodes NR base graph 2 LDPC code blocks up to
lifting size 128 and polar codes up to 1,024 bits. The chip places four identical copies of it.
Each copy runs its core on ``clk`` at 909 ps (1.1 GHz at SS, 0.63 V, 100 C) and its APB register
file on ``pclk`` at 10 ns, asynchronous to the core. The three valid/ready buses (LLR input, job
descriptor and decoded output) leave on the south edge. The APB, the clocks, the resets and the
test pins are on the west edge. The die is 311.04 x 194.40 um and holds ten SRAM macros. Signals
are routed on M2 to M7, and the supply pins are on M9.

Revision A0 is the base tapeout with spare cells, and B1 is a metal-only change on the A0
database. Both pass the whole sign-off on run base-13h. The latest views come from base-13h,
which is run base-13 (one ``make signoff`` from a clean checkout of 9fccc9b, whose RTL carries
the mend of the block-done and configuration crossings) with two hold buffers swapped to RVT
after the timing ECO. No cell moved and no wire changed, so the figures below that name base-13
hold for base-13h too. A figure from another run names it. What
the ports do is specified in the interface specification. This note repeats only what the top
needs.

Pins
----

All 431 signal pins sit on the south and west edges. ``flow/pins.tcl`` places them from the port
lists and writes the result to ``2_1_pins.tcl`` among the flow's results, which is the pin file
for the abutting blocks. Each pin is one wire wide (0.024 um) and 0.24 um long, and runs into the
die from the edge.

- The 328 south pins are on M5, one on each 18th track (0.864 um), centred on the edge. Each bus
  has its handshake at its west end and its data LSB first. LLR lane 0 (``in_data[5:0]``) is
  therefore at the west end of the LLR bus.
- The 103 west pins are on M4 at a pitch of 0.384 um. They run from the clocks downward and sit
  below the stack of buffer A SRAMs.

The tables give pin centres in the pin file of run base-9, which is identical to that of base-7,
with x measured from the west die edge and y from the south die edge. South pins are centred at
y = 0.12 um and west pins at x = 0.12 um.
Inside a bus, bit ``b`` lies at the first bit's position plus 0.864 b um (south) or minus
0.384 b um (west).

South edge, M5:

.. list-table::
   :header-rows: 1

   * - pins, west to east
     - first x (um)
     - last x (um)
   * - ``in_valid``, ``in_ready``, ``in_last``
     - 14.220
     - 15.948
   * - ``in_data[0]`` to ``in_data[191]``
     - 16.812
     - 181.836
   * - ``job_valid``, ``job_ready``
     - 182.700
     - 183.564
   * - ``job_data[0]`` to ``job_data[63]``
     - 184.428
     - 238.860
   * - ``out_valid``, ``out_ready``, ``out_last``
     - 239.724
     - 241.452
   * - ``out_data[0]`` to ``out_data[63]``
     - 242.316
     - 296.748

West edge, M4:

.. list-table::
   :header-rows: 1

   * - pins, north to south
     - first y (um)
     - last y (um)
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 63.228
     - 62.076
   * - ``paddr[0]`` to ``paddr[11]``
     - 61.692
     - 57.468
   * - ``psel``, ``penable``, ``pwrite``
     - 57.084
     - 56.316
   * - ``pwdata[0]`` to ``pwdata[31]``
     - 55.932
     - 44.028
   * - ``prdata[0]`` to ``prdata[31]``
     - 43.644
     - 31.740
   * - ``pready``, ``pslverr``
     - 31.356
     - 30.972
   * - ``scan_en``, ``test_mode``
     - 30.588
     - 30.204
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 29.820
     - 27.132
   * - ``scan_out[0]`` to ``scan_out[7]``
     - 26.748
     - 24.060

Each copy decodes 12 APB address bits and returns the same ID value. The top's APB decoder must
give each copy a separate window.

Clocks
------

==========  ============  ======================  ==============
clock       period        domain                  in shift mode
==========  ============  ======================  ==============
``clk``     909 ps        core                    10 ns
``pclk``    10 ns         APB                     10 ns
==========  ============  ======================  ==============

The two clocks are asynchronous. Each crossing between them ends on a two-flop synchronizer or
on a register qualified by a synchronized toggle, and the top needs no phase relation between
them. ``pclk`` must keep running while blocks are decoded. Each status beat waits until the APB
side has acknowledged the block-done event of the block before (about four ``pclk`` cycles), and
with ``pclk`` stopped the output port stalls at the second status beat.

Each clock has a tree of BUFx12f buffers under a BUFx24 root. ``flow/clock_balance.tcl`` then
pads early branches with BUFx4f chains and slows some buffers down to BUFx8, once after the tree
is built and again after the SRAMs are hung. On base-13, as on base-9, the four clock gates of the
lane groups are sinks of the ``clk`` tree, and the spare flops are leaves of their clock's tree.
Each SRAM clock pin hangs on a separate buffer, tapped from the tree where the SRAM is clocked
about 80 ps ahead of the median register at SS. The block plan (section Clock trees) allows each
clock at most 500 ps of insertion and 50 ps of routed register skew at SS.

Insertion delay from the clock pin, late arrivals at SS:

.. list-table::
   :header-rows: 1

   * - sinks and parasitics
     - ``clk`` (ps)
     - ``pclk`` (ps)
     - run
   * - register clock pins, routed
     - 402.3 to 483.1
     - 280.4 to 325.4
     - base-13, clock report
   * - SRAM clock pins, routed
     - 345.6 to 373.9
     - no SRAMs
     - base-13, clock report
   * - mean of the port register clock pins, routed
     - 398.3
     - 271.1
     - base-13, sign-off
   * - routed register skew
     - 80.8
     - 45.0
     - base-13, clock report

The clock report is that of the finished database, with each corner in its own session. The mean
is sign-off's, taken midway between the early and the late arrival of each register.

The clock trees are still being closed. On base-13 ``pclk`` meets the 50 ps skew budget and
``clk`` misses it, while the latest ``clk`` register, at 483.1 ps, is within the 500 ps
insertion budget. The ``clk`` port registers meet their own limit. At SS they lie within 19.2 ps
of their mean against the 45.5 ps (5% of the period) that sign-off allows. The insertion will change with
the next routed run, so the top should take it from the clock-tree-path arcs of the Liberty
models delivered with each database rather than from this table. At the fast corner the register
clock pins of base-13 are reached 255.5 to 327.3 ps after the ``clk`` pin (71.8 ps of skew) and
180.5 to 211.8 ps after the ``pclk`` pin (31.3 ps).

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop reset
synchronizer in their domain. ``rst_n`` resets the core and ``presetn`` the APB register file.
In functional mode the constraints give ``rst_n`` one core period (909 ps) from the pin to its
synchronizer and ``presetn`` 10 ns, with no hold check. In shift mode ``test_mode`` routes both
pins around their synchronizers so that the tester owns reset, and both must be held inactive
while the chains shift.

Either reset can be asserted alone:

- A core reset aborts the blocks in progress, empties the descriptor queue, frees both channel
  buffers and drops ``in_ready``, ``job_ready`` and ``out_valid`` on the edge at which it is
  asserted. The APB registers keep their values. Afterwards the demodulator and the job source
  must start again with a descriptor and the first LLR beat of a block.
- An APB reset clears the register file and its counters, and decoding goes on. ``pready`` is low
  while it is asserted and rises after the third rising edge of ``pclk`` after ``presetn``
  rises, so an access begun before then waits for it.

No port takes a transfer while the logic behind it is in reset. After ``rst_n`` rises,
``job_ready`` goes high after the fourth rising edge of ``clk`` (when the job enable is set), so
the fifth edge is the first that can take a descriptor. A release close to a clock edge can add
one cycle in silicon. The interface specification, section Resets, gives the complete behaviour.

Port budgets and constraints
----------------------------

A port budget is the share of the clock period that belongs to the logic outside the block. For
an input it is the time from the outside register's clock edge to the pin, and for an output it
is the time the outside needs from the pin to its capturing edge. The minimum is 0 ps throughout.
The budgets count from the mean clock arrival of the block's registers, not from the clock pin.
On base-13 sign-off puts the mean of the port registers 398.3 ps after the ``clk`` pin at SS,
midway between early and late arrival. The post-route timing ECO session on base-13 measured the
mean late arrival at SS as 426.9 ps and found none of the 357 port registers far enough from it
to move. The budgets hold at
the top only when the top clocks the block's ``clk`` pin early enough for its port registers and
their partners outside to see the same edge.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - outside share in ``func``
   * - ``in_valid``, ``in_last``, ``in_data[191:0]``
     - in
     - ``clk``
     - 360 ps
   * - ``in_ready``
     - out
     - ``clk``
     - 360 ps
   * - ``job_valid``, ``job_data[63:0]``
     - in
     - ``clk``
     - 320 ps
   * - ``job_ready``
     - out
     - ``clk``
     - 320 ps
   * - ``out_valid``, ``out_last``, ``out_data[63:0]``
     - out
     - ``clk``
     - 410 ps
   * - ``out_ready``
     - in
     - ``clk``
     - 410 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - ``clk``
     - 360 ps
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - ``pclk``
     - 4.0 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - 4.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - ``pclk``
     - 4.0 ns
   * - ``rst_n``
     - in
     - none
     - 909 ps to the synchronizer, no hold check
   * - ``presetn``
     - in
     - none
     - 10 ns to the synchronizer, no hold check
   * - ``scan_en``, ``test_mode``
     - in
     - none
     - held at 0

In shift mode both clocks run at 10 ns and each port has 4.0 ns (40% of the period) on its clock.
The block was closed with a BUFx4 (``BUFx4_ASAP7_75t_L``) driving each input and 4 fF on each
output, which stands for a register or buffer of the abutting block across a short wire. Each port
bit is registered next to its pin. A few inputs also reach one register in the same cycle, inside
the same budgets: ``in_valid`` and ``in_last`` reach the ``in_ready`` register, ``job_valid`` and
the descriptor's code reach the ``job_ready`` register, ``out_ready`` selects between the output
register and its skid register, and the APB inputs reach the register file.

Each mode has an SDC file:

- ``constraints/func.sdc`` for functional mode, with ``scan_en`` and ``test_mode`` held at 0.
- ``constraints/shift.sdc`` for scan shift, with both held at 1.

Both set 27 ps of setup and 8 ps of hold uncertainty, 5% early and late derates on cells and
nets, and 10% on the SRAM macros because they have a typical view only. Both source
``/opt/signoff/sdc.tcl`` from the installed sign-off command. Its ``at_mean_arrival`` makes the
register clock pin nearest the mean arrival the reference of each port delay once
``::clock_tree_built`` is 1, and leaves the clocks ideal otherwise. A session that reads these
files needs that procedure. ``constraints/flow.sdc`` is the flow's variant with ``scan_en`` left
free, and it is not a hand-off view.

Timing abstracts
----------------

``flow/views.tcl`` writes a Liberty model of the routed block for each corner with
``write_timing_model``:

======  =====================  =====================  ======
corner  file                   conditions             use
======  =====================  =====================  ======
slow    ``ulva_fec_slow.lib``  SS, 0.63 V, 100 C      setup
fast    ``ulva_fec_fast.lib``  FF, 0.77 V, 0 C        hold
======  =====================  =====================  ======

Each model is written in a separate session with only that corner's libraries loaded. With
several corners loaded, the fast model would get the slow clock-to-output and hide hold misses at
the top. The top should likewise load one model per analysis corner. The models are written from
``constraints/func.sdc`` with ``set_driving_cell`` skipped, because the top's cells drive the
ports and the clock port's driver would otherwise be counted into each arc. The SRAMs
enter both models through their typical view.

- Only functional mode is modelled. ``scan_en`` and ``test_mode`` carry no arcs, and there is no
  model for shift mode. Shift timing at the top needs the netlist, the SPEF and
  ``constraints/shift.sdc``.
- A model holds the port arcs and the clock-tree-path arcs of ``clk`` and ``pclk``. It hides the
  paths inside the block, and the block's timing misses (listed under What was not checked) do
  not show at the top.
- Each model reads the SPEF extracted in its session. The kit has one set of extraction rules,
  so the SPEF files of the two corners differ only in their names. The script gives the cuts the
  platform's resistances, because the technology LEF gives them none.
- In the base-13 models the clock-to-output of ``in_ready`` is 711.2 ps at the slow corner and
  430.2 ps at the fast corner (rising output, smallest load of the table), counted from the
  ``clk`` pin.
- Sign-off does not compare the models with the layout.

Power grid
----------

The block has one supply pair, VDD and VSS, in one voltage domain. ``flow/pdn.tcl`` builds this
grid:

=========  ==========  =============  ================================================
layer      width (um)  pitch per net  role
=========  ==========  =============  ================================================
M1, M2     0.018       0.54 um        rails along the rows
M5         0.12        5.4 um         core straps, and the macro grid over each SRAM
M6         0.288       5.4 um         core straps
M7         0.544       21.6 um        one under each M9 strap, from M6 up to M8
M8         1.6         21.6 um        mesh
M9         1.6         21.6 um        mesh and supply pins
=========  ==========  =============  ================================================

VDD and VSS straps alternate on each layer, and from M6 upward each layer joins only the next
one. The supply pins are the 28 M9 straps, 14 of each net, running from y = 2.151 um to
192.249 um. They stop short of the north and south die edges. In the LEF of base-9, as in that
of base-7, the VSS straps are centred at x = 7.56 + 21.6 k um and the VDD straps at
x = 18.36 + 21.6 k um, for k = 0 to 13.
The top must connect to all 28, because the block's drop figures below assume each of them is
held at the supply. The abstract obstructs M1 to M9 over the block, and only the
layers above M9 are free there. The top cannot run its M8 or M9 straps across the block.

The locked limits allow a static drop of 3% per rail inside the block. The block plan (section
Power grid) counts this as 18.9 mV of the 0.63 V supply, with 4 mW per 256x256 macro and 1.5 mW
per 256x64 macro on top of the standard cells' power from the workload run.

=================  =============  ========================
figure             value          run
=================  =============  ========================
static drop, VDD   1.69%          base-13, sign-off
static drop, VSS   1.78%          base-13, sign-off
total power        111.7 mW       base-13, sign-off
=================  =============  ========================

Sign-off feeds each net at its M9 pins as ideal sources. It takes power at its default corner,
the typical one, and the percentages are of the typical supply. The drop is counted from
the M9 pins down. The chip's drop from its supply to those pins adds to it, and the 3% is the
block's share of the chip's budget. The repository records no budget for the chip as a whole, so
the share left to the top is not set here. Four copies at the workload's activity draw four times
111.7 mW, about 447 mW, at the typical corner.

SRAM supply
-----------

The ten SRAMs are ASAP7 fakeram macros: four ``fakeram7_256x256`` and six ``fakeram_256x64``.
They have no separate supply. Their VDD and VSS pins join the block's VDD and VSS in the one
voltage domain, with no power switch or retention, and the top feeds them through the same M9
pins. Their supply pins are M4 stripes under an M1 to M4 obstruction. A macro grid of M5 straps
(0.12 um at 5.4 um pitch, with a 1 um halo around each macro) crosses each macro and joins the
stripes to the M6 core straps.

The macros come with a typical Liberty view only (0.7 V, 25 C in the platform's files). Sign-off
adds the 4 mW and 1.5 mW of the locked limits to each macro's power in that view. In the platform
the fakeram macros have an abstract but no layout, and the GDS merge of base-9, like that of
base-7, leaves both masters empty. The memories' layout must therefore come from elsewhere at the
top, and the timing, power and drop figures that rest on these views are estimates.

Outline, keep-outs and abutment
-------------------------------

The die is 311.04 x 194.40 um (60,466 um2, aspect 1.600), within the locked limits of 60,500 um2
and an aspect of 1.59 to 1.61. The core is inset 2.16 um on each side (306.72 x 190.08 um), and no
cell lies in that margin. The sides are multiples of 2.16 um, which fits rows, sites and M4
tracks whole.

``flow/floorplan.tcl`` places the macros by role. The origins below are those of the base-9 DEF,
which match those of base-7:

=====================================  ====================  ===================  ===========
instances                              macro                 origins (um)         orientation
=====================================  ====================  ===================  ===========
``u_chan_a0``, ``a1``, ``a2``          fakeram_256x64        x 2.16, y 150.24,    FN
                                                             107.76, 65.28
``u_chan_b0``, ``b1``, ``b2``          fakeram_256x64        x 292.14, y 150.24,  N
                                                             107.76, 65.28
``u_state0``                           fakeram7_256x256      47.52, 108.24        FN
``u_state1``                           fakeram7_256x256      105.77, 108.24       N
``u_state2``                           fakeram7_256x256      171.936, 108.24      FN
``u_totals``                           fakeram7_256x256      230.186, 108.24      N
=====================================  ====================  ===================  ===========

The north row of SRAMs and both channel stacks end at the north core edge, 2.16 um from the die
edge, and the stacks stand against the west and east core edges.

Inside the block, ``flow/floorplan.tcl`` keeps 10 um of free rows along each SRAM pin edge for the
hold buffers of the SRAM inputs, holds what is left of each 25 um facing channel to half density
and puts a 10 um soft blockage at each channel mouth. ``flow/keepouts.tcl`` moves cells that
global placement left in the keep-outs, legalizes them and then makes the blockages soft. Tap
rows keep a 2 um halo around the macros, and the SRAM grid a 1 um halo. None of these reach past
the core.

The south pins reach the die edge to meet the neighbours' pins. In the base-9 LEF the obstruction
covers x = 0 to 308.88 um and y = 0 to 194.291 um on all metal layers, which leaves the 2.16 um
east margin clear. The repository sets no halo or spacing around the block at the top.

Revision B1
-----------

B1 rewires spare cells of the A0 database in M1 and above. No cell is added or moved, and the
clock tree, pins, outline and power grid are those of A0. Built on the routed A0 of base-13h,
its base-layer XOR against the A0 GDS of base-13h was clean on 18 layers. The change used one spare
group (14 gates and one ``pclk`` flop) out of 2,040 free spare gates and 68 free ``pclk`` spare
flops. The top sees two changes.

LLR port
~~~~~~~~

In B1 ``in_ready`` falls one beat earlier, after the edge that takes the beat before last, and the
port has a ready latency of one cycle. The demodulator's next stepping therefore needs no skid
buffer.

.. list-table::
   :header-rows: 1

   * - rule
     - A0
     - B1
   * - a beat is taken at an edge where
     - ``in_valid`` and ``in_ready`` are high
     - ``in_valid`` is high and ``in_ready`` was high in the cycle before
   * - ``in_ready`` falls after the edge that takes
     - the last beat of the space
     - the beat before the last beat of the space
   * - the last beat of the space
     - is taken while ``in_ready`` is high
     - is launched while ``in_ready`` is high and taken while it is low
   * - a beat presented when ``in_ready`` was low in the cycle before
     - is taken once ``in_ready`` is high
     - is not taken and must be presented again

The space is the beats the writer can take before a buffer is freed, and it can span the queued
next block. The rules differ at the end of each space, and the demodulator must follow the rule of
the revision it is paired with. Three cases need care in B1:

- A one-beat block (polar N = 32, LDPC Zc = 2 with up to 6 rows) that fills the last free buffer
  makes ``in_ready`` fall after the last beat of the block before. When the space holds one beat
  and none is in flight, ``in_ready`` rises for one cycle.
- Inside a block ``in_ready`` is never low for two cycles running.
- After a length error the next block's first beat, launched while ``in_ready`` was high, is taken
  even without a buffer or descriptor, and ``in_ready`` then stays low inside that block until both
  are there. This is the one case in which it is low inside a block.

The interface specification, section LLR port timing, gives the complete rule. ``in_ready``
remains a registered output. In B1 on base-13h its worst path to the pin (from the core reset
synchronizer) has +188.3 ps of setup slack at SS, and the path from its register has +95.7 ps
of hold slack at FF (``make b1-ready-paths``, record "Run base-13h" in ``runs/``).

STATUS bit 9
~~~~~~~~~~~~

STATUS is at address 0x008:

=====  ==================  ======  ==========================================================
bit    name                access  contents
=====  ==================  ======  ==========================================================
0      core in reset       RO      the synchronized core reset level
1      last converged      RO      the last block converged
2      last at cap         RO      the last block stopped at its cap
3      last error          RO      the last block had an illegal descriptor or a length error
8      block done          W1C     set by each block-done event
9      no convergence      W1C     reserved and read as 0 in A0, the sticky flag in B1
=====  ==================  ======  ==========================================================

In B1 bit 9 is set by a block that stopped at its cap without
converging, which for LDPC means a nonzero syndrome at the last check and for polar means
decisions that were not yet stable. Writing one clears it, and a set in the same ``pclk`` cycle
as that write wins. An APB reset clears it and a core reset keeps it. A block whose status beat
had not been taken when a core reset came sets nothing. The bit follows the status beat by a few
``pclk`` cycles, through the existing block-done crossing.

In A0 the NOCONV counter (0x010) counts the same blocks. ID (0x000) reads 0x554C_0100 in both
revisions, and the driver cannot tell them apart from it.

Hand-off views
--------------

``make views`` writes the views of the A0 database into ``build/flow/views/<variant>/``, and
``make signoff`` builds them for A0 and B1, and base-13h built them by the same steps. ``make b1-views`` writes the
same set for B1 into ``build/flow/views/b1``. The views are build results and are not kept in
the repository. The A0 database
(``6_final.odb``) and the B1 ECO script (``eco/b1_eco.tcl``) are handed over beside them.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
     - caveats
   * - GDS
     - ``ulva_fec.gds``
     - ``6_final.gds`` of the flow
     - Base-13 carries the post-route timing ECO. There is no metal fill. The SRAM cells are
       empty. DRC ran on a sample of windows.
   * - LEF
     - ``ulva_fec.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow session of ``flow/views.tcl``
     - M1 to M9 are obstructed over the block. Signal pins are on M4 and M5, and VDD and VSS on
       M9. The block's sign-off does not check it.
   * - Liberty, slow
     - ``ulva_fec_slow.lib``
     - ``write_timing_model`` at the slow corner
     - Functional mode only. SRAMs by their typical view.
   * - Liberty, fast
     - ``ulva_fec_fast.lib``
     - ``write_timing_model`` at the fast corner
     - As the slow model.
   * - netlist
     - ``ulva_fec.v``
     - ``6_final.v`` of the flow
     - Scan chains stitched and spare cells included. No supply pins and no physical-only cells.
   * - SPEF, slow and fast
     - ``ulva_fec_slow.spef``, ``ulva_fec_fast.spef``
     - ``extract_parasitics`` in each session of ``flow/views.tcl``
     - Both come from the kit's one set of extraction rules and differ only in name. Sign-off
       extracts separate SS, TT and FF parasitics, which are not copied.
   * - SDC, functional
     - ``func.sdc``
     - ``constraints/func.sdc``
     - Needs ``/opt/signoff/sdc.tcl``. Sets the block's port drivers and loads.
   * - SDC, shift
     - ``shift.sdc``
     - ``constraints/shift.sdc``
     - As the functional SDC.

The views contain no scan-chain description. The chains can be traced in the netlist.

What was not checked
--------------------

The whole sign-off of A0 and of B1 on base-13h ended SIGNOFF PASS, with setup +3.5 ps at SS
and hold +0.3 ps at SS and +3.1 ps at FF. The steps of base-13h after the hold repair were
given by hand on base-13's database, and one ``make signoff`` from a clean checkout has not yet
given that verdict.

The ``clk`` tree has 80.8 ps of routed register skew on base-13h, against the plan's 50 ps.
Beyond this miss, the following has not been done or checked:

- The SRAM macros have typical views only. The figures that rest on them are estimates: the
  SRAM paths inside the block, the Liberty models, the power and the IR drop.
- Flat timing of four copies at the top has not been run. Sign-off does not compare the block's
  port budgets with those of its neighbours, nor its Liberty models with its layout.
- The drop of the chip's grid down to the four copies' M9 pins has not been analysed. Only static
  drop was measured, and current density is not judged.
- On base-13h the DRC deck ran on 128 of the die's 640 windows, and 64,264 markers in 18 rules
  that stock blocks also break were not judged. The kit has no antenna rules, and the router
  reported no antenna violation.
- There is no shift-mode Liberty model. The SPEF files per corner come from one set of rules,
  so they give the slow and fast models the same parasitics.
- Corner spacing between new wires and held wires is caught by the route repair's check after
  the ECO's held route (``flow/route_repair.tcl``) and by sign-off's routing check. Markers of
  one net alone are left to the DRC deck, which passed them on base-13h. The ECO script has run
  on a new A0 synthesis (base-9), whose STATUS decode has the opposite polarity, and it now reads
  the polarity from the decode cell.
