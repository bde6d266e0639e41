#!/usr/bin/env python3
"""Gates and flops that a functional ECO adds, from the base's and the revision's synthesized netlists.

Registers are matched by the name of their output net. A register of the revision that the base lacks is
new, and one whose next-state logic computes another function is changed. Functions are compared by
simulating both netlists on the same 16,384 random values of every register output, input port and macro
output, so a difference that only a rarer input reaches can be missed.
The new gates are those in the fan-in cones of new and changed registers whose output matches no net of
the base. A cone ends at a net that the base already has, since the layout takes that net from the base.
Synthesis restructures unchanged logic from one run to the next, so structure alone would count far too
much. Buffers count as wires.
A nearly constant net, with fewer than 32 ones or zeros, matches a base net only when its driver also has
the base driver's function on inputs that match in turn, since a new wide compare is all 0 like many of the
base's. A register still counts as changed by its values alone, because synthesis rebuilds the nearly
constant next-state logic of unchanged registers.
A gate inside a kept module is the same cell in both netlists when its base twin has its name and cell
and each input comes from the same place: inside the module from the same reused cell or register,
and from outside it either with the base's function or as a rewired pin. The layout keeps such a gate
and connects only its rewired pins again, so it is passed through uncounted, and the logic that now
drives a rewired pin is counted as a cone of its own.
"""
import hashlib

import argparse
import os
import re
import sys
from collections import defaultdict

STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIBERTY = ["ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_" + size + "_c2_bm_bist_slow_1p08V_125C.lib"
                 for size in ("256x64", "64x64", "256x32")]
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
SIZE = re.compile(r"_\d+$")
PATTERNS = 16384
ALL = (1 << PATTERNS) - 1

# Fewer ones or zeros than this on the patterns (1 in 512, an AND of 9 bits) make a net nearly constant. Above it,
# an unrelated base net shows the same values with a probability below e^-32, and the 8-bit register address
# decodes (about 64 ones) are still matched by value. Below it, two wide compares are often both all 0.
NEARLY_CONSTANT = 32


class NetlistError(Exception):
    pass


# Liberty: pin directions and the sequential cells

def read_liberty(path, macro=False):
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                cells[cell] = {"outputs": set(), "inputs": set(), "sequential": False, "macro": macro,
                               "functions": {}}
                continue
            if cell is None:
                continue
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin and match.group(1) in ("input", "output"):
                cells[cell][match.group(1) + "s"].add(pin)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin:
                cells[cell]["functions"][pin] = match.group(1)
                continue
            if re.match(r"(ff|latch|clock_gating_integrated_cell)\b", text):
                cells[cell]["sequential"] = True
    if not cells:
        raise NetlistError(f"{path}: no cell read")
    return cells


# Netlist: flat Yosys output, one module, bit-level nets

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[{},]")


def net_bits(expression, where, widths):
    """Bit nets of a connection, most significant first, with declared vectors written out."""
    bits = []
    for token in TOKEN.findall(expression):
        if token in "{},":
            continue
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits.extend(f"const:{(number >> i) & 1}" for i in reversed(range(int(width))))
            continue
        name = re.sub(r"\s+", "", token.lstrip("\\"))
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
        else:
            bits.append(name)
    rest = TOKEN.sub("", expression).strip()
    if rest:
        raise NetlistError(f"{where}: cannot read the connection '{expression.strip()}'")
    return bits


def read_modules(path):
    """Every module of the file: its ports in order with their bits, and its instances."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    modules = {}
    module = None
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        where = f"{path}: statement {number + 1}"
        words = statement.split(None, 1)
        if words[0] == "module":
            match = re.match(r"module\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, flags=re.S)
            if not match or module is not None:
                raise NetlistError(f"{where}: cannot read '{' '.join(statement.split())[:60]}'")
            module = {"order": [p.strip().lstrip("\\") for p in match.group(2).split(",")], "inputs": set(),
                      "outputs": set(), "widths": {}, "instances": []}
            modules[match.group(1).lstrip("\\")] = module
            continue
        if module is None:
            raise NetlistError(f"{where}: '{' '.join(statement.split())[:60]}' outside a module")
        if words[0] in ("input", "output", "wire", "inout"):
            match = re.match(r"(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)$", statement)
            if not match:
                raise NetlistError(f"{where}: cannot read '{statement[:60]}'")
            name = match.group(4).lstrip("\\")
            if match.group(2):
                module["widths"][name] = (int(match.group(2)), int(match.group(3)))
            if match.group(1) in ("input", "output"):
                module[match.group(1) + "s"].add(name)
            continue
        if words[0] == "assign":
            raise NetlistError(f"{where}: assign statements are not expected in a synthesized netlist")
        match = re.match(r"([\w$]+|\\\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise NetlistError(f"{where}: cannot read '{' '.join(statement.split())[:60]}'")
        cell, name, body = match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = net_bits(expression, f"{where} ({name}.{pin})", module["widths"])
        if not pins:
            raise NetlistError(f"{where}: instance {name} has no connection")
        module["instances"].append((cell, name, pins, where))
    if module is not None:
        raise NetlistError(f"{path}: the last module has no endmodule")
    return modules


def port_bits(module, name):
    if name in module["widths"]:
        high, low = module["widths"][name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def read_netlist(path, liberty):
    """The top module with every kept submodule flattened into it, under its instance's name."""
    modules = read_modules(path)
    used = {cell for module in modules.values() for cell, _, _, _ in module["instances"]}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: {len(tops)} top modules ({', '.join(tops[:4])}), expected one")
    top = modules[tops[0]]
    ports = {bit for name in top["inputs"] for bit in port_bits(top, name)}

    instances = {}
    driver = {}
    kept = {}
    work = [(top, "", {})]
    while work:
        module, prefix, outer = work.pop()

        def net(bit):
            if bit.startswith("const:") or bit in outer:
                return outer.get(bit, bit)
            return prefix + bit

        for cell, name, pins, where in module["instances"]:
            if cell in modules:
                child = modules[cell]
                mapping = {}
                inputs = {}
                for pin, bits in pins.items():
                    inner = port_bits(child, pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{where}: {name}.{pin} has {len(bits)} bits for {len(inner)}")
                    outside = [net(bit) for bit in bits]
                    mapping.update(zip(inner, outside))
                    if pin in child["inputs"]:
                        inputs.update(zip(inner, outside))
                kept[prefix + name] = inputs
                work.append((child, prefix + name + ".", mapping))
                continue
            view = liberty.get(cell)
            if view is None:
                raise NetlistError(f"{where}: cell {cell} of {name} is in no Liberty file")
            full = prefix + name
            mapped = {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}
            instances[full] = (cell, mapped)
            for pin in view["outputs"]:
                for index, bit in enumerate(mapped.get(pin, [])):
                    if bit.startswith("const:"):
                        continue
                    if bit in driver:
                        raise NetlistError(f"{where}: net {bit} has a second driver {full}")
                    driver[bit] = (full, pin, index)
    return ports, instances, driver, kept


def leaf_value(label):
    if label.startswith("const:"):
        return ALL if label.endswith("1") else 0
    return int.from_bytes(hashlib.shake_256(label.encode()).digest(PATTERNS // 8), "big")


FUNCTIONS = {}


def cell_function(liberty, cell, pin):
    """Liberty's function of an output pin as a Python function of the input values."""
    key = (cell, pin)
    if key not in FUNCTIONS:
        text = liberty[cell]["functions"].get(pin)
        if text is None:
            raise NetlistError(f"cell {cell} has no function for its output {pin}")
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
        expression = re.sub(r"^\s*1\s*$", "ALL", re.sub(r"^\s*0\s*$", "0", expression))
        FUNCTIONS[key] = eval(f"lambda v: {expression}", {"ALL": ALL})
    return FUNCTIONS[key]


class Design:

    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.ports, self.instances, self.driver, self.kept = read_netlist(path, liberty)
        self.values = {}

        # registers by output net, clock gates by instance
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            view = liberty[cell]
            if view["macro"] or not view["sequential"]:
                continue
            outputs = [bits[0] for pin, bits in pins.items() if pin in view["outputs"] and bits]
            key = next((bit for bit in outputs if not bit.startswith("const:") and not re.fullmatch(r"_\d+_", bit)),
                       name)
            self.registers[key] = name
        if not self.registers:
            raise NetlistError(f"{path}: no register found")
        self.register_of = {name: key for key, name in self.registers.items()}

    def leaf(self, net):
        if net.startswith("const:"):
            return net
        if net in self.ports:
            return f"port:{net}"
        if net not in self.driver:
            raise NetlistError(f"{self.path}: net {net} has no driver")
        name, pin, index = self.driver[net]
        view = self.liberty[self.instances[name][0]]
        if view["macro"]:
            return f"macro:{name}/{pin}[{index}]"
        if view["sequential"]:
            return f"register:{self.register_of.get(name, name)}/{pin}"
        return None

    def value(self, net):
        """The net's values over the random patterns, from the values of registers, ports and macros."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin, _ = self.driver[current]
            cell, pins = self.instances[name]
            inputs = {p: bits[0] for p, bits in pins.items() if p in self.liberty[cell]["inputs"]}
            waiting = [bit for bit in inputs.values() if bit not in self.values]
            if waiting:
                if len(stack) > 200000:
                    raise NetlistError(f"{self.path}: combinational loop through {name}")
                stack.extend(waiting)
                continue
            stack.pop()
            function = cell_function(self.liberty, cell, pin)
            self.values[current] = function({p: self.values[bit] for p, bit in inputs.items()}) & ALL
        return self.values[net]

    def next_state(self, key):
        cell, pins = self.instances[self.registers[key]]
        inputs = self.liberty[cell]["inputs"]
        return tuple(sorted((pin, self.value(bits[0])) for pin, bits in pins.items()
                            if pin in inputs and not pin.startswith("CLK")))

    def cone(self, key, known, reused):
        """Gates in the fan-in cone of a register, as cone_of gives them."""
        cell, pins = self.instances[self.registers[key]]
        inputs = self.liberty[cell]["inputs"]
        return self.cone_of([bits[0] for pin, bits in pins.items() if pin in inputs and not pin.startswith("CLK")],
                            known, reused)

    def cone_of(self, nets, known, reused):
        """Gates in the fan-in cone of nets up to the nets in known, buffers and reused gates left out, as driven
        net to cell, and the reused gates passed."""
        stack = list(nets)
        gates = {}
        passed = set()
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.leaf(net) is not None:
                continue
            seen.add(net)

            # Restructured logic below a net of the base would have no load in the layout
            if known(net):
                continue
            name, _, _ = self.driver[net]
            gate_cell, gate_pins = self.instances[name]
            if name in reused:
                passed.add(name)
            elif not BUFFER.fullmatch(gate_cell):
                gates[name] = net
            stack.extend(bits[0] for p, bits in gate_pins.items() if p in self.liberty[gate_cell]["inputs"])
        return gates, passed


def inside(name, instance):
    return name.startswith(instance + ".")


def in_touched(design, name, touched):
    """A gate of a kept module with rewired pins, whose base net may carry another function in the layout."""
    cell = design.liberty[design.instances[name][0]]
    return not cell["sequential"] and not cell["macro"] and any(inside(name, module) for module in touched)


def through_buffers(design, net):
    """The net that a chain of buffers repeats, since the flow removes and inserts buffers."""
    while net in design.driver and BUFFER.fullmatch(design.instances[design.driver[net][0]][0]):
        net = design.instances[design.driver[net][0]][1]["A"][0]
    return net


def nearly_constant(value):
    ones = value.bit_count()
    return min(ones, PATTERNS - ones) < NEARLY_CONSTANT


class Match:
    """Nets of the revision that the base already has"""

    def __init__(self, base, eco):
        self.base = base
        self.eco = eco
        self.matched = {}
        self.twins = {}
        self.values = set()
        self.nearly_constant_nets = defaultdict(list)

    def index(self, touched):
        """The base's nets, but for the gates of kept modules in touched."""
        base = self.base
        for name, (cell, pins) in base.instances.items():
            if in_touched(base, name, touched):
                continue
            for pin in base.liberty[cell]["outputs"]:
                for bit in pins.get(pin, []):
                    if bit.startswith("const:"):
                        continue
                    value = base.value(bit)
                    self.values.add(value)
                    if nearly_constant(value) and not BUFFER.fullmatch(cell):
                        self.nearly_constant_nets[value].append(bit)

    def same(self, net, base_net):
        """The revision's net computes the base net's function."""
        eco, base = self.eco, self.base
        net, base_net = through_buffers(eco, net), through_buffers(base, base_net)
        if eco.value(net) != base.value(base_net):
            return False
        if not nearly_constant(eco.value(net)):
            return True
        if (net, base_net) not in self.matched:
            self.matched[(net, base_net)] = self.same_driver(net, base_net)
        return self.matched[(net, base_net)]

    def same_driver(self, net, base_net):
        eco, base = self.eco, self.base
        if eco.leaf(net) is not None or base.leaf(base_net) is not None:
            return eco.leaf(net) == base.leaf(base_net)
        name, pin, _ = eco.driver[net]
        base_name, base_pin, _ = base.driver[base_net]
        cell, pins = eco.instances[name]
        base_cell, base_pins = base.instances[base_name]
        inputs = eco.liberty[cell]["inputs"]
        if (pin != base_pin or inputs != base.liberty[base_cell]["inputs"]
                or eco.liberty[cell]["functions"].get(pin) != base.liberty[base_cell]["functions"].get(pin)):
            return False
        return all(p in pins and p in base_pins and self.same(pins[p][0], base_pins[p][0]) for p in inputs)

    def twin(self, net):
        """The base net that a nearly constant net of the revision matches by structure, or None."""
        if net not in self.twins:
            candidates = self.nearly_constant_nets.get(self.eco.value(net), [])
            self.twins[net] = next((base_net for base_net in candidates if self.same(net, base_net)), None)
        return self.twins[net]

    def known(self, net):
        value = self.eco.value(net)
        return value in self.values and (not nearly_constant(value) or self.twin(net) is not None)


def reused_gates(base, eco, match):
    """Gates of kept modules that the layout keeps as they are, and their rewired pins as (gate, pin) to base net.

    The rule is applied until it holds for every gate left, since a gate fed from inside by one that is not
    kept is not kept either.
    """
    kept = sorted(set(base.kept) & set(eco.kept))
    candidates = {}
    for name, (cell, pins) in eco.instances.items():
        instance = next((module for module in kept if inside(name, module)), None)
        if instance is None or eco.liberty[cell]["sequential"] or eco.liberty[cell]["macro"] or BUFFER.fullmatch(cell):
            continue
        if name in base.instances and base.instances[name][0] == cell:
            candidates[name] = instance

    def same_register(name):
        return (name in base.instances and base.instances[name][0] == eco.instances[name][0]
                and eco.liberty[eco.instances[name][0]]["sequential"])

    reused = set(candidates)
    while True:
        rewired = {}
        dropped = set()
        for name in sorted(reused):
            cell, pins = eco.instances[name]
            base_pins = base.instances[name][1]
            for pin in sorted(eco.liberty[cell]["inputs"]):
                if pin not in pins or pin not in base_pins:
                    dropped.add(name)
                    break
                net, base_net = through_buffers(eco, pins[pin][0]), through_buffers(base, base_pins[pin][0])
                driver = eco.driver.get(net)
                if driver and inside(driver[0], candidates[name]):
                    base_driver = base.driver.get(base_net)
                    if base_driver is None or driver[:2] != base_driver[:2] or not (
                            driver[0] in reused or same_register(driver[0])):
                        dropped.add(name)
                        break
                elif not match.same(net, base_net):
                    rewired[(name, pin)] = base_net
        if not dropped:
            return reused, rewired
        reused -= dropped


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, (list, tuple)) else "{" + str(item) + "}"
                          for item in items) + "}"


def write_layout(path, base, eco, match, added, reused, rewired_pins, touched, new, changed):
    """Tcl lists for the layout ECO: where each input of the new logic comes from in the base, and the rewired
    pins of the reused gates."""
    places = {}
    by_net = {}
    for port in base.ports:
        places.setdefault(base.value(port), ("port", port))
    for name, (cell, pins) in base.instances.items():
        view = base.liberty[cell]
        if BUFFER.fullmatch(cell) or in_touched(base, name, touched):
            continue
        for pin in view["outputs"]:
            for index, bit in enumerate(pins.get(pin, [])):
                if bit.startswith("const:"):
                    continue
                kind = "macro" if view["macro"] else "pin"
                by_net[bit] = (kind, name, f"{pin}[{index}]" if view["macro"] else pin)
                places.setdefault(base.value(bit), by_net[bit])
    places.setdefault(0, ("const", 0))
    places.setdefault(ALL, ("const", 1))

    new_instances = {eco.registers[key] for key in new}
    listed = {name for name, _ in rewired_pins}

    def place(net):
        """The base net's place, for a nearly constant value its structural twin's"""
        value = eco.value(net)
        if nearly_constant(value):
            return by_net.get(match.twin(net))
        return places.get(value)

    def source(net):
        if net.startswith("const:"):
            return ("const", net[-1])
        while net in eco.driver and BUFFER.fullmatch(eco.instances[eco.driver[net][0]][0]):
            cell, pins = eco.instances[eco.driver[net][0]]
            net = pins["A"][0]
        if net in eco.driver:
            name, pin, _ = eco.driver[net]
            if name in added or name in new_instances:
                return ("new", name, pin)
            if name in reused and place(net) is None:
                listed.add(name)
                return ("new", name, pin)
        if place(net) is None:
            raise NetlistError(f"{eco.path}: net {net} matches no net of the base and is not new")
        return place(net)

    def reference(key, pin):
        """A base register whose pin has the same source, for its reset, scan enable and tie nets."""
        value = eco.value(eco.instances[eco.registers[key]][1][pin][0])
        module = key.rsplit(".", 1)[0]
        matches = [other for other in base.registers
                   if pin in base.instances[base.registers[other]][1]
                   and base.value(base.instances[base.registers[other]][1][pin][0]) == value]
        if not matches:
            raise NetlistError(f"no base register has the {pin} of {key}")
        return base.registers[min(matches, key=lambda other: (not other.startswith(module), other))]

    gates = []
    for name in sorted(added):
        cell, pins = eco.instances[name]
        view = eco.liberty[cell]
        inputs = [(pin, source(bits[0])) for pin, bits in sorted(pins.items()) if pin in view["inputs"]]
        outputs = [(pin, bits[0]) for pin, bits in pins.items() if pin in view["outputs"]]
        gates.append((name, cell, inputs, outputs))
    flops = []
    for key in new:
        name = eco.registers[key]
        cell, pins = eco.instances[name]
        flops.append((name, cell, key, source(pins["D"][0]), reference(key, "RESET_B")))
    # A changed register is rewired on each input that now computes another function: D of a flop, the
    # enable of a clock gate
    rewired = []
    for key in changed:
        cell, pins = eco.instances[eco.registers[key]]
        base_pins = base.instances[base.registers[key]][1]
        for pin in sorted(pins):
            if pin not in eco.liberty[cell]["inputs"] or pin.startswith("CLK") or pin not in base_pins:
                continue
            if match.same(pins[pin][0], base_pins[pin][0]):
                continue
            driver = eco.driver.get(through_buffers(eco, pins[pin][0]))
            base_driver = base.driver.get(through_buffers(base, base_pins[pin][0]))
            if driver and driver[0] in reused and base_driver and driver[:2] == base_driver[:2]:
                continue
            rewired.append((base.registers[key], source(pins[pin][0]), pin))

    # A reused gate is listed when a pin of it is rewired or a listed input takes its changed output
    kept_gates = {}
    while listed - set(kept_gates):
        for name in sorted(listed - set(kept_gates)):
            cell, pins = eco.instances[name]
            view = eco.liberty[cell]
            inputs = [(pin, source(bits[0])) for pin, bits in sorted(pins.items()) if (name, pin) in rewired_pins]
            outputs = [(pin, bits[0]) for pin, bits in pins.items() if pin in view["outputs"]]
            kept_gates[name] = (name, cell, inputs, outputs)
    gates.extend(kept_gates[name] for name in sorted(kept_gates))

    with open(path, "w") as handle:
        handle.write("# Written by scripts/eco_count.py from the base's and the ECO's synthesized netlists\n")
        handle.write(f"set eco_gates {tcl_list(gates)}\n")
        handle.write(f"set eco_flops {tcl_list(flops)}\n")
        handle.write(f"set eco_rewired {tcl_list(rewired)}\n")


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base revision's synthesized netlist")
    parser.add_argument("--eco", required=True, help="the ECO revision's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", help="standard-cell Liberty files (default: the kit's slow corner)")
    parser.add_argument("--macro-liberty", nargs="*", help="macro Liberty files (default: the kit's SRAMs)")
    parser.add_argument("--layout-tcl", help="write the new gates, flops and rewired registers for the layout ECO")
    parser.add_argument("--layout-only", action="store_true",
                        help="with --layout-tcl: write the lists and print the counts, and leave the verdict on the "
                             "limits to the count's own run (the layout of a revision over them is still built)")
    parser.add_argument("--max-gates", type=int, default=150)
    parser.add_argument("--max-flops", type=int, default=16)
    args = parser.parse_args()

    try:
        cell_paths, macro_paths = args.liberty, args.macro_liberty
        if cell_paths is None or macro_paths is None:
            if not os.environ.get("PDK_ROOT"):
                raise NetlistError("PDK_ROOT is not set, so the kit's Liberty files cannot be found")
            kit = os.environ["PDK_ROOT"]
            cell_paths = cell_paths or [os.path.join(kit, STDCELL_LIBERTY)]
            macro_paths = macro_paths if macro_paths is not None else [os.path.join(kit, path) for path in MACRO_LIBERTY]
        for path in cell_paths + macro_paths + [args.base, args.eco]:
            if not os.path.isfile(path):
                raise NetlistError(f"no file {path}")
        liberty = {}
        for path in cell_paths:
            liberty.update(read_liberty(path))
        for path in macro_paths:
            liberty.update(read_liberty(path, macro=True))
        base = Design(args.base, liberty)
        eco = Design(args.eco, liberty)

        # Synthesis may merge or drop a different set of equal or constant registers in each run
        missing = sorted(set(base.registers) - set(eco.registers))

        # An unnamed register of one run may come back under another number in the next, so it is paired
        # with a missing one by its next-state function.
        new = sorted(set(eco.registers) - set(base.registers))
        for key in [key for key in new if re.fullmatch(r"_\d+_", key)]:
            state = eco.next_state(key)
            twin = next((old for old in missing if re.fullmatch(r"_\d+_", old) and base.next_state(old) == state), None)
            if twin:
                new.remove(key)
                missing.remove(twin)
                eco.registers[twin] = eco.registers.pop(key)
                eco.register_of[eco.registers[twin]] = twin
                eco.values.clear()
        changed = sorted(key for key in set(eco.registers) & set(base.registers)
                         if eco.next_state(key) != base.next_state(key))

        # A base net inside a kept module with rewired pins is not taken for its base function: in the layout
        # it may carry the revision's (run r15 tied an inverter's input to its own output that way)
        match = Match(base, eco)
        reused, rewired_pins = reused_gates(base, eco, match)
        touched = sorted({module for module in eco.kept for name, _ in rewired_pins if inside(name, module)})
        match.index(touched)
        added = {}
        passed = set()
        by_group = defaultdict(lambda: [0, 0, set()])
        for key in new + changed:
            cone, through = eco.cone(key, match.known, reused)
            passed |= through
            fresh = {name for name, net in cone.items() if not match.known(net)}
            entry = by_group[group(key)]
            entry[0] += key in new
            entry[1] += 1
            entry[2] |= fresh
            for name in fresh:
                added[name] = eco.instances[name][0]

        # Logic that drives the rewired pins of reused gates
        for (name, pin) in sorted(rewired_pins):
            instance = next(module for module in eco.kept if inside(name, module))
            cone, through = eco.cone_of([eco.instances[name][1][pin][0]], match.known, reused)
            passed |= through
            fresh = {gate for gate, net in cone.items() if not match.known(net)}
            entry = by_group[f"{instance} pins"]
            entry[1] += 1
            entry[2] |= fresh
            for gate in fresh:
                added[gate] = eco.instances[gate][0]
        if args.layout_tcl:
            write_layout(args.layout_tcl, base, eco, match, added, reused, rewired_pins, touched, new, changed)
    except NetlistError as error:
        print(f"eco count: FAIL {error}")
        return 1

    print(f"eco count: base {args.base}: {len(base.registers)} registers, {len(base.instances)} instances")
    print(f"eco count: eco  {args.eco}: {len(eco.registers)} registers, {len(eco.instances)} instances")
    if missing:
        print(f"eco count: {len(missing)} registers of the base are not in the ECO netlist: {', '.join(missing[:6])}")
    print(f"{'register':<40} {'new':>4} {'bits':>5} {'new gates':>10}")
    for name in sorted(by_group):
        flops, bits, fresh = by_group[name]
        print(f"{name:<40} {flops:>4} {bits:>5} {len(fresh):>10}")
    kinds = defaultdict(int)
    for cell in added.values():
        kinds[SIZE.sub("", cell)] += 1
    print("new gates by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for instance in sorted(set(base.kept) & set(eco.kept)):
        here = sorted(name for name in passed if inside(name, instance))
        pins = [f"{name[len(instance) + 1:]}/{pin}" for name, pin in sorted(rewired_pins) if inside(name, instance)]
        if here or pins:
            print(f"kept {instance}: {len(here)} gates reused in the cones, pins rewired: {' '.join(pins) or 'none'}")
    print(f"eco count: {len(new)} flops, {len(added)} gates, {len(new) + len(added)} cells "
          f"({len(changed)} changed registers; {len(passed)} kept gates reused, {len(rewired_pins)} pins rewired); "
          f"limits {args.max_flops} flops, {args.max_gates} gates")
    over = len(new) > args.max_flops or len(added) > args.max_gates
    if args.layout_only:
        if not args.layout_tcl:
            print("eco count: FAIL --layout-only without --layout-tcl")
            return 1
        print(f"eco count: layout lists written to {args.layout_tcl}; "
              f"{'over' if over else 'within'} the limits, which the count's own run judges")
        return 0
    if over:
        print("eco count: FAIL over the limits")
        return 1
    print("eco count: within the limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
