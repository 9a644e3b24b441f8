# Ulva-FEC

Ulva-FEC (`ulva_fec`) is the short-block decoder of a 5G base-station baseband chip: NR base
graph 2 LDPC up to lifting size 128 and polar codes up to 1,024 bits, decoded by belief
propagation on one array of 32 lanes. It is a flat hard block on ASAP7 with ten SRAM macros,
clocked at 1.1 GHz (909 ps at SS, 0.63 V, 100 C), with an APB register file on a 100 MHz clock.
Revision A0 is the spare-cell base tapeout and B1 a metal-only respin.

![Routed layout of run base-13h, supply nets hidden](runs/layout_routed.png)

The specification is `doc/plan.rst` (algorithm, layout of data, implementation) and
`doc/interface.rst` (ports, formats, registers, timing at the ports). `doc/design_review.rst`
keeps the review findings and the tests that cover them, `doc/respin.rst` the B1 respin and
`doc/integration.rst` the notes for the chip team.

## Targets and results

Figures come from run `base-13h` unless the row names another; `runs/README.rst` lists every
run. Run base-13 is one `make signoff SIGNOFF_FLAGS=--record` from a clean worktree of 9fccc9b
with an empty build folder: synthesis to GDS, the post-route timing ECO, the views, A0's
sign-off and own checks, and B1's ECO, sign-off and base-layer XOR, with no step by hand
(`runs/signoff_base13.rst`). Run base-13h takes base-13's routed ECO database through the hold
repair that the ECO now ends with (8e83187) and then through every later step of `make
signoff`, given by hand from a worktree of 8e83187 (`runs/signoff_base13h.rst`). Both
sign-offs of base-13h are kept in `runs/signoff.csv`. Timing is at SS for setup (FF added for hold), with scan flops, 5%
derates and 27 ps of setup and 8 ps of hold uncertainty.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS | 909 ps | met: WNS +3.5 ps at SS, +132.6 ps at TT, +182.8 ps at FF | sign-off slack |
| hold at SS, TT and FF | no negative slack | met: +0.3 ps at SS, +6.3 ps at TT, +3.1 ps at FF, in both modes | sign-off slack |
| signal slew | at most 320 ps at SS | met in both modes at every corner (base-11 had one pin at 336.4 ps) | sign-off electrical |
| clock slew | at most 60 ps at TT | passes | sign-off clocks |
| port-register skew | within 45.5 ps of the mean arrival | passes | sign-off clocks |
| clock tree | at most 50 ps of routed register skew at SS (plan, Clock trees) | **80.8 ps on `clk`**, 45.0 ps on `pclk`; latest `clk` sink 483.1 ps against 500 ps | `6_final_clocks_slow.log`, `runs/clock_tree.rst` |
| LDPC iteration, Zc 128, 42 rows | at most 1,650 cycles | 1,610 cycles | bench run `workload` |
| polar iteration, N 1,024 | at most 704 cycles | 616 cycles | bench run `workload` |
| planned size | 100,000 cells (1.5 times allowed) | 99,471 cells after synthesis | sign-off size |
| outline | 1.6:1, at most 60,500 um2 | 311.04 x 194.40 um, 60,466 um2, 1.600 | sign-off goals |
| SLVT share | at most 28% of cells | 0.20% | own check `check_vt` |
| spare cells | about 2% of cell area, a group in every 25 um square | 0 misses | own check `check_spares` |
| routing | M1 to M7, no violation | 0 router violations after the ECO's route; routing, DRC and LVS pass | sign-off |
| IR drop | within 3% per rail | 1.69% on VDD, 1.78% on VSS (static, workload activity, SRAM power from the plan) | sign-off ir |
| power | -- | 111.7 mW | sign-off power |
| cell area | -- | 14,556 um2 of standard cells, wire 1.19 m | sign-off figures |
| testbench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | pass: 16 of 16, 3 of 3, 2 of 2 items; on the mended RTL with the final bench, 29 of 30 and 19 of 20 caught, lines 99.2% and branches 98.3% (survivors 19 and 102, with 97 set aside, `runs/mutant_survivors.rst`) | sign-off; function run of 88450a4 |
| own checks | every check passes | pass, 68 items (floorplan and scan, Vt, spares, scan shift, four-state reset on two netlists and the RTL, RTL equivalence against the freeze) | `make own-checks` in the make |
| whole sign-off, A0 | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | record of base-13h |
| whole sign-off, B1 | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (frozen, routing, DRC and LVS among them) | record of base-13h |
| B1 base-layer XOR | zero differences | PASS, no difference below M1 on 18 layers | `make check-base-xor` |
| make signoff within 6 hours | 6 h | **not met**: 6 h 49 min (A0's verdict at 6 h 3 min; B1's sign-off, which starts after A0's views, is the tail), and the hold repair adds 2.5 min | base-13, `runs/machine_time.rst` |

## Status

Both revisions pass the whole sign-off on run base-13h (SIGNOFF PASS for A0 and for B1), and
the own checks and B1's base-layer XOR pass. Run base-13h is base-13's routed ECO database
taken through the hold repair that the timing ECO now ends with, and the steps after it were
given by hand, so one `make signoff` from a clean checkout of this flow has not yet given that
verdict. The release bars (`make release`) pass on base-13h for both revisions (SIGNOFF PASS,
A0 29 checks and B1 30, the record within 2% of `runs/signoff.csv`). Release 1.0 is not named
until a clean `make signoff` gives the same verdict.

The figures above are of run base-13h (`runs/signoff_base13h.rst`). Run base-13, one `make
signoff` from a clean checkout of 9fccc9b with the RTL of the crossing mend of 11eebbd (section
RTL freeze), made every step before the hold repair (`runs/signoff_base13.rst`).

- Closed: specification, interface specification and review table; reference model and
  generated cases; RTL at 32 lanes, frozen; testbench, coverage and mutants; constraints by
  mode; the flow to GDS with scan, spare cells, floorplan, power grid and clock trees; the
  post-route timing ECO; the own checks; B1's patch, ECO and sign-off configuration; hand-off
  views; integration and respin notes. The slew miss of base-11 is closed: the long-wire
  split of the ECO now takes every net whose slew grows along its wire by at least half, and
  base-13h has no load over 320 ps.
- Closed, hold: the ECO's route can move a short path's hold by several ps after its repair
  session (base-13: +5.0 to -1.9 ps at FF on one scan hop), so the ECO ends with a hold repair
  on the routed database's own extraction (`flow/eco_hold.tcl`). It swaps cells of each path
  under 2 ps at SS or FF to their RVT twins, which keep every wire, and stops the flow if a miss
  is left. On base-13 it swapped the hop's two hold buffers, and FF hold is +3.1 ps.
  `signoff/pending` is empty.
- Open, clock tree: `clk` spreads 80.8 ps over its registers against the plan's 50 ps budget
  (84.0 ps in base-11); its latest sink, at 483.1 ps, is now within the 500 ps insertion
  budget. Sign-off's clock checks pass. Three attempts are recorded in
  `runs/clock_tree.rst` (lane-group gates cloned by region, long leaves kept from slowing,
  the second balancing after the SRAMs); the cause left is long tree wires whose routed delay
  the tree's estimate misses by about 50 ps.
- Open, flow: the B1 route repair moves corner spacing markers at the west pin edge from pass
  to pass rather than converge; its check was clean at pass 8 on base-11, pass 4 on base-13 and base-13h, and pass 2 on base-10g.
- Known weak: the flow's SDC refers each port budget to the register picked when it was
  written, and sign-off to the register at the mean arrival of the finished tree, so port
  paths are timed differently. On base-13h the hold from `scan_in[6]` reads +6.5 ps at SS in
  the flow and +0.3 ps in sign-off, and the hold repair does not see that margin.
- Known weak: mutants 19 and 102 survive and 97 is set aside (17, 102 and 97 in the draw of base-10). Their changes were traced to internal state
  only, with equal port traces in every cycle, and the RTL shows why no port sees them
  (`runs/mutant_survivors.rst`). The bench does not compare outputs in idle cycles, and from an all-ones start the RTL's descriptor queue assertion fires at time 0. `.ci/run`
  on a clean clone of e5a20dd with an empty HOME passed in 33.3 minutes, over the 20-minute
  aim: the mutant check alone took 33 of them (19.9 minutes on 83c8634).

### RTL freeze

The RTL is frozen at commit 6f64de8, the RTL of the routed runs. Two changes came after it.
The first was for a failing own check: Icarus 13 stopped on five lines of the frozen RTL, so the
four-state reset check could not run on the RTL. Commit 0b79855 rewrites those lines, and
`make check-equiv-rtl` proves each changed module equivalent to its frozen copy in both
directions, with unknown values modelled. Later changes to `rtl/` need a reason from a
report, a review or a failing test, named in the commit.

The second is for the worst setup path of the sign-off of run base-7 (`func` mode, SS corner),
`u_engine.eng_half$_SDFFE_PN0P_` to `u_chan_a1.u_ram` at `wd_in[17]`, slack -0.0872 (VIOLATED),
with `u_chan_b0` missing as well. The channel macros were driven through the engine and writer
mux behind their registers, and its select fanned out to both stacks. Each stack now has an
owner flag and its own port registers (ce, we, address, write data) beside it, loaded with the
next values of the engine and the LLR writer, so every SRAM input comes from a register and
latency and access order stay as they were. An assertion in the top level rebuilds the frozen
mux and, in every bench run, compares each channel macro's ce and we in every cycle, its
address while enabled and its data while written. `make check-equiv-rtl` proves the three
retimed files together against the freeze by induction on the same comparison, and every other
changed file on its own as before. On this RTL, `signoff --only lock,design,bench` passes with
unchanged figures (52,523 bench cycles, 1,610 LDPC and 616 polar iteration cycles), coverage
reaches 99.2% of lines and 98.3% of branches, and mutants are caught 29 of 30 and 18 of 20.
Run base-9 took this RTL through the flow to GDS (`runs/route_base9.rst`): the path that called for the change is gone, and the worst setup path now ends on a channel port register's D pin.

The third change, at 11eebbd, mends three faults of the block-done and configuration
crossings (rows F2 to F4 of `doc/design_review.rst`). The block-done edge detector is no longer
masked by a core reset, so a block whose status beat was taken just before one is counted. The
APB reset empties the block-done synchronizer and clears its reference, so a short APB reset
pulse no longer reads as a finished block. The core's configuration copy is reset with the APB
side and loads only on the synchronized toggle, where it loaded the pclk flops unqualified
after every core reset. B1's patch and ECO gates follow. `make check-equiv-rtl` judges the three
mended files against 11eebbd and every other file against the freeze as before.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d was used), which is the
project's only sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD and the
OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, ImageMagick (for `make picture` only) and Python 3.11 with `py3gpp` (the reference model and the
ROM generator import it) and `pytest`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, then side by side `signoff run signoff/ulva_fec.toml --only lock,design,bench,mutants,coverage` and the flow through global placement, with the floorplan and scan check (keep-outs are judged only after detailed placement) and `signoff run --early` on the globally placed database |
| `make bench` | the testbench through `signoff` (lock, design, bench) |
| `make place` | synthesis, floorplan and placement in `build/flow/` |
| `make grt` | global route of the placed design, with the congestion map |
| `make clock-spread` | every clock sink's late arrival at SS and its tree path, summarized by clock, gate and SRAMs (`SPREAD_STAGE=4_cts`, `5_1_grt` or `6_final`) |
| `make rom`, `make cases` | regenerate the BG2 ROM and the test cases from the model |
| `make final` | clock tree, routing, the post-route timing ECO (repair on extracted parasitics, the whole block routed again, then Vt swaps for setup and for hold on the routed result), fill and GDS (detailed routing at `ROUTE_CORES`, 14 threads) |
| `make final-noeco` | the routed database as it was before the timing ECO, finished to GDS as variant `noeco` |
| `make views` | hand-off views: GDS, LEF, Liberty per corner (one corner a session), netlist, SPEF, SDC |
| `make own-checks` | the project's own checks on a variant's final results |
| `make b1` | the B1 patch on a copy of the RTL, and the B1 ECO on the A0 routed database of `FLOW_VARIANT` |
| `make b1-signoff`, `make b1-views` | B1's whole sign-off and base-layer XOR, and its hand-off views |
| `make b1-ready-paths` | slack of the paths through B1's `in_ready` register at SS and FF |
| `make eco-timing` | the post-route timing ECO alone, on the routed database of `FLOW_VARIANT` |
| `make finish-only` | fill, final report and GDS of a routed database, without the timing ECO |
| `make signoff` | the whole flow, `signoff run` and the own checks beside B1's ECO and sign-off, outside CI (`SIGNOFF_FLAGS=--record` keeps the figures) |
| `make release` | the release bars of both revisions, after a recorded `make signoff` |

`.ci/run` installs what the tests need and calls `make ci`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the schedule walk and the generators |
| `tests/cases/` | test inputs and expected outputs generated by the model |
| `tests/unit/` | unit benches of the engine |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings and Tcl: setup, floorplan, pins, power grid, placement, spare cells |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and run records |
