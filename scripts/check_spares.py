#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from layout import (Checker, SCAN_FLOP, TREE_CELL, area, box_um, clip, keepout_box, load, pin_side,
                    read_config, scan_chains, trace_clock, union_area)

SPARE_AREA_PCT = (1.5, 2.5)      # about 2% asked; the placer's rounding of groups is allowed for
TILE_UM = 25.0
FREE_SHARE = 0.5                 # of a whole tile, for a tile to need a group
CLOCKS = ("clk", "pclk")
CHAINS = 8

GROUP = re.compile(r"^spare_(\d+_\d+)_")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASSES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def cell_area(block, inst):
    master = inst.getMaster()
    scale = block.getDefUnits()
    return master.getWidth() / scale * master.getHeight() / scale


def is_physical(inst):
    master = inst.getMaster()
    return bool(PHYSICAL.match(master.getName())) or master.getType() in PHYSICAL_CLASSES


def tree_built(block, clock):
    bterm = block.findBTerm(clock)
    net = bterm.getNet() if bterm else None
    if net is None:
        return False
    return any(TREE_CELL.match(iterm.getInst().getMaster().getName()) for iterm in net.getITerms()
               if iterm.isInputSignal())


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or final ulva_fec database.")
    parser.add_argument("database", help="placed or final OpenROAD database")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings, for the macro halo")
    parser.add_argument("--tree", action="store_true", help="the database must have its clock trees")
    args = parser.parse_args()

    settings = read_config(args.config)
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keepout_depth = float(settings.get("SRAM_KEEPOUT", "0"))
    block = load("spares", args.database)
    check = Checker()

    # CELLS
    spares = []
    macros = []
    logic_area = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.append(inst)
        elif inst.getName().startswith("spare_"):
            spares.append(inst)
        elif not is_physical(inst):
            logic_area += cell_area(block, inst)
    if not spares:
        print(f"MISS spares: no spare_* cells in {args.database}")
        sys.exit(1)

    # AREA
    spare_area = sum(cell_area(block, inst) for inst in spares)
    share = 100.0 * spare_area / logic_area
    low, high = SPARE_AREA_PCT
    check.figure("spare_area_pct", share, low <= share <= high,
                 f"({spare_area:.1f} of {logic_area:.1f} um2 of other standard cells, taps, fill and decap "
                 f"left out; about 2% asked, {low} to {high} accepted)")

    # GROUPS
    groups = collections.defaultdict(list)
    for inst in spares:
        match = GROUP.match(inst.getName())
        groups[match.group(1) if match else "unnamed"].append(inst)
    unnamed = len(groups.pop("unnamed", []))
    check.figure("spare_cells_outside_groups", unnamed, unnamed == 0, "(names not spare_COLUMN_ROW_...)")

    built = {clock: tree_built(block, clock) for clock in CLOCKS}
    after_tree = any(built.values())
    wrong_groups = []
    unclocked = []
    off_leaves = []
    flops = []
    flop_count = collections.Counter()
    for name, members in sorted(groups.items()):
        found = collections.Counter()
        for inst in members:
            master = inst.getMaster().getName()
            if not FLOP.match(master):
                continue
            flops.append(inst.getName())
            port, buffers, gates = trace_clock(inst.findITerm("CLK"))
            kind = port if SCAN_FLOP.match(master) and port in CLOCKS else "other"
            found[kind] += 1
            flop_count[kind] += 1
            if port not in CLOCKS:
                unclocked.append(inst.getName())
            elif after_tree and (buffers == 0 or gates):
                off_leaves.append(inst.getName())
        if found != collections.Counter({"clk": 1, "pclk": 1}):
            wrong_groups.append(f"{name}({', '.join(f'{k} {v}' for k, v in sorted(found.items())) or 'no flop'})")
    print(f"groups  {len(groups)}  cells {len(spares)}  scan flops on clk {flop_count['clk']}, "
          f"on pclk {flop_count['pclk']}, other flops {flop_count['other']}")
    check.figure("groups_without_one_flop_per_clock", len(wrong_groups), not wrong_groups,
                 " ".join(wrong_groups[:6]))

    # SCAN CHAINS
    chains, faults = scan_chains(block, CHAINS)
    for fault in faults[:4]:
        print(f"note    {fault}")
    stitched = {name for chain in chains for name in chain}
    outside = [name for name in flops if name not in stitched]
    check.figure("spare_flops_outside_chains", len(outside), not outside and not faults,
                 f"(of {len(flops)}; {len(faults)} chains broken) " + " ".join(outside[:6]))

    # CLOCK TREE
    # Before the tree a spare flop hangs on the clock port's own net, as the
    # placement hook connects it, and there is no leaf to judge.
    if not after_tree and args.tree:
        check.figure("clock_trees", "none", False, "(asked for with --tree)")
    elif not after_tree:
        print("note    no clock tree yet: spare flops are not judged on tree leaves")
        if unclocked:
            print(f"note    {len(unclocked)} spare flops on no clock port: {' '.join(unclocked[:6])}")
    else:
        state = ", ".join(f"{clock} {'built' if built[clock] else 'not built'}" for clock in CLOCKS)
        print(f"tree    {state}")
        check.figure("spare_flops_unclocked", len(unclocked), not unclocked, " ".join(unclocked[:6]))
        check.figure("spare_flops_off_tree_leaves", len(off_leaves), not off_leaves,
                     "(on the port net or behind a clock gate) " + " ".join(off_leaves[:6]))

    # SPACING
    # The core is cut into 25 um squares from its lower left corner. Free core
    # is the core less the macros with their halos and less the keep-outs along
    # their pin edges, which are kept for the SRAM inputs' hold buffers. A
    # square that is at least half free core must hold a spare cell.
    core = box_um(block, block.getCoreArea())
    blocked = []
    for inst in macros:
        left, bottom, right, top = box_um(block, inst.getBBox())
        blocked.append((left - halo_x, bottom - halo_y, right + halo_x, top + halo_y))
        zone = keepout_box(block, inst, pin_side(block, inst), keepout_depth)
        if zone is None:
            print(f"MISS spares: the pins of {inst.getName()} are on more than one edge")
            sys.exit(1)
        blocked.append(zone)
    centres = []
    for inst in spares:
        left, bottom, right, top = box_um(block, inst.getBBox())
        centres.append(((left + right) / 2.0, (bottom + top) / 2.0))

    needed = 0
    empty = []
    columns = int(-(-(core[2] - core[0]) // TILE_UM))
    rows = int(-(-(core[3] - core[1]) // TILE_UM))
    for column in range(columns):
        for row in range(rows):
            tile = clip((core[0] + column * TILE_UM, core[1] + row * TILE_UM,
                         core[0] + (column + 1) * TILE_UM, core[1] + (row + 1) * TILE_UM), core)
            free = area(tile) - union_area([clip(box, tile) for box in blocked])
            if free < FREE_SHARE * TILE_UM * TILE_UM:
                continue
            needed += 1
            if not any(tile[0] <= x < tile[2] and tile[1] <= y < tile[3] for x, y in centres):
                empty.append(f"({tile[0]:.0f},{tile[1]:.0f})")
    check.figure("free_tiles_without_spares", len(empty), not empty,
                 f"(of {needed} tiles of {TILE_UM:.0f} um at least half free; halo {halo_x} x {halo_y} um, "
                 f"keep-outs {keepout_depth} um) "
                 + " ".join(empty[:8]))

    print(f"check_spares: {check.misses} misses")
    sys.exit(1 if check.misses else 0)


main()
