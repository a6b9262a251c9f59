#!/usr/bin/env python3
"""Proves the merge with the surviving mutant equal to the original under the list invariant, and sees the
proof fail on an observable mutant and without the order of the list."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "flow" / "checks"))
sys.path.insert(0, str(HERE))

from common import CannotRun, run_check, verdict  # noqa: E402
from make_mutant import MutantError, mutate  # noqa: E402

WRAPPER = HERE / "merge_equivalence.sv"
COMPARE = ROOT / "rtl" / "rre_engine_compare.sv"
MERGE = ROOT / "rtl" / "rre_engine_merge.sv"
STATUS_NAMES = {0: "none", 1: "OVERLAP", 2: "TOO_MANY_INTERVALS", 3: "PAST_END", 4: "ZERO_LENGTH"}

SURVIVOR_SLOT = 7


def tasks(slot):
    """Task, mutated slot, wrapper parameters, mode and expected outcome."""
    return [
        ("proof", slot, "", "prove", "PASS"),
        ("reach", slot, "", "cover", "PASS"),
        ("slot_zero", 0, "", "prove", "FAIL"),
        ("unordered", slot, "-G ORDERED=0", "prove", "FAIL"),
    ]


MEANING = {
    "proof": "the mutant equals the original on count, exception, coverage and accepted slots",
    "reach": "the mutant changes the merged list, once for each exception that can carry it",
    "slot_zero": "bad input: the same bit stuck in the term of slot 0",
    "unordered": "bad input: the mutant without the assumption that slots are sorted and apart",
}


def sby_text(plan, timeout):
    lines = ["[tasks]"] + [task for task, *_ in plan] + ["", "[options]"]
    for task, _, _, mode, _ in plan:
        lines.append(f"{task}: mode {mode}")
    lines += ["depth 1", f"timeout {timeout}", "", "[engines]", "smtbmc --keep-going yices", "", "[script]"]
    for task, slot, parameters, _, _ in plan:
        lines.append(f"{task}: read_slang --top merge_equivalence {parameters} merge_equivalence.sv "
                     f"rre_engine_compare.sv rre_engine_merge.sv slot{slot}.sv".replace("  ", " "))
    lines += ["prep -top merge_equivalence", "", "[files]", str(WRAPPER), str(COMPARE), str(MERGE)]
    for slot in sorted({slot for _, slot, *_ in plan}):
        lines.append(f"slot{slot}.sv slot{slot}/rre_engine_merge_mutant.sv")
    return "\n".join(lines) + "\n"


def read_vcd(path):
    """Values at the first time step of the top scope's wires, as integers."""
    names = {}
    values = {}
    depth = 0
    started = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            depth += 1
        elif words[0] == "$upscope":
            depth -= 1
        elif words[0] == "$var" and depth == 1:
            names[words[3]] = words[4]
        elif words[0].startswith("#"):
            if started:
                break
            started = True
        elif started and words[0].startswith("b") and len(words) == 2 and words[1] in names:
            bits = words[0][1:]
            values[names[words[1]]] = int(bits, 2) if set(bits) <= {"0", "1"} else None
    return values


def describe(values):
    """A counterexample in the words of the list."""
    needed = ("count", "list", "start", "length", "expected_length", "status", "merged_list", "mutant_list")
    if any(values.get(name) is None for name in needed):
        raise CannotRun("the counterexample trace lacks the wrapper's inputs")
    count = values["count"]
    slots = []
    for slot in range(min(count, 8)):
        word = (values["list"] >> (32 * slot)) & 0xFFFFFFFF
        slots.append(f"[{word & 0xFFFF}, {word >> 16})")
    differing = [slot for slot in range(8)
                 if (values["merged_list"] ^ values["mutant_list"]) >> (32 * slot) & 0xFFFFFFFF]
    return (f"count {count}, list {' '.join(slots) or 'empty'}, message length {values['expected_length']}, "
            f"fragment at {values['start']} of {values['length']} bytes, exception "
            f"{STATUS_NAMES.get(values['status'], values['status'])}, merged slots that differ "
            f"{', '.join(str(slot) for slot in differing) or 'none'}")


def run_task(work, task, timeout):
    started = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", "merge_equivalence.sby", task], cwd=work, capture_output=True,
                                text=True, timeout=timeout + 60)
    except FileNotFoundError:
        raise CannotRun("sby is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"sby task {task} ran past {timeout + 60} s")
    seconds = time.monotonic() - started
    (work / f"{task}.log").write_text(result.stdout + result.stderr)
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", result.stdout)
    if not done:
        tail = " | ".join(result.stdout.splitlines()[-3:] + result.stderr.splitlines()[-3:])
        raise CannotRun(f"sby task {task} gave no outcome, exit {result.returncode}: {tail}")
    return done.group(1), result.stdout, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/rre/mutant/proof")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each proof")
    parser.add_argument("--slot", type=int, default=SURVIVOR_SLOT, help="merged slot of the mutant under test")
    arguments = parser.parse_args()
    plan = tasks(arguments.slot)

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    wrapper_lines = WRAPPER.read_text().splitlines()

    # Mutated copies of the merge
    source = {MERGE.name: MERGE.read_text()}
    for slot in sorted({slot for _, slot, *_ in plan}):
        try:
            copy = mutate(source, "_mutant", slot, 26, None)[MERGE.name]
        except MutantError as error:
            raise CannotRun(str(error))
        (work / f"slot{slot}").mkdir(exist_ok=True)
        (work / f"slot{slot}" / "rre_engine_merge_mutant.sv").write_text(
            f"// Generated by tb/mutant/merge_proof.py: bit 26 of the slot {slot} keep term stuck at 0\n" + copy)
    (work / "merge_equivalence.sby").write_text(sby_text(plan, arguments.timeout))

    # Tasks
    failures = []
    for task, slot, _, mode, expected in plan:
        outcome, text, seconds = run_task(work, task, arguments.timeout)
        if outcome not in ("PASS", "FAIL"):
            raise CannotRun(f"sby task {task} ended {outcome} (log {work / task}.log)")
        detail = ""
        if mode == "cover":
            reached = len(set(re.findall(r"reached cover statement (\S+)", text)))
            detail = f", {reached} of 3 covers reached"
            if outcome == "PASS" and reached != 3:
                outcome = "FAIL"
        elif outcome == "FAIL":
            found = []
            for trace, block in re.findall(r"counterexample trace \[basecase\]: (\S+)\n((?:.*failed assertion.*\n)+)", text):
                lines = sorted({int(number) for number in re.findall(r"merge_equivalence\.sv:(\d+)", block)})
                if not lines or not (work / trace).is_file():
                    raise CannotRun(f"sby task {task} left a counterexample without its assertion or trace")
                failed = "; ".join(f"line {number} '{wrapper_lines[number - 1].strip()}'" for number in lines)
                found.append(f"\n    fails {failed}\n    with {describe(read_vcd(work / trace))}")
            if not found:
                raise CannotRun(f"sby task {task} failed without a counterexample (log {work / task}.log)")
            detail = "".join(found)
        print(f"{task:10s} {outcome} (expected {expected}) in {seconds:.1f} s, slot {slot}: {MEANING[task]}{detail}")
        if outcome != expected:
            failures.append(task)

    figure = (f"{len(plan) - len(failures)} of {len(plan)} sby tasks gave the expected outcome"
              + (f"; not: {', '.join(failures)}" if failures else ""))
    return verdict("merge_proof", not failures, figure)


if __name__ == "__main__":
    run_check("merge_proof", main)
