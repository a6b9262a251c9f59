#!/usr/bin/env python3
"""Clock tree figures of a rre layout, the long-life transition limits at the slow corner and port register skew."""

import argparse
import re
import tomllib
from collections import defaultdict, namedtuple
from pathlib import Path

from common import CannotRun, default_platform, need_file, run_check, run_tool, verdict

CHECKS_DIR = Path(__file__).resolve().parent
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
SIDES = ("west", "east", "north", "south")

# Port registers must be clocked within this share of the period of the mean flop arrival of their clock
PORT_WINDOW_SHARE = 0.05

PortRegister = namedtuple("PortRegister", "distance offset pin clock arrival sides")

# Words after the key on each line of the figures file
FIGURE_WORDS = {"parasitics": 1, "utilization": 1, "clock_pins": 1, "slew_worst": 2, "slew_over": 1, "data_pins": 1,
                "data_worst": 2, "data_over": 1, "data_untimed": 2, "latency": 7, "period": 2}
COUNT_FIGURES = {"clock_pins", "slew_over", "data_pins", "data_over", "data_untimed"}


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
    figures = {"latency": []}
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
                figures.setdefault("periods", {})[words[1]] = float(words[2])
            elif words[0] in COUNT_FIGURES:
                int(words[1])
                figures[words[0]] = words[1:]
            else:
                if words[0] != "parasitics":
                    float(words[1])
                figures[words[0]] = words[1:]
        except ValueError:
            raise CannotRun(f"{path}: unparsed line: {line}")
    missing = [key for key in FIGURE_WORDS if key not in ("latency", "period") and key not in figures]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/rre/final.def")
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
    figure = (f"worst clock pin slew {worst:.1f} ps at {pin} (SS aged, limit {limit_ps:g}), "
              f"{figures['slew_over'][0]} pins over; worst data pin slew {data_worst:.1f} ps at "
              f"{figures['data_worst'][1]} (limit {data_limit_ps:g}), {data_over} pins over; "
              f"insertion {insertion}; setup skew {skew_text}; "
              f"port registers {', '.join(port_texts)}; "
              f"utilization {float(figures['utilization'][0]):.1f}%; {parasitics} parasitics")
    return verdict("clock_tree", worst <= limit_ps and data_over == 0 and ports_passed, figure)


if __name__ == "__main__":
    run_check("clock_tree", main)
