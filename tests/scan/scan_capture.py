#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_capture.py
# Scan vectors with capture, from the Liberty functions
# ----------------------------------------------------------------

import argparse
import itertools
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# no bytecode folder beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Netlist, read_netlist, trace_all  # noqa: E402

X = 2
CHAINS = 8

# Primary inputs in the order of the testbench's input vector, most significant first
INPUT_ORDER = [
    ("cell_valid", 1), ("cell_i", 12), ("cell_q", 12), ("cell_kind", 2), ("cell_const", 3),
    ("cell_rotated", 1), ("cell_frame_start", 1), ("loop_sym_req", 1), ("loop_time_valid", 1),
    ("loop_time_start", 1), ("loop_time_data", 48), ("loop_corr_valid", 1), ("loop_corr_start", 1),
    ("loop_corr_data", 48), ("reg_req", 1), ("reg_write", 1), ("reg_addr", 12), ("reg_wdata", 32),
]
INPUT_BITS = sum(width for _, width in INPUT_ORDER)

# Ports that the testbench holds, and the clocks, which are unknown as data
HELD = {"rst_n": 1, "reg_rst_n": 1, "scan_mode": 1}
CLOCKS = ("clk", "reg_clk")

# SRAM macros, whose read data is unknown to the evaluation
MACRO_PREFIX = "RM_IHPSG13_"

# ----------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(Path(path).read_text())
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            stack[-1].attributes[token] = " ".join(value).strip('"')
            position += 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [argument.strip('"') for argument in tokens[position + 2:end] if argument != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            sys.exit(f"{path}: unparsed Liberty near {' '.join(tokens[position:position + 6])}")
    if len(stack) != 1:
        sys.exit(f"{path}: unbalanced braces")
    return root


# ----------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    """A Liberty function as a nested tuple: ('var', name), ('const', v), ('not', e),
    ('and', a, b), ('or', a, b), ('xor', a, b)."""
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        sys.exit(f"unparsed function: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                sys.exit(f"unbalanced function: {text}")
            result = inner
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            result = ("var", token)
        else:
            sys.exit(f"unparsed function: {text}")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = ("xor", result, primary())
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, conjunction())
        return result

    tree = disjunction()
    if position != len(tokens):
        sys.exit(f"unparsed function: {text}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(part) for part in tree[1:]))


def evaluate_binary(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_binary(tree[1], values)
    left = evaluate_binary(tree[1], values)
    right = evaluate_binary(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    """A function of a few pins in three values. An unknown input gives a known output
    only where every completion of the unknowns agrees."""

    def __init__(self, text):
        self.text = text
        self.tree = parse_expression(text)
        self.inputs = sorted(variables(self.tree))
        self.table = {}
        for bits in itertools.product((0, 1), repeat=len(self.inputs)):
            self.table[bits] = evaluate_binary(self.tree, dict(zip(self.inputs, bits)))
        self.cache = {}

    def __call__(self, values):
        key = tuple(values[name] for name in self.inputs)
        if key in self.cache:
            return self.cache[key]
        choices = [(0, 1) if value == X else (value,) for value in key]
        results = {self.table[bits] for bits in itertools.product(*choices)}
        result = results.pop() if len(results) == 1 else X
        self.cache[key] = result
        return result


def merge(first, second):
    return first if first == second else X


# ----------------------------------------------------------------
# Cells
# ----------------------------------------------------------------

class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.inputs = set()
        self.functions = {}
        self.flop = None
        self.gate = None
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction", "").strip('"')
            if direction == "input":
                self.inputs.add(pin.arguments[0])
            elif direction == "output" and "function" in pin.attributes:
                self.functions[pin.arguments[0]] = pin.attributes["function"]
        self.scan_input = None
        for test in group.find("test_cell"):
            for pin in test.find("pin"):
                if pin.attributes.get("signal_type") == "test_scan_in":
                    self.scan_input = pin.arguments[0]
        flops = group.find("ff")
        if flops:
            flop = flops[0].attributes
            state, inverse = flops[0].arguments[:2]
            self.flop = {
                "outputs": {state: False, inverse: True, "!" + state: True},
                "next": Function(flop["next_state"]),
                "clock": flop["clocked_on"].strip(),
                "clear": Function(flop["clear"]) if "clear" in flop else None,
                "preset": Function(flop["preset"]) if "preset" in flop else None,
            }
            if re.search(r"\W", self.flop["clock"]):
                sys.exit(f"{self.name}: clock {self.flop['clock']} is not a pin")
        if "clock_gating_integrated_cell" in group.attributes:
            self.gate = self.read_gate(group)
        if group.find("latch") or (group.find("statetable") and not self.gate):
            sys.exit(f"{self.name}: latches other than clock gates are not evaluated")
        self.state_outputs = {}
        for pin, text in list(self.functions.items()):
            if self.flop and text.strip() in self.flop["outputs"]:
                self.state_outputs[pin] = self.flop["outputs"][text.strip()]
                del self.functions[pin]
            else:
                self.functions[pin] = Function(text)

    def read_gate(self, group):
        """The enable that the latch holds at a rising clock edge, from the rows of the statetable
        with the clock low, and the output pin whose state function passes the clock."""
        table = group.find("statetable")[0]
        inputs = table.arguments[0].split()
        node = table.arguments[1].strip()
        clock = next(pin.arguments[0] for pin in group.find("pin") if pin.attributes.get("clock_gate_clock_pin"))
        output = next(pin for pin in group.find("pin") if "state_function" in pin.attributes)
        passing = Function(output.attributes["state_function"])
        for node_value in (0, 1):
            if passing({clock: 0, node: node_value}) != 0 or passing({clock: 1, node: node_value}) != node_value:
                sys.exit(f"{self.name}: output {output.arguments[0]} is not the clock gated by {node}")
        rows = {}
        for row in table.attributes["table"].replace("\\", "").split(","):
            fields = row.split(":")
            levels = fields[0].split()
            result = fields[2].strip()
            if result not in ("L", "H"):
                continue
            rows[tuple(levels)] = 1 if result == "H" else 0
        enable_inputs = [pin for pin in inputs if pin != clock]
        truth = {}
        for bits in itertools.product((0, 1), repeat=len(enable_inputs)):
            level = dict(zip(enable_inputs, ("H" if bit else "L" for bit in bits)))
            level[clock] = "L"
            matches = [value for key, value in rows.items()
                       if all(field in ("-", level[pin]) for field, pin in zip(key, inputs))]
            if len(set(matches)) != 1:
                sys.exit(f"{self.name}: statetable does not set {node} with the clock low")
            truth[bits] = matches[0]
        enable = " + ".join("(" + " * ".join(pin if bit else "!" + pin for pin, bit in zip(enable_inputs, bits)) + ")"
                            for bits, value in truth.items() if value) or "0"
        return {"clock": clock, "output": output.arguments[0], "enable": Function(enable)}


def read_cells(path, names):
    library = read_liberty(path).find("library")[0]
    cells = {}
    for group in library.find("cell"):
        if group.arguments[0] in names:
            cells[group.arguments[0]] = Cell(group)
    return cells


# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------

class Design:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.flops = {name for name, (cell, _) in instances.items() if cell in cells and cells[cell].flop}
        self.gates = {name for name, (cell, _) in instances.items() if cell in cells and cells[cell].gate}
        self.macros = sorted(name for name, (cell, _) in instances.items() if cell not in cells)
        self.macro_nets = set()
        self.gate_nets = set()
        self.state_nets = {}
        drivers = {}
        for name, (cell, connections) in instances.items():
            if cell not in cells:
                if not cell.startswith(MACRO_PREFIX):
                    sys.exit(f"{name}: cell {cell} is not in the Liberty")
                for pin, net in connections.items():
                    if pin.split("[")[0] in ("A_DOUT", "B_DOUT"):
                        self.macro_nets.add(net)
                continue
            model = cells[cell]
            if model.flop:
                for pin, inverted in model.state_outputs.items():
                    if pin in connections:
                        self.state_nets[connections[pin]] = (name, inverted)
            elif model.gate:
                self.gate_nets.add(connections.get(model.gate["output"]))
            else:
                for pin in model.functions:
                    if pin in connections:
                        drivers[connections[pin]] = name
        self.order = self.sort(drivers)

    def sort(self, drivers):
        """Combinational instances in an order where every input is evaluated before use."""
        order = []
        state = {}
        for start in drivers.values():
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    sys.exit(f"combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                cell, connections = self.instances[name]
                for pin in self.cells[cell].inputs:
                    source = drivers.get(connections.get(pin))
                    if source is not None and state.get(source) != 2:
                        if state.get(source) == 1:
                            sys.exit(f"combinational loop through {source}")
                        stack.append((source, False))
        return order

    def evaluate(self, state, inputs, scan_en, macro_value=X):
        """Every net before a clock edge, from the flop states and the port values."""
        values = defaultdict(lambda: X)
        values.update(inputs)
        values.update(HELD)
        values["scan_en"] = scan_en
        for clock in CLOCKS:
            values[clock] = X
        for net in self.macro_nets:
            values[net] = macro_value
        for net in self.gate_nets:
            values[net] = X
        for net, (flop, inverted) in self.state_nets.items():
            value = state[flop]
            values[net] = value if value == X or not inverted else 1 - value
        for name in self.order:
            cell, connections = self.instances[name]
            model = self.cells[cell]
            pins = {pin: values[connections[pin]] if pin in connections else X for pin in model.inputs}
            for pin, function in model.functions.items():
                if pin in connections:
                    values[connections[pin]] = function(pins)
        return values

    def pins(self, name, values):
        cell, connections = self.instances[name]
        return {pin: values[connections[pin]] if pin in connections else X for pin in self.cells[cell].inputs}

    def clock_path(self, name):
        """Clock port and the clock gates between it and a flop's clock pin."""
        cell, connections = self.instances[name]
        net = connections.get(self.cells[cell].flop["clock"])
        gates = []
        for _ in range(256):
            if net in CLOCKS:
                return net, gates
            source = self.clock_drivers.get(net)
            if source is None:
                sys.exit(f"{name}: clock net {net} has no driver")
            source_cell, source_connections = self.instances[source]
            model = self.cells.get(source_cell)
            if model and model.gate:
                gates.append(source)
                net = source_connections[model.gate["clock"]]
            elif model and len(model.functions) == 1 and len(model.inputs) == 1 and \
                    next(iter(model.functions.values())).table == {(0,): 0, (1,): 1}:
                net = source_connections[next(iter(model.inputs))]
            else:
                sys.exit(f"{name}: clock passes through {source} ({source_cell})")
        sys.exit(f"{name}: clock path too deep")

    def prepare_clocks(self):
        self.clock_drivers = {}
        for name, (cell, connections) in self.instances.items():
            model = self.cells.get(cell)
            if model is None:
                continue
            outputs = list(model.functions) + ([model.gate["output"]] if model.gate else [])
            for pin in outputs:
                if pin in connections:
                    self.clock_drivers[connections[pin]] = name
        self.clock_of = {name: self.clock_path(name) for name in self.flops}

    def capture(self, state, inputs, scan_en, macro_value=X):
        """Flop states after one edge of both clocks, with the statistics of the edge."""
        values = self.evaluate(state, inputs, scan_en, macro_value)
        enables = {}
        for gate in self.gates:
            model = self.cells[self.instances[gate][0]]
            enables[gate] = model.gate["enable"](self.pins(gate, values))
        following = {}
        counts = Counter()
        for name in self.flops:
            cell, connections = self.instances[name]
            flop = self.cells[cell].flop
            pins = self.pins(name, values)
            clear = flop["clear"](pins) if flop["clear"] else 0
            preset = flop["preset"](pins) if flop["preset"] else 0
            if clear != 0 or preset != 0:
                sys.exit(f"{name}: clear {clear}, preset {preset} at the edge")
            enable = 1
            for gate in self.clock_of[name][1]:
                enable = enable if enables[gate] == 1 else (0 if enables[gate] == 0 or enable == 0 else X)
            loaded = flop["next"](pins)
            if enable == 1:
                following[name] = loaded
                counts["clocked"] += 1
            elif enable == 0:
                following[name] = state[name]
                counts["held by a closed clock gate"] += 1
            else:
                following[name] = merge(loaded, state[name])
                counts["behind a clock gate of unknown enable"] += 1
            if following[name] == X:
                counts["unknown"] += 1
            elif following[name] != state[name]:
                counts["changed"] += 1
        return following, counts


# ----------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------

def check_inputs(ports):
    expected = {name: width for name, width in INPUT_ORDER}
    for name, (direction, msb, lsb, _) in ports.items():
        if direction != "input" or name in HELD or name in CLOCKS or name in ("scan_en", "scan_in"):
            continue
        if expected.get(name) != abs(msb - lsb) + 1:
            sys.exit(f"input {name}[{msb}:{lsb}] is not in the testbench's input vector")
        del expected[name]
    if expected:
        sys.exit(f"inputs missing from the netlist: {', '.join(expected)}")


def port_values(ports, word):
    values = {}
    position = INPUT_BITS
    for name, width in INPUT_ORDER:
        position -= width
        bus = ports[name][3]
        for bit in range(width):
            values[f"{name}[{bit}]" if bus else name] = (word >> (position + bit)) & 1
    return values


class Chains:
    """Flop states of the chains as shifted, with the origin of every bit, and the vector rows.
    A row holds the scan_out expected before its edge, and scan_en, scan_in and the inputs
    for that edge."""

    def __init__(self, chains, flops):
        self.chains = chains
        self.state = {flop: X for flop in flops}
        self.origin = {flop: "start" for flop in flops}
        self.rows = []
        self.bits = []
        self.compared = [0] * len(chains)

    def shift(self, scan_in):
        state, origin = self.state, self.origin
        for chain, (flops, parities, _, _) in enumerate(self.chains):
            for position in range(len(flops) - 1, 0, -1):
                value = state[flops[position - 1]]
                state[flops[position]] = value if value == X else value ^ parities[position - 1] ^ parities[position]
                origin[flops[position]] = origin[flops[position - 1]]
            state[flops[0]] = ((scan_in >> chain) & 1) ^ parities[0]
            origin[flops[0]] = f"scan_in, row {len(self.rows) - 1}"

    def add_row(self, scan_en, scan_in, word):
        expected = mask = 0
        for index, (flops, parities, out_parity, _) in enumerate(self.chains):
            value = self.state[flops[-1]]
            if value == X:
                continue
            value ^= parities[-1] ^ out_parity
            mask |= 1 << index
            expected |= value << index
            self.compared[index] += 1
            self.bits.append(f"{len(self.rows)} {index} {value} {self.origin[flops[-1]]}")
        self.rows.append((scan_en, scan_in, expected, mask, word))


def check_shift(design, ports, chains, generator):
    """In shift, every flop must be clocked and load its scan input whatever the state, and a
    shift edge of a random state in full evaluation must move every bit as traced."""
    values = design.evaluate({flop: X for flop in design.flops}, {}, scan_en=1)
    _, counts = design.capture({flop: X for flop in design.flops}, {}, scan_en=1)
    if counts["clocked"] != len(design.flops):
        sys.exit(f"only {counts['clocked']} of {len(design.flops)} flops are clocked in shift")
    for flop in sorted(design.flops):
        model = design.cells[design.instances[flop][0]]
        pins = design.pins(flop, values)
        for bit in (0, 1):
            if model.scan_input is None or model.flop["next"]({**pins, model.scan_input: bit}) != bit:
                sys.exit(f"{flop} does not load its scan input in shift")

    model = Chains(chains, design.flops)
    model.state = {flop: generator.getrandbits(1) for flop in sorted(design.flops)}
    scan_in = generator.getrandbits(CHAINS)
    inputs = port_values(ports, generator.getrandbits(INPUT_BITS))
    inputs.update({f"scan_in[{chain}]": (scan_in >> chain) & 1 for chain in range(CHAINS)})
    evaluated, _ = design.capture(model.state, inputs, scan_en=1)
    model.shift(scan_in)
    wrong = sorted(flop for flop in design.flops if evaluated[flop] != model.state[flop])
    if wrong:
        sys.exit(f"{len(wrong)} flops do not shift as traced, for example {wrong[0]}")


def main():
    parser = argparse.ArgumentParser(description="Scan vectors with one capture cycle per pattern.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", type=Path, required=True, help="vector file for the testbench")
    parser.add_argument("--args", type=Path, required=True, help="plusargs for the testbench")
    parser.add_argument("--bits", type=Path, help="origin of every compared bit")
    arguments = parser.parse_args()

    # Netlist, cells and chains
    ports, instances = read_netlist(arguments.netlist)
    check_inputs(ports)
    cells = read_cells(arguments.liberty, {cell for cell, _ in instances.values()})
    design = Design(instances, cells)
    chains, lines = trace_all(Netlist(instances), CHAINS)
    print("\n".join(lines))
    design.prepare_clocks()
    for index, (flops, _, _, clock) in enumerate(chains):
        clocks = {design.clock_of[flop][0] for flop in flops}
        if clocks != {clock}:
            sys.exit(f"chain {index}: clocks {clocks}")
    unchained = design.flops - {flop for flops, _, _, _ in chains for flop in flops}
    if unchained:
        sys.exit(f"{len(unchained)} flops are on no chain, for example {sorted(unchained)[0]}")
    print(f"{len(design.flops)} flops, {len(design.gates)} clock gates, {len(design.macros)} macros "
          f"with unknown outputs, {len(design.order)} other cells evaluated")

    generator = random.Random(arguments.seed)
    check_shift(design, ports, chains, generator)

    # Each pattern is loaded while the one before is unloaded, and its inputs are held from
    # the start of its load to its capture edge.
    model = Chains(chains, design.flops)
    longest = max(len(flops) for flops, _, _, _ in chains)
    masked = 0
    masked_flops = set()
    word = 0
    for pattern in range(arguments.patterns + 1):
        if pattern < arguments.patterns:
            word = generator.getrandbits(INPUT_BITS)
        for _ in range(longest):
            scan_in = generator.getrandbits(CHAINS)
            model.add_row(1, scan_in, word)
            model.shift(scan_in)
        if pattern == arguments.patterns:
            break

        model.add_row(0, 0, word)
        inputs = port_values(ports, word)
        following, counts = design.capture(model.state, inputs, scan_en=0)
        _, known_macros = design.capture(model.state, inputs, scan_en=0, macro_value=0)
        if known_macros["unknown"]:
            sys.exit(f"pattern {pattern}: {known_macros['unknown']} captured bits unknown with the SRAM "
                     "outputs known")
        model.state = following
        model.origin = {flop: f"{flop}, pattern {pattern}" for flop in design.flops}
        masked += counts["unknown"]
        masked_flops |= {flop for flop, value in following.items() if value == X}
        print(f"pattern {pattern}: " + ", ".join(f"{counts[key]} {key}" for key in
              ("clocked", "held by a closed clock gate", "behind a clock gate of unknown enable",
               "changed", "unknown")))
    model.add_row(1, 0, word)

    print(f"{arguments.patterns} patterns, {len(model.rows)} cycles, {masked} captured bits unknown and "
          f"masked ({len(masked_flops)} flops fed by SRAM read data)")
    print("compared bits by chain: " + ", ".join(str(count) for count in model.compared))

    # Files for the testbench
    arguments.vectors.parent.mkdir(parents=True, exist_ok=True)
    digits = (INPUT_BITS + 3) // 4
    arguments.vectors.write_text("".join(
        f"{word:0{digits}x}_{mask:02x}_{expected:02x}_{scan_in:02x}_{scan_en:x}\n"
        for scan_en, scan_in, expected, mask, word in model.rows))
    plusargs = [f"+scan_vectors={arguments.vectors}", f"+scan_rows={len(model.rows)}"]
    plusargs += [f"+scan_compared_{index}={count}" for index, count in enumerate(model.compared)]
    arguments.args.write_text(" ".join(plusargs) + "\n")
    if arguments.bits:
        arguments.bits.write_text("row chain expected origin\n" + "\n".join(model.bits) + "\n")


if __name__ == "__main__":
    main()
