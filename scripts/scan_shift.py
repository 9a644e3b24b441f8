#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "scan_shift.sv"
CELL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]
CHAINS = 8
PCLK_CHAIN = 7

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SYNC_FIRST = re.compile(r"_sync\.stage1")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)


def fail(message):
    print(f"MISS scan_shift: {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\")


class Netlist:
    """Cells and nets of a flat gate-level netlist, as far as the chains need."""

    def __init__(self, path):
        text = path.read_text()
        module = text[text.find("module ulva_fec"):]
        self.master = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        for master, name, body in INSTANCE.findall(module):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(name)
            self.master[name] = master
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net}
            self.pins[name] = pins
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        self.aliases = {net_name(source): net_name(target) for target, source in ASSIGN.findall(module)}

    def follow(self, net):
        """SI pins and ports reached from a net through buffers, inverters and
        assigns, each with the number of inverters on the way."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, inversions))
            if net in self.aliases:
                queue.append((self.aliases[net], inversions))
            for inst, pin in self.loads.get(net, []):
                master = self.master[inst]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pins[inst].get("Y")
                    if output:
                        queue.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return found


def trace_chains(netlist):
    chains = []
    for index in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{index}]"
        while True:
            reached = netlist.follow(net)
            if len(reached) != 1:
                where = flops[-1] if flops else net
                targets = ", ".join(f"{kind} {name}" for kind, name, _ in reached[:4]) or "nothing"
                return chains, f"chain {index} after {where} reaches {targets}"
            kind, name, steps = reached[0]
            inversions += steps
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return chains, f"chain {index} ends on {name}"
                break
            if name in flops or len(flops) > len(netlist.master):
                return chains, f"chain {index} loops at {name}"
            flops.append(name)
            inversions += 1
            net = netlist.pins[name].get("QN")
            if not net:
                return chains, f"chain {index}: {name} has no QN net"
        chains.append((flops, inversions))
    return chains, ""


def cell_models(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    source = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"

    # The kit ships models for RVT only, so each file is written again for the
    # LVT and SLVT names. Flop and latch outputs get 10 ps, so that a flop
    # whose clock comes through more buffers than its neighbour's does not see
    # the neighbour's new value in the same time step.
    models = work / "cells"
    models.mkdir(parents=True, exist_ok=True)
    written = []
    for name in CELL_FILES:
        path = source / name
        if not path.is_file():
            fail(f"{path} not found")
        text = path.read_text()
        if name.startswith("asap7sc7p5t_SEQ"):
            text = re.sub(r"(?m)^(\s*)buf\s*\(\s*(QN?|GCLK)\s*,", r"\1buf #(0.01) (\2,", text)
        for flavour in FLAVOURS:
            target = models / name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(f"// Written by scripts/scan_shift.py from {path}\n"
                              + text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            written.append(target)
    return written


def main():
    parser = argparse.ArgumentParser(description="Shift through every scan chain of a ulva_fec netlist in Icarus.")
    parser.add_argument("--netlist", type=Path, required=True, help="stitched netlist (final or placed)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the simulation")
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.netlist.is_file():
        fail(f"netlist {args.netlist} not found")
    misses = 0

    # STRUCTURE
    netlist = Netlist(args.netlist)
    scan_flops = {name for name, master in netlist.master.items() if SCAN_FLOP.match(master)}
    chains, problem = trace_chains(netlist)
    if problem:
        fail(problem)
    stitched = [flop for flops, _ in chains for flop in flops]
    outside = sorted(scan_flops - set(stitched))
    twice = [name for name, count in collections.Counter(stitched).items() if count > 1]
    status = "ok" if not outside and not twice else "MISS"
    misses += status == "MISS"
    print(f"{status:4} scan_flops_outside_chains {len(outside)}  (of {len(scan_flops)} scan flops; "
          f"{len(twice)} in two chains) {' '.join(outside[:4])}")
    ends = [f"{index}:{flops[-1]}" for index, (flops, _) in enumerate(chains) if SYNC_FIRST.search(flops[-1])]
    status = "ok" if not ends else "MISS"
    misses += status == "MISS"
    print(f"{status:4} chains_ending_on_synchronizer {len(ends)}  {' '.join(ends)}")
    for index, (flops, inversions) in enumerate(chains):
        print(f"chain {index}  {len(flops)} flops, {inversions} inversions, "
              f"{'pclk' if index == PCLK_CHAIN else 'clk'}, {flops[0]} ... {flops[-1]}")

    # COMPILE
    image = work / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    memories = sorted((ROOT / "rtl" / "models").glob("*.sv"))
    if not memories:
        fail("no memory models in rtl/models")
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "ulva_scan_shift_tb", str(BENCH),
               str(args.netlist.resolve())] + [str(path) for path in memories + cell_models(work)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    log = compiled.stdout + compiled.stderr
    (work / "compile.log").write_text(" ".join(command) + "\n" + log)
    if compiled.returncode != 0 or not image.is_file():
        for line in [line for line in log.splitlines() if "error" in line.lower()][:10]:
            print(line)
        fail(f"Icarus did not compile the netlist (log in {work / 'compile.log'})")

    # SHIFT
    plusargs = []
    for index, (flops, inversions) in enumerate(chains):
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={inversions % 2}"]
    try:
        simulated = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True,
                                   cwd=work, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    output = simulated.stdout + simulated.stderr
    (work / "simulation.log").write_text(output)
    results = {}
    for line in output.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
        match = re.match(r"CHAIN (\d+) length=(\d+) measured=(-?\d+) invert=\d+ cycles=\d+ errors=(\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if simulated.returncode != 0 or not re.search(r"^RESULT chains=8 errors=\d+", output, re.M):
        print(output[-2000:])
        fail(f"the simulation ended without a result (exit {simulated.returncode})")
    for index in range(CHAINS):
        if index not in results:
            misses += 1
            print(f"MISS chain_{index}_shift  no result")
            continue
        length, measured, errors = results[index]
        status = "ok" if errors == 0 and measured == length else "MISS"
        misses += status == "MISS"
        print(f"{status:4} chain_{index}_shift {errors}  (mismatches; length {length}, "
              f"first pattern bit out after {measured} shifts)")

    print(f"scan_shift: {misses} misses ({args.netlist})")
    sys.exit(1 if misses else 0)


main()
