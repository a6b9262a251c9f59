#!/usr/bin/env python3
"""Pins of the rre LEF abstract against the final DEF: names, sides, layers and supply straps."""

import argparse
from collections import Counter

from common import CannotRun, def_statements, need_file, run_check, verdict

ROUTING_LAYERS = tuple(f"M{level}" for level in range(1, 10))
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientation as a map of a shape's offset from the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def placed_rectangle(layer, corners, origin, orientation):
    if orientation not in ORIENTATIONS:
        raise CannotRun(f"unknown pin orientation {orientation}")
    turn = ORIENTATIONS[orientation]
    points = [turn(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (layer, min(xs), min(ys), max(xs), max(ys))


def read_def_pins(path):
    """Pins as name to (direction, use, shapes in DEF units), with the units and the die outline."""
    pins = {}
    units = None
    die = None
    for section, words in def_statements(path, {"PINS"}):
        if section == "UNITS":
            units = int(float(words[3]))
            continue
        if section == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = tuple(numbers[:4])
            continue
        if section != "PINS" or not words or words[0] != "-":
            continue
        name = words[1]
        direction = None
        use = "SIGNAL"
        ports = []
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                index += 1
                continue
            keyword = words[index + 1]
            if keyword == "PORT":
                if shapes:
                    ports.append(shapes)
                shapes = []
                index += 2
            elif keyword in ("DIRECTION", "USE", "NET"):
                if keyword == "DIRECTION":
                    direction = words[index + 2]
                elif keyword == "USE":
                    use = words[index + 2]
                index += 3
            elif keyword == "LAYER":
                layer = words[index + 2]
                opening = words.index("(", index)
                values = [int(value) for value in words[opening:opening + 8] if value not in ("(", ")")]
                if len(values) != 4:
                    raise CannotRun(f"unreadable shape of pin {name}")
                shapes.append((layer, [(values[0], values[1]), (values[2], values[3])]))
                index = opening + 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                shapes = [placed_rectangle(layer, corners, (x, y), orientation) for layer, corners in shapes]
                ports.append(shapes)
                shapes = []
                index += 7
            elif keyword == "SPECIAL":
                index += 2
            else:
                raise CannotRun(f"pin {name}: '+ {keyword}' is not read by this check")
        if shapes:
            raise CannotRun(f"pin {name} has shapes without a placement")
        pins[name] = (direction, use, [shape for port in ports for shape in port])
    if units is None or die is None:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    if not pins:
        raise CannotRun(f"{path} has no pins")
    return pins, units, die


def read_lef_macro(path, units):
    """Size, pins and obstructions of the one macro in a LEF abstract, in DEF units."""
    def scaled(text):
        return round(float(text) * units)

    macro = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(need_file(path, "LEF").read_text(errors="replace").splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "MACRO":
            if macro is not None:
                raise CannotRun(f"{path} holds more than one macro")
            macro = words[1]
        elif macro is None:
            continue
        elif head == "SIZE":
            size = (scaled(words[1]), scaled(words[3]))
        elif head == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif head == "OBS":
            in_obstructions = True
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise CannotRun(f"{path}:{number}: unreadable RECT")
            rectangle = (layer,) + tuple(scaled(value) for value in values)
            if in_obstructions:
                obstructions.append(rectangle)
            elif pin is not None:
                pins[pin]["shapes"].append(rectangle)
            else:
                raise CannotRun(f"{path}:{number}: RECT outside a pin or obstruction")
        elif head == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1]
        elif head == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif head == "END":
            if len(words) == 1:
                in_obstructions = False
                layer = None
            elif words[1] == pin:
                pin = None
                layer = None
            elif words[1] == macro:
                break
        elif head == "ORIGIN":
            if scaled(words[1]) != 0 or scaled(words[2]) != 0:
                raise CannotRun(f"{path}:{number}: the macro's origin is not at 0 0")
        elif head in ("POLYGON", "VIA", "PATH"):
            raise CannotRun(f"{path}:{number}: {head} shapes are not read by this check")
        elif head not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PORT", "SHAPE", "PROPERTY",
                          "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
            raise CannotRun(f"{path}:{number}: '{head}' is not read by this check")
    if macro is None or size is None:
        raise CannotRun(f"{path} has no macro with a SIZE")
    return macro, size, pins, obstructions


def sides(shapes, width, height):
    """Edges of the outline that the shapes touch."""
    found = set()
    for _layer, x1, y1, x2, y2 in shapes:
        if x1 <= 0:
            found.add("west")
        if x2 >= width:
            found.add("east")
        if y1 <= 0:
            found.add("south")
        if y2 >= height:
            found.add("north")
    return "+".join(sorted(found)) or "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="build/rre/views/rre.lef")
    parser.add_argument("--def", dest="def_path", default="build/rre/final.def")
    parser.add_argument("--top", type=int, default=10, help="differences listed")
    arguments = parser.parse_args()

    def_pins, units, die = read_def_pins(arguments.def_path)
    macro, size, lef_pins, obstructions = read_lef_macro(arguments.lef, units)
    width, height = die[2] - die[0], die[3] - die[1]
    if die[:2] != (0, 0):
        raise CannotRun(f"the die of {arguments.def_path} does not start at the origin")

    problems = []
    if size != (width, height):
        problems.append(f"size {size[0] / units:g} x {size[1] / units:g} um, "
                        f"die {width / units:g} x {height / units:g}")

    # Names and count
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        problems.append(f"{len(missing)} DEF pins missing from the LEF, first {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} LEF pins not in the DEF, first {extra[0]}")

    # Each pin's direction, layers, side and shapes
    edge_counts = Counter()
    straps = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        direction, use, def_shapes = def_pins[name]
        lef = lef_pins[name]
        if not lef["shapes"]:
            problems.append(f"pin {name} has no shape in the LEF")
            continue
        def_layers = sorted({shape[0] for shape in def_shapes})
        lef_layers = sorted({shape[0] for shape in lef["shapes"]})
        if lef["direction"] != direction:
            problems.append(f"pin {name} is {lef['direction']} in the LEF, {direction} in the DEF")
        if lef_layers != def_layers:
            problems.append(f"pin {name} on {'/'.join(lef_layers)} in the LEF, {'/'.join(def_layers)} in the DEF")
            continue
        if use in SUPPLY_USES:
            if lef["use"] != use:
                problems.append(f"supply pin {name} has USE {lef['use']} in the LEF")
            if sorted(lef["shapes"]) != sorted(def_shapes):
                problems.append(f"supply pin {name} has {len(lef['shapes'])} shapes in the LEF, "
                                f"{len(def_shapes)} straps in the DEF")
            straps[name] = (len(lef["shapes"]), "/".join(lef_layers))
            continue
        lef_side = sides(lef["shapes"], width, height)
        def_side = sides(def_shapes, width, height)
        if lef_side != def_side:
            problems.append(f"pin {name} on the {lef_side} edge in the LEF, {def_side} in the DEF")
        elif lef_side == "inside":
            problems.append(f"pin {name} lies on no edge of the outline")
        elif sorted(lef["shapes"]) != sorted(def_shapes):
            problems.append(f"pin {name} has other shapes in the LEF than in the DEF")
        edge_counts[lef_side] += 1
    if not straps:
        problems.append("no supply pin in the DEF and LEF")

    # Obstructions over the outline
    covered = {layer for layer, x1, y1, x2, y2 in obstructions
               if x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height}
    uncovered = [layer for layer in ROUTING_LAYERS if layer not in covered]
    if uncovered:
        problems.append(f"no obstruction over the outline on {', '.join(uncovered)}")

    for problem in problems[:arguments.top]:
        print(problem)
    signals = sum(edge_counts.values())
    edges = ", ".join(f"{side} {count}" for side, count in sorted(edge_counts.items()))
    supplies = ", ".join(f"{name} {count} {layers}" for name, (count, layers) in sorted(straps.items()))
    figure = (f"{macro}: {signals} signal pins ({edges}) and supply straps ({supplies}) as in the DEF; "
              f"obstructions on {len(covered & set(ROUTING_LAYERS))} routing layers over "
              f"{width / units:g} x {height / units:g} um"
              if not problems else f"{len(problems)} differences, first: {problems[0]}")
    return verdict("lef_pins", not problems, figure)


if __name__ == "__main__":
    run_check("lef_pins", main)
