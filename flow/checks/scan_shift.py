#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the rre netlist in gate-level simulation."""

import argparse
import re
from pathlib import Path

from common import CannotRun, default_platform, need_file, run_check, run_simulation, run_tool, verdict
from netlist import Netlist, simulation_copy

ROOT = Path(__file__).resolve().parents[2]
CHECKS_DIR = Path(__file__).resolve().parent
CHAINS = 32
MACRO_MODELS = ("rtl/models/fakeram_256x128.sv", "rtl/models/fakeregfile_64x64.sv")
BENCH = "tb/scan/rre_scan_tb.sv"
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")


def trace_chains(netlist):
    """Length and inversion of each chain, traced from scan_out back to scan_in."""
    chains = []
    problems = []
    for chain in range(CHAINS):
        length = 0
        inverted = False
        net = f"scan_out[{chain}]"
        steps = 0
        while True:
            steps += 1
            if steps > 200000:
                problems.append(f"chain {chain} does not end at a scan input")
                break
            instance, pin = netlist.driver(net)
            if instance is None:
                if pin != f"scan_in[{chain}]":
                    problems.append(f"chain {chain} starts at {pin}, not scan_in[{chain}]")
                break
            master, connections = netlist.instances[instance]
            if SCAN_FLOP.match(master):
                length += 1
                inverted = not inverted
                net = connections.get("SI")
            elif master.startswith(("BUF", "HB")):
                net = connections.get("A")
            elif master.startswith(("INV", "CKINV")):
                inverted = not inverted
                net = connections.get("A")
            else:
                problems.append(f"chain {chain} passes through {instance} ({master})")
                break
            if net is None:
                problems.append(f"chain {chain}: {instance} has an open scan input")
                break
        chains.append((length, inverted))
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_path", help="layout to simulate, written out as Verilog first")
    source.add_argument("--netlist", help="flat gate-level netlist to simulate")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the bench, given '-f FILE' after it")
    parser.add_argument("--platform", default=default_platform())
    parser.add_argument("--work", default="build/rre/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Netlist
    if arguments.netlist:
        netlist_path = need_file(arguments.netlist, "netlist").resolve()
    else:
        def_path = need_file(arguments.def_path or "build/rre/final.def", "DEF").resolve()
        netlist_path = work / "layout.v"
        if netlist_path.exists():
            netlist_path.unlink()
        run_tool(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                  str(CHECKS_DIR / "def_to_verilog.tcl")], work / "def_to_verilog.log",
                 {"PLATFORM_DIR": arguments.platform, "DEF_FILE": str(def_path), "OUT_NETLIST": str(netlist_path)})
    netlist = Netlist(netlist_path)

    # Chains
    chains, problems = trace_chains(netlist)
    scan_flops = sum(1 for master, _ in netlist.instances.values() if SCAN_FLOP.match(master))
    chained = sum(length for length, _ in chains)
    if chained != scan_flops:
        problems.append(f"{scan_flops - chained} of {scan_flops} scan flops are on no chain")
    if problems:
        for problem in problems:
            print(problem)
        return verdict("scan_shift", False, f"{len(problems)} chain faults in the netlist, first: {problems[0]}")
    chain_file = work / "chains.hex"
    chain_file.write_text("".join(f"{(int(inverted) << 16) | length:05x}\n" for length, inverted in chains))

    # Models and file list
    models, simulated = simulation_copy(netlist, arguments.platform, work)
    file_list = work / "scan.f"
    lines = [str(path) for path in models]
    lines += [str(ROOT / path) for path in MACRO_MODELS]
    lines += [str(simulated), str(ROOT / BENCH), f"+chains={chain_file}", f"+seed={arguments.seed}"]
    file_list.write_text("\n".join(lines) + "\n")

    # Simulation
    log_path = work / "simulation.log"
    returncode, text, seconds = run_simulation(arguments.simulator, file_list, log_path, arguments.timeout, work)

    # Results
    results = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) invert (\d) compared (\d+) mismatches (\d+) "
                             r"first_mismatch (-?\d+)", text, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if len(results) != CHAINS:
        tail = " | ".join(text.splitlines()[-5:])
        raise CannotRun(f"the simulation reported {len(results)} of {CHAINS} chains, exit {returncode}: {tail}")
    failed = []
    for chain, (length, invert, compared, mismatches, first) in sorted(results.items()):
        if mismatches or compared == 0:
            failed.append(chain)
            print(f"chain {chain}: {mismatches} of {compared} bits wrong, first after shift {first} (length {length})")
    if returncode != 0 and not failed:
        raise CannotRun(f"the simulation exited {returncode} with every chain right (log {log_path})")
    lengths = [length for length, _ in chains]
    figure = (f"{CHAINS - len(failed)} of {CHAINS} chains shift ({scan_flops} scan flops, chains of "
              f"{min(lengths)} to {max(lengths)}, {max(lengths) + 64} shift cycles, simulation {seconds:.0f} s)")
    return verdict("scan_shift", not failed, figure)


if __name__ == "__main__":
    run_check("scan_shift", main)
