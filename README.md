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
uncertainty. Run `base-7` is the RTL of 0b79855 (equivalent to the frozen 6f64de8) through
flow 9a6b245, finished without its post-route timing ECO (`runs/route_base7.rst`). Run
`base-8` is the present RTL (11edf0a) through the flow of a3855aa without the tree's second
balancing, taken to global route only (`runs/clock_tree.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 909 ps | base-7 routed WNS -87.2 ps, TNS -1,309 ps, 79 endpoints (sign-off); base-8 placed -10.7 ps, at global route -34.4 ps after repair (28 endpoints, worst into a lane adder register), against -56.7 and -67.5 ps on base-7 | `base-7`, `base-8` |
| hold at SS and FF | no negative slack | base-7 routed -88.5 ps (SS), -80.0 ps (FF), on scan shift paths between lanes (sign-off); base-8 at global route +8.2 ps (SS), -21.4 ps (FF) with 7,907 hold buffers from the tree step, against 8,805 on base-7 | `base-7`, `base-8` |
| clock tree | at most 50 ps of routed register skew at SS (plan, Clock trees) | base-7 routed 132.7 ps on `clk` and 143.6 ps on `pclk` at SS; base-8 at global route 77.9 ps on `clk` and 59.2 ps on `pclk` (base-7 there: 114.5 and 149.1), insertion up to 475 ps, worst clock slew 78.6 ps at SS | `base-7`, `base-8`, `runs/clock_tree.rst` |
| LDPC iteration, Zc 128, 42 rows | at most 1,650 cycles | 1,610 cycles | bench run `workload` |
| polar iteration, N 1,024 | at most 704 cycles | 616 cycles | bench run `workload` |
| planned size | 100,000 cells (1.5 times allowed) | 98,943 cells after synthesis | `base-8` |
| outline | 1.6:1, 47% at floorplan | 311.04 x 194.40 um (1.600); 48.4% at floorplan with scan flops, macros and taps | `check_floorplan` on `base-7` |
| SLVT share | at most 28% of cells | 0% on the routed netlist | `check_vt` on `base-7` |
| spare cells | about 2% of cell area, a group in every 25 um square | 1.82% of the other standard-cell area on the routed database, every free 25 um square covered, spare flops in the chains | `check_spares` on `base-7` |
| global-route overflow | 0 | 0 | `base-7` |
| testbench | every run passes | 12 runs, 16 of 16 items (A0); 12 runs under `+revision=B1` pass on the patched RTL | `signoff --only bench` |
| coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches, no exclusions | `signoff --only coverage` on the RTL of 11edf0a |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (one proved equivalent) | `signoff --only mutants` on the RTL of 11edf0a with case `rotation_z60` |
| signal routing | M1 to M7 | M2 to M7 used, nothing above; 0 router violations after 7 iterations; no antenna violation; 845 slew misses at SS | `base-7` |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks and electrical miss (open under `signoff/pending`); every measured item of grid, lvs, routing, ir and drc passed, and those failed only on stale base-4 rows, since removed; 21 checks passed; power 112.3 mW | `runs/signoff_base7.rst` |
| IR drop | within 3% per rail | 1.70% on VDD, 1.79% on VSS (static, workload activity, SRAM power from the plan) | `signoff` ir on `base-7` |
| B1 base-layer XOR | zero differences | PASS on 17 base layers, B1 built on the routed A0 of run base-7 | `runs/b1_trial_base7.rst` |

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
  timing ECO (`runs/route_base7.rst`). The hand-off views of that database were written
  with `make views -o final FLOW_VARIANT=noeco` (one session for each corner).
- Sign-off: the whole `signoff run --record` of A0 on base-7 (`runs/signoff_base7.rst`,
  figures in `runs/signoff.csv`) gave SIGNOFF OPEN with 24 checks passed: grid, lvs,
  routing, ir (1.70% on VDD, 1.79% on VSS), drc, goals (outline 60,466 um2, 1.600) and the
  function checks. Power was 112.3 mW. It misses slack (setup -87.2 ps at SS, hold
  -88.5 ps at SS and -80.0 ps at FF), clocks (port-register skew and clock slew) and
  electrical (845 slew misses at SS), each standing in `signoff/pending` with its figure.
  The cause of most timing misses was 133 ps of routed register skew on `clk`
  (`runs/clock_tree.rst`).
- Closure work since base-7, not yet routed: the channel SRAM inputs come from port
  registers beside each stack (11edf0a, for base-7's worst setup path); the flow balances
  the clock tree after it is built and restitches the scan chains by leaf buffer; repair
  aims 30% under the slew limit; the post-route ECO no longer extracts in the router's
  session, which caused base-7's 1.56 million markers (`runs/route_base7.rst`). Run base-8
  takes these to global route (figures below and in `runs/clock_tree.rst`).
- Own checks: `make own-checks FLOW_VARIANT=noeco` (scripts of 02b914c) on the base-7
  database passed every check (floorplan and scan, Vt share, spares, scan shift through all eight chains, the
  four-state reset check on the synthesized netlist, the final netlist and the RTL, and
  the equivalence of the rewritten RTL).
- B1: the ECO now routes on the base-7 A0 (the held-wire reader had taken DEF's `TAPER`
  word for a layer). Router 30 to 0 violations in 50 s, no antenna violation, base-layer
  XOR clean on 17 layers, frozen and routing checks pass, and B1 carries A0's slack, clocks
  and electrical misses (`runs/b1_trial_base7.rst`).
- Open: routing of base-8 and its whole sign-off; the timing ECO has not been proved by a
  full route (its detailed route on base-7 had 11,955 violations at 30% of the first pass
  and 44 GB of memory when it was stopped to protect another run); detailed routing takes
  2 h 43 min and 44.6 GB (`runs/machine_time.rst`), so one `make signoff` takes about
  7 hours against the 6-hour aim.
- Known weak: three mutants survive that change nothing at the ports (a channel macro
  enabled without use, a lane group's clock gate held open, a totals read without use). The
  bench may not look inside the design, so only the sign-off's own analyses could settle
  them.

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
