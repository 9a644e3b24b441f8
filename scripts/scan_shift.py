#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

from icarus import ROOT, compile_bench, fail, simulate

CHECK = "scan_shift"
BENCH = ROOT / "scripts" / "scan_shift.sv"
CHAINS = 8
PCLK_CHAIN = 7

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SYNC_FIRST = re.compile(r"_sync\.stage1")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)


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


def main():
    parser = argparse.ArgumentParser(description="Shift through every scan chain of a ulva_fec netlist in Icarus.")
    parser.add_argument("--netlist", type=Path, required=True, help="stitched netlist (final or placed)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the simulation")
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.netlist.is_file():
        fail(CHECK, f"netlist {args.netlist} not found")
    misses = 0

    # STRUCTURE
    netlist = Netlist(args.netlist)
    scan_flops = {name for name, master in netlist.master.items() if SCAN_FLOP.match(master)}
    chains, problem = trace_chains(netlist)
    if problem:
        fail(CHECK, problem)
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
              f"shifted on {'pclk' if index == PCLK_CHAIN else 'clk'}, {flops[0]} ... {flops[-1]}")

    # SHIFT
    image = compile_bench(CHECK, work, "netlist", "ulva_scan_shift_tb", [BENCH, args.netlist.resolve()])
    plusargs = []
    for index, (flops, inversions) in enumerate(chains):
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={inversions % 2}"]
    exit_code, output = simulate(CHECK, work, "netlist", image, plusargs, args.timeout)
    results = {}
    for line in output.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
        match = re.match(r"CHAIN (\d+) length=(\d+) measured=(-?\d+) invert=\d+ cycles=\d+ errors=(\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if exit_code != 0 or not re.search(r"^RESULT chains=8 errors=\d+", output, re.M):
        print(output[-2000:])
        fail(CHECK, f"the simulation ended without a result (exit {exit_code})")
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


if __name__ == "__main__":
    main()
