#!/usr/bin/env python3
"""Standard cells that the layout flow added after synthesis, by stage, repair and what they serve."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))
from common import CannotRun, need_file, run_check  # noqa: E402

STAGES = ["floorplan", "place", "cts", "route", "eco", "final"]
LEFT_OUT_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "BLOCK"}
TIE_TYPES = {"CORE_TIEHIGH", "CORE_TIELOW"}
INSTANCE_HEADER = ["instance", "master", "type", "area_um2"]
MASTER_HEADER = ["master", "type", "area_um2"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
WALK_HEADER = ["instance", "master", "clock", "root_kind", "root", "root_master", "root_unit", "loads", "net_loads",
               "macro_loads", "scan_in_loads", "scan_enable_loads", "clock_loads", "out_port_loads",
               "port_register_loads", "added_logic_loads", "load_units", "farthest_um"]
HIGH_FANOUT = 32
LONG_WIRE_UM = 100.0
AREA_TOLERANCE_UM2 = 0.001
POWER_TOLERANCE_MW = 0.01

# Names that the repair tools and the flow's own clock passes give new cells, in the order they are tried.
# The flow's clock passes name a cell after the net it drives (clknet_...), so they come before clkbuf_.
REPAIRS = [
    (r"^rebuffer\d+$", "setup buffering", "rebuffer*"),
    (r"^split\d+$", "setup buffering", "split*"),
    (r"^remap\d+$", "setup logic rebuild", "remap*"),
    (r"^clone_\d+_", "gate copies", "clone_*"),
    (r"^hold\d+$", "hold", "hold*"),
    (r"^load_slew\d+$", "transition, capacitance, fanout", "load_slew*"),
    (r"^max_cap\d+$", "transition, capacitance, fanout", "max_cap*"),
    (r"^fanout\d+$", "transition, capacitance, fanout", "fanout*"),
    (r"^wire\d+$", "long wires", "wire*"),
    (r"^input\d+$", "port buffers", "input*"),
    (r"^output\d+$", "port buffers", "output*"),
    (r"_port_buffer\d*$", "port buffers", "*_port_buffer"),
    (r"^scan_en_tree_\d+_\d+$", "scan_en tree", "scan_en_tree_*"),
    (r"^scan_en_delay_\d+$", "scan_en tree", "scan_en_delay_*"),
    (r"^port_leaf_\d+$", "clock tree", "port_leaf_*"),
    (r"_split_\d+$", "clock tree passes", "*_split_N"),
    (r"_gate_buffer_\d+$", "clock tree passes", "*_gate_buffer_N"),
    (r"_repeater_\d+$", "clock tree passes", "*_repeater_N"),
    (r"_(low|high)_repeater\d*$", "clock tree passes", "*_low/high_repeater"),
    (r"_[a-z]+_(copy|repeater|crossing)\d*$", "clock tree passes", "*_STAGE_copy/repeater/crossing"),
    (r"^clkbuf_leaf_", "clock tree", "clkbuf_leaf_*"),
    (r"^clkbuf_", "clock tree", "clkbuf_*"),
]
REPAIRS = [(re.compile(pattern), repair, label) for pattern, repair, label in REPAIRS]
MACRO_CLOCK = re.compile(r"^(?P<macro>.+)_[a-z]+_(?P<kind>buffer|feed)$")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($")

SERVED_ORDER = ["clock network", "scan_en", "scan shift paths", "macro inputs", "ports", "high-fanout nets",
                "long wires between units", "local logic", "no loads", "hold: scan input", "hold: macro input",
                "hold: port register", "hold: register data", "added logic", "tie cells"]


class Figures:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.power = 0.0

    def add(self, area, power):
        self.count += 1
        self.area += area
        self.power += power


def read_table(path, header, what):
    """Rows of a tab-separated table with a fixed header; any other line cannot be read."""
    path = need_file(path, what)
    rows = []
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise CannotRun(f"{path}: header {first} is not {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CannotRun(f"{path} line {number} not parsed: {line.strip()[:120]}")
            rows.append(fields)
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return rows


def number(text, path, name):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{path}: {name} has value {text!r}, not a number")


def read_stage(work, stage):
    path = Path(work) / f"instances_{stage}.tsv"
    instances = {}
    for name, master, kind, area in read_table(path, INSTANCE_HEADER, f"{stage} instance list"):
        instances[name] = (master, kind, number(area, path, name))
    return instances


def read_netlist(path):
    path = need_file(path, "synthesized netlist")
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) != "module":
                cells[match.group(2)] = match.group(1)
    if not cells:
        raise CannotRun(f"{path} holds no cell instances")
    return cells


def read_power(path):
    path = Path(path)
    power = {}
    for fields in read_table(path, POWER_HEADER, "instance power table"):
        name = fields[0]
        if name in power:
            raise CannotRun(f"{path}: {name} is listed twice")
        power[name] = number(fields[5], path, name) * 1e3
    return power


def layout_figures(arguments):
    """Cell area, and where the sign-off report gives them, the placed cells and the standard cell power."""
    if arguments.cell_area_um2 is not None:
        try:
            area = float(arguments.cell_area_um2)
        except ValueError:
            raise CannotRun(f"cell area {arguments.cell_area_um2!r} is not a number")
        decimals = len(arguments.cell_area_um2.partition(".")[2])
        return area, 0.5 * 10 ** -decimals, None, None
    path = need_file(arguments.signoff_report, "sign-off report")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        area = float(figures["cell_area_um2"])
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} gives no cell_area_um2 figure ({error})")
    # The sign-off total adds the stated macro power, which the instance table does not hold, so the
    # standard cells are compared alone.
    cell_power = None
    power = report.get("checks", {}).get("power", {}).get("figures", {})
    if "power_mw" in power and "macro_power_mw" in power:
        cell_power = power["power_mw"]["value"] - power["macro_power_mw"]["value"]
    return area, AREA_TOLERANCE_UM2, figures.get("placed_cells"), cell_power


def repair_of(name, kind, macros):
    if kind in TIE_TYPES:
        return "tie cells", "TIEHI/TIELO (named after their load)"
    match = MACRO_CLOCK.match(name)
    if match and match.group("macro") in macros:
        return "macro clock", f"*_{match.group('kind')}"
    for pattern, repair, label in REPAIRS:
        if pattern.search(name):
            return repair, label
    return None, None


def served_by(walk):
    """What an added buffer or inverter serves, from the walk of the final database."""
    loads = int(walk["loads"])
    units = {unit for unit in walk["load_units"].split(",") if unit}
    if walk["root_unit"]:
        units.add(walk["root_unit"])
    if walk["clock"] == "1" or int(walk["clock_loads"]) > 0:
        return "clock network"
    if walk["root_kind"] == "port" and walk["root"] == "scan_en":
        return "scan_en"
    if loads == 0:
        return "no loads"
    if int(walk["scan_in_loads"]) == loads and re.match(r"^(SDF|DFF)", walk["root_master"]):
        return "scan shift paths"
    if int(walk["macro_loads"]) > 0:
        return "macro inputs"
    if walk["root_kind"] == "port" or int(walk["out_port_loads"]) > 0:
        return "ports"
    if int(walk["net_loads"]) >= HIGH_FANOUT:
        return "high-fanout nets"
    if len(units) > 1 or float(walk["farthest_um"]) > LONG_WIRE_UM:
        return "long wires between units"
    return "local logic"


def hold_endpoint(walk):
    loads = int(walk["loads"])
    if loads > 0 and int(walk["scan_in_loads"]) == loads:
        return "hold: scan input"
    if int(walk["macro_loads"]) > 0:
        return "hold: macro input"
    if int(walk["port_register_loads"]) > 0 or int(walk["out_port_loads"]) > 0 or walk["root_kind"] == "port":
        return "hold: port register"
    return "hold: register data"


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) if index == 0 or isinstance(cell, str) and index < 3
                                        else str(cell).rjust(width) for index, (cell, width) in
                                        enumerate(zip(header, widths))), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if isinstance(cell, str) and not cell[:1].isdigit()
                               else str(cell).rjust(width) for cell, width in zip(row, widths)))
    lines += [rule, ""]
    return lines


def figures_row(figures):
    return [figures.count, f"{figures.area:.2f}", f"{figures.power:.3f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the instance lists and the walk")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--power", required=True, help="per-instance power at the workload (instances.tsv)")
    area = parser.add_mutually_exclusive_group(required=True)
    area.add_argument("--signoff-report", help="sign-off report.json, for cell_area_um2 and placed_cells")
    area.add_argument("--cell-area-um2", help="the layout's cell area, good to its last decimal")
    parser.add_argument("--out", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    synthesized = read_netlist(arguments.netlist)
    stages = {stage: read_stage(arguments.work, stage) for stage in STAGES}
    work = Path(arguments.work)
    master_area = {master: number(area, work / "masters.tsv", master)
                   for master, _kind, area in read_table(work / "masters.tsv", MASTER_HEADER, "library cell areas")}
    walks = {}
    for fields in read_table(work / "walk_final.tsv", WALK_HEADER, "walk of the added buffers"):
        walk = dict(zip(WALK_HEADER, fields))
        for name in ("loads", "net_loads", "macro_loads", "scan_in_loads", "clock_loads", "out_port_loads",
                     "port_register_loads", "farthest_um"):
            number(walk[name], work / "walk_final.tsv", f"{walk['instance']} {name}")
        walks[walk["instance"]] = walk
    power = read_power(arguments.power)
    figure, tolerance, placed_figure, cell_power_figure = layout_figures(arguments)

    final = stages["final"]
    missing = [name for name in final if name not in power]
    if missing:
        raise CannotRun(f"{len(missing)} instances of the final database have no power, first {missing[0]}")
    extra = [name for name in power if name not in final]
    if extra:
        raise CannotRun(f"{len(extra)} instances of the power table are not in the final database, first {extra[0]}")
    unknown_masters = sorted({master for master in synthesized.values() if master not in master_area})
    if unknown_masters:
        raise CannotRun(f"no library area for synthesized cells {', '.join(unknown_masters[:5])}")

    macros = {name for name, (_master, kind, _area) in final.items() if kind == "BLOCK"}
    by_stage = defaultdict(Figures)
    by_served = defaultdict(Figures)
    by_served_repair = defaultdict(Figures)
    resized = defaultdict(Figures)
    resized_synth_area = defaultdict(float)
    kept = Figures()
    added = Figures()
    left_out = defaultdict(Figures)
    layout = Figures()
    unknown = defaultdict(list)
    unwalked = []

    for name, (master, kind, area) in final.items():
        watts = power[name]
        layout.add(area, watts)
        if kind in LEFT_OUT_TYPES:
            left_out["macros" if kind == "BLOCK" else "taps and fillers"].add(area, watts)
            continue
        if name in synthesized:
            kept.add(area, watts)
            if synthesized[name] != master:
                changed = next(stage for stage in STAGES if stages[stage].get(name, (master,))[0] != synthesized[name])
                resized[changed].add(area, watts)
                resized_synth_area[changed] += master_area[synthesized[name]]
            continue
        added.add(area, watts)
        stage = next(stage for stage in STAGES if name in stages[stage])
        repair, label = repair_of(name, kind, macros)
        if repair is None:
            unknown[re.sub(r"\d+", "N", name)[:60]].append(name)
            continue
        by_stage[(stage, repair, label)].add(area, watts)
        if kind in TIE_TYPES:
            served = "tie cells"
        elif name in walks:
            served = hold_endpoint(walks[name]) if repair == "hold" else served_by(walks[name])
        elif re.match(r"^(BUF|INV|HB)", master):
            unwalked.append(name)
            continue
        else:
            served = "added logic"
        by_served[served].add(area, watts)
        by_served_repair[(served, repair)].add(area, watts)

    if unwalked:
        raise CannotRun(f"{len(unwalked)} added buffers have no walk, first {unwalked[0]}")

    # Cells that a stage added and a later one removed
    dropped = defaultdict(Figures)
    seen = set(final)
    for stage in STAGES[:-1]:
        for name, (master, kind, area) in stages[stage].items():
            if name in seen or name in synthesized or kind in LEFT_OUT_TYPES:
                continue
            seen.add(name)
            repair, label = repair_of(name, kind, macros)
            if repair is None:
                unknown[re.sub(r"\d+", "N", name)[:60]].append(name)
                continue
            dropped[(stage, repair, label)].add(area, 0.0)
    scan_swaps = sum(1 for name, (master, _kind, _area) in final.items()
                     if name in synthesized and synthesized[name].startswith("DFF") and master.startswith("SDF"))
    removed = Figures()
    for name, master in synthesized.items():
        if name not in final:
            removed.add(master_area[master], 0.0)

    # Report
    lines = []
    rows = [[stage, repair, label, *figures_row(figures)]
            for (stage, repair, label), figures in sorted(by_stage.items(),
                                                           key=lambda item: (STAGES.index(item[0][0]), item[0][1:]))]
    rows.append(["all stages", "", "", *figures_row(added)])
    lines += table("Added cells by stage and repair", ["stage", "repair", "name", "count", "area_um2", "power_mw"],
                   rows)

    rows = []
    for stage in STAGES:
        if stage in resized:
            figures = resized[stage]
            rows.append([stage, figures.count, f"{resized_synth_area[stage]:.2f}", f"{figures.area:.2f}",
                         f"{figures.power:.3f}"])
    total_resized = Figures()
    for figures in resized.values():
        total_resized.count += figures.count
        total_resized.area += figures.area
        total_resized.power += figures.power
    rows.append(["synthesized cells resized", total_resized.count, f"{sum(resized_synth_area.values()):.2f}",
                 f"{total_resized.area:.2f}", f"{total_resized.power:.3f}"])
    rows.append(["synthesized cells removed", removed.count, f"{removed.area:.2f}", "0.00", "0.000"])
    lines += table("Synthesized cells resized (by the first stage with another size) and removed",
                   ["stage", "count", "area_synth_um2", "area_final_um2", "power_mw"], rows)
    lines.append(f"Of the resized cells, {scan_swaps} are registers swapped for scan flops.")
    lines.append("")

    rows = [[stage, repair, label, figures.count, f"{figures.area:.2f}"]
            for (stage, repair, label), figures in sorted(dropped.items(),
                                                           key=lambda item: (STAGES.index(item[0][0]), item[0][1:]))]
    if rows:
        lines += table("Cells added and removed again before the final database (area where first seen)",
                       ["stage", "repair", "name", "count", "area_um2"], rows)

    rows = [[served, *figures_row(by_served[served])] for served in SERVED_ORDER if served in by_served]
    rows.append(["all added cells", *figures_row(added)])
    lines += table("Added cells by what they serve", ["serves", "count", "area_um2", "power_mw"], rows)

    rows = [[served, repair, *figures_row(figures)]
            for (served, repair), figures in sorted(by_served_repair.items(),
                                                     key=lambda item: (SERVED_ORDER.index(item[0][0]), item[0][1]))]
    lines += table("Added cells by what they serve and repair", ["serves", "repair", "count", "area_um2", "power_mw"],
                   rows)

    cell_area = kept.area + added.area
    cell_count = kept.count + added.count
    rows = [["whole layout", *figures_row(layout)],
            ["macros", *figures_row(left_out["macros"])],
            ["taps and fillers", *figures_row(left_out["taps and fillers"])],
            ["synthesized cells", *figures_row(kept)],
            ["added cells", *figures_row(added)],
            ["standard cells", cell_count, f"{cell_area:.2f}", f"{kept.power + added.power:.3f}"]]
    lines += table("Totals", ["cells", "count", "area_um2", "power_mw"], rows)
    lines.append(f"Buffers and inverters serve long wires when the driver and the named loads lie in more than one "
                 f"top-level unit, or the farthest load is over {LONG_WIRE_UM:g} um (Manhattan) from the driver; "
                 f"high fanout is {HIGH_FANOUT} or more original loads on the driver's net.")

    failures = []
    if unknown:
        examples = "; ".join(f"{pattern} ({len(names)}, e.g. {names[0]})" for pattern, names in
                             sorted(unknown.items())[:10])
        failures.append(f"{sum(map(len, unknown.values()))} added cells with no known repair name: {examples}")
    if abs(cell_area - figure) > tolerance:
        failures.append(f"standard cell area {cell_area:.2f} um2 is not the layout's {figure:.2f} um2")
    if placed_figure is not None and cell_count != int(placed_figure):
        failures.append(f"{cell_count} standard cells where the layout has {int(placed_figure)}")
    lines.append(f"Standard cell area {cell_area:.2f} um2 in {cell_count} cells, layout figure {figure:.2f} um2.")
    if cell_power_figure is not None:
        cell_power = kept.power + added.power
        lines.append(f"Standard cell power {cell_power:.3f} mW, sign-off figure less macros {cell_power_figure:.3f} mW.")
        if abs(cell_power - cell_power_figure) > POWER_TOLERANCE_MW:
            failures.append(f"standard cell power {cell_power:.3f} mW is not the sign-off run's "
                            f"{cell_power_figure:.3f} mW")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "stage", "repair", "name", "serves", "count", "area_um2", "power_mw"])
        for (stage, repair, label), figures in by_stage.items():
            writer.writerow(["stage", stage, repair, label, "", *figures_row(figures)])
        for stage, figures in resized.items():
            writer.writerow(["resized", stage, "", "", "", figures.count, f"{figures.area:.2f}",
                             f"{figures.power:.3f}"])
        for (served, repair), figures in by_served_repair.items():
            writer.writerow(["serves", "", repair, "", served, *figures_row(figures)])
        for label, figures in [("whole layout", layout), ("synthesized cells", kept), ("added cells", added)]:
            writer.writerow(["total", "", "", label, "", *figures_row(figures)])
    print("\n".join(lines))

    for failure in failures:
        print(f"recovery_report: FAIL {failure}")
    if failures:
        return 1
    print(f"recovery_report: PASS {added.count} added cells, {added.area:.2f} um2, {added.power:.3f} mW")
    return 0


if __name__ == "__main__":
    run_check("recovery_report", main)
