#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"BASE XOR FAIL: {message}")
    sys.exit(1)


# LAYER MAP
# The technology file maps LEF layer names to GDS layers, and the technology
# LEF gives their order in the stack. Every GDS layer number that a layer from
# M1 upwards uses is metal. All other layers are base layers.
def read_technology(path):
    root = ElementTree.parse(path).getroot()
    mapping = root.findtext("reader-options/lefdef/layer-map")
    lef_name = root.findtext("reader-options/lefdef/lef-files")
    if not mapping or not lef_name:
        fail(f"{path} has no LEF/DEF layer map or technology LEF")

    layers = {}
    for entry in re.findall(r"'([^']*)'", mapping):
        match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            fail(f"unparsed layer map entry '{entry}' in {path}")
        layers[match.group(1)] = int(match.group(2))

    # The LEF path is relative to the flow's root, an ancestor of the file.
    lef = next((folder / lef_name for folder in Path(path).resolve().parents if (folder / lef_name).is_file()), None)
    if lef is None:
        fail(f"technology LEF {lef_name} of {path} not found")
    stack = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)\s*;", lef.read_text(), re.MULTILINE)
    names = [name for name, kind in stack]
    if "M1" not in names:
        fail(f"{lef} has no routing layer M1")
    metal_names = set(names[names.index("M1"):])

    # A layer that the map leaves out is never streamed, so it cannot pass
    # for a base layer.
    metal = {number for name, number in layers.items() if name.split(".")[0] in metal_names}
    if layers.get("M1") not in metal:
        fail(f"M1 is not in the layer map of {path}")
    unmapped = sorted(metal_names - {name.split(".")[0] for name in layers})
    if unmapped:
        print(f"not in the layer map, so not streamed: {' '.join(unmapped)}")
    return metal


def load(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="XOR of every layer below M1 between two GDS files")
    parser.add_argument("base", help="GDS of the base revision")
    parser.add_argument("respin", help="GDS of the metal-only respin")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--tile", type=float, default=25.0, help="tile side in um")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    for path in (arguments.base, arguments.respin, arguments.tech):
        if not Path(path).is_file():
            fail(f"{path} not found")
    metal = read_technology(arguments.tech)
    base, base_top = load(arguments.base)
    respin, respin_top = load(arguments.respin)
    if abs(base.dbu - respin.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} and {respin.dbu}")

    # BASE LAYERS
    found = set()
    for layout in (base, respin):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    base_layers = sorted(pair for pair in found if pair[0] not in metal)
    if not base_layers:
        fail("no layer below M1 in either file")
    print(f"metal layer numbers: {sorted(metal)}")
    print(f"base layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in base_layers)}")

    # XOR BY TILES
    processor = db.TilingProcessor()
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    processor.dbu = base.dbu
    differences = {}
    script = []
    for number, (layer, datatype) in enumerate(base_layers):
        for name, layout, top in (("a", base, base_top), ("b", respin, respin_top)):
            processor.input(f"{name}{number}", layout, top.cell_index(), layout.layer(layer, datatype))
        differences[(layer, datatype)] = db.Region()
        processor.output(f"x{number}", differences[(layer, datatype)])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("base-layer XOR")

    # RESULT
    total = 0
    for (layer, datatype), region in differences.items():
        region.merge()
        count = region.count()
        total += count
        status = "clean" if count == 0 else f"{count} differences, {region.area() * base.dbu ** 2:.4f} um2"
        print(f"{layer}/{datatype}: {status}")
        for polygon in list(region.each())[:5]:
            box = polygon.bbox().to_dtype(base.dbu)
            print(f"  at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")

    if total:
        fail(f"{total} differences below M1 on {sum(1 for region in differences.values() if not region.is_empty())} layers")
    print(f"BASE XOR PASS: no difference below M1 on {len(base_layers)} layers")


if __name__ == "__main__":
    main()
