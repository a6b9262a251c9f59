#!/usr/bin/env python3
"""Long-life timing set-up for rre, derived from the installed ASAP7 kit."""

import argparse
import gzip
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Long-life grade and the specification's floors
GRADE_VOLTS = 0.63
GRADE_CELSIUS = 100.0
AGING_PCT = 7.0
OCV_PCT = 5.0
TYPICAL_VIEW_PCT = 10.0

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}


class Refused(Exception):
    pass


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()

    def header(key):
        found = re.search(rf"^\s*{key}\s*:\s*\"?([^\";]+)\"?\s*;", text, re.M)
        if not found:
            raise Refused(f"{path}: no {key} in its header")
        return found.group(1).strip()

    unit = header("time_unit")
    if unit not in TIME_UNITS:
        raise Refused(f"{path}: time unit {unit} is not one this script converts")
    scale = TIME_UNITS[unit]
    limits = [float(value) for value in re.findall(r"\bmax_transition\s*:\s*([0-9.eE+-]+)", text)]
    return {
        "path": path,
        "volts": float(header("nom_voltage")),
        "celsius": float(header("nom_temperature")),
        "max_transition_ps": min(limits) * scale if limits else None,
    }


def cell_libraries(kit, corner, flavours):
    found = []
    for family in FAMILIES:
        for flavour in flavours:
            names = sorted(kit.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
            if not names:
                raise Refused(f"the kit has no {family} {flavour} Liberty at {corner}")
            found.extend(names)
    return found


def used_macros(kit, rtl):
    kit_macros = {path.stem for path in kit.glob("fake*.lib")}
    sources = [path for path in rtl.glob("*.sv")]
    if not sources:
        raise Refused(f"no RTL in {rtl}")
    text = "\n".join(path.read_text() for path in sources)
    used = sorted(name for name in kit_macros if re.search(rf"^\s*{name}\s+\w+\s*\(", text, re.M))
    if not used:
        raise Refused(f"no kit macro is instantiated in {rtl}")
    return used


def specification_slews(limits_file):
    with open(limits_file, "rb") as handle:
        limits = tomllib.load(handle)
    data_ps = limits["timing"]["max_slew_ns"] * 1000.0
    clock_ps = float(limits["limits"]["clock_slew_ps"])
    return data_ps, clock_ps


def tighten_only(name, asked, floor, tighter_is_larger):
    if asked is None:
        return floor
    if (asked < floor) if tighter_is_larger else (asked > floor):
        raise Refused(f"{name} {asked:g} is looser than the specification's {floor:g}")
    return asked


def derive(args):
    kit = Path(args.kit)
    data_floor, clock_floor = specification_slews(args.limits)
    aging = tighten_only("aging derate %", args.aging_pct, AGING_PCT, True)
    ocv = tighten_only("OCV derate %", args.ocv_pct, OCV_PCT, True)
    typical_view = tighten_only("typical-view derate %", args.typical_view_pct, TYPICAL_VIEW_PCT, True)
    data_ps = tighten_only("data max transition ps", args.max_transition_ps, data_floor, False)
    clock_ps = tighten_only("clock max transition ps", args.clock_transition_ps, clock_floor, False)

    # Cell Liberty per corner
    corners = {}
    kit_slews = []
    for role, corner in CORNERS.items():
        views = [read_liberty(path) for path in cell_libraries(kit, corner, args.flavours)]
        pvts = {(view["volts"], view["celsius"]) for view in views}
        if len(pvts) != 1:
            raise Refused(f"the kit's {corner} cell Liberty disagree on voltage and temperature: {sorted(pvts)}")
        corners[role] = pvts.pop()
        kit_slews += [view["max_transition_ps"] for view in views if view["max_transition_ps"]]
    if corners["slow"] != (GRADE_VOLTS, GRADE_CELSIUS):
        volts, celsius = corners["slow"]
        raise Refused(f"the kit's SS corner is {volts} V {celsius} C, not the long-life grade")

    # Macros with a typical view only
    typical_only = []
    for name in used_macros(kit, Path(args.rtl)):
        view = read_liberty(kit / f"{name}.lib")
        kit_slews.append(view["max_transition_ps"])
        if (view["volts"], view["celsius"]) != corners["slow"]:
            typical_only.append(name)

    # The kit's own limit wins where it is tighter
    kit_slew = min(slew for slew in kit_slews if slew)
    data_ps = min(data_ps, kit_slew)
    clock_ps = min(clock_ps, kit_slew)

    ocv_late = 1 + ocv / 100
    view_late = 1 + typical_view / 100
    aged = 1 + aging / 100
    late = {"slow": aged, "typical": 1.0, "fast": 1.0, "all": aged}
    sets = {}
    for role in ["slow", "typical", "fast", "all"]:
        sets[role] = {
            "cell_late": round(ocv_late * late[role], 4),
            "cell_early": round(1 - ocv / 100, 4),
            "macro_late": round(view_late * late[role], 4),
            "macro_early": round(1 - typical_view / 100, 4),
            "net_late": round(ocv_late, 4),
            "net_early": round(1 - ocv / 100, 4),
        }
    return sets, typical_only, data_ps, clock_ps, corners


def write_sets(out, sets, typical_only, data_ps, clock_ps):
    out.mkdir(parents=True, exist_ok=True)
    titles = {
        "slow": "slow corner, aged",
        "typical": "typical corner, unaged",
        "fast": "fast corner, unaged",
        "all": "several corners in one session: slow late derates, fast early ones",
    }
    for role, derates in sets.items():
        lines = [f"# Long-life set-up, {titles[role]}; written by constraints/longlife.py", ""]
        lines += ["# Cells and nets"]
        lines += [f"set_timing_derate -late -cell_delay {derates['cell_late']}"]
        lines += [f"set_timing_derate -early -cell_delay {derates['cell_early']}"]
        lines += [f"set_timing_derate -late -net_delay {derates['net_late']}"]
        lines += [f"set_timing_derate -early -net_delay {derates['net_early']}"]
        if typical_only:
            lines += ["", "# Macros with a typical view only"]
            for name in typical_only:
                lines += [f"set_timing_derate -late -cell_delay {derates['macro_late']} [get_lib_cells */{name}]"]
                lines += [f"set_timing_derate -early -cell_delay {derates['macro_early']} [get_lib_cells */{name}]"]
        lines += ["", "# Transition limits"]
        lines += [f"set_max_transition {data_ps:g} [current_design]"]
        lines += [f"set_max_transition -clock_path {clock_ps:g} [all_clocks]"]
        (out / f"longlife_{role}.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for longlife_<role>.tcl")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
    parser.add_argument("--limits", default=ROOT / "signoff/rre.limits.toml")
    parser.add_argument("--rtl", default=ROOT / "rtl")
    parser.add_argument("--flavours", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--aging-pct", type=float)
    parser.add_argument("--ocv-pct", type=float)
    parser.add_argument("--typical-view-pct", type=float)
    parser.add_argument("--max-transition-ps", type=float)
    parser.add_argument("--clock-transition-ps", type=float)
    args = parser.parse_args()

    try:
        sets, typical_only, data_ps, clock_ps, corners = derive(args)
    except (Refused, OSError, KeyError) as error:
        print(f"longlife: refused: {error}", file=sys.stderr)
        return 1
    write_sets(Path(args.out), sets, typical_only, data_ps, clock_ps)

    slow = sets["slow"]
    print(f"longlife: SS {corners['slow'][0]} V {corners['slow'][1]:g} C, "
          f"late cells {slow['cell_late']}, typical-only macros {slow['macro_late']} ({', '.join(typical_only)}), "
          f"max transition {data_ps:g} ps data, {clock_ps:g} ps clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
