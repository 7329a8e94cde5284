#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py    Cells of each unit compared between flat netlists
# ==============================================================================
"""Compares the cells of each top-level unit between flat gate netlists.

    unit_cells.py [--liberty FILE]... [--changed UNIT]... [--check NAME]...
                  BASE NAME=NETLIST...

A cell with a name of its own (registers, macros, clock gates, wrapper
cells) belongs to the unit that its name begins with (u_status.lock_held
belongs to u_status). A combinational cell named only by a number belongs
to the unit of the named cells that its output reaches through other
numbered cells. Where it reaches several units, or only output ports, it
belongs to the unit of the named cells in its input cone, such as a buffer
on a register that several units read. A cell that is left with several
units is counted under a shared group (u_issue+u_regn), and one with none
under top.

Each cell is described by its master, the description of what drives each
of its inputs, and the loads of each output within its own unit or group.
A numbered driver is described by its own description in turn, down to the
named cells and the input ports, so numbers never enter it. A unit is the
same in two netlists when the multisets of its cells' descriptions are
equal.

The Liberty files give the direction of every pin. A --check NAME fails
when any unit or group of NAME differs from BASE, other than a --changed
unit and the groups that hold one.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import Counter, defaultdict, deque

NUMBERED = re.compile(r"_\d+_")
CONSTANT = re.compile(r"\d*'[bdh][0-9a-fA-FxXzZ]+")
TOP = "top"


def fail(message):
    sys.exit(f"FAIL  {message}")


# ------------------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------------------

def read_directions(paths):
    directions = defaultdict(dict)
    group = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    direction = re.compile(r"^\s*direction\s*:\s*(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell, pin = name, None
                    else:
                        pin = name
                    continue
                match = direction.match(line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.masters = []
        self.names = []
        self.inputs = []
        self.outputs = []
        self.input_ports = set()
        self.output_ports = set()
        self.read(path, directions)
        self.connect()

    def read(self, path, directions):
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", stream.read(), flags=re.S)
        body = text.split("endmodule")[0]
        statements = body.split(";")
        if not statements or "module" not in statements[0]:
            fail(f"{path} holds no module")
        pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self.declare_port(keyword, statement)
                continue
            if keyword == "assign":
                fail(f"{path} holds an assign, which this comparison does not follow")
            if keyword == "wire":
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: cannot read '{statement[:80]}'")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = directions.get(master)
            if pins is None:
                fail(f"{path}: no Liberty file describes {master} ({name})")
            inputs, outputs = [], []
            for pin, expression in pin_pattern.findall(connections):
                nets = self.nets_of(expression)
                if pin not in pins:
                    fail(f"{path}: {master} has no pin {pin} ({name})")
                bits = [(pin, nets[0])] if len(nets) == 1 else \
                       [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                if pins[pin] == "output":
                    outputs.extend(bits)
                else:
                    inputs.extend(bits)
            self.masters.append(master)
            self.names.append(name)
            self.inputs.append(inputs)
            self.outputs.append(outputs)
        if not self.masters:
            fail(f"{path} holds no cells")

    def declare_port(self, keyword, statement):
        match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        ports = self.input_ports if keyword == "input" else self.output_ports
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(2) is None:
                ports.add(name)
                continue
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")

    @staticmethod
    def nets_of(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [net.strip() for net in expression.strip("{} ").split(",")]
        return [expression] if expression else [None]

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, outputs in enumerate(self.outputs):
            for pin, net in outputs:
                if net is None:
                    continue
                if net in self.driver or net in self.input_ports:
                    fail(f"{self.path}: {net} has more than one driver")
                self.driver[net] = (cell, pin)
        for cell, inputs in enumerate(self.inputs):
            for pin, net in inputs:
                if net is not None:
                    self.loads[net].append(cell)
        self.named = [not NUMBERED.fullmatch(name) for name in self.names]

    def numbered_order(self):
        # Numbered cells in order from inputs to outputs; a loop of numbered
        # cells has no such order and stops the comparison
        waiting = {}
        users = defaultdict(list)
        for cell, inputs in enumerate(self.inputs):
            if self.named[cell]:
                continue
            sources = set()
            for _, net in inputs:
                source = self.driver.get(net)
                if source and not self.named[source[0]]:
                    sources.add(source[0])
            waiting[cell] = len(sources)
            for source in sources:
                users[source].append(cell)
        ready = deque(cell for cell, count in waiting.items() if count == 0)
        order = []
        while ready:
            cell = ready.popleft()
            order.append(cell)
            for user in users[cell]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            fail(f"{self.path}: {len(waiting) - len(order)} numbered cells lie on combinational loops")
        return order


# ------------------------------------------------------------------------------
# Units and descriptions
# ------------------------------------------------------------------------------

def unit_of(name):
    return name.split(".", 1)[0]


def label_units(netlist, order):
    count = len(netlist.names)
    reach = [frozenset()] * count
    source = [frozenset()] * count
    for cell in range(count):
        if netlist.named[cell]:
            reach[cell] = source[cell] = frozenset([unit_of(netlist.names[cell])])

    for cell in reversed(order):
        units = set()
        for _, net in netlist.outputs[cell]:
            for load in netlist.loads.get(net, ()):
                units |= reach[load]
        reach[cell] = frozenset(units)

    for cell in order:
        units = set()
        for _, net in netlist.inputs[cell]:
            driver = netlist.driver.get(net)
            if driver:
                units |= source[driver[0]]
        source[cell] = frozenset(units)

    labels = []
    for cell in range(count):
        units = reach[cell]
        if not units or (len(units) > 1 and len(source[cell]) == 1):
            units = source[cell]
        labels.append("+".join(sorted(units)) if units else TOP)
    return labels


def describe(netlist, order, labels):
    net_text = {}

    def text_of(net):
        if net is None:
            return "open"
        if net in netlist.input_ports:
            return f"port {net}"
        if CONSTANT.fullmatch(net):
            return f"constant {net}"
        driver = net_text.get(net)
        if driver is not None:
            return driver
        if net not in netlist.driver:
            return "undriven"
        fail(f"{netlist.path}: {net} is read before its driver is described")

    for cell in range(len(netlist.names)):
        if netlist.named[cell]:
            for pin, net in netlist.outputs[cell]:
                net_text[net] = f"{netlist.names[cell]}/{pin}"

    for cell in order:
        inputs = sorted(f"{pin}={text_of(net)}" for pin, net in netlist.inputs[cell])
        digest = hashlib.sha1(" ".join([netlist.masters[cell]] + inputs).encode()).hexdigest()
        for pin, net in netlist.outputs[cell]:
            net_text[net] = f"{digest}/{pin}"

    entries = defaultdict(Counter)
    masters = defaultdict(Counter)
    for cell in range(len(netlist.names)):
        label = labels[cell]
        inputs = sorted(f"{pin}={text_of(net)}" for pin, net in netlist.inputs[cell])
        loads = []
        for pin, net in netlist.outputs[cell]:
            own = sum(1 for load in netlist.loads.get(net, ()) if labels[load] == label)
            port = " port" if net in netlist.output_ports else ""
            loads.append(f"{pin}:{own}{port}")
        head = netlist.names[cell] if netlist.named[cell] else "-"
        text = " ".join([head, netlist.masters[cell]] + inputs + sorted(loads))
        entries[label][hashlib.sha1(text.encode()).hexdigest()] += 1
        masters[label][netlist.masters[cell]] += 1
    return entries, masters


def summarize(path, directions):
    netlist = Netlist(path, directions)
    order = netlist.numbered_order()
    labels = label_units(netlist, order)
    return describe(netlist, order, labels)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def row_order(label):
    return (label == TOP, "+" in label, label)


def master_changes(before, after):
    added = sum((after - before).values())
    removed = sum((before - after).values())
    if not added and not removed:
        return "same masters"
    text = f"masters +{added} -{removed}"
    changes = [f"{after[master] - before[master]:+d} {master}"
               for master in sorted(set(before) | set(after)) if after[master] != before[master]]
    if len(changes) <= 4:
        text += " (" + ", ".join(changes) + ")"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--changed", action="append", default=[])
    parser.add_argument("--check", action="append", default=[])
    parser.add_argument("base")
    parser.add_argument("others", nargs="+", metavar="NAME=NETLIST")
    arguments = parser.parse_args()

    if not arguments.liberty:
        fail("no Liberty files were given")
    directions = read_directions(arguments.liberty)

    runs = []
    for item in arguments.others:
        name, separator, path = item.partition("=")
        if not separator or not name or not path:
            fail(f"'{item}' is not NAME=NETLIST")
        runs.append((name, path))
    for name in arguments.check:
        if name not in dict(runs):
            fail(f"--check {name} names no netlist")

    base_entries, base_masters = summarize(arguments.base, directions)
    results = [(name,) + summarize(path, directions) for name, path in runs]

    # Table
    labels = set(base_entries)
    for _, entries, _ in results:
        labels |= set(entries)
    labels = sorted(labels, key=row_order)
    width = max(len(label) for label in labels + ["unit"])
    header = f"{'unit':<{width}}  {'base':>7}"
    for name, _, _ in results:
        header += f"  {name:>9}  {'same':<4}"
    print(header)
    differing = defaultdict(list)
    for label in labels:
        before = base_entries.get(label, Counter())
        line = f"{label:<{width}}  {sum(before.values()):>7}"
        for name, entries, _ in results:
            after = entries.get(label, Counter())
            same = before == after
            if not same:
                differing[name].append(label)
            line += f"  {sum(after.values()):>9}  {'yes' if same else 'no':<4}"
        print(line)

    # Differences
    for name, entries, masters in results:
        for label in differing[name]:
            before = base_entries.get(label, Counter())
            after = entries.get(label, Counter())
            only_base = sum((before - after).values())
            only_other = sum((after - before).values())
            changes = master_changes(base_masters.get(label, Counter()), masters.get(label, Counter()))
            print(f"{name}  {label}: {only_base} cells only in base, {only_other} only in {name}, {changes}")

    # Check
    status = 0
    for name in arguments.check:
        unexpected = [label for label in differing[name]
                      if not set(label.split("+")) & set(arguments.changed)]
        for label in unexpected:
            print(f"FAIL  {name}: {label} differs from base")
            status = 1
        if not unexpected:
            allowed = ", ".join(arguments.changed) or "none"
            print(f"PASS  {name}: every unit is the same as in base but {allowed}")
    return status


if __name__ == "__main__":
    sys.exit(main())
