#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from layout import (Checker, SCAN_FLOP, area, box_um, clip, keepout_box, load, pin_side, read_config,
                    scan_chains, trace_clock, union_area)

UTILIZATION = (45.0, 50.0)
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.03
SHORTEST_ROW_UM = 14.0
CHANNEL_DENSITY = 0.5
FLUSH_UM = 0.3
TOP_ROUTING_LAYER = "M7"
STRAP_SHARE_PCT = 10.0
SOUTH_PIN_LAYER = "M5"
WEST_PIN_LAYER = "M4"
CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
SYNC_FIRST = re.compile(r"_sync\.stage1\b")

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


def microns(block, value):
    return value / block.getDefUnits()


def overlap(a, b):
    return area(clip(a, b))


def is_tap(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def role_of(inst):
    for role, (master, _) in ROLES.items():
        if inst.getMaster().getName() == master and role in inst.getName():
            return role
    return None


def north_pairs(block):
    north = sorted((inst for inst in macros(block) if role_of(inst) in ("state", "totals")),
                   key=lambda inst: inst.getBBox().xMin())
    return list(zip(north[0::2], north[1::2]))


def covered(zone, boxes):
    return union_area([clip(box, zone) for box in boxes]) / max(area(zone), 1e-9)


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

    # ROUTING LAYERS
    layer = settings.get("MAX_ROUTING_LAYER", "")
    check.figure("max_routing_layer", layer, layer == TOP_ROUTING_LAYER, "(flow setting)")
    # The grid's M7 straps join M6 to M8. They must run along the M7 tracks and
    # leave at least 90% of the layer to signals.
    core = block.getCoreArea()
    strap_area = 0
    across = collections.Counter()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() != TOP_ROUTING_LAYER:
                    continue
                strap_area += shape.getDX() * shape.getDY()
                if shape.getDX() > shape.getDY():
                    across[net.getName()] += 1
    share = 100.0 * strap_area / (core.dx() * core.dy())
    check.figure(f"strap_share_{TOP_ROUTING_LAYER.lower()}_pct", share, share <= STRAP_SHARE_PCT,
                 f"(supply straps over the core, at most {STRAP_SHARE_PCT:g}%)")
    check.figure(f"straps_across_{TOP_ROUTING_LAYER.lower()}_tracks", sum(across.values()), not across,
                 " ".join(sorted(across)))

    # KEEP-OUTS AS PLANNED
    depth = float(settings.get("SRAM_KEEPOUT", "10"))
    hard = []
    limited = []
    soft = []
    for blockage in block.getBlockages():
        box = box_um(block, blockage.getBBox())
        if blockage.isSoft():
            soft.append(box)
        elif blockage.getMaxDensity() == 0:
            hard.append(box)
        elif blockage.getMaxDensity() <= 100 * CHANNEL_DENSITY:
            limited.append(box)
    open_edges = []
    for inst in macros(block):
        zone = keepout_box(block, inst, pin_side(block, inst), depth)
        if zone is None or covered(zone, hard) < 0.99:
            open_edges.append(inst.getName())
    check.figure("macro_pin_edges_without_keepout", len(open_edges), not open_edges,
                 f"(hard blockage {depth} um deep at floorplan) " + " ".join(open_edges))
    open_channels = []
    for left, right in north_pairs(block):
        left_box = box_um(block, left.getBBox())
        right_box = box_um(block, right.getBBox())
        channel = (left_box[2] + depth, left_box[1], right_box[0] - depth, left_box[3])
        mouth = (left_box[2], left_box[1] - 1.0, right_box[0], left_box[1])
        if covered(channel, limited) < 0.99 or covered(mouth, soft) < 0.99:
            open_channels.append(f"{left.getName()}/{right.getName()}")
    check.figure("facing_channels_without_limits", len(open_channels), not open_channels,
                 f"(density at most {CHANNEL_DENSITY:.0%} and a soft mouth) " + " ".join(open_channels))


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
    loose = [inst.getName() for inst in macros(block) if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    check.figure("macros_not_fixed", len(loose), not loose, " ".join(loose))

    # M4 pins sit 60 nm above the origin at a 48 nm pitch; tracks start at 12 nm.
    off_track = sum(1 for inst in macros(block)
                    if (inst.getBBox().yMin() - 48) % 48 != 0)
    check.figure("macros_off_m4_track", off_track, off_track == 0)

    # ORIENTATION
    # The kit's macros have their pins on the west edge, so a macro whose pins
    # face east is mirrored (MY) and no macro is rotated.
    wanted = {inst.getName(): "MY" for inst in found["chan_a"]}
    wanted.update({inst.getName(): "R0" for inst in found["chan_b"]})
    for left, right in north_pairs(block):
        wanted[left.getName()] = "MY"
        wanted[right.getName()] = "R0"
    wrong = [f"{inst.getName()}:{inst.getOrient()}" for inst in macros(block)
             if inst.getOrient() != wanted.get(inst.getName())]
    check.figure("macros_wrong_orientation", len(wrong), not wrong, " ".join(wrong))

    sides = {inst.getName(): pin_side(block, inst) for inst in macros(block)}
    facing = [name for name in (i.getName() for i in found["chan_a"]) if sides[name] != "east"]
    facing += [name for name in (i.getName() for i in found["chan_b"]) if sides[name] != "west"]
    channel = float(settings.get("SRAM_CHANNEL", "25"))
    for left, right in north_pairs(block):
        gap = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        if sides[left.getName()] != "east" or sides[right.getName()] != "west" or abs(gap - channel) > 1.0:
            facing += [left.getName(), right.getName()]
    check.figure("macros_facing_wrong_way", len(facing), not facing, " ".join(facing))

    north = found["state"] + found["totals"]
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
        zone = keepout_box(block, inst, sides[inst.getName()], depth)
        if zone:
            zones.append((inst.getName(), zone))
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

    worst = 0.0
    for left, right in north_pairs(block):
        channel = (box_um(block, left.getBBox())[2] + depth, box_um(block, left.getBBox())[1],
                   box_um(block, right.getBBox())[0] - depth, box_um(block, left.getBBox())[3])
        cells = sum(overlap(box_um(block, inst.getBBox()), channel) for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and not is_tap(inst))
        worst = max(worst, cells / max(area(channel), 1e-9))
    check.figure("facing_channel_density", worst, worst <= CHANNEL_DENSITY)


def check_pins(check, block):
    die = box_um(block, block.getDieArea())
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(TOP_ROUTING_LAYER).getRoutingLevel()
    places = {}
    layers = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
        places[bterm.getName()] = box_um(block, shapes[0]) if shapes else None
        layers[bterm.getName()] = {shape.getTechLayer().getName() for shape in shapes}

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

    wrong_layer = [name for name in SOUTH if layers.get(name) != {SOUTH_PIN_LAYER}]
    wrong_layer += [name for name in WEST if layers.get(name) != {WEST_PIN_LAYER}]
    check.figure("pins_off_their_layer", len(wrong_layer), not wrong_layer,
                 f"(south {SOUTH_PIN_LAYER}, west {WEST_PIN_LAYER}) " + " ".join(wrong_layer[:5]))
    high = [name for name, names in layers.items()
            if any(tech.findLayer(layer).getRoutingLevel() > top_level for layer in names)]
    check.figure("pins_above_top_layer", len(high), not high, " ".join(high[:5]))


def read_chain_list(path):
    listed = collections.defaultdict(list)
    clocks = collections.defaultdict(set)
    unread = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            unread.append(number)
            continue
        listed[int(fields[0])].append(fields[2])
        clocks[int(fields[0])].add(fields[1])
    return listed, clocks, unread


def check_scan(check, block, chain_list):
    if not os.path.isfile(chain_list):
        check.figure("scan_chain_list", "missing", False, chain_list)
        return
    listed, listed_clocks, unread = read_chain_list(chain_list)
    check.figure("scan_chain_list_unread_lines", len(unread), not unread, " ".join(map(str, unread[:5])))
    check.figure("scan_chains_listed", len(listed), sorted(listed) == list(range(CHAINS)),
                 f"(chain numbers {' '.join(map(str, sorted(listed)))})")

    chains, faults = scan_chains(block, CHAINS)
    check.figure("scan_chains_broken", len(faults), not faults, "; ".join(faults[:3]))
    differ = [str(index) for index in range(CHAINS) if listed.get(index, []) != chains[index]]
    check.figure("chains_differing_from_list", len(differ), not differ, " ".join(differ))

    flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    stitched = collections.Counter(name for chain in chains for name in chain)
    outside = sorted(set(flops) - set(stitched))
    twice = sorted(name for name, count in stitched.items() if count > 1)
    check.figure("scan_flops_outside_chains", len(outside), not outside and not twice,
                 f"(of {len(flops)}; {len(twice)} in two chains) " + " ".join(outside[:4]))
    spares = [name for name in outside if name.startswith("spare_")]
    check.figure("spare_flops_outside_chains", len(spares), not spares, " ".join(spares[:4]))

    # CLOCKS AND ENDS
    mixed = []
    wrong_clock = []
    for index, chain in enumerate(chains):
        clocks = collections.Counter(trace_clock(flops[name].findITerm("CLK"))[0] for name in chain)
        if len(clocks) > 1:
            mixed.append(f"{index}({', '.join(f'{clock} {count}' for clock, count in clocks.items())})")
        wanted = CHAIN_CLOCKS[index]
        if set(clocks) - {wanted} or listed_clocks.get(index, {wanted}) != {wanted}:
            wrong_clock.append(str(index))
        print(f"chain {index}  {len(chain)} flops on {' '.join(str(clock) for clock in clocks) or 'none'}")
    check.figure("chains_mixing_clocks", len(mixed), not mixed, " ".join(mixed))
    check.figure("chains_on_wrong_clock", len(wrong_clock), not wrong_clock,
                 "(0 to 6 on clk, 7 on pclk) " + " ".join(wrong_clock))

    first_stages = [name for name in flops if SYNC_FIRST.search(name)]
    ends = [f"{index}:{chain[-1]}" for index, chain in enumerate(chains) if chain and SYNC_FIRST.search(chain[-1])]
    check.figure("chains_ending_on_synchronizer", len(ends), not ends and bool(first_stages),
                 f"({len(first_stages)} synchronizer first stages found) " + " ".join(ends))

    unshifted = [name for name, inst in flops.items() if trace_clock(inst.findITerm("SE"))[0] != "scan_en"]
    check.figure("scan_enables_off_port", len(unshifted), not unshifted, " ".join(unshifted[:4]))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of a placed ulva_fec.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="database after the power grid")
    parser.add_argument("--placed", required=True, help="database after detailed placement")
    parser.add_argument("--chains", help="chain list of the scan stitch (default: beside --placed)")
    parser.add_argument("--scan-database", help="database whose chains are traced (default: --placed)")
    parser.add_argument("--global-placement", action="store_true",
                        help="--placed is a global placement, before the keep-outs are laid")
    args = parser.parse_args()

    settings = read_config(args.config)
    check = Checker()
    floorplan = load("floorplan", args.floorplan)
    check_floorplan(check, floorplan, settings)
    placed = load("floorplan", args.placed)
    sides = check_macros(check, placed, settings)
    if args.global_placement:
        print("note keep-outs not judged: detailed placement lays them and moves cells out of them")
    else:
        check_keepouts(check, placed, settings, sides)
    check_pins(check, placed)
    chains = args.chains or os.path.join(os.path.dirname(args.placed), "3_3_scan_chains.txt")
    check_scan(check, load("floorplan", args.scan_database) if args.scan_database else placed, chains)

    print(f"check_floorplan: {check.misses} misses")
    sys.exit(1 if check.misses else 0)


main()
