"""Functional ECO patch: the changed registers' fan-in cones of one module

Compares a module of the frozen synthesized netlist with the same module of
the patched one. Each net gets a structural signature from the cells that
drive it, back to the module's inputs, its registers and its submodules'
outputs. A register of the patched module whose data input has a signature
that the frozen module lacks is changed, and its cone is copied from the
patched netlist down to nets whose signature the frozen module has, which
the routed database still drives from the same cell (its instance list is
given). The result is a Tcl script of network edits for OpenROAD, and a
summary.

    python3 flow/eco/cones.py --lef LEF... --frozen V --patched V \\
        --module gcd_list_sel --instance u_list_sel \\
        --database-cells FILE --tcl OUT.tcl --summary OUT.txt
"""
import argparse
import collections
import hashlib
import os
import re
import sys
import threading
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import functions as functions_module  # noqa: E402
from functions import Simulator, cec, pins_of, read_functions, write_blif  # noqa: E402


# Cell pin directions from LEF
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# Netlist
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, [bits])
        self.widths = {}     # wire name -> (msb, lsb)
        self.cells = {}      # name -> (master, {pin: [bits]})
        self.assigns = []    # (left bits, right bits)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[\[\]{}:,]")


def tokens(text):
    return TOKEN.findall(text)


def bits_of(module, text):
    """Bits of a connection expression, most significant first."""
    items = tokens(text)
    position = 0

    def value():
        nonlocal position
        token = items[position]
        if token == "{":
            position += 1
            result = []
            while items[position] != "}":
                result.extend(value())
                if items[position] == ",":
                    position += 1
            position += 1
            return result
        if "'" in token:
            position += 1
            width, rest = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
            digits = rest[1:].replace("_", "")
            if re.search(r"[xzXZ]", digits):
                sys.exit(f"cones: constant {token} with x or z in {module.name}")
            number = int(digits, base)
            width = int(width)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]
        name = unescape(token)
        position += 1
        if position < len(items) and items[position] == "[":
            first = int(items[position + 1])
            if items[position + 2] == ":":
                second = int(items[position + 3])
                position += 5
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        if name in module.widths and module.widths[name] is not None:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    result = value()
    if position != len(items):
        sys.exit(f"cones: unread connection '{text}' in {module.name}")
    return result


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        module = Module(unescape(match.group(1)))
        body = match.group(3)
        statements = [statement.strip() for statement in body.split(";")]
        for statement in statements:
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = words[1]
                width = None
                range_match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                if range_match:
                    width = (int(range_match.group(1)), int(range_match.group(2)))
                    rest = range_match.group(3)
                for name in rest.split(","):
                    name = unescape(name.strip())
                    if keyword == "wire":
                        module.widths.setdefault(name, width)
                    else:
                        module.widths[name] = width
                        module.ports[name] = keyword
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                module.assigns.append((left.strip(), right.strip()))
            else:
                cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not cell:
                    sys.exit(f"cones: unread statement in {module.name}: {statement[:80]}")
                master, name, connections = cell.group(1), unescape(cell.group(2)), cell.group(3)
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                    if pin.group(2).strip():
                        pins[pin.group(1)] = pin.group(2).strip()
                module.cells[name] = (unescape(master), pins)
        modules[module.name] = module
    if not modules:
        sys.exit(f"cones: no module in {path}")
    return modules


def find_module(modules, prefix):
    names = [name for name in modules if name == prefix or name.startswith(prefix + "$")]
    if len(names) != 1:
        sys.exit(f"cones: {len(names)} modules named {prefix} ({', '.join(names)})")
    return modules[names[0]]


# Structure
class Graph:
    """Drivers and signatures of one module's nets."""

    def __init__(self, modules, module, directions):
        self.module = module
        self.directions = directions
        self.cells = {}      # name -> (master, {pin: bit}, kind)
        self.driver = {}     # bit -> (cell, pin)
        self.alias = {}
        self.inputs = set()
        for name, direction in module.ports.items():
            if direction == "input":
                self.inputs.update(bits_of(module, name))
        for left, right in module.assigns:
            for target, source in zip(bits_of(module, left), bits_of(module, right)):
                self.alias[target] = source
        for name, (master, pins) in module.cells.items():
            if master in directions:
                kind = "register" if ("DFF" in master or master.startswith("SDF")) else "gate"
                pin_directions = directions[master]
            elif master in modules:
                kind = "submodule"
                sub = modules[master]
                pin_directions = {port: sub.ports[port].upper() for port in sub.ports}
            else:
                sys.exit(f"cones: no LEF or module for {master} ({name})")
            expanded = {}
            for pin, expression in pins.items():
                if pin not in pin_directions:
                    sys.exit(f"cones: {master} has no pin {pin}")
                bits = bits_of(module, expression)
                if kind == "submodule":
                    for index, bit in enumerate(reversed(bits)):
                        key = f"{pin}[{index}]" if len(bits) > 1 or modules[master].widths.get(pin) else pin
                        expanded[key] = (bit, pin_directions[pin])
                else:
                    if len(bits) != 1:
                        sys.exit(f"cones: {name}.{pin} is {len(bits)} bits wide")
                    expanded[pin] = (bits[0], pin_directions[pin])
            connections = {}
            for pin, (bit, direction) in expanded.items():
                connections[pin] = bit
                if direction == "OUTPUT":
                    if bit in self.driver:
                        sys.exit(f"cones: {bit} has two drivers in {module.name}")
                    self.driver[bit] = (name, pin)
            self.cells[name] = (master, connections, kind)
        self.memo = {}

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in self.driver:
            if bit in seen:
                sys.exit(f"cones: assignment loop at {bit}")
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def inputs_of(self, cell):
        master, connections, kind = self.cells[cell]
        pins = self.directions[master]
        return [(pin, connections[pin]) for pin in sorted(connections) if pins.get(pin) != "OUTPUT"]

    def signature(self, bit, path=None):
        """A hash of the logic that drives the bit."""
        bit = self.resolve(bit)
        if bit in self.memo:
            return self.memo[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            self.memo[bit] = hashlib.sha1(repr(leaf).encode()).hexdigest()
            return self.memo[bit]
        path = path if path is not None else set()
        if bit in path:
            sys.exit(f"cones: combinational loop through {bit} in {self.module.name}")
        path.add(bit)
        cell, pin = self.driver[bit]
        master = self.cells[cell][0]
        if self.is_buffer(cell):
            self.memo[bit] = self.signature(self.cells[cell][1]["A"], path)
            path.discard(bit)
            return self.memo[bit]
        children = tuple((input_pin, self.signature(source, path)) for input_pin, source in self.inputs_of(cell))
        path.discard(bit)
        self.memo[bit] = hashlib.sha1(repr(("gate", master, pin, children)).encode()).hexdigest()
        return self.memo[bit]

    def leaf(self, bit):
        if bit.startswith("1'b"):
            return ("constant", bit)
        if bit in self.inputs:
            return ("input", bit)
        if bit not in self.driver:
            sys.exit(f"cones: {bit} has no driver in {self.module.name}")
        cell, pin = self.driver[bit]
        kind = self.cells[cell][2]
        if kind == "register":
            return (kind, register_name(cell), pin)
        if kind == "submodule":
            return (kind, cell, pin)
        return None

    def is_buffer(self, cell):
        """Synthesis buffers, which the flow removes, are transparent."""
        master, connections, kind = self.cells[cell]
        return kind == "gate" and master.startswith("BUF") and set(connections) == {"A", "Y"}

    def registers(self):
        return {register_name(cell): cell for cell, (_, _, kind) in self.cells.items() if kind == "register"}


def register_name(cell):
    """A register's name without the flop type that synthesis appends."""
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]*_$", "", cell)


def escape(name):
    """Database names escape the brackets of instance and net names."""
    return name.replace("[", "\\[").replace("]", "\\]")


def parent_connections(modules, module_name, instance):
    """The parent's net name for each input bit of the module's instance."""
    found = []
    for parent in modules.values():
        cell = parent.cells.get(instance)
        if cell and cell[0] == module_name:
            found.append((parent, cell))
    if len(found) != 1:
        sys.exit(f"cones: {len(found)} instances {instance} of {module_name}")
    parent, (master, pins) = found[0]
    child = modules[module_name]
    connections = {}
    for port, expression in pins.items():
        if child.ports.get(port) != "input":
            continue
        for child_bit, parent_bit in zip(bits_of(child, port), bits_of(parent, expression)):
            connections[child_bit] = parent_bit
    return connections


def submodule_driver(modules, directions, master, port_bit, path):
    """The leaf cell pin inside a submodule that drives one of its outputs."""
    module = modules[master]
    target = port_bit
    aliases = {}
    for left, right in module.assigns:
        for a, b in zip(bits_of(module, left), bits_of(module, right)):
            aliases[a] = b
    while target in aliases:
        target = aliases[target]
    for cell, (cell_master, pins) in module.cells.items():
        for pin, expression in pins.items():
            bits = bits_of(module, expression)
            if target not in bits:
                continue
            index = len(bits) - 1 - bits.index(target)
            if cell_master in directions:
                name = pin if pin in directions[cell_master] else f"{pin}[{index}]"
                if directions[cell_master].get(name) == "OUTPUT":
                    return (f"{path}/{cell}", name)
            elif cell_master in modules and modules[cell_master].ports.get(pin) == "output":
                inner = f"{pin}[{index}]" if len(bits) > 1 else pin
                return submodule_driver(modules, directions, cell_master, inner, f"{path}/{cell}")
    sys.exit(f"cones: no driver of {port_bit} in {master}")


def model(graph, functions, tag, targets, new_cells, bit_of_source):
    """One module as gates between named leaves and sinks, for write_blif.

    With targets, new_cells and bit_of_source (the frozen module), the
    patch's new cells are added and the changed registers' inputs rewired."""
    nets = {}
    constants = {}
    gates = []
    inputs = {}
    outputs = {}

    def net(bit):
        bit = graph.resolve(bit)
        if bit.startswith("1'b"):
            name = f"{tag}_const{bit[-1]}"
            constants[name] = int(bit[-1])
            return name
        if bit not in nets:
            nets[bit] = f"{tag}_n{len(nets)}"
            if bit in graph.inputs:
                inputs[f"in:{bit}"] = nets[bit]
            elif bit not in graph.driver:
                constants[nets[bit]] = 0
        return nets[bit]

    def ref_net(ref):
        if ref[0] == "new":
            return f"{tag}_new_{hashlib.sha1(ref[1].encode()).hexdigest()[:16]}"
        if ref[0] == "constant":
            return net(ref[1])
        return net(bit_of_source[ref])

    changed = {}
    for cell, pin, ref in targets or []:
        changed[(cell, pin)] = ref_net(ref)
    for name in sorted(graph.module.ports):
        if graph.module.ports[name] == "output":
            for bit in bits_of(graph.module, name):
                outputs[f"out:{bit}"] = net(bit)
    for cell, (master, connections, kind) in sorted(graph.cells.items()):
        if kind == "register":
            register = register_name(cell)
            for pin, bit in connections.items():
                if graph.directions[master].get(pin) == "OUTPUT":
                    inputs[f"reg:{register}:{pin}"] = net(bit)
                elif pin != "CLK":
                    outputs[f"d:{register}:{pin}"] = changed.get((cell, pin)) or net(bit)
        elif kind == "submodule":
            for pin, bit in connections.items():
                if bit in graph.driver and graph.driver[bit] == (cell, pin):
                    inputs[f"sub:{cell}:{pin}"] = net(bit)
                else:
                    outputs[f"subin:{cell}:{pin}"] = net(bit)
        else:
            trees = functions.get(master, {})
            for pin, bit in connections.items():
                if graph.directions[master].get(pin) != "OUTPUT":
                    continue
                if pin not in trees:
                    # A cell without a function (a clock gate): its output a
                    # leaf, its inputs sinks
                    inputs[f"opaque:{cell}:{pin}"] = net(bit)
                    for other, source in connections.items():
                        if graph.directions[master].get(other) != "OUTPUT":
                            outputs[f"opaquein:{cell}:{other}"] = net(source)
                    continue
                gates.append((trees[pin], {name: net(connections[name]) for name in pins_of(trees[pin])}, net(bit)))
    for key, (master, pins) in sorted((new_cells or {}).items()):
        trees = functions[master]
        for pin, ref in pins.items():
            if pin in trees:
                gates.append((trees[pin], {name: ref_net(pins[name]) for name in pins_of(trees[pin])}, ref_net(ref)))
    return gates, inputs, outputs, constants


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--database-cells", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--liberty", nargs="+", default=[],
                        help="cell functions: reuse frozen nets by function, and prove the patch by cec")
    parser.add_argument("--work", help="folder for the cec models and log (with --liberty)")
    parser.add_argument("--break-patch", action="store_true",
                        help="invert one reused net on purpose, to see the proof fail")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    frozen_modules = read_netlist(arguments.frozen)
    frozen = Graph(frozen_modules, find_module(frozen_modules, arguments.module), directions)
    patched_modules = read_netlist(arguments.patched)
    patched = Graph(patched_modules, find_module(patched_modules, arguments.module), directions)
    prefix = arguments.instance + "/"
    database = {line.split()[0] for line in open(arguments.database_cells) if line.strip()}

    # Where the database has each frozen net: a leaf cell's output pin, or a
    # net of the parent module (the module's inputs)
    parent_nets = parent_connections(frozen_modules, frozen.module.name, arguments.instance)

    def database_pin(cell, pin):
        """The leaf cell pin in the database that drives frozen net cell/pin."""
        master, connections, kind = frozen.cells[cell]
        if kind == "submodule":
            return submodule_driver(frozen_modules, directions, master, pin, prefix + cell)
        return (prefix + cell, pin)

    def frozen_source(bit):
        bit = frozen.resolve(bit)
        if bit.startswith("1'b"):
            return ("constant", bit)
        if bit in frozen.inputs:
            if bit not in parent_nets:
                sys.exit(f"cones: input {bit} is not connected in the parent module")
            return ("net", parent_nets[bit]) if not parent_nets[bit].startswith("1'b") else ("constant", parent_nets[bit])
        cell, pin = frozen.driver[bit]
        if frozen.is_buffer(cell):
            return frozen_source(frozen.cells[cell][1]["A"])
        return ("pin",) + database_pin(cell, pin)

    reusable = {}
    for bit, (cell, pin) in frozen.driver.items():
        source = frozen_source(bit)
        if source[0] == "pin" and escape(source[1]) not in database:
            continue
        reusable.setdefault(frozen.signature(bit), source)
    for bit in frozen.inputs:
        reusable.setdefault(frozen.signature(bit), frozen_source(bit))

    # The frozen module's net for each source (buffers are transparent)
    bit_of_source = {}
    for bit in sorted(frozen.driver):
        bit_of_source.setdefault(frozen_source(bit), frozen.resolve(bit))
    for bit in sorted(frozen.inputs):
        bit_of_source.setdefault(frozen_source(bit), bit)

    # Changed registers and outputs
    # Register names match without the flop type (a saturating sum turns
    # a plain flop into one with a synchronous set, say); the database has
    # the frozen names.
    frozen_registers = frozen.registers()
    patched_registers = patched.registers()
    changed = []
    for name, cell in sorted(patched_registers.items()):
        master, connections, kind = patched.cells[cell]
        if name not in frozen_registers:
            sys.exit(f"cones: register {cell} is new in the patched netlist; the ECO adds no register")
        old = frozen_registers[name]
        if frozen.cells[old][0] != master:
            sys.exit(f"cones: register {name} changed from {frozen.cells[old][0]} to {master}")
        for pin, bit in patched.inputs_of(cell):
            if pin not in frozen.cells[old][1]:
                sys.exit(f"cones: register {name} has a new pin {pin}")
            if patched.signature(bit) != frozen.signature(frozen.cells[old][1][pin]):
                if pin != "D":
                    sys.exit(f"cones: register {name} changed at {pin}")
                changed.append((old, pin, bit))
    for name in frozen_registers:
        if name not in patched_registers:
            sys.exit(f"cones: register {frozen_registers[name]} is gone from the patched netlist")
    for name, direction in patched.module.ports.items():
        if direction != "output":
            continue
        for bit in bits_of(patched.module, name):
            if patched.signature(bit) != frozen.signature(bit):
                sys.exit(f"cones: output {bit} changed; the ECO rewires registers only")

    # The inverter that synthesis used most in the patched module
    functions = read_functions(arguments.liberty) if arguments.liberty else None
    inverters = collections.Counter(master for master, _, kind in patched.cells.values()
                                     if master.startswith("INVx"))
    if functions and not inverters:
        sys.exit("cones: no inverter in the patched module")
    inverter = inverters.most_common(1)[0][0] if inverters else None
    work = arguments.work or os.path.dirname(os.path.abspath(arguments.tcl))

    def build(by_value, patched_values):
        """The cones down to reusable nets: a frozen net of the same
        structure, or (with by_value) of the same values, or of the
        complementary values through a new inverter."""
        new_cells = {}
        new_nets = {}
        reused = {}
        matched = {}
        complemented = {}

        def net_for(bit):
            bit = patched.resolve(bit)
            signature = patched.signature(bit)
            if bit.startswith("1'b"):
                return ("constant", bit)
            if signature in reusable:
                reused[bit] = reusable[signature]
                return reusable[signature]
            leaf = patched.leaf(bit)
            if by_value and leaf is None:
                value = patched_values.value(bit)
                if value in by_value:
                    matched[bit] = by_value[value]
                    return by_value[value]
                inverse = ~value & patched_values.mask
                if inverse in by_value:
                    source = by_value[inverse]
                    key = "~" + repr(source)
                    if key not in new_nets:
                        new_nets[key] = f"eco_net_{len(new_nets)}"
                        new_cells[key] = (inverter, {"A": source, "Y": ("new", key)})
                    complemented[bit] = source
                    return ("new", key)
            if leaf is not None:
                if leaf[0] == "input":
                    return frozen_source(bit)
                if leaf[0] == "register":
                    return ("pin", prefix + frozen_registers[leaf[1]], leaf[2])
                return ("pin",) + database_pin(leaf[1], leaf[2])
            cell, _ = patched.driver[bit]
            if patched.is_buffer(cell):
                return net_for(patched.cells[cell][1]["A"])
            if bit not in new_nets:
                new_nets[bit] = f"eco_net_{len(new_nets)}"
                new_cells[cell] = None
                master, connections, kind = patched.cells[cell]
                pins = {}
                for pin, source in connections.items():
                    if directions[master].get(pin) == "OUTPUT":
                        pins[pin] = ("new", patched.resolve(source))
                        if patched.resolve(source) not in new_nets:
                            new_nets[patched.resolve(source)] = f"eco_net_{len(new_nets)}"
                    else:
                        pins[pin] = net_for(source)
                new_cells[cell] = (master, pins)
            return ("new", bit)

        targets = [(cell, pin, net_for(bit)) for cell, pin, bit in changed]
        return new_cells, new_nets, reused, matched, complemented, targets

    def prove(new_cells, targets):
        """None when cec proves the frozen module with the patch equal to the
        patched module, between the same leaves (inputs, register and
        submodule outputs) and sinks (outputs, register and submodule
        inputs); else cec's counterexample."""
        os.makedirs(work, exist_ok=True)
        first = model(frozen, functions, "frozen", targets, new_cells, bit_of_source)
        second = model(patched, functions, "patched", None, None, None)
        if first[2].keys() != second[2].keys():
            missing = sorted(set(first[2]) ^ set(second[2]))[:5]
            sys.exit(f"cones: the two models have different sinks, such as {missing}")
        roles = set(first[1]) | set(second[1])
        write_blif(os.path.join(work, "cec_frozen_patched.blif"), *first, roles=roles)
        write_blif(os.path.join(work, "cec_patched.blif"), *second, roles=roles)
        return cec(os.path.join(work, "cec_frozen_patched.blif"), os.path.join(work, "cec_patched.blif"),
                   os.path.join(work, "cec.log"))

    # Values under random patterns propose the matches; each counterexample
    # of cec joins the patterns, until cec proves the patch (or a round
    # limit stops the script)
    verdict = "not run"
    rounds = 0
    while True:
        by_value = {}
        patched_values = None
        if functions:
            frozen_values = Simulator(frozen, functions)
            patched_values = Simulator(patched, functions)
            for bit in sorted(frozen.driver) + sorted(frozen.inputs):
                source = frozen_source(bit)
                if source[0] == "constant" or (source[0] == "pin" and escape(source[1]) not in database):
                    continue
                value = frozen_values.value(bit)
                if value in (0, frozen_values.mask):
                    continue
                by_value.setdefault(value, source)
        new_cells, new_nets, reused, matched, complemented, targets = build(by_value, patched_values)
        if not functions:
            break
        counterexample = prove(new_cells, targets)
        rounds += 1
        if counterexample is None:
            verdict = f"equivalent (after {rounds} proofs, {len(functions_module.EXTRA)} counterexamples)"
            break
        if rounds >= 100:
            verdict = "NOT EQUIVALENT"
            break
        functions_module.EXTRA.append(counterexample)
    if functions and arguments.break_patch and verdict != "NOT EQUIVALENT":
        # The proven patch made wrong on purpose (one changed register's data
        # inverted): the proof must fail
        cell, pin, net = targets[0]
        new_nets["~broken"] = f"eco_net_{len(new_nets)}"
        new_cells["~broken"] = (inverter, {"A": net, "Y": ("new", "~broken")})
        targets[0] = (cell, pin, ("new", "~broken"))
        rounds += 1
        if prove(new_cells, targets) is not None:
            verdict = "NOT EQUIVALENT"
    print(f"cones: cec of the frozen module with the patch against the patched module: {verdict}")
    if verdict == "NOT EQUIVALENT":
        sys.exit(f"cones: the patch is not equivalent to the patched module after {rounds} proofs, see {work}/cec.log")

    # Tcl
    def reference(net):
        if net[0] == "new":
            return f"[eco_net {{{prefix}{new_nets[net[1]]}}}]"
        if net[0] == "constant":
            return f"[eco_constant {net[1][-1]}]"
        if net[0] == "net":
            return f"[eco_net {{{escape(net[1])}}}]"
        return f"[eco_net_of_pin {{{escape(net[1])}}} {{{net[2]}}}]"

    lines = [
        "# Generated by flow/eco/cones.py from the frozen and the patched synthesized netlists; do not edit",
        f"# {len(changed)} changed registers, {len(new_cells)} new cells, {len(reused)} reused nets, "
        f"{len(matched)} matched by function, {len(complemented)} by complement",
    ]
    for bit, name in sorted(new_nets.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
        lines.append(f"eco_make_net {{{prefix}{name}}}")
    for number, (cell, (master, pins)) in enumerate(sorted(new_cells.items())):
        instance = f"{prefix}eco_cell_{number}"
        lines.append(f"eco_make_cell {{{instance}}} {master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {{{instance}}} {pin} {reference(net)}")
    for cell, pin, net in targets:
        lines.append(f"eco_rewire {{{escape(prefix + cell)}}} {pin} {reference(net)}")
    with open(arguments.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(arguments.summary, "w") as out:
        out.write(f"module {patched.module.name}\n")
        out.write(f"changed registers {len(changed)}\n")
        for cell, pin, _ in changed:
            out.write(f"  {cell}/{pin}\n")
        out.write(f"new cells {len(new_cells)}\n")
        out.write(f"reused nets {len(reused)}\n")
        out.write(f"nets matched by function {len(matched)}\n")
        out.write(f"nets matched by complement {len(complemented)}\n")
        if functions:
            out.write(f"proof: cec of the frozen module with the patch against the patched module: {verdict}\n")
    print(f"cones: {len(changed)} changed registers, {len(new_cells)} new cells, {len(reused)} reused nets, "
          f"{len(matched)} matched by function, {len(complemented)} by complement")
    if not changed:
        sys.exit("cones: no register changed; the patched netlist equals the frozen one")


# Deep cones recurse far, so main runs in a thread with a large stack, and
# its exit status is passed on.
status = []


def run():
    try:
        main()
    except SystemExit as stop:
        status.append(stop.code)
    except BaseException:
        traceback.print_exc()
        status.append(1)


threading.stack_size(512 * 1024 * 1024)
thread = threading.Thread(target=run)
thread.start()
thread.join()
if status:
    sys.exit(status[0])
