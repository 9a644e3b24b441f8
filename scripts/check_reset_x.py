#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from icarus import ROOT, compile_bench, fail, simulate

CHECK = "reset_x"
BENCH = ROOT / "scripts" / "check_reset_x.sv"


def design_sources(netlist, rtl):
    if rtl:
        design = json.loads((ROOT / "design.json").read_text())
        return [ROOT / name for name in design["files"]]
    if not netlist.is_file():
        fail(CHECK, f"netlist {netlist} not found")
    return [netlist]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of ulva_fec in Icarus.")
    parser.add_argument("--netlist", type=Path, help="synthesized or final netlist")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json instead")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "reset_x")
    parser.add_argument("--cycles", type=int, default=300, help="cycles of each clock after reset")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    if args.rtl == (args.netlist is not None):
        parser.error("give exactly one of --netlist and --rtl")

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    label = "rtl" if args.rtl else "netlist"
    sources = design_sources(args.netlist.resolve() if args.netlist else None, args.rtl)

    image = compile_bench(CHECK, work, label, "ulva_reset_x_tb", [BENCH] + sources)
    status, output = simulate(CHECK, work, label, image, [f"+cycles={args.cycles}"], args.timeout)
    for line in output.splitlines():
        if line.startswith(("UNKNOWN", "FINAL")):
            print(line)
    result = re.search(r"^RESULT clk_cycles=(\d+) pclk_cycles=(\d+) unknown_samples=(\d+)", output, re.M)
    if status != 0 or not result:
        print(output[-2000:])
        fail(CHECK, f"the simulation ended without a result (exit {status})")

    clk_cycles, pclk_cycles, unknown = (int(value) for value in result.groups())
    source = "RTL of design.json" if args.rtl else str(args.netlist)
    detail = f"({clk_cycles} clk and {pclk_cycles} pclk cycles after both resets, {source})"
    passed = unknown == 0 and min(clk_cycles, pclk_cycles) >= args.cycles
    print(f"{'ok' if passed else 'MISS':4} reset_x_unknown_samples {unknown}  {detail}")
    sys.exit(0 if passed else 1)


main()
