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

``done_event`` is the existing pclk-side edge of the block-done toggle, which is masked while
either domain is in reset and reloads its reference when a reset ends. So a reset of either
domain never sets the flag, the APB reset clears it like the other STATUS bits, and a set wins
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
core in reset         QN of the last stage of ``u_apb.u_core_reset_sync``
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
done event (low)    NAND2  NOT core in reset AND toggle differs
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
- A spare is free while all its inputs are on its group's tie net and a gate's output is open.
  The flag takes the free pclk spare flop nearest to the APB registers of its cone, which
  keeps its clock and scan connections, and every gate is the nearest free spare of its kind
  to that flop. A group holds 6 NAND2, 6 NOR2, 6 inverters and 3 AOI21, so one group serves
  all 14 gates.
- Connections are made with odb between ``global_route -start_incremental`` and
  ``-end_incremental``. Spares and their tie nets are dont_touch, so the flag is lifted for
  each edit and set again. Every net that gained or lost a pin loses its wires, and
  ``detailed_route`` connects it again.
- The flow runs no metal fill (``USE_FILL`` is 0), and the script's fill step follows the same
  setting. The result is written as ``6_1_fill.odb`` with the A0 SDC, and the flow's
  ``do-6_report`` and ``do-gds`` give ``6_final.odb``, ``6_final.v``, ``6_final.spef`` and
  ``6_final.gds``.

The lead tie cells are dont_touch, which ``global_connect`` skips, so their supply pins are
joined with the flag lifted.

Build
-----

============================  ====================================================================
item                          where
============================  ====================================================================
RTL change, as a patch        ``eco/b1.patch`` (``patch -p1`` on the frozen RTL)
patched copy and B1 file set  ``eco/eco.mk``, into ``build/b1/rtl/``
ECO on the A0 database        ``eco/b1_eco.tcl``
B1 results                    flow variant ``b1``: ``6_final.odb``, ``6_final.gds``, ``6_final.v``
sign-off                      ``signoff/ulva_fec_b1.toml``, with the A0 limits
base-layer XOR                ``scripts/check_base_xor.py``
============================  ====================================================================

==================  ==================================================================================================
target              what it does
==================  ==================================================================================================
``b1-rtl``          copies the RTL files of the A0 design file to ``build/b1/rtl/`` and applies the patch with no fuzz
``b1-synth``        synthesizes the patched RTL as flow variant ``b1`` (``1_2_yosys.v``, for ``equiv``)
``b1-eco``          the ECO script on the A0 ``6_final.odb``, then the flow's final report and GDS for ``b1``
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

There is no routed A0 database yet. We tried the script and the checks on these databases:

- ``placed A0``: ``3_place.odb`` of flow variant ``base`` at commit 6f64de8 (the present RTL,
  with spare groups and scan), with the routing steps of the script left out.
- ``old base``: an older spare-cell database routed to ``5_1_grt.odb``, whose APB and writer
  parts are close to the present ones.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - result
   * - ECO connections
     - placed A0 and old base
     - both found the same cone and took spare group ``0_1`` (flop ``spare_0_1_sdfhx1_2`` at
       13.15, 39.55 um and 14 gates), 2,040 free spare gates and 68 free pclk spare flops
   * - incremental global route
     - old base
     - all 28 touched nets (14 new) have guides after ``-end_incremental``, 19 s on one thread
   * - ``signoff --only equiv``, B1 netlist against the patched RTL's synthesis
     - placed A0 with the ECO
     - PASS, 6 of 6 items (compared with ``scan_en`` and ``test_mode`` at 0)
   * - the same, without the ECO
     - placed A0
     - FAIL as expected: ``u_writer.in_ready_q``, ``u_writer.in_take_q`` and ``u_apb.prdata[9]``
       differ, and ``u_apb.no_convergence_flag`` has no partner
   * - ``signoff --only frozen``
     - placed A0 against placed A0 with the ECO
     - PASS, 7 of 7 items, with 0 cells added, removed, resized or moved
   * - ``signoff --only crossings,structure``
     - placed A0 with the ECO
     - PASS, with the spare flop as a qualified destination of ``done_at_cap``
   * - hold and setup into the flag flop and ``prdata[9]``, ideal clocks, placement parasitics
     - placed A0 with the ECO
     - hold +29.9 ps (``pwdata[9]`` to the flag flop, fast corner), setup with over 5 ns to spare
   * - base-layer XOR
     - GDS of the old base against itself, and against a copy with one NAND2 moved by one site
     - PASS on 17 base layers, and FAIL with 81 differences on 13 layers (90 s on one thread)
   * - base-layer XOR
     - GDS of the old base against the old base with the ECO, both without detailed routes
     - PASS on 17 base layers
