# Ulva-FEC

Ulva-FEC (`ulva_fec`) is the short-block decoder of a 5G base-station baseband chip: NR base
graph 2 LDPC up to lifting size 128 and polar codes up to 1,024 bits, decoded by belief
propagation on one array of 32 lanes. It is a flat hard block on ASAP7 with ten SRAM macros,
clocked at 1.1 GHz (909 ps at SS, 0.63 V, 100 C), with an APB register file on a 100 MHz clock.
Revision A0 is the spare-cell base tapeout and B1 a metal-only respin.

![Routed layout of run base-10e, supply nets hidden](runs/layout_routed.png)

The specification is `doc/plan.rst` (algorithm, layout of data, implementation) and
`doc/interface.rst` (ports, formats, registers, timing at the ports). `doc/design_review.rst`
keeps the review findings and the tests that cover them, `doc/respin.rst` the B1 respin and
`doc/integration.rst` the notes for the chip team.

## Targets and results

Figures come from the runs named; `runs/README.rst` lists every run. Timing is at SS for
setup (FF added for hold), with scan flops, 5% derates and 27 ps of setup and 8 ps of hold
uncertainty. Run `base-10` is the present RTL (11edf0a) taken from synthesis to GDS by
`make route` and `make final` from a clean worktree of 0dc37d0 (`runs/route_base10.rst`).
Run `base-10e` is base-10 after the post-route timing ECO of 5c240bf (`make eco-timing`,
`runs/eco_base10.rst`); its whole sign-off ran from a clean worktree of 5c240bf with
`--record` (`runs/signoff.csv`), and B1 is built on it (`runs/b1_base10.rst`). Run `base-10g`
is base-10 after the reworked timing ECO of 22ac2b7 and 965c4fe (setup repair by sizing and
SLVT swaps only, long wires split, Vt swaps on the routed result; `runs/eco_base10.rst`); its
whole sign-off ran from a clean worktree of 965c4fe with `--record`, and B1 is built on it.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 909 ps | met: WNS +4.6 ps at SS, +121.5 ps at TT (sign-off slack 42 of 42; base-10 -60.0 ps, base-10e -49.0 ps) | `base-10g` |
| hold at SS, TT and FF | no negative slack | met, +4.4 ps at FF, +9.8 ps at TT, +12.2 ps at SS (sign-off; base-10 -45.3 ps at FF) | `base-10g` |
| clock tree | at most 50 ps of routed register skew at SS (plan, Clock trees) | 84.4 ps on `clk`, 40.9 ps on `pclk`, latest sink 556.3 ps (base-10e 83.7 and 40.9 ps) | `base-10g`, `runs/clock_tree.rst` |
| port-register skew | within 45.5 ps of the mean arrival | passes (sign-off) | `base-10g` |
| clock slew | at most 60 ps at TT | passes (sign-off; 61.2 ps on base-10 before the ECO upsized five leaf buffers) | `base-10g` |
| signal slew | at most 320 ps at SS | 8 pins over at SS (7 at TT and FF), worst 338 ps, all on one net of 15 loads that the ECO did not split (sign-off; base-10 26 pins, base-10e 5) | `base-10g` |
| LDPC iteration, Zc 128, 42 rows | at most 1,650 cycles | 1,610 cycles | bench run `workload` |
| polar iteration, N 1,024 | at most 704 cycles | 616 cycles | bench run `workload` |
| planned size | 100,000 cells (1.5 times allowed) | 98,943 cells after synthesis (sign-off size) | `base-10` |
| outline | 1.6:1, at most 60,500 um2 | 311.04 x 194.40 um, 60,466 um2, 1.600 (sign-off goals) | `base-10` |
| SLVT share | at most 28% of cells | 0.16% on the routed netlist (the ECO's setup repair; no stage before it had SLVT masters) | `check_vt` on `base-10g` |
| spare cells | about 2% of cell area, a group in every 25 um square | every free 25 um square covered, spare flops in the chains, 0 misses | `check_spares` on `base-10` |
| global-route overflow | 0 | 0 | `base-10` |
| routing | M1 to M7, no violation | M2 to M7 used; 0 router violations after 5 iterations of the ECO's route; routing check, DRC and LVS pass (sign-off) | `base-10g` |
| IR drop | within 3% per rail | 1.70% on VDD, 1.79% on VSS (static, workload activity, SRAM power from the plan) | `signoff` ir on `base-10g` |
| power | -- | 111.6 mW (sign-off power) | `base-10g` |
| testbench | every run passes | 12 runs, 16 of 16 items (A0); 12 runs under `+revision=B1` | `signoff` bench on `base-10` and its B1 |
| coverage | 90% of lines and branches | passes, 3 of 3 items | `signoff` coverage on `base-10` |
| mutants | 26 of 30 and 14 of 20 | passes, 29 of 30 and 18 of 20; survivors 17, 97 and 102 listed below | `signoff` mutants on `base-10` |
| whole sign-off, A0 | SIGNOFF PASS | **SIGNOFF FAIL**, 27 checks passed; failed: electrical only (8 slew pins on one net); slack, hold, clocks, routing, DRC, LVS, IR, power and the function checks pass | `runs/eco_base10.rst`, record of 965c4fe |
| whole sign-off, B1 | SIGNOFF PASS | **SIGNOFF FAIL**, 28 checks passed; failed: electrical only, A0's 8 slew pins; routing, DRC, LVS, frozen and slack pass (B1 on base-10g, record of 965c4fe) | `runs/b1_base10.rst` |
| B1 base-layer XOR | zero differences | PASS on 18 base layers (B1 on base-10g) | `make check-base-xor` |
| make signoff within 6 hours | 6 h | not run as one command; its parts took route 2 h 53 min, timing ECO 1 h 45 min, final 12 to 19 min, views 15 min, then A0 sign-off (54 min) beside B1's ECO and sign-off, about 7 h in all (`runs/machine_time.rst`); `make` now stops the first route after one router pass, which would bring it to about 5 h 45 min, not yet run | `base-10`, `base-10e`, `base-10g` |

## Status

The design is **not signed off**, and release 1.0 is not named: no clean `make signoff` has
given SIGNOFF PASS. What stands, from the commit that carries this README:

- Closed: specification, interface specification and review table; reference model and
  generated cases; full RTL at 32 lanes; testbench (12 runs in A0, 12 under B1) with mutants
  and coverage passing; constraints by mode passing `signoff --early`; the flow to GDS with
  scan flops, spare cells, the designed floorplan, power grid and balanced clock trees; the
  project's own checks, each seen to fail on spoiled inputs (`make check-bad-inputs`); the B1
  RTL patch, ECO script and sign-off configuration; hand-off views of A0 (`make views`).
- A0, run base-10: synthesis to GDS in one run, routed with 0 router violations in 1 h 36 min
  at 14 threads. Its whole sign-off gave SIGNOFF OPEN with 25 checks passed; open were setup
  -60.0 ps at SS, hold -45.3 ps at FF on 31 endpoints, two clock pins at 61.2 ps of slew at TT
  and 26 signal pins over the slew limit (`runs/route_base10.rst`).
- Post-route timing ECO, now a step of `make final` (`runs/eco_base10.rst`): repair on the
  routed database's own extraction (five leaf clock buffers upsized, 15 slew buffers, 132
  hold buffers, 201 cells resized for setup), then the whole block routed again from its
  guides (1 h 34 min, 0 violations). A route of the 553 touched nets alone, with all others
  held, left 290 markers on them and was dropped. On base-10e the whole sign-off gave SIGNOFF
  FAIL with 25 checks passed: hold is met (+1.6 ps at FF), the clock slew miss is gone (the
  clocks check failed only because its pending row had nothing left to cover; the row is
  removed), and slew misses fell from 26 to 5 pins on one net. Setup stays at -49.0 ps on 20
  endpoints: the worst path was already -51.4 ps before the ECO, whose repair session
  counted it as met while timing the nets it changed from wire load models (EST-0027).
- Own checks: `make own-checks` passed every check on base-10 (floorplan and scan, Vt share,
  spares, scan shift through all eight chains, the four-state reset check on the synthesized
  netlist, the final netlist and the RTL, and the equivalence of the rewritten RTL against
  the freeze). `make own-checks FLOW_VARIANT=base10e` passed every check too; its SLVT share
  is still 0%, so the ECO's setup repair used no SLVT cell although it may.
- B1: the route repair after the ECO's held route now works. Its check and route run in
  sessions of their own (a route after the check in one session treated every net as
  routable and stopped on DRT-1231), held guides are kept, and A0 nets that a marker names
  are routed again too. On base-10 three routed passes cleared the short and the three corner
  spacing misses, and sign-off's routing, DRC and LVS checks passed on the result. On
  base-10e `make b1-eco` was clean after two routed passes. Its whole sign-off (from a clean
  worktree of 8139fa7, `--record`) gave SIGNOFF FAIL with 23 checks passed: routing, DRC, LVS
  and clocks failed only because their pending rows had nothing left to cover (the rows are
  removed), and slack and electrical carry A0's misses. Its base-layer XOR is clean on 17
  layers.
- Reworked timing ECO, run base-10g (`runs/eco_base10.rst`): the session had counted a path
  as met because a pin swap left a load without its extracted wire, and no repair since the
  tree could use SLVT because the database held no SLVT master. Setup is now repaired by
  sizing and SLVT swaps only, on a copy of the database with the SLVT LEF; long wires are
  split; the whole block is routed again; and what the route leaves is repaired by Vt swaps
  applied by odb, with no wire moved. Setup went from -60.0 ps to -12.4 ps after the route and
  to +4.6 ps after two Vt swaps. The whole sign-off of base-10g (from a clean worktree of
  965c4fe, `--record`) gave SIGNOFF FAIL with 27 checks passed: every check but electrical
  passes, slack included; 8 pins at SS (worst 338 ps against 320 ps) lie on `net16026`, a
  net of 15 loads that the ECO's long-wire split left out by a load count it no longer has
  (not yet run). `make own-checks FLOW_VARIANT=base10g` passed every check (SLVT 0.16%).
- Open: the 8 slew pins above; the
  clock tree over its 50 ps budget on `clk` (`runs/clock_tree.rst`: long tree wires that the
  estimate misses by about 50 ps); `make signoff` has not run as one command and now needs
  about 7 hours (`runs/machine_time.rst`).
- Known weak: mutants survive that change nothing at the ports (survivors 17, 97 and 102 of
  the base-10 run: a lane group's clock gate held open, a constant in the LDPC walk's
  remainder logic, and the check-read term of the totals SRAM enable held high). The bench may not
  look inside the design, so only the sign-off's own analyses could settle them. `.ci/run` on a clean
  clone of 83c8634 with an empty HOME passed in 19.9 minutes, against the 20-minute aim.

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
| `make final` | clock tree, routing, the post-route timing ECO (repair on extracted parasitics, then the whole block routed again), fill and GDS (detailed routing at `ROUTE_CORES`, 14 threads) |
| `make final-noeco` | the routed database as it was before the timing ECO, finished to GDS as variant `noeco` |
| `make views` | hand-off views: GDS, LEF, Liberty per corner (one corner a session), netlist, SPEF, SDC |
| `make own-checks` | the project's own checks on a variant's final results |
| `make b1` | the B1 patch on a copy of the RTL, and the B1 ECO on the A0 routed database of `FLOW_VARIANT` |
| `make b1-signoff`, `make b1-views` | B1's whole sign-off and base-layer XOR, and its hand-off views |
| `make b1-ready-paths` | slack of the paths through B1's `in_ready` register at SS and FF |
| `make eco-timing` | the post-route timing ECO alone, on the routed database of `FLOW_VARIANT` |
| `make finish-only` | fill, final report and GDS of a routed database, without the timing ECO |
| `make signoff` | the whole flow, `signoff run` and the own checks beside B1's ECO and sign-off, outside CI |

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
