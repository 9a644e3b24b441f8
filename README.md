# Ulva-FEC

Ulva-FEC (`ulva_fec`) is the short-block decoder of a 5G base-station baseband chip: NR base
graph 2 LDPC up to lifting size 128 and polar codes up to 1,024 bits, decoded by belief
propagation on one array of 32 lanes. It is a flat hard block on ASAP7 with ten SRAM macros,
clocked at 1.1 GHz (909 ps at SS, 0.63 V, 100 C), with an APB register file on a 100 MHz clock.
Revision A0 is the spare-cell base tapeout and B1 a metal-only respin.

![Placed layout of run timing-5](runs/layout_placed.png)

The specification is `doc/plan.rst` (algorithm, layout of data, implementation) and
`doc/interface.rst` (ports, formats, registers, timing at the ports). `doc/design_review.rst`
keeps the review findings and the tests that cover them.

## Targets and results

Figures come from the runs named; `runs/README.rst` lists every run. Placed timing is at SS
with ideal clocks, placement parasitics, scan flops, 5% derates and 27 ps of uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 909 ps | placed WNS -21.5 ps, TNS -40 ps (target: no worse than -45 ps at placement) | CI trial 2 of commit 6f64de8 (`make place`) |
| LDPC iteration, Zc 128, 42 rows | at most 1,650 cycles | 1,610 cycles | bench run `workload` |
| polar iteration, N 1,024 | at most 704 cycles | 616 cycles | bench run `workload` |
| planned size | 100,000 cells (1.5 times allowed) | 98,827 cells after synthesis | CI trial 2 |
| outline | 1.6:1, 47% at floorplan | 311.04 x 194.40 um (1.600), 47.3% | `base-2` |
| SLVT share | at most 28% of cells | 0% (LVT only) | `check_vt` on `timing-5` |
| spare cells | about 2% of cell area, a group in every 25 um square | 1.99% in 68 groups, every one of 54 free squares covered (SRAM pin keep-outs not counted as free) | `check_spares` on `timing-5` |
| global-route overflow | 0 | 0 | `base-2` |
| testbench | every run passes | 12 runs, 16 of 16 items | `signoff --only bench` |
| coverage | 90% of lines and branches | passed (3 of 3 items) | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 on commit 6f64de8 | `signoff --only mutants` in CI trial 2 |
| signal routing | M1 to M7 | M7 set as top layer; not routed yet | |
| hold at FF, clock tree, IR drop, DRC, LVS | sign-off | not run yet | |
| B1 base-layer XOR | zero differences | not built yet | |


## Status

The design is **not signed off**. No `signoff run` of the whole design has been made: the
clock tree, routing and GDS are not finished, so every layout, timing and deck check is
still open. What stands, from the commit that carries this README:

- Closed: specification, interface specification and review table; reference model and
  generated cases; full RTL at 32 lanes; testbench (12 runs) with mutants and coverage
  passing; constraints by mode passing `signoff --early` (lock, placement, sdc,
  constrained, exceptions) on the placed database; flow through placement with scan flops,
  spare cells and the designed floorplan and power grid; placed timing at SS within 5% of
  the period (WNS -21.5 ps with scan flops, `make place` on commit 6f64de8).
- Open: the clock tree (first trial: 291 ps of skew on the
  register tree, WNS -362 ps on the older RTL); routing, GDS and the whole sign-off run; the
  B1 ECO and its bench; the hand-off views. RTL freeze has not been declared.
- Known weak: Icarus does not compile the RTL, so the four-state reset check runs on the
  synthesized netlist only; the mutants check passes at 27 of 30 against a bar of 26; the
  spare-flop placement on clock-tree leaves and the scan shift simulation on a final
  netlist have not been run.


## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d was used), which is the
project's only sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD and the
OpenROAD flow scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, ImageMagick (for `make picture` only) and Python 3.11 with `py3gpp` (the reference model and the
ROM generator import it) and `pytest`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run signoff/ulva_fec.toml --only lock,design,bench,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | the testbench through `signoff` (lock, design, bench) |
| `make place` | synthesis, floorplan and placement in `build/flow/` |
| `make grt` | global route of the placed design, with the congestion map |
| `make rom`, `make cases` | regenerate the BG2 ROM and the test cases from the model |
| `make signoff` | the whole flow and `signoff run`, outside CI |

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
