import os
import re
import sys

import odb

SCAN_FLOP = re.compile(r"^SDFH")
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")


class Checker:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, passed, detail=""):
        status = "ok" if passed else "MISS"
        text = f"{value:.3f}" if isinstance(value, float) else str(value)
        detail = detail.strip()
        print(f"{status:4} {name} {text}{'  ' + detail if detail else ''}")
        if not passed:
            self.misses += 1


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


def load(check, path):
    if not os.path.isfile(path):
        print(f"MISS {check}: {path} not found")
        sys.exit(1)
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        print(f"MISS {check}: cannot read {path}")
        sys.exit(1)
    return database.getChip().getBlock()


# GEOMETRY
def box_um(block, box):
    scale = block.getDefUnits()
    return tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def union_area(boxes):
    boxes = [box for box in boxes if area(box) > 0]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


# MACROS
def pin_side(block, inst):
    """Edge of a macro that holds its signal pins, or None when they are on several."""
    left, bottom, right, top = box_um(block, inst.getBBox())
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = box_um(block, iterm.getBBox())
        distances = {"west": x0 - left, "east": right - x1, "south": y0 - bottom, "north": top - y1}
        sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else None


def keepout_box(block, inst, side, depth):
    left, bottom, right, top = box_um(block, inst.getBBox())
    return {
        "west": (left - depth, bottom, left, top),
        "east": (right, bottom, right + depth, top),
        "south": (left, bottom - depth, right, bottom),
        "north": (left, top, right, top + depth),
    }.get(side)


# CLOCKS
def trace_clock(iterm):
    """Port that clocks a pin, with the tree cells and clock gates on the way."""
    buffers = 0
    gates = 0
    net = iterm.getNet() if iterm else None
    for _ in range(64):
        if net is None:
            return None, buffers, gates
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0], buffers, gates
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            return None, buffers, gates
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if CLOCK_GATE.match(master):
            gates += 1
            upstream = driver.findITerm("CLK")
        elif TREE_CELL.match(master):
            buffers += 1
            upstream = driver.findITerm("A")
        else:
            return None, buffers, gates
        net = upstream.getNet() if upstream else None
    return None, buffers, gates


# SCAN CHAINS
def chain_loads(net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(inst)
            elif pin == "A" and TREE_CELL.match(master) and iterm.isInputSignal():
                output = inst.findITerm("Y")
                queue.append(output.getNet() if output else None)
    return found


def scan_chains(block, count):
    """Flop names of each chain from scan_in[i] to scan_out[i], and the faults met on the way."""
    chains = []
    faults = []
    for index in range(count):
        flops = []
        members = set()
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        while True:
            reached = chain_loads(net)
            where = flops[-1] if flops else f"scan_in[{index}]"
            if len(reached) != 1:
                names = [item if isinstance(item, str) else item.getName() for item in reached[:3]]
                faults.append(f"chain {index} after {where} reaches {', '.join(names) or 'nothing'}")
                break
            item = reached[0]
            if isinstance(item, str):
                if item != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {item}")
                break
            if item.getName() in members:
                faults.append(f"chain {index} loops at {item.getName()}")
                break
            flops.append(item.getName())
            members.add(item.getName())
            output = item.findITerm("QN")
            net = output.getNet() if output else None
        chains.append(flops)
    return chains, faults
