"""Cell functions for the late ECO's cone patch (flow/eco/cones.py)

- read_functions: each cell's output functions from Liberty.
- Simulator: the values of a module's nets under random values of its
  leaves (inputs, register outputs, submodule outputs), many patterns at a
  time, so that the patch can reuse a frozen net that computes the same
  function as a patched one, or its complement, whatever the structure.
  Equal values under random patterns are no proof: cones.py proves the
  finished patch with write_blif and cec below.
- write_blif: a module's logic between its leaves and its sinks (outputs,
  register inputs, submodule inputs) as a BLIF model, for ABC's cec.
- cec: ABC's combinational equivalence check of two such models, whose
  inputs and outputs have the same names.
"""
import gzip
import hashlib
import random
import re
import subprocess
import sys

PATTERNS = 8192
# Patterns from cec's counterexamples, after the random ones: {role: 0|1}
EXTRA = []


def mask():
    return (1 << (PATTERNS + len(EXTRA))) - 1


# Liberty
def read_functions(paths):
    """{cell: {output pin: parsed function}} from Liberty files (.lib or .lib.gz)."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = parse(match.group(1))
    return functions


def parse(text):
    """A Liberty function as a tree: ("pin", name), ("const", 0|1), ("not", x),
    ("and"|"or"|"xor", [x, ...])."""
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    rest = re.sub(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\s", "", text)
    if rest:
        sys.exit(f"functions: unread function '{text}'")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def product():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            result = either()
            if take() != ")":
                sys.exit(f"functions: unbalanced function '{text}'")
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            result = ("pin", token)
        else:
            sys.exit(f"functions: unread function '{text}' at {token}")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    tree = either()
    if position != len(items):
        sys.exit(f"functions: unread function '{text}'")
    return tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return pins_of(tree[1])
    return set().union(*(pins_of(term) for term in tree[1]))


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    terms = [evaluate(term, values, mask) for term in tree[1]]
    result = terms[0]
    for term in terms[1:]:
        if kind == "and":
            result &= term
        elif kind == "or":
            result |= term
        else:
            result ^= term
    return result


def leaf_value(role):
    """The same patterns for the same leaf (named by its role in the cec
    models) in both netlists: random ones, then cec's counterexamples."""
    seed = int.from_bytes(hashlib.sha1(role.encode()).digest()[:8], "big")
    value = random.Random(seed).getrandbits(PATTERNS)
    for index, pattern in enumerate(EXTRA):
        if pattern.get(role):
            value |= 1 << (PATTERNS + index)
    return value


# Simulation of one module (a cones.Graph)
class Simulator:
    def __init__(self, graph, functions):
        self.graph = graph
        self.functions = functions
        self.memo = {}
        self.mask = mask()

    def value(self, bit):
        graph = self.graph
        bit = graph.resolve(bit)
        if bit in self.memo:
            return self.memo[bit]
        # Depth-first without recursion: cones are deep
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            known = self.leaf(top)
            if known is not None:
                self.memo[top] = known
                stack.pop()
                continue
            cell, pin = graph.driver[top]
            master, connections, kind = graph.cells[cell]
            tree = self.functions.get(master, {}).get(pin)
            if tree is None:
                # A cell without a function (a clock gate): a leaf of its own
                self.memo[top] = leaf_value(f"opaque:{cell}:{pin}")
                stack.pop()
                continue
            sources = {name: graph.resolve(connections[name]) for name in pins_of(tree)}
            missing = [source for source in sources.values() if source not in self.memo]
            if missing:
                if len(stack) > 10 * len(graph.cells) + 10:
                    sys.exit(f"functions: combinational loop through {top}")
                stack.extend(missing)
                continue
            self.memo[top] = evaluate(tree, {name: self.memo[source] for name, source in sources.items()}, self.mask)
            stack.pop()
        return self.memo[bit]

    def leaf(self, bit):
        graph = self.graph
        if bit.startswith("1'b"):
            return self.mask if bit.endswith("1") else 0
        if bit in graph.inputs:
            return leaf_value(f"in:{bit}")
        if bit not in graph.driver:
            return 0  # a net that nobody drives reads 0
        cell, pin = graph.driver[bit]
        master, connections, kind = graph.cells[cell]
        if kind == "register":
            return leaf_value(f"reg:{leaf_register_name(cell)}:{pin}")
        if kind == "submodule":
            return leaf_value(f"sub:{cell}:{pin}")
        return None


def leaf_register_name(cell):
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]*_$", "", cell)


# BLIF for ABC's cec
def write_blif(path, gates, inputs, outputs, constants, roles):
    """A model for cec: gates [(tree, {pin: net}, net)], inputs {role: net},
    outputs {role: net}, roles (every input role of both models, so that
    the two have the same inputs), constants {net: 0|1} (undriven nets too)."""
    lines = [".model eco", ".inputs " + " ".join(blif_name(role) for role in sorted(roles)),
             ".outputs " + " ".join(blif_name(role) for role in sorted(outputs))]
    for role, net in sorted(inputs.items()):
        lines.append(f".names {blif_name(role)} {net}\n1 1")
    for tree, pins, out in gates:
        order = sorted(pins)
        lines.append(".names " + " ".join(pins[pin] for pin in order) + f" {out}")
        for row in range(1 << len(order)):
            values = {pin: (row >> index) & 1 for index, pin in enumerate(order)}
            if evaluate(tree, values, 1):
                lines.append("".join(str(values[pin]) for pin in order) + " 1")
    for net, value in sorted(constants.items()):
        lines.append(f".names {net}" + ("\n1" if value else ""))
    for role, net in sorted(outputs.items()):
        lines.append(f".names {net} {blif_name(role)}\n1 1")
    lines.append(".end")
    open(path, "w").write("\n".join(lines) + "\n")


def blif_name(role):
    return "r_" + re.sub(r"[^A-Za-z0-9]", lambda match: f"_{ord(match.group(0)):02x}", role)


def role_name(name):
    return re.sub(r"_([0-9a-f]{2})", lambda match: chr(int(match.group(1), 16)), name[2:])


def cec(first, second, log):
    """None when ABC proves the two models equivalent, else its
    counterexample {role: 0|1}; exits on anything unread."""
    result = subprocess.run(["yosys-abc", "-c", f"cec {first} {second}"], capture_output=True, text=True)
    open(log, "w").write(result.stdout + result.stderr)
    if "Networks are equivalent" in result.stdout:
        return None
    if "Networks are NOT EQUIVALENT" in result.stdout:
        match = re.search(r"Input pattern:\s*(.*)", result.stdout)
        if not match:
            sys.exit(f"functions: cec gave no counterexample, see {log}")
        pattern = {}
        for item in match.group(1).split():
            name, _, value = item.partition("=")
            if value not in ("0", "1") or not name.startswith("r_"):
                sys.exit(f"functions: unread counterexample item {item}, see {log}")
            pattern[role_name(name)] = int(value)
        return pattern
    sys.exit(f"functions: cec gave no verdict, see {log}")
