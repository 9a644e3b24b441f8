# Ulva-FEC

Ulva-FEC (`ulva_fec`) is the short-block decoder of a 5G base-station baseband chip: NR base
graph 2 LDPC up to lifting size 128 and polar codes up to 1,024 bits, decoded by belief
propagation on one array of 32 lanes. It is a flat hard block on ASAP7 with ten SRAM macros,
clocked at 1.1 GHz (909 ps at SS, 0.63 V, 100 C), with an APB register file on a 100 MHz clock.
Revision A0 is the spare-cell base tapeout and B1 a metal-only respin.

![Routed layout of run base-9, supply nets hidden](runs/layout_routed.png)

The specification is `doc/plan.rst` (algorithm, layout of data, implementation) and
`doc/interface.rst` (ports, formats, registers, timing at the ports). `doc/design_review.rst`
keeps the review findings and the tests that cover them, `doc/respin.rst` the B1 respin and
`doc/integration.rst` the notes for the chip team.

## Targets and results

Figures come from the runs named; `runs/README.rst` lists every run. Timing is at SS for
setup (FF added for hold), with scan flops, 5% derates and 27 ps of setup and 8 ps of hold
uncertainty. Run `base-9` is the present RTL (11edf0a) with the placement of base-8 and the
tree step and global route of base-8b (flow of a3855aa), detailed-routed at 8 threads and
finished without the post-route timing ECO (`runs/route_base9.rst`). Its whole sign-off ran
from a clean checkout of 83163da with `--record` (`runs/signoff.csv`). B1 is built on that
database (`runs/b1_base9.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 909 ps | A0 WNS -82.2 ps, TNS -4,964 ps, 247 endpoints (sign-off; base-7 -87.2 ps, 79 endpoints) | `base-9` |
| hold at SS, TT and FF | no negative slack | -30.2 ps (SS, 3 endpoints), -45.6 ps (TT), -53.0 ps (FF, 33 endpoints), on scan inputs of lane flops (sign-off; base-7 -88.5 and -80.0 ps, 385 endpoints) | `base-9` |
| clock tree | at most 50 ps of routed register skew at SS (plan, Clock trees) | 110.2 ps on `clk` (1st to 99th percentile 46.9 ps; 49 late sinks under clock gate 1), 57.1 ps on `pclk`, latest sink 541.9 ps (base-7 132.7 and 143.6 ps) | `base-9`, `runs/clock_tree.rst` |
| port-register skew | within 45.5 ps of the mean arrival | passes (sign-off) | `base-9` |
| clock slew | at most 60 ps at TT | 63.7 ps at one lane flop (sign-off) | `base-9` |
| signal slew | at most 320 ps at SS | 2 pins over, worst 335 ps (sign-off; base-7 845 pins) | `base-9` |
| LDPC iteration, Zc 128, 42 rows | at most 1,650 cycles | 1,610 cycles | bench run `workload` |
| polar iteration, N 1,024 | at most 704 cycles | 616 cycles | bench run `workload` |
| planned size | 100,000 cells (1.5 times allowed) | 98,943 cells after synthesis (sign-off size) | `base-9` |
| outline | 1.6:1, at most 60,500 um2 | 311.04 x 194.40 um, 60,466 um2, 1.600 (sign-off goals) | `base-9` |
| SLVT share | at most 28% of cells | 0% on the routed netlist | `check_vt` on `base-9` |
| spare cells | about 2% of cell area, a group in every 25 um square | every free 25 um square covered, spare flops in the chains, 0 misses | `check_spares` on `base-9` |
| global-route overflow | 0 | 0 | `base-9` |
| routing | M1 to M7, no violation | M2 to M7 used; 0 router violations after 6 iterations; routing check and DRC pass (sign-off) | `base-9` |
| IR drop | within 3% per rail | 1.70% on VDD, 1.78% on VSS (static, workload activity, SRAM power from the plan) | `signoff` ir on `base-9` |
| power | -- | 111.8 mW (sign-off power) | `base-9` |
| testbench | every run passes | 12 runs, 16 of 16 items (A0); 12 runs under `+revision=B1` | `signoff` bench on `base-9` and its B1 |
| coverage | 90% of lines and branches | passes, 3 of 3 items | `signoff` coverage on `base-9` |
| mutants | 26 of 30 and 14 of 20 | passes, 2 of 2 items; survivors 17 and 97 listed below | `signoff` mutants on `base-9` |
| whole sign-off, A0 | SIGNOFF PASS | **SIGNOFF OPEN**, 25 checks passed; open: slack, clocks, electrical (rows in `signoff/pending`) | `runs/route_base9.rst` |
| whole sign-off, B1 | SIGNOFF PASS | **SIGNOFF FAIL**, 25 checks passed; routing fails on two corner spacing misses between ECO wires and held A0 wires; slack, clocks and electrical carry A0's misses with A0's figures | `runs/b1_base9.rst` |
| B1 base-layer XOR | zero differences | PASS on 17 base layers (B1 on base-9) | `make check-base-xor` |
| make signoff within 6 hours | 6 h | not met: detailed route alone 3 h 12 min (`runs/machine_time.rst`) | `base-9` |

## Status

The design is **not signed off**, and release 1.0 is not named: no clean `make signoff` has
given SIGNOFF PASS. What stands, from the commit that carries this README:

- Closed: specification, interface specification and review table; reference model and
  generated cases; full RTL at 32 lanes; testbench (12 runs in A0, 12 under B1) with mutants
  and coverage passing; constraints by mode passing `signoff --early`; the flow to GDS with
  scan flops, spare cells, the designed floorplan, power grid and balanced clock trees; the
  project's own checks, each seen to fail on spoiled inputs (`make check-bad-inputs`); the B1
  RTL patch, ECO script and sign-off configuration; hand-off views of A0 (`make views`).
- A0, run base-9: routed with 0 router violations. The whole sign-off gave SIGNOFF OPEN with
  25 checks passed (grid, lvs, routing, drc, ir, power, goals, equivalence, gate-level
  simulation and the function checks among them). Open: setup -82.2 ps at SS into the channel
  port registers, hold -53.0 ps at FF on 33 scan inputs, one clock pin at 63.7 ps of slew at
  TT, two signal pins over the slew limit. Against base-7 the port-register skew now passes,
  slew misses fell from 845 to 2, hold endpoints from 385 to 33.
- Own checks: `make own-checks FLOW_VARIANT=base9` passed every check (floorplan and scan,
  Vt share, spares, scan shift through all eight chains, the four-state reset check on the
  synthesized netlist, the final netlist and the RTL, and the equivalence of the rewritten
  RTL against the freeze).
- Post-route timing ECO: on base-9 it inserted 104 hold buffers for 51 endpoints, 2 buffers
  on 5 slew misses, and for setup resized 82 cells, cloned 11, swapped pins on 28 and split 7
  loads (setup -82.2 to -4.5 ps at SS in its own session, on estimated wires for the changed
  nets), touching 458 nets.
  It now routes only those nets with every other net held and rebuilds the grid to the
  committed one, but the nets lie all over the die, so its route needs about as much memory
  and time as a full route (`runs/machine_time.rst`). Its route stalled at 43 violations in
  the stubborn passes and was stopped, so it has no routed database (`runs/eco_base9.rst`).
- B1 on base-9: the ECO (spare group `0_1`, 45 pin edits) routed 34 to 0 router violations in
  17.6 minutes, the base-layer XOR is clean on 17 layers, and the B1 views were written. Its
  sign-off fails routing on two corner spacing misses between new and held wires, which are
  not yet fixed (`doc/respin.rst`), and carries A0's misses. The `in_ready` paths meet at SS
  and FF against the port's 360 ps (register to pin +291.1 ps setup at SS, +94.6 ps hold at
  FF; `runs/b1_base9.rst`).
- Open: the clock tree is more than twice its 50 ps budget on routed parasitics (three
  attempts recorded in `runs/clock_tree.rst`, the tail under gate 1 found); the setup path
  into the channel port registers; detailed routing takes 3 h 12 min and 44.9 GB, so one
  `make signoff` takes about 7 hours against the 6-hour aim; a V1 cut every 0.54 um on the
  rails (cb4b23c) cut the router's memory by about 12 GB in a probe and takes effect from
  the next floorplan.
- Known weak: mutants survive that change nothing at the ports (survivors 17 and 97 of the
  base-9 run: a lane group's clock gate held open, and a constant in the LDPC walk's
  remainder logic). The bench may not look inside the design, so only the sign-off's own
  analyses could settle them.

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
| `make final` | clock tree, routing, fill and GDS (detailed routing at `ROUTE_CORES`, 14 threads); the post-route timing ECO is not a step of it |
| `make final-noeco` | the routed database as it was before the timing ECO, finished to GDS as variant `noeco` |
| `make views` | hand-off views: GDS, LEF, Liberty per corner (one corner a session), netlist, SPEF, SDC |
| `make own-checks` | the project's own checks on a variant's final results |
| `make b1` | the B1 patch on a copy of the RTL, and the B1 ECO on the A0 routed database of `FLOW_VARIANT` |
| `make b1-signoff`, `make b1-views` | B1's whole sign-off and base-layer XOR, and its hand-off views |
| `make b1-ready-paths` | slack of the paths through B1's `in_ready` register at SS and FF |
| `make finish-only` | fill, final report and GDS of a routed database, without the timing ECO |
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
