#!/usr/bin/env python3
"""Hold a placed rre layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

DIE_ASPECT = 1.2
START_UTILIZATION_PCT = (60.5, 63.5)
PLACED_UTILIZATION_MAX_PCT = 75.0
LISTABLE_ITEMS = ("starting_utilization", "placed_utilization")
KEEPOUT_UM = 2.0
CHANNEL_UM = 18.0
LOGIC_EDGE_UM = 14.0
CORE_CHAINS = 31
TOP_SIGNAL_LAYER = 7
EDGE_OF_PORT = [
    (re.compile(r"^in_"), "west"),
    (re.compile(r"^(hw_|cq_)"), "east"),
    (re.compile(r"^(reg_|scan_|clk$|rst_n$)"), "north"),
]
CLOCK_PORTS_ON_M7 = ("clk", "reg_clk")
MACRO_LEFS = ("fakeram_256x128.lef", "fakeregfile_64x64.lef")
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
BUFFER_PREFIXES = ("BUF", "HB", "INV", "CKINV")
OUTPUT_PINS = {"Y", "QN", "GCLK"}


def read_lef_sizes(paths):
    """Size of every macro in the LEF files, and the edge that holds a block's signal pins."""
    sizes, pin_edges = {}, {}
    for path in paths:
        name = None
        in_pin = None
        xs = []
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, xs = words[1], []
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                in_pin = words[1]
            elif words[0] == "USE" and in_pin and words[1] in ("POWER", "GROUND"):
                in_pin = None
            elif words[0] == "RECT" and in_pin:
                xs.append(float(words[1]))
            elif words[0] == "END" and len(words) > 1 and words[1] == in_pin:
                in_pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if xs and name in sizes:
                    pin_edges[name] = "west" if max(xs) < sizes[name][0] / 2 else "east"
                name = None
    return sizes, pin_edges


def read_def(path):
    """Die, components, pins, special-net layers and net connections of a DEF."""
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    pin = None
    net_text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                place = (int(found.group(2)), int(found.group(3)), found.group(4)) if found else None
                design["components"][words[1].replace("\\", "")] = (words[2], place)
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "layer": None, "place": None}
                    design["pins"][pin["name"]] = pin
                found = re.search(r"\+ LAYER (\w+)", line)
                if found and pin:
                    pin["layer"] = found.group(1)
                found = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found and pin and pin["place"] is None:
                    pin["place"] = (int(found.group(2)), int(found.group(3)))
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"\b(M\d+)\b", line))
            elif section == "NETS":
                net_text.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(net_text)
                    net_text = []
                    found = re.match(r"\s*- (\S+)", text)
                    if found:
                        terms = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                        design["nets"][found.group(1).replace("\\", "")] = [
                            (inst.replace("\\", ""), term.replace("\\", "")) for inst, term in terms]
    return design


def read_misses(path):
    """Listed misses: item, the worst figure that the listing allows, and the reason."""
    misses = {}
    if path is None:
        return misses
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 2)
        if len(words) < 3 or words[0] not in LISTABLE_ITEMS:
            raise SystemExit(f"{path}:{number}: not an item, a figure and a reason: {line}")
        misses[words[0]] = (float(words[1]), words[2])
    return misses


class Checker:
    def __init__(self, misses=None):
        self.failures = []
        self.lines = []
        self.misses = dict(misses or {})
        self.listed = []

    def check(self, ok, text, item=None, figure=None):
        miss = self.misses.pop(item, None) if item else None
        if miss and ok:
            ok, text = False, f"{text}; listed as a miss but met, so its row must go"
        elif miss and figure is not None and figure <= miss[0]:
            self.lines.append(f"MISS {text}; listed up to {miss[0]}: {miss[1]}")
            self.listed.append(text)
            return
        elif miss:
            text = f"{text}; worse than the listed {miss[0]}"
        self.lines.append(("ok   " if ok else "FAIL ") + text)
        if not ok:
            self.failures.append(text)

    def finish(self):
        for item in sorted(self.misses):
            self.check(False, f"listed miss {item} was not judged")


def synthesized_area(report):
    """Cell area of the synthesized netlist, macros aside, from its cell usage report."""
    area = 0.0
    for line in Path(report).read_text().splitlines():
        found = re.match(r"\s+\d+\s+([\d.]+)\s+(\S+_ASAP7_75t_\w+)$", line)
        if found:
            area += float(found.group(1))
    return area


def check_outline(design, sizes, synth_report, checker):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    aspect = width / height
    checker.check(abs(aspect / DIE_ASPECT - 1) < 0.005,
                  f"die {width:.3f} x {height:.3f} um, {aspect:.4f} wide to 1 tall")

    cell_area = macro_area = 0.0
    for master, place in design["components"].values():
        if master not in sizes or place is None:
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fake"):
            macro_area += area
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += area
    core = core_area(design)

    low, high = START_UTILIZATION_PCT
    if synth_report:
        start_area = synthesized_area(synth_report)
        start = 100 * (start_area + macro_area) / core
        checker.check(low <= start <= high,
                      f"starting utilization {start:.1f}% (synthesized cells {start_area:.0f} um2, macros "
                      f"{macro_area:.0f} um2, core {core:.0f} um2), target {low}% to {high}%",
                      "starting_utilization", round(start, 1))
    else:
        checker.check(False, "starting utilization not checked: no synthesis cell report given")

    placed = 100 * (cell_area + macro_area) / core
    checker.check(placed <= PLACED_UTILIZATION_MAX_PCT,
                  f"placed utilization {placed:.1f}% (cells and taps {cell_area:.0f} um2), "
                  f"at most {PLACED_UTILIZATION_MAX_PCT}%", "placed_utilization", round(placed, 1))


def core_area(design):
    """The core is the die less the rows' margin, taken from the tap cells at the row ends."""
    dbu = design["dbu"]
    xs, ys = [], []
    for master, place in design["components"].values():
        if master.startswith("TAPCELL") and place:
            xs.append(place[0])
            ys.append(place[1])
    x0, y0, x1, y1 = design["die"]
    margin_x = min(xs) - x0
    margin_y = min(ys) - y0
    return (x1 - x0 - 2 * margin_x) * (y1 - y0 - 2 * margin_y) / dbu / dbu


def macro_boxes(design, sizes, pin_edges):
    dbu = design["dbu"]
    boxes = {}
    for name, (master, place) in design["components"].items():
        if master not in pin_edges:
            continue
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[0] / dbu, place[1] / dbu
        mirrored = place[2] in ("FN", "S")
        edge = pin_edges[master]
        if mirrored:
            edge = "east" if edge == "west" else "west"
        boxes[name] = {"master": master, "box": (x, y, x + width, y + height), "orient": place[2],
                       "pin_edge": edge}
    return boxes


def check_macros(design, sizes, pin_edges, checker):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    boxes = macro_boxes(design, sizes, pin_edges)
    checker.check(len(boxes) > 0, f"{len(boxes)} macros placed")

    bad_orient = [name for name, macro in boxes.items() if macro["orient"] not in ("N", "FN")]
    checker.check(not bad_orient, f"macro orientations R0 or MY only {bad_orient[:3]}")

    for name, macro in sorted(boxes.items()):
        x0, y0, x1, y1 = macro["box"]
        facing = None
        gap = None
        for other_name, other in boxes.items():
            if other_name == name:
                continue
            ox0, oy0, ox1, oy1 = other["box"]
            if min(y1, oy1) - max(y0, oy0) <= 0:
                continue
            if macro["pin_edge"] == "west" and ox1 <= x0 + 1e-3:
                distance = x0 - ox1
            elif macro["pin_edge"] == "east" and ox0 >= x1 - 1e-3:
                distance = ox0 - x1
            else:
                continue
            if gap is None or distance < gap:
                gap, facing = distance, other_name
        if gap is None:
            gap = x0 - die[0] if macro["pin_edge"] == "west" else die[2] - x1
            checker.check(gap >= LOGIC_EDGE_UM,
                          f"{name}: {macro['pin_edge']} pin edge faces {gap:.2f} um of logic up to the die edge")
        else:
            checker.check(gap >= CHANNEL_UM - 0.1,
                          f"{name}: {macro['pin_edge']} pin edge faces {facing} across {gap:.2f} um")

    for name, (master, place) in design["components"].items():
        if master.startswith(("fake", "TAPCELL")) or place is None or master not in sizes:
            continue
        width, height = sizes[master]
        cx0, cy0 = place[0] / dbu, place[1] / dbu
        cx1, cy1 = cx0 + width, cy0 + height
        for macro_name, macro in boxes.items():
            x0, y0, x1, y1 = macro["box"]
            if (cx0 < x1 + KEEPOUT_UM - 1e-3 and cx1 > x0 - KEEPOUT_UM + 1e-3
                    and cy0 < y1 + KEEPOUT_UM - 1e-3 and cy1 > y0 - KEEPOUT_UM + 1e-3):
                checker.check(False, f"{name} lies inside the {KEEPOUT_UM} um keep-out of {macro_name}")
                break
    checker.check(True, f"cells clear of the {KEEPOUT_UM} um keep-out around every macro")

    banks = defaultdict(list)
    for name, macro in boxes.items():
        found = re.search(r"engine[^0-9]*(\d+)", name)
        if macro["master"].startswith("fakeram") and found:
            banks[int(found.group(1))].append(name)
    centre = (die[0] + die[2]) / 2
    for engine, names in sorted(banks.items()):
        metadata = [name for name in names if "meta" in name]
        if len(metadata) != 1:
            checker.check(False, f"engine {engine}: no single metadata macro among {names}")
            continue
        box = boxes[metadata[0]]
        west_bank = box["box"][0] < centre
        outermost = min(names, key=lambda n: boxes[n]["box"][0]) if west_bank else \
            max(names, key=lambda n: boxes[n]["box"][0])
        checker.check(outermost == metadata[0] and box["pin_edge"] == ("west" if west_bank else "east"),
                      f"engine {engine}: metadata macro outermost, pins toward its logic")


def check_pins(design, checker):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    wrong_edge, high_layer = [], []
    for name, pin in design["pins"].items():
        if pin["place"] is None or name in ("VDD", "VSS"):
            continue
        x, y = pin["place"]
        edges = {"west": x <= x0 + 1000, "east": x >= x1 - 1000, "north": y >= y1 - 1000,
                 "south": y <= y0 + 1000}
        expected = next((edge for pattern, edge in EDGE_OF_PORT if pattern.search(name)), None)
        if expected is None or not edges[expected]:
            wrong_edge.append(f"{name} ({x / dbu:.1f}, {y / dbu:.1f})")
        layer = int(pin["layer"][1:]) if pin["layer"] else 99
        if layer > TOP_SIGNAL_LAYER:
            high_layer.append(name)
    signal_pins = [name for name in design["pins"] if name not in ("VDD", "VSS")]
    checker.check(not wrong_edge, f"{len(signal_pins)} pins on their interface's edge {wrong_edge[:4]}")
    checker.check(not high_layer, f"signal pins on M{TOP_SIGNAL_LAYER} or below {high_layer[:4]}")
    for name in CLOCK_PORTS_ON_M7:
        layer = design["pins"].get(name, {}).get("layer")
        checker.check(layer == "M7", f"{name} pin on M7 (found {layer})")


def check_chains(design, checker):
    components = design["components"]
    pin_net = {}
    net_loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, term in terms:
            pin_net[(inst, term)] = net
            net_loads[net].append((inst, term))

    def follow(net, wanted):
        """Terms of the wanted kind on this net or behind buffers and inverters on it."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, term in net_loads[current]:
                if (inst, term) in wanted or term in wanted:
                    found.append((inst, term))
                master = components.get(inst, ("", None))[0]
                if term == "A" and master.startswith(BUFFER_PREFIXES):
                    output = pin_net.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    def clock_source(inst):
        term = (inst, "CLK")
        for _ in range(64):
            net = pin_net.get(term)
            if net is None:
                return None
            for other, other_term in net_loads[net]:
                if other == "PIN":
                    return other_term
            drivers = [(other, other_term) for other, other_term in net_loads[net]
                       if other_term in OUTPUT_PINS and other != inst]
            if not drivers:
                return None
            driver = drivers[0][0]
            term = (driver, "CLK") if (driver, "CLK") in pin_net else (driver, "A")
        return None

    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, _) in components.items()
                   if master.startswith(("DFF", "DHL", "DLL"))]
    checker.check(not plain_flops, f"{len(scan_flops)} scan flops, no flop without scan {plain_flops[:3]}")

    visited = set()
    core_lengths = []
    for chain in range(CORE_CHAINS + 1):
        start = pin_net.get(("PIN", f"scan_in[{chain}]"))
        end_pin = f"scan_out[{chain}]"
        order = []
        net = start
        ok = net is not None
        while ok:
            if any(inst == "PIN" and term == end_pin for inst, term in follow(net, {("PIN", end_pin)})):
                break
            loads = [inst for inst, term in follow(net, {"SI"}) if inst in scan_flops]
            if len(loads) != 1 or loads[0] in visited:
                ok = False
                break
            flop = loads[0]
            visited.add(flop)
            order.append(flop)
            net = pin_net.get((flop, "QN"))
            ok = net is not None
        clocks = {clock_source(flop) for flop in order}
        expected = "clk" if chain < CORE_CHAINS else "reg_clk"
        if not ok or not order:
            checker.check(False, f"chain {chain}: broken after {len(order)} flops")
            continue
        checker.check(clocks == {expected}, f"chain {chain}: {len(order)} flops, all on {expected} ({clocks})")
        checker.check(not re.search(r"\.stage\[0\]", order[-1]),
                      f"chain {chain}: ends on {order[-1]}, not a synchroniser first stage")
        if chain < CORE_CHAINS:
            core_lengths.append(len(order))
    checker.check(visited == scan_flops,
                  f"every scan flop in one chain ({len(visited)} of {len(scan_flops)})")
    if core_lengths:
        checker.check(max(core_lengths) - min(core_lengths) <= 1,
                      f"core chains balanced, {min(core_lengths)} to {max(core_lengths)} flops")

    enables = [(inst, term) for (inst, term) in pin_net if term == "SE" and inst in scan_flops]
    reached = set(follow(pin_net.get(("PIN", "scan_en")), {"SE"}))
    missing = [inst for inst, term in enables if (inst, term) not in reached]
    checker.check(not missing and enables, f"{len(enables)} scan enables driven from scan_en {missing[:3]}")


def check_settings(design, flow_dir, checker):
    text = "\n".join(path.read_text() for path in sorted(Path(flow_dir).glob("*.tcl")))
    settings = re.findall(r"set_routing_layers\s+(.*)", text)
    checker.check(bool(settings), "routing layers are set in the flow")
    for setting in settings:
        for kind, low, high in re.findall(r"-(signal|clock)\s+M(\d+)-M(\d+)", setting):
            checker.check(int(high) <= TOP_SIGNAL_LAYER,
                          f"{kind} routing M{low} to M{high}, none above M{TOP_SIGNAL_LAYER}")
    strap_layers = sorted({int(layer) for layer in re.findall(r"add_pdn_stripe .*-layer M(\d+)", text)})
    checker.check(bool(strap_layers) and max(strap_layers) == 9 and 8 in strap_layers,
                  f"power straps on M{strap_layers} reach M8 and M9")
    special = sorted(int(layer[1:]) for layer in design["special_layers"])
    checker.check(bool(special) and max(special) == 9, f"supply wiring on M{special[0]} to M{special[-1]}"
                  if special else "supply wiring present")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--synth-cells", help="cell usage report of synthesis")
    parser.add_argument("--flow", default=str(Path(__file__).resolve().parent), help="folder of the flow scripts")
    parser.add_argument("--misses", help="listed misses: item, worst figure allowed, reason")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    lef_dir = Path(args.platform) / "lef"
    sizes, pin_edges = read_lef_sizes([lef_dir / name for name in MACRO_LEFS + CELL_LEFS])
    pin_edges = {name: edge for name, edge in pin_edges.items() if name.startswith("fake")}
    design = read_def(args.def_file)

    checker = Checker(read_misses(args.misses))
    check_outline(design, sizes, args.synth_cells, checker)
    check_macros(design, sizes, pin_edges, checker)
    check_pins(design, checker)
    check_chains(design, checker)
    check_settings(design, args.flow, checker)
    checker.finish()

    print("\n".join(checker.lines))
    listed = f", {len(checker.listed)} listed misses" if checker.listed else ""
    if checker.failures:
        print(f"check_floorplan: FAIL, {len(checker.failures)} of {len(checker.lines)} checks{listed}")
        return 1
    if checker.listed:
        met = len(checker.lines) - len(checker.listed)
        print(f"check_floorplan: {len(checker.listed)} listed misses, the other {met} checks met")
        return 0
    print(f"check_floorplan: PASS, {len(checker.lines)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
