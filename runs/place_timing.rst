Timing closure at placement
===========================

Runs ``timing-1`` to ``timing-5`` placed successive working states of the RTL (only
``timing-5`` is a committed state) with the flow of the repository at the time
(``make place FLOW_VARIANT=timing FLOW_CORES=4``). The goal was a placed WNS no worse than
-45 ps at 909 ps (5% of the period) at SS, with scan flops, clock gates, 5% derates and
27 ps of setup uncertainty in.

Causes and fixes
----------------

The first placements (``place_first.rst``) failed by up to 163 ps, all at the first stage of
the two shift networks, behind a lane operand select driven by one control register with
several hundred loads. The fixes went into the RTL, each checked by the engine's unit
benches and the testbench (16 of 16, iteration figures unchanged at 1,610 and 616):

- the rotators take their input into a register and do both rotations in the next cycle
  (commit 0c24cda);
- lane results and their controls are registered before the networks, and the packer's
  compaction is split (0c24cda);
- after ``timing-4``, the remaining paths into the reverse network's input stage, the
  de-interleave buffer and the channel write data were shortened (442b0f5);
- after ``timing-5``, each lane got its own copy of the network-stage controls (kept from
  merging in synthesis) and the rotator's select was shortened (6f64de8).

``timing-6`` ran the flow's stages through the engineer's own script, because ``make synth``
copies the variant's netlist over the shared ``build/flow/results/synth.v``; the clean CI
trial of 6f64de8 ran the committed ``make place`` and gave WNS -21.5 ps, TNS -40 ps (CI trial
2 in the table of runs). The two differ because the engineer's script ran its own timing
repair; the committed flow's figure is the one that counts, and it is within the 45 ps.

Figures
-------

========  ======================================  ========  ========  ==========
run       RTL and flow                            WNS (ps)  TNS (ps)  scan flops
========  ======================================  ========  ========  ==========
base-2    fcf8fbf, flow c67e706                   -162.9    -40,547   no
timing-1  intermediate state                      -93.1     -427      no
timing-2  intermediate state                      -7.1      -7.1      no
timing-3  intermediate state, first scan swap     -1,177.6  large     yes
timing-4  intermediate state, later flow state    -52.9     -1,039    yes
timing-5  442b0f5, flow ecd0334                   -32.1     -106      yes
========  ======================================  ========  ========  ==========

``timing-3`` timed the scan enable's unbuffered net in the flow SDC, which leaves
``scan_en`` free so that shift paths get repaired; it was a flow state, not an RTL fault.
From ``timing-4`` on, every flop is an SDFH scan flop.

``timing-5`` (from ``3_place_paths.rpt``), five failing endpoints, all in lane 28 of the
reverse network's input register::

    worst slack max -32.05
    tns max -106.23
    u_engine.u_reverse.input_stage[171]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  830.42  862.47  -32.05 (VIOLATED)
    u_engine.u_reverse.input_stage[172]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.38  856.96  -23.58 (VIOLATED)
    u_engine.u_reverse.input_stage[173]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  856.03  878.37  -22.34 (VIOLATED)
    u_engine.u_reverse.input_stage[170]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  832.13  846.93  -14.80 (VIOLATED)
    u_engine.u_reverse.input_stage[169]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  839.08  852.54  -13.46 (VIOLATED)
    u_engine.u_forward.input_stage[225]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  845.46  838.81    6.66 (MET)

Synthesis of ``timing-5``: 98,312 cells, 11,691 um2, 12,399 flops, no SLVT.

``timing-6`` ten worst endpoints: ``st_wdata[438]`` +13.6, ``st_wdata[471]`` +30.3,
``st_wdata[470]`` +31.2, ``u_reverse.input_stage[152]`` +31.4, then further ``st_wdata``
bits and the writer's ``half_busy`` and ``order_count`` from ``out_ready`` at +32 to +40 ps.
The state write data comes from the write queue's ``entry1_valid`` through a 768-bit select
with seven buffer levels; per-macro copies of the queue's controls are the next fix if the
tree takes the margin.

Open
----

- The placed report still lists slew misses on a few repair buffers (worst 431 ps against
  320 ps at ``place17241/A``); timing repair after the clock tree has to clear them.
- These are figures with ideal clocks. The first clock tree (on older RTL) showed 291 ps of
  skew and WNS -362 ps, so the tree is the next work.
- ``runs/layout_placed.png`` is ``timing-5``'s placed database, drawn by ``make picture``'s
  commands (``flow/layout_picture.tcl``, then ImageMagick).
