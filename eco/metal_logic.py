#!/usr/bin/env python3
# ==============================================================================
# metal_logic.py    Gate plan of the counter-saturation fix
# ==============================================================================
"""Finds the nets that the counter-saturation fix reuses and writes its plan.

The nets are found by function, by simulating the layout's netlist on
random vectors and comparing each net with the function that the RTL gives
for it, so the plan holds no net name of its own. A function that the
netlist lacks is built from spare gates. The plan's next-state functions are
simulated against the RTL's before the plan is written.

    metal_logic.py NETLIST.v PLAN.tcl LIBERTY ...
"""

import gzip
import random
import re
import sys
from collections import defaultdict

VECTORS = 4096
EXHAUSTIVE = 20
WIDE_ROLES = ("status_clear", "enable_load", "enable_load_n")
ROLES_NEEDED = ("overwritten_low_n", "outside_low_n", "reset", "status_clear", "enable_load", "enable_load_n",
                "read_load_n", "read_control_n", "read_id")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK", "IQN"}


# ------------------------------------------------------------------------------
# Netlist and cell functions
# ------------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def read_functions(paths):
    functions = {}
    for path in paths:
        stream = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
        text = stream.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\)", text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin \((\w+)\)\s*\{\s*direction : output;(.*?)\n    \}", body, re.S):
                function = re.search(r'\bfunction : "([^"]*)"', pin.group(2))
                if function:
                    functions.setdefault(match.group(1), {})[pin.group(1)] = function.group(1)
    return functions


class Simulation:
    def __init__(self, cells, functions):
        self.mask = (1 << VECTORS) - 1
        self.values = {}
        self.driver = {}
        self.gates = {}
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            sequential = any("IQ" in f for f in outputs.values()) or master.startswith(("SDF", "DFF", "ICG"))
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
            if outputs and not sequential:
                self.gates[name] = (pins, outputs)

    def expression(self, function):
        if function.strip() in ("0", "1"):
            return str(self.mask if function.strip() == "1" else 0)
        return function.replace("!", "~").replace("*", "&").replace("+", "|")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] not in self.gates:
                self.values[current] = random.getrandbits(VECTORS)
                stack.pop()
                continue
            pins, outputs = self.gates[driver[0]]
            inputs = [n for p, n in pins.items() if p not in outputs and n not in self.values]
            if inputs:
                stack.extend(inputs)
                continue
            env = {p: self.values[n] for p, n in pins.items() if p not in outputs}
            self.values[current] = eval(self.expression(outputs[driver[1]]), {}, env) & self.mask
            stack.pop()
        return self.values[net]


# ------------------------------------------------------------------------------
# Stimulus and the RTL's functions
# ------------------------------------------------------------------------------

def role_functions(s, mask):
    """The functions that serve each role, in terms of the RTL's state."""
    def mux(select, one, zero):
        return (select & one) | (~select & zero & mask)

    def word_is(bits, word):
        result = mask
        for b in range(10):
            result &= bits[b] if (word >> b) & 1 else ~bits[b]
        return result & mask

    aw_fire = s["s_axil_awvalid"] & s["u_regs.s_axil_awready"]
    w_fire = s["s_axil_wvalid"] & s["u_regs.s_axil_wready"]
    write_go = (s["u_regs.aw_held"] | aw_fire) & (s["u_regs.w_held"] | w_fire)
    write_word = [mux(s["u_regs.aw_held"], s[f"u_regs.held_word[{b}]"], s[f"s_axil_awaddr[{b + 2}]"]) for b in range(10)]
    write_bit3 = mux(s["u_regs.w_held"], s["u_regs.held_data[3]"], s["s_axil_wdata[3]"])
    strobe0 = mux(s["u_regs.w_held"], s["u_regs.held_strobe[0]"], s["s_axil_wstrb[0]"])
    read_word = [s[f"s_axil_araddr[{b + 2}]"] for b in range(10)]
    a2, a3, a4 = (s[f"s_axil_araddr[{b}]"] for b in (2, 3, 4))
    reset = s["u_lite_rst.u_sync.sync_out"] & ~s["test_mode"] & mask
    ar_fire = s["s_axil_arvalid"] & s["u_regs.s_axil_arready"]
    control = ~(read_word[3] | read_word[4] | read_word[5] | read_word[6] | read_word[7] | read_word[8] | read_word[9]) & mask

    def all_ones(counter, top):
        result = mask
        for b in range(top + 1):
            result &= s[f"u_status.{counter}[{b}]"]
        return result

    # Each role lists the functions that serve it, the first found winning.
    roles = {
        "reset":          [reset],
        "reset_n":        [~reset & mask],
        "status_clear":   [write_go & word_is(write_word, 3) & strobe0],
        "enable_load":    [write_go & word_is(write_word, 4) & strobe0],
        "enable_load_n":  [~(write_go & word_is(write_word, 4) & strobe0) & mask],
        "write_bit3":     [write_bit3],
        "write_bit3_n":   [~write_bit3 & mask],
        "write_held":     [s["u_regs.w_held"]],
        "write_held_n":   [~s["u_regs.w_held"] & mask],
        "held_bit3":      [s["u_regs.held_data[3]"]],
        "port_bit3":      [s["s_axil_wdata[3]"]],
        "read_load_n":    [~(reset | ar_fire) & mask],
        "read_control_n": [~control & mask],
        "read_id":        [control & ~a2 & ~a3 & ~a4 & mask],
        "read_status_n":  [~(a2 & a3 & ~a4) & mask, ~(control & a2 & a3 & ~a4) & mask],
        "read_enable_n":  [~(~a2 & ~a3 & a4) & mask, ~(control & ~a2 & ~a3 & a4) & mask],
        "address2":       [a2], "address2_n": [~a2 & mask],
        "address3":       [a3], "address3_n": [~a3 & mask],
        "address4":       [a4], "address4_n": [~a4 & mask],
        "overwritten_low_n": [~all_ones("overwritten_count", 14) & mask],
        "outside_low_n":     [~all_ones("outside_count", 14) & mask],
    }
    return roles, {"write_go": write_go, "write_word": write_word, "write_bit3": write_bit3, "strobe0": strobe0,
                   "read_word": read_word, "reset": reset, "ar_fire": ar_fire, "all_ones": all_ones,
                   "word_is": word_is, "mux": mux}


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    netlist, plan_path, libraries = argv[1], argv[2], argv[3:]
    random.seed(14)
    cells = read_netlist(netlist)
    functions_of_cells = read_functions(libraries)
    sim = Simulation(cells, functions_of_cells)
    mask = sim.mask

    registers = {}
    for name, (master, pins) in cells.items():
        match = re.match(r"(.*?)\$_", name)
        if match and "QN" in pins:
            registers[match.group(1)] = (name, pins)

    state = {}

    def register(name, value):
        if name not in registers:
            sys.exit(f"metal_logic.py: the netlist has no register {name}")
        sim.values[registers[name][1]["QN"]] = ~value & mask
        state[name] = value

    def port(name, value):
        sim.values[name] = value
        state[name] = value

    def draw():
        return random.getrandbits(VECTORS)

    # Address fields favour the control words 0 to 7.
    def words():
        picks = [random.choice(range(8)) if random.random() < 0.75 else random.getrandbits(10) for _ in range(VECTORS)]
        return [sum(1 << k for k, w in enumerate(picks) if (w >> b) & 1) for b in range(10)]

    for name in ("s_axil_awvalid", "s_axil_wvalid", "s_axil_arvalid", "s_axil_bready", "s_axil_rready"):
        port(name, draw())
    port("test_mode", draw() & draw() & draw())
    write_address, held_address, read_address = words(), words(), words()
    for b in range(10):
        port(f"s_axil_awaddr[{b + 2}]", write_address[b])
        port(f"s_axil_araddr[{b + 2}]", read_address[b])
        register(f"u_regs.held_word[{b}]", held_address[b])
    for b in (0, 1):
        port(f"s_axil_awaddr[{b}]", draw())
        port(f"s_axil_araddr[{b}]", draw())
    for b in range(32):
        port(f"s_axil_wdata[{b}]", draw())
    for b in range(4):
        port(f"s_axil_wstrb[{b}]", draw())
    for b in range(22):
        register(f"u_regs.held_data[{b}]", draw())
    for b in range(3):
        register(f"u_regs.held_strobe[{b}]", draw())
    for name in ("u_regs.aw_held", "u_regs.w_held", "u_regs.s_axil_arready", "u_regs.s_axil_awready",
                 "u_regs.s_axil_wready", "u_lite_rst.u_sync.sync_out", "u_status.lock_held", "u_recin.commit_take"):
        register(name, draw())
    for counter in ("overwritten_count", "outside_count"):
        full = draw() & draw()
        for b in range(16):
            register(f"u_status.{counter}[{b}]", full | draw() | draw() | draw())

    s = state
    roles, terms = role_functions(state, mask)
    write_go, write_word, write_bit3, strobe0 = terms["write_go"], terms["write_word"], terms["write_bit3"], terms["strobe0"]
    read_word, reset, ar_fire, all_ones = terms["read_word"], terms["reset"], terms["ar_fire"], terms["all_ones"]
    word_is, mux = terms["word_is"], terms["mux"]

    notes = []
    vector_only = []
    by_value = defaultdict(list)
    for net in list(sim.driver):
        if net.startswith("spare_"):
            continue
        by_value[sim.value(net)].append(net)
    # A net that matches on the random vectors must also read no other
    # variable than the stimulus sets. One whose cone reads at most
    # EXHAUSTIVE variables is checked on every assignment of them; a wider
    # one (the write decodes) rests on the vectors and the equivalence check.
    qn_register = {pins["QN"]: name for name, (inst, pins) in registers.items()}
    variables = set(state)

    def support(net):
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = sim.driver.get(current)
            if driver is None or driver[0] not in sim.gates:
                leaves.add(qn_register.get(current, current))
                continue
            pins, outputs = sim.gates[driver[0]]
            stack.extend(n for p, n in pins.items() if p not in outputs)
        return leaves

    exact = Simulation(cells, functions_of_cells)

    def exhaustive(role, index, net, names):
        count = 1 << len(names)
        full = (1 << count) - 1
        values = {name: 0 for name in variables}
        for i, name in enumerate(names):
            period = 1 << (i + 1)
            block = ((1 << (1 << i)) - 1) << (1 << i)
            values[name] = block * (full // ((1 << period) - 1))
        exact.mask = full
        exact.values = {}
        for name, value in values.items():
            if name in registers:
                exact.values[registers[name][1]["QN"]] = ~value & full
            else:
                exact.values[name] = value
        target = role_functions(values, full)[0][role][index] & full
        return exact.value(net) == target

    found = {}
    rejected = defaultdict(list)
    for role, functions in roles.items():
        for index, function in enumerate(functions):
            kept = []
            for candidate in sorted(by_value.get(function & mask, [])):
                leaves = support(candidate)
                if not leaves <= variables:
                    rejected[role].append(f"{candidate} (reads {sorted(leaves - variables)[0]})")
                elif len(leaves) <= EXHAUSTIVE:
                    if exhaustive(role, index, candidate, sorted(leaves)):
                        kept.append(candidate)
                    else:
                        rejected[role].append(f"{candidate} (differs on {len(leaves)} variables)")
                elif role in WIDE_ROLES:
                    kept.append(candidate)
                    vector_only.append(f"{role} {candidate} ({len(leaves)} variables)")
                else:
                    rejected[role].append(f"{candidate} ({len(leaves)} variables)")
            if kept:
                found[role] = kept
                break
    for role in ROLES_NEEDED:
        if role not in found:
            sys.exit(f"metal_logic.py: the netlist has no net for {role}; the plan needs one. "
                     f"Rejected: {', '.join(rejected[role][:6]) or 'none'}")

    # ----------------------------------------------------------------------------
    # Plan
    # ----------------------------------------------------------------------------

    plan = []

    def net(role):
        if role not in found:
            return None
        return "n:" + " ".join(found[role])

    def gate(name, kind, pins):
        plan.append((name, kind, pins))
        return "g:" + name

    counter_top = {c: registers[f"u_status.{c}[15]"][1]["QN"] for c in ("overwritten_count", "outside_count")}

    # Data bit 3 of the write, as the netlist has it or from its mux
    write_n = net("write_bit3_n")
    if write_n is None:
        write_n = gate("write_bit3_n", "oai22", {"A1": net("write_held_n"), "A2": net("held_bit3"),
                                                   "B1": net("write_held"), "B2": net("port_bit3")})
        notes.append("write data bit 3 built from its mux")
    write = net("write_bit3") or gate("write_bit3", "inv", {"A": write_n})

    # Address decodes of IRQ_STATUS and IRQ_ENABLE
    read_status_n = net("read_status_n") or gate("read_status_n", "nand3", {
        "A": net("address2"), "B": net("address3"), "C": net("address4_n")})
    read_enable_n = net("read_enable_n") or gate("read_enable_n", "nand3", {
        "A": net("address2_n"), "B": net("address3_n"), "C": net("address4")})

    saturated = gate("saturated", "oai22", {"A1": net("overwritten_low_n"), "A2": "n:" + counter_top["overwritten_count"],
                                            "B1": net("outside_low_n"), "B2": "n:" + counter_top["outside_count"]})
    keep = gate("status_keep", "aoi22", {"A1": net("status_clear"), "A2": write, "B1": "f:status", "B2": "f:status"})
    status_hold_n = gate("status_hold_n", "nor2", {"A": keep, "B": saturated})
    status_next = gate("status_next", "nor2", {"A": net("reset"), "B": status_hold_n})
    enable_mux = gate("enable_mux", "oai22", {"A1": net("enable_load"), "A2": "f:enable",
                                              "B1": net("enable_load_n"), "B2": write_n})
    enable_mux_n = gate("enable_mux_n", "inv", {"A": enable_mux})
    enable_next = gate("enable_next", "nor2", {"A": net("reset"), "B": enable_mux_n})
    irq_n = gate("irq_next_n", "aoi22", {"A1": status_next, "A2": enable_next, "B1": "d:irq", "B2": "d:irq"})
    gate("irq_next", "inv", {"A": irq_n})
    read_open = gate("read_open", "nor3", {"A": net("read_load_n"), "B": net("reset"), "C": net("read_control_n")})
    read_bit3 = gate("read_bit3", "oai22", {"A1": read_status_n, "A2": "f:status", "B1": read_enable_n, "B2": "f:enable"})
    data3_n = gate("read_data3_n", "aoi22", {"A1": read_bit3, "A2": read_open, "B1": "d:read_data3", "B2": "d:read_data3"})
    gate("read_data3", "inv", {"A": data3_n})
    data0_n = gate("read_data0_n", "aoi22", {"A1": net("read_id"), "A2": read_open, "B1": "d:read_data0", "B2": "d:read_data0"})
    gate("read_data0", "inv", {"A": data0_n})

    flops = {"status": ("status_next", "u_regs.irq_status[3]"), "enable": ("enable_next", "u_regs.irq_enable[3]")}
    joins = {"irq": ("u_regs.irq", "irq_next"), "read_data3": ("u_regs.s_axil_rdata[3]", "read_data3"),
             "read_data0": ("u_regs.s_axil_rdata[0]", "read_data0")}

    # ----------------------------------------------------------------------------
    # Check of the plan against the RTL
    # ----------------------------------------------------------------------------

    status = draw()
    enable = draw()
    flop_value = {"status": ~status & mask, "enable": ~enable & mask}
    old_d = {key: sim.value(registers[reg][1]["D"]) for key, (reg, _) in joins.items()}
    results = {}
    functions = {
        "inv": lambda p: ~p["A"], "nor2": lambda p: ~(p["A"] | p["B"]), "nand3": lambda p: ~(p["A"] & p["B"] & p["C"]),
        "nor3": lambda p: ~(p["A"] | p["B"] | p["C"]), "maj": lambda p: (p["A"] & p["B"]) | (p["A"] & p["C"]) | (p["B"] & p["C"]),
        "aoi22": lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
        "oai22": lambda p: ~((p["A1"] | p["A2"]) & (p["B1"] | p["B2"])),
    }

    def signal(source):
        kind, _, rest = source.partition(":")
        if source == "tie_hi":
            return mask
        if source == "tie_lo":
            return 0
        if kind == "n":
            return sim.value(rest.split()[0])
        if kind == "g":
            return results[rest]
        if kind == "f":
            return flop_value[rest]
        if kind == "d":
            return old_d[rest]
        raise ValueError(source)

    for name, kind, pins in plan:
        results[name] = functions[kind]({pin: signal(src) for pin, src in pins.items()}) & mask

    saturated_rtl = all_ones("overwritten_count", 15) | all_ones("outside_count", 15)
    clear3 = write_go & word_is(write_word, 3) & strobe0 & write_bit3
    load3 = write_go & word_is(write_word, 4) & strobe0
    status_rtl = ~reset & ((status & ~clear3) | saturated_rtl) & mask
    enable_rtl = ~reset & mux(load3, write_bit3, enable) & mask
    read_go = ar_fire & ~reset
    expected = {
        "status_next": status_rtl,
        "enable_next": enable_rtl,
        "irq_next": old_d["irq"] | (status_rtl & enable_rtl),
        "read_data3": old_d["read_data3"] | (read_go & ((word_is(read_word, 3) & status) | (word_is(read_word, 4) & enable))),
        "read_data0": old_d["read_data0"] | (read_go & word_is(read_word, 0)),
    }
    for name, value in expected.items():
        if results[name] != value & mask:
            sys.exit(f"metal_logic.py: the plan's {name} differs from the RTL's")
        if value & mask in (0, mask):
            sys.exit(f"metal_logic.py: the vectors leave {name} constant")

    # ----------------------------------------------------------------------------
    # Plan file
    # ----------------------------------------------------------------------------

    with open(plan_path, "w") as out:
        out.write("# Gate plan of the counter-saturation fix, written by eco/metal_logic.py\n")
        out.write(f"# from {netlist}. Sources: n: existing nets, g: gates of the plan, f: the fix's\n")
        out.write("# flip-flops (QN), d: the old D net of a joined register, tie_lo and tie_hi the\n")
        out.write("# spare's own tie nets.\n\n")
        for role in sorted(found):
            out.write(f"set metal_role({role}) {{{' '.join(found[role])}}}\n")
        out.write("\n")
        for name, kind, pins in plan:
            body = " ".join(f"{pin} {{{src}}}" for pin, src in pins.items())
            out.write(f"lappend metal_gates [list {name} {kind} [list {body}]]\n")
        out.write("\n")
        for key, (source, register_name) in flops.items():
            out.write(f"set metal_flops({key}) [list {source} {{{register_name}}}]\n")
        for key, (register_name, source) in joins.items():
            out.write(f"set metal_joins({key}) [list {{{registers[register_name][0]}}} {source}]\n")
        for note in notes:
            out.write(f"lappend metal_notes {{{note}}}\n")
        for note in vector_only:
            out.write(f"# resting on the vectors alone: {note}\n")
    print(f"plan: {len(plan)} gates, {len(found)} roles found, {len(notes)} built; {'; '.join(notes) or 'nothing built'}")
    print(f"resting on the vectors alone: {'; '.join(vector_only) or 'none'}")
    for role in sorted(roles):
        print(f"role {role}: {' '.join(found.get(role, ['(none)'])[:4])}")
        if rejected[role]:
            print(f"  rejected {len(rejected[role])}: {', '.join(rejected[role][:4])}")


if __name__ == "__main__":
    main(sys.argv)
