#!/usr/bin/env python3
import argparse
import re

import odb

FLOP = re.compile(r"^SDFH")


def spare_flops(block):
    flops = {}
    for inst in block.getInsts():
        match = re.match(r"^spare_(\d+_\d+)_", inst.getName())
        if match and FLOP.match(inst.getMaster().getName()):
            clock = inst.findITerm("CLK").getNet()
            flops.setdefault(match.group(1), {})[clock.getName() if clock else None] = inst
    return [flops[name] for name in sorted(flops)]


def break_groups(block):
    # One group loses its pclk flop, another its clk flop's clock.
    groups = spare_flops(block)
    removed = groups[0]["pclk"]
    removed.findITerm("SI").getNet().setDoNotTouch(False)
    odb.dbInst_destroy(removed)
    groups[1]["clk"].findITerm("CLK").disconnect()


def fake_tree(database, block):
    # One buffer per clock stands for a tree. Three clk spare flops stay on the
    # port net and one pclk spare flop loses its clock.
    groups = spare_flops(block)
    left_on_port = {groups[index]["clk"].getName() for index in range(3)}
    unclocked = groups[3]["pclk"]
    master = database.findMaster("BUFx4_ASAP7_75t_L")
    for clock in ("clk", "pclk"):
        port_net = block.findBTerm(clock).getNet()
        leaf = odb.dbNet_create(block, f"{clock}_leaf")
        buffer = odb.dbInst_create(block, master, f"clkbuf_{clock}")
        buffer.setLocation(10000, 10000)
        buffer.setPlacementStatus("PLACED")
        for iterm in list(port_net.getITerms()):
            if iterm.getInst().getName() not in left_on_port:
                iterm.disconnect()
                iterm.connect(leaf)
        buffer.findITerm("A").connect(port_net)
        buffer.findITerm("Y").connect(leaf)
    unclocked.findITerm("CLK").disconnect()


def main():
    parser = argparse.ArgumentParser(description="Spoiled copies of a placed database for check_spares.py.")
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["groups", "tree"], required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    if args.fault == "groups":
        break_groups(block)
    else:
        fake_tree(database, block)
    odb.write_db(database, args.output)


main()
