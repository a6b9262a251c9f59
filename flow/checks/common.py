"""Verdict lines, tool runs and DEF reading shared by the project's own checks."""

import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CannotRun(Exception):
    """The check could not read its input or run its tool."""


def verdict(name, passed, figure):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def run_check(name, body):
    """Run a check body; a body that cannot run fails with exit code 2."""
    try:
        code = body()
    except CannotRun as error:
        print(f"{name}: FAIL cannot run: {error}")
        code = 2
    sys.stdout.flush()
    sys.exit(code)


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


def run_tool(command, log_path, environment=None, timeout=3600):
    """Run an open tool with its output in a log; a non-zero exit cannot be judged."""
    merged = dict(os.environ)
    merged.update(environment or {})
    log_path = Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=merged, timeout=timeout)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not on PATH")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s (log {log_path})")
    if result.returncode != 0:
        tail = log_path.read_text(errors="replace").splitlines()[-5:]
        raise CannotRun(f"{command[0]} exited {result.returncode} (log {log_path}): " + " | ".join(tail))
    return log_path.read_text(errors="replace")


def run_simulation(command_text, file_list, log_path, timeout, cwd):
    """Run the simulator command that make gives, with the sources in a file list; returns (exit, log, seconds)."""
    command = shlex.split(command_text) + ["-f", str(file_list)]
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not on PATH")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the simulation ran past {timeout} s (log {log_path})")
    return result.returncode, Path(log_path).read_text(errors="replace"), time.monotonic() - started


def is_standard_cell(master):
    return CELL_SUFFIX.search(master) is not None


def cell_flavour(master):
    match = CELL_SUFFIX.search(master)
    return match.group(1) if match else None


def is_physical_only(master):
    return PHYSICAL_ONLY.match(master) is not None


def def_statements(path, sections):
    """Yield (section, words) for every statement of the named DEF sections."""
    path = need_file(path, "DEF")
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                head = stripped.split(None, 1)[0]
                if head in sections and stripped.endswith(";"):
                    section = head
                elif head == "DESIGN" or head == "UNITS" or head == "DIEAREA":
                    yield head, stripped.rstrip(";").split()
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section and not words:
                section = None
                continue
            words.extend(stripped.split())
            if words and words[-1] == ";":
                yield section, words[:-1]
                words = []
            elif stripped.endswith(";"):
                words[-1] = words[-1][:-1]
                yield section, words
                words = []


def read_components(path):
    """Instance name to (master, placement status, location) from a DEF."""
    components = {}
    for section, words in def_statements(path, {"COMPONENTS"}):
        if section != "COMPONENTS" or len(words) < 3 or words[0] != "-":
            continue
        status = None
        location = None
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = words[index + 1]
                if status != "UNPLACED" and index + 6 < len(words) and words[index + 2] == "(":
                    location = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
        components[words[1]] = (words[2], status, location)
    return components


ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def wire_segments(words, start):
    """Segments (layer, x1, y1, x2, y2) in DEF units of the routing that starts at words[start]."""
    segments = []
    layer = None
    previous = None
    index = start
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] not in ROUTING_STARTS:
            break
        if word in ROUTING_STARTS or word == "NEW":
            layer = words[index + 1] if index + 1 < len(words) else None
            previous = None
            index += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            index = words.index(")", index) + 1
            continue
        if word == "(":
            closing = words.index(")", index)
            values = words[index + 1:closing]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and layer is not None and (x, y) != previous:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
            index = closing + 1
            continue
        index += 1
    return segments


def read_nets(path, segments_for=()):
    """Connections, routing and wire length by layer of every net in a DEF.

    Segments are kept only for the nets named in segments_for, to keep memory small on a routed layout.
    """
    nets = {}
    for section, words in def_statements(path, {"NETS"}):
        if section != "NETS" or len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            closing = words.index(")", index)
            inner = words[index + 1:closing]
            if len(inner) >= 2:
                connections.append((inner[0], inner[1]))
            index = closing + 1
        lengths = {}
        use = None
        routed = False
        segments = []
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword in ROUTING_STARTS:
                    routed = True
                    found = wire_segments(words, index + 1)
                    for layer, x1, y1, x2, y2 in found:
                        lengths[layer] = lengths.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
                    if name in segments_for:
                        segments.extend(found)
                elif keyword == "USE" and index + 2 < len(words):
                    use = words[index + 2]
            index += 1
        nets[name] = {"connections": connections, "wires": lengths, "use": use, "routed": routed,
                      "segments": segments}
    return nets


def read_lef_sizes(paths):
    """Width and height in microns of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in need_file(path, "LEF").read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def platform_lefs(platform):
    lef = Path(platform) / "lef"
    return [lef / "asap7sc7p5t_28_L_1x_220121a.lef", lef / "asap7sc7p5t_28_R_1x_220121a.lef",
            lef / "asap7sc7p5t_28_SL_1x_220121a.lef", lef / "fakeram_256x128.lef", lef / "fakeregfile_64x64.lef"]


def default_platform():
    return os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))


def read_die(path):
    """Die outline (x1, y1, x2, y2) in DEF units."""
    for section, words in def_statements(path, set()):
        if section == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            return numbers[:4]
    raise CannotRun(f"{path} has no DIEAREA")


def read_units(path):
    """DEF units per micron."""
    for section, words in def_statements(path, set()):
        if section == "UNITS":
            return float(words[3])
    raise CannotRun(f"{path} has no UNITS line")
