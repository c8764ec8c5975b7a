#!/usr/bin/env python3
# =============================================================================
# gds_layer_xor.py : two GDS files compared mask by mask
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    """Names such as M4 or V3 for each drawing layer of a layer properties file."""
    names = {}
    with open(path) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\S+) drawing</name>\s*"
                                            r"(?:<[^>]*>[^<]*</[^>]*>\s*)*?<source>(\d+)/(\d+)@1</source>", text):
        names[(int(layer), int(datatype))] = name
    return names


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layer_xor: {path} has {len(tops)} top cells")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer; a held layer that differs fails.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--held", required=True, help="held layers by name, such as V3,M4,V4,M5,V5,M6")
    parser.add_argument("--lyp", required=True, help="layer properties file that names the layers")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    held = set(re.split(r"[,\s]+", args.held.strip()))
    unknown = held - set(names.values())
    if unknown:
        sys.exit(f"gds_layer_xor: held layers not named in {args.lyp}: {' '.join(sorted(unknown))}")

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    store = db.DeepShapeStore()
    tops = [top_cell(layout, path) for layout, path in zip(layouts, (args.before, args.after))]
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    failed = []
    print(f"{'Layer':<12}{'Held':<6}{'Polygons before':>16}{'after':>10}{'XOR polygons':>14}{'XOR um2':>12}")
    for key in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        name = names.get(key, f"{key[0]}/{key[1]}")
        is_held = name in held
        area = difference.area() * layouts[0].dbu ** 2
        count = difference.count()
        print(f"{name:<12}{'yes' if is_held else '':<6}{regions[0].count():>16}{regions[1].count():>10}"
              f"{count:>14}{area:>12.4f}")
        if is_held and not difference.is_empty():
            failed.append(name)
    missing = held - {names.get(key) for key in keys}
    if missing:
        print(f"gds_layer_xor: held layers with no shapes in either file: {' '.join(sorted(missing))}")
    print("gds_layer_xor: " + (f"FAIL, held layers changed: {' '.join(failed)}" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
