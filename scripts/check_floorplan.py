"""Hold a floorplan and placement database to the floorplan rules of the plan.

Run with OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --config flow/config.mk \
        --floorplan build/.../2_floorplan.odb --placed build/.../3_place.odb
"""

import argparse
import re
import sys

import odb

UTILIZATION = (45.0, 50.0)
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.03
SHORTEST_ROW_UM = 14.0
CHANNEL_DENSITY = 0.5
FLUSH_UM = 0.3
TOP_ROUTING_LAYER = "M7"

ROLES = {
    "chan_a": ("fakeram_256x64", 3),
    "chan_b": ("fakeram_256x64", 3),
    "state": ("fakeram7_256x256", 3),
    "totals": ("fakeram7_256x256", 1),
}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


SOUTH = (["in_valid", "in_ready", "in_last"] + bus("in_data", 192)
         + ["job_valid", "job_ready"] + bus("job_data", 64)
         + ["out_valid", "out_ready", "out_last"] + bus("out_data", 64))
WEST = (["clk", "rst_n", "pclk", "presetn"] + bus("paddr", 12) + ["psel", "penable", "pwrite"]
        + bus("pwdata", 32) + bus("prdata", 32) + ["pready", "pslverr", "scan_en", "test_mode"]
        + bus("scan_in", 8) + bus("scan_out", 8))


class Checker:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, passed, detail=""):
        status = "ok" if passed else "MISS"
        text = f"{value:.3f}" if isinstance(value, float) else str(value)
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


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"cannot read {path}")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDefUnits()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def is_tap(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_side(block, inst):
    """The edge of the macro that holds its signal pins, from their placed shapes."""
    left, bottom, right, top = box_um(block, inst.getBBox())
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = box_um(block, iterm.getBBox())
        distances = {"west": x0 - left, "east": right - x1, "south": y0 - bottom, "north": top - y1}
        sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else "mixed"


def keepout_box(block, inst, side, depth):
    left, bottom, right, top = box_um(block, inst.getBBox())
    return {
        "west": (left - depth, bottom, left, top),
        "east": (right, bottom, right + depth, top),
        "south": (left, bottom - depth, right, bottom),
        "north": (left, top, right, top + depth),
    }[side]


def role_of(inst):
    for role, (master, _) in ROLES.items():
        if inst.getMaster().getName() == master and role in inst.getName():
            return role
    return None


def check_floorplan(check, block, settings):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.figure("aspect_ratio", ratio, abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
                 f"(die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um)")

    used = sum(area(box_um(block, inst.getBBox())) for inst in block.getInsts())
    utilization = 100.0 * used / area(core)
    check.figure("utilization_pct", utilization, UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 "(cells, taps and macros over the core at floorplan)")

    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    shortest = min(row[2] - row[0] for row in rows)
    check.figure("shortest_row_um", shortest, shortest >= SHORTEST_ROW_UM)

    layer = settings.get("MAX_ROUTING_LAYER", "")
    check.figure("max_routing_layer", layer, layer == TOP_ROUTING_LAYER)


def check_macros(check, block, settings):
    core = box_um(block, block.getCoreArea())
    found = {role: [] for role in ROLES}
    for inst in macros(block):
        role = role_of(inst)
        if role:
            found[role].append(inst)
    for role, (master, count) in ROLES.items():
        check.figure(f"macros_{role}", len(found[role]), len(found[role]) == count, f"({master})")

    boxes = [(inst.getName(), box_um(block, inst.getBBox())) for inst in macros(block)]
    overlaps = sum(1 for i, (_, a) in enumerate(boxes) for _, b in boxes[i + 1:] if overlap(a, b) > 0)
    check.figure("macro_overlaps", overlaps, overlaps == 0)
    outside = sum(1 for _, b in boxes if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6
                  or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6)
    check.figure("macros_outside_core", outside, outside == 0)

    # M4 pins sit 60 nm above the origin at a 48 nm pitch; tracks start at 12 nm.
    off_track = sum(1 for inst in macros(block)
                    if (inst.getBBox().yMin() - 48) % 48 != 0)
    check.figure("macros_off_m4_track", off_track, off_track == 0)

    sides = {inst.getName(): pin_side(block, inst) for inst in macros(block)}
    wrong = [name for name in (i.getName() for i in found["chan_a"]) if sides[name] != "east"]
    wrong += [name for name in (i.getName() for i in found["chan_b"]) if sides[name] != "west"]
    north = sorted(found["state"] + found["totals"], key=lambda inst: inst.getBBox().xMin())
    channel = float(settings.get("SRAM_CHANNEL", "25"))
    for left, right in zip(north[0::2], north[1::2]):
        gap = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        if sides[left.getName()] != "east" or sides[right.getName()] != "west" or abs(gap - channel) > 1.0:
            wrong += [left.getName(), right.getName()]
    check.figure("macros_facing_wrong_way", len(wrong), not wrong, " ".join(wrong))

    top_gaps = [core[3] - box_um(block, inst.getBBox())[3] for inst in north]
    stacks = [(found["chan_a"], 0), (found["chan_b"], 2)]
    edge_gaps = [abs(box_um(block, inst.getBBox())[edge] - core[edge]) for group, edge in stacks for inst in group]
    flush = max(top_gaps + edge_gaps + [0.0])
    check.figure("macro_edge_gap_um", flush, flush <= FLUSH_UM, "(north row and both stacks against the core edge)")
    return sides


def check_keepouts(check, block, settings, sides):
    depth = float(settings.get("SRAM_KEEPOUT", "10"))
    halo = float(settings.get("MACRO_ROWS_HALO_X", "2"))
    zones = []
    for inst in macros(block):
        left, bottom, right, top = box_um(block, inst.getBBox())
        zones.append((inst.getName(), (left - halo, bottom - halo, right + halo, top + halo)))
        zones.append((inst.getName(), keepout_box(block, inst, sides[inst.getName()], depth)))
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or is_tap(inst) or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        for name, zone in zones:
            if overlap(box, zone) > 1e-6:
                inside.append(f"{inst.getName()}@{name}")
                break
    check.figure("cells_in_keepouts", len(inside), not inside, " ".join(inside[:5]))

    north = sorted((i for i in macros(block) if role_of(i) in ("state", "totals")),
                   key=lambda inst: inst.getBBox().xMin())
    worst = 0.0
    for left, right in zip(north[0::2], north[1::2]):
        channel = (box_um(block, left.getBBox())[2] + depth, box_um(block, left.getBBox())[1],
                   box_um(block, right.getBBox())[0] - depth, box_um(block, left.getBBox())[3])
        cells = sum(overlap(box_um(block, inst.getBBox()), channel) for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and not is_tap(inst))
        worst = max(worst, cells / max(area(channel), 1e-9))
    check.figure("facing_channel_density", worst, worst <= CHANNEL_DENSITY)


def check_pins(check, block):
    die = box_um(block, block.getDieArea())
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box_um(block, pin.getBBox()) for pin in bterm.getBPins()]
        places[bterm.getName()] = boxes[0] if boxes else None

    missing = sorted(set(places) - set(SOUTH) - set(WEST)) + sorted((set(SOUTH) | set(WEST)) - set(places))
    check.figure("ports_outside_rule", len(missing), not missing, " ".join(missing[:5]))

    def centre(box, axis):
        return (box[axis] + box[axis + 2]) / 2.0

    south_off = [name for name in SOUTH if places.get(name) is None or places[name][1] > die[1] + 1e-6]
    check.figure("south_pins_off_edge", len(south_off), not south_off, " ".join(south_off[:5]))
    xs = [centre(places[name], 0) for name in SOUTH if places.get(name)]
    south_order = sum(1 for a, b in zip(xs, xs[1:]) if b <= a)
    check.figure("south_pins_out_of_order", south_order, south_order == 0, "(west to east, LSB first)")

    west_off = [name for name in WEST if places.get(name) is None or places[name][0] > die[0] + 1e-6]
    check.figure("west_pins_off_edge", len(west_off), not west_off, " ".join(west_off[:5]))
    ys = [centre(places[name], 1) for name in WEST if places.get(name)]
    west_order = sum(1 for a, b in zip(ys, ys[1:]) if b >= a)
    check.figure("west_pins_out_of_order", west_order, west_order == 0, "(north to south)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="database after the power grid")
    parser.add_argument("--placed", required=True, help="database after detailed placement")
    args = parser.parse_args()

    settings = read_config(args.config)
    check = Checker()
    floorplan = load(args.floorplan)
    check_floorplan(check, floorplan, settings)
    placed = load(args.placed)
    sides = check_macros(check, placed, settings)
    check_keepouts(check, placed, settings, sides)
    check_pins(check, placed)

    print(f"check_floorplan: {check.misses} misses")
    sys.exit(1 if check.misses else 0)


main()
