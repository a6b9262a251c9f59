#!/usr/bin/env python3
"""Floorplan picture of rre: the SRAM macros, standard cells coloured by unit and the clock trunk on M6 and M7."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# DEF readers and the trunk rule of the project's checks
sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))
from clock_layers import CLOCK_PORTS, TRUNK_LAYERS, trace_clock_nets  # noqa: E402
from common import (CannotRun, def_statements, default_platform, is_physical_only, is_standard_cell,  # noqa: E402
                    platform_lefs, read_components, read_die, read_lef_sizes, read_units, wire_segments)

# Units by instance name prefix, in legend order
UNITS = [
    ("engine 0", 0x1f77b4, r"g_engine\[0\]\."),
    ("engine 1", 0xff7f0e, r"g_engine\[1\]\."),
    ("engine 2", 0x2ca02c, r"g_engine\[2\]\."),
    ("engine 3", 0xd62728, r"g_engine\[3\]\."),
    ("ingress and dispatch", 0x9467bd, r"(u_ingress|u_dispatch|engine_room|credit_room)\b"),
    ("aligner", 0x8c564b, r"u_aligner\."),
    ("checksum", 0xe377c2, r"u_checksum\."),
    ("delay line", 0x17becf, r"u_delay_line\."),
    ("write former", 0x8c8c00, r"u_write_former\."),
    ("completion queue", 0x3b3b98, r"u_completion_queue\."),
    ("register port", 0xffd700, r"(u_reg_port|u_refused_fragment|u_reg_reset_sync)\."),
]
UNASSIGNED_COLOUR = 0xc8c8c8
TRUNK_COLOUR = 0x000000
MACRO_COLOUR = 0x404040

# Nets with more pins than this (scan enable, resets, the dispatch broadcast) tie units together that
# share nothing else, so they are left out when cells take the unit of their neighbours.
NEIGHBOUR_NET_PINS = 24

# Drawing sizes in microns
TRUNK_WIDTH = 0.25
MARGIN = 3.0
LABEL_HEIGHT = 3.6
LEGEND_TEXT = 4.2
LEGEND_ROW = 7.0
LEGEND_COLUMNS = 4


def unit_of_name(name, patterns):
    plain = name.replace("\\", "")
    for index, pattern in enumerate(patterns):
        if pattern.match(plain):
            return index
    return None


def read_net_pins(path):
    """Connections of every net, and the M6/M7 segments of the clock nets."""
    nets = {}
    clock_segments = {}
    for section, words in def_statements(path, {"NETS"}):
        if section != "NETS" or len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            closing = words.index(")", index)
            if closing - index >= 3:
                connections.append((words[index + 1], words[index + 2]))
            index = closing + 1
        use = None
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword == "USE" and index + 2 < len(words):
                    use = words[index + 2]
                elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and use == "CLOCK":
                    clock_segments[name] = [segment for segment in wire_segments(words, index + 1)
                                            if segment[0] in TRUNK_LAYERS]
                    break
            index += 1
        nets[name] = {"connections": connections, "use": use}
    if not nets:
        raise CannotRun(f"{path} has no NETS section")
    return nets, clock_segments


def spread_units(unit, cells, nets):
    """Give every cell without a unit the unit most common among its coloured neighbours.

    Neighbours share a net with the cell. Each round reaches one net further out from the named registers, so
    a buffer or gate follows the registers nearest to it in the netlist.
    """
    members = []
    nets_of = defaultdict(list)
    for net in nets.values():
        instances = {instance for instance, _pin in net["connections"] if instance in cells}
        if 1 < len(instances) <= NEIGHBOUR_NET_PINS:
            members.append(instances)
            for instance in instances:
                nets_of[instance].append(len(members) - 1)

    frontier = list(unit)
    rounds = 0
    while frontier:
        votes = defaultdict(Counter)
        for instance in frontier:
            for net in nets_of[instance]:
                for other in members[net]:
                    if other not in unit:
                        votes[other][unit[instance]] += 1
        found = {instance: min(count, key=lambda index: (-count[index], index)) for instance, count in votes.items()}
        unit.update(found)
        frontier = list(found)
        rounds += 1
    return rounds


def placed_box(location, size, units):
    x, y, orientation = location
    width, height = (round(value * units) for value in size)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def macro_label(name):
    plain = name.replace("\\", "")
    engine = re.match(r"g_engine\[(\d+)\]\.u_engine\.u_(\w+)\.u_macro", plain)
    if engine:
        return f"E{engine.group(1)} {engine.group(2).replace('_', ' ')}"
    data = re.match(r"u_delay_line\.g_data\[(\d+)\]", plain)
    if data:
        return f"delay {data.group(1)}"
    if plain.startswith("u_delay_line.u_valid"):
        return "delay valid"
    return plain.split(".")[0]


def add_layer(view, layout, colour, frame=None, width=1):
    index = layout.layer(layout.layers() + 1, 0)
    properties = lay.LayerProperties()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/rre/final.def")
    parser.add_argument("--platform", default=default_platform())
    parser.add_argument("--out", default="doc/images/rre_layout.png")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    arguments = parser.parse_args()
    started = time.monotonic()

    # Design
    units = read_units(arguments.def_path)
    die = read_die(arguments.def_path)
    components = read_components(arguments.def_path)
    sizes = read_lef_sizes(platform_lefs(arguments.platform))
    nets, clock_segments = read_net_pins(arguments.def_path)
    classes = trace_clock_nets(components, nets, CLOCK_PORTS)
    trunk = [segment for name, kind in classes.items() if kind == "trunk" for segment in clock_segments.get(name, [])]
    if not trunk:
        raise CannotRun(f"{arguments.def_path} has no trunk wire on {' and '.join(TRUNK_LAYERS)}")

    cells = {}
    macros = {}
    for name, (master, _status, location) in components.items():
        if location is None or is_physical_only(master):
            continue
        if master not in sizes:
            raise CannotRun(f"no LEF size for {master} ({name})")
        if is_standard_cell(master):
            cells[name] = placed_box(location, sizes[master], units)
        else:
            macros[name] = placed_box(location, sizes[master], units)

    # Units
    patterns = [re.compile(pattern) for _label, _colour, pattern in UNITS]
    unit = {}
    for name in cells:
        found = unit_of_name(name, patterns)
        if found is not None:
            unit[name] = found
    named = len(unit)
    rounds = spread_units(unit, cells, nets)
    unassigned = len(cells) - len(unit)
    print(f"{len(cells)} cells: {named} by name, {len(unit) - named} from their neighbours in {rounds} rounds, "
          f"{unassigned} unassigned ({100.0 * unassigned / len(cells):.1f}%); {len(macros)} macros; "
          f"{sum(kind == 'trunk' for kind in classes.values())} trunk nets, {len(trunk)} segments on M6/M7")
    for index, (label, _colour, _pattern) in enumerate(UNITS):
        print(f"  {label:22s} {sum(1 for value in unit.values() if value == index):7d}")

    # Layers, drawn in this order
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("rre")
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    outline_layer = add_layer(view, layout, 0xf4f4f4, frame=0x808080)
    grey_layer = add_layer(view, layout, UNASSIGNED_COLOUR)
    unit_layers = [add_layer(view, layout, colour) for _label, colour, _pattern in UNITS]
    macro_layer = add_layer(view, layout, 0xffffff, frame=MACRO_COLOUR, width=2)
    trunk_layer = add_layer(view, layout, TRUNK_COLOUR)
    label_layer = add_layer(view, layout, 0xffffff)
    text_layer = add_layer(view, layout, 0x000000)

    # Die, cells and macros
    top.shapes(outline_layer).insert(db.Box(*die))
    for name, box in cells.items():
        index = unit.get(name)
        top.shapes(grey_layer if index is None else unit_layers[index]).insert(box)
    generator = db.TextGenerator.default_generator()
    for name, box in sorted(macros.items()):
        top.shapes(macro_layer).insert(box)
        text = generator.text(macro_label(name).upper(), layout.dbu, LABEL_HEIGHT)
        text.transform(db.Trans(db.Trans.R90))
        text_box = text.bbox()
        text.move(box.center().x - text_box.center().x, box.center().y - text_box.center().y)
        top.shapes(label_layer).insert(text.bbox().enlarged(round(0.5 * units)))
        top.shapes(text_layer).insert(text)

    # Clock trunk
    width = round(TRUNK_WIDTH * units)
    for _layer, x1, y1, x2, y2 in trunk:
        top.shapes(trunk_layer).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], width, width // 2, width // 2))

    # Legend below the die
    entries = [(label, unit_layers[index]) for index, (label, _colour, _pattern) in enumerate(UNITS)]
    entries += [("unassigned", grey_layer), ("clock trunk M6/M7", trunk_layer), ("SRAM macro", macro_layer)]
    column_width = (die[2] - die[0]) / LEGEND_COLUMNS
    rows = (len(entries) + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS
    for position, (label, layer) in enumerate(entries):
        row, column = divmod(position, LEGEND_COLUMNS)
        x = die[0] + round(column * column_width)
        y = die[1] - round((MARGIN + (row + 1) * LEGEND_ROW) * units)
        swatch = round(LEGEND_TEXT * units)
        if layer == trunk_layer:
            top.shapes(layer).insert(db.Box(x, y + swatch // 2 - width, x + swatch, y + swatch // 2 + width))
        else:
            top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        text = generator.text(label.upper(), layout.dbu, LEGEND_TEXT)
        text.move(x + swatch + round(1.5 * units) - text.bbox().left, y - text.bbox().bottom)
        top.shapes(text_layer).insert(text)

    # Picture
    frame = db.DBox(die[0] / units - MARGIN, die[1] / units - MARGIN - rows * LEGEND_ROW - 1.0,
                    die[2] / units + MARGIN, die[3] / units + MARGIN)
    height = round(arguments.width * frame.height() / frame.width())
    view.max_hier()
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(arguments.out), arguments.width, height, 0, 2, 0, frame, False)
    print(f"{arguments.out}: {arguments.width} x {height} pixels in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"image_units: cannot run: {error}")
        sys.exit(2)
