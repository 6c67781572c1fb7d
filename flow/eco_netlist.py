"""Functional ECO of pab: a resynthesized netlist applied to the routed database (run with openroad -python)."""

import argparse
import collections
import gzip
import hashlib
import itertools
import json
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parents[1]
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# Farthest that a new flop may sit from its clock leaf's driver (Manhattan, um)
LEAF_REACH_UM = 12

CELL_NAME = re.compile(r"^([A-Z0-9]+?)x(p?\d+(p\d+)?)f?_ASAP7_75t_(\w+)$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
FLOPS = {"DFFHQN", "SDFH"}
TIES = {"TIELO": "0", "TIEHI": "1"}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|AO|OA|AOI|OAI)\d+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
SCAN_PORTS = re.compile(r"^scan_out(\[\d+\])?$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Sizing of new drivers: the output transition at the slow corner, read from the Liberty tables at this input
# transition, must stay under the target for the net's load (input pins and the platform's signal wire estimate over
# the half perimeter of the pins); otherwise the strongest drive of the family gets one buffer in front of its loads.
SIZING_INPUT_SLEW_PS = 80.0
SIZING_TARGET_PS = 120.0
WIRE_CAP_FF_PER_UM = 0.173

# An existing net that gains more than NEW_LOADS_PER_NET inputs of new cells, whose pins are over NEW_LOAD_SHARE of
# its estimated load, drives them through a buffer of their own, so that it gains one load. The net's driver was sized
# for the paths that it had, and in run 028 ECO 2's 18 reset inputs took core_rst from 31.4 to 49.9 fF and the
# block's critical path from +15.2 to -38.2 ps. A buffer among the new loads takes their pins off the net but not the
# wire that reaches them, so it is worth its instance and its delay on the new paths only where those pins are a
# large part of the load (over a quarter, a third more than the driver had). ECO 1's two nets with five new loads,
# 2.3 fF of pins in about 15 and 29 fF, keep them.
NEW_LOADS_PER_NET = 4
NEW_LOAD_SHARE = 0.25

# Registers that new flops are never spliced next to: the pass-through stages keep their scan connections.
SPLICE_EXCLUDED = re.compile(r"^u_pass_through/")

# Random patterns for the functional comparison, and base nets tried for each patched net
WORDS = 4096
CANDIDATES = 4

# Nets of the base cone nearest to a changed endpoint that are tried alone, and in pairs
RECTIFY_SITES = 40
RECTIFY_PAIRS = 24


class EcoError(Exception):
    pass


def family(cell_type):
    match = CELL_NAME.match(cell_type)
    return match.group(1) if match else cell_type


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# Leaf name of a cell output: a register, a clock gate, a macro or a constant cell; None for logic
def cell_leaf(netlist, source):
    cell = netlist.cells[source[1]]
    if cell.family in FLOPS:
        return f"R:{register_key(cell.name)}:{source[2]}"
    if cell.family == "ICG":
        return "G:" + cell.name
    if is_macro(cell.type) or not cell.inputs():
        return f"M:{cell.name}:{source[2]}"
    return None


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def is_macro(cell_type):
    return cell_type.startswith("fakeram")


# Netlist graph
# Bits are Yosys bit numbers or "0"/"1" for a netlist, and net ids for the database. Names are plain (no backslash),
# with the hierarchy flattened by '/', as the database has them.
class Cell:
    __slots__ = ("name", "type", "family", "pins", "outputs")

    def __init__(self, name, cell_type, pins, outputs):
        self.name = name
        self.type = cell_type
        self.family = family(cell_type)
        self.pins = pins
        self.outputs = outputs

    def inputs(self):
        return [pin for pin in self.pins if pin not in self.outputs]


class Netlist:
    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def finish(self):
        for port, bit in self.inputs.items():
            self.driver[bit] = (None, port)
        for cell in self.cells.values():
            for pin, bit in cell.pins.items():
                if pin in cell.outputs:
                    if bit in self.driver and bit not in ("0", "1"):
                        raise EcoError(f"{self.label}: net of {cell.name}/{pin} has several drivers")
                    self.driver[bit] = (cell.name, pin)
                else:
                    self.loads[bit].append((cell.name, pin))
        for port, bit in self.outputs.items():
            self.loads[bit].append((None, port))
        return self

    def source(self, bit):
        """Driver of a bit through buffers: ("C", value), ("P", port), ("G", cell, pin) or ("X", bit)."""
        while True:
            if bit in ("0", "1"):
                return ("C", bit)
            driver = self.driver.get(bit)
            if driver is None:
                return ("X", bit)
            name, pin = driver
            if name is None:
                return ("P", pin)
            cell = self.cells[name]
            if cell.family in BUFFERS:
                bit = cell.pins["A"]
                continue
            if cell.family in TIES:
                return ("C", TIES[cell.family])
            return ("G", name, pin)

    def clock_source(self, bit):
        """Clock gate or port behind a clock pin, through buffers and inverters, with the inversion count."""
        inversions = 0
        for _ in range(200):
            driver = self.driver.get(bit)
            if driver is None:
                return ("X", str(bit), inversions)
            name, pin = driver
            if name is None:
                return ("P", pin, inversions)
            cell = self.cells[name]
            if cell.family == "ICG":
                return ("G", name, inversions)
            if cell.family in BUFFERS or cell.family in INVERTERS:
                inversions += cell.family in INVERTERS
                bit = cell.pins["A"]
                continue
            return ("?", name, inversions)
        raise EcoError(f"{self.label}: clock path loops")

    def registers(self):
        keys = {}
        for cell in self.cells.values():
            if cell.family in FLOPS:
                key = register_key(cell.name)
                if key in keys:
                    raise EcoError(f"{self.label}: registers {keys[key]} and {cell.name} share a name")
                keys[key] = cell.name
        return keys

    def endpoints(self):
        """Data endpoints and clock pins, each by a key that both netlists and the database share."""
        data = {}
        clocks = {}
        for cell in self.cells.values():
            if cell.family in FLOPS:
                key = register_key(cell.name)
                data[("D", key)] = cell.pins.get("D")
                clocks[("CK", key)] = cell.pins.get("CLK")
            elif cell.family == "ICG":
                for pin in ("ENA", "SE"):
                    data[("E", cell.name, pin)] = cell.pins.get(pin)
                clocks[("GK", cell.name)] = cell.pins.get("CLK")
            elif is_macro(cell.type):
                for pin in cell.inputs():
                    if pin == "clk":
                        clocks[("MK", cell.name, pin)] = cell.pins[pin]
                    else:
                        data[("M", cell.name, pin)] = cell.pins[pin]
        for port, bit in self.outputs.items():
            if not SCAN_PORTS.match(port):
                data[("O", port)] = bit
        return data, clocks


def port_bits(name, bits):
    if len(bits) == 1:
        return [(name, bits[0])]
    return [(f"{name}[{index}]", bit) for index, bit in enumerate(bits)]


def netlist_from_json(path, label):
    module = json.loads(Path(path).read_text())["modules"]["pab"]
    netlist = Netlist(label)
    for name, port in module["ports"].items():
        target = netlist.inputs if port["direction"] == "input" else netlist.outputs
        for bit_name, bit in port_bits(name, port["bits"]):
            target[bit_name] = bit
    for name, cell in module["cells"].items():
        name = plain(name)
        if cell["type"].startswith("$"):
            if cell["type"] == "$scopeinfo":
                continue
            raise EcoError(f"{label}: {name} is an unmapped {cell['type']}")
        pins = {}
        outputs = set()
        for pin, bits in cell["connections"].items():
            for pin_name, bit in port_bits(pin, bits):
                if bit in ("x", "z"):
                    continue
                pins[pin_name] = bit if isinstance(bit, int) else str(bit)
                if cell["port_directions"][pin] == "output":
                    outputs.add(pin_name)
        netlist.cells[name] = Cell(name, cell["type"], pins, outputs)
    return netlist.finish()


def netlist_from_block(block, label):
    netlist = Netlist(label)
    netlist.insts = {}
    netlist.nets = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        netlist.nets[net.getId()] = net
        target = netlist.inputs if bterm.getIoType() == "INPUT" else netlist.outputs
        target[bterm.getName()] = net.getId()
    for inst in block.getInsts():
        pins = {}
        outputs = set()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            netlist.nets[net.getId()] = net
            pin = iterm.getMTerm().getName()
            pins[pin] = net.getId()
            if iterm.isOutputSignal():
                outputs.add(pin)
        if not pins:
            continue
        name = plain(inst.getName())
        netlist.cells[name] = Cell(name, inst.getMaster().getName(), pins, outputs)
        netlist.insts[name] = inst
    return netlist.finish()


# Structural signatures
# A net's signature hashes its driver's function (cell type without drive and threshold voltage) and its inputs'
# signatures. Inputs of like pins are sorted, so a swap of like pins keeps the signature. Register outputs (by
# register name without Yosys's type suffix), macro outputs, clock gates, ports and constants are the leaves.
def combine(cell_family, pin_signatures):
    if SYMMETRIC.match(cell_family):
        groups = collections.defaultdict(list)
        for pin, signature in pin_signatures.items():
            groups[pin[0]].append(signature)
        canonical = repr(sorted(tuple(sorted(group)) for group in groups.values()))
    else:
        canonical = repr(sorted(pin_signatures.items()))
    return hashlib.blake2b(f"{cell_family}{canonical}".encode(), digest_size=12).hexdigest()


class Evaluation:
    """Value of every net from the values of the leaves and a function per cell, followed without recursion."""

    def __init__(self, netlist, leaf_value, cell_value):
        self.netlist = netlist
        self.leaf_value = leaf_value
        self.cell_value = cell_value
        self.memo = {}

    def leaf(self, source):
        kind = source[0]
        if kind == "C":
            return "C" + source[1]
        if kind == "P":
            return "P:" + source[1]
        if kind == "X":
            return "X"
        return cell_leaf(self.netlist, source)

    def __call__(self, bit):
        source = self.netlist.source(bit)
        if source in self.memo:
            return self.memo[source]
        stack = [source]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            name = self.leaf(current)
            if name is not None:
                self.memo[current] = self.leaf_value(name)
                stack.pop()
                continue
            cell = self.netlist.cells[current[1]]
            pending = []
            inputs = {}
            for pin in cell.inputs():
                input_source = self.netlist.source(cell.pins[pin])
                if input_source in self.memo:
                    inputs[pin] = self.memo[input_source]
                else:
                    pending.append(input_source)
            if pending:
                stack.extend(pending)
                if len(stack) > 10 * len(self.netlist.cells) + 100:
                    raise EcoError(f"{self.netlist.label}: combinational loop through {cell.name}")
                continue
            self.memo[current] = self.cell_value(cell, current[2], inputs)
            stack.pop()
        return self.memo[source]


class Signatures(Evaluation):
    def __init__(self, netlist, aliases=None):
        aliases = aliases or {}

        def leaf_value(name):
            if name.startswith("R:"):
                key, pin = name[2:].rsplit(":", 1)
                return aliases.get(key, "R:" + key) + ":" + pin
            return name

        super().__init__(netlist, leaf_value, lambda cell, pin, inputs: combine(cell.family, inputs))


# Simulation on random words
# Every leaf gets the same random word in every netlist, drawn from its name, and each cell computes its Liberty
# function on whole words.
def liberty_functions():
    functions = {}
    for path in liberty_files():
        if "SEQ" in path.name or "fakeram" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = re.split(r"\n\s*cell\s*\(", text)[1:]
        for chunk in cells:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            for pin_chunk in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin = re.match(r'\s*"?(\w+)"?\s*\)', pin_chunk).group(1)
                found = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_chunk)
                if found is None or not re.search(r"direction\s*:\s*output", pin_chunk):
                    continue
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'values["\1"]', found.group(1))
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b1\b", "mask", expression)
                functions[(name, pin)] = eval(f"lambda values, mask: ({expression}) & mask")
    return functions


# Single library cells by function
# Each allowed combinational cell with one output is listed under the truth table of every order of its inputs, so
# that a small cone of new cells can be replaced by one cell that computes the same function.
COLLAPSE_INPUTS = 6

# Cells that the synthesis may not use either (DONT_USE_CELLS in the Makefile)
DONT_USE = re.compile(r"x1p|xp\d|^SDF|^ICG|^DFFHQx4")


def truth_table(cells, leaves, output):
    """Truth table of output over the leaves (sources), from cells given in topological order as (cell, pin)."""
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        word = 0
        for row in range(width):
            if row >> index & 1:
                word |= 1 << row
        values[leaf] = word
    for cell, pin, inputs in cells:
        values[("G", cell.name, pin)] = collapse_functions()[(cell.type, pin)](
            {input_pin: values[source] for input_pin, source in inputs.items()}, mask)
    return values[output]


def collapse_functions():
    if not hasattr(collapse_functions, "table"):
        collapse_functions.table = liberty_functions()
    return collapse_functions.table


def single_cells():
    """Truth table and input count to (cell, output pin, input pins in truth-table order)."""
    if hasattr(single_cells, "table"):
        return single_cells.table
    table = {}
    pins_of = collections.defaultdict(list)
    outputs = collections.Counter()
    for cell, pin in collapse_functions():
        outputs[cell] += 1
    for path in liberty_files():
        if "SEQ" in path.name or "fakeram" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            for pin_chunk in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin = re.match(r'\s*"?(\w+)"?\s*\)', pin_chunk).group(1)
                found = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_chunk)
                if found is not None and re.search(r"direction\s*:\s*output", pin_chunk):
                    pins_of[(name, pin)] = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", found.group(1))))
    ranked = []
    for (name, pin), inputs in pins_of.items():
        match = CELL_NAME.match(name)
        if match is None or outputs[name] != 1 or DONT_USE.search(name) or not inputs:
            continue
        if match.group(1) in BUFFERS or match.group(1) in TIES or len(inputs) > COLLAPSE_INPUTS:
            continue
        # Smallest drive first, then the LVT cell
        drive = float(match.group(2).replace("p", "."))
        ranked.append((drive, match.group(4) != "L", name, pin, inputs))
    for _, _, name, pin, inputs in sorted(ranked):
        function = collapse_functions()[(name, pin)]
        width = 1 << len(inputs)
        mask = (1 << width) - 1
        for order in itertools.permutations(inputs):
            values = {}
            for index, input_pin in enumerate(order):
                values[input_pin] = sum(1 << row for row in range(width) if row >> index & 1)
            key = (len(inputs), function(values, mask))
            table.setdefault(key, (name, pin, order))
    single_cells.table = table
    return table


# Input pin capacitance and output transition tables (the worst of rise and fall over every arc) of the library
# cells at the slow corner, for sizing new drivers
def drive_tables():
    if hasattr(drive_tables, "table"):
        return drive_tables.table
    pin_caps = {}
    transitions = {}
    table = re.compile(r"(?:rise|fall)_transition\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                       r"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\(([^;]*)\);")
    for path in liberty_files():
        if "fakeram" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            for pin_chunk in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin = re.match(r'\s*"?(\w+)"?\s*\)', pin_chunk).group(1)
                if re.search(r"direction\s*:\s*input", pin_chunk):
                    found = re.search(r"\n\s*capacitance\s*:\s*([0-9.eE+-]+)", pin_chunk)
                    if found is None:
                        raise EcoError(f"{path.name}: input {name}/{pin} has no capacitance")
                    pin_caps[(name, pin)] = float(found.group(1))
                    continue
                if not re.search(r"direction\s*:\s*output", pin_chunk):
                    continue
                worst = None
                for first, second, values in table.findall(pin_chunk):
                    rows = [[float(value) for value in row.split(",")]
                            for row in re.findall(r'"([^"]+)"', values)]
                    index_1 = [float(value) for value in first.split(",")]
                    index_2 = [float(value) for value in second.split(",")]
                    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
                        raise EcoError(f"{path.name}: transition table of {name}/{pin} does not match its indices")
                    if worst is None:
                        worst = (index_1, index_2, rows)
                    elif worst[0] == index_1 and worst[1] == index_2:
                        worst = (index_1, index_2, [[max(a, b) for a, b in zip(old, new)]
                                                    for old, new in zip(worst[2], rows)])
                    else:
                        raise EcoError(f"{path.name}: transition tables of {name}/{pin} differ in their indices")
                if worst is not None:
                    transitions[(name, pin)] = worst
    drive_tables.table = (pin_caps, transitions)
    return drive_tables.table


def interpolate(axis, value):
    """Segment of a table axis for a value, and the fraction along it (linear beyond the ends)."""
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def output_transition(cell, pin, load, input_slew=SIZING_INPUT_SLEW_PS):
    index_1, index_2, rows = drive_tables()[1][(cell, pin)]
    i, u = interpolate(index_1, input_slew)
    j, v = interpolate(index_2, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * v
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * v
    return low + (high - low) * u


class Simulation(Evaluation):
    """Words of random patterns, followed by given patterns (leaf values from counterexamples)."""

    def __init__(self, netlist, functions, patterns=(), known=None):
        width = WORDS + len(patterns)
        known = known if known is not None else {}

        def leaf_value(name):
            if name in known:
                return known[name]
            if name in ("C0", "X"):
                return 0
            if name == "C1":
                return mask
            seed = int.from_bytes(hashlib.blake2b(name.encode(), digest_size=8).digest(), "little")
            word = random.Random(seed).getrandbits(WORDS)
            for index, pattern in enumerate(patterns):
                if pattern.get(name):
                    word |= 1 << (WORDS + index)
            return word

        def cell_value(cell, pin, inputs):
            function = functions.get((cell.type, pin))
            if function is None:
                raise EcoError(f"no Liberty function for {cell.type}/{pin}")
            return function(inputs, mask)

        mask = (1 << width) - 1
        super().__init__(netlist, leaf_value, cell_value)


def fanin_cells(netlist, bits):
    """Combinational cells (buffers included) in the fan-in of the given bits."""
    seen = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] is None or driver[0] in seen:
            continue
        cell = netlist.cells[driver[0]]
        if cell.family in FLOPS or cell.family == "ICG" or is_macro(cell.type) or cell.family in TIES:
            continue
        seen.add(cell.name)
        stack.extend(cell.pins[pin] for pin in cell.inputs())
    return seen


def patched_cone_sources(netlist, bits):
    """Outputs of combinational cells in the fan-in of the given bits, as sources."""
    return {("G", name, pin) for name in fanin_cells(netlist, bits)
            for pin in netlist.cells[name].outputs if netlist.cells[name].family not in BUFFERS}


def fanout_cells(netlist, names):
    seen = set()
    stack = list(names)
    while stack:
        cell = netlist.cells[stack.pop()]
        for pin in cell.outputs:
            for load, _ in netlist.loads.get(cell.pins[pin], []):
                if load is None or load in seen:
                    continue
                target = netlist.cells[load]
                if target.family in FLOPS or target.family == "ICG" or is_macro(target.type):
                    continue
                seen.add(load)
                stack.append(load)
    return seen


def pin_alignment(cell_family, patched_pins, base_pins):
    """Patched pin to base pin of the same cell function, matching as many equal signatures as possible."""
    identity = {pin: pin for pin in patched_pins}
    if not SYMMETRIC.match(cell_family) or set(patched_pins) != set(base_pins):
        return identity
    groups = collections.defaultdict(list)
    for pin in sorted(patched_pins):
        groups[pin[0]].append(pin)
    by_size = collections.defaultdict(list)
    for letter, pins in groups.items():
        by_size[len(pins)].append(letter)
    choices = []
    for size, letters in by_size.items():
        options = []
        for order in itertools.permutations(letters):
            inner = [list(itertools.permutations(groups[letter])) for letter in order]
            for arrangement in itertools.product(*inner):
                mapping = {}
                for source_letter, target_pins in zip(letters, arrangement):
                    mapping.update(zip(groups[source_letter], target_pins))
                options.append(mapping)
        choices.append(options)
    best = identity
    best_score = sum(patched_pins[pin] == base_pins[pin] for pin in patched_pins)
    for combination in itertools.product(*choices):
        mapping = {}
        for part in combination:
            mapping.update(part)
        score = sum(patched_pins[pin] == base_pins[mapping[pin]] for pin in patched_pins)
        if score > best_score:
            best, best_score = mapping, score
    return best


# Cones in Verilog
# A cone is cut at registers, macros, clock gates and ports, which become inputs named by the leaf, so cones of two
# netlists written into one module share their leaves.
class ConeWriter:
    def __init__(self, netlist, prefix, leaf_names, held=(), expand=None):
        self.netlist = netlist
        self.prefix = prefix
        self.leaf_names = leaf_names
        self.held = held
        self.expand = expand or {}
        self.writers = {}
        self.wires = {}
        self.stack = []
        self.instances = []
        self.assigns = []

    def leaf(self, source):
        if source[0] == "P":
            return "P:" + source[1]
        return cell_leaf(self.netlist, source)

    def wire(self, bit):
        source = self.netlist.source(bit)
        if source[0] == "C":
            return f"1'b{source[1]}"
        if source[0] == "X":
            raise EcoError(f"{self.netlist.label}: undriven net in a compared cone")
        if source in self.wires:
            return self.wires[source]
        if source[0] == "P" and source[1] in self.held:
            return "1'b0"

        # A planned change stands for a net of another netlist, or its complement.
        if source[0] == "G" and source[1] in self.expand:
            netlist, bit, invert = self.expand[source[1]]
            if id(netlist) not in self.writers:
                self.writers[id(netlist)] = ConeWriter(netlist, f"{self.prefix}{len(self.writers)}x",
                                                       self.leaf_names, self.held)
            value = self.writers[id(netlist)].wire(bit)
            name = f"{self.prefix}_n{len(self.wires)}"
            self.wires[source] = name
            self.assigns.append(f"  assign {name} = {'~' if invert else ''}{value};")
            return name
        leaf = self.leaf(source)
        if leaf is not None:
            self.wires[source] = self.leaf_names.setdefault(leaf, f"leaf{len(self.leaf_names)}")
            return self.wires[source]
        self.wires[source] = f"{self.prefix}_n{len(self.wires)}"
        self.stack.append(source)
        return self.wires[source]

    def lines(self):
        while self.stack:
            source = self.stack.pop()
            cell = self.netlist.cells[source[1]]
            connections = [f".{source[2]}({self.wires[source]})"]
            connections += [f".{pin}({self.wire(cell.pins[pin])})" for pin in cell.inputs()]
            self.instances.append(f"  {cell.type} {self.prefix}_u{len(self.instances)} ({', '.join(connections)});")
        internal = [f"  wire {name};" for name in self.wires.values() if name.startswith(self.prefix + "_n")]
        nested = [line for writer in self.writers.values() for line in writer.lines()]
        return internal + self.instances + self.assigns + nested


def module_text(name, leaf_names, outputs, body):
    inputs = sorted(set(leaf_names.values()), key=lambda leaf: int(leaf[4:]))
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {leaf};" for leaf in inputs] + [f"  output {output};" for output in outputs]
    return "\n".join(lines + body + ["endmodule", ""])


def combinational_liberty():
    return [path for path in liberty_files() if "SEQ" not in path.name and "fakeram" not in path.name]


def prove_pairs(base, patched, pairs, work, held=(), expand=None):
    """Pairs (patched bit, base bit) that ABC proves equal by SAT sweeping of one miter holding both cones."""
    if not pairs:
        return []
    leaf_names = {}
    patched_cones = ConeWriter(patched, "p", leaf_names, held)
    base_cones = ConeWriter(base, "b", leaf_names, held, expand)
    assigns = [f"{patched_cones.wire(patched_bit)} ^ {base_cones.wire(base_bit)}" for patched_bit, base_bit in pairs]
    return sweep_miter(work, leaf_names, patched_cones, base_cones, assigns)


GATE_OPERATORS = {"OR2x2_ASAP7_75t_L": "|", "AND2x2_ASAP7_75t_L": "&", "XOR2x1_ASAP7_75t_L": "^"}


def prove_gates(base, patched, gates, work, expand=None):
    """For each (wanted patched bit, present base bit, other patched bit, gate master, invert), whether ABC proves
    that the gate on the present net and the other net, inverted where asked, gives the wanted function."""
    if not gates:
        return []
    leaf_names = {}
    patched_cones = ConeWriter(patched, "p", leaf_names)
    base_cones = ConeWriter(base, "b", leaf_names, expand=expand)
    assigns = []
    for wanted, present, other, master, invert in gates:
        operand = f"{'~' if invert else ''}{patched_cones.wire(other)}"
        assigns.append(f"{patched_cones.wire(wanted)} ^ ({base_cones.wire(present)} {GATE_OPERATORS[master]} "
                       f"{operand})")
    return sweep_miter(work, leaf_names, patched_cones, base_cones, assigns)


def sweep_miter(work, leaf_names, patched_cones, base_cones, differences):
    """Whether ABC proves each difference of the two netlists' cones constant 0."""
    work.mkdir(parents=True, exist_ok=True)
    outputs = [f"diff{index}" for index in range(len(differences))]
    assigns = [f"  assign diff{index} = {difference};" for index, difference in enumerate(differences)]
    body = patched_cones.lines() + base_cones.lines() + assigns
    (work / "miter.v").write_text(module_text("miter", leaf_names, outputs, body))
    commands = [f"read_liberty -ignore_miss_func {' '.join(str(path) for path in combinational_liberty())}",
                f"read_verilog {work / 'miter.v'}", "hierarchy -top miter", "flatten", "techmap", "opt_clean",
                "aigmap", "opt_clean", f"write_aiger -map {work / 'miter.map'} {work / 'miter.aig'}"]
    log = work / "miter.log"
    with open(log, "w") as output:
        status = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=output, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        raise EcoError(f"yosys could not build the miter, see {log}")
    script = (f"read_aiger {work / 'miter.aig'}; strash; dc2; fraig -C 20000; dc2; fraig -C 100000; "
              f"write_aiger {work / 'proved.aig'}")
    with open(log, "a") as output:
        status = subprocess.run(["yosys-abc", "-c", script], stdout=output, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not (work / "proved.aig").exists():
        raise EcoError(f"ABC could not sweep the miter, see {log}")
    order = {}
    for line in (work / "miter.map").read_text().splitlines():
        fields = line.split()
        if fields[0] == "output":
            order[int(fields[1])] = int(fields[3][4:])
    with open(work / "proved.aig", "rb") as handle:
        header = handle.readline().split()
        latches, count = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline().split()[0]) for _ in range(count)]
    proved = [False] * len(differences)
    for position, literal in enumerate(literals):
        if literal == 0:
            proved[order[position]] = True
    return proved


def counterexamples(base, patched, pairs, work, timeout=60, expand=None):
    """For each pair, leaf values under which the two nets differ (None where the solver finds none)."""
    work.mkdir(parents=True, exist_ok=True)
    leaf_names = {}
    patched_cones = ConeWriter(patched, "p", leaf_names)
    base_cones = ConeWriter(base, "b", leaf_names, expand=expand)
    outputs = []
    assigns = []
    for index, (patched_bit, base_bit) in enumerate(pairs):
        outputs.append(f"diff{index}")
        assigns.append(f"  assign diff{index} = {patched_cones.wire(patched_bit)} ^ {base_cones.wire(base_bit)};")
    body = patched_cones.lines() + base_cones.lines() + assigns
    (work / "cex.v").write_text(module_text("miter", leaf_names, outputs, body))
    commands = [f"read_liberty -ignore_miss_func {' '.join(str(path) for path in combinational_liberty())}",
                f"read_verilog {work / 'cex.v'}", "hierarchy -top miter", "flatten", "opt_clean"]
    commands += [f"sat -prove {output} 0 -show-inputs -timeout {timeout}" for output in outputs]
    log = work / "cex.log"
    with open(log, "w") as handle:
        subprocess.run(["yosys", "-p", "; ".join(commands)], stdout=handle, stderr=subprocess.STDOUT)
    leaf_of = {name: leaf for leaf, name in leaf_names.items()}
    results = []
    for part in log.read_text().split("Executing SAT pass")[1:]:
        if "model found: FAIL!" not in part:
            results.append(None)
            continue
        values = {}
        for match in re.finditer(r"^\s+\\(leaf\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", part, re.M):
            values[leaf_of[match.group(1)]] = int(match.group(4)[-1])
        results.append(values)
    if len(results) != len(pairs):
        raise EcoError(f"yosys gave {len(results)} answers for {len(pairs)} pairs, see {log}")
    return results


# Yosys
def liberty_files(corner="SS"):
    folder = PLATFORM_DIR / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "SLVT"):
        files += sorted(folder.glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*"))
    return files + [folder / "fakeram_256x64.lib", folder / "fakeram7_128x64.lib"]


def yosys_json(verilog, target, flatten=True):
    commands = [f"read_liberty -lib {' '.join(str(path) for path in liberty_files())}",
                f"read_verilog {verilog}", "hierarchy -top pab"]
    if flatten:
        commands += ["setattr -mod -unset keep_hierarchy", "flatten -separator /"]
    commands.append(f"write_json {target}")
    log = Path(str(target) + ".log")
    with open(log, "w") as output:
        status = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=output, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not Path(target).exists():
        raise EcoError(f"yosys could not read {verilog}, see {log}")


def read_netlists(pairs, work):
    work.mkdir(parents=True, exist_ok=True)
    jobs = []
    with ThreadPoolExecutor(max_workers=2) as pool:
        for label, verilog, flatten in pairs:
            if not Path(verilog).is_file():
                raise EcoError(f"{verilog} is missing")
            target = work / f"{label}.json"
            jobs.append((label, target, pool.submit(yosys_json, verilog, target, flatten)))
        for _, _, job in jobs:
            job.result()
    return [netlist_from_json(target, label) for label, target, _ in jobs]


# Synthesis merges registers that always hold the same value and keeps one of them, and after a change elsewhere in
# the module it may keep another one (result_fields[67] for [67:71] instead of [71]). Such a register is renamed to
# the name that the reference keeps, when both drive exactly the same output ports, so that it is mended in place
# and not built again with its whole cone.
def port_registers(netlist):
    ports = collections.defaultdict(set)
    for port, bit in netlist.outputs.items():
        for _ in range(20):
            driver = netlist.driver.get(bit)
            if driver is None or driver[0] is None:
                break
            cell = netlist.cells[driver[0]]
            if cell.family in FLOPS:
                ports[cell.name].add(port)
                break
            if cell.family not in BUFFERS and cell.family not in INVERTERS:
                break
            bit = cell.pins["A"]
    return ports


def align_registers(reference, netlist):
    ours, theirs = netlist.registers(), reference.registers()
    kept = {key: name for key, name in theirs.items() if key not in ours}
    if not kept:
        return []
    reference_ports = port_registers(reference)
    by_ports = collections.defaultdict(list)
    for name in kept.values():
        if reference_ports.get(name):
            by_ports[frozenset(reference_ports[name])].append(name)
    netlist_ports = port_registers(netlist)
    renames = []
    for key, name in sorted(ours.items()):
        if key in theirs or not netlist_ports.get(name):
            continue
        match = by_ports.get(frozenset(netlist_ports[name]), [])
        if len(match) == 1:
            renames.append((netlist.label, name, match[0]))
    for _, old, new in renames:
        cell = netlist.cells.pop(old)
        cell.name = new
        netlist.cells[new] = cell
    if renames:
        netlist.driver = {}
        netlist.loads = collections.defaultdict(list)
        netlist.finish()
    return renames


# Database
def load_design(database):
    database = Path(database).resolve()
    os.environ["PLATFORM_DIR"] = str(PLATFORM_DIR)
    os.environ["BUILD_DIR"] = str(database.parent)
    # The design keeps no reference to its technology object, which must outlive it.
    load_design.tech = Tech()
    design = Design(load_design.tech)
    tcl(design, "source flow/load.tcl")
    tcl(design, f"load_stage {database.name}")
    return design


def tcl(design, command):
    code = design.evalTclString(f"catch {{{command}}} ::eco_message")
    message = design.evalTclString("set ::eco_message")
    if code != "0":
        raise EcoError(f"{command}: {message}")
    return message


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def driver_iterm(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def load_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + len(net.getBTerms())


def net_pin_set(net):
    return frozenset([(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()] +
                     [("port", bterm.getName()) for bterm in net.getBTerms()])


def database_source(net):
    """Driving pin of a database net through buffers, as (instance name, pin) or ("port", name)."""
    for _ in range(100):
        if net is None:
            return ("none",)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        iterm = driver_iterm(net)
        if iterm is None:
            return ("undriven", net.getName())
        inst = iterm.getInst()
        if family(inst.getMaster().getName()) in BUFFERS:
            net = inst.findITerm("A").getNet()
            continue
        return (inst.getName(), iterm.getMTerm().getName())
    raise EcoError(f"buffer loop at {net.getName()}")


class Eco:
    def __init__(self, arguments, design, base, patched, start):
        self.arguments = arguments
        self.design = design
        self.block = design.getBlock()
        self.db = self.block.getDataBase()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.base = base
        self.patched = patched
        self.start = start
        self.base_signature = Signatures(base)
        self.patched_signature = Signatures(patched)
        self.prefix = arguments.prefix
        self.serial = 0
        self.added = []
        self.removed = []
        self.rewired = []
        self.scan_edits = []
        self.touched = set()
        self.realized = {}
        self.placed_new = {}
        self.classes = {}

    def find(self, signature):
        parent = self.classes.get(signature, signature)
        if parent == signature:
            return signature
        root = self.find(parent)
        self.classes[signature] = root
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.classes[max(left, right)] = min(left, right)

    def patched_function(self, bit):
        return self.find(self.patched_signature(bit))

    def base_function(self, bit):
        return self.find(self.base_signature(bit))

    def say(self, line):
        print(line, flush=True)

    def unique(self, kind):
        while True:
            self.serial += 1
            name = f"{self.prefix}_{self.serial}" if kind == "inst" else f"{self.prefix}_net{self.serial}"
            taken = self.block.findInst(name) if kind == "inst" else self.block.findNet(name)
            if taken is None:
                return name

    def touch(self, net):
        if net is not None:
            self.touched.add(net.getId())

    def live_net(self, net_id):
        return odb.dbNet_getValidNet(self.block, net_id)

    def touched_nets(self):
        return [net for net in map(self.live_net, sorted(self.touched)) if net is not None]

    def new_inst(self, master_name, name, implements):
        master = self.db.findMaster(master_name)
        if master is None:
            raise EcoError(f"no library cell {master_name}")
        inst = odb.dbInst_create(self.block, master, name)
        if inst is None:
            raise EcoError(f"cannot create {name}")
        self.added.append((name, master_name, implements))
        self.placed_new[name] = inst
        return inst

    def new_net(self):
        return odb.dbNet_create(self.block, self.unique("net"))

    def connect(self, iterm, net):
        old = iterm.getNet()
        if old is not None:
            self.touch(old)
            iterm.disconnect()
        iterm.connect(net)
        self.touch(net)
        return old

    # Pin to reconnect for a load: behind it, buffers that drive only this load (hold and repair buffers) stay.
    def attach_point(self, iterm):
        current = iterm
        while True:
            net = current.getNet()
            if net is None or net.getBTerms() or net.getSigType() == "CLOCK":
                return current
            if load_count(net) != 1:
                return current
            driver = driver_iterm(net)
            if driver is None or family(driver.getInst().getMaster().getName()) not in BUFFERS:
                return current
            current = driver.getInst().findITerm("A")

    def tie(self, value, near):
        master = "TIELOx1_ASAP7_75t_L" if value == "0" else "TIEHIx1_ASAP7_75t_L"
        inst = self.new_inst(master, self.unique("inst"), f"constant {value} for {near}")
        net = self.new_net()
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                iterm.connect(net)
        return net

    def drive(self, iterm, target, what):
        """Connects a load of an existing cell to a realized net, unless it is driven by that already."""
        current = iterm.getNet()
        if isinstance(target, tuple):
            if current is not None:
                driver = database_source(current)
                inst = self.block.findInst(driver[0]) if len(driver) == 2 else None
                if inst is not None and TIES.get(family(inst.getMaster().getName())) == target[1]:
                    return False
            target = self.tie(target[1], what)
        if current is not None and database_source(current) == database_source(target):
            return False
        point = self.attach_point(iterm)
        old = self.connect(point, target)
        self.rewired.append((what, f"{point.getInst().getName()}/{point.getMTerm().getName()}",
                             old.getName() if old else "-", target.getName()))
        return True

    # Database net of a netlist source
    def base_net(self, source):
        kind = source[0]
        if kind == "C":
            return ("C", source[1])
        if kind == "P":
            return self.port_net(source[1])
        inst = self.start.insts.get(source[1])
        if inst is None:
            raise EcoError(f"the database has no instance {source[1]}")
        iterm = inst.findITerm(source[2])
        if iterm is None or iterm.getNet() is None:
            raise EcoError(f"{source[1]}/{source[2]} is not connected in the database")
        return iterm.getNet()

    def port_net(self, port):
        bterm = self.block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise EcoError(f"the database has no input port {port}")
        net = bterm.getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and family(loads[0].getInst().getMaster().getName()) in BUFFERS:
            buffered = loads[0].getInst().findITerm("Y").getNet()
            if buffered is not None:
                return buffered
        return net

    # Comparison of the netlists
    def compare(self):
        base, patched = self.base, self.patched
        for kind, left, right in (("input", base.inputs, patched.inputs), ("output", base.outputs, patched.outputs)):
            if set(left) != set(right):
                raise EcoError(f"{kind} ports differ: {sorted(set(left) ^ set(right))[:10]}")
        kinds = (("clock gate", lambda cell: cell.family == "ICG"), ("macro", lambda cell: is_macro(cell.type)))
        for what, test in kinds:
            left = {cell.name for cell in base.cells.values() if test(cell)}
            right = {cell.name for cell in patched.cells.values() if test(cell)}
            if left != right:
                raise EcoError(f"the patched netlist adds or removes a {what}: {sorted(left ^ right)}")

        self.base_registers = base.registers()
        self.patched_registers = patched.registers()
        self.new_registers = sorted(set(self.patched_registers) - set(self.base_registers))
        self.removed_registers = sorted(set(self.base_registers) - set(self.patched_registers))
        self.base_data, self.base_clocks = base.endpoints()
        self.patched_data, self.patched_clocks = patched.endpoints()

        structural = []
        for key, bit in sorted(self.patched_data.items()):
            if bit is None:
                raise EcoError(f"patched endpoint {key} is unconnected")
            if key not in self.base_data or self.base_signature(self.base_data[key]) != self.patched_signature(bit):
                structural.append(key)
        self.structural = structural
        self.match_functions(structural)
        self.changed = [key for key in structural
                        if key not in self.base_data
                        or self.base_function(self.base_data[key]) != self.patched_function(self.patched_data[key])]
        self.reclocked = []
        for key, bit in sorted(self.patched_clocks.items()):
            source = patched.clock_source(bit)
            if source[0] not in ("G", "P"):
                raise EcoError(f"patched clock pin {key} is driven by {source}")
            if key in self.base_clocks and base.clock_source(self.base_clocks[key]) != source:
                if key[0] != "CK":
                    raise EcoError(f"the patched netlist moves {key} to clock {source[1]}")
                self.reclocked.append(key[1])
        self.say(f"Endpoints: {len(self.patched_data)} in the patched netlist, {len(self.changed)} changed")
        self.say(f"Registers: {len(self.new_registers)} new, {len(self.removed_registers)} removed, "
                 f"{len(self.reclocked)} on another clock")

        renamed = []
        for key in set(self.base_registers) & set(self.patched_registers):
            if self.base_registers[key] != self.patched_registers[key]:
                renamed.append((self.base_registers[key], self.patched_registers[key]))
        self.type_renamed = sorted(renamed)

        # A new register whose input cone matches a removed one's, names aside, is taken for a rename.
        if self.new_registers and self.removed_registers and not self.arguments.allow_renames:
            alias = {key: "R:?" for key in self.new_registers + self.removed_registers}
            new_cones = Signatures(patched, alias)
            old_cones = Signatures(base, alias)
            old = collections.defaultdict(list)
            for key in self.removed_registers:
                old[old_cones(self.base_data[("D", key)])].append(key)
            suspects = []
            for key in self.new_registers:
                for match in old.get(new_cones(self.patched_data[("D", key)]), []):
                    suspects.append(f"{match} -> {key}")
            if suspects:
                raise EcoError("registers look renamed, not added (--allow-renames to accept): "
                               + ", ".join(suspects[:10]))

    # Functional comparison
    # Synthesis of a changed module restructures logic that the change does not touch, so endpoints and nets whose
    # structure differs are compared on random words, and the pairs that agree are proved equal by ABC's SAT sweeping.
    # Proved pairs then count as one function.
    def match_functions(self, structural):
        base, patched = self.base, self.patched
        self.functions = liberty_functions()
        self.patterns = []
        self.simulate()
        base_words, patched_words = self.base_words, self.patched_words
        definite = [key for key in structural
                    if key not in self.base_data
                    or base_words(self.base_data[key]) != patched_words(self.patched_data[key])]
        pairs = [(self.patched_data[key], self.base_data[key]) for key in structural if key not in definite]
        endpoint_pairs = len(pairs)

        # Nets of the changed cones that the base lacks by structure, with base nets of the same random word
        base_signatures = set()
        for cell in base.cells.values():
            if cell.family not in BUFFERS and cell.family not in TIES:
                for pin in cell.outputs:
                    base_signatures.add(self.base_signature(cell.pins[pin]))
        wanted = {}
        for source in sorted(patched_cone_sources(patched, [self.patched_data[key] for key in definite])):
            bit = patched.cells[source[1]].pins[source[2]]
            if self.patched_signature(bit) in base_signatures:
                continue
            wanted.setdefault(patched_words(bit), []).append((source, bit))
        found = collections.defaultdict(list)
        mask = (1 << (WORDS + len(self.patterns))) - 1
        for word, constant in ((0, "0"), (mask, "1")):
            if word in wanted:
                found[word].append(("C", constant, constant))
        for cell in base.cells.values():
            if cell.family in BUFFERS or cell.family in TIES or cell.family in FLOPS or cell.family == "ICG" \
                    or is_macro(cell.type):
                continue
            for pin in cell.outputs:
                word = base_words(cell.pins[pin])
                if word in wanted:
                    found[word].append(("G", cell.name, pin))
        for word, nets in wanted.items():
            for source, bit in nets:
                module = source[1].rsplit("/", 1)[0]
                options = sorted(found.get(word, []),
                                 key=lambda option: (option[0] != "C", option[1].rsplit("/", 1)[0] != module,
                                                     option[1]))
                for option in options[:CANDIDATES]:
                    base_bit = option[1] if option[0] == "C" else base.cells[option[1]].pins[option[2]]
                    pairs.append((bit, base_bit))
        proved = prove_pairs(base, patched, pairs, Path(self.arguments.work) / "proof")
        for (patched_bit, base_bit), equal in zip(pairs, proved):
            if equal:
                self.union(self.patched_signature(patched_bit), self.base_signature(base_bit))
        self.say(f"Functional comparison: {len(structural)} endpoints differ in structure, {len(definite)} in "
                 f"function on {WORDS} random patterns; {sum(proved[:endpoint_pairs])} of {endpoint_pairs} others "
                 f"and {sum(proved[endpoint_pairs:])} of {len(pairs) - endpoint_pairs} net pairs proved equal")

        # Endpoints that random patterns could not tell apart and ABC could not prove get a counterexample each
        unproved = [pair for pair, equal in zip(pairs[:endpoint_pairs], proved) if not equal]
        if unproved:
            found = self.add_counterexamples(base, unproved, "proof")
            self.say(f"Counterexamples for {found} of {len(unproved)} unproved endpoints added to the patterns")

    def simulate(self):
        self.mask = (1 << (WORDS + len(self.patterns))) - 1
        self.planned_words = {}
        self.base_words = Simulation(self.base, self.functions, self.patterns, self.planned_words)
        self.patched_words = Simulation(self.patched, self.functions, self.patterns)

    def add_counterexamples(self, netlist, pairs, folder, expand=None):
        found = 0
        for start in range(0, len(pairs), 64):
            for values in counterexamples(netlist, self.patched, pairs[start:start + 64],
                                          Path(self.arguments.work) / folder, expand=expand):
                if values is not None:
                    self.patterns.append(values)
                    found += 1
        self.simulate()
        return found

    # Rectification
    # Where the patched function of a changed endpoint differs from the base by what one net of its cone carries, as
    # when a register's hold path takes another register or a group of enable flops gets a new enable, the base
    # cells keep their places and the loads of that net in the cone (and of its complement) move to a net of the
    # wanted function: an existing one, a patched net built anew, or the complement of either. Nets near the endpoint
    # are tried first, and the cheapest replacement wins. On the random words, forcing the moved loads to 0 and to 1
    # gives the patterns where they decide the endpoints behind them and the value they need there. ABC proves every
    # change, and an endpoint that fails twice is left to the other methods.
    def rectify(self):
        self.original_base_data = dict(self.base_data)
        self.moves = []
        self.rectified = set()
        self.rectified_cells = set()
        self.planned = {}
        failures = collections.Counter()
        self.unrectifiable = set()
        for round_number in range(1, 9):
            self.find_moves()
            if not self.moves:
                return
            keys = sorted(self.rectified)
            pairs = [(self.patched_data[key], self.base_data[key]) for key in keys]
            proved = prove_pairs(self.base, self.patched, pairs, Path(self.arguments.work) / "rectify",
                                 expand=self.expansions())
            failed = [pair for pair, equal in zip(pairs, proved) if not equal]
            if not failed:
                self.say(f"Rectification: {len(self.moves)} loads moved, giving {len(keys)} endpoints their patched "
                         f"function (proved)")
                return
            failed_keys = {key for key, equal in zip(keys, proved) if not equal}
            failures.update(failed_keys)
            self.unrectifiable |= {key for key in failed_keys if failures[key] >= 2}
            found = self.add_counterexamples(self.base, failed, "rectify", self.expansions())
            self.undo_moves()
            self.simulate()
            # A round whose moves are not all proved is undone and tried again with the counterexamples; this is
            # no failure of the netlist change, which fails only after the eighth round or in its final check.
            self.say(f"Rectification round {round_number}: {len(failed)} of {len(keys)} endpoints not proved "
                     f"({', '.join(sorted(key[1] for key in failed_keys)[:3])}); moves undone, {found} "
                     f"counterexamples added for the next round")
        raise EcoError("rectification keeps failing its proof")

    def expansions(self):
        expand = {}
        for name, recipe in self.planned.items():
            kind, bit = recipe
            netlist = self.patched if kind in ("P", "PI") else self.base
            expand[name] = (netlist, bit, kind in ("PI", "BI"))
        return expand

    def undo_moves(self):
        for cell_name, pin, old_bit, _ in reversed(self.moves):
            self.base.cells[cell_name].pins[pin] = old_bit
        self.base_data = dict(self.original_base_data)
        for name in self.planned:
            cell = self.base.cells.pop(name)
            del self.base.driver[cell.pins["Y"]]
        self.moves = []
        self.planned = {}
        self.rectified = set()
        self.rectified_cells = set()

    def planned_net(self, recipe):
        """A base bit carrying a recipe's function: the bit itself, or the output of a planned cell."""
        if recipe[0] == "B":
            return recipe[1]
        if recipe[0] == "C":
            return recipe[1]
        for name, other in self.planned.items():
            if other == recipe:
                return self.base.cells[name].pins["Y"]
        name = f"+{len(self.planned)}"
        bit = ("planned", name)
        self.base.cells[name] = Cell(name, "ECO_PLANNED", {"Y": bit}, {"Y"})
        self.base.driver[bit] = (name, "Y")
        self.planned[name] = recipe
        kind, source_bit = recipe
        word = self.patched_words(source_bit) if kind in ("P", "PI") else self.base_words(source_bit)
        self.planned_words[f"M:{name}:Y"] = (~word & self.mask) if kind in ("PI", "BI") else word
        return bit

    def find_moves(self):
        base, patched = self.base, self.patched
        words = self.base_words
        mask = self.mask

        # Fan-out through buffers and the endpoint behind each load pin
        fanout = collections.defaultdict(list)
        for cell in base.cells.values():
            if cell.family in BUFFERS:
                continue
            for pin in cell.inputs():
                fanout[base.source(cell.pins[pin])].append((cell.name, pin))
        endpoint_at = {}
        for key in self.base_data:
            if key[0] == "D":
                endpoint_at[(self.base_registers[key[1]], "D")] = key
            elif key[0] in ("E", "M"):
                endpoint_at[(key[1], key[2])] = key

        def is_logic(cell):
            return not (cell.family in FLOPS or cell.family == "ICG" or is_macro(cell.type) or cell.family in TIES
                        or cell.family == "ECO_PLANNED")

        def region(cells):
            """Combinational cells behind the given ones in topological order, and the endpoints they reach."""
            order, reached, seen = [], set(), set(cells)
            stack = [(name, False) for name in cells]
            while stack:
                name, done = stack.pop()
                if done:
                    order.append(name)
                    continue
                stack.append((name, True))
                cell = base.cells[name]
                for pin in cell.outputs:
                    for load, load_pin in fanout.get(("G", name, pin), []):
                        if (load, load_pin) in endpoint_at:
                            reached.add(endpoint_at[(load, load_pin)])
                            continue
                        target = base.cells.get(load)
                        if target is None or not is_logic(target) or load in seen:
                            continue
                        seen.add(load)
                        stack.append((load, False))
            return order[::-1], reached

        def evaluate(order, forced):
            overrides = {}
            for name in order:
                cell = base.cells[name]
                inputs = {}
                for input_pin in cell.inputs():
                    if (name, input_pin) in forced:
                        inputs[input_pin] = forced[(name, input_pin)]
                        continue
                    source = base.source(cell.pins[input_pin])
                    inputs[input_pin] = overrides[source] if source in overrides else words(cell.pins[input_pin])
                for output in cell.outputs:
                    overrides[("G", name, output)] = self.functions[(cell.type, output)](inputs, mask)
            return overrides

        pin_of = {key: place for place, key in endpoint_at.items()}

        def endpoint_word(key, overrides, forced):
            pin = pin_of.get(key)
            if pin in forced:
                return forced[pin]
            source = base.source(self.base_data[key])
            return overrides[source] if source in overrides else words(self.base_data[key])

        # Existing base nets by word
        by_word = {}
        for cell in base.cells.values():
            if cell.family in BUFFERS or cell.family in TIES or cell.family == "ICG" or cell.name in self.planned:
                continue
            if cell.name in self.rectified_cells:
                continue
            for pin in sorted(cell.outputs):
                by_word.setdefault(words(cell.pins[pin]), cell.pins[pin])
        for port, bit in base.inputs.items():
            by_word.setdefault(words(bit), bit)

        # Cost of a patched net: the patched cells of its cone whose function the base lacks, each shared among the
        # changed endpoints whose cones hold it, so a new enable that many registers take costs each of them little.
        share = collections.Counter()
        for key in self.changed:
            share.update(fanin_cells(patched, [self.patched_data[key]]))
        needed_words = set()
        for name in share:
            cell = patched.cells[name]
            if is_logic(cell) and cell.family not in BUFFERS:
                needed_words.update(self.patched_words(cell.pins[pin]) for pin in cell.outputs)
        available = set()
        for cell in base.cells.values():
            if is_logic(cell) and cell.family not in BUFFERS and cell.name not in self.planned:
                for pin in cell.outputs:
                    available.add(self.base_function(cell.pins[pin]))
        cost_memo = {}

        def cost(bit):
            source = patched.source(bit)
            if source in cost_memo:
                return cost_memo[source]
            needed = set()
            stack = [source]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen or current[0] != "G":
                    continue
                seen.add(current)
                cell = patched.cells[current[1]]
                if not is_logic(cell):
                    continue
                if self.patched_function(cell.pins[current[2]]) in available:
                    continue
                needed.add(current)
                stack.extend(patched.source(cell.pins[pin]) for pin in cell.inputs())
            cost_memo[source] = sum(1.0 / max(share[name], 1) for _, name, _ in needed)
            return cost_memo[source]

        def complement(recipe):
            return {"B": "BI", "BI": "B", "P": "PI", "PI": "P"}[recipe[0]], recipe[1]

        wanted_keys = set(key for key in self.changed if key in self.base_data and key[0] != "O")
        fixed = fanin_cells(base, [bit for key, bit in self.base_data.items()
                                   if key in self.patched_data and key not in self.changed])
        volatile = fanin_cells(base, [self.base_data[key] for key in wanted_keys
                                      if key not in self.rectified]) - fixed
        for key in sorted(wanted_keys):
            if key in self.rectified or key in self.unrectifiable:
                continue

            # Replacements: patched nets of the cone and their complements, existing nets where the base has them
            options = {}

            def offer(word, entry):
                if word not in options or entry[0] < options[word][0]:
                    options[word] = entry

            target_bits = [self.patched_data[key]]
            cone = fanin_cells(patched, target_bits)
            for name in sorted(cone):
                cell = patched.cells[name]
                if cell.family in BUFFERS:
                    continue
                for pin in cell.outputs:
                    word = self.patched_words(cell.pins[pin])
                    inverse = ~word & mask
                    price = cost(cell.pins[pin])
                    offer(word, (0, ("B", by_word[word])) if word in by_word else (price, ("P", cell.pins[pin])))
                    offer(inverse, (0, ("B", by_word[inverse])) if inverse in by_word
                          else (price + 1.0 / max(share[name], 1), ("PI", cell.pins[pin])))
            for leaf_bit in self.patched_leaves(target_bits):
                word = self.patched_words(leaf_bit)
                offer(word, (0, ("B", by_word[word])) if word in by_word else (0, ("P", leaf_bit)))
            offer(0, (1, ("C", "0")))
            offer(mask, (1, ("C", "1")))

            # Nets of the base cone by distance from the endpoint
            sites = []
            frontier = [self.base_data[key]]
            visited = set()
            while frontier and len(sites) < RECTIFY_SITES:
                following = []
                for bit in frontier:
                    source = base.source(bit)
                    if source in visited or source[0] not in ("G", "P"):
                        continue
                    visited.add(source)
                    sites.append(source)
                    if source[0] == "G" and is_logic(base.cells[source[1]]):
                        cell = base.cells[source[1]]
                        following.extend(cell.pins[pin] for pin in cell.inputs())
                frontier = following
            cone_cells = fanin_cells(base, [self.base_data[key]])
            cone_words = {}
            for source in sites:
                if source[0] == "G":
                    cone_words.setdefault(words(base.cells[source[1]].pins[source[2]]), []).append(source)

            def movable(source):
                pins = []
                for cell_name, pin in fanout.get(source, []):
                    if (cell_name, pin) in endpoint_at:
                        if endpoint_at[(cell_name, pin)] == key:
                            pins.append((cell_name, pin))
                        continue
                    if cell_name in cone_cells and cell_name not in fixed and is_logic(base.cells[cell_name]):
                        pins.append((cell_name, pin))
                return pins

            def try_site(source, moved, opposite):
                """Cheapest replacement for the moved loads (and the complement for the opposite ones)."""
                cells = sorted({cell for cell, pin in moved + opposite if (cell, pin) not in endpoint_at})
                order, reached = region(cells)
                reached |= {endpoint_at[pin] for pin in moved + opposite if pin in endpoint_at}
                if any(other in self.patched_data and (other not in wanted_keys or other in self.unrectifiable)
                       for other in reached):
                    return None
                results = []
                for value in (0, mask):
                    forced = {pin: value for pin in moved}
                    forced.update({pin: ~value & mask for pin in opposite})
                    results.append((evaluate(order, forced), forced))
                care = required = 0
                for other in reached:
                    if other not in self.patched_data:
                        continue
                    goal = self.patched_words(self.patched_data[other])
                    zero = endpoint_word(other, *results[0])
                    one = endpoint_word(other, *results[1])
                    observed = zero ^ one
                    if (zero ^ goal) & ~observed & mask:
                        return None
                    need = (goal ^ zero) & observed
                    if (need ^ required) & observed & care:
                        return None
                    required |= need
                    care |= observed
                if not care:
                    return None
                inside = {("G", name, output) for name in order for output in base.cells[name].outputs}

                # A moved cell whose present function the patched netlist needs elsewhere costs a cell later.
                destroyed = sum(1 for name in cells
                                if any(words(base.cells[name].pins[output]) in needed_words
                                       for output in base.cells[name].outputs))
                chosen = None
                for word, (price, recipe) in options.items():
                    if (word ^ required) & care:
                        continue
                    if recipe[0] in ("B", "BI") and (base.source(recipe[1]) in inside
                                                     or base.source(recipe[1]) == source):
                        continue

                    # Moving the endpoint's own pin to a patched net built anew is the plain rebuild, which the
                    # matching in place may do with fewer cells.
                    if recipe[0] in ("P", "PI") and not opposite and all(pin in endpoint_at for pin in moved):
                        continue
                    total = price + destroyed
                    other_recipe = None
                    if opposite:
                        inverse = ~word & mask
                        if inverse in options and options[inverse][0] <= price + 1:
                            other_recipe = options[inverse][1]
                            total += options[inverse][0]
                        elif recipe[0] == "C":
                            other_recipe = ("C", "1" if recipe[1] == "0" else "0")
                            total += 1
                        else:
                            other_recipe = complement(recipe)
                            total += 1
                        if other_recipe[0] in ("B", "BI") and base.source(other_recipe[1]) in inside:
                            continue
                    risk = sum(1 for entry in (recipe, other_recipe) if entry is not None and entry[0] in ("B", "BI")
                               and base.source(entry[1])[0] == "G" and base.source(entry[1])[1] in volatile)
                    # A patched net that the base has may still need cells where that base net is itself changed,
                    # so an existing net is preferred at equal cost.
                    built = sum(1 for entry in (recipe, other_recipe) if entry is not None and entry[0] != "B")
                    candidate = (total, built, len(moved) + len(opposite), risk, sites.index(source), moved,
                                 opposite, recipe, other_recipe, order, reached)
                    if chosen is None or candidate[:5] < chosen[:5]:
                        chosen = candidate
                return chosen

            def try_pair(candidates):
                free = [(word, recipe) for word, (price, recipe) in options.items()
                        if price == 0 and recipe[0] == "B"]
                for first_index, first in enumerate(candidates):
                    first_pins = movable(first)
                    if not first_pins:
                        continue
                    for second in candidates[first_index + 1:]:
                        second_pins = movable(second)
                        if not second_pins or set(first_pins) & set(second_pins):
                            continue
                        cells = sorted({cell for cell, pin in first_pins + second_pins
                                        if (cell, pin) not in endpoint_at})
                        order, reached = region(cells)
                        reached |= {endpoint_at[pin] for pin in first_pins + second_pins if pin in endpoint_at}
                        if any(other in self.patched_data and (other not in wanted_keys
                                                               or other in self.unrectifiable)
                               for other in reached):
                            continue
                        goals = [(other, self.patched_words(self.patched_data[other])) for other in reached
                                 if other in self.patched_data]
                        table = {}
                        for one in (0, mask):
                            for two in (0, mask):
                                forced = {pin: one for pin in first_pins}
                                forced.update({pin: two for pin in second_pins})
                                overrides = evaluate(order, forced)
                                table[(one, two)] = [endpoint_word(other, overrides, forced) for other, _ in goals]
                        inside = {("G", name, output) for name in order for output in base.cells[name].outputs}
                        allowed = [(word, recipe) for word, recipe in free
                                   if base.source(recipe[1]) not in inside
                                   and base.source(recipe[1]) not in (first, second)]
                        for first_word, first_recipe in allowed:
                            care = required = 0
                            feasible = True
                            for index, (other, goal) in enumerate(goals):
                                low = (table[(0, 0)][index] & ~first_word) \
                                    | (table[(mask, 0)][index] & first_word)
                                high = (table[(0, mask)][index] & ~first_word) \
                                    | (table[(mask, mask)][index] & first_word)
                                observed = low ^ high
                                if (low ^ goal) & ~observed & mask:
                                    feasible = False
                                    break
                                need = (goal ^ low) & observed
                                if (need ^ required) & observed & care:
                                    feasible = False
                                    break
                                required |= need
                                care |= observed
                            if not feasible or not care:
                                continue
                            for second_word, second_recipe in allowed:
                                if (second_word ^ required) & care:
                                    continue
                                return ([(pin, first_recipe) for pin in first_pins]
                                        + [(pin, second_recipe) for pin in second_pins], order, reached)
                return None

            best = None
            for source in sites:
                site_bit = base.cells[source[1]].pins[source[2]] if source[0] == "G" else base.inputs[source[1]]
                moved = movable(source)
                if not moved:
                    continue
                opposite = []
                for other in cone_words.get(~words(site_bit) & mask, []):
                    opposite += movable(other)
                for variant in ([], opposite) if opposite else ([],):
                    candidate = try_site(source, moved, variant)
                    if candidate is not None and (best is None or candidate[:5] < best[:5]):
                        best = candidate
                if best is not None and best[:4] == (0, 0, 1, 0):
                    break
            # Two nets at once, each to an existing net, where no single net does without new cells, as when a field
            # of a register moves to another source in both lanes
            if best is None or best[0] > 0:
                pair = try_pair(sites[:RECTIFY_PAIRS])
                if pair is not None:
                    moves = pair
                    self.apply_moves(moves, evaluate, fanout, endpoint_at, words, mask)
                    continue
            if best is None:
                continue

            moved, opposite, recipe, other_recipe, order, reached = best[5:]
            moves = ([(pin, recipe) for pin in moved] + [(pin, other_recipe) for pin in opposite], order, reached)
            self.apply_moves(moves, evaluate, fanout, endpoint_at, words, mask)
        self.rectified_cells |= set(self.planned)

    def apply_moves(self, moves, evaluate, fanout, endpoint_at, words, mask):
        """Planned moves on the base netlist, with the words of the cells behind them brought up to date."""
        pins, order, reached = moves
        base = self.base
        forced = {}
        for (cell_name, pin), recipe in pins:
            bit = self.planned_net(recipe)
            cell = base.cells[cell_name]
            self.moves.append((cell_name, pin, cell.pins[pin], recipe))
            fanout[base.source(cell.pins[pin])].remove((cell_name, pin))
            cell.pins[pin] = bit
            fanout[base.source(bit)].append((cell_name, pin))
            forced[(cell_name, pin)] = words(bit)
            if (cell_name, pin) in endpoint_at:
                self.base_data[endpoint_at[(cell_name, pin)]] = bit
        words.memo.update(evaluate(order, forced))
        self.rectified |= {other for other in reached if other in self.patched_data}
        self.rectified_cells |= set(order)

    def patched_leaves(self, bits):
        """Register, port and macro leaves of patched cones, as patched bits."""
        leaves = []
        for name in fanin_cells(self.patched, bits):
            cell = self.patched.cells[name]
            for pin in cell.inputs():
                source = self.patched.source(cell.pins[pin])
                if source[0] == "P":
                    leaves.append(cell.pins[pin])
                elif source[0] == "G":
                    leaf = self.patched.cells[source[1]]
                    if leaf.family in FLOPS or is_macro(leaf.type):
                        leaves.append(cell.pins[pin])
        return leaves

    # Cells matched in place
    # Walking a changed cone of the patched netlist and the base cone of the same endpoint together, a base cell of
    # the same function at the same place is kept and only its differing inputs move. Cells in the cones of unchanged
    # or rectified endpoints are never altered, and what lies behind an altered cell is no longer reused.
    def pair_cells(self):
        base, patched = self.base, self.patched
        kept = [bit for key, bit in self.base_data.items()
                if key in self.patched_data and (key not in self.changed or key in self.rectified)]
        self.fixed = fanin_cells(base, kept)
        self.pair_of_base = {}
        self.pair_of_patched = {}
        self.alignment = {}
        self.tainted = fanout_cells(base, self.rectified_cells) | self.rectified_cells
        stack = [(self.patched_data[key], self.base_data[key]) for key in self.changed
                 if key in self.base_data and key not in self.rectified]
        while stack:
            patched_bit, base_bit = stack.pop()
            patched_source = patched.source(patched_bit)
            base_source = base.source(base_bit)
            if patched_source[0] != "G" or base_source[0] != "G":
                continue
            if self.patched_function(patched_bit) == self.function_after(base_bit):
                continue
            patched_cell = patched.cells[patched_source[1]]
            base_cell = base.cells[base_source[1]]
            if patched_cell.family != base_cell.family or self.patched_signature.leaf(patched_source) is not None:
                continue
            if len(patched_cell.outputs) != 1 or len(base_cell.outputs) != 1:
                continue
            if base_cell.name in self.fixed or base_cell.name in self.pair_of_base:
                continue
            if patched_cell.name in self.pair_of_patched:
                continue
            self.pair_of_base[base_cell.name] = patched_cell.name
            self.pair_of_patched[patched_cell.name] = base_cell.name
            patched_pins = {pin: self.patched_function(patched_cell.pins[pin]) for pin in patched_cell.inputs()}
            base_pins = {pin: self.function_after(base_cell.pins[pin]) for pin in base_cell.inputs()}
            mapping = pin_alignment(patched_cell.family, patched_pins, base_pins)
            self.alignment[patched_cell.name] = mapping
            for pin, base_pin in mapping.items():
                if patched_pins[pin] != base_pins[base_pin]:
                    stack.append((patched_cell.pins[pin], base_cell.pins[base_pin]))
        self.tainted = (fanout_cells(base, set(self.pair_of_base) | self.rectified_cells) | self.rectified_cells) \
            - set(self.pair_of_base)

        # Base nets that keep their function, by signature
        self.reuse = {}
        for cell in base.cells.values():
            if cell.family in BUFFERS or cell.family in TIES:
                continue
            if cell.name in self.pair_of_base or cell.name in self.tainted:
                continue
            for pin in sorted(cell.outputs):
                source = ("G", cell.name, pin)
                self.reuse.setdefault(self.base_function(cell.pins[pin]), source)
        for port, bit in base.inputs.items():
            self.reuse.setdefault(self.base_function(bit), ("P", port))
        for constant in ("0", "1"):
            self.reuse.setdefault(self.find("C" + constant), ("C", constant))
        self.say(f"Base cells matched to patched cells in place: {len(self.pair_of_base)}")

    def function_after(self, base_bit):
        source = self.base.source(base_bit)
        if source[0] == "G":
            if source[1] in self.pair_of_base:
                cell = self.patched.cells[self.pair_of_base[source[1]]]
                return self.patched_function(cell.pins[next(iter(cell.outputs))])
            if source[1] in self.tainted:
                return None
        return self.base_function(base_bit)

    # Database net that carries a patched net's function
    def realize(self, bit):
        patched = self.patched
        source = patched.source(bit)
        if source in self.realized:
            return self.realized[source]
        kind = source[0]
        if kind == "X":
            raise EcoError(f"patched net {bit} has no driver")
        if kind == "C":
            return ("C", source[1])
        if kind == "P":
            net = self.port_net(source[1])
            self.realized[source] = net
            return net
        cell = patched.cells[source[1]]
        if cell.family in FLOPS:
            key = register_key(cell.name)
            if key in self.new_flops:
                net = self.new_flops[key].findITerm("QN").getNet()
            else:
                net = self.base_net(("G", self.base_registers[key], source[2]))
            self.realized[source] = net
            return net
        if cell.family == "ICG":
            raise EcoError(f"the patched netlist reads clock gate {cell.name} as data")
        if is_macro(cell.type):
            net = self.base_net(source)
            self.realized[source] = net
            return net

        if cell.name in self.pair_of_patched:
            base_cell = self.base.cells[self.pair_of_patched[cell.name]]
            inst = self.start.insts[base_cell.name]
            net = inst.findITerm(source[2]).getNet()
            self.realized[source] = net
            for pin, base_pin in self.alignment[cell.name].items():
                wanted = self.patched_function(cell.pins[pin])
                if self.function_after(base_cell.pins[base_pin]) == wanted:
                    continue
                self.drive(inst.findITerm(base_pin), self.realize(cell.pins[pin]), f"input of {cell.name}")
            return net

        function = self.patched_function(bit)
        if function in self.reuse:
            net = self.base_net(self.reuse[function])
            if not isinstance(net, tuple):
                self.realized[source] = net
            return net

        merged = self.collapse(cell, source[2])
        if merged is not None:
            master, output, connections, names = merged
            inst = self.new_inst(master, self.unique("inst"), " + ".join(names))
        else:
            output, connections = source[2], {pin: cell.pins[pin] for pin in cell.inputs()}
            inst = self.new_inst(cell.type, self.unique("inst"), cell.name)
        net = self.new_net()
        inst.findITerm(output).connect(net)
        self.realized[source] = net
        for pin, input_bit in connections.items():
            target = self.realize(input_bit)
            if isinstance(target, tuple):
                target = self.tie(target[1], f"{inst.getName()}/{pin}")
            inst.findITerm(pin).connect(target)
            self.touch(target)
        return net

    # A new cell takes in the new cells that drive only it, as long as one library cell computes the result. The
    # synthesis maps for speed and often uses two cells where one does, as AND2 into AO21 for an AO22.
    def collapse(self, cell, pin):
        patched = self.patched
        if len(cell.outputs) != 1 or cell.family in BUFFERS or cell.family in TIES or cell.family in FLOPS:
            return None

        def absorbable(bit):
            source = patched.source(bit)
            if source[0] != "G" or source in self.realized or patched.driver.get(bit) != (source[1], source[2]):
                return None
            inner = patched.cells[source[1]]
            loads = patched.loads.get(bit, [])
            if (inner.family in FLOPS or inner.family in BUFFERS or inner.family in TIES or inner.family == "ICG"
                    or is_macro(inner.type) or len(inner.outputs) != 1 or len(loads) != 1
                    or loads[0][0] not in members or inner.name in self.pair_of_patched
                    or self.patched_function(bit) in self.reuse):
                return None
            return inner

        members = {cell.name}
        inputs = {input_pin: patched.source(cell.pins[input_pin]) for input_pin in cell.inputs()}
        cells = [(cell, pin, inputs)]
        leaves = list(dict.fromkeys(inputs.values()))
        bits = {}
        for input_pin in cell.inputs():
            bits.setdefault(patched.source(cell.pins[input_pin]), cell.pins[input_pin])
        best = None
        changed = True
        while changed:
            changed = False
            for leaf in list(leaves):
                inner = absorbable(bits[leaf]) if leaf in bits else None
                if inner is None:
                    continue
                inner_inputs = {input_pin: patched.source(inner.pins[input_pin]) for input_pin in inner.inputs()}
                trial = [item for item in leaves if item != leaf]
                trial += [item for item in dict.fromkeys(inner_inputs.values()) if item not in trial]
                if len(trial) > COLLAPSE_INPUTS:
                    continue
                order = [(inner, leaf[2], inner_inputs)] + cells
                table = truth_table(order, trial, ("G", cell.name, pin))
                found = single_cells().get((len(trial), table))
                if found is None:
                    continue
                cells, leaves = order, trial
                for input_pin in inner.inputs():
                    bits.setdefault(inner_inputs[input_pin], inner.pins[input_pin])
                members.add(inner.name)
                best = found
                changed = True
                break
        if best is None:
            return None
        master, output, order = best
        connections = {input_pin: bits[leaf] for input_pin, leaf in zip(order, leaves)}
        return master, output, connections, [item[0].name for item in cells[::-1]]

    def recipe_net(self, recipe):
        kind, bit = recipe
        if kind == "C":
            return ("C", bit)
        if kind in ("B", "BI"):
            net = self.base_net(self.base.source(bit))
        else:
            net = self.realize(bit)
        if kind in ("BI", "PI"):
            net = self.inverted(net)
        return net

    def inverted(self, net):
        if isinstance(net, tuple):
            return ("C", "1" if net[1] == "0" else "0")
        if not hasattr(self, "inverters"):
            self.inverters = {}
        if net.getId() not in self.inverters:
            inst = self.new_inst("INVx1_ASAP7_75t_L", self.unique("inst"), f"complement of {net.getName()}")
            output = self.new_net()
            inst.findITerm("A").connect(net)
            inst.findITerm("Y").connect(output)
            self.touch(net)
            self.inverters[net.getId()] = output
        return self.inverters[net.getId()]

    def endpoint_pin(self, key):
        kind = key[0]
        if kind == "D":
            if key[1] in self.new_flops:
                return self.new_flops[key[1]].findITerm("D")
            return self.start.insts[self.base_registers[key[1]]].findITerm("D")
        if kind in ("E", "M"):
            return self.start.insts[key[1]].findITerm(key[2])
        return None

    def apply(self):
        # New flops, as scan flops of the layout's kind
        self.new_flops = {}
        for key in self.new_registers:
            name = self.patched_registers[key]
            cell = self.patched.cells[name]
            match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(S?L)$", cell.type)
            if not match:
                raise EcoError(f"new register {name} is a {cell.type}, which has no scan twin here")
            if self.block.findInst(escaped(name)) is not None:
                raise EcoError(f"new register {name} is named like an existing instance")
            inst = self.new_inst(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", escaped(name), name)
            inst.findITerm("QN").connect(self.new_net())
            self.new_flops[key] = inst

        for cell_name, pin, _, recipe in self.moves:
            self.drive(self.start.insts[cell_name].findITerm(pin), self.recipe_net(recipe), "rectification")

        # Changed endpoints
        self.method = {}
        for key in self.changed:
            if key in self.rectified:
                self.method[key] = "rectified"
                continue
            bit = self.patched_data[key]
            before = len(self.added)
            if self.mend_with_gate(key):
                continue
            target = self.realize(bit)
            if key not in self.base_data:
                self.method[key] = "new"
            elif len(self.added) > before:
                self.method[key] = f"{len(self.added) - before} cells"
            else:
                self.method[key] = "in place" if self.patched.source(bit)[1] in self.pair_of_patched else "reconnected"
            if key[0] == "O":
                self.drive_port(key[1], target)
                continue
            iterm = self.endpoint_pin(key)
            if iterm is None:
                raise EcoError(f"no database pin for endpoint {key}")
            if key[0] == "D" and key[1] in self.new_flops:
                if isinstance(target, tuple):
                    target = self.tie(target[1], key[1])
                iterm.connect(target)
                self.touch(target)
            else:
                self.drive(iterm, target, f"endpoint {key[1]}")
        for name in sorted(self.pair_of_patched):
            cell = self.patched.cells[name]
            self.realize(cell.pins[next(iter(cell.outputs))])

    # An endpoint whose patched function is its present one combined with one other net (f = g | x, g & x or
    # g ^ x, x possibly inverted) keeps its cone and gets one gate in front of its pin, where the random words show
    # it and ABC proves it. The words alone can match a wrong net: on ECO 1's mended base the fit's clock gate enable
    # is 1 on every random word but one counterexample, and a reset net of the same value there matched as well as
    # the new compare_busy flop (run 037). So every net that the words match is proved, cheapest first, and the
    # cheapest proved one is taken; with none proved the endpoint is left to the other methods.
    def mend_with_gate(self, key):
        if key[0] not in ("D", "E") or key not in self.base_data or key[1] in self.new_flops:
            return False
        base_bit = self.base_data[key]
        cone = fanin_cells(self.base, [base_bit])
        if cone & (set(self.pair_of_base) | self.tainted) or any(name.startswith("+") for name in cone):
            return False
        mask = self.mask
        wanted = self.patched_words(self.patched_data[key])
        present = self.base_words(base_bit)
        gates = (("OR2x2_ASAP7_75t_L", False, lambda x: present | x),
                 ("AND2x2_ASAP7_75t_L", False, lambda x: present & x),
                 ("XOR2x1_ASAP7_75t_L", False, lambda x: present ^ x),
                 ("OR2x2_ASAP7_75t_L", True, lambda x: present | (~x & mask)),
                 ("AND2x2_ASAP7_75t_L", True, lambda x: present & ~x))
        matches = []
        patched = self.patched
        names = fanin_cells(patched, [self.patched_data[key]])
        sources = {("G", name, pin) for name in names for pin in patched.cells[name].outputs
                   if patched.cells[name].family not in BUFFERS}
        sources |= {patched.source(bit) for bit in self.patched_leaves([self.patched_data[key]])}
        for source in sorted(sources, key=str):
            if source[0] == "G":
                cell = patched.cells[source[1]]
                bit = cell.pins[source[2]]
            else:
                bit = patched.inputs[source[1]]
            word = self.patched_words(bit)
            for master, invert, combine in gates:
                if combine(word) != wanted:
                    continue
                cost = self.creation_cost(bit, set()) + invert
                if cost < 4:
                    matches.append((cost, len(matches), master, invert, bit))
        if not matches:
            return False
        matches.sort(key=lambda match: match[:2])
        self.gate_proofs = getattr(self, "gate_proofs", 0) + 1
        proved = prove_gates(self.base, patched,
                             [(self.patched_data[key], base_bit, bit, master, invert)
                              for _, _, master, invert, bit in matches],
                             Path(self.arguments.work) / "gate" / str(self.gate_proofs), self.expansions())
        chosen = [match for match, equal in zip(matches, proved) if equal]
        if len(matches) > 1 or not chosen:
            self.say(f"One gate for {key[1]}: {len(matches)} nets match on the words, {len(chosen)} proved")
        if not chosen:
            return False
        _, _, master, invert, bit = chosen[0]
        iterm = self.endpoint_pin(key)
        point = self.attach_point(iterm)
        present_net = point.getNet()
        other = self.realize(bit)
        if isinstance(other, tuple):
            return False
        if invert:
            other = self.inverted(other)
        inst = self.new_inst(master, self.unique("inst"), f"{key[1]} with {patched.source(bit)[1]}")
        net = self.new_net()
        inst.findITerm("Y").connect(net)
        inst.findITerm("A").connect(present_net)
        inst.findITerm("B").connect(other)
        self.touch(present_net)
        self.touch(other)
        self.drive(iterm, net, f"endpoint {key[1]}")
        self.method[key] = f"one gate ({master.split('_')[0]})"
        return True

    def creation_cost(self, bit, seen, limit=8):
        """New cells that realizing a patched net would take, counted up to the limit."""
        source = self.patched.source(bit)
        if source in seen or source in self.realized or source[0] != "G":
            return 0
        seen.add(source)
        cell = self.patched.cells[source[1]]
        if (cell.family in FLOPS or cell.family == "ICG" or is_macro(cell.type) or cell.name in self.pair_of_patched
                or self.patched_function(bit) in self.reuse):
            return 0
        cost = 1
        for pin in cell.inputs():
            if cost >= limit:
                break
            cost += self.creation_cost(cell.pins[pin], seen, limit - cost)
        return cost

    def drive_port(self, port, target):
        bterm = self.block.findBTerm(port)
        net = bterm.getNet()
        if isinstance(target, tuple):
            target = self.tie(target[1], port)
        if database_source(net) == database_source(target):
            return
        driver = driver_iterm(net)
        if driver is not None and load_count(net) == 1 and \
                family(driver.getInst().getMaster().getName()) in BUFFERS:
            self.drive(driver.getInst().findITerm("A"), target, f"port {port}")
            return
        self.touch(net)
        bterm.disconnect()
        bterm.connect(target)
        self.touch(target)

        # A net left behind with the port's name would be written out as the port bit itself.
        if net.getITerms():
            net.rename(self.unique("net"))
        self.rewired.append((f"port {port}", port, net.getName(), target.getName()))

    # Removal of what drives nothing
    def protected(self, inst):
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or family(name) in FLOPS or family(name) == "ICG" or PHYSICAL.match(name):
            return True
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() == "CLOCK":
                return True
        return inst.getName().startswith(("scan_en", "clkbuf", "clkload", "sram_clock", "delaybuf"))

    def sweep(self):
        work = sorted(self.touched)
        removed = 0
        while work:
            net = self.live_net(work.pop())
            if net is None:
                continue
            if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
                continue
            if load_count(net) > 0:
                continue
            driver = driver_iterm(net)
            if driver is None:
                if not net.getITerms() and not net.getBTerms():
                    odb.dbNet_destroy(net)
                continue
            inst = driver.getInst()
            if self.protected(inst):
                continue
            if any(load_count(iterm.getNet()) for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None):
                continue
            inputs = [iterm.getNet() for iterm in inst.getITerms()
                      if iterm.getNet() is not None and not iterm.isOutputSignal()
                      and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
            outputs = [iterm.getNet() for iterm in inst.getITerms()
                       if iterm.getNet() is not None and iterm.isOutputSignal()]
            name = inst.getName()
            if name in self.placed_new:
                raise EcoError(f"new cell {name} drives nothing")
            self.removed.append((name, inst.getMaster().getName()))
            for input_net in inputs:
                self.touch(input_net)
            work.extend(input_net.getId() for input_net in inputs)
            odb.dbInst_destroy(inst)
            for output_net in outputs:
                odb.dbNet_destroy(output_net)
            removed += 1
        return removed

    # Scan chains
    def read_chains(self):
        self.chains = collections.OrderedDict()
        for number, line in enumerate(Path(self.arguments.chains).read_text().splitlines(), 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                raise EcoError(f"{self.arguments.chains} line {number}: expected a chain number and a flop")
            self.chains.setdefault(int(fields[0]), []).append(fields[1])
        listed = collections.Counter(name for chain in self.chains.values() for name in chain)
        flops = {inst.getName() for inst in self.block.getInsts() if family(inst.getMaster().getName()) == "SDFH"}
        if set(listed) != flops or max(listed.values()) > 1:
            raise EcoError(f"{self.arguments.chains} does not list every scan flop of the database exactly once")
        self.original_lengths = {index: len(chain) for index, chain in self.chains.items()}

    def remove_flops(self):
        for key in self.removed_registers:
            name = self.base_registers[key]
            inst = self.start.insts[name]
            for pin in ("D", "CLK", "SE"):
                iterm = inst.findITerm(pin)
                if iterm.getNet() is not None:
                    self.touch(iterm.getNet())
                    iterm.disconnect()
        self.sweep()
        for key in self.removed_registers:
            name = self.base_registers[key]
            inst = self.start.insts[name]
            output = inst.findITerm("QN").getNet()
            scan_in = inst.findITerm("SI").getNet()
            loads = [iterm for iterm in output.getITerms() if iterm.isInputSignal()]

            # A kept cell may still read the register where its endpoints were proved not to depend on it. Such
            # pins are tied low, and the check of the result proves the endpoints again.
            readers = [iterm for iterm in loads if not self.scan_path(iterm)]
            if readers:
                low = self.tie("0", f"readers of removed register {name}")
                for iterm in readers:
                    iterm.disconnect()
                    iterm.connect(low)
                    self.rewired.append((f"reader of removed register {name}",
                                         f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
                                         output.getName(), low.getName()))
                loads = [iterm for iterm in loads if iterm not in readers]
            for bterm in output.getBTerms():
                if not SCAN_PORTS.match(bterm.getName()):
                    raise EcoError(f"removed register {name} still drives port {bterm.getName()}")
            for iterm in loads:
                iterm.disconnect()
                iterm.connect(scan_in)
            for bterm in list(output.getBTerms()):
                bterm.disconnect()
                bterm.connect(scan_in)
            self.touch(scan_in)
            inst.findITerm("SI").disconnect()
            self.removed.append((inst.getName(), inst.getMaster().getName()))
            self.scan_edits.append(f"{inst.getName()} taken out of chain {self.chain_of(inst.getName())}")
            chain = self.chains[self.chain_of(inst.getName())]
            chain.remove(inst.getName())
            odb.dbInst_destroy(inst)
            odb.dbNet_destroy(output)
            del self.start.insts[name]
        self.sweep()

    def scan_path(self, iterm):
        if iterm.getMTerm().getName() == "SI" and family(iterm.getInst().getMaster().getName()) == "SDFH":
            return True
        inst = iterm.getInst()
        if family(inst.getMaster().getName()) not in BUFFERS:
            return False
        net = inst.findITerm("Y").getNet()
        if net is None:
            return True
        if any(not SCAN_PORTS.match(bterm.getName()) for bterm in net.getBTerms()):
            return False
        return all(self.scan_path(load) for load in net.getITerms() if load.isInputSignal())

    def chain_of(self, name):
        for index, chain in self.chains.items():
            if name in chain:
                return index
        return None

    # Placement at the centroid of the connected pins, clock and scan-enable nets aside
    def place_new(self):
        core = self.block.getCoreArea()
        estimate = {}
        neighbours = {}
        for name, inst in self.placed_new.items():
            pins = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                    continue
                if net.getName().startswith("scan_en"):
                    continue
                for other in net.getITerms():
                    if other.getInst().getName() != name:
                        pins.append(other.getInst())
                for bterm in net.getBTerms():
                    box = bterm.getBBox()
                    pins.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            neighbours[name] = pins
        for _ in range(30):
            for name, pins in neighbours.items():
                points = []
                for pin in pins:
                    if isinstance(pin, tuple):
                        points.append(pin)
                    elif pin.getName() in self.placed_new:
                        if pin.getName() in estimate:
                            points.append(estimate[pin.getName()])
                    elif pin.getPlacementStatus() not in ("NONE", "UNPLACED"):
                        points.append(center(pin))
                if points:
                    estimate[name] = (sum(x for x, _ in points) // len(points),
                                      sum(y for _, y in points) // len(points))
        for name, inst in self.placed_new.items():
            if name not in estimate:
                raise EcoError(f"new cell {name} has no placed neighbour")
            x, y = estimate[name]
            box = inst.getMaster()
            x = min(max(x - box.getWidth() // 2, core.xMin()), core.xMax() - box.getWidth())
            y = min(max(y - box.getHeight() // 2, core.yMin()), core.yMax() - box.getHeight())
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
        self.estimate = {name: inst.getLocation() for name, inst in self.placed_new.items()}

    # Buffers for the new loads of existing nets
    # Each buffer takes the driver's threshold voltage, sits at the centroid of its loads and is sized with the other
    # new drivers.
    def buffer_new_loads(self):
        self.load_buffers = []
        pin_caps = drive_tables()[0]
        core = self.block.getCoreArea()
        for net in self.touched_nets():
            if net.isSpecial() or net.getSigType() != "SIGNAL":
                continue
            if self.start_names.get(net.getId()) != net.getName():
                continue
            loads = [iterm for iterm in net.getITerms()
                     if iterm.isInputSignal() and iterm.getInst().getName() in self.placed_new]
            if len(loads) <= NEW_LOADS_PER_NET:
                continue
            load = self.net_load(net)
            if load is None:
                continue
            pins = sum(pin_caps[(iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())]
                       for iterm in loads)
            if pins <= NEW_LOAD_SHARE * load:
                continue

            driver = driver_iterm(net)
            match = CELL_NAME.match(driver.getInst().getMaster().getName()) if driver is not None else None
            vt = match.group(4) if match else "L"
            name = self.unique("inst")
            buffer = self.new_inst(f"BUFx2_ASAP7_75t_{vt}", name, f"buffer for the new loads of {net.getName()}")
            buffered = self.new_net()
            points = [center(iterm.getInst()) for iterm in loads]
            for iterm in loads:
                iterm.disconnect()
                iterm.connect(buffered)
            buffer.findITerm("A").connect(net)
            buffer.findITerm("Y").connect(buffered)
            self.touch(net)
            self.touch(buffered)
            width, height = buffer.getMaster().getWidth(), buffer.getMaster().getHeight()
            x = sum(x for x, _ in points) // len(points) - width // 2
            y = sum(y for _, y in points) // len(points) - height // 2
            buffer.setLocation(min(max(x, core.xMin()), core.xMax() - width),
                               min(max(y, core.yMin()), core.yMax() - height))
            buffer.setPlacementStatus("PLACED")
            self.estimate[name] = buffer.getLocation()
            self.load_buffers.append((net.getName(), len(loads), pins, load, self.net_load(net), name))
        if self.load_buffers:
            self.say(f"Buffers for the new loads of {len(self.load_buffers)} existing nets")

    # Sizing of new drivers
    # Synthesis picks a drive without knowing the load. A new cell that takes over a buffered net of the layout
    # would otherwise drive its loads through the smallest size. Each new logic cell gets the smallest drive of its
    # family and threshold voltage, at least the synthesized one, whose output transition meets SIZING_TARGET_PS;
    # where even the strongest does not, one buffer, sized the same way, drives the loads. Flops and constant cells
    # keep their size.
    def variants(self, master_name, pin):
        match = CELL_NAME.match(master_name)
        transitions = drive_tables()[1]
        pins = {mterm.getName() for mterm in self.db.findMaster(master_name).getMTerms()}
        found = []
        for library in self.db.getLibs():
            for master in library.getMasters():
                name = master.getName()
                other = CELL_NAME.match(name)
                if other is None or other.group(1) != match.group(1) or other.group(4) != match.group(4):
                    continue
                if name != master_name and DONT_USE.search(name):
                    continue
                if (name, pin) not in transitions or {mterm.getName() for mterm in master.getMTerms()} != pins:
                    continue
                found.append((float(other.group(2).replace("p", ".")), master.getWidth(), name))
        # Never below the synthesized drive, which may have been chosen for speed
        own = float(match.group(2).replace("p", "."))
        return [name for drive, _, name in sorted(found) if drive >= own]

    def net_load(self, net):
        pin_caps = drive_tables()[0]
        load = 0.0
        points = []
        for iterm in net.getITerms():
            points.append(center(iterm.getInst()))
            if not iterm.isInputSignal():
                continue
            key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
            if is_macro(key[0]):
                return None
            if key not in pin_caps:
                raise EcoError(f"no input capacitance for {key[0]}/{key[1]} at the slow corner")
            load += pin_caps[key]
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            load += 4.0  # set_load of the modes' SDC on every output
        if points:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            load += (max(xs) - min(xs) + max(ys) - min(ys)) / self.dbu * WIRE_CAP_FF_PER_UM
        return load

    def choose_drive(self, master_name, pin, load):
        sizes = self.variants(master_name, pin)
        if not sizes:
            raise EcoError(f"no drive variants of {master_name}")
        for name in sizes:
            if output_transition(name, pin, load) <= SIZING_TARGET_PS:
                return name, True
        return sizes[-1], False

    def size_new_drivers(self):
        self.sized = []
        for name, master_name, what in list(self.added):
            inst = self.placed_new[name]
            kind = family(master_name)
            if kind in FLOPS or kind in TIES or kind == "ICG":
                continue
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            if len(outputs) != 1:
                continue
            pin = outputs[0].getMTerm().getName()
            net = outputs[0].getNet()
            load = self.net_load(net)
            if load is None:
                # An SRAM input: the macros' views give pin loads in other units, and repair sizes these.
                self.sized.append((name, master_name, master_name, 0.0, "-", "not sized, drives a macro"))
                continue
            chosen, meets = self.choose_drive(master_name, pin, load)
            buffer_name = None
            if not meets and not net.getBTerms():
                # One buffer at the loads' centroid drives them all, and the cell drives the buffer.
                loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
                points = [center(iterm.getInst()) for iterm in loads]
                vt = CELL_NAME.match(master_name).group(4)
                buffer_master, meets = self.choose_drive(f"BUFx2_ASAP7_75t_{vt}", "Y", load)
                buffer_name = self.unique("inst")
                buffer = self.new_inst(buffer_master, buffer_name, f"buffer for the loads of {name}")
                buffered = self.new_net()
                for iterm in loads:
                    iterm.disconnect()
                    iterm.connect(buffered)
                buffer.findITerm("Y").connect(buffered)
                buffer.findITerm("A").connect(net)
                self.touch(buffered)
                self.touch(net)
                x = sum(x for x, _ in points) // len(points) - buffer.getMaster().getWidth() // 2
                y = sum(y for _, y in points) // len(points) - buffer.getMaster().getHeight() // 2
                core = self.block.getCoreArea()
                x = min(max(x, core.xMin()), core.xMax() - buffer.getMaster().getWidth())
                y = min(max(y, core.yMin()), core.yMax() - buffer.getMaster().getHeight())
                buffer.setLocation(x, y)
                buffer.setPlacementStatus("PLACED")
                self.estimate[buffer_name] = buffer.getLocation()
                chosen, _ = self.choose_drive(master_name, pin, self.net_load(net))
            if chosen != master_name:
                if not inst.swapMaster(self.db.findMaster(chosen)):
                    raise EcoError(f"cannot give {name} the cell {chosen}")
                self.added = [(n, chosen if n == name else m, w) for n, m, w in self.added]
            if chosen != master_name or buffer_name:
                self.sized.append((name, master_name, chosen, load, buffer_name or "-",
                                   "meets" if meets else "over the target"))

    def connect_new_flops(self):
        # Flops of the database by clock source, and chains by clock port
        clock_of = {}
        flops = []
        for inst in self.block.getInsts():
            if family(inst.getMaster().getName()) != "SDFH" or inst.getName() in self.placed_new:
                continue
            net = inst.findITerm("CLK").getNet()
            if net.getId() not in clock_of:
                clock_of[net.getId()] = self.start.clock_source(net.getId())
            flops.append((inst, clock_of[net.getId()]))
        position = {inst.getName(): center(inst) for inst, _ in flops}
        domains = {}
        for index, chain in self.chains.items():
            roots = {self.root_port(self.block.findInst(name)) for name in chain}
            if len(roots) != 1:
                raise EcoError(f"chain {index} mixes clock ports {sorted(roots)}")
            domains[index] = roots.pop()

        targets = [(key, self.new_flops[key]) for key in self.new_registers]
        targets += [(key, self.start.insts[self.base_registers[key]]) for key in self.reclocked]
        self.flop_report = []
        self.leaf_pulls = []
        runs = {}
        for key, inst in targets:
            # Leaf net of the nearest flop on the same clock gate or port, so the tree gains no buffer
            source = self.patched.clock_source(self.patched_clocks[("CK", key)])
            wanted = (source[0], source[1])
            x, y = center(inst)
            best = None
            for other, other_source in flops:
                if (other_source[0], plain(other_source[1])) != wanted or other_source[2] % 2 != source[2] % 2:
                    continue
                ox, oy = position[other.getName()]
                distance = abs(ox - x) + abs(oy - y)
                if best is None or distance < best[0]:
                    best = (distance, other)
            if best is None:
                raise EcoError(f"no clock leaf of {wanted[1]} in the database for register {key}")
            leaf = best[1].findITerm("CLK").getNet()
            clock_pin = inst.findITerm("CLK")
            if clock_pin.getNet() is not None:
                self.clock_touched.add(clock_pin.getNet().getName())
                clock_pin.disconnect()
            clock_pin.connect(leaf)
            self.clock_touched.add(leaf.getName())
            if key in self.reclocked:
                self.flop_report.append((inst.getName(), wanted[1], leaf.getName(), "-", "-", "reclocked"))
                continue
            self.pull_to_leaf(inst, leaf)

            root = wanted[1] if wanted[0] == "P" else self.root_port(self.block.findInst(escaped(wanted[1])))
            runs.setdefault(root, []).append((inst, wanted[1], leaf.getName()))

        # The new flops of each clock port join one chain as a single run, so that only the run's two ends meet
        # existing registers (each such scan path between clock leaves may need hold buffers). The run goes into one
        # of the port's shortest chains, so the chains stay within one run of each other.
        for root in sorted(runs):
            members = runs[root]
            lengths = sorted({len(chain) for index, chain in self.chains.items() if domains[index] == root})
            if not lengths:
                raise EcoError(f"no scan chain of clock port {root} for {len(members)} new flops")
            order = self.run_order([inst for inst, _, _ in members])
            first, last = center(order[0]), center(order[-1])
            best = None
            for length in lengths:
                candidates = [index for index, chain in self.chains.items()
                              if domains[index] == root and len(chain) == length]
                best = self.best_splice(candidates, position, first, last)
                if best is not None:
                    break
            if best is None:
                raise EcoError(f"no place in the chains of clock port {root} for the new flops")
            _, chain_index, position_index, forward = best
            chain = self.chains[chain_index]
            run = order if forward else order[::-1]
            predecessor, successor = chain[position_index - 1], chain[position_index]
            successor_inst = self.block.findInst(successor)
            scan_input = successor_inst.findITerm("SI")
            previous = scan_input.getNet()
            scan_input.disconnect()
            self.touch(previous)
            details = {inst.getName(): (clock, leaf) for inst, clock, leaf in members}
            for offset, inst in enumerate(run):
                # Scan enable of the nearest existing flop, so that each region's scan-enable driver keeps its loads
                x, y = center(inst)
                nearest = min((name for name in position if not SPLICE_EXCLUDED.match(name)),
                              key=lambda name: (abs(position[name][0] - x) + abs(position[name][1] - y), name))
                enable = self.block.findInst(nearest).findITerm("SE").getNet()
                inst.findITerm("SE").connect(enable)
                self.touch(enable)
                inst.findITerm("SI").connect(previous)
                previous = inst.findITerm("QN").getNet()
                self.touch(previous)
                chain.insert(position_index + offset, inst.getName())
                before = predecessor if offset == 0 else run[offset - 1].getName()
                clock, leaf = details[inst.getName()]
                self.flop_report.append((inst.getName(), clock, leaf, enable.getName(),
                                         f"{chain_index} ({len(chain)})", f"after {before}"))
            scan_input.connect(previous)
            self.scan_edits.append(f"{len(run)} flops into chain {chain_index} as one run between {predecessor} and "
                                   f"{successor}: {run[0].getName()} ... {run[-1].getName()}, "
                                   f"{best[0] / self.dbu:.1f} um of added scan wire at the ends")

    # A new flop farther than LEAF_REACH_UM from its leaf's driver moves toward the driver until it is that far, so
    # that the leaf's wire stays as short as the tree builder's own leaves (whose sinks lie within about 10 um of their
    # driver). In run 026 ECO 1's flops sat 20 to 50 um from u_fit's leaf 15 driver, whose clock pins then reached
    # 73 ps at TT against the 60 ps limit; with the flops moved to 12 um the placement estimate fell from 63 to 37 ps.
    # Legalization then finds them a free site.
    def pull_to_leaf(self, inst, leaf):
        driver = driver_iterm(leaf)
        if driver is None:
            raise EcoError(f"clock leaf {leaf.getName()} has no driver")
        dx, dy = center(driver.getInst())
        x, y = center(inst)
        distance = abs(x - dx) + abs(y - dy)
        reach = LEAF_REACH_UM * self.dbu
        if distance <= reach:
            return
        scale = reach / distance
        nx, ny = int(dx + (x - dx) * scale), int(dy + (y - dy) * scale)
        box = inst.getMaster()
        inst.setLocation(nx - box.getWidth() // 2, ny - box.getHeight() // 2)
        self.estimate[inst.getName()] = inst.getLocation()
        self.leaf_pulls.append((inst.getName(), leaf.getName(), distance / self.dbu))

    # Link of the given chains where a run from first to last (either way round) adds the least scan wire, between
    # two registers that are neither pass-through stages nor a synchronizer's stages
    def best_splice(self, candidates, position, first, last):
        best = None
        for index in candidates:
            chain = self.chains[index]
            for position_index in range(1, len(chain)):
                predecessor, successor = chain[position_index - 1], chain[position_index]
                if SPLICE_EXCLUDED.match(predecessor) or SPLICE_EXCLUDED.match(successor):
                    continue
                if self.synchronizer_link(chain, position_index):
                    continue
                p, q = position[predecessor], position[successor]
                for forward in (True, False):
                    a, b = (first, last) if forward else (last, first)
                    cost = (abs(p[0] - a[0]) + abs(p[1] - a[1]) + abs(b[0] - q[0]) + abs(b[1] - q[1])
                            - abs(p[0] - q[0]) - abs(p[1] - q[1]))
                    if best is None or cost < best[0]:
                        best = (cost, index, position_index, forward)
        return best

    # Order of a run of new flops: nearest neighbour from the flop farthest from their centroid, so that
    # consecutive flops sit close together (mostly on one clock leaf).
    def run_order(self, insts):
        points = {inst.getName(): center(inst) for inst in insts}
        cx = sum(x for x, _ in points.values()) / len(points)
        cy = sum(y for _, y in points.values()) / len(points)
        remaining = sorted(points)
        current = max(remaining, key=lambda name: (abs(points[name][0] - cx) + abs(points[name][1] - cy), name))
        order = [current]
        remaining.remove(current)
        while remaining:
            x, y = points[current]
            current = min(remaining, key=lambda name: (abs(points[name][0] - x) + abs(points[name][1] - y), name))
            order.append(current)
            remaining.remove(current)
        by_name = {inst.getName(): inst for inst in insts}
        return [by_name[name] for name in order]

    def root_port(self, inst):
        net = inst.findITerm("CLK").getNet()
        source = self.start.clock_source(net.getId())
        while source[0] == "G":
            gate = self.block.findInst(escaped(source[1]))
            source = self.start.clock_source(gate.findITerm("CLK").getNet().getId())
        if source[0] != "P":
            raise EcoError(f"clock of {inst.getName()} does not come from a port ({source})")
        return source[1]

    # A new flop goes in front of the nearest flop, but never between two synchronizer stages, so every stage
    # but the last keeps feeding only the next one.
    def splice_point(self, chain, name):
        position_index = chain.index(name)
        for offset in range(len(chain)):
            for candidate in (position_index + offset, position_index - offset):
                if 0 <= candidate < len(chain) and not self.synchronizer_link(chain, candidate):
                    return chain[candidate]
        raise EcoError("no place in the chain outside a synchronizer")

    def synchronizer_link(self, chain, index):
        if index == 0:
            return False
        data = self.block.findInst(chain[index]).findITerm("D").getNet()
        return database_source(data) == (chain[index - 1], "QN")

    def legalize(self):
        fill = [inst for inst in self.block.getInsts() if re.match(r"^(FILLER|DECAP)", inst.getMaster().getName())]
        if fill:
            tcl(self.design, "remove_fillers")
            self.say(f"Removed {len(fill)} fill cells ahead of legalization; the flow's fill step replaces them")
        locked = []
        for inst in self.block.getInsts():
            if inst.getName() in self.placed_new:
                continue
            if inst.getPlacementStatus() == "PLACED":
                inst.setPlacementStatus("LOCKED")
                locked.append(inst)
        tcl(self.design, "detailed_placement")
        for inst in locked:
            inst.setPlacementStatus("PLACED")
        tcl(self.design, "check_placement -verbose")
        self.displacement = []
        for name, inst in self.placed_new.items():
            x0, y0 = self.estimate[name]
            x1, y1 = inst.getLocation()
            self.displacement.append(((abs(x1 - x0) + abs(y1 - y0)) / self.dbu, name))
        self.displacement.sort(reverse=True)

    # Routed nets of the pass-through stages and of the ports are marked dont_touch for the ECO stage's repair,
    # whose slew limit carries a 20% margin for nets timed without wire. Without the mark it buffered 26 such nets
    # that the base signs off under the limit. Other routed nets stay open to hold repair, which the changed clock
    # leaves may need.
    def hold_untouched(self):
        self.held = 0
        for net in self.block.getNets():
            if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
                continue
            if not net.getBTerms() and not any(SPLICE_EXCLUDED.match(iterm.getInst().getName())
                                               for iterm in net.getITerms()):
                continue
            net.setDoNotTouch(True)
            self.held += 1

    def snapshot_pins(self):
        self.start_pins = {net.getId(): net_pin_set(net) for net in self.block.getNets()}
        self.start_names = {net.getId(): net.getName() for net in self.block.getNets()}

    def clear_wires(self):
        self.rerouted = []
        # Any wired net whose pins differ from the start is routed again, whether or not an edit marked it.
        self.untracked = []
        for net in self.block.getNets():
            if net.isSpecial() or net.getWire() is None or net.getId() in self.touched:
                continue
            if net.getSigType() == "CLOCK" and net.getName() in self.clock_touched:
                continue
            if self.start_pins.get(net.getId()) != net_pin_set(net):
                self.untracked.append(net.getName())
                self.touch(net)
        for net in self.touched_nets():
            name = net.getName()
            if net.getSigType() == "CLOCK":
                self.clock_touched.add(name)
                continue
            wire = net.getWire()
            if wire is not None:
                odb.dbWire_destroy(wire)
            net.clearGuides()
            self.rerouted.append(name)
        for inst in self.placed_new.values():
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and net.getSigType() == "CLOCK":
                    self.clock_touched.add(net.getName())


# Checks of the result
# Every endpoint of the patched netlist must have its function in the database: the same structure, buffers aside,
# or a structure proved equal (by the comparison or, for the changed cones, by a proof of their own). Every flop must
# have the patched clock, and each chain must run from its scan_in port through its listed flops to scan_out.
def check_result(eco, block):
    patched, chains = eco.patched, eco.chains
    result = netlist_from_block(block, "result")
    errors = []
    patched_signature = eco.patched_signature
    result_signature = Signatures(result)
    result_registers = result.registers()
    patched_registers = patched.registers()
    if set(result_registers) != set(patched_registers):
        extra = sorted(set(result_registers) ^ set(patched_registers))
        errors.append(f"registers differ from the patched netlist: {extra[:10]}")
    data, clocks = patched.endpoints()
    result_data, result_clocks = result.endpoints()
    to_prove = []
    for key, bit in sorted(data.items()):
        if key not in result_data:
            errors.append(f"endpoint {key} is missing")
            continue
        if eco.find(result_signature(result_data[key])) != eco.find(patched_signature(bit)):
            to_prove.append(key)
    proved = prove_pairs(result, patched, [(data[key], result_data[key]) for key in to_prove],
                         Path(eco.arguments.work) / "check")
    failed = [key for key, equal in zip(to_prove, proved) if not equal]
    mismatched = len(failed)
    errors += [f"endpoint {key} differs from the patched netlist" for key in failed[:20]]
    for key, bit in sorted(clocks.items()):
        wanted = patched.clock_source(bit)
        found = result.clock_source(result_clocks[key]) if key in result_clocks else None
        if found is None or (found[0], found[1]) != (wanted[0], wanted[1]) or found[2] % 2 != wanted[2] % 2:
            errors.append(f"clock pin {key} is on {found}, not {wanted}")

    listed = set()
    for index, chain in chains.items():
        previous = ("P", f"scan_in[{index}]")
        for name in chain:
            cell = result.cells.get(plain(name))
            if cell is None or cell.family != "SDFH":
                errors.append(f"chain {index}: {name} is not a scan flop")
                break
            listed.add(cell.name)
            if result.source(cell.pins.get("SI")) != previous:
                errors.append(f"chain {index}: {name} takes SI from {result.source(cell.pins.get('SI'))}")
                break
            if result.source(cell.pins.get("SE")) != ("P", "scan_en"):
                errors.append(f"{name}: SE is not on scan_en")
            previous = ("G", cell.name, "QN")
        if result.source(result.outputs.get(f"scan_out[{index}]")) != previous:
            errors.append(f"chain {index} does not end on scan_out[{index}]")
    flops = {cell.name for cell in result.cells.values() if cell.family == "SDFH"}
    if flops != listed:
        errors.append(f"{len(flops ^ listed)} scan flops are not in the chain list")
    return errors, mismatched, len(data), len(to_prove)


def write_report(eco, path, elapsed):
    lines = [f"ECO {eco.prefix}: {eco.arguments.patched} on {eco.arguments.database}", ""]
    added_flops = len(eco.new_registers)
    lines += ["Summary", "",
              f"{'changed endpoints':<28}{len(eco.changed):>8}",
              f"{'cells added':<28}{len(eco.added):>8}",
              f"{'cells removed':<28}{len(eco.removed):>8}",
              f"{'rewired pins':<28}{len(eco.rewired):>8}",
              f"{'nets given a load buffer':<28}{len(eco.load_buffers):>8}",
              f"{'flops added':<28}{added_flops:>8}",
              f"{'flops removed':<28}{len(eco.removed_registers):>8}",
              f"{'endpoints rectified':<28}{len(eco.rectified):>8}",
              f"{'cells matched in place':<28}{len(eco.pair_of_base):>8}",
              f"{'nets to route':<28}{len(eco.rerouted):>8}",
              f"{'routed nets held':<28}{eco.held:>8}",
              f"{'rerouted, found by pins':<28}{len(eco.untracked):>8}",
              f"{'clock nets with new sinks':<28}{len(eco.clock_touched):>8}",
              f"{'largest displacement um':<28}{(eco.displacement[0][0] if eco.displacement else 0.0):>8.2f}",
              f"{'run time s':<28}{elapsed:>8.0f}", ""]
    lines += ["Changed endpoints", "", f"{'Endpoint':<70} Method"]
    lines += [f"{' '.join(str(part) for part in key):<70} {eco.method.get(key, '-')}" for key in eco.changed] + [""]
    lines += ["Cells added", "", f"{'Instance':<40} {'Cell':<28} Implements"]
    lines += [f"{name:<40} {master:<28} {what}" for name, master, what in eco.added] + [""]
    lines += [f"Existing nets whose new loads got a buffer (more than {NEW_LOADS_PER_NET}, over "
              f"{NEW_LOAD_SHARE:.0%} of the load)", "",
              f"{'Net':<48} {'New loads':>9} {'Pins fF':>8} {'Load fF':>8} {'Buffered fF':>12} Buffer"]
    lines += [f"{net:<48} {count:9d} {pins:8.1f} {before:8.1f} {after:12.1f} {buffer}"
              for net, count, pins, before, after, buffer in eco.load_buffers] + [""]
    lines += ["New drivers sized for their load (slow corner, "
              f"{SIZING_INPUT_SLEW_PS:.0f} ps input transition, target {SIZING_TARGET_PS:.0f} ps)", "",
              f"{'Instance':<16} {'Synthesized':<26} {'Sized':<26} {'Load fF':>8} {'Buffer':<12} Result"]
    lines += [f"{name:<16} {old:<26} {new:<26} {load:8.1f} {buffer:<12} {result}"
              for name, old, new, load, buffer, result in eco.sized] + [""]
    lines += ["Cells removed", "", f"{'Instance':<60} Cell"]
    lines += [f"{name:<60} {master}" for name, master in eco.removed] + [""]
    lines += ["Rewired pins", "", f"{'Pin':<60} {'From net':<40} {'To net':<40} For"]
    lines += [f"{pin:<60} {old:<40} {new:<40} {what}" for what, pin, old, new in eco.rewired] + [""]
    lines += ["New flops", "", f"{'Register':<50} {'Clock':<40} {'Clock leaf':<48} {'Scan enable':<24} "
                               f"{'Chain (length)':<15} Place"]
    lines += [f"{name:<50} {clock:<40} {leaf:<48} {enable:<24} {chain:<15} {place}"
              for name, clock, leaf, enable, chain, place in eco.flop_report] + [""]
    lines += [f"New flops moved to within {LEAF_REACH_UM} um of their clock leaf's driver", "",
              f"{'Register':<50} {'Clock leaf':<48} {'Was um':>8}"]
    lines += [f"{name:<50} {leaf:<48} {distance:8.1f}" for name, leaf, distance in eco.leaf_pulls] + [""]
    lines += ["Removed flops", ""] + [eco.base_registers[key] for key in eco.removed_registers] + [""]
    if eco.aligned:
        lines += ["Merged registers kept under the database's name (netlist: synthesized name -> database name)", ""]
        lines += [f"{label}: {old} -> {new}" for label, old, new in eco.aligned] + [""]
    if eco.type_renamed:
        lines += ["Registers whose synthesis suffix changed (the database keeps its name)", ""]
        lines += [f"{old} -> {new}" for old, new in eco.type_renamed] + [""]
    lines += ["Scan chain edits", ""] + eco.scan_edits + [""]
    lines += ["Chain lengths", "", f"{'Chain':<8}{'Before':>8}{'After':>8}"]
    lines += [f"{index:<8}{eco.original_lengths[index]:>8}{len(chain):>8}" for index, chain in eco.chains.items()]
    lines += ["", "Displacement by legalization (um)", ""]
    lines += [f"{name:<40} {distance:8.2f}" for distance, name in eco.displacement] + [""]
    lines += ["Clock nets with changed sinks (their wiring is kept)", ""] + sorted(eco.clock_touched) + [""]
    lines += ["Nets without wiring, to route", ""] + sorted(eco.rerouted) + [""]
    lines += ["Of those, nets whose pins changed without an edit marking them", ""] + sorted(eco.untracked) + [""]
    Path(path).write_text("\n".join(lines))


def write_netlist(design, target):
    physical = sorted({master.getName() for library in design.getDb().getLibs() for master in library.getMasters()
                       if PHYSICAL.match(master.getName())})
    tcl(design, f"write_verilog -remove_cells {{{' '.join(physical)}}} {target}")


def run_apply(arguments):
    started = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    design = load_design(arguments.database)
    block = design.getBlock()
    # An earlier ECO's marks on the nets that it left alone (hold_untouched) are lifted first.
    released = 0
    for net in block.getNets():
        if net.isDoNotTouch():
            net.setDoNotTouch(False)
            released += 1
    if released:
        print(f"Lifted dont_touch from {released} nets of an earlier ECO", flush=True)
    start = netlist_from_block(block, "database")

    # Without a base netlist the database's own is the base, as after an earlier ECO, whose cones match the
    # synthesized netlist in function but not in structure.
    if arguments.base:
        base_source = ("base", arguments.base, True)
    else:
        write_netlist(design, work / "database.v")
        base_source = ("base", work / "database.v", False)
    base, patched = read_netlists([base_source, ("patched", arguments.patched, True)], work)
    print(f"Netlists read: base {len(base.cells)} cells, patched {len(patched.cells)} cells", flush=True)
    aligned = align_registers(start, base) + align_registers(base, patched)
    for label, old, new in aligned:
        print(f"{label} netlist: register {old} takes the name {new}, which the merged group keeps in the database")

    # The base netlist must be the database's, buffers aside, register by register and endpoint by endpoint.
    base_signature = Signatures(base)
    start_signature = Signatures(start)
    if set(base.registers()) != set(start.registers()):
        difference = sorted(set(base.registers()) ^ set(start.registers()))
        raise EcoError(f"registers of the base netlist and the database differ ({len(difference)}): {difference[:10]}")
    base_data, _ = base.endpoints()
    start_data, _ = start.endpoints()
    missing = [key for key in base_data if key not in start_data]
    if missing:
        raise EcoError(f"the database lacks {len(missing)} endpoints of the base netlist: {missing[:10]}")
    disagree = [key for key, bit in base_data.items() if base_signature(bit) != start_signature(start_data[key])]

    # After an earlier ECO the database's mended cones differ from that ECO's synthesis in structure. They must
    # still have its function, and the database's own netlist becomes the base.
    if disagree:
        proved = prove_pairs(start, base, [(base_data[key], start_data[key]) for key in disagree], work / "base")
        failed = [key for key, equal in zip(disagree, proved) if not equal]
        if failed:
            raise EcoError(f"the base netlist disagrees with the database at {len(failed)} endpoints: {failed[:10]}")
        print(f"Base netlist matches the database at {len(base_data)} endpoints, {len(disagree)} of them in function "
              f"only (proved); the database's own netlist is the base", flush=True)
        write_netlist(design, work / "database.v")
        base, = read_netlists([("database", work / "database.v", False)], work)
        aligned += align_registers(base, patched)
        base_signature = Signatures(base)
    else:
        print(f"Base netlist matches the database at {len(base_data)} endpoints", flush=True)

    eco = Eco(arguments, design, base, patched, start)
    eco.snapshot_pins()
    eco.base_signature = base_signature
    eco.aligned = aligned
    eco.clock_touched = set()
    eco.read_chains()
    eco.compare()
    eco.rectify()
    eco.pair_cells()
    eco.apply()
    eco.remove_flops()
    if eco.placed_new:
        eco.place_new()
        eco.buffer_new_loads()
        eco.size_new_drivers()
        eco.connect_new_flops()
        eco.legalize()
    else:
        eco.flop_report = []
        eco.leaf_pulls = []
        eco.displacement = []
        eco.sized = []
        eco.load_buffers = []
    tcl(design, "global_connect")
    unpowered = [name for name, inst in eco.placed_new.items()
                 if any(iterm.getNet() is None for iterm in inst.getITerms()
                        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"))]
    if unpowered:
        raise EcoError(f"global_connect left {len(unpowered)} new cells without supply: {unpowered[:5]}")
    eco.clear_wires()
    eco.hold_untouched()

    errors, mismatched, endpoints, proved = check_result(eco, block)
    eco.say(f"Check: {endpoints - mismatched} of {endpoints} endpoints have the patched function "
            f"({proved - mismatched} of them by a proof of the result's cones)")
    write_report(eco, arguments.report, time.time() - started)
    if errors:
        for line in errors[:40]:
            print(f"FAIL {line}")
        raise EcoError(f"the result does not match the patched netlist ({len(errors)} faults), "
                       f"see {arguments.report}")
    if len(eco.added) > arguments.max_added:
        raise EcoError(f"the ECO adds {len(eco.added)} cells, more than {arguments.max_added}, see {arguments.report}")

    with open(arguments.chains_out, "w") as output:
        for index, chain in eco.chains.items():
            for name in chain:
                output.write(f"{index} {name}\n")
    odb.write_db(block.getDataBase(), str(arguments.output))
    largest = eco.displacement[0] if eco.displacement else (0.0, "-")
    print(f"ECO {eco.prefix}: {len(eco.changed)} endpoints changed, {len(eco.added)} cells added, "
          f"{len(eco.removed)} removed, {len(eco.rewired)} pins rewired, {len(eco.new_registers)} flops added, "
          f"{len(eco.removed_registers)} removed; largest displacement {largest[0]:.2f} um ({largest[1]})")
    print(f"Written {arguments.output}, {arguments.chains_out} and {arguments.report} "
          f"in {time.time() - started:.0f} s")


# Functional check
# The changed endpoints' cones of the result and of the patched netlist are cut at registers, macros, clock gates
# and ports, with scan_en and test_mode held at 0, and proved equal by Yosys's SAT solver on the cells' Liberty
# functions.
def run_equiv(arguments):
    started = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    design = load_design(arguments.database)
    netlist_file = work / "result.v"
    write_netlist(design, netlist_file)
    base, patched, result = read_netlists([("base", arguments.base, True), ("patched", arguments.patched, True),
                                           ("result", netlist_file, False)], work)
    align_registers(result, base)
    align_registers(result, patched)

    base_signature = Signatures(base)
    patched_signature = Signatures(patched)
    base_data, _ = base.endpoints()
    patched_data, _ = patched.endpoints()
    result_data, _ = result.endpoints()
    if arguments.endpoints:
        wanted = set(arguments.endpoints)
        changed = sorted(key for key in patched_data if key[1] in wanted)
    else:
        changed = [key for key, bit in sorted(patched_data.items())
                   if key not in base_data or base_signature(base_data[key]) != patched_signature(bit)]
    if not changed:
        print("Equivalence: no changed endpoint to compare")
        return
    missing = [key for key in changed if key not in result_data]
    if missing:
        raise EcoError(f"the result lacks endpoints {missing[:10]}")

    leaf_names = {}
    held = ("scan_en", "test_mode")
    outputs = [f"end{index}" for index in range(len(changed))]
    for module, netlist, data in (("gold", patched, patched_data), ("gate", result, result_data)):
        cones = ConeWriter(netlist, module, leaf_names, held)
        assigns = [f"  assign {output} = {cones.wire(data[key])};" for output, key in zip(outputs, changed)]
        body = cones.lines()
        print(f"{module}: {len(cones.instances)} cells in the changed cones", flush=True)
        (work / f"{module}.v").write_text(module_text(module, leaf_names, outputs, body + assigns))
    (work / "endpoints.txt").write_text("".join(f"{output} {' '.join(map(str, key))}\n"
                                                for output, key in zip(outputs, changed)))
    (work / "leaves.txt").write_text("".join(f"{name} {leaf}\n" for leaf, name in sorted(leaf_names.items())))

    commands = [f"read_liberty -ignore_miss_func {' '.join(str(path) for path in combinational_liberty())}",
                f"read_verilog {work / 'gold.v'} {work / 'gate.v'}",
                "hierarchy -check", "flatten", "opt_clean",
                "miter -equiv -flatten -make_assert -make_outputs gold gate miter",
                "hierarchy -top miter",
                f"sat -verify -prove-asserts -show-ports -timeout {arguments.timeout} miter"]
    log = work / "equiv.log"
    with open(log, "w") as output:
        status = subprocess.run(["yosys", "-p", "; ".join(commands)], stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    print(f"Equivalence of {len(changed)} changed endpoints, {len(leaf_names)} leaves, scan_en = test_mode = 0 "
          f"({time.time() - started:.0f} s)")
    if status.returncode != 0 or "SAT proof finished - no model found: SUCCESS!" not in text:
        raise EcoError(f"the changed cones are not equivalent or the proof did not finish, see {log}")
    print("EQUIVALENT: the result's changed cones match the patched netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    apply = commands.add_parser("apply", help="apply the patched netlist to the database")
    apply.add_argument("--database", required=True)
    apply.add_argument("--base", help="synthesized netlist of the database's RTL (default: the database's own)")
    apply.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    apply.add_argument("--chains", required=True, help="scan chain list of the database")
    apply.add_argument("--prefix", required=True, help="name prefix of new cells and nets (eco1, eco2)")
    apply.add_argument("--output", required=True)
    apply.add_argument("--chains-out", required=True)
    apply.add_argument("--report", required=True)
    apply.add_argument("--work", required=True, help="folder for the netlists in JSON")
    apply.add_argument("--max-added", type=int, default=250)
    apply.add_argument("--allow-renames", action="store_true")
    equiv = commands.add_parser("equiv", help="prove the result's changed cones against the patched netlist")
    equiv.add_argument("--database", required=True)
    equiv.add_argument("--base", required=True)
    equiv.add_argument("--patched", required=True)
    equiv.add_argument("--work", required=True)
    equiv.add_argument("--endpoints", nargs="*", help="compare these registers or pins instead")
    equiv.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    for name in ("database", "base", "patched", "chains", "output", "chains_out", "report", "work"):
        if getattr(arguments, name, None):
            setattr(arguments, name, str(Path(getattr(arguments, name)).resolve()))
    os.chdir(ROOT)

    # Cones are followed recursively, and Python calls cost no C stack here.
    sys.setrecursionlimit(100000)
    try:
        (run_apply if arguments.command == "apply" else run_equiv)(arguments)
    except EcoError as error:
        # openroad -python prints a traceback for SystemExit, so the process ends here.
        print(f"ERROR eco_netlist: {error}", flush=True)
        sys.stderr.flush()
        os._exit(1)


if __name__ == "__main__":
    main()
