#!/usr/bin/env python3
"""Clock wire length by layer in a routed rre layout, trunk nets apart from leaf nets."""

import argparse
from collections import defaultdict

from common import (CannotRun, default_platform, platform_lefs, read_components, read_lef_sizes, read_nets, read_units,
                    run_check, verdict)

CLOCK_PORTS = ("clk", "reg_clk")
CLOCK_NAMES = {"clk": "core_clk", "reg_clk": "reg_clk"}
TRUNK_LAYERS = ("M6", "M7")
LAYERS = tuple(f"M{level}" for level in range(1, 10))
CLOCK_GATE_PREFIX = "ICG"

# A trunk net climbs from M1 pins through a via stack, and the router may jog on the layers between. Wire on
# other layers within this distance of a cell that the net connects counts as pin access, not as routing.
PIN_ACCESS_UM = 1.0

# Leaf nets stay below M6 with no tolerance. Their pins are on M1 (cells) and M4 (macros), so no pin access
# needs M6, and even a short hop there takes an M6 track and two via stacks from the trunk.
LEAF_BARRED_LAYERS = LAYERS[LAYERS.index("M6"):]


def trace_clock_nets(components, nets, ports):
    """Every net of the clock trees with its class.

    A leaf net reaches a clock pin of a register, a clock gate or a macro. A trunk net reaches only buffers and
    inverters, which is the tree from the root down to the last buffer level. A clock gate holds a latch, so it
    ends its branch as a register does, and the net behind it starts a branch of its own.
    """
    net_of_pin = {}
    for name, net in nets.items():
        for instance, pin in net["connections"]:
            net_of_pin[(instance, pin)] = name
    roots = [name for name, net in nets.items() if any(pair in (("PIN", port) for port in ports)
                                                       for pair in net["connections"])]
    if not roots:
        raise CannotRun(f"no net reaches the clock ports {', '.join(ports)}")

    classes = {}
    pending = list(roots)
    while pending:
        name = pending.pop()
        if name in classes:
            continue
        reaches_sink = False
        for instance, pin in nets[name]["connections"]:
            if instance == "PIN":
                continue
            master = components.get(instance, ("", None))[0]
            if master.startswith(("BUF", "HB", "INV")):
                output = "Y" if pin == "A" else None
            elif master.startswith(CLOCK_GATE_PREFIX):
                reaches_sink = reaches_sink or pin == "CLK"
                output = "GCLK" if pin == "CLK" else None
            else:
                reaches_sink = True
                output = None
            if output and (instance, output) in net_of_pin:
                pending.append(net_of_pin[(instance, output)])
        classes[name] = "leaf" if reaches_sink else "trunk"
    return classes


def cell_boxes(components, sizes, units, margin):
    """Placed outline of every instance, grown by the margin, in DEF units."""
    boxes = {}
    grow = margin * units
    for name, (master, _status, location) in components.items():
        if location is None or master not in sizes:
            continue
        x, y, orientation = location
        width, height = (value * units for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x - grow, y - grow, x + width + grow, y + height + grow)
    return boxes


def off_layer_wire(net, boxes):
    """Wire of a trunk net off M6/M7, as (routing, pin access) in DEF units."""
    routing = 0
    access = 0
    cells = [boxes[instance] for instance, _pin in net["connections"] if instance in boxes]
    for layer, x1, y1, x2, y2 in net["segments"]:
        if layer in TRUNK_LAYERS:
            continue
        length = abs(x2 - x1) + abs(y2 - y1)
        inside = any(left <= min(x1, x2) and max(x1, x2) <= right and bottom <= min(y1, y2) and max(y1, y2) <= top
                     for left, bottom, right, top in cells)
        if inside:
            access += length
        else:
            routing += length
    return routing, access


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/rre/final.def")
    parser.add_argument("--platform", default=default_platform())
    parser.add_argument("--top", type=int, default=10, help="nets listed with wire on the wrong layers")
    arguments = parser.parse_args()

    units = read_units(arguments.def_path)
    components = read_components(arguments.def_path)
    nets = read_nets(arguments.def_path)
    classes = trace_clock_nets(components, nets, CLOCK_PORTS)
    if not any(nets[name]["routed"] for name in classes):
        raise CannotRun(f"{arguments.def_path} has no routed clock wire")

    # Second pass for the trunk segments
    trunk = {name for name, kind in classes.items() if kind == "trunk"}
    nets = read_nets(arguments.def_path, segments_for=trunk)
    boxes = cell_boxes(components, read_lef_sizes(platform_lefs(arguments.platform)), units, PIN_ACCESS_UM)

    # Length by class and layer
    totals = {"trunk": defaultdict(float), "leaf": defaultdict(float)}
    counts = defaultdict(int)
    misplaced = []
    access_total = 0.0
    raised = []
    for name, kind in classes.items():
        counts[kind] += 1
        wires = {layer: length / units for layer, length in nets[name]["wires"].items()}
        for layer, length in wires.items():
            totals[kind][layer] += length
        if kind == "trunk":
            routing, access = off_layer_wire(nets[name], boxes)
            access_total += access / units
            if routing > 0:
                misplaced.append((routing / units, name, wires))
        else:
            high = sum(length for layer, length in wires.items() if layer in LEAF_BARRED_LAYERS)
            if high > 0:
                raised.append((high, name, wires))

    print(f"{'class':6s} {'nets':>6s} " + " ".join(f"{layer:>9s}" for layer in LAYERS) + f" {'total':>10s}")
    for kind in ("trunk", "leaf"):
        row = totals[kind]
        print(f"{kind:6s} {counts[kind]:6d} " + " ".join(f"{row.get(layer, 0.0):9.1f}" for layer in LAYERS)
              + f" {sum(row.values()):10.1f}")
    print(f"(wire length in um; vias are not counted; {access_total:.1f} um of trunk wire off M6/M7 lies within "
          f"{PIN_ACCESS_UM:g} um of the cells it connects and counts as pin access)")

    # Length by clock, each traced from its own port
    print(f"{'clock':8s} {'class':6s} {'nets':>6s} " + " ".join(f"{layer:>9s}" for layer in LAYERS)
          + f" {'total':>10s}")
    owners = defaultdict(list)
    for port in CLOCK_PORTS:
        clock = CLOCK_NAMES[port]
        try:
            own = trace_clock_nets(components, nets, (port,))
        except CannotRun:
            print(f"{clock:8s} no net reaches port {port}")
            continue
        for name in own:
            owners[name].append(clock)
        for kind in ("trunk", "leaf"):
            names = [name for name, net_kind in own.items() if net_kind == kind]
            row = defaultdict(float)
            for name in names:
                for layer, length in nets[name]["wires"].items():
                    row[layer] += length / units
            print(f"{clock:8s} {kind:6s} {len(names):6d} " + " ".join(f"{row.get(layer, 0.0):9.1f}" for layer in LAYERS)
                  + f" {sum(row.values()):10.1f}")
    shared = sorted(name for name, clocks in owners.items() if len(clocks) > 1)
    if shared:
        print(f"{len(shared)} clock nets are reached from both ports and counted under each clock, first {shared[0]}")

    misplaced.sort(reverse=True)
    for routing, name, wires in misplaced[:arguments.top]:
        layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(wires.items()))
        print(f"trunk net {name}: {routing:.1f} um routed off M6/M7 ({layers})")
    if len(misplaced) > arguments.top:
        print(f"and {len(misplaced) - arguments.top} more trunk nets off M6/M7")

    # Leaf nets on M6 and above
    raised.sort(reverse=True)
    for high, name, wires in raised[:arguments.top]:
        layers = ", ".join(f"{layer} {length:.2f}" for layer, length in sorted(wires.items()))
        print(f"leaf net {name}: {high:.2f} um on M6 and above ({layers})")
    if len(raised) > arguments.top:
        print(f"and {len(raised) - arguments.top} more leaf nets on M6 and above")

    trunk_wrong = sum(routing for routing, _, _ in misplaced)
    trunk_total = sum(totals["trunk"].values())
    leaf_high = sum(high for high, _, _ in raised)
    leaf_total = sum(totals["leaf"].values())
    figure = (f"{counts['trunk']} trunk nets, {trunk_total:.0f} um, {len(misplaced)} with {trunk_wrong:.1f} um "
              f"routed off M6/M7 beyond pin access; {counts['leaf']} leaf nets, {leaf_total:.0f} um, "
              f"{len(raised)} with {leaf_high:.1f} um on M6 and above")
    return verdict("clock_layers", not misplaced and not raised, figure)


if __name__ == "__main__":
    run_check("clock_layers", main)
