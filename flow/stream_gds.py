#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts (KLayout)."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

# Cells whose kit layout is empty: the fake memories ship LEF and Liberty only.
EMPTY_ALLOWED = re.compile(r"^fake")

# GDS layers of V1 to V8 in the platform's layer map
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    platform = args.platform
    tech = kdb.Technology()
    tech.load(str(platform / "KLayout" / "asap7.lyt"))
    options = tech.load_layout_options

    # LEF and GDS paths are given in full, because the technology file counts its own from the DEF's folder
    # and a wrong path loses the vias with a warning only.
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")] + [
        str(platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
    ] + [str(platform / "lef" / name) for name in ("fakeram_256x128.lef", "fakeregfile_64x64.lef")]
    lefdef.macro_layout_files = [str(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
    lefdef.macro_resolution_mode = 0

    layout = kdb.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cell()

    # Every cell but the fake memories must come with a drawn layout.
    empty = []
    used = set(top.called_cells())
    for index in used:
        cell = layout.cell(index)
        name = cell.name
        if EMPTY_ALLOWED.match(name):
            cell.clear_shapes()
            cell.clear_insts()
            continue
        if cell.is_empty():
            empty.append(name)
    if empty:
        sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:10])}")

    # The DEF's vias become cells of their own, so they are counted through the hierarchy.
    vias = 0
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).layer in VIA_LAYERS:
            iterator = top.begin_shapes_rec(layer_index)
            while not iterator.at_end():
                vias += 1
                iterator.next()
    if vias == 0:
        sys.exit("the routed vias are missing from the layout")

    layout.write(str(args.out))
    print(f"GDS: {args.out}, top {top.name}, {len(used)} cells, {vias} via shapes")


if __name__ == "__main__":
    main()
