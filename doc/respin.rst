Revision B1 metal-only respin
=============================

B1 is the routed A0 database with two changes built from the spare cells that A0 carries. No
cell is added, removed or moved, the clock tree is the A0 tree, and only M1 and above are
rewired. The frozen RTL, scripts and A0 database stay as they are, and B1 has its own RTL patch,
ECO script, flow variant and sign-off configuration.

Changes
-------

LLR ready lead
~~~~~~~~~~~~~~

The ``in_ready`` register of the LLR writer compares the beats left in the space with a lead
value held on two kept tie cells. The writer holds both port rules of the interface
specification (LLR port timing) and selects the B1 rule by ``lead[1]``, so only the value
changes. In A0 ``u_lead.u_lead_bit0`` (TIEHI) drives ``lead[0]`` and ``u_lead.u_lead_bit1``
(TIELO) drives ``lead[1]``, which gives 1. B1 swaps the two output nets, so the tie-high drives
``lead[1]`` and the tie-low ``lead[0]``, which gives 2. No gate is used. The patch swaps the two
port connections in the wrapper and keeps the cell names, so the layout and the RTL name the
same cells.

No-convergence flag
~~~~~~~~~~~~~~~~~~~

STATUS bit 9 becomes a flag in the APB register file:

.. code-block:: systemverilog

   no_convergence_set = done_event & done_at_cap & ~done_converged;
   no_convergence_flag <= prst ? 1'b0 :
                          no_convergence_set | (no_convergence_flag & ~(status_write & pwdata[9]));

``done_event`` is the existing pclk-side edge of the block-done toggle. A core reset never
moves the toggle, and the APB reset clears the toggle, the pclk synchronizer and the reference
together. So a reset of either domain never sets the flag, a block whose status beat was taken
before a core reset sets it, the APB reset clears it like the other STATUS bits, and a set wins
over a write of one in the same cycle. ``done_at_cap`` and ``done_converged`` are the held
result bits of the block-done crossing, sampled only on that edge, as the NOCONV counter
already does.

In metal the flag is one pclk spare flop (SDFHx1, whose QN is the inverted flag) and 14 spare
gates. Every input comes from a register output or from a net that the A0 logic already has:

====================  ====================================================================================
signal                taken from
====================  ====================================================================================
block-done toggle     QN of the last stage of ``u_apb.u_done_sync``
done reference        QN of ``u_apb.done_reference``
at cap, converged     QN of ``u_apb.u_done_event.done_at_cap`` and of ``done_converged``
APB reset             D of ``u_apb.prst_prev``, which is loaded with the reset
``pwdata[9]``         the net after the port's input buffer
STATUS select, write  the other two inputs of the AND3 that clears ``u_apb.block_done`` with ``pwdata[8]``
read of bit 9         input A2 of the AOI21 that drives ``u_apb.prdata[9]``
====================  ====================================================================================

==================  =====  ==============================================================
net                 cell   function
==================  =====  ==============================================================
toggle both low     NOR2   toggle QN NOR reference QN
toggle differs      AOI21  toggle XOR reference
done event (low)    INVx2  NOT toggle differs
at cap              INVx2  from the QN of done_at_cap
set (low)           NAND2  at cap AND NOT converged
set                 NOR2   done event AND at cap AND NOT converged
status write (low)  NAND2  STATUS select AND write access
status write        INVx2
hold                AOI21  flag AND NOT (status write AND ``pwdata[9]``)
keep (low)          NOR2   set OR hold
next                NOR2   NOT APB reset AND (set OR hold), to the flop's D
read term (low)     INVx2  the old A2 of the read gate, inverted
flag                INVx2  from the flop's QN
read term           AOI21  old A2 AND NOT (STATUS select AND flag), to the read gate's A2
==================  =====  ==============================================================

The read gate computes NOT (A1 AND A2 OR B), with B the inverted read enable and A1 AND A2 the
inverted value of bit 9 of the addressed register. Its new A2 is the old term AND NOT (STATUS
select AND flag), so a read of STATUS returns the flag and every other register reads as
before.

The ECO script
--------------

``eco/b1_eco.tcl`` runs in the flow's environment (``make b1-eco``) on the A0
``6_final.odb``:

- Registers are found by their RTL names, which Yosys keeps before the ``$`` of a flop's name.
  The write decode and the read gate are found from ``u_apb.block_done`` and
  ``u_apb.prdata[9]`` through their fan-in. The script stops with an error where the netlist
  is not the one it was written for (an AND3 clear term, an AOI21 read gate).
- ``pwdata[9]`` is taken at the end of its chain of input and hold buffers, where the A0 logic
  reads it. Taken at the port's first buffer, the flag's D missed hold by 17.1 ps at the fast
  corner.
- A spare is free while all its inputs are on its group's tie net and a gate's output is open.
  The flag takes the free pclk spare flop nearest to the APB registers of its cone, which
  keeps its clock and scan connections, and every gate is the nearest free spare of its kind
  to that flop. A group holds 6 NAND2, 6 NOR2, 6 inverters and 3 AOI21, so one group serves
  all 14 gates.
- Connections are made with odb between ``global_route -start_incremental`` and
  ``-end_incremental``. Spares and their tie nets are dont_touch, so the flag is lifted for
  each edit and set again. Every net that gained or lost a pin loses its wires.
- Only the touched nets are routed again. A plain ``detailed_route`` works over the whole
  block: it took 45 GB and 97 minutes for A0, and on the ECO database it held 29 GB a tenth of
  the way into its first pass. Every other net is held for the route: it is made special and
  its wires are detached, and where a shape lies within 5 um of a touched net's guides the
  shapes are copied into special wires that the router keeps clear of. The copies take the
  router's patches too, which odb's path iterator skips and which are read from a DEF of the
  block. After the route the copies are removed and the held wires are attached again
  unchanged. The router's pin access crashed while it wrote back the access points of held
  nets, so the route runs with ``-no_pin_access`` on the A0 access points.
- The router does not hold new wires to the corner spacing of special wires, so misses of that
  rule between new wires and held wires are not in its own report. After the route, the
  passes of ``flow/route_repair.tcl`` (shared with the post-route timing ECO) check the rules
  (the router's ``check_drc``) in boxes 5 um around the wires of every net that the ECO routed.
  Markers that name only nets the ECO did not route were in A0 already, because no cell moves
  and held wires come back unchanged, and are left. Every net that another marker names, new
  or held, is routed again with all other nets held, except clock nets, whose wires stay as
  the tree was routed. The ECO's other nets whose wires come within 2 um of a marker are
  routed with them, because the router keeps corner spacing only between nets that it routes.
  Released nets join the nets that later checks look around. The check
  and the route of a pass run in sessions of their own: the router loads the design at its
  first command in a session and keeps it, so a route after the check in the same session
  treated every net as routable, worked over the whole die and stopped on a pin without access
  point (DRT-1231) far from the ECO. The held route drops the guides of held nets, so those
  of held nets near a touched net are kept and put back after it: a released net needs them,
  since the incremental global route gives none to a net that has none. Markers that name one
  net alone are logged and left to the DRC deck. ``make b1-eco`` stops after twelve passes that
  are not clean.
- The flow runs no metal fill (``USE_FILL`` is 0), and the script's fill step follows the same
  setting. The fill step (``eco/b1_fill.tcl``) runs on the database of the last clean pass. The result
  is written as ``6_1_fill.odb`` with the A0 SDC, and the flow's
  ``do-6_report`` and ``do-gds`` give ``6_final.odb``, ``6_final.v``, ``6_final.spef`` and
  ``6_final.gds``.

The lead tie cells are dont_touch, which ``global_connect`` skips, so their supply pins are
joined with the flag lifted. In the A0 database of the trial below they are open.

Build
-----

============================  ====================================================================
item                          where
============================  ====================================================================
RTL change, as a patch        ``eco/b1.patch`` (``patch -p1`` on the frozen RTL)
patched copy and B1 file set  ``eco/eco.mk``, into ``build/b1/rtl/``
ECO on the A0 database        ``eco/b1_eco.tcl``
route repair and fill         ``flow/route_repair.tcl``, ``eco/b1_fill.tcl``
B1 results                    flow variant ``b1``: ``6_final.odb``, ``6_final.gds``, ``6_final.v``
sign-off                      ``signoff/ulva_fec_b1.toml``, with the A0 limits
base-layer XOR                ``scripts/check_base_xor.py``
============================  ====================================================================

==================  ==================================================================================================
target              what it does
==================  ==================================================================================================
``b1-rtl``          copies the RTL files of the A0 design file to ``build/b1/rtl/`` and applies the patch with no fuzz
``b1-synth``        synthesizes the patched RTL as flow variant ``b1`` (``1_2_yosys.v``, for ``equiv``)
``b1-eco``          the ECO script on the A0 ``6_final.odb``, the route repair passes and fill, then the flow's final report and GDS for ``b1``
``b1-signoff``      ``b1``, then ``signoff run signoff/ulva_fec_b1.toml`` and the base-layer XOR
``check-base-xor``  the XOR of every layer below M1 between the A0 and B1 GDS
==================  ==================================================================================================

Checks
------

``signoff/ulva_fec_b1.toml`` includes the same limits file as A0 and repeats the A0 port budgets,
modes and crossings. Its design file (``eco/design_b1.json``) points at the patched RTL and
runs the testbench with ``+revision=B1``. Its ``[frozen]`` table compares the B1 database with
the A0 ``6_final.odb`` and keeps logic, placement, base layers, pins, outline and clock tree.
The logic may differ only at the spare flop, ``u_apb.prdata[9]``, and the two writer registers
whose next state reads the lead value (``u_writer.in_ready_q``, ``u_writer.in_take_q``).

The base-layer XOR reads the LEF/DEF layer map of the ASAP7 KLayout technology file and the
layer order of the technology LEF. Every GDS layer number that M1 or a layer above it uses is
metal, and every other layer of either file (wells, fins, gate, active, selects, local
interconnect, V0, threshold-voltage and boundary layers) is compared by a tiled XOR. The check
fails on any difference, on a missing file or layer map entry, and when no base layer is
found.

Trials
------

We tried the script and the checks on three databases before run base-7:

- ``routed A0``: ``6_final.odb`` and ``6_final.gds`` of run base-4 (RTL 6f64de8, the frozen
  RTL), routed without the flow's post-route timing ECO. B1 was built from it with
  ``make b1-synth`` and ``make b1-eco`` on three threads, with ``A0_RESULTS`` and ``FLOW_WORK``
  given on make's command line. The run record "B1 trial on the routed A0 of base-4" in
  ``runs/`` gives its figures.
- ``placed A0``: ``3_place.odb`` of the same RTL, with the routing steps left out.
- ``old base``: an older spare-cell database routed to ``5_1_grt.odb``.

On the routed A0 of run base-7 (flow 9a6b245, finished without the timing ECO), ``b1-eco``
first stopped with signal 11 after the spares were connected. It was not the incremental global
route, which prints nothing, but the copy of the held wires that follows it. 109 clock nets of
base-7 carry the non-default rule ``clock_trunk``, and DEF writes their default-width segments
with ``TAPER`` after the layer (``NEW M2 TAPER ( 58401 36027 ) RECT ( -23 -9 0 9 )``). The
patch reader took ``TAPER`` for the layer, so ``dbSBox_create`` got no layer and crashed. A
single pin moved (the tie-high onto ``lead[1]``) was enough, because one of those clock nets
lies within 5 um of nearly every touched net. The reader now takes ``TAPER``, ``TAPERRULE``,
``STYLE`` and ``MASK``, and the script stops with an error on a patch that it cannot read or
whose layer is unknown. The record "B1 on the routed A0 of base-7" in ``runs/`` gives the
build.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - result
   * - ECO
     - routed A0
     - spare group ``0_1`` (flop ``spare_0_1_sdfhx1_2`` at 13.15, 39.55 um and 14 gates) out
       of 2,040 free gates and 68 free pclk flops; 111,104 nets held, 3,016 of them copied with
       their patches; 28 nets routed in 69 s with 0 router and 0 antenna violations, 4.0 GB
       for the router; ``b1-eco`` with report and GDS in 12.5 minutes and 5.2 GB
   * - final report
     - routed A0 and B1
     - A0's own misses in both (slow setup -74.8 ps, fast hold -91.2 ps in A0 and -91.1 ps in
       B1, hold TNS -16,365 ps)
   * - ECO endpoints, extracted, propagated clocks, flow SDC
     - B1
     - flag D hold +16.7 ps (fast). ``prdata[9]`` hold +43.4 ps. ``in_ready_q`` hold +45.4 ps,
       setup +152.6 ps (slow)
   * - ``signoff --only frozen,equiv,structure,crossings``
     - B1 against routed A0 and the patched RTL's synthesis
     - PASS, 4 of 4
   * - ``check_drc`` over the touched nets' guides plus 5 um, against A0 in the same regions
     - B1
     - 5 markers that A0 lacks, all corner spacing between a new wire and a held wire (1 on M2,
       4 on M3), the same five that sign-off's routing check found in an earlier trial
   * - the same, with the nets within 5 um of the guides left routable
     - B1 of a dropped variant, copies without patches
     - 60 markers that A0 lacks, mostly corner spacing between moved neighbours and held wires
   * - base-layer XOR
     - routed A0 and B1 GDS
     - PASS on 17 base layers in 85 s on two threads
   * - base-layer XOR on a bad input
     - old base GDS against a copy with one NAND2 moved by one site
     - FAIL with 81 differences on 13 layers
   * - ``signoff --only equiv``, without the ECO
     - placed A0 against the patched RTL's synthesis
     - FAIL as expected: ``u_writer.in_ready_q``, ``u_writer.in_take_q`` and ``u_apb.prdata[9]``
       differ, and ``u_apb.no_convergence_flag`` has no partner

On the routed A0 of run base-9 (RTL 11edf0a) the synthesis decodes the STATUS write with the
inverted ``pwdata[8]``, an OR3 whose output is low on a write, where the frozen netlist had an
AND3 that is high. The script reads the polarity from the decode cell (FLW-0987) and builds
the write access and the read select from a NOR2 and an inverter. The spares used are those
of group ``0_1`` again (flag flop ``spare_0_1_sdfhx1_2`` at 13.15, 39.55 um), 45 pin edits
were made, and 2,662 held nets came within 5 um of a touched net. The router went from 34
violations to 0, with no antenna violation, in an ECO of 17.6 minutes that peaked at 5.5 GB.
The base-layer XOR is clean on 17 layers. The whole sign-off of this B1 gave SIGNOFF FAIL with
25 checks passed. It fails routing on two corner spacing misses between new and held wires,
and carries A0's slack, clocks and electrical misses with A0's figures. The record "B1 on the
routed A0 of base-9" in ``runs/`` gives the lines.

On the routed A0 of run base-10 the ECO made the same choices (decode active low, spare group
``0_1``, 45 pin edits), but its held route ended with one violation, a short on M2 between
``b1_no_convergence_next`` and the A0 net ``net21214``. The first repair pass found it with 18
more markers on the ECO's nets (three corner spacing misses on M3, and end-of-line markers on
two ECO nets beside the spare group), and its route stopped on a scan enable pin far from the
ECO that had no access point (DRT-1231). The B1 that was signed off whole on base-10 is the
ECO's route before repair, taken through fill and GDS by hand, with the short. Its base-layer
XOR is clean on 17 layers. The stop came from running the check and the route of a pass in
one session; with each in a session of its own, held guides kept, and the named A0 nets
released too, the repair was clean after three routed passes, and sign-off's routing, DRC and
LVS checks passed on the result. The record "B1 on the routed A0 of base-10" in ``runs/``
gives the lines.

On the routed A0 of run base-11 (``make signoff`` of 681c3c9) the ECO made the same choices
again (decode from ``_178311_``, active low, spare group ``0_1`` with the flag flop
``spare_0_1_sdfhx1_2`` at 13.15, 39.55 um, 45 pin edits); 2,653 held nets came within 5 um of a
touched net, and the held route ended with 0 violations. Its route repair was not clean after
the six passes that ``make b1-eco`` then allowed: one to six corner spacing markers between ECO
and held wires on M2 and M3, within x 9 to 21 um and y 39 to 43 um, moved from pass to pass.
The repair went on by hand with the same script and was clean at the check of pass 8; the
limit is now 12 passes. Fill, report and GDS followed as in ``make b1-eco``. The base-layer XOR
against base-11's A0 GDS is clean on 18 layers. B1's whole sign-off (``--record``) gave SIGNOFF FAIL with 28 checks passed: frozen, routing, DRC, LVS and slack pass, and electrical fails only on A0's slew pin (``_117357_/A``, 336.4 ps at SS). The record "Run base-11"
in ``runs/`` gives the lines.

On the routed A0 of run base-13 (``make signoff`` of 9fccc9b, the first with the crossing mend)
the ECO built the done event with the INVx2 of the table above. It took the decode from
``_177965_``, active high, spare group ``0_1`` with the flag flop ``spare_0_1_sdfhx1_2`` at
13.15, 39.55 um, 14 gates and 44 pin edits. The held route ended with 0 violations, and the
route repair was clean at the check of pass 4 (``FLW-1004 Pass 4: no marker around the 31
nets of the ECO``). Fill, report and GDS followed as in ``make b1-eco``. B1's whole sign-off (``--record``) gave SIGNOFF FAIL with 27 checks passed: frozen, routing, DRC and LVS pass, and slack fails only on A0's hold endpoint at FF (-1.9 ps, the same figure as in A0). Electrical failed only on the pending row of base-11's slew pin, under which nothing fails any more. The base-layer XOR against base-13's A0 GDS is clean on 18 layers. The record "Run base-13" in ``runs/`` gives the lines.

Run base-13h is base-13's A0 with two hold buffers swapped to RVT by the hold repair after the
timing ECO, which moved no cell and no wire. On it the ECO made the same choices and its route
repair was again clean at the check of pass 4. B1's whole sign-off (``--record``) gave SIGNOFF
PASS with 29 checks passed, and the base-layer XOR against base-13h's A0 GDS is clean on 18
layers. The record "Run base-13h" in ``runs/`` gives the lines.

Open items
----------

- The router sees the corner spacing rule only between nets that it may move. The base-4
  trial B1 kept five misses between new and held wires, the B1 of base-9 two, and the B1 of
  base-10 three and a short. On base-10 the route repair cleared them in three passes, and
  sign-off's routing, DRC and LVS checks then passed. On the A0 after the timing ECO
  (base-10e) the repair was clean after two routed passes, and B1's whole sign-off found no
  routing, DRC or LVS miss ("B1 on the routed A0 of base-10" in ``runs/``). On base-11 it
  needed seven routed passes, and each pass moved the markers rather than clearing them, so
  the repair reaches clean by chance and not by converging. On base-13 and base-13h it was
  clean after three routed passes.
- A0's own timing misses stand in B1 too. The testbench with ``+revision=B1`` was not run on
  the base-4 trial. On the B1 of base-7 it passed in sign-off (16 of 16).
- The ECO finds the clear term and the read gate by their function in the netlist, which
  held for the syntheses of 6f64de8 and 11edf0a. A new A0 synthesis must be tried again,
  since the script stops where it finds neither.
