#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "check_reset_x.sv"
CELL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]


def fail(message):
    print(f"MISS reset_x: {message}")
    sys.exit(1)


def cell_models(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    source = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"

    # The kit ships models for RVT only. LVT and SLVT cells have the same
    # functions, so each file is written again for them under their names.
    # Flop and latch outputs get 10 ps, because a zero-delay flop races the
    # gated clock of the ICG cell and the next flop would see the new value.
    models = work / "cells"
    models.mkdir(parents=True, exist_ok=True)
    written = []
    for name in CELL_FILES:
        path = source / name
        if not path.is_file():
            fail(f"{path} not found")
        text = path.read_text()
        if name.startswith("asap7sc7p5t_SEQ"):
            text = re.sub(r"(?m)^(\s*)buf\s*\(\s*(QN?)\s*,", r"\1buf #(0.01) (\2,", text)
        for flavour in FLAVOURS:
            target = models / name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(f"// Written by scripts/check_reset_x.py from {path}\n"
                              + text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            written.append(target)
    return written


def design_sources(netlist, rtl):
    if rtl:
        design = json.loads((ROOT / "design.json").read_text())
        return [ROOT / name for name in design["files"]]
    if not netlist.is_file():
        fail(f"netlist {netlist} not found")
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
    memories = sorted((ROOT / "rtl" / "models").glob("*.sv"))
    if not memories:
        fail("no memory models in rtl/models")

    # COMPILE
    image = work / f"{label}.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "ulva_reset_x_tb", str(BENCH)]
    command += [str(path) for path in sources + memories + cell_models(work)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    log = compiled.stdout + compiled.stderr
    (work / f"{label}.compile.log").write_text(" ".join(command) + "\n" + log)
    if compiled.returncode != 0 or not image.is_file():
        errors = [line for line in log.splitlines() if ": error:" in line]
        for line in errors[:10]:
            print(line)
        fail(f"Icarus did not compile the {label} ({len(errors)} errors, "
             f"log in {work / (label + '.compile.log')})")

    # SIMULATE
    try:
        simulated = subprocess.run(["vvp", "-n", str(image), f"+cycles={args.cycles}"],
                                   capture_output=True, text=True, cwd=work, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    output = simulated.stdout + simulated.stderr
    (work / f"{label}.sim.log").write_text(output)
    for line in output.splitlines():
        if line.startswith(("UNKNOWN", "FINAL")):
            print(line)
    result = re.search(r"^RESULT clk_cycles=(\d+) pclk_cycles=(\d+) unknown_samples=(\d+)", output, re.M)
    if simulated.returncode != 0 or not result:
        print(output[-2000:])
        fail(f"the simulation ended without a result (exit {simulated.returncode})")

    clk_cycles, pclk_cycles, unknown = (int(value) for value in result.groups())
    source = "RTL of design.json" if args.rtl else str(args.netlist)
    detail = f"({clk_cycles} clk and {pclk_cycles} pclk cycles after both resets, {source})"
    status = "ok" if unknown == 0 and min(clk_cycles, pclk_cycles) >= args.cycles else "MISS"
    print(f"{status:4} reset_x_unknown_samples {unknown}  {detail}")
    sys.exit(0 if status == "ok" else 1)


main()
