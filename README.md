# Ulva-FEC

Ulva-FEC (`ulva_fec`) is the short-block decoder of a 5G base-station baseband chip: NR base
graph 2 LDPC up to lifting size 128 and polar codes up to 1,024 bits, decoded by belief
propagation on one array of 32 lanes. It is a flat hard block on ASAP7 with ten SRAM macros,
clocked at 1.1 GHz (909 ps at SS, 0.63 V, 100 C), with an APB register file on a 100 MHz clock.
Revision A0 is the spare-cell base tapeout and B1 a metal-only respin.

![Routed layout of run base-7, supply nets hidden](runs/layout_routed.png)

The specification is `doc/plan.rst` (algorithm, layout of data, implementation) and
`doc/interface.rst` (ports, formats, registers, timing at the ports). `doc/design_review.rst`
keeps the review findings and the tests that cover them.

## Targets and results

Figures come from the runs named; `runs/README.rst` lists every run. Timing is at SS for
setup (FF added for hold), with scan flops, 5% derates and 27 ps of setup and 8 ps of hold
uncertainty. Run `base-7` is the present RTL (0b79855, equivalent to the frozen 6f64de8)
through the committed flow, finished without its post-route timing ECO (`runs/route_base7.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 909 ps | routed WNS -87.2 ps, TNS -1,309 ps, 79 endpoints (sign-off); placed -56.7 ps, at global route -67.5 ps after repair | `base-7` |
| hold at SS and FF | no negative slack | routed -88.5 ps (SS), -80.0 ps (FF), on scan shift paths between lanes (sign-off) | `base-7` |
| clock tree | built from the plan | routed register skew 132.7 ps on `clk` and 143.6 ps on `pclk` at SS, 123.4 and 107.7 ps at FF; insertion up to 481 ps on `clk` at SS; SRAMs 41 ps apart | `base-7`, `runs/clock_tree.rst` |
| LDPC iteration, Zc 128, 42 rows | at most 1,650 cycles | 1,610 cycles | bench run `workload` |
| polar iteration, N 1,024 | at most 704 cycles | 616 cycles | bench run `workload` |
| planned size | 100,000 cells (1.5 times allowed) | 98,827 cells after synthesis | CI trial 2 |
| outline | 1.6:1, 47% at floorplan | 311.04 x 194.40 um (1.600); 48.4% at floorplan with scan flops, macros and taps | `check_floorplan` on `base-7` |
| SLVT share | at most 28% of cells | 0% on the routed netlist | `check_vt` on `base-7` |
| spare cells | about 2% of cell area, a group in every 25 um square | 1.82% of the other standard-cell area on the routed database, every free 25 um square covered, spare flops in the chains | `check_spares` on `base-7` |
| global-route overflow | 0 | 0 | `base-7` |
| testbench | every run passes | 12 runs, 16 of 16 items (A0); 12 runs under `+revision=B1` pass on the patched RTL | `signoff --only bench` |
| coverage | 90% of lines and branches | 99.1% of lines, 98.3% of branches, no exclusions | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | `signoff --only mutants` after the B1 bench runs were added |
| signal routing | M1 to M7 | M2 to M7 used, nothing above; 0 router violations after 7 iterations; no antenna violation; 845 slew misses at SS | `base-7` |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks and electrical miss (open under `signoff/pending`); every measured item of grid, lvs, routing, ir and drc passed, and those failed only on stale base-4 rows, since removed; 21 checks passed; power 112.3 mW | `runs/signoff_base7.rst` |
| IR drop | within 3% per rail | 1.70% on VDD, 1.79% on VSS (static, workload activity, SRAM power from the plan) | `signoff` ir on `base-7` |
| B1 base-layer XOR | zero differences | PASS on 17 base layers, B1 built on the routed A0 of run base-4; the B1 ECO stops on the A0 of base-7 | `runs/b1_trial_base4.rst`, `runs/route_base7.rst` |

## Status

The design is **not signed off**. What stands, from the commit that carries this README:

- Closed: specification, interface specification and review table; reference model and
  generated cases; full RTL at 32 lanes; testbench (12 runs in A0, 12 under B1) with mutants
  and coverage passing; constraints by mode passing `signoff --early`; flow through clock
  tree and global route with scan flops, spare cells, the designed floorplan, power grid and
  clock trees; the project's own checks, each seen to fail on spoiled inputs
  (`make check-bad-inputs`); the B1 RTL patch, ECO script and sign-off configuration.
- Routed: run `base-7` (flow 9a6b245: the grid joined M6 to M9 through M7 straps, ten M4
  tracks between the stacked SRAMs, a wide rule on the clock trunks) routed with 0 router
  violations and no antenna violation, and was finished to GDS without its post-route
  timing ECO. The ECO was stopped in its detailed route, which reported 1.56 million
  markers around one spot at 30% of its first pass (`runs/route_base7.rst`). The hand-off
  views of that database were written with `make views -o final FLOW_VARIANT=noeco` (one
  session for each corner).
- Sign-off: in the whole `signoff run` of A0 on base-7 (`runs/signoff_base7.rst`) every
  measured item of grid, lvs, routing, ir and drc passed (IR drop 1.70% on VDD and 1.79% on
  VSS, no power-grid DRC marker left); those five failed only on their stale base-4 rows in
  `signoff/pending`, which are now removed. Power was 112.3 mW. It misses slack
  (setup -87.2 ps at SS, hold -80.0 ps at FF), clocks (port-register skew and clock slew)
  and electrical (845 slew misses at SS). Every miss stands in `signoff/pending` with its
  figure. The cause of most of the timing misses is routed register skew of 133 ps on
  `clk`. `runs/signoff.csv` still holds the figures of the recorded base-4 run.
- Own checks: `make own-checks FLOW_VARIANT=noeco` on the base-7 database passed every
  check (floorplan and scan, Vt share, spares, scan shift through all eight chains, the
  four-state reset check on the synthesized netlist, the final netlist and the RTL, and
  the equivalence of the rewritten RTL).
- Open: the timing ECO on the routed database, the B1 ECO on the base-7 A0 (it stops with
  signal 11 in the incremental global route there, and passed on base-4 with five corner
  spacing misses against held wires, `doc/respin.rst`), and a recorded sign-off run of
  base-7.
- Known weak: the mutants check passes at 27 of 30 against a bar of 26.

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
Synthesis and the flow have not been run on it yet, so its timing is not measured.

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
| `make final` | clock tree, routing, the post-route timing ECO, fill and GDS |
| `make final-noeco` | the routed database as it was before the timing ECO, finished to GDS as variant `noeco` |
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
