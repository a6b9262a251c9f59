#!/usr/bin/env python3
"""Four-state simulation in which no rre control output may be unknown once reset has taken hold."""

import argparse
import json
import re
from pathlib import Path

from common import CannotRun, default_platform, need_file, run_check, run_simulation, verdict
from netlist import Netlist, simulation_copy

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "flow" / "checks" / "rre_xprop_tb.sv"
MACRO_MODELS = ("rtl/models/fakeram_256x128.sv", "rtl/models/fakeregfile_64x64.sv")
CLOCK_GATE_MODEL = "tb/models/ICGx2_ASAP7_75t_L.sv"
CONTROL_OUTPUTS = ("in_credit", "hw_valid", "cq_valid", "reg_ack")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist in place of the RTL")
    parser.add_argument("--design", default="design.json", help="RTL file list")
    parser.add_argument("--rtl-file", action="append", default=[],
                        help="RTL file in place of the design's own list (repeatable)")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command that compiles and runs the bench, given '-f FILE' after it")
    parser.add_argument("--platform", default=default_platform())
    parser.add_argument("--work", default="build/rre/checks/xprop")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Sources
    lines = [str(ROOT / path) for path in MACRO_MODELS]
    if arguments.netlist:
        netlist = Netlist(arguments.netlist)
        models, simulated = simulation_copy(netlist, arguments.platform, work)
        lines = [str(path) for path in models] + lines + [str(simulated)]
        subject = "netlist"
    else:
        lines.append(str(need_file(ROOT / CLOCK_GATE_MODEL, "clock gate model")))
        if arguments.rtl_file:
            sources = [Path(path).resolve() for path in arguments.rtl_file]
        else:
            design = json.loads(need_file(ROOT / arguments.design, "design file").read_text())
            sources = [ROOT / path for path in design.get("files", [])]
        if not sources:
            raise CannotRun("no RTL files")
        lines += [str(need_file(path, "RTL file")) for path in sources]
        subject = "RTL"
    lines.append(str(BENCH))
    file_list = work / "xprop.f"
    file_list.write_text("\n".join(lines) + "\n")

    # Simulation
    log_path = work / "simulation.log"
    returncode, text, seconds = run_simulation(arguments.simulator, file_list, log_path, arguments.timeout, work)

    # Results
    unknown = {}
    samples = {}
    for name, count, total in re.findall(r"^xprop output (\w+) unknown (\d+) of (\d+)", text, re.M):
        unknown[name] = int(count)
        samples[name] = int(total)
    missing = [name for name in CONTROL_OUTPUTS if name not in unknown or samples[name] == 0]
    if missing:
        tail = " | ".join(text.splitlines()[-4:])
        raise CannotRun(f"no samples of {', '.join(missing)}, exit {returncode}: {tail}")
    for name in CONTROL_OUTPUTS:
        print(f"{name:10s} unknown in {unknown[name]} of {samples[name]} samples")
    bad = [name for name in CONTROL_OUTPUTS if unknown[name]]
    if returncode != 0 and not bad:
        errors = [line for line in text.splitlines() if "ERROR" in line or "error" in line][:3]
        raise CannotRun(f"the simulation exited {returncode}: {' | '.join(errors)} (log {log_path})")
    activity = re.search(r"^xprop activity (\d+) fragments sent, (\d+) register accesses acknowledged", text, re.M)
    if not activity:
        raise CannotRun(f"the bench reported no activity (log {log_path})")
    fragments, accesses = int(activity.group(1)), int(activity.group(2))
    print(f"{fragments} fragments sent on returned credits, {accesses} register accesses acknowledged")
    first = re.search(r"^xprop first unknown core cycle (-?\d+) reg cycle (-?\d+)", text, re.M)
    where = f", first at core cycle {first.group(1)} / reg cycle {first.group(2)}" if first and bad else ""
    figure = (f"{subject}: {len(bad)} of {len(CONTROL_OUTPUTS)} control outputs unknown once reset took hold"
              f"{' (' + ', '.join(bad) + ')' if bad else ''}{where}; "
              f"{samples['in_credit']} core and {samples['reg_ack']} reg samples, {fragments} fragments, "
              f"{accesses} register accesses, simulation {seconds:.0f} s")
    return verdict("xprop", not bad, figure)


if __name__ == "__main__":
    run_check("xprop", main)
