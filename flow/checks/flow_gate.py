#!/usr/bin/env python3
"""Gate on the routed rre layout, as the continuous integration runs it after detailed routing."""

import argparse
import fnmatch
import re
from pathlib import Path

from common import (CannotRun, default_platform, is_standard_cell, need_file, platform_lefs, read_components,
                    read_die, read_lef_sizes, read_nets, read_units, run_check, run_tool, verdict)

CHECKS_DIR = Path(__file__).resolve().parent
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*\bnot found\b")

# Only router DRC violations and negative slack may stand in the pending list, under these keys.
PENDABLE = {"flow_router_drc", "flow_setup_slack", "flow_hold_slack"}


def read_pending(path):
    """Keys of the pending list; a missing list is an empty one."""
    path = Path(path)
    if not path.exists():
        return []
    keys = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def drc_violations(paths):
    """Violations in the last router DRC report of the flow that is not older than the first."""
    existing = [Path(path) for path in paths if Path(path).exists()]
    if not paths or not existing or existing[0] != Path(paths[0]):
        raise CannotRun(f"the router DRC report {paths[0] if paths else '(none given)'} is missing")
    first_time = existing[0].stat().st_mtime
    current = [path for path in existing if path.stat().st_mtime >= first_time][-1]
    count = len(re.findall(r"^violation type", current.read_text(errors="replace"), re.M))
    return count, current


def stage_slacks(path):
    text = need_file(path, "stage figures").read_text()
    setup = re.search(r"^setup WNS (-?[\d.]+) ps", text, re.M)
    hold = re.search(r"^hold WNS (-?[\d.]+) ps", text, re.M)
    if not setup or not hold:
        raise CannotRun(f"{path} gives no setup or hold WNS")
    return float(setup.group(1)), float(hold.group(1))


def macro_faults(def_path, components, units, platform):
    """Macros that are unplaced, off the die or overlapping each other."""
    sizes = read_lef_sizes(platform_lefs(platform))
    die = read_die(def_path)
    faults = []
    boxes = []
    for name, (master, status, location) in components.items():
        if is_standard_cell(master):
            continue
        if master not in sizes:
            faults.append(f"macro {name} has an unknown master {master}")
            continue
        if status not in ("FIXED", "PLACED") or location is None:
            faults.append(f"macro {name} is {status or 'not placed'}")
            continue
        x, y, orientation = location
        width, height = (value * units for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"macro {name} lies off the die")
        for other, other_box in boxes:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"macros {name} and {other} overlap")
        boxes.append((name, box))
    return faults, len(boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/rre/5_route.def")
    parser.add_argument("--figures", default="build/rre/reports/route_figures.rpt",
                        help="the stage's figures, with its setup and hold WNS")
    parser.add_argument("--drc", action="append", default=[],
                        help="router DRC reports in flow order (repeatable); the first must exist")
    parser.add_argument("--log", action="append", default=[], help="flow logs to search for unmatched constraints")
    parser.add_argument("--sdc", default="constraints/rre_func.sdc")
    parser.add_argument("--longlife-dir", default="build/rre/longlife")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--platform", default=default_platform())
    parser.add_argument("--work", default="build/rre/checks/flow_gate")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    def_path = need_file(arguments.def_path, "routed DEF").resolve()
    failures = []
    pendable = {}

    # Flow reports
    drc_count, drc_report = drc_violations(arguments.drc)
    if drc_count:
        pendable["flow_router_drc"] = f"{drc_count} router DRC violations ({drc_report.name})"
    setup_wns, hold_wns = stage_slacks(arguments.figures)
    if setup_wns < 0:
        pendable["flow_setup_slack"] = f"setup WNS {setup_wns:g} ps"
    if hold_wns < 0:
        pendable["flow_hold_slack"] = f"hold WNS {hold_wns:g} ps"
    unmatched = []
    for log in arguments.log:
        for line in need_file(log, "flow log").read_text(errors="replace").splitlines():
            if UNMATCHED.search(line):
                unmatched.append(f"{Path(log).name}: {line.strip()}")

    # Layout
    units = read_units(def_path)
    components = read_components(def_path)
    nets = read_nets(def_path)
    unrouted = [name for name, net in nets.items() if len(net["connections"]) >= 2 and not net["routed"]]
    if unrouted:
        failures.append(f"{len(unrouted)} unrouted nets, first {unrouted[0]}")
    faults, macros = macro_faults(def_path, components, units, arguments.platform)
    failures.extend(faults)

    # Grid, placement legality and constraints in an OpenROAD session
    results_path = work / "results.txt"
    if results_path.exists():
        results_path.unlink()
    environment = {
        "SIGNOFF_ROLE": "slow",
        "LONGLIFE_DIR": str(Path(arguments.longlife_dir).resolve()),
        "PLATFORM_DIR": arguments.platform,
        "DEF_FILE": str(def_path),
        "SDC_FILE": str(need_file(arguments.sdc, "SDC").resolve()),
        "OUT_RESULTS": str(results_path),
        "OUT_SETUP": str(work / "check_setup.rpt"),
        "OUT_GRID_PREFIX": str(work / "grid"),
    }
    log_text = run_tool(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                         str(CHECKS_DIR / "flow_gate.tcl")], work / "openroad.log", environment)
    results = need_file(results_path, "gate results").read_text().splitlines()
    if not results or results[-1] != "done":
        raise CannotRun(f"the OpenROAD session stopped early (log {work / 'openroad.log'})")
    sdc_part = log_text.split("SDC read starts", 1)[-1].split("SDC read ends", 1)[0]
    for line in sdc_part.splitlines():
        if UNMATCHED.search(line):
            unmatched.append(f"{Path(arguments.sdc).name}: {line.strip()}")
    if unmatched:
        failures.append(f"{len(unmatched)} constraints match nothing, first {unmatched[0]}")
    excepted = 0
    unconstrained = []
    for line in results:
        words = line.split(None, 2)
        if words[0] == "grid" and words[2].split()[0] != "ok":
            failures.append(f"supply net {words[1]} is not connected: {words[2][:120]}")
        elif words[0] == "placement" and words[1] != "ok":
            failures.append(f"placement is illegal: {line[15:135]}")
        elif words[0] == "endpoint" and words[1] == "excepted":
            excepted += 1
        elif words[0] == "endpoint":
            unconstrained.append(words[2])
    if unconstrained:
        failures.append(f"{len(unconstrained)} unconstrained endpoints, first {unconstrained[0]}")

    # Pending list
    pending = read_pending(arguments.pending)
    for key, reason in pendable.items():
        if any(fnmatch.fnmatchcase(key, row) for row in pending):
            print(f"pending {key}: {reason}")
        else:
            failures.append(reason)
    for row in pending:
        if row in PENDABLE and row not in pendable:
            failures.append(f"signoff/pending lists {row}, which no longer fails: remove the row")

    for failure in failures:
        print(failure)
    figure = (f"setup WNS {setup_wns:g} ps, hold WNS {hold_wns:g} ps, {drc_count} router DRC violations, "
              f"{len(unrouted)} unrouted of {len(nets)} nets, {macros} macros, {len(unconstrained)} unconstrained "
              f"endpoints ({excepted} bounded by set_max_delay), {len(unmatched)} unmatched constraints")
    if failures:
        figure = f"{len(failures)} faults: " + "; ".join(failures[:3]) + f" ({figure})"
    return verdict("flow_gate", not failures, figure)


if __name__ == "__main__":
    run_check("flow_gate", main)
