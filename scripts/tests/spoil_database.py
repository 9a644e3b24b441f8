#!/usr/bin/env python3
import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout import SCAN_FLOP, chain_loads, scan_chains, trace_clock  # noqa: E402

CHAINS = 8
GROUP = re.compile(r"^spare_(\d+_\d+)_")


def spare_flops(block):
    groups = {}
    for inst in block.getInsts():
        match = GROUP.match(inst.getName())
        if match and SCAN_FLOP.match(inst.getMaster().getName()):
            clock = trace_clock(inst.findITerm("CLK"))[0]
            groups.setdefault(match.group(1), {})[clock] = inst
    return [groups[name] for name in sorted(groups)]


def release(inst):
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet():
            iterm.getNet().setDoNotTouch(False)


def bypass(block, inst):
    """Take a flop out of its chain: the next scan input takes the previous net."""
    scan_in = inst.findITerm("SI")
    previous = scan_in.getNet()
    following = chain_loads(inst.findITerm("QN").getNet())
    if len(following) != 1 or isinstance(following[0], str):
        sys.exit(f"{inst.getName()} is not followed by one flop")
    next_in = following[0].findITerm("SI")
    next_in.getNet().setDoNotTouch(False)
    next_in.disconnect()
    next_in.connect(previous)
    scan_in.disconnect()


def inner_flop(block, chain, pattern=r"^(?!spare_)"):
    chains, faults = scan_chains(block, CHAINS)
    if faults:
        sys.exit("; ".join(faults))
    members = [name for name in chains[chain][1:-1] if re.search(pattern, name)]
    if not members:
        sys.exit(f"no flop matching {pattern} inside chain {chain}")
    return block.findInst(members[len(members) // 2])


# FLOORPLAN FAULTS
def aspect(block, database):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + int(die.dx() / 1.3)))
    return "die height raised to width / 1.3"


def strap_m7(block, database):
    core = block.getCoreArea()
    wire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    layer = database.getTech().findLayer("M7")
    odb.dbSBox_create(wire, layer, core.xMin(), core.yMin() + 20000, core.xMax(), core.yMin() + 20300, "STRIPE")
    return "one VDD strap across the core on M7"


def strap_m7_wide(block, database):
    core = block.getCoreArea()
    wire = odb.dbSWire_create(block.findNet("VSS"), "ROUTED")
    layer = database.getTech().findLayer("M7")
    odb.dbSBox_create(wire, layer, core.xMin() + 100000, core.yMin(), core.xMin() + 140000, core.yMax(), "STRIPE")
    return "a VSS strap 40 um wide along the M7 tracks"


def keepout_removed(block, database):
    blockage = next(b for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() == 0)
    corner = (blockage.getBBox().xMin(), blockage.getBBox().yMin())
    odb.dbBlockage_destroy(blockage)
    return f"hard blockage at {corner} (database units) removed"


# PLACEMENT FAULTS
def macro_rotated(block, database):
    inst = block.findInst("u_chan_b1.u_ram")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MX")
    inst.setPlacementStatus("FIRM")
    return "u_chan_b1.u_ram mirrored about its x axis (MX), pins still on the west edge"


def pin_layer(block, database):
    bterm = block.findBTerm("in_data[0]")
    old = bterm.getBPins()[0]
    box = old.getBoxes()[0]
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, database.getTech().findLayer("M8"), *corners)
    pin.setPlacementStatus("FIRM")
    return "in_data[0] moved to M8"


def chain_break(block, database):
    inst = inner_flop(block, 3)
    inst.findITerm("SI").disconnect()
    return f"{inst.getName()} in chain 3 with its scan input open"


def chain_clock(block, database):
    inst = inner_flop(block, 2)
    clock = inst.findITerm("CLK")
    clock.disconnect()
    clock.connect(block.findBTerm("pclk").getNet())
    return f"{inst.getName()} in chain 2 clocked by pclk"


def chain_sync_end(block, database):
    chains, faults = scan_chains(block, CHAINS)
    index, first = next((index, name) for index, chain in enumerate(chains) for name in chain[:-1]
                        if re.search(r"_sync\.stage1", name))
    inst = block.findInst(first)
    bypass(block, inst)
    last = block.findInst(chains[index][-1])
    out_net = last.findITerm("QN").getNet()
    port_buffer = next(iterm for iterm in out_net.getITerms()
                       if iterm.isInputSignal() and not SCAN_FLOP.match(iterm.getInst().getMaster().getName())
                       and f"scan_out[{index}]" in chain_loads(iterm.getInst().findITerm("Y").getNet()))
    port_buffer.disconnect()
    port_buffer.connect(inst.findITerm("QN").getNet())
    inst.findITerm("SI").connect(out_net)
    return f"{first} moved to the end of chain {index}"


def spare_outside_chain(block, database):
    inst = inner_flop(block, 4, r"^spare_")
    bypass(block, inst)
    return f"{inst.getName()} taken out of chain 4"


# FINAL FAULTS
def spare_groups(block, database):
    groups = spare_flops(block)
    removed = groups[0]["pclk"]
    bypass(block, removed)
    release(removed)
    odb.dbInst_destroy(removed)
    groups[1]["clk"].findITerm("CLK").disconnect()
    return "one group without its pclk flop, another with an unclocked clk flop"


def tree_leaves(block, database):
    groups = spare_flops(block)
    moved = [groups[index]["clk"] for index in range(3)]
    for inst in moved:
        clock = inst.findITerm("CLK")
        clock.disconnect()
        clock.connect(block.findBTerm("clk").getNet())
    groups[3]["pclk"].findITerm("CLK").disconnect()
    return "three clk spare flops on the clk port net, one pclk spare flop unclocked"


def missing_group(block, database):
    chains, faults = scan_chains(block, CHAINS)
    ends = {chain[-1] for chain in chains} | {chain[0] for chain in chains}
    name = next(name for name in sorted({GROUP.match(inst.getName()).group(1) for inst in block.getInsts()
                                         if GROUP.match(inst.getName())})
                if not any(flop.startswith(f"spare_{name}_") for flop in ends))
    members = [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{name}_")]
    for inst in members:
        if SCAN_FLOP.match(inst.getMaster().getName()):
            bypass(block, inst)
    for inst in members:
        release(inst)
        odb.dbInst_destroy(inst)
    return f"group {name} removed ({len(members)} cells)"


def slvt(block, database):
    if database.findMaster("INVx1_ASAP7_75t_SL") is None:
        flow_home = os.environ.get("FLOW_HOME", "")
        odb.read_lef(database, os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"))
    swapped = 0
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getName().endswith("_ASAP7_75t_L") and inst.getMaster().getType() == "CORE"
             and not inst.isDoNotTouch()]
    for inst in cells[::3]:
        master = database.findMaster(inst.getMaster().getName()[:-1] + "SL")
        if master and inst.swapMaster(master):
            swapped += 1
    return f"{swapped} of {len(cells)} LVT cells now SLVT"


FAULTS = {function.__name__: function for function in (
    aspect, strap_m7, strap_m7_wide, keepout_removed, macro_rotated, pin_layer, chain_break, chain_clock, chain_sync_end,
    spare_outside_chain, spare_groups, tree_leaves, missing_group, slvt)}


def main():
    parser = argparse.ArgumentParser(description="Spoiled copies of a ulva_fec database for the own checks.")
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.database) is None:
        sys.exit(f"cannot read {args.database}")
    block = database.getChip().getBlock()
    print(f"{args.fault}: {FAULTS[args.fault](block, database)}")
    odb.write_db(database, args.output)


main()
