#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_shift import Netlist, trace_chains  # noqa: E402


def instance_text(text, name):
    """Start and end of the statement that instantiates NAME."""
    escaped = "\\" + name + " " if re.search(r"[^\w$]", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"instance {name} not found")
    return start, text.index(";", start) + 1


def set_pin(text, name, pin, value):
    start, end = instance_text(text, name)
    statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def middle_flop(path, chain):
    chains, problem = trace_chains(Netlist(path))
    if problem:
        sys.exit(problem)
    flops = chains[chain][0]
    return flops[len(flops) // 2]


def main():
    parser = argparse.ArgumentParser(description="Spoiled copies of a ulva_fec netlist for the own checks.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--fault", required=True,
                        choices=["in_ready_reset", "slvt", "chain_break", "scan_enable"])
    args = parser.parse_args()
    text = args.netlist.read_text()

    if args.fault == "in_ready_reset":
        # The in_ready register loads its own output, so it keeps its unknown start value.
        names = re.findall(r"^\s*\w+\s+\\?(u_writer\.in_ready_q\S*)\s*\(", text, re.M)
        if len(names) != 1:
            sys.exit(f"{len(names)} in_ready registers found")
        start, end = instance_text(text, names[0])
        output = re.search(r"\.QN\s*\(\s*([^()\s]+)\s*\)", text[start:end]).group(1)
        text = set_pin(text, names[0], "D", "~" + output)
        print(f"{names[0]}: D from its own QN")
    elif args.fault == "slvt":
        count = 0

        def every_third(match):
            nonlocal count
            count += 1
            return "_ASAP7_75t_SL " if count % 3 == 0 else match.group(0)
        text = re.sub(r"_ASAP7_75t_L ", every_third, text)
        print(f"{count // 3} of {count} LVT cells now SLVT")
    elif args.fault == "chain_break":
        name = middle_flop(args.netlist, 3)
        text = set_pin(text, name, "SI", "1'b0")
        print(f"{name}: SI tied low, in the middle of chain 3")
    else:
        # The chain stays whole, but this flop takes D instead of SI while shifting.
        name = middle_flop(args.netlist, 2)
        text = set_pin(text, name, "SE", "1'b0")
        print(f"{name}: SE tied low, in the middle of chain 2")

    args.output.write_text(text)


main()
