#!/usr/bin/env python3
"""Find registers without a power-up value that reach state no reset clears."""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time
from collections import Counter, defaultdict

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos"}
ARITHMETIC = {"$add", "$sub", "$neg", "$mul"}
COMPARE = {"$eq", "$ne", "$lt", "$le", "$gt", "$ge"}
REDUCE = {"$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_bool",
          "$reduce_xor", "$reduce_xnor"}
SHIFTS = {"$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"}
COMBINATIONAL = BITWISE | ARITHMETIC | COMPARE | REDUCE | SHIFTS | {"$mux", "$pmux"}
IGNORED = {"$scopeinfo"}

# Vendor primitives. Block RAM contents are undefined in the simulation
# models unless INITVAL is given, like an inferred memory without an initial
# block. The multiplier registers are pipeline stages and pass their operands
# through. Every other primitive output is a clock, a pin or a PLL status.
BLOCK_RAMS = {"DP16KD"}
PASS_THROUGH = {"MULT18X18D"}
DEFINED_OUTPUTS = {"EHXPLLL", "DCCA", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DELAYF",
                   "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "IFS1P3DX", "OFS1P3BX",
                   "OFS1P3DX", "USRMCLK"}

ZERO, ONE, DEFINED, UNDEFINED = "0", "1", "d", "x"
KINDS = {"first edge", "enable", "data", "gated data"}
KNOWN = (ZERO, ONE)
NONE = frozenset()


class CheckError(Exception):
    pass


# SYNTHESIS
def run_yosys(sources, includes, top, out_dir, parameters):
    os.makedirs(out_dir, exist_ok=True)
    netlist = os.path.join(out_dir, "powerup.json")
    log = os.path.join(out_dir, "yosys.log")
    if not sources:
        raise CheckError("no source files")
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")
    include_flags = " ".join(f"-I{path}" for path in includes)
    settings = "".join(f"chparam -set {name} {value} {top}; " for name, value in parameters)
    script = ("read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; "
              f"read_verilog {include_flags} {' '.join(sources)}; {settings}"
              f"hierarchy -check -top {top}; setattr -mod -unset keep_hierarchy; "
              "proc; flatten; opt_expr; opt_clean; opt_dff; opt_clean; memory_collect; opt_clean; "
              f"select -module {top}; write_json -selected {netlist}")
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        tail = "\n".join(result.stdout.strip().splitlines()[-5:])
        raise CheckError(f"yosys failed, see {log}:\n{tail}")
    return netlist


def number(text):
    return int(text, 2) if isinstance(text, str) else int(text)


def constant_bits(text, width):
    """Bits of a yosys constant, least significant first."""
    bits = list(reversed(text))
    return (bits + [UNDEFINED] * width)[:width]


def clean(name):
    return name.replace("$flatten\\", "").replace("\\", "")


# NETLIST
class Design:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            raise CheckError(f"{path}: no module {top}")
        module = modules[top]
        self.cells = module.get("cells", {})
        if not any(cell["type"] in FLOPS for cell in self.cells.values()):
            raise CheckError(f"{top}: no flip-flop in the design")

        self.inputs = set()
        for port in module.get("ports", {}).values():
            if port["direction"] in ("input", "inout"):
                self.inputs.update(bit for bit in port["bits"] if isinstance(bit, int))

        self.names = defaultdict(list)
        self.init = {}
        for name, net in module["netnames"].items():
            attributes = net.get("attributes", {})
            width = len(net["bits"])
            init = constant_bits(attributes["init"], width) if "init" in attributes else None
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                self.names[bit].append((name, index, attributes.get("src", ""), width))
                if init and init[index] in KNOWN:
                    self.init[bit] = init[index]

        self.coverage = {}
        self.driver = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind not in FLOPS | COMBINATIONAL | BLOCK_RAMS | PASS_THROUGH | DEFINED_OUTPUTS \
                    and kind != "$mem_v2":
                raise CheckError(f"cell {clean(name)}: type {kind} is not handled")
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if kind.startswith("$"):
                    output = port in ("Q", "Y", "RD_DATA")
                elif port in directions:
                    output = directions[port] == "output"
                else:
                    raise CheckError(f"cell {clean(name)}: port {port} has no direction")
                if not output:
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        if bit in self.driver:
                            raise CheckError(f"cell {clean(name)}: net bit {bit} has two drivers")
                        self.driver[bit] = (name, port, index)

    def connection(self, cell, port):
        return self.cells[cell]["connections"][port]

    def parameter(self, cell, name, default=0):
        return number(self.cells[cell]["parameters"].get(name, default))

    def register(self, bit, cell):
        """Name, bit index and declaration of the register behind a flop bit:
        a public net declared in the file of the flop's process that covers
        most of the flop, the deepest such net when ports alias it on the way
        up."""
        source = self.cells[cell].get("attributes", {}).get("src", "")
        cell_file = source.split(":")[0]
        if cell not in self.coverage:
            self.coverage[cell] = Counter(entry[0] for item in self.cells[cell]["connections"].get("Q", [])
                                          if isinstance(item, int) for entry in self.names.get(item, []))
        coverage = self.coverage[cell]
        candidates = []
        for name, index, net_source, width in self.names.get(bit, []):
            if "$" in name:
                continue
            other_file = net_source.split(":")[0] != cell_file
            candidates.append((other_file, -coverage[name], -width, -name.count("."),
                               name, index, net_source, width))
        if not candidates:
            return clean(cell), 0, source, 1
        *_, name, index, net_source, width = min(candidates)
        return name, index, net_source, width


# ABSTRACT VALUES
# A bit is 0, 1, defined but unknown (a pin, a PLL status, any register in
# the structural pass) or undefined. An undefined bit carries the sources
# that made it so.
def known(values):
    return all(value in KNOWN for value, _ in values)


def causes_of(values):
    found = [cause for value, cause in values if value == UNDEFINED]
    return frozenset().union(*found) if found else NONE


def spread(values, width):
    """Every output bit depends on every input bit."""
    causes = causes_of(values)
    if causes:
        return [(UNDEFINED, causes)] * width
    return [(DEFINED, NONE)] * width


def to_int(values, signed=False):
    result = 0
    for index, (value, _) in enumerate(values):
        if value == ONE:
            result |= 1 << index
    if signed and values and values[-1][0] == ONE:
        result -= 1 << len(values)
    return result


def from_int(result, width):
    return [(ONE if (result >> index) & 1 else ZERO, NONE) for index in range(width)]


def extend(values, width, signed):
    if len(values) >= width:
        return values[:width]
    fill = values[-1] if signed and values else (ZERO, NONE)
    return values + [fill] * (width - len(values))


def choose(select, low, high):
    value, cause = select
    if value == ZERO:
        return low
    if value == ONE:
        return high
    return join([low, high], cause if value == UNDEFINED else NONE)


def join(options, select_causes=NONE):
    """Any of the options, picked by a select that may be undefined."""
    causes = causes_of(options)
    if causes or select_causes:
        if not causes and len({value for value, _ in options}) == 1 and options[0][0] in KNOWN:
            return options[0]
        return UNDEFINED, causes | select_causes
    if len({value for value, _ in options}) == 1:
        return options[0]
    return DEFINED, NONE


def truth(values):
    if any(value == ONE for value, _ in values):
        return ONE, NONE
    causes = causes_of(values)
    if causes:
        return UNDEFINED, causes
    if all(value == ZERO for value, _ in values):
        return ZERO, NONE
    return DEFINED, NONE


def invert(item):
    value, cause = item
    return {ZERO: ONE, ONE: ZERO}.get(value, value), cause


def gate(kind, left, right):
    (a, a_cause), (b, b_cause) = left, right
    if kind == "$and" and ZERO in (a, b):
        return ZERO, NONE
    if kind == "$or" and ONE in (a, b):
        return ONE, NONE
    if UNDEFINED in (a, b):
        return UNDEFINED, a_cause | b_cause
    if a in KNOWN and b in KNOWN:
        x, y = a == ONE, b == ONE
        result = {"$and": x and y, "$or": x or y, "$xor": x != y, "$xnor": x == y}[kind]
        return (ONE if result else ZERO), NONE
    if kind in ("$and", "$or") and (a in KNOWN or b in KNOWN):
        return left if b in KNOWN else right
    return DEFINED, NONE


class Evaluator:
    """Values of net bits in one edge's worth of logic. state(bit, cell,
    port, index) gives the value of a flop, memory or block RAM output."""

    def __init__(self, design, state):
        self.design = design
        self.state = state
        self.cache = {}

    def bit(self, bit):
        if bit in KNOWN:
            return bit, NONE
        if bit in ("x", "z"):
            # a don't-care of the RTL, which synthesis sets to a constant
            return DEFINED, NONE
        cached = self.cache.get(bit)
        if cached is not None:
            return cached
        design = self.design
        if bit not in design.driver:
            if bit in design.inputs:
                value = (DEFINED, NONE)
            else:
                name = design.names.get(bit, [("net bit %d" % bit,)])[0][0]
                value = (UNDEFINED, frozenset([f"undriven {clean(name)}"]))
            self.cache[bit] = value
            return value
        cell, port, index = design.driver[bit]
        kind = design.cells[cell]["type"]
        if kind in FLOPS or kind == "$mem_v2" or kind in BLOCK_RAMS:
            value = self.state(bit, cell, port, index)
        elif kind in DEFINED_OUTPUTS:
            value = (DEFINED, NONE)
        elif kind in PASS_THROUGH:
            directions = design.cells[cell]["port_directions"]
            inputs = [self.bit(item) for name, bits in design.cells[cell]["connections"].items()
                      if directions[name] == "input" for item in bits]
            value = spread(inputs, 1)[0]
        else:
            for out_bit, result in zip(design.connection(cell, "Y"), self.evaluate(cell)):
                if isinstance(out_bit, int):
                    self.cache[out_bit] = result
            return self.cache[bit]
        self.cache[bit] = value
        return value

    def word(self, cell, port):
        return [self.bit(item) for item in self.design.connection(cell, port)]

    def evaluate(self, cell):
        design = self.design
        kind = design.cells[cell]["type"]
        width = design.parameter(cell, "Y_WIDTH", design.cells[cell]["parameters"].get("WIDTH", "1"))
        a_signed = design.parameter(cell, "A_SIGNED")
        b_signed = design.parameter(cell, "B_SIGNED")
        signed = a_signed and b_signed

        if kind == "$mux":
            a, b, select = self.word(cell, "A"), self.word(cell, "B"), self.word(cell, "S")[0]
            return [choose(select, low, high) for low, high in zip(a, b)]
        if kind == "$pmux":
            a, b, selects = self.word(cell, "A"), self.word(cell, "B"), self.word(cell, "S")
            parts = [b[position * width:(position + 1) * width] for position in range(len(selects))]
            if known(selects) and sum(value == ONE for value, _ in selects) <= 1:
                for position, (value, _) in enumerate(selects):
                    if value == ONE:
                        return parts[position]
                return a
            select_causes = causes_of(selects)
            live = [part for part, (value, _) in zip(parts, selects) if value != ZERO]
            return [join([a[index]] + [part[index] for part in live], select_causes) for index in range(width)]

        a = self.word(cell, "A")
        b = self.word(cell, "B") if "B" in design.cells[cell]["connections"] else []
        if kind in ("$not", "$pos"):
            a = extend(a, width, a_signed)
            return [invert(item) for item in a] if kind == "$not" else a
        if kind in BITWISE:
            a, b = extend(a, width, signed), extend(b, width, signed)
            return [gate(kind, left, right) for left, right in zip(a, b)]

        if known(a) and known(b):
            return from_int(self.exact(kind, a, b, width, a_signed, b_signed), width)

        rest = [(ZERO, NONE)] * (width - 1)
        if kind in ARITHMETIC:
            # low bits of a sum or product depend only on the low bits
            a = extend(a, width, signed)
            b = extend(b, width, signed) if kind != "$neg" else [(ZERO, NONE)] * width
            out, spoiled = [], NONE
            for index in range(width):
                spoiled = spoiled | causes_of([a[index], b[index]])
                out.append((UNDEFINED, spoiled) if spoiled else (DEFINED, NONE))
            return out
        if kind in ("$logic_and", "$logic_or"):
            left, right = truth(a), truth(b)
            decisive = ZERO if kind == "$logic_and" else ONE
            if decisive in (left[0], right[0]):
                return [(decisive, NONE)] + rest
            return [gate("$and" if kind == "$logic_and" else "$or", left, right)] + rest
        if kind in ("$logic_not", "$reduce_bool", "$reduce_or"):
            value = truth(a)
            return [invert(value) if kind == "$logic_not" else value] + rest
        if kind == "$reduce_and" and any(value == ZERO for value, _ in a):
            return [(ZERO, NONE)] + rest
        if kind in ("$eq", "$ne"):
            size = max(len(a), len(b))
            for (x, _), (y, _) in zip(extend(a, size, signed), extend(b, size, signed)):
                if x in KNOWN and y in KNOWN and x != y:
                    return [(ZERO if kind == "$eq" else ONE, NONE)] + rest
            return spread(a + b, 1) + rest
        if kind in ("$shift", "$shiftx") and known(b):
            # a part-select with a known index picks its own bits
            offset = to_int(b, b_signed)
            fill = (DEFINED, NONE) if kind == "$shiftx" else (ZERO, NONE)
            return [a[index + offset] if 0 <= index + offset < len(a) else fill for index in range(width)]
        if kind in COMPARE | REDUCE:
            return spread(a + b, 1) + rest
        return spread(a + b, width)

    @staticmethod
    def exact(kind, a, b, width, a_signed, b_signed):
        signed = a_signed and b_signed
        x, y = to_int(a, signed), to_int(b, signed)
        if kind == "$add":
            return x + y
        if kind == "$sub":
            return x - y
        if kind == "$mul":
            return x * y
        if kind == "$neg":
            return -to_int(a, a_signed)
        if kind in COMPARE:
            return int({"$eq": x == y, "$ne": x != y, "$lt": x < y, "$le": x <= y,
                        "$gt": x > y, "$ge": x >= y}[kind])
        if kind == "$logic_and":
            return int(bool(x) and bool(y))
        if kind == "$logic_or":
            return int(bool(x) or bool(y))
        if kind == "$logic_not":
            return int(not x)
        if kind in ("$reduce_or", "$reduce_bool"):
            return int(any(value == ONE for value, _ in a))
        if kind == "$reduce_and":
            return int(all(value == ONE for value, _ in a))
        if kind in ("$reduce_xor", "$reduce_xnor"):
            parity = sum(value == ONE for value, _ in a) % 2
            return parity if kind == "$reduce_xor" else 1 - parity
        amount = to_int(b, b_signed)
        size = max(len(a), width)
        if kind in ("$shl", "$sshl"):
            return to_int(extend(a, size, a_signed), a_signed) << amount
        if kind == "$shr":
            return (to_int(extend(a, size, a_signed), False)) >> amount
        if kind == "$sshr":
            return to_int(extend(a, size, a_signed), a_signed) >> amount
        if kind in ("$shift", "$shiftx"):
            value = to_int(a, False)
            return value >> amount if amount >= 0 else value << -amount
        raise CheckError(f"no evaluation for {kind}")


# STATE ELEMENTS
def late(cause):
    """A source seen through a pipeline stage, after its own first edge."""
    return cause if isinstance(cause, tuple) else ("late", cause)


class Analysis:
    def __init__(self, design):
        self.design = design
        self.flop_bits = {}
        for cell, body in design.cells.items():
            if body["type"] in FLOPS:
                for index, bit in enumerate(body["connections"]["Q"]):
                    if isinstance(bit, int):
                        self.flop_bits[bit] = (cell, index)
        self.power_up = Evaluator(design, self.power_up_state)
        self.structure = Evaluator(design, self.structural_state)
        self.reset_at_power_up = {}
        self.pipeline = set()
        self.visiting = set()
        for cell, body in design.cells.items():
            if body["type"] in ("$dff", "$sdff", "$adff") and not self.cleared(cell):
                self.pipeline.update(self.without_feedback(cell))

    def without_feedback(self, cell):
        """Bits of a flop without an enable whose next value does not depend
        on their own: pipeline stages, which hold nothing across an edge."""
        own = {bit for bit in self.design.connection(cell, "Q") if isinstance(bit, int)}

        def state(bit, *_):
            return (UNDEFINED, frozenset([bit])) if bit in own else (DEFINED, NONE)

        loop = Evaluator(self.design, state)
        found = []
        for bit, data in zip(self.design.connection(cell, "Q"), loop.word(cell, "D")):
            if isinstance(bit, int) and bit not in data[1]:
                found.append(bit)
        return found

    def memory_defined(self, cell):
        body = self.design.cells[cell]
        if body["type"] in BLOCK_RAMS:
            return any(name.startswith("INITVAL") for name in body["parameters"])
        return UNDEFINED not in body["parameters"]["INIT"]

    def read_address(self, evaluator, cell, index):
        body = self.design.cells[cell]
        width = number(body["parameters"]["WIDTH"])
        bits = number(body["parameters"]["ABITS"])
        port = index // width
        return evaluator.word(cell, "RD_ADDR")[port * bits:(port + 1) * bits]

    def power_up_state(self, bit, cell, port, index):
        design = self.design
        kind = design.cells[cell]["type"]
        if kind in FLOPS:
            if bit in design.init:
                return design.init[bit], NONE
            if kind in ("$adff", "$adffe") and self.cleared(cell):
                return constant_bits(design.cells[cell]["parameters"]["ARST_VALUE"],
                                     design.parameter(cell, "WIDTH"))[index], NONE
            return UNDEFINED, frozenset([bit])
        if kind in BLOCK_RAMS:
            return (DEFINED, NONE) if self.memory_defined(cell) else (UNDEFINED, frozenset([cell]))
        if not self.memory_defined(cell):
            return UNDEFINED, frozenset([cell])
        address = self.read_address(self.power_up, cell, index)
        if not known(address):
            return spread(address, 1)[0]
        parameters = design.cells[cell]["parameters"]
        width = number(parameters["WIDTH"])
        word = to_int(address) - number(parameters.get("OFFSET", "0"))
        contents = parameters["INIT"]
        position = word * width + index % width
        if 0 <= word < number(parameters["SIZE"]):
            return contents[len(contents) - 1 - position], NONE
        return UNDEFINED, frozenset([cell])

    def structural_state(self, bit, cell, port, index):
        design = self.design
        kind = design.cells[cell]["type"]
        if kind in FLOPS and bit in self.pipeline:
            # A pipeline stage passes on what reaches it one edge later.
            # Loops of stages are cut where they close.
            causes = NONE if bit in design.init else frozenset([bit])
            if bit in self.visiting:
                return (UNDEFINED, causes) if causes else (DEFINED, NONE)
            self.visiting.add(bit)
            data = self.structure.bit(design.connection(cell, "D")[index])
            self.visiting.discard(bit)
            causes |= frozenset(late(cause) for cause in data[1])
            return (UNDEFINED, causes) if causes else (DEFINED, NONE)
        if kind in FLOPS:
            return (DEFINED, NONE) if bit in design.init else (UNDEFINED, frozenset([bit]))
        if kind in BLOCK_RAMS:
            return (DEFINED, NONE) if self.memory_defined(cell) else (UNDEFINED, frozenset([cell]))
        address = spread(self.read_address(self.structure, cell, index), 1)[0]
        if not self.memory_defined(cell):
            return UNDEFINED, frozenset([cell]) | address[1]
        return address

    def control(self, evaluator, cell, port):
        value = evaluator.word(cell, port)[0]
        if not self.design.parameter(cell, port + "_POLARITY", "1"):
            value = invert(value)
        return value

    def cleared(self, cell):
        """Whether the flop's reset is asserted on its first edge."""
        if cell not in self.reset_at_power_up:
            kind = self.design.cells[cell]["type"]
            active = False
            if kind in ("$sdff", "$sdffe", "$sdffce"):
                active = self.control(self.power_up, cell, "SRST")[0] == ONE
                if kind == "$sdffce":
                    active = active and self.control(self.power_up, cell, "EN")[0] == ONE
            elif kind in ("$adff", "$adffe"):
                active = self.control(self.power_up, cell, "ARST")[0] == ONE
            self.reset_at_power_up[cell] = active
        return self.reset_at_power_up[cell]

    def next_value(self, evaluator, cell, index, current):
        """The flop bit after one edge, and the values of its enable group."""
        design = self.design
        kind = design.cells[cell]["type"]
        parameters = design.cells[cell]["parameters"]
        width = design.parameter(cell, "WIDTH")
        data = evaluator.word(cell, "D")[index]
        controls = []
        value = data
        if kind in ("$dffe", "$sdffe", "$adffe", "$sdffce"):
            enable = self.control(evaluator, cell, "EN")
            controls.append(enable)
        if kind in ("$sdff", "$sdffe", "$sdffce"):
            reset = self.control(evaluator, cell, "SRST")
            controls.append(reset)
            reset_value = (constant_bits(parameters["SRST_VALUE"], width)[index], NONE)
        if kind in ("$adff", "$adffe"):
            reset = self.control(evaluator, cell, "ARST")
            controls.append(reset)
            reset_value = (constant_bits(parameters["ARST_VALUE"], width)[index], NONE)
        if kind == "$dffe":
            value = choose(enable, current, data)
        elif kind == "$sdff":
            value = choose(reset, data, reset_value)
        elif kind in ("$sdffe", "$adffe"):
            value = choose(reset, choose(enable, current, data), reset_value)
        elif kind == "$sdffce":
            value = choose(enable, current, choose(reset, data, reset_value))
        elif kind == "$adff":
            value = choose(reset, data, reset_value)
        return value, data, controls

    # SINKS
    def sinks(self):
        """Every state bit that has a power-up value and no reset on its
        first edge: (sink, clock, value after the first edge, data sources,
        enable sources, whether it has an enable)."""
        design = self.design
        for bit, (cell, index) in sorted(self.flop_bits.items()):
            if bit not in design.init or self.cleared(cell) or bit in self.pipeline:
                continue
            clock = design.connection(cell, "CLK")[0]
            current = (design.init[bit], NONE)
            first, _, _ = self.next_value(self.power_up, cell, index, current)
            _, data, controls = self.next_value(self.structure, cell, index, (DEFINED, NONE))
            yield (bit, clock, first, data[1] if data[0] == UNDEFINED else NONE,
                   causes_of(controls), bool(controls))

        for cell, body in design.cells.items():
            if body["type"] != "$mem_v2" or not self.memory_defined(cell):
                continue
            parameters = body["parameters"]
            width, bits = number(parameters["WIDTH"]), number(parameters["ABITS"])
            for port in range(number(parameters["WR_PORTS"])):
                clock = body["connections"]["WR_CLK"][port]
                for index in range(width):
                    position = port * width + index
                    values = []
                    for evaluator in (self.power_up, self.structure):
                        enable = evaluator.word(cell, "WR_EN")[position]
                        address = evaluator.word(cell, "WR_ADDR")[port * bits:(port + 1) * bits]
                        data = evaluator.word(cell, "WR_DATA")[position]
                        values.append((enable, address, data))
                    (enable, address, data), (structural_enable, structural_address, structural_data) = values
                    first = choose(enable, (DEFINED, NONE), spread(address + [data], 1)[0])
                    yield ((cell, index), clock, first, causes_of([structural_data]),
                           causes_of([structural_enable] + structural_address), True)


# FINDINGS
class Finding:
    def __init__(self, sink, sink_source, source, source_source):
        self.sink, self.sink_source = sink, sink_source
        self.source, self.source_source = source, source_source
        self.kinds = set()
        self.bits = set()

    def line(self):
        return f"{self.sink} <- {self.source} [{', '.join(sorted(self.kinds))}]"


def source_place(source):
    return re.sub(r"\.\d+-.*$", "", source.split("|")[0]) if source else "?"


def collect(analysis):
    design = analysis.design
    findings = {}

    def describe(cause):
        """Name, declaration, whether it is undefined only until its first
        edge, and clock."""
        if isinstance(cause, tuple):
            name, source, _, clock = describe(cause[1])
            return name, source, False, clock
        if isinstance(cause, int):
            cell, _ = analysis.flop_bits[cause]
            name, _, source, _ = design.register(cause, cell)
            first_only = analysis.cleared(cell) or cause in analysis.pipeline
            return name, source, first_only, design.connection(cell, "CLK")[0]
        if cause in design.cells:
            body = design.cells[cause]
            if body["type"] == "$mem_v2":
                return clean(body["parameters"]["MEMID"]), body.get("attributes", {}).get("src", ""), False, None
            return clean(cause), body.get("attributes", {}).get("src", ""), False, None
        return cause, "", False, None

    sinks = 0
    for sink_id, clock, first, data, enable, has_enable in analysis.sinks():
        sinks += 1
        if isinstance(sink_id, int):
            cell, _ = analysis.flop_bits[sink_id]
            sink, index, sink_source, _ = design.register(sink_id, cell)
        else:
            cell, index = sink_id
            body = design.cells[cell]
            sink, sink_source = clean(body["parameters"]["MEMID"]), body.get("attributes", {}).get("src", "")
        reasons = defaultdict(set)
        if first[0] == UNDEFINED:
            for cause in first[1]:
                reasons[cause].add("first edge")
        for cause in enable | data:
            name, source, cleared, source_clock = describe(cause)
            if cleared and source_clock == clock:
                continue
            if cause in enable:
                reasons[cause].add("enable")
            elif has_enable and not enable:
                reasons[cause].add("gated data")
            else:
                reasons[cause].add("data")
        for cause, kinds in reasons.items():
            name, source, _, _ = describe(cause)
            key = (sink, name)
            if key not in findings:
                findings[key] = Finding(sink, source_place(sink_source), name, source_place(source))
            findings[key].kinds |= kinds
            findings[key].bits.add(index)
    return sinks, [findings[key] for key in sorted(findings)]


# ALLOW-LIST
def read_allowed(path):
    entries = []
    with open(path) as handle:
        for line_number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"^(\S+)\s+<-\s+(\S+)\s+\[([^]]+)\]\s+(\S.*)$", text)
            if not match:
                raise CheckError(f"{path}:{line_number}: expected 'SINK <- SOURCE [KINDS] reason'")
            kinds = {kind.strip() for kind in match.group(3).split(",")}
            if not kinds <= KINDS:
                raise CheckError(f"{path}:{line_number}: unknown kind in [{match.group(3)}]")
            entries.append((line_number, match.group(1), match.group(2), kinds, match.group(4)))
    return entries


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="Verilog files")
    parser.add_argument("--top", required=True)
    parser.add_argument("-I", dest="includes", action="append", default=[])
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="top-level parameter")
    parser.add_argument("--out", required=True, help="folder for the netlist and log")
    parser.add_argument("--allow", help="allow-list file")
    parser.add_argument("--report", help="write the findings that are not allowed here")
    parser.add_argument("--all", action="store_true", help="list allowed findings too")
    args = parser.parse_args()

    start = time.time()
    try:
        parameters = []
        for item in args.set:
            name, separator, value = item.partition("=")
            if not separator:
                raise CheckError(f"--set {item}: expected NAME=VALUE")
            parameters.append((name, value))
        allowed = read_allowed(args.allow) if args.allow else []
        netlist = run_yosys(args.sources, args.includes, args.top, args.out, parameters)
        design = Design(netlist, args.top)
        sinks, findings = collect(Analysis(design))
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"powerup_check: {error}", file=sys.stderr)
        return 2
    if not sinks:
        print("powerup_check: no register without a reset has a power-up value", file=sys.stderr)
        return 2

    used = set()
    open_findings = []
    for finding in findings:
        matches = [entry for entry in allowed
                   if pattern(entry[1]).match(finding.sink) and pattern(entry[2]).match(finding.source)
                   and finding.kinds <= entry[3]]
        used.update(entry[0] for entry in matches)
        if not matches:
            open_findings.append(finding)
        if not matches or args.all:
            state = "allowed" if matches else "FINDING"
            print(f"{state} {finding.line()} {len(finding.bits)} bit(s), "
                  f"sink {finding.sink_source}, source {finding.source_source}")
    stale = [entry for entry in allowed if entry[0] not in used]
    for line_number, sink, source, _, _ in stale:
        print(f"STALE {args.allow}:{line_number}: {sink} <- {source} matches no finding")

    if args.report:
        with open(args.report, "w") as handle:
            handle.writelines(finding.line() + "\n" for finding in open_findings)
    print(f"{sinks} state bits without a reset checked, {len(findings)} findings, "
          f"{len(findings) - len(open_findings)} allowed, {len(open_findings)} open, "
          f"{len(stale)} stale allow-list entries, {time.time() - start:.1f} s")
    return 1 if open_findings or stale else 0


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 2)
