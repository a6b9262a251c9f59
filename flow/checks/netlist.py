"""Reading a flat gate-level netlist as written by OpenROAD or synthesis."""

import re
from pathlib import Path

from common import CannotRun, need_file

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Instances with their pin connections, assigns and the driver of every net."""

    def __init__(self, path):
        self.path = need_file(path, "netlist")
        text = self.path.read_text(errors="replace")
        modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
        if len(modules) != 1:
            raise CannotRun(f"{self.path} holds {len(modules)} modules, a flat netlist has one")
        self.top = modules[0]
        body = text.split(";", 1)[1]
        self.instances = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            connections = {pin: clean(net) if net else None for pin, net in CONNECTION.findall(pins)}
            self.instances[clean(name)] = (master, connections)
        self.assigns = {clean(left): clean(right) for left, right in ASSIGN.findall(body)}
        if not self.instances:
            raise CannotRun(f"{self.path} has no instances")

        self.drivers = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if net is not None and pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)

    def driver(self, net):
        """(instance, pin) that drives a net, following assigns; (None, port) for a port."""
        seen = set()
        while net in self.assigns and net not in self.drivers and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        if net in self.drivers:
            return self.drivers[net]
        return None, net


def write_renamed(netlist_path, out_path, rename):
    """Copy a netlist with cell masters renamed, for simulation models of another flavour."""
    text = Path(netlist_path).read_text(errors="replace")

    def replace(match):
        master = match.group(2)
        return match.group(1) + rename.get(master, master) + match.group(3)

    text = re.sub(r"^(\s*)([A-Za-z_][\w$]*)(\s+(?:\\\S+|[A-Za-z_][\w$\[\].]*)\s*\()", replace, text, flags=re.M)
    Path(out_path).write_text(text)


def kit_models(platform, work):
    """Run-time copy of the kit's cell models with a small delay on every register output.

    The clock reaches flops through different numbers of zero-delay gates (clock gates, tree buffers), so a
    register output without delay could race through the next stage in the same time step.
    """
    source = Path(platform) / "verilog" / "stdcell"
    files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) < 5:
        raise CannotRun(f"the kit's cell models are missing in {source}")
    models = Path(work) / "models"
    models.mkdir(parents=True, exist_ok=True)
    written = []
    names = set()
    for path in files:
        text = path.read_text(errors="replace")
        if "_SEQ_" in path.name:
            text = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #0.1 (\2,", text, flags=re.M)
        names.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        target = models / path.name
        target.write_text("`timescale 1ns / 1ps\n" + text)
        written.append(target)
    return written, names


def simulation_copy(netlist, platform, work):
    """Kit models and a copy of the netlist whose cells all have a model (the kit models RVT cells only)."""
    models, model_names = kit_models(platform, work)
    rename = {}
    for master, _ in netlist.instances.values():
        if master in model_names or master in rename:
            continue
        flavoured = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if flavoured in model_names:
            rename[master] = flavoured
        elif not master.startswith(("fakeram", "fakeregfile")):
            raise CannotRun(f"no simulation model for cell {master}")
    simulated = Path(work) / "netlist_rvt.v"
    write_renamed(netlist.path, simulated, rename)
    return models, simulated
