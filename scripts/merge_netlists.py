#!/usr/bin/env python3
"""Drop's target netlist with the base's logic wherever the patch leaves it unchanged."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")


def lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1].split("[")[0]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                outputs[macro].add(pin)
    return outputs


def is_sequential(master):
    return master.startswith("RM_") or "_df" in master or "_sdf" in master or "gcp" in master


def module_of(name):
    """First level of the hierarchy in a flat cell name, or '' at the top."""
    name = name.lstrip("\\")
    depth = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            return name[:index]
    return ""


class Netlist:
    def __init__(self, path, outputs):
        self.header = []
        self.ports = []
        self.inputs = set()
        self.outputs = []
        self.cells = {}
        cell = None
        in_header = True
        for line in open(path):
            if in_header:
                self.header.append(line)
                if line.rstrip().endswith(");"):
                    in_header = False
                continue
            match = PORT.match(line)
            if match:
                self.ports.append(line)
                direction, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs.update if direction == "input" else self.outputs.extend)(bits)
                continue
            match = INSTANCE.match(line)
            if match and not line.strip().startswith("wire"):
                cell = [match.group(1), []]
                self.cells[match.group(2)] = cell
                continue
            if cell is not None:
                match = PIN.match(line)
                if match:
                    text = match.group(2).strip()
                    bus = text.startswith("{")
                    nets = [net.strip() for net in text.strip("{}").split(",")] if text else []
                    cell[1].append((match.group(1), bus, nets))
                elif line.strip() == ");":
                    cell = None

        # drivers, anchors and sinks
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, _, nets in pins:
                if pin in outputs[master]:
                    for index, net in enumerate(nets):
                        if net:
                            self.driver[net] = (name, pin, index)
        for net in self.inputs:
            self.driver[net] = ("<port>", net, 0)
        self.sinks = {}
        for name, (master, pins) in self.cells.items():
            if not is_sequential(master):
                continue
            for pin, _, nets in pins:
                if pin in outputs[master]:
                    continue
                for index, net in enumerate(nets):
                    if net:
                        self.sinks[(name, pin, index)] = net
        for net in self.outputs:
            self.sinks[("<port>", net, 0)] = net
        self.anchor_net = {}
        for net, key in self.driver.items():
            if key[0] == "<port>" or is_sequential(self.cells[key[0]][0]):
                self.anchor_net[key] = net

    def is_anchor(self, net):
        key = self.driver.get(net)
        return key is None or key[0] == "<port>" or is_sequential(self.cells[key[0]][0])

    def inputs_of(self, name, outputs):
        master, pins = self.cells[name]
        return [net for pin, _, nets in pins if pin not in outputs[master] for net in nets if net]

    def cone_flags(self, outputs, changed, known=None):
        """For every net, whether its combinational cone holds a cell of a
        changed module, and whether it starts from an anchor that the other
        netlist lacks."""
        flags = {}
        missing = {}
        for start in list(self.driver):
            if start in flags:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if net in flags:
                    continue
                if self.is_anchor(net):
                    flags[net] = False
                    missing[net] = known is not None and net in self.driver and self.driver[net] not in known
                    continue
                name = self.driver[net][0]
                inputs = self.inputs_of(name, outputs)
                if not done:
                    stack.append((net, True))
                    stack.extend((other, False) for other in inputs if other not in flags)
                    continue
                flags[net] = module_of(name) in changed or any(flags[other] for other in inputs)
                missing[net] = any(missing[other] for other in inputs)
        return flags, missing

    def cone_cells(self, nets, outputs):
        cells = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.is_anchor(net):
                continue
            name = self.driver[net][0]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(self.inputs_of(name, outputs))
        return cells


def written(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("drop")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", required=True, help="comma-separated first-level instances that the patch changes")
    parser.add_argument("--report")
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    changed = set(args.changed.split(","))
    base = Netlist(args.base, outputs)
    drop = Netlist(args.drop, outputs)
    base_flags, base_missing = base.cone_flags(outputs, changed, drop.anchor_net)
    drop_flags, _ = drop.cone_flags(outputs, changed)

    # Source of every sink of the drop
    reasons = collections.Counter()
    from_base = {}
    from_drop = {}
    for key, net in drop.sinks.items():
        owner = "" if key[0] == "<port>" else module_of(key[0])
        if key not in base.sinks:
            reason = "new"
        elif owner in changed:
            reason = "changed module"
        elif key[0] == "<port>" and (drop.is_anchor(net) or base.is_anchor(base.sinks[key])):
            reason = "port on a register"
        elif base_flags.get(base.sinks[key]) or drop_flags.get(net):
            reason = "cone through a changed module"
        elif base_missing.get(base.sinks[key]):
            reason = "cone from a removed register"
        else:
            reason = "base"
        reasons[reason] += 1
        if reason == "base":
            from_base[key] = base.sinks[key]
        else:
            from_drop[key] = net

    base_cells = base.cone_cells(from_base.values(), outputs)
    drop_cells = drop.cone_cells(from_drop.values(), outputs)

    # Names: anchors keep the drop's names, the base's cone keeps its own,
    # and the drop's cone is renamed where it would meet a base name.
    anchor_names = set(drop.anchor_net.values())
    base_names = set(base.cells)
    base_nets = set(base.driver)
    suffix = "_r8"

    def base_net(net):
        key = base.driver.get(net)
        if net in base.inputs or (key and base.is_anchor(net)):
            return drop.anchor_net[key]
        return net + "_base" if net in anchor_names else net

    def drop_net(net):
        if drop.is_anchor(net) or net in drop.outputs:
            return net
        return net + suffix if net in base_nets or net in anchor_names else net

    def drop_cell(name):
        return name + suffix if name in base_names and not is_sequential(drop.cells[name][0]) else name

    cells = []
    for name, (master, pins) in drop.cells.items():
        if is_sequential(master):
            connections = []
            for pin, bus, nets in pins:
                mapped = []
                for index, net in enumerate(nets):
                    key = (name, pin, index)
                    if key in from_base:
                        mapped.append(base_net(from_base[key]))
                    else:
                        mapped.append(drop_net(net) if net else net)
                connections.append((pin, bus, mapped))
            cells.append((master, name, connections))
        elif name in drop_cells:
            cells.append((master, drop_cell(name), [(pin, bus, [drop_net(net) for net in nets]) for pin, bus, nets in pins]))
    for name in sorted(base_cells):
        master, pins = base.cells[name]
        cells.append((master, name, [(pin, bus, [base_net(net) for net in nets]) for pin, bus, nets in pins]))

    # A port net that both cones drive would short two gates
    drivers = collections.Counter(net for master, _, connections in cells for pin, _, nets in connections
                                  if pin in outputs[master] for net in nets if net)
    shorted = [net for net, count in drivers.items() if count > 1]
    if shorted:
        sys.exit(f"nets with more than one driver: {len(shorted)}, such as {shorted[0]}")

    # Netlist
    port_nets = set(drop.inputs) | set(drop.outputs)
    wires = sorted({net for _, _, connections in cells for _, _, nets in connections for net in nets if net and net not in port_nets})
    with open(args.output, "w") as out:
        out.writelines(drop.header)
        out.writelines(drop.ports)
        for net in wires:
            out.write(f"  wire {written(net)};\n")
        for master, name, connections in cells:
            out.write(f"  {master} {written(name)} (\n")
            lines = []
            for pin, bus, nets in connections:
                text = ", ".join(written(net) for net in nets)
                lines.append(f"    .{pin}({{ {text} }})" if bus else f"    .{pin}({text})")
            out.write(",\n".join(lines) + "\n  );\n")
        out.write("endmodule\n")

    summary = [
        f"sinks {len(drop.sinks)}: " + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items())),
        f"combinational cells: {len(base_cells)} from the base, {len(drop_cells)} from the drop",
        f"cells written {len(cells)} (base {len(base.cells)}, drop {len(drop.cells)})",
    ]
    by_module = collections.Counter(module_of(name) or "(top)" for name in drop_cells)
    summary.append("drop's cone cells by module: " + ", ".join(f"{module} {count}" for module, count in by_module.most_common()))
    print("\n".join(summary))
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(summary) + "\n")


if __name__ == "__main__":
    sys.exit(main())
