#!/usr/bin/env python3
"""Hold the SDC in force at each corner role to the long-life set-up."""

import argparse
import itertools
import re
import tomllib
from pathlib import Path

from common import CannotRun, default_platform, is_standard_cell, need_file, run_check, run_tool, verdict

CHECKS_DIR = Path(__file__).resolve().parent
MACROS = ("fakeram_256x128", "fakeregfile_64x64")
TOLERANCE = 1e-4

# Derates by role as (late, early) for standard cells, macros and nets.
# Slow is aged: 5% OCV times 7% aging gives 1.1235, and the macros' typical-only view adds 5% before aging
# (1.10 x 1.07 = 1.177). Fast is unaged and must equal the OCV values, so that a slow file read at the fast
# corner is caught.
EXPECTED = {
    "slow": {"cell": (1.1235, 0.95), "macro": (1.177, 0.90), "net": (1.05, 0.95)},
    "fast": {"cell": (1.05, 0.95), "macro": (1.10, 0.90), "net": (1.05, 0.95)},
}
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
DERATE_TYPES = ("cell_delay", "cell_check", "net_delay")


def read_limits(path):
    with open(need_file(path, "limits file"), "rb") as handle:
        limits = tomllib.load(handle)
    try:
        data_ps = 1000.0 * float(limits["timing"]["max_slew_ns"])
        clock_ps = float(limits["limits"]["clock_slew_ps"])
    except KeyError as error:
        raise CannotRun(f"{path} has no slew limit {error}")
    return data_ps, clock_ps


def object_of(text):
    """Scope of an SDC object argument: design, a library cell or an instance."""
    if not text:
        return ("design", "")
    match = re.match(r"\[get_(lib_cells|cells|nets|pins)\s+\{?([^}\]]*)\}?\]", text.strip())
    if not match:
        return ("unknown", text.strip())
    kind = {"lib_cells": "lib_cell", "cells": "instance"}.get(match.group(1), match.group(1))
    name = match.group(2).strip()
    if kind == "lib_cell":
        name = name.split("/")[-1]
    return (kind, name)


def read_derates(sdc_text):
    """Derate in force for every (scope, type, edge, transition, path) after the file's commands in order."""
    derates = {}
    for line in sdc_text.splitlines():
        line = line.strip()
        if not line.startswith("set_timing_derate"):
            continue
        body, _, objects = line.partition("[")
        objects = "[" + objects if objects else ""
        words = body.split()[1:]
        flags = {word[1:] for word in words if word.startswith("-")}
        values = [word for word in words if not word.startswith("-")]
        if len(values) != 1:
            raise CannotRun(f"unreadable derate line: {line}")
        value = float(values[0])
        scope = object_of(objects)
        types = [kind for kind in DERATE_TYPES if kind in flags] or list(DERATE_TYPES)
        edges = [edge for edge in ("early", "late") if edge in flags]
        if not edges:
            raise CannotRun(f"derate without -early or -late: {line}")
        transitions = [kind for kind in ("rise", "fall") if kind in flags] or ["rise", "fall"]
        paths = [kind for kind in ("clock", "data") if kind in flags] or ["clock", "data"]
        for key in itertools.product(types, edges, transitions, paths):
            derates[(scope,) + key] = value
    return derates


def derate_values(derates, scope, kind, edge):
    """Every value in force for one scope, type and edge (over rise/fall and clock/data)."""
    values = set()
    for transition, path in itertools.product(("rise", "fall"), ("clock", "data")):
        value = derates.get((scope, kind, edge, transition, path))
        if value is None and scope[0] != "design":
            value = derates.get((("design", ""), kind, edge, transition, path))
        values.add(value)
    return values


def judge_derate(role, label, values, expected, edge, problems):
    if None in values:
        problems.append(f"{role}: no {edge} derate on {label}")
        return
    for value in values:
        if role == "slow" and edge == "late":
            wrong = value < expected - TOLERANCE
        elif role == "slow":
            wrong = value > expected + TOLERANCE
        else:
            wrong = abs(value - expected) > TOLERANCE
        if wrong:
            problems.append(f"{role}: {edge} derate {value:g} on {label}, expected {expected:g}")


def judge_role(role, sdc_text, data_limit_ps, clock_limit_ps):
    problems = []
    derates = read_derates(sdc_text)
    expected = EXPECTED[role]
    design = ("design", "")

    for (late, early), label, scope, kind in (
        (expected["cell"], "standard cells", design, "cell_delay"),
        (expected["net"], "nets", design, "net_delay"),
    ):
        judge_derate(role, label, derate_values(derates, scope, kind, "late"), late, "late", problems)
        judge_derate(role, label, derate_values(derates, scope, kind, "early"), early, "early", problems)
    for macro in MACROS:
        late, early = expected["macro"]
        scope = ("lib_cell", macro)
        judge_derate(role, macro, derate_values(derates, scope, "cell_delay", "late"), late, "late", problems)
        judge_derate(role, macro, derate_values(derates, scope, "cell_delay", "early"), early, "early", problems)

    # Derates on single library cells or instances must not undo the design-wide ones.
    scopes = {key[0] for key in derates if key[0] != design}
    for scope in sorted(scopes):
        kind, name = scope
        if kind == "lib_cell" and name in MACROS:
            continue
        if kind == "lib_cell" and is_standard_cell(name):
            late, early = expected["cell"]
        else:
            problems.append(f"{role}: derate on {kind} {name} is not judged by this check")
            continue
        judge_derate(role, name, derate_values(derates, scope, "cell_delay", "late"), late, "late", problems)
        judge_derate(role, name, derate_values(derates, scope, "cell_delay", "early"), early, "early", problems)

    # Transition limits
    design_limit = None
    clock_limits = {}
    clocks = re.findall(r"^create_clock\s.*-name\s+\{?([\w\[\]]+)\}?", sdc_text, re.M)
    for line in sdc_text.splitlines():
        if not line.startswith("set_max_transition"):
            continue
        match = re.match(r"set_max_transition\s+(-\w+\s+)*([\d.]+)\s+(.*)$", line.strip())
        if not match:
            raise CannotRun(f"unreadable transition line: {line}")
        value = float(match.group(2))
        target = match.group(3)
        if "-clock_path" in line:
            for clock in re.findall(r"get_clocks\s+\{?([^}\]]+)\}?", target):
                for name in clock.split():
                    clock_limits[name] = value
        elif "-data_path" not in line and "current_design" in target:
            design_limit = value
    if design_limit is None or design_limit > data_limit_ps + TOLERANCE:
        problems.append(f"{role}: design max transition {design_limit}, limit {data_limit_ps:g} ps")
    if not clocks:
        problems.append(f"{role}: no clock in the SDC")
    for clock in clocks:
        value = clock_limits.get(clock)
        if value is None or value > clock_limit_ps + TOLERANCE:
            problems.append(f"{role}: clock {clock} max transition {value}, limit {clock_limit_ps:g} ps")

    def late(scope, kind):
        values = derate_values(derates, scope, kind, "late") - {None}
        return "/".join(f"{value:g}" for value in sorted(values)) or "none"

    macro_late = "/".join(sorted({late(("lib_cell", macro), "cell_delay") for macro in MACROS}))
    clock_text = "/".join(f"{value:g}" for value in sorted(set(clock_limits.values()))) or "none"
    summary = (f"late derates cells {late(design, 'cell_delay')}, macros {macro_late}, "
               f"nets {late(design, 'net_delay')}; max transition {design_limit:g} data, {clock_text} clock ps"
               if design_limit is not None else "no design max transition")
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", action="append", help="mode SDC (repeatable; default the functional one)")
    parser.add_argument("--netlist", default="build/rre/synth.v")
    parser.add_argument("--longlife-dir", default="build/rre/longlife")
    parser.add_argument("--limits", default="signoff/rre.limits.toml")
    parser.add_argument("--platform", default=default_platform())
    parser.add_argument("--work", default="build/rre/checks/sdc_longlife")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--role", action="append", choices=sorted(EXPECTED), help="corner role (default: all)")
    parser.add_argument("--in-force", nargs=2, action="append", metavar=("ROLE", "SDC"),
                        help="judge an SDC already written by OpenSTA in place of running it")
    arguments = parser.parse_args()

    data_limit_ps, clock_limit_ps = read_limits(arguments.limits)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Constraints in force, one OpenSTA session for each mode and role
    written = []
    if arguments.in_force:
        for role, path in arguments.in_force:
            if role not in EXPECTED:
                raise CannotRun(f"unknown role {role}")
            written.append((Path(path).name, role, need_file(path, "written SDC").read_text()))
    else:
        need_file(arguments.netlist, "netlist")
        for sdc in arguments.sdc or ["constraints/rre_func.sdc"]:
            mode = Path(need_file(sdc, "SDC")).stem
            for role in arguments.role or list(EXPECTED):
                out_sdc = work / f"{mode}_{role}.sdc"
                if out_sdc.exists():
                    out_sdc.unlink()
                environment = {
                    "SIGNOFF_ROLE": role,
                    "LONGLIFE_DIR": str(Path(arguments.longlife_dir).resolve()),
                    "PLATFORM_DIR": arguments.platform,
                    "CORNER_TAG": CORNER_TAGS[role],
                    "NETLIST": str(Path(arguments.netlist).resolve()),
                    "SDC_FILE": str(Path(sdc).resolve()),
                    "OUT_SDC": str(out_sdc.resolve()),
                }
                command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                           str(CHECKS_DIR / "sdc_in_force.tcl")]
                run_tool(command, work / f"sta_{mode}_{role}.log", environment)
                written.append((mode, role, need_file(out_sdc, "written SDC").read_text()))

    problems = []
    summaries = {}
    for mode, role, text in written:
        role_problems, summary = judge_role(role, text, data_limit_ps, clock_limit_ps)
        problems.extend(f"{mode} {problem}" for problem in role_problems)
        summaries.setdefault(role, summary)
        print(f"{mode:12s} {role:5s} {summary}")
    for problem in problems:
        print(problem)
    modes = sorted({mode for mode, _, _ in written})
    figure = (f"{len(modes)} SDC ({', '.join(modes)}); " + "; ".join(f"{role}: {text}" for role, text in summaries.items())
              if not problems else f"{len(problems)} problems, first: {problems[0]}")
    return verdict("sdc_longlife", not problems, figure)


if __name__ == "__main__":
    run_check("sdc_longlife", main)
