#!/usr/bin/env python3
"""Scan shift simulation of a level's stitched netlist through every chain."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
RESULTS = ROOT / "build/flow/results/asap7"
HARNESS = ROOT / "tb/scan/scan_shift_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tb/models/ICGx1_ASAP7_75t_R.sv"
SRAM_MODELS = sorted((ROOT / "rtl/models").glob("*.sv"))

# Bits compared at each scan_out once the chain has filled
CHECKED_BITS = 256
SIMULATION_TIMEOUT = 1800


class CheckError(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise CheckError(f"{Path(command[0]).name} failed (exit {result.returncode}): "
                         f"{'; '.join(lines[:3]) or 'see ' + str(log)}")
    return result.stdout


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} is not installed")
    return path


# Inputs

def flow_setting(level, name):
    command = [tool("make"), "--no-print-directory", "-s", "-f", f"{FLOW_HOME}/Makefile",
               f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"WORK_HOME={ROOT}/build/flow", f"print-{name}"]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        key, _, value = line.partition(": ")
        if key == name:
            return value.split()
    raise CheckError(f"flow setting {name} of {level} not readable: {result.stderr.strip()[-300:]}")


def sdc_clock_ports(level):
    sdc = ROOT / f"constraints/{level}.sdc"
    if not sdc.is_file():
        raise CheckError(f"no constraints at {sdc}")
    ports = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", sdc.read_text(), re.M)
    if not ports:
        raise CheckError(f"{sdc} creates no clock on a port")
    return ports


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)


# Databases are written out as the flow writes its final netlist, without
# the physical-only cells (taps, fillers, decaps) that have no signal pin.
NETLIST_FROM_DATABASE = """
read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal_pins 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        incr signal_pins
      }}
    }}
    if {{$signal_pins == 0}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def netlist_of(path, work):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no netlist or database at {path}")
    if path.suffix != ".odb":
        return path
    netlist = work / f"{path.stem}.v"
    script = work / f"write_{path.stem}.tcl"
    script.write_text(NETLIST_FROM_DATABASE.format(database=path, netlist=netlist))
    run([tool("openroad"), "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
        work / f"write_{path.stem}.log")
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no netlist from {path}")
    return netlist


def instantiated_masters(netlist):
    text = Path(netlist).read_text()
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return set(found) - {"module", "input", "output", "inout", "wire", "assign"}


# Cell models
# Yosys turns the Liberty functions into gate-level modules. The clock gates'
# state tables have no function that it reads, so those cells are skipped and
# the project's own model stands in for the one that the RTL instantiates.

def cell_library(liberty_files, work):
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files)
    run([tool("yosys"), "-q", "-p", f"{commands}write_verilog -noattr {work}/cells.v; opt_clean; "
         f"write_json {work}/cells.json"], work / "cells.log")
    text = (work / "cells.v").read_text()
    bodies = {match.group(1): match.group(0) for match in
              re.finditer(r"^module (\S+)\(.*?^endmodule\n", text, re.M | re.S)}
    return bodies, json.loads((work / "cells.json").read_text())["modules"]


GATES = {
    "$_BUF_": lambda pins: pins["A"],
    "$_NOT_": lambda pins: 1 - pins["A"],
    "$_AND_": lambda pins: pins["A"] & pins["B"],
    "$_OR_": lambda pins: pins["A"] | pins["B"],
    "$_XOR_": lambda pins: pins["A"] ^ pins["B"],
    "$_NAND_": lambda pins: 1 - (pins["A"] & pins["B"]),
    "$_NOR_": lambda pins: 1 - (pins["A"] | pins["B"]),
    "$_XNOR_": lambda pins: 1 - (pins["A"] ^ pins["B"]),
    "$_ANDNOT_": lambda pins: pins["A"] & (1 - pins["B"]),
    "$_ORNOT_": lambda pins: pins["A"] | (1 - pins["B"]),
    "$_MUX_": lambda pins: pins["B"] if pins["S"] else pins["A"],
}


def evaluate(module, values):
    """Settle a cell model's gates from the given bit values; flop outputs are inputs here."""
    values = dict(values)
    values.update({"0": 0, "1": 1})
    pending = [cell for cell in module["cells"].values() if cell["type"] in GATES]
    while pending:
        waiting = []
        for cell in pending:
            inputs = {pin: bits[0] for pin, bits in cell["connections"].items() if pin != "Y"}
            if all(bit in values for bit in inputs.values()):
                values[cell["connections"]["Y"][0]] = GATES[cell["type"]]({pin: values[bit] for pin, bit in inputs.items()})
            else:
                waiting.append(cell)
        if len(waiting) == len(pending):
            break
        pending = waiting
    return values


def classify_cells(models):
    """Repeaters with their inversion, and scan flops with the inversion from SI to their output in shift."""
    kinds = {}
    for name, module in models.items():
        inputs = {pin: port["bits"][0] for pin, port in module["ports"].items() if port["direction"] == "input"}
        outputs = {pin: port["bits"][0] for pin, port in module["ports"].items() if port["direction"] == "output"}
        flops = [cell for cell in module["cells"].values() if cell["type"].startswith("$_DFF")]
        if len(inputs) == 1 and len(outputs) == 1 and not flops:
            (input_bit,), (output_bit,) = inputs.values(), outputs.values()
            response = [evaluate(module, {input_bit: value}).get(output_bit) for value in (0, 1)]
            if response in ([0, 1], [1, 0]):
                kinds[name] = ("repeater", response == [1, 0], next(iter(inputs)), next(iter(outputs)))
            continue
        if len(flops) == 1 and {"SE", "SI"} <= set(inputs) and len(outputs) == 1:
            flop = flops[0]["connections"]
            state = flop["Q"][0]
            responses = set()
            others = [bit for pin, bit in inputs.items() if pin not in ("SE", "SI", "CLK")]
            for scan_value in (0, 1):
                for fill in (0, 1):
                    values = {bit: fill for bit in others}
                    values.update({inputs["SE"]: 1, inputs["SI"]: scan_value, state: 0})
                    after = evaluate(module, values).get(flop["D"][0])
                    values[state] = after
                    shown = evaluate(module, values).get(next(iter(outputs.values())))
                    responses.add((scan_value, shown))
            if responses in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
                kinds[name] = ("scan flop", (0, 1) in responses, "SI", next(iter(outputs)))
            continue
        if flops:
            kinds[name] = ("flop", None, None, None)
    return kinds


# Structure

class Module:
    def __init__(self, name, data):
        self.name = name
        self.cells = data["cells"]
        self.sinks = defaultdict(list)
        self.driver = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (cell_name, pin)
                    else:
                        self.sinks[bit].append((cell_name, pin))
        self.inputs = {}
        self.outputs = defaultdict(list)
        self.port_bits = {}
        for port, entry in data["ports"].items():
            bits = entry["bits"]
            offset = int(entry.get("offset", 0))
            for index, bit in enumerate(bits):
                number = offset + (len(bits) - 1 - index if entry.get("upto") else index)
                label = port if len(bits) == 1 else f"{port}[{number}]"
                self.port_bits[label] = bit
                if entry["direction"] == "input":
                    self.inputs[bit] = label
                else:
                    self.outputs[bit].append(label)


class Chain:
    def __init__(self, scan_in, scan_out):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = 0
        self.inversions = 0
        self.partitions = []
        self.clocks = set()
        self.fault = None


class Design:
    def __init__(self, structure, kinds):
        self.kinds = kinds
        self.modules = {name: Module(name, data) for name, data in structure.items()
                        if not data.get("attributes", {}).get("blackbox")}
        self.partition_chains = {}

    def is_partition(self, cell_type):
        module = self.modules.get(cell_type)
        return module is not None and "scan_in" in module.port_bits and "scan_out" in module.port_bits

    def links(self, module, bit, target):
        """Scan inputs and ports that a net reaches through repeaters, with the inversions on the way."""
        found = []
        stack = [(bit, False)]
        seen = set()
        while stack:
            bit, inverted = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for label in module.outputs.get(bit, []):
                if label.startswith("scan_out") or label == target:
                    found.append(("port", label, inverted))
            for cell_name, pin in module.sinks.get(bit, []):
                cell = module.cells[cell_name]
                kind = self.kinds.get(cell["type"])
                if kind and kind[0] == "scan flop" and pin == kind[2]:
                    found.append(("flop", cell_name, inverted))
                elif self.is_partition(cell["type"]) and pin == "scan_in":
                    found.append(("partition", cell_name, inverted))
                elif kind and kind[0] == "repeater" and pin == kind[2]:
                    stack.append((cell["connections"][kind[3]][0], inverted ^ kind[1]))
        return found

    def clock_root(self, module, bit):
        """The input port that clocks a pin, through repeaters and clock gates."""
        for _ in range(200):
            if bit in module.inputs:
                return module.inputs[bit]
            if bit not in module.driver:
                return "undriven"
            cell_name, pin = module.driver[bit]
            cell = module.cells[cell_name]
            kind = self.kinds.get(cell["type"])
            if kind and kind[0] == "repeater":
                bit = cell["connections"][kind[2]][0]
            elif pin == "GCLK" and "CLK" in cell["connections"]:
                bit = cell["connections"]["CLK"][0]
            else:
                return f"{cell['type']} {cell_name}"
        return "a loop"

    def trace(self, module, scan_in, scan_out):
        chain = Chain(scan_in, scan_out)
        bit = module.port_bits[scan_in]
        last = scan_in
        visited = set()
        while True:
            links = self.links(module, bit, scan_out)
            if not links:
                chain.fault = f"broken after {last}: its output reaches no scan input"
                return chain
            if len(links) > 1:
                chain.fault = f"forks after {last} to {', '.join(name for _, name, _ in links[:4])}"
                return chain
            kind, name, inverted = links[0]
            chain.inversions += inverted
            if kind == "port":
                if name != scan_out:
                    chain.fault = f"ends at {name} instead of {scan_out}"
                return chain
            if name in visited:
                chain.fault = f"loops back to {name}"
                return chain
            visited.add(name)
            cell = module.cells[name]
            if kind == "flop":
                flop_kind = self.kinds[cell["type"]]
                chain.flops += 1
                chain.inversions += flop_kind[1]
                chain.clocks.add(self.clock_root(module, cell["connections"]["CLK"][0]))
                bit = cell["connections"][flop_kind[3]][0]
            else:
                inner = self.partition_chain(cell["type"])
                if inner.fault:
                    chain.fault = f"{name}: {inner.fault}"
                    return chain
                chain.flops += inner.flops
                chain.inversions += inner.inversions
                chain.partitions.append(name)
                for clock in inner.clocks:
                    if clock in self.modules[cell["type"]].port_bits:
                        chain.clocks.add(self.clock_root(module, cell["connections"][clock][0]))
                    else:
                        chain.clocks.add(f"{clock} in {name}")
                bit = cell["connections"]["scan_out"][0]
            last = name

    def partition_chain(self, cell_type):
        if cell_type not in self.partition_chains:
            self.partition_chains[cell_type] = self.trace(self.modules[cell_type], "scan_in", "scan_out")
        return self.partition_chains[cell_type]

    def flop_count(self, module):
        count = 0
        for cell in module.cells.values():
            if cell["type"] in self.modules:
                count += self.flop_count(self.modules[cell["type"]])
            elif self.kinds.get(cell["type"], ("",))[0] in ("scan flop", "flop"):
                count += 1
        return count


def scan_ports(module):
    inputs = sorted((label for label in module.port_bits if re.fullmatch(r"scan_in(\[\d+\])?", label)),
                    key=lambda label: int(re.sub(r"\D", "", label) or 0))
    return [(label, label.replace("scan_in", "scan_out")) for label in inputs]


# Simulation

def dut_instance(module, level, clocks):
    # Shift mode holds scan_en high with every reset released. The other
    # inputs are tied low and the other outputs left open.
    ports = {}
    for label in module.port_bits:
        ports.setdefault(label.split("[")[0], label)
    connections = []
    for port, label in sorted(ports.items()):
        if port in clocks:
            connections.append(f".{port}(clock[{clocks.index(port)}])")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port.endswith("rst_n"):
            connections.append(f".{port}('1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module.port_bits[label] in module.inputs:
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines = [f"  {level} u_dut ("]
    lines.append(",\n".join(f"    {entry}" for entry in connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def latencies(sent, seen, cycles):
    """Delays at which a scan_out repeats its scan_in, true or inverted, over at least 64 bits."""
    found = []
    for delay in range(cycles - 63):
        width = cycles - delay
        mask = (1 << width) - 1
        difference = ((seen >> delay) ^ sent) & mask
        if difference == 0:
            found.append((delay, False))
        elif difference == mask:
            found.append((delay, True))
    return found


def link_partitions(level, netlist, given, known_modules, work):
    """The level's netlist with those of the partitions that it instantiates, which are neither cells nor SRAMs."""
    netlists = [netlist]
    pending = [netlist]
    known = set(known_modules) | {level}
    partitions = []
    while pending:
        for master in sorted(instantiated_masters(pending.pop()) - known):
            known.add(master)
            source = Path(given.get(master, RESULTS / f"{master}/base/6_final.v"))
            if not source.is_file():
                raise CheckError(f"{master} is no cell, SRAM or partition with a netlist (none at {source})")
            partition = netlist_of(source, work)
            print(f"netlist  {partition} ({master})")
            netlists.append(partition)
            partitions.append(master)
            pending.append(partition)
    return netlists, partitions


def trace_chains(level, liberty, netlists, kinds, work):
    reads = "".join(f"read_liberty -lib {path}; " for path in liberty)
    reads += "".join(f"read_verilog -sv -lib {path}; " for path in SRAM_MODELS)
    reads += "".join(f"read_verilog {path}; " for path in netlists)
    run([tool("yosys"), "-q", "-p", f"{reads}hierarchy -check -top {level}; "
         f"setattr -set keep 1 c:*; opt_clean; write_json {work}/structure.json"], work / "structure.log")
    design = Design(json.loads((work / "structure.json").read_text())["modules"], kinds)
    top = design.modules[level]
    chains = [design.trace(top, scan_in, scan_out) for scan_in, scan_out in scan_ports(top)]
    if not chains:
        raise CheckError(f"{level} has no scan_in port")
    used = {cell["type"] for module in design.modules.values() for cell in module.cells.values()}
    return chains, design.flop_count(top), top, used


def simulate(level, top, chains, clock_ports, cells, netlists, partitions, cycles, seed, work):
    random_bits = random.Random(seed)
    patterns = [random_bits.getrandbits(cycles) for _ in chains]
    width = (len(chains) + 3) // 4
    (work / "pattern.hex").write_text("".join(
        f"{sum(((pattern >> cycle) & 1) << index for index, pattern in enumerate(patterns)):0{width}x}\n"
        for cycle in range(cycles)))
    (work / "scan_shift_dut.svh").write_text(dut_instance(top, level, clock_ports))
    (work / "cells_used.v").write_text(cells)

    # Verilator's DFG passes are off and each partition is converted once for
    # all its instances, which halves the top's build to about 5 minutes.
    (work / "partitions.vlt").write_text("`verilator_config\n" + "".join(
        f'no_inline -module "{name}"\n' for name in partitions))

    start = time.time()
    sources = [work / "partitions.vlt", HARNESS, work / "cells_used.v", CLOCK_GATE_MODEL, *SRAM_MODELS, *netlists]
    run([tool("verilator"), "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-PINMISSING", "--x-assign", "unique", "--x-initial", "unique",
         "-j", "2", "-fno-dfg", "-CFLAGS", "-O0", f"+define+SCAN_CHAINS={len(chains)}",
         f"+define+SCAN_CLOCKS={len(clock_ports)}", f"-I{work}", "--top-module", "scan_shift_tb",
         "-Mdir", str(work / "obj"), "-o", "scan_shift", *map(str, sources)], work / "build.log")
    built = time.time() - start

    start = time.time()
    (work / "sample.hex").unlink(missing_ok=True)
    run([str(work / "obj/scan_shift"), f"+cycles={cycles}", "+verilator+rand+reset+2",
         f"+verilator+seed+{seed}"], work / "run.log", cwd=work, timeout=SIMULATION_TIMEOUT)
    samples = [int(line, 16) for line in (work / "sample.hex").read_text().split()]
    if len(samples) != cycles:
        raise CheckError(f"the simulation gave {len(samples)} of {cycles} cycles")
    print(f"shift    {cycles} cycles of 10 ns, clocks {', '.join(clock_ports)} "
          f"(build {built:.0f} s, run {time.time() - start:.0f} s)")
    seen = [int("".join(str((sample >> index) & 1) for sample in reversed(samples)), 2) for index in range(len(chains))]
    return patterns, seen


def judge(chain, sent, seen, cycles, clock_ports):
    found = latencies(sent, seen, cycles)
    inverted = chain.inversions % 2 == 1
    measured = ", ".join(f"{delay} cycles{' inverted' if flipped else ''}" for delay, flipped in found) \
        or "pattern never seen"
    faults = []
    if chain.fault:
        faults.append(chain.fault)
    elif (chain.flops, inverted) not in found:
        faults.append(f"expected {chain.flops} cycles{' inverted' if inverted else ''}")
    elif len(found) > 1:
        faults.append("more than one delay matches")
    if len(chain.clocks) != 1 or not chain.clocks <= set(clock_ports):
        faults.append(f"clocks {', '.join(sorted(chain.clocks)) or 'none'}")
    through = f" through {', '.join(chain.partitions)}" if chain.partitions else ""
    print(f"{'FAIL' if faults else 'PASS'}  {chain.scan_in} -> {chain.scan_out}: {chain.flops} flops{through}, "
          f"clock {', '.join(sorted(chain.clocks)) or 'none'}, shift {measured}"
          + (f"; {'; '.join(faults)}" if faults else ""))
    return not faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["gcd_row", "gcd_outer", "garonne_gcd"])
    parser.add_argument("--netlist", help="the level's netlist or database (default: its 6_final.v)")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=PATH",
                        help="a hardened partition's netlist or database (default: its 6_final.v)")
    parser.add_argument("--work", help="build folder (default: build/checks/scan/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work or ROOT / f"build/checks/scan/{args.level}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"Scan shift of {args.level}, build folder {work}")
    failed = 0
    try:
        netlist = netlist_of(args.netlist or RESULTS / f"{args.level}/base/6_final.v", work)
        print(f"netlist  {netlist}")

        # Standard cells only: SRAMs and partitions come from their models and netlists
        liberty = [path for path in flow_setting(args.level, "SLOW_LIB_FILES")
                   if Path(path).name.startswith("asap7sc7p5t_")]
        clock_ports = sdc_clock_ports(args.level)

        start = time.time()
        bodies, models = cell_library(liberty, work)
        kinds = classify_cells(models)
        print(f"cells    {len(bodies)} models from {len(liberty)} slow-corner Liberty files, "
              f"{sum(kind[0] == 'scan flop' for kind in kinds.values())} scan flops among them "
              f"({time.time() - start:.0f} s)")

        given = dict(entry.split("=", 1) for entry in args.partition)
        models_elsewhere = [name for path in [*SRAM_MODELS, CLOCK_GATE_MODEL] for name in module_names(path)]
        netlists, partitions = link_partitions(args.level, netlist, given, [*bodies, *models_elsewhere], work)

        start = time.time()
        chains, total, top, used = trace_chains(args.level, liberty, netlists, kinds, work)
        print(f"netlist  {len(chains)} chains, {total} flops ({time.time() - start:.0f} s)")

        cycles = max([chain.flops for chain in chains if not chain.fault] or [total]) + CHECKED_BITS
        cells = "".join(bodies[name] for name in sorted(used & set(bodies)))
        patterns, seen = simulate(args.level, top, chains, clock_ports, cells, netlists, partitions,
                                  cycles, args.seed, work)

        for chain, sent, shown in zip(chains, patterns, seen):
            failed += not judge(chain, sent, shown, cycles, clock_ports)
        chained = sum(chain.flops for chain in chains if not chain.fault)
        print(f"{'PASS' if chained == total else 'FAIL'}  coverage: {chained} of {total} flops on a chain")
        failed += chained != total
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {'check' if isinstance(error, CheckError) else type(error).__name__}: {error}")
        failed += 1

    print(f"{'SCAN SHIFT FAIL' if failed else 'SCAN SHIFT PASS'}: {args.level}, {failed} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
