#!/usr/bin/env python3
"""Masks that differ between two GDS files of one block, by an XOR of each layer, flattened."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(lyt_path):
    text = open(lyt_path).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for the layer names")
    parser.add_argument("--allowed", nargs="+", required=True, help="masks that may change")
    args = parser.parse_args()
    try:
        names = layer_names(args.tech)
        layouts = []
        for path in (args.start, args.final):
            layout = db.Layout()
            layout.read(path)
            layouts.append(layout)
    except (OSError, RuntimeError) as error:
        print(f"FAIL masks: {error}")
        return 1
    if not names:
        print(f"FAIL masks: no layer names read from {args.tech}")
        return 1
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        print(f"FAIL masks: top cells {tops[0].name} and {tops[1].name} differ")
        return 1
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    status = 0
    changed = []
    for key in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(key[0], key[1])
            region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        name = names.get(key, f"{key[0]}/{key[1]}")
        area = difference.area() * layouts[0].dbu ** 2
        changed.append(name)
        verdict = "allowed" if name.split(".")[0] in args.allowed else "NOT ALLOWED"
        if verdict != "allowed":
            status = 1
        print(f"masks: {name:10s} {difference.count():5d} differing polygons, {area:.5f} um2, {verdict}")
    print(f"{'pass' if status == 0 else 'FAIL'} masks: {', '.join(changed) if changed else 'none'} changed "
          f"(allowed: {', '.join(args.allowed)})")
    return status


if __name__ == "__main__":
    sys.exit(main())
