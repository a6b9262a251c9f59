#!/usr/bin/env python3
"""Read each hand-off view of rre back and hold it to the final layout."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(FLOW_DIR / "checks"))

from common import (CannotRun, default_platform, def_statements, is_physical_only, is_standard_cell,  # noqa: E402
                    need_file, read_components, run_check, run_tool, verdict)
from lef_pins import read_def_pins  # noqa: E402

CORNERS = ("slow", "typical", "fast")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_propagated_clock",
    "set_clock_groups", "set_case_analysis", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_input_transition", "set_load", "set_driving_cell", "set_timing_derate", "current_design",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "all_clocks",
               "all_inputs", "all_outputs", "all_registers", "current_design"}
PATH_PATTERNS = (
    re.compile(r"(?:^|[\s\"'{\[=(])/\w"),
    re.compile(r"\.\./"),
    re.compile(r"\b(?:build|constraints|flow|tools|signoff)/"),
    re.compile(r"\$(?:::)?env\b"),
    re.compile(r"\b[\w-]+\.(?:tcl|sdc|lib|lef|spef|odb|def|gds|py)\b"),
)


def signal_pins(def_path):
    """Signal pins of the DEF with their directions in OpenSTA's words, and the design's name."""
    pins, _units, _die = read_def_pins(def_path)
    design = next((words[1] for section, words in def_statements(def_path, set()) if section == "DESIGN"), None)
    return {name: DIRECTIONS.get(direction, direction) for name, (direction, use, _shapes) in pins.items()
            if use not in ("POWER", "GROUND")}, design


def compare_pins(label, found, expected, problems):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    if missing:
        problems.append(f"{label}: {len(missing)} DEF pins missing, first {missing[0]}")
    if extra:
        problems.append(f"{label}: {len(extra)} pins not in the DEF, first {extra[0]}")
    if turned:
        name = turned[0]
        problems.append(f"{label}: {len(turned)} pins of another direction, first {name} {found[name]}, "
                        f"DEF {expected[name]}")


def session(arguments, check, log_name, environment):
    environment = dict(environment, VIEW_CHECK=check, PLATFORM_DIR=arguments.platform)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               str(FLOW_DIR / "views_check.tcl")]
    return run_tool(command, Path(arguments.work) / log_name, environment).splitlines()


# Liberty views
def check_liberty(arguments):
    expected, design = signal_pins(arguments.def_path)
    views = dict(item.split("=", 1) for item in arguments.lib)
    if sorted(views) != sorted(CORNERS):
        raise CannotRun(f"give one Liberty view for each corner ({', '.join(CORNERS)})")
    work = Path(arguments.work)
    problems = []
    arrivals = {}
    insertions = {}
    outputs_with_arcs = {}
    for corner in CORNERS:
        corner_work = work / corner
        corner_work.mkdir(parents=True, exist_ok=True)
        lines = session(arguments, "liberty", f"liberty_{corner}.log", {
            "LIBERTY": str(need_file(views[corner], f"{corner} Liberty").resolve()),
            "CLOCK_PIN": arguments.clock_pin, "OUTPUT_PIN": arguments.output_pin, "WORK": str(corner_work.resolve()),
        })
        cells = [line.split()[1] for line in lines if line.startswith("cell ")]
        if cells != [design]:
            problems.append(f"{corner}: cells {' '.join(cells) or 'none'}, expected one named {design}")
        pins = dict(line.split()[1:3] for line in lines if line.startswith("pin "))
        compare_pins(corner, pins, expected, problems)

        arcs = [line.split()[1:4] for line in lines if line.startswith("arc ")]
        clocked_outputs = {target for _source, target, role in arcs if role == "Reg_Clk_to_Q"}
        outputs_with_arcs[corner] = len(clocked_outputs)
        if [arguments.clock_pin, arguments.output_pin, "Reg_Clk_to_Q"] not in arcs:
            problems.append(f"{corner}: no clock-to-output arc from {arguments.clock_pin} to {arguments.output_pin}")
        tree_arcs = {role for _source, target, role in arcs if target == arguments.clock_pin and "tree" in role}
        if tree_arcs != {"min_clock_tree_path", "max_clock_tree_path"}:
            problems.append(f"{corner}: {arguments.clock_pin} has no min and max clock tree path arcs")
        if not arcs:
            problems.append(f"{corner}: the view has no timing arcs")

        times = dict((line.split()[1], float(line.split()[2])) for line in lines if line.startswith("arrival "))
        if set(times) != {"propagated", "ideal"}:
            problems.append(f"{corner}: {arguments.clock_pin} to {arguments.output_pin} could not be timed")
            continue
        arrivals[corner] = times["propagated"]
        insertions[corner] = times["propagated"] - times["ideal"]
        if insertions[corner] <= 0:
            problems.append(f"{corner}: the arc carries no clock insertion delay "
                            f"({times['propagated']:.1f} ps propagated, {times['ideal']:.1f} ideal)")

    # Slow above typical above fast
    if len(arrivals) == len(CORNERS):
        for slower, faster in zip(CORNERS, CORNERS[1:]):
            if arrivals[slower] <= arrivals[faster]:
                problems.append(f"{arguments.clock_pin} to {arguments.output_pin}: {slower} {arrivals[slower]:.1f} ps "
                                f"is not above {faster} {arrivals[faster]:.1f} ps")

    for problem in problems:
        print(problem)
    outputs = sum(1 for direction in expected.values() if direction == "output")
    timing = " / ".join(f"{arrivals[corner]:.1f}" for corner in CORNERS if corner in arrivals)
    insertion = " / ".join(f"{insertions[corner]:.1f}" for corner in CORNERS if corner in insertions)
    figure = (f"{len(CORNERS)} views with the {len(expected)} DEF pins; {arguments.clock_pin} to "
              f"{arguments.output_pin} {timing} ps at {'/'.join(CORNERS)}, of which {insertion} ps clock "
              f"insertion; {outputs_with_arcs.get('slow', 0)} of {outputs} outputs with clock-to-output arcs"
              if not problems else f"{len(problems)} problems, first: {problems[0]}")
    return verdict("views_liberty", not problems, figure)


# Netlist and SPEF
def check_netlist(arguments):
    expected, design = signal_pins(arguments.def_path)
    netlist = need_file(arguments.netlist, "netlist")
    need_file(arguments.spef, "SPEF")
    problems = []

    physical = Counter()
    for line in netlist.read_text(errors="replace").splitlines():
        words = line.split(None, 2)
        if len(words) >= 2 and is_standard_cell(words[0]) and is_physical_only(words[0]):
            physical[words[0]] += 1
    if physical:
        master, count = physical.most_common(1)[0]
        problems.append(f"{sum(physical.values())} tap or filler cells in the netlist, {count} of {master}")

    lines = session(arguments, "netlist", "netlist.log", {
        "CORNER_TAG": arguments.corner_tag, "TOP": design,
        "NETLIST": str(netlist.resolve()), "SPEF": str(Path(arguments.spef).resolve()),
    })
    ports = dict(line.split()[1:3] for line in lines if line.startswith("port "))
    compare_pins("netlist", ports, expected, problems)
    unannotated = [line.split()[1] for line in lines if line.startswith("unannotated ")]
    if unannotated:
        problems.append(f"{len(unannotated)} connected drivers without parasitics, first {unannotated[0]}")
    unconnected = [int(line.split()[2]) for line in lines if line.startswith("unconnected drivers ")]
    partial = [line for line in lines if re.match(r"Found \d+ partially unannotated drivers", line)]
    if not unconnected or not partial:
        raise CannotRun(f"no parasitic annotation report in {Path(arguments.work) / 'netlist.log'}")
    if not partial[0].startswith("Found 0 "):
        problems.append(partial[0])

    for problem in problems:
        print(problem)
    figure = (f"{len(ports)} ports as in the DEF, no tap or filler cell; the SPEF annotates every connected "
              f"driver ({unconnected[0]} unconnected outputs)"
              if not problems else f"{len(problems)} problems, first: {problems[0]}")
    return verdict("views_netlist", not problems, figure)


# SDC of each mode
def sdc_text_problems(path):
    """Lines that name a path or run anything but SDC commands and queries."""
    problems = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        where = f"{path.name}:{number}"
        for pattern in PATH_PATTERNS:
            match = pattern.search(line)
            if match:
                words = [word for word in line.split() if match.group(0).strip() in word]
                problems.append(f"{where}: names a path or file ({words[0] if words else match.group(0).strip()})")
                break
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        command = stripped.split()[0]
        if command not in SDC_COMMANDS:
            problems.append(f"{where}: '{command}' is not an SDC command")
        unbraced = re.sub(r"\{[^{}]*\}", "", stripped)
        for query in re.findall(r"\[([^\s\]]+)", unbraced):
            if query not in SDC_QUERIES:
                problems.append(f"{where}: '{query}' is not an SDC query")
    return problems


def check_sdc(arguments):
    netlist = need_file(arguments.netlist, "netlist")
    problems = []
    bounded = set()
    released = []
    modes = []
    for sdc in arguments.sdc:
        path = need_file(sdc, "SDC")
        mode = path.stem.removeprefix(f"{arguments.top}_")
        modes.append(mode)
        # A file that names a path or runs other commands is not read.
        text_problems = sdc_text_problems(path)
        if text_problems:
            problems.extend(text_problems)
            continue

        lines = session(arguments, "sdc", f"sdc_{mode}.log", {
            "CORNER_TAG": arguments.corner_tag, "TOP": arguments.top,
            "NETLIST": str(netlist.resolve()), "SDC_FILE": str(path.resolve()),
        })
        if "check_setup done" not in lines:
            raise CannotRun(f"the session for {path.name} stopped early")
        reading = lines[lines.index(f"read_sdc {path.name}") + 1:]
        for line in reading:
            if re.match(r"(Warning|Error)", line):
                problems.append(f"{mode}: {line}")
        clocks = [int(line.split()[1]) for line in reading if line.startswith("clocks ")]
        if not clocks or clocks[0] == 0:
            problems.append(f"{mode}: no clock")

        kinds = [line.split(None, 1)[1] for line in reading if line.startswith("warning ")]
        for kind in kinds:
            items = [line for line in reading if line.startswith(("bounded ", "item ")) and f" {kind}: " in line]
            loose = [line.split(": ", 1)[1] for line in items if line.startswith("item ")]
            if not items:
                problems.append(f"{mode}: check_setup: {kind}")
            elif loose:
                problems.append(f"{mode}: check_setup: {len(loose)} {kind}, first {loose[0]}")
            else:
                bounded.update(line.split(": ", 1)[1] for line in items)
        for line in reading:
            if line.startswith("setup "):
                problems.append(f"{mode}: check_setup: {line[6:]}")
        gates = [int(line.split()[2]) for line in reading if line.startswith("held open ")]
        untimed = [int(line.split()[3]) for line in reading if line.startswith("untimed behind gates ")]
        if gates and gates[0]:
            released.append(f"{mode} {gates[0]} gates, {untimed[0] if untimed else 0} endpoints")

    for problem in problems:
        print(problem)
    exceptions = ", ".join(sorted(bounded))
    figure = (f"{len(modes)} SDC ({', '.join(modes)}) name no path and read with the netlist; check_setup clean"
              + (f" but for inputs and endpoints bounded by set_max_delay ({exceptions})" if exceptions else "")
              + (f"; clock gates held open and released for the check: {'; '.join(released)}" if released else "")
              if not problems else f"{len(problems)} problems, first: {problems[0]}")
    return verdict("views_sdc", not problems, figure)


# GDS
def check_gds(arguments):
    import klayout.db as kdb

    gds = need_file(arguments.gds, "GDS")
    _pins, units, die = read_def_pins(arguments.def_path)
    design = next((words[1] for section, words in def_statements(arguments.def_path, set()) if section == "DESIGN"),
                  None)
    empty_allowed = re.compile(arguments.empty_cells)
    placed_macros = Counter(master for master, _status, _location in read_components(arguments.def_path).values()
                            if empty_allowed.match(master))

    layout = kdb.Layout()
    layout.read(str(gds))
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise CannotRun(f"top cells {' '.join(tops) or 'none'}, expected {design}")
    top = layout.top_cell()

    # Outline
    box = top.dbbox()
    outline = kdb.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    if not outline.contains(box.p1) or not outline.contains(box.p2):
        problems.append(f"layout {box} reaches beyond the die {outline}")

    # Cells: the abstract macros empty, every other cell drawn
    instances = Counter()
    for instance in top.each_inst():
        instances[instance.cell.name] += 1
    drawn_empty = sorted(name for name in instances if layout.cell(name).is_empty() and not empty_allowed.match(name))
    if drawn_empty:
        problems.append(f"{len(drawn_empty)} cells without a layout, first {drawn_empty[0]}")
    for master, count in sorted(placed_macros.items()):
        if instances.get(master, 0) != count:
            problems.append(f"{master}: {instances.get(master, 0)} instances in the GDS, {count} in the DEF")
        elif not layout.cell(master).is_empty():
            problems.append(f"{master} has shapes, but the kit ships no layout for it")

    for problem in problems:
        print(problem)
    macros = ", ".join(f"{count} {master}" for master, count in sorted(placed_macros.items()))
    figure = (f"top {design}, {sum(instances.values())} instances of {len(instances)} cells and vias within the "
              f"{outline.width():g} x {outline.height():g} um die; abstract macros left empty: {macros or 'none'}"
              if not problems else f"{len(problems)} problems, first: {problems[0]}")
    return verdict("views_gds", not problems, figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/rre/final.def")
    parser.add_argument("--platform", default=default_platform())
    parser.add_argument("--work", default="build/rre/checks/views")
    parser.add_argument("--threads", type=int, default=3)
    views = parser.add_subparsers(dest="view", required=True)

    liberty = views.add_parser("liberty", help="the Liberty view of each corner")
    liberty.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    liberty.add_argument("--clock-pin", default="clk")
    liberty.add_argument("--output-pin", default="in_credit")

    netlist = views.add_parser("netlist", help="the netlist with its SPEF")
    netlist.add_argument("--netlist", default="build/rre/views/rre.v")
    netlist.add_argument("--spef", default="build/rre/views/rre.spef")
    netlist.add_argument("--corner-tag", default="SS")

    sdc = views.add_parser("sdc", help="the SDC of each mode")
    sdc.add_argument("--sdc", action="append", required=True)
    sdc.add_argument("--netlist", default="build/rre/views/rre.v")
    sdc.add_argument("--top", default="rre")
    sdc.add_argument("--corner-tag", default="SS")

    gds = views.add_parser("gds", help="the GDS")
    gds.add_argument("--gds", default="build/rre/final.gds")
    gds.add_argument("--empty-cells", default="^fake", help="cells that the kit ships without a layout")

    arguments = parser.parse_args()
    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    body = {"liberty": check_liberty, "netlist": check_netlist, "sdc": check_sdc, "gds": check_gds}[arguments.view]
    run_check(f"views_{arguments.view}", lambda: body(arguments))


if __name__ == "__main__":
    main()
