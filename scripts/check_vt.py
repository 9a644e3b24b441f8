#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SLVT_MAX_PCT = 28.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Physical-only cells carry no logic, so they are counted apart.
PHYSICAL = [("tap", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")),
            ("decap", re.compile(r"^DECAP"))]
PHYSICAL_CLASSES = {"CORE_WELLTAP": "tap", "CORE_SPACER": "fill", "ENDCAP": "tap",
                    "ENDCAP_PRE": "tap", "ENDCAP_POST": "tap"}


def physical_kind(master, lef_class=None):
    for kind, pattern in PHYSICAL:
        if pattern.match(master):
            return kind
    return PHYSICAL_CLASSES.get(lef_class)


def masters_from_netlist(path):
    # One instance per line in the writer's form: "  MASTER NAME (".
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    for line in open(path):
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            yield match.group(1), None, False


def masters_from_database(path):
    try:
        from layout import load
    except ImportError:
        sys.exit(f"MISS vt: reading {path} needs OpenROAD's Python (openroad -python -exit ...)")
    block = load("vt", path)
    for inst in block.getInsts():
        master = inst.getMaster()
        yield master.getName(), master.getType(), master.isBlock()


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of ulva_fec.")
    parser.add_argument("design", help="netlist (.v) or OpenROAD database (.odb)")
    args = parser.parse_args()

    reader = masters_from_database if args.design.endswith(".odb") else masters_from_netlist
    try:
        masters = list(reader(args.design))
    except OSError as error:
        sys.exit(f"MISS vt: {error}")

    flavours = collections.Counter()
    excluded = collections.Counter()
    others = collections.Counter()
    for master, lef_class, is_block in masters:
        kind = physical_kind(master, lef_class)
        match = CELL.search(master)
        if kind:
            excluded[kind] += 1
        elif match and not is_block:
            flavours[FLAVOURS[match.group(1)]] += 1
        else:
            others[master] += 1

    total = sum(flavours.values())
    print("cells   " + "  ".join(f"{name} {flavours[name]}" for name in ("LVT", "RVT", "SLVT")) + f"  total {total}")
    print("skipped " + "  ".join(f"{kind} {excluded[kind]}" for kind, _ in PHYSICAL)
          + f"  other {sum(others.values())} ({', '.join(sorted(others)) or 'none'})")
    if total == 0:
        print(f"MISS vt: no standard cells found in {args.design}")
        sys.exit(1)

    share = 100.0 * flavours["SLVT"] / total
    status = "ok" if share <= SLVT_MAX_PCT else "MISS"
    print(f"{status:4} slvt_share_pct {share:.2f}  (at most {SLVT_MAX_PCT:.0f}% of cells)")
    sys.exit(0 if status == "ok" else 1)


main()
