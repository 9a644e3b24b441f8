# Ulva-FEC

Ulva-FEC (`ulva_fec`) is the short-block decoder of a 5G base-station baseband chip: NR base
graph 2 LDPC up to lifting size 128 and polar codes up to 1,024 bits, decoded by belief
propagation on one array of 32 lanes. It is a flat hard block on ASAP7 with ten SRAM macros,
clocked at 1.1 GHz (909 ps at SS, 0.63 V, 100 C), with an APB register file on a 100 MHz clock.
Revision A0 is the spare-cell base tapeout and B1 a metal-only respin.

![Routed layout of run base-4, supply nets hidden](runs/layout_routed.png)

The specification is `doc/plan.rst` (algorithm, layout of data, implementation) and
`doc/interface.rst` (ports, formats, registers, timing at the ports). `doc/design_review.rst`
keeps the review findings and the tests that cover them.

## Targets and results

Figures come from the runs named; `runs/README.rst` lists every run. Timing is at SS for
setup (FF added for hold), with scan flops, 5% derates and 27 ps of setup and 8 ps of hold
uncertainty. Run `base-4` is the present RTL (6f64de8) through the committed flow.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 909 ps | routed WNS -74.8 ps, TNS -2,391 ps (flow's extraction); placed +13.6 ps, after the tree +3.0 ps, at global route -46.0 ps | `base-4` |
| hold at SS and FF | no negative slack | routed -79.4 ps (SS), -91.2 ps (FF); after the tree +12.4 ps (SS), +6.5 ps (FF) | `base-4` |
| clock tree | built from the plan | routed register skew 143.5 ps on `clk` and 166.2 ps on `pclk` at SS; 99.7 ps on `clk` with placement parasitics; SRAMs 40 to 55 ps ahead of the registers | `base-4`, `runs/clock_tree.rst`, `runs/route_base4.rst` |
| LDPC iteration, Zc 128, 42 rows | at most 1,650 cycles | 1,610 cycles | bench run `workload` |
| polar iteration, N 1,024 | at most 704 cycles | 616 cycles | bench run `workload` |
| planned size | 100,000 cells (1.5 times allowed) | 98,827 cells after synthesis | CI trial 2 |
| outline | 1.6:1, 47% at floorplan | 311.04 x 194.40 um (1.600); 48.4% at floorplan with scan flops, macros and taps | `check_floorplan` on `base-4` |
| SLVT share | at most 28% of cells | 0% after the tree (LVT, six RVT cells) | `base-4` |
| spare cells | about 2% of cell area, a group in every 25 um square | 1.99% in 68 groups at placement, every free 25 um square covered; 1.6% of the larger cell area after the tree and repair | `check_spares` on `timing-5`, stand-in run of the own checks |
| global-route overflow | 0 | 0 | `base-4` |
| testbench | every run passes | 12 runs, 16 of 16 items (A0); 12 runs under `+revision=B1` pass on the patched RTL | `signoff --only bench` |
| coverage | 90% of lines and branches | 99.1% of lines, 98.3% of branches, no exclusions | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | `signoff --only mutants` after the B1 bench runs were added |
| signal routing | M1 to M7 | M2 to M7 used, nothing above; 4 router violations left (M4 spacing at the SRAM stacks); no antenna violation; 630 slew misses | `base-4 final` |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass, 8 fail (grid, routing, ir, drc, lvs, slack, clocks, electrical); power 112.6 mW; IR drop not measured (stopped on the lead ties) | `runs/signoff_base4.rst` |
| B1 base-layer XOR | zero differences | PASS on 17 base layers, B1 built on the routed A0 of run base-4 (not the final A0) | `runs/b1_trial_base4.rst` |

## Status

The design is **not signed off**. What stands, from the commit that carries this README:

- Closed: specification, interface specification and review table; reference model and
  generated cases; full RTL at 32 lanes; testbench (12 runs in A0, 12 under B1) with mutants
  and coverage passing; constraints by mode passing `signoff --early`; flow through clock
  tree and global route with scan flops, spare cells, the designed floorplan, power grid and
  clock trees; the project's own checks, each seen to fail on spoiled inputs
  (`make check-bad-inputs`); the B1 RTL patch, ECO script and sign-off configuration.
- Routed: run `base-4` has a routed database and GDS (WNS -74.8 ps, hold -91.2 ps at FF,
  4 router violations, 630 slew misses). `runs/route_base4.rst` gives the causes: clock
  nets routed at single width below the M5 estimate that the trees were built against, and
  abutting SRAMs in the stacks.
- Sign-off: the first whole `signoff run` of A0 on that database ended SIGNOFF FAIL with
  20 checks passed and 8 failed: grid, routing, ir, drc, lvs, slack, clocks and electrical
  (`runs/signoff_base4.rst`). Every miss stands in `signoff/pending`.
- Open: runs `base-5` and `base-6` (commit 9a6b245: the grid joined M6 to M9 through M7
  straps, ten M4 tracks between the stacked SRAMs, a wide rule on the clock trunks and the
  post-route timing ECO) have not reached a routed database. Both gave 0 global-route overflow
  with -67.5 ps of setup and -74.7 ps of hold at SS after the repair at global route; base-5's
  detailed route ended when its machine stopped, and base-6 was in its detailed route when
  this README was written (`runs/route_base5.rst`). The timing ECO and the new grid are
  therefore not yet shown on a routed database. Also open: the B1 ECO on the new A0 (tried on
  base-4 only, `doc/respin.rst`, five corner spacing misses against held wires) and the
  hand-off views (`make views`, written, not yet run).
- Known weak: the mutants check passes at 27 of 30 against a bar of 26.

### RTL freeze

The RTL is frozen at commit 6f64de8, the RTL of the routed runs. One change came after it,
for a failing own check: Icarus 13 stopped on five lines of the frozen RTL, so the four-state
reset check could not run on the RTL. Commit 0b79855 rewrites those lines, and
`make check-equiv-rtl` proves each changed module equivalent to its frozen copy in both
directions, with unknown values modelled. Later changes to `rtl/` need a reason from a
report, a review or a failing test, named in the commit.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d was used), which is the
project's only sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD and the
OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, ImageMagick (for `make picture` only) and Python 3.11 with `py3gpp` (the reference model and the
ROM generator import it) and `pytest`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run signoff/ulva_fec.toml --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan and scan check and `signoff run --early` on the placed database |
| `make bench` | the testbench through `signoff` (lock, design, bench) |
| `make place` | synthesis, floorplan and placement in `build/flow/` |
| `make grt` | global route of the placed design, with the congestion map |
| `make rom`, `make cases` | regenerate the BG2 ROM and the test cases from the model |
| `make final` | clock tree, routing, the post-route timing ECO, fill and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner (one corner a session), netlist, SPEF, SDC |
| `make own-checks` | the project's own checks on a variant's final results |
| `make b1` | the B1 patch on a copy of the RTL, and the B1 ECO on the A0 routed database |
| `make signoff` | the whole flow, `signoff run`, the own checks and B1's sign-off, outside CI |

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
