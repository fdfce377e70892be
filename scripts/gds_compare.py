#!/usr/bin/env python3
"""Compare two GDS files of the block, layer by layer.

Usage: $PYTHON_EXE scripts/gds_compare.py BEFORE.gds AFTER.gds [OUT.txt]

Each layer of either file is flattened from its top cell and the two are
compared by XOR, hierarchically. The report gives, for each layer and datatype,
the shape count of each file and the area of their difference in square
microns. A layer with a difference is listed as changed. A file that cannot be
read, or a top cell that is not the same in both, stops the script.
"""
import sys
import time

import klayout.db as kdb


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_compare: {path} has {len(tops)} top cells, not one")
    return tops[0]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    before_path, after_path = sys.argv[1:3]
    out_path = sys.argv[3] if len(sys.argv) > 3 else None
    start = time.time()
    layouts = []
    for path in (before_path, after_path):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"gds_compare: cannot read {path}: {error}")
        layouts.append(layout)
    before, after = layouts
    before_top = top_cell(before, before_path)
    after_top = top_cell(after, after_path)
    if before_top.name != after_top.name:
        sys.exit(f"gds_compare: top cells differ ({before_top.name}, {after_top.name})")

    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = kdb.DeepShapeStore()
    store.threads = 1
    lines = [f"# Layer comparison of {before_path} and {after_path}, written by scripts/gds_compare.py",
             "# layer datatype shapes_before shapes_after xor_area_um2 verdict"]
    changed = []
    for layer, datatype in keys:
        regions = []
        counts = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region(store))
                counts.append(0)
                continue
            iterator = top.begin_shapes_rec(index)
            regions.append(kdb.Region(iterator, store))
            counts.append(regions[-1].count())
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        verdict = "changed" if not difference.is_empty() else "same"
        if verdict == "changed":
            changed.append(f"{layer}/{datatype}")
        lines.append(f"{layer} {datatype} {counts[0]} {counts[1]} {area:.3f} {verdict}")
    lines.append(f"# {len(changed)} of {len(keys)} layers changed: {' '.join(changed) or 'none'}")
    lines.append(f"# {time.time() - start:.0f} s")
    text = "\n".join(lines) + "\n"
    if out_path:
        with open(out_path, "w") as out:
            out.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
