#!/usr/bin/env python3
"""Clock tree figures of a rre layout, the long-life transition limits at the slow corner, port register skew,
macro clock lead and the clock trunk against the tree stage."""

import argparse
import re
import tomllib
from collections import defaultdict, namedtuple
from pathlib import Path

from common import (CELL_SUFFIX, CannotRun, default_platform, need_file, platform_lefs, read_components, read_nets,
                    read_units, run_check, run_tool, verdict)

CHECKS_DIR = Path(__file__).resolve().parent
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
SIDES = ("west", "east", "north", "south")

# Port registers must be clocked within this share of the period of the mean flop arrival of their clock
PORT_WINDOW_SHARE = 0.05

# Targets of release 1.2, tighter than the specification's limits, which stay judged as well
RELEASE_CLOCK_SLEW_PS = 45.0
RELEASE_SPREAD_PS = 78.0

# Every macro clock pin must lead the mean core_clk register by this much at FF. The tree aims at 40 ps.
MACRO_LEAD_PS = 25.0
LEAD_CLOCK = "core_clk"

# clk of the 12 single-port macros, wclk and rclk of the 9 delay-line macros, at four engines
MACRO_CLOCK_PINS = 30

# Loads that keep a clock net in the trunk, as the flow's tree stage classes them
TRUNK_LOAD_PREFIXES = ("BUF", "INV", "HB")
LISTED_CHANGES = 20
CHANGE_ORDER = ("missing", "gained", "new net", "lost", "changed function", "moved")

PortRegister = namedtuple("PortRegister", "distance offset pin clock arrival sides")
TrunkChange = namedtuple("TrunkChange", "net change cell detail")
Item = namedtuple("Item", "name bar result passed")

# Words after the key on each line of the figures file
FIGURE_WORDS = {"parasitics": 1, "utilization": 1, "clock_pins": 1, "slew_worst": 2, "slew_over": 1,
                "slew_over_target": 1, "data_pins": 1, "data_worst": 2, "data_over": 1, "data_untimed": 2, "latency": 7,
                "period": 2, "early_mean": 3, "macro_clock": 3}
COUNT_FIGURES = {"clock_pins", "slew_over", "slew_over_target", "data_pins", "data_over", "data_untimed"}
REPEATED_FIGURES = {"latency", "period", "early_mean", "macro_clock"}


def read_limits(path):
    with open(need_file(path, "limits file"), "rb") as handle:
        return tomllib.load(handle)


def clock_slew_limit(path):
    try:
        return float(read_limits(path)["limits"]["clock_slew_ps"])
    except KeyError:
        raise CannotRun(f"{path} has no clock_slew_ps")


def data_slew_limit(path):
    """Data transition limit in ps, from the timing table's max_slew_ns."""
    try:
        return 1000.0 * float(read_limits(path)["timing"]["max_slew_ns"])
    except KeyError:
        raise CannotRun(f"{path} has no max_slew_ns in [timing]")


def has_routed_wire(def_path):
    """Whether the DEF's regular nets carry routing."""
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                return False
            elif in_nets and ("+ ROUTED" in line or "NEW M" in line):
                return True
    return False


def read_figures(path):
    figures = {"latency": [], "periods": {}, "early_means": {}, "macro_clocks": []}
    for line in need_file(path, "figures").read_text().splitlines():
        words = line.split()
        if not words:
            continue
        try:
            if FIGURE_WORDS.get(words[0]) != len(words) - 1:
                raise ValueError
            if words[0] == "latency":
                clock, kind, count = words[1], words[2], int(words[3])
                early_min, early_max, late_min, late_max = (float(value) for value in words[4:8])
                figures["latency"].append((clock, kind, count, early_min, early_max, late_min, late_max))
            elif words[0] == "period":
                figures["periods"][words[1]] = float(words[2])
            elif words[0] == "early_mean":
                figures["early_means"][words[1]] = (int(words[2]), float(words[3]))
            elif words[0] == "macro_clock":
                clocks = [] if words[2] == "none" else words[2].split(",")
                early = None if words[3] == "none" else float(words[3])
                figures["macro_clocks"].append((words[1], clocks, early))
            elif words[0] in COUNT_FIGURES:
                int(words[1])
                figures[words[0]] = words[1:]
            else:
                if words[0] != "parasitics":
                    float(words[1])
                figures[words[0]] = words[1:]
        except ValueError:
            raise CannotRun(f"{path}: unparsed line: {line}")
    missing = [key for key in FIGURE_WORDS if key not in REPEATED_FIGURES and key not in figures]
    if missing:
        raise CannotRun(f"{path} has no {', '.join(missing)}")
    return figures


def read_arrivals(path):
    """Late arrival at every flop clock pin, the sides of the port registers and the delayed ports by side."""
    arrivals = {}
    sides = defaultdict(set)
    ports = {}
    for line in need_file(path, "arrivals").read_text().splitlines():
        words = line.split()
        try:
            if not words:
                continue
            elif words[0] == "register" and len(words) == 4:
                arrivals[words[3]] = (words[1], float(words[2]))
            elif words[0] == "port" and len(words) == 4 and words[1] in SIDES:
                sides[words[3]].add(words[1])
            elif words[0] == "ports" and len(words) == 4:
                ports[words[1]] = (int(words[2]), int(words[3]))
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}: unparsed line: {line}")
    return arrivals, sides, ports


def judge_port_registers(arrivals, sides, periods, share=PORT_WINDOW_SHARE):
    """Port register groups by clock and side, and every port register by its distance from the clock's mean.

    arrivals maps each flop clock pin to (clock, arrival) and sides maps the port registers' clock pins to the
    sides of their ports. The mean is over every flop of the clock, which is where the port budgets count from.
    Returns the means, the group rows, the port registers from the farthest down and those over the window.
    """
    by_clock = defaultdict(list)
    for clock, arrival in arrivals.values():
        by_clock[clock].append(arrival)
    means = {clock: sum(values) / len(values) for clock, values in by_clock.items()}

    groups = defaultdict(list)
    ranked = []
    for pin, pin_sides in sides.items():
        if pin not in arrivals:
            raise CannotRun(f"port register {pin} has no clock arrival")
        clock, arrival = arrivals[pin]
        offset = arrival - means[clock]
        ranked.append(PortRegister(abs(offset), offset, pin, clock, arrival, "/".join(sorted(pin_sides))))
        for side in pin_sides:
            groups[(clock, side)].append(offset)
    ranked.sort(key=lambda entry: (-entry.distance, entry.pin))

    rows = []
    for (clock, side), offsets in sorted(groups.items(), key=lambda item: (item[0][0], SIDES.index(item[0][1]))):
        worst = max(offsets, key=abs)
        rows.append((clock, side, len(offsets), means[clock] + sum(offsets) / len(offsets),
                     means[clock] + min(offsets), means[clock] + max(offsets), worst))

    missing = {entry.clock for entry in ranked} - set(periods)
    if missing:
        raise CannotRun(f"no period for clock {', '.join(sorted(missing))}")
    over = [entry for entry in ranked if entry.distance > share * periods[entry.clock]]
    return means, rows, ranked, over


def read_skews(path):
    """Worst setup and hold skew by clock from OpenSTA's report."""
    skews = {}
    clock = None
    for line in need_file(path, "skew report").read_text().splitlines():
        match = re.match(r"^Clock (\S+)", line)
        if match:
            clock = match.group(1)
            continue
        match = re.match(r"^\s*(-?[\d.]+) (setup|hold) skew", line)
        if match and clock:
            skews[(clock, match.group(2))] = float(match.group(1))
    return skews


def judge_macro_leads(figures, expected=MACRO_CLOCK_PINS, clock=LEAD_CLOCK, bar=MACRO_LEAD_PS):
    """Lead of every macro clock pin over the mean early arrival of the clock's registers.

    Returns the mean, the pins as (lead, pin) from the smallest lead up, the pins that the clock does not reach
    and whether every one of the expected pins was found with a lead of at least the bar.
    """
    if clock not in figures["early_means"]:
        raise CannotRun(f"no early arrival of the {clock} registers")
    mean = figures["early_means"][clock][1]
    leads = []
    unclocked = []
    for pin, clocks, early in figures["macro_clocks"]:
        if clock in clocks and early is not None:
            leads.append((mean - early, pin))
        else:
            unclocked.append(pin)
    leads.sort()
    passed = len(figures["macro_clocks"]) == expected and not unclocked and all(lead >= bar for lead, _ in leads)
    return mean, leads, unclocked, passed


def insertion_spread(figures, clock=LEAD_CLOCK):
    """Latest minus earliest late arrival at the clock's register clock pins."""
    for row_clock, kind, _count, _early_min, _early_max, late_min, late_max in figures["latency"]:
        if row_clock == clock and kind == "register":
            return late_max - late_min
    raise CannotRun(f"no {clock} register clock pin has an arrival")


def release_items(figures):
    """Items of the release 1.2 targets on the figures of the slow corner."""
    worst = float(figures["slew_worst"][0])
    spread = insertion_spread(figures)
    return [Item("clock pin slew, SS aged, release 1.2 target", f"{RELEASE_CLOCK_SLEW_PS:g} ps",
                 f"{worst:.1f} ps, {figures['slew_over_target'][0]} pins over", worst <= RELEASE_CLOCK_SLEW_PS),
            Item(f"{LEAD_CLOCK} insertion spread, SS aged, release 1.2 target", f"{RELEASE_SPREAD_PS:g} ps",
                 f"{spread:.1f} ps", spread <= RELEASE_SPREAD_PS)]


def read_pin_directions(paths):
    """Direction of every pin of every LEF macro, as (master, pin) to INPUT, OUTPUT or INOUT."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in need_file(path, "LEF").read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[(master, pin)] = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
    return directions


def trunk_nets(components, nets, directions):
    """Clock nets whose loads are all buffer or inverter inputs, each with the cells that it connects.

    A load is a cell's input pin, so the driver and a port pin do not count, and a net with no load is no trunk.
    """
    trunk = {}
    for name, net in nets.items():
        if net["use"] != "CLOCK":
            continue
        cells = set()
        loads = 0
        leaf = False
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            if instance not in components:
                raise CannotRun(f"net {name} connects {instance}, which is not a component")
            master = components[instance][0]
            if (master, pin) not in directions:
                raise CannotRun(f"no LEF gives the direction of pin {pin} of {master} (net {name})")
            cells.add(instance)
            if directions[(master, pin)] != "INPUT":
                continue
            loads += 1
            if not master.startswith(TRUNK_LOAD_PREFIXES):
                leaf = True
        if loads and not leaf:
            trunk[name] = cells
    return trunk


def cell_function(master):
    """Master name without drive strength and threshold flavour, so BUFx12f and BUFx16f keep one function."""
    name = CELL_SUFFIX.sub("", master)
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith("INV"):
        return "inverter"
    return re.sub(r"x[0-9p]+[A-Za-z]*$", "", name)


def judge_frozen_trunk(tree, checked, directions, units):
    """Changes to the clock trunk from the tree stage to the checked layout.

    tree and checked are (components, nets) of the two layouts. Every trunk net of the tree stage must keep its
    cells, each at its place and with its function, and the checked layout must have no other trunk net.
    Resizing a cell keeps its function, so it is no change.
    """
    tree_components, tree_nets = tree
    components, nets = checked
    tree_trunk = trunk_nets(tree_components, tree_nets, directions)
    checked_trunk = trunk_nets(components, nets, directions)

    def place(location):
        if location is None:
            return "unplaced"
        x, y, orientation = location
        return f"({x / units:.3f}, {y / units:.3f}) {orientation}"

    changes = []
    seen = set()

    def note(net, change, cell, detail):
        key = (change, cell or net)
        if key not in seen:
            seen.add(key)
            changes.append(TrunkChange(net, change, cell, detail))

    for name, cells in tree_trunk.items():
        if name not in nets:
            note(name, "missing", "", "no such net in the checked layout")
            continue
        present = {instance for instance, _pin in nets[name]["connections"] if instance != "PIN"}
        for cell in present - cells:
            master, _, location = components.get(cell, ("not a component", None, None))
            note(name, "gained", cell, f"{master} at {place(location)}")
        for cell in cells - present:
            note(name, "lost", cell, tree_components[cell][0])
        for cell in cells & present:
            before_master, _, before = tree_components[cell]
            after_master, _, after = components.get(cell, ("not a component", None, None))
            if cell_function(before_master) != cell_function(after_master):
                note(name, "changed function", cell, f"{before_master} to {after_master}")
            if before != after:
                note(name, "moved", cell, f"from {place(before)} to {place(after)}")

    # Cells of a new trunk net that no trunk net of the tree stage had are gained as well
    tree_cells = set().union(*tree_trunk.values())
    for name in set(checked_trunk) - set(tree_trunk):
        if name not in tree_nets:
            note(name, "new net", "", "not in the tree stage")
        elif tree_nets[name]["use"] == "CLOCK":
            note(name, "new net", "", "a leaf net in the tree stage")
        else:
            note(name, "new net", "", "not a clock net in the tree stage")
        for cell in checked_trunk[name] - tree_cells:
            master, _, location = components[cell]
            note(name, "gained", cell, f"{master} at {place(location)}")
    changes.sort(key=lambda change: (CHANGE_ORDER.index(change.change), change.net, change.cell))
    return tree_trunk, checked_trunk, changes


def frozen_trunk(tree_path, def_path, platform):
    directions = read_pin_directions(platform_lefs(platform))
    units = read_units(def_path)
    if read_units(tree_path) != units:
        raise CannotRun(f"{tree_path} and {def_path} have different DEF units")
    tree = (read_components(tree_path), read_nets(tree_path))
    checked = (read_components(def_path), read_nets(def_path))
    tree_trunk, checked_trunk, changes = judge_frozen_trunk(tree, checked, directions, units)
    if not tree_trunk:
        raise CannotRun(f"{tree_path} has no clock trunk net")
    return tree_trunk, checked_trunk, changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/rre/final.def")
    parser.add_argument("--tree-def", default="build/rre/4_cts.def", help="layout of the tree stage")
    parser.add_argument("--macro-clock-pins", type=int, default=MACRO_CLOCK_PINS,
                        help="macro clock pins that the layout must have")
    parser.add_argument("--sdc", default="constraints/rre_func.sdc")
    parser.add_argument("--longlife-dir", default="build/rre/longlife")
    parser.add_argument("--limits", default="signoff/rre.limits.toml")
    parser.add_argument("--parasitics", choices=("auto", "placement", "extract", "spef"), default="auto")
    parser.add_argument("--spef", action="append", nargs=2, metavar=("ROLE", "FILE"), default=[],
                        help="parasitics of one corner role, with --parasitics spef")
    parser.add_argument("--role", action="append", choices=sorted(CORNER_TAGS), help="corner role (default: all)")
    parser.add_argument("--platform", default=default_platform())
    parser.add_argument("--work", default="build/rre/checks/clock_tree")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    limit_ps = clock_slew_limit(arguments.limits)
    data_limit_ps = data_slew_limit(arguments.limits)
    def_path = need_file(arguments.def_path, "DEF").resolve()
    need_file(arguments.sdc, "SDC")
    parasitics = arguments.parasitics
    if parasitics == "auto":
        parasitics = "extract" if has_routed_wire(def_path) else "placement"
    spef_files = {role: path for role, path in arguments.spef}
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Trunk against the tree stage, before the long timing runs
    tree_path = need_file(arguments.tree_def, "tree stage DEF").resolve()
    tree_trunk, checked_trunk, trunk_changes = frozen_trunk(tree_path, def_path, arguments.platform)

    roles = arguments.role or ["slow", "fast"]
    results = {}
    ports = {}
    for role in roles:
        figures_path = work / f"figures_{role}.txt"
        skew_path = work / f"skew_{role}.rpt"
        arrivals_path = work / f"arrivals_{role}.txt"
        for path in (figures_path, skew_path, arrivals_path):
            if path.exists():
                path.unlink()
        environment = {
            "SIGNOFF_ROLE": role,
            "LONGLIFE_DIR": str(Path(arguments.longlife_dir).resolve()),
            "PLATFORM_DIR": arguments.platform,
            "CORNER_TAG": CORNER_TAGS[role],
            "THREADS": str(arguments.threads),
            "DEF_FILE": str(def_path),
            "SDC_FILE": str(Path(arguments.sdc).resolve()),
            "PARASITICS": parasitics,
            "SPEF_FILE": str(need_file(spef_files[role], "SPEF").resolve()) if parasitics == "spef" else "",
            "CLOCK_SLEW_PS": str(limit_ps),
            "CLOCK_SLEW_TARGET_PS": str(RELEASE_CLOCK_SLEW_PS),
            "DATA_SLEW_PS": str(data_limit_ps),
            "OUT_FIGURES": str(figures_path),
            "OUT_SKEW": str(skew_path),
            "OUT_ARRIVALS": str(arrivals_path),
            "OUT_SPEF": str(work / f"extracted_{role}.spef"),
        }
        if parasitics == "spef" and role not in spef_files:
            raise CannotRun(f"no SPEF given for the {role} role")
        run_tool(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                  str(CHECKS_DIR / "clock_tree.tcl")], work / f"openroad_{role}.log", environment, timeout=3600)
        results[role] = (read_figures(figures_path), read_skews(skew_path))
        ports[role] = read_arrivals(arrivals_path)

    # Table
    print(f"parasitics: {parasitics}; latency in ps, early min/max and late min/max arrival at clock pins")
    print(f"{'role':5s} {'clock':8s} {'pins':9s} {'count':>6s} {'early min':>10s} {'early max':>10s} "
          f"{'late min':>10s} {'late max':>10s}")
    for role, (figures, skews) in results.items():
        if not figures["latency"]:
            raise CannotRun(f"no register clock pin has an arrival at the {role} corner")
        for clock, kind, count, early_min, early_max, late_min, late_max in figures["latency"]:
            print(f"{role:5s} {clock:8s} {kind:9s} {count:6d} {early_min:10.1f} {early_max:10.1f} "
                  f"{late_min:10.1f} {late_max:10.1f}")
        for (clock, check), value in sorted(skews.items()):
            print(f"{role:5s} {clock:8s} {check} skew {value:.1f} ps")
        worst, pin = float(figures["slew_worst"][0]), figures["slew_worst"][1]
        print(f"{role:5s} worst clock pin slew {worst:.1f} ps at {pin}, {figures['slew_over'][0]} of "
              f"{figures['clock_pins'][0]} clock pins over {limit_ps:g} ps")
        worst, pin = float(figures["data_worst"][0]), figures["data_worst"][1]
        print(f"{role:5s} worst data pin slew {worst:.1f} ps at {pin}, {figures['data_over'][0]} of "
              f"{figures['data_pins'][0]} data pins over {data_limit_ps:g} ps, {figures['data_untimed'][0]} "
              f"with no transition (first {figures['data_untimed'][1]})")

    # Port registers
    print(f"port registers: late arrival in ps; distance of the worst from the mean of every flop of the clock, "
          f"window {100 * PORT_WINDOW_SHARE:g}% of the period")
    print(f"{'role':5s} {'clock':8s} {'group':6s} {'count':>6s} {'mean':>8s} {'min':>8s} {'max':>8s} "
          f"{'from mean':>10s} {'window':>8s}")
    judged = {}
    for role in results:
        figures = results[role][0]
        arrivals, sides, side_ports = ports[role]
        periods = figures.get("periods", {})
        means, rows, ranked, over = judge_port_registers(arrivals, sides, periods)
        judged[role] = (ranked, over)
        for clock, mean in sorted(means.items()):
            values = [arrival for pin_clock, arrival in arrivals.values() if pin_clock == clock]
            print(f"{role:5s} {clock:8s} {'flops':6s} {len(values):6d} {mean:8.1f} {min(values):8.1f} "
                  f"{max(values):8.1f}")
        for clock, side, count, mean, low, high, worst in rows:
            print(f"{role:5s} {clock:8s} {side:6s} {count:6d} {mean:8.1f} {low:8.1f} {high:8.1f} {worst:+10.1f} "
                  f"{PORT_WINDOW_SHARE * periods[clock]:8.1f}")
        print(f"{role:5s} {len(over)} of {len(ranked)} port registers over the window; ports with a delay "
              + ", ".join(f"{side} {inputs} in {outputs} out" for side, (inputs, outputs) in side_ports.items()))
    if "slow" in judged:
        print("worst port registers at SS, by distance from the mean of their clock")
        for entry in judged["slow"][0][:10]:
            print(f"  {entry.offset:+7.1f} ps  at {entry.arrival:6.1f} ps  {entry.clock:8s} {entry.sides:10s} "
                  f"{entry.pin}")

    # Macro clock lead at FF
    lead_name = f"macro clock lead on the mean {LEAD_CLOCK} register, FF"
    lead_bar = f"{MACRO_LEAD_PS:g} ps"
    if "fast" not in results:
        lead_item = Item(lead_name, lead_bar, "not judged, FF was not run", False)
        lead_text = "macro clock lead not judged (FF was not run)"
    else:
        fast = results["fast"][0]
        mean, leads, unclocked, leads_passed = judge_macro_leads(fast, arguments.macro_clock_pins)
        found = len(leads) + len(unclocked)
        short = [pin for lead, pin in leads if lead < MACRO_LEAD_PS]
        print(f"macro clock lead at FF: mean early arrival of the {fast['early_means'][LEAD_CLOCK][0]} {LEAD_CLOCK} "
              f"register clock pins {mean:.1f} ps, less the early arrival of the macro clock pin")
        if found:
            print(f"  {'lead':>7s} {'early':>7s}  pin")
        for lead, pin in leads:
            print(f"  {lead:+7.1f} {mean - lead:7.1f}  {pin}")
        for pin in unclocked:
            print(f"  {'none':>7s} {'':7s}  {pin} (no {LEAD_CLOCK} arrival)")
        print(f"{found} macro clock pins found, {arguments.macro_clock_pins} expected; {len(short)} lead by less than "
              f"{MACRO_LEAD_PS:g} ps, {len(unclocked)} have no {LEAD_CLOCK} arrival")
        if leads:
            result = f"smallest {leads[0][0]:+.1f} ps, {len(short)} of {found} under"
            lead_text = (f"macro clock lead smallest {leads[0][0]:+.1f} ps at {leads[0][1]} (FF, bar {lead_bar}), "
                         f"{len(short)} of {found} pins under")
        else:
            result = "no macro clock pin"
            lead_text = "no macro clock pin"
        if found != arguments.macro_clock_pins or unclocked:
            result += f", {found} found of {arguments.macro_clock_pins}, {len(unclocked)} unclocked"
            lead_text += f", {found} found of {arguments.macro_clock_pins}, {len(unclocked)} with no arrival"
        lead_item = Item(lead_name, lead_bar, result, leads_passed)

    # Trunk against the tree stage
    changed_nets = list(dict.fromkeys(change.net for change in trunk_changes))
    changed_cells = list(dict.fromkeys(change.cell for change in trunk_changes if change.cell))
    print(f"clock trunk: {len(tree_trunk)} trunk nets in the tree stage ({tree_path.name}), {len(checked_trunk)} in "
          f"{def_path.name}; {len(changed_nets)} nets and {len(changed_cells)} cells changed")
    for change in trunk_changes[:LISTED_CHANGES]:
        cell = f" {change.cell}" if change.cell else ""
        print(f"  {change.net}: {change.change}{cell} ({change.detail})")
    if len(trunk_changes) > LISTED_CHANGES:
        print(f"  and {len(trunk_changes) - LISTED_CHANGES} more changes")
    if trunk_changes:
        print(f"changed trunk nets ({len(changed_nets)}): {', '.join(changed_nets[:LISTED_CHANGES])}"
              + (", ..." if len(changed_nets) > LISTED_CHANGES else ""))
        print(f"changed trunk cells ({len(changed_cells)}): {', '.join(changed_cells[:LISTED_CHANGES])}"
              + (", ..." if len(changed_cells) > LISTED_CHANGES else ""))
    trunk_item = Item("clock trunk as built in the tree stage", "no change",
                      f"{len(changed_nets)} nets, {len(changed_cells)} cells changed", not trunk_changes)
    trunk_text = (f"clock trunk {len(changed_nets)} nets and {len(changed_cells)} cells changed since "
                  f"{tree_path.name}")

    # Verdict at the slow corner, aged
    if "slow" not in results:
        raise CannotRun("the clock slew limit is judged at the slow corner, which was not run")
    figures, skews = results["slow"]
    worst = float(figures["slew_worst"][0])
    pin = figures["slew_worst"][1]
    if float(figures["clock_pins"][0]) == 0 or worst <= 0.0:
        raise CannotRun("no clock pin slew was measured")
    data_worst = float(figures["data_worst"][0])
    data_over = int(figures["data_over"][0])
    if int(figures["data_pins"][0]) == 0 or data_worst <= 0.0:
        raise CannotRun("no data pin slew was measured")
    registers = [entry for entry in figures["latency"] if entry[1] == "register"]
    if all(entry[6] <= 0.0 for entry in registers):
        raise CannotRun("the clocks reach the registers with no insertion delay, so no tree was timed")
    insertion = ", ".join(f"{clock} {late_min:.0f}-{late_max:.0f} ps" for clock, _, _, _, _, late_min, late_max
                          in registers)
    skew_text = ", ".join(f"{clock} {value:.0f} ps" for (clock, check), value in sorted(skews.items())
                          if check == "setup") or "none reported"

    # Port registers at every role run
    port_texts = []
    ports_passed = True
    for role, (ranked, over) in judged.items():
        tag = CORNER_TAGS[role]
        if not ranked:
            port_texts.append(f"{tag} no port register found")
            ports_passed = False
        elif over:
            first = over[0]
            # Registers on one leaf tie, so the next two over are named as well.
            following = "".join(f", then {entry.pin} {entry.offset:+.1f} ps" for entry in over[1:3])
            port_texts.append(f"{tag} {len(over)} of {len(ranked)} over, worst {first.pin} {first.offset:+.1f} ps "
                              f"from the {first.clock} mean {first.arrival - first.offset:.1f} ps "
                              f"(window {PORT_WINDOW_SHARE * results[role][0]['periods'][first.clock]:.1f})"
                              f"{following}")
            ports_passed = False
        else:
            port_texts.append(f"{tag} 0 of {len(ranked)} over, worst {ranked[0].offset:+.1f} ps")

    # Items
    spread = insertion_spread(figures)
    items = [Item("clock pin slew, SS aged", f"{limit_ps:g} ps", f"{worst:.1f} ps, {figures['slew_over'][0]} pins over",
                  worst <= limit_ps),
             Item("data pin slew, SS aged", f"{data_limit_ps:g} ps", f"{data_worst:.1f} ps, {data_over} pins over",
                  data_over == 0),
             Item("port registers from the mean of their clock", f"{100 * PORT_WINDOW_SHARE:g}% of period",
                  ", ".join(f"{CORNER_TAGS[role]} {len(over)} of {len(ranked)} over"
                            for role, (ranked, over) in judged.items()), ports_passed),
             *release_items(figures), lead_item, trunk_item]
    print(f"{'item':58s} {'bar':>14s}  {'result':40s} verdict")
    for item in items:
        print(f"{item.name:58s} {item.bar:>14s}  {item.result:40s} {'pass' if item.passed else 'FAIL'}")

    figure = (f"worst clock pin slew {worst:.1f} ps at {pin} (SS aged, limit {limit_ps:g}, target "
              f"{RELEASE_CLOCK_SLEW_PS:g}), {figures['slew_over'][0]} pins over the limit and "
              f"{figures['slew_over_target'][0]} over the target; worst data pin slew {data_worst:.1f} ps at "
              f"{figures['data_worst'][1]} (limit {data_limit_ps:g}), {data_over} pins over; "
              f"insertion {insertion}, {LEAD_CLOCK} spread {spread:.1f} ps (target {RELEASE_SPREAD_PS:g}); "
              f"setup skew {skew_text}; port registers {', '.join(port_texts)}; {lead_text}; {trunk_text}; "
              f"utilization {float(figures['utilization'][0]):.1f}%; {parasitics} parasitics")
    return verdict("clock_tree", all(item.passed for item in items), figure)


if __name__ == "__main__":
    run_check("clock_tree", main)
