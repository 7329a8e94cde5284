#!/usr/bin/env python3
# ==============================================================================
# metal_exhaustive.py    One register's next state on every input assignment
# ==============================================================================
"""Compares a register's next state in two netlists on every assignment.

The next state (the function at D) is taken back to the registers and ports
that it reads, which pair by name, and both netlists are evaluated on all
2^N assignments of those, N being at most 26.

    metal_exhaustive.py LAYOUT.v REFERENCE.v REGISTER [REFERENCE_REGISTER] -- LIBERTY ...

Prints "equal" and exits 0, or "differs" and exits 1.
"""

import importlib.util
import os
import re
import sys

LIMIT = 26

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("metal_logic", os.path.join(here, "metal_logic.py"))
metal_logic = importlib.util.module_from_spec(spec)
spec.loader.exec_module(metal_logic)


def cone(cells, functions, register):
    sim = metal_logic.Simulation(cells, functions)
    names = [name for name in cells if name.startswith(register + "$_")]
    if len(names) != 1:
        sys.exit(f"metal_exhaustive.py: {len(names)} registers named {register}")
    state = {}
    for name, (master, pins) in cells.items():
        match = re.match(r"(.*?)\$_", name)
        if match and "QN" in pins:
            state[pins["QN"]] = match.group(1)
    leaves = {}
    stack = [cells[names[0]][1]["D"]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = sim.driver.get(net)
        if driver is None or driver[0] not in sim.gates:
            leaves[state.get(net, net)] = (net, net in state)
            continue
        pins, outputs = sim.gates[driver[0]]
        stack.extend(n for p, n in pins.items() if p not in outputs)
    return sim, cells[names[0]][1]["D"], leaves


def main(argv):
    if "--" not in argv:
        sys.exit(__doc__)
    split = argv.index("--")
    args, libraries = argv[1:split], argv[split + 1:]
    if len(args) not in (3, 4):
        sys.exit(__doc__)
    layout, reference, register = args[:3]
    reference_register = args[3] if len(args) == 4 else register
    functions = metal_logic.read_functions(libraries)
    sim_a, d_a, leaves_a = cone(metal_logic.read_netlist(layout), functions, register)
    sim_b, d_b, leaves_b = cone(metal_logic.read_netlist(reference), functions, reference_register)
    names = sorted(set(leaves_a) | set(leaves_b))
    if len(names) > LIMIT:
        sys.exit(f"metal_exhaustive.py: {register} reads {len(names)} inputs, more than {LIMIT}")
    count = 1 << len(names)
    full = (1 << count) - 1
    for sim in (sim_a, sim_b):
        sim.mask = full
        sim.values = {}
    for i, name in enumerate(names):
        period = 1 << (i + 1)
        value = (((1 << (1 << i)) - 1) << (1 << i)) * (full // ((1 << period) - 1))
        for sim, leaves in ((sim_a, leaves_a), (sim_b, leaves_b)):
            if name in leaves:
                net, is_register = leaves[name]
                sim.values[net] = ~value & full if is_register else value
    equal = sim_a.value(d_a) == sim_b.value(d_b)
    print(f"{'equal' if equal else 'differs'}: {register} against {reference_register}, {len(names)} inputs, "
          f"{count} assignments")
    sys.exit(0 if equal else 1)


if __name__ == "__main__":
    main(sys.argv)
