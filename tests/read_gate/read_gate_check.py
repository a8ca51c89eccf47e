#!/usr/bin/env python3
# ----------------------------------------------------------------
# read_gate_check.py
# Enable cone of the core read data's clock gate
# ----------------------------------------------------------------

import argparse
import itertools
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
from scan_capture import read_cells  # noqa: E402
from scan_chains import is_output, read_netlist  # noqa: E402

GATE = "u_regs.u_file.u_read_gate.u_icg"
REQUEST = "u_regs.u_request_sync.stage2_q"
IDLE = "u_regs.u_file.idle_q"
CORE_RESET = "u_core_reset.stage2_q"
RESET_PORT = "rst_n"

# port values in functional mode
FUNCTION_CONSTANTS = {"scan_en": 0, "scan_mode": 0}
TEST_ENABLE_PORTS = {"scan_en"}
LEAF_LIMIT = 10

POSITIVE = "+"
NEGATIVE = "-"


class CheckError(Exception):
    pass


def rtl_name(instance):
    """The RTL register of a flop instance: no escape, no synthesis suffix."""
    name = instance.lstrip("\\")
    return name.split("$", 1)[0]


# ----------------------------------------------------------------
# Netlist with cell functions
# ----------------------------------------------------------------

class Netlist:
    def __init__(self, path, liberty):
        self.ports, self.instances = read_netlist(path)
        used = {cell for cell, _ in self.instances.values()}
        self.cells = read_cells(liberty, used)
        self.driver = {}
        self.by_rtl = {}
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if is_output(pin):
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
            self.by_rtl.setdefault(rtl_name(name), []).append(name)

    def instance(self, rtl):
        names = self.by_rtl.get(rtl, [])
        if len(names) != 1:
            raise CheckError(f"{len(names)} instances of {rtl} in the netlist")
        return names[0]

    def leaf(self, net):
        """('port', name), ('const', value), ('flop', instance, inverted) or None where the net
        is driven by a combinational cell. Anything else ends the cone."""
        if net in FUNCTION_CONSTANTS:
            return ("const", FUNCTION_CONSTANTS[net], net)
        if net not in self.driver:
            base = net.split("[")[0]
            if base in self.ports and self.ports[base][0] == "input":
                return ("port", net)
            raise CheckError(f"net {net} has no driver")
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        model = self.cells.get(cell)
        if model is None:
            raise CheckError(f"the cone reaches {rtl_name(name)} ({cell}), which has no Liberty function")
        if model.flop:
            if pin not in model.state_outputs:
                raise CheckError(f"the cone reaches pin {pin} of flop {rtl_name(name)}")
            return ("flop", name, model.state_outputs[pin])
        if model.gate:
            raise CheckError(f"the cone reaches the clock gate {rtl_name(name)}")
        if pin not in model.functions:
            raise CheckError(f"pin {pin} of {rtl_name(name)} ({cell}) has no function")
        function = model.functions[pin]
        if not function.inputs:
            return ("const", function.table[()], None)
        return None


# ----------------------------------------------------------------
# Cones
# ----------------------------------------------------------------

class Cone:
    """The logic that drives one net, back to flops and ports, with functional constants.
    Each net of the cone gets the sign of every leaf that it depends on."""

    def __init__(self, netlist, net):
        self.netlist = netlist
        self.root = net
        self.leaves = {}
        self.constant_ports = set()
        self.cells = []
        self.values = {}
        self.signs = {}
        self.visit(net, set())
        if len(self.leaves) > LEAF_LIMIT:
            raise CheckError(f"the cone of {net} has {len(self.leaves)} leaves")

    def visit(self, net, path):
        if net in self.signs:
            return
        if net in path:
            raise CheckError(f"combinational loop through {net}")
        leaf = self.netlist.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                self.values[net] = leaf[1]
                self.signs[net] = {}
                if leaf[2]:
                    self.constant_ports.add(leaf[2])
            else:
                self.leaves[net] = leaf
                self.signs[net] = {net: {POSITIVE}}
            return
        name, pin = self.netlist.driver[net]
        cell, connections = self.netlist.instances[name]
        function = self.netlist.cells[cell].functions[pin]
        path = path | {net}
        inputs = {}
        for input_pin in function.inputs:
            if input_pin not in connections:
                raise CheckError(f"pin {input_pin} of {rtl_name(name)} ({cell}) is open")
            inputs[input_pin] = connections[input_pin]
            self.visit(connections[input_pin], path)
        self.cells.append((name, cell))

        # constant output, where the constant inputs decide it
        fixed = {p: self.values[n] for p, n in inputs.items() if n in self.values}
        free = [p for p in function.inputs if p not in fixed]
        outputs = set()
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(fixed, **dict(zip(free, bits)))
            outputs.add(function.table[tuple(values[p] for p in function.inputs)])
        if len(outputs) == 1:
            self.values[net] = outputs.pop()
            self.signs[net] = {}
            return

        # sign of each free pin, with the constant pins at their values
        signs = {}
        for input_pin in free:
            others = [p for p in free if p != input_pin]
            rising = falling = False
            for bits in itertools.product((0, 1), repeat=len(others)):
                values = dict(fixed, **dict(zip(others, bits)))
                low = function.table[tuple(dict(values, **{input_pin: 0})[p] for p in function.inputs)]
                high = function.table[tuple(dict(values, **{input_pin: 1})[p] for p in function.inputs)]
                rising |= high > low
                falling |= high < low
            if rising and falling:
                raise CheckError(f"pin {input_pin} of {rtl_name(name)} ({cell}) is binate: "
                                 f"its output can glitch when that pin and another move together")
            if not rising and not falling:
                continue
            sign = POSITIVE if rising else NEGATIVE
            for leaf, leaf_signs in self.signs[inputs[input_pin]].items():
                for leaf_sign in leaf_signs:
                    product = POSITIVE if (sign == leaf_sign) else NEGATIVE
                    signs.setdefault(leaf, set()).add(product)
        for leaf, leaf_signs in signs.items():
            if len(leaf_signs) > 1:
                raise CheckError(f"{self.describe(leaf)} reaches {net} both inverted and not, so the net "
                                 f"can glitch when it moves")
        self.signs[net] = signs

    def evaluate(self, net, assignment, memo):
        if net in memo:
            return memo[net]
        if net in self.values:
            value = self.values[net]
        elif net in self.leaves:
            value = assignment[net]
        else:
            name, pin = self.netlist.driver[net]
            cell, connections = self.netlist.instances[name]
            function = self.netlist.cells[cell].functions[pin]
            value = function.table[tuple(self.evaluate(connections[p], assignment, memo) for p in function.inputs)]
        memo[net] = value
        return value

    def support(self):
        return sorted(self.signs[self.root])

    def table(self):
        leaves = self.support()
        rows = {}
        # leaves that the constants cut off have no effect, so they are held at 0
        for bits in itertools.product((0, 1), repeat=len(leaves)):
            assignment = dict.fromkeys(self.leaves, 0)
            assignment.update(zip(leaves, bits))
            rows[bits] = self.evaluate(self.root, assignment, {})
        return leaves, rows

    def describe(self, net):
        leaf = self.leaves.get(net)
        if leaf is None:
            return net
        if leaf[0] == "port":
            return f"port {leaf[1]}"
        pin = "Q_N" if leaf[2] else "Q"
        return f"{rtl_name(leaf[1])}/{pin}"


# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

def cells_text(cone):
    count = len(cone.cells)
    return f"{count} cell" if count == 1 else f"{count} cells"


def truth_text(rows):
    return " ".join("".join(str(bit) for bit in bits) + f":{value}" for bits, value in sorted(rows.items()))


def check_identity(cone, leaf_net, leaf_name, what):
    """The cone's root equals one leaf, reached through an even number of inversions."""
    leaves, rows = cone.table()
    if leaves != [leaf_net] or rows != {(0,): 0, (1,): 1}:
        names = ", ".join(cone.describe(leaf) for leaf in leaves) or "no flop or port"
        raise CheckError(f"{what} depends on {names}, not on {leaf_name} alone")
    if cone.signs[cone.root][leaf_net] != {POSITIVE}:
        raise CheckError(f"{what} takes {cone.describe(leaf_net)} inverted")


def check_flop(netlist, rtl, reset_net, reset_name, lines):
    """A flop cleared to 0 while its reset pin is low and never set, with that pin driven by
    one source alone."""
    name = netlist.instance(rtl)
    cell, connections = netlist.instances[name]
    model = netlist.cells[cell]
    if model.flop["preset"] is not None:
        raise CheckError(f"{rtl} ({cell}) has an asynchronous set")
    clear = model.flop["clear"]
    if clear is None:
        raise CheckError(f"{rtl} ({cell}) has no asynchronous clear")
    if len(clear.inputs) != 1 or clear.table != {(0,): 1, (1,): 0}:
        raise CheckError(f"{rtl} ({cell}) clears on {clear.text}, not on one pin low")
    pin = clear.inputs[0]
    cone = Cone(netlist, connections[pin])
    check_identity(cone, reset_net, reset_name, f"{pin} of {rtl}")
    held = "".join(f", {port} at {FUNCTION_CONSTANTS[port]}" for port in sorted(cone.constant_ports))
    lines.append(f"flop {rtl} ({cell}): cleared to 0 while {pin} is low, no set; {pin} is "
                 f"{reset_name} through {cells_text(cone)}{held}")


def check(netlist):
    lines = []

    # the gate and its enable pins
    gate = netlist.instance(GATE)
    gate_cell, gate_connections = netlist.instances[gate]
    model = netlist.cells[gate_cell].gate
    if model is None:
        raise CheckError(f"{GATE} is a {gate_cell}, not a clock gate")
    enable = model["enable"]
    cones = {pin: Cone(netlist, gate_connections[pin]) for pin in enable.inputs}
    test_pins = []
    for pin, cone in cones.items():
        if cone.root in cone.values and cone.constant_ports <= TEST_ENABLE_PORTS:
            test_pins.append(pin)
            source = ", ".join(sorted(cone.constant_ports)) or "a tie cell"
            lines.append(f"test enable {pin}: {source}, {cone.values[cone.root]} in function")
    functional = [pin for pin in enable.inputs if pin not in test_pins]
    if len(functional) != 1:
        raise CheckError(f"{GATE}: {len(functional)} functional enable pins ({', '.join(functional)})")
    pin = functional[0]
    for value in (0, 1):
        values = {p: cones[p].values[cones[p].root] for p in test_pins}
        values[pin] = value
        if enable(values) != value:
            raise CheckError(f"{GATE}: with the test enable at its functional value the gate does not "
                             f"follow {pin}")
    lines.append(f"gate {GATE} ({gate_cell}): enabled by {pin} in function")

    # the enable: request & idle, each through an even number of inversions
    cone = cones[pin]
    leaves, rows = cone.table()
    names = [cone.describe(leaf) for leaf in leaves]
    request_net = netlist.instances[netlist.instance(REQUEST)][1].get("Q")
    idle_net = netlist.instances[netlist.instance(IDLE)][1].get("Q")
    if request_net is None or idle_net is None:
        raise CheckError(f"{REQUEST} or {IDLE} has no Q connection")
    wanted = sorted([request_net, idle_net])
    if leaves != wanted:
        raise CheckError(f"{pin} depends on {', '.join(names)}, not on {REQUEST}/Q and {IDLE}/Q alone")
    if rows != {(0, 0): 0, (0, 1): 0, (1, 0): 0, (1, 1): 1}:
        raise CheckError(f"{pin} is not the AND of {' and '.join(names)}: {truth_text(rows)}")
    for leaf in leaves:
        if cone.signs[cone.root][leaf] != {POSITIVE}:
            raise CheckError(f"{pin} takes {cone.describe(leaf)} inverted")
    lines.append(f"{pin} = {' & '.join(names)}, an even number of inversions on every path, through "
                 f"{cells_text(cone)} ({', '.join(sorted({cell for _, cell in cone.cells}))})")

    # both flops cleared by the core reset, and the core reset by the port
    core = netlist.instance(CORE_RESET)
    core_net = netlist.instances[core][1].get("Q")
    if core_net is None:
        raise CheckError(f"{CORE_RESET} has no Q connection")
    for rtl in (REQUEST, IDLE):
        check_flop(netlist, rtl, core_net, f"{CORE_RESET}/Q", lines)
    check_flop(netlist, CORE_RESET, RESET_PORT, f"port {RESET_PORT}", lines)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check the enable cone of the core read data's clock gate.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    arguments = parser.parse_args()

    print(f"netlist: {arguments.netlist}")
    print("structural check of the cone and the resets; no timing is simulated")
    try:
        for path in (arguments.netlist, arguments.liberty):
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        lines = check(Netlist(arguments.netlist, arguments.liberty))
    except CheckError as error:
        print(f"CHECK FAIL: {error}")
        return 1
    print("\n".join(lines))
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
