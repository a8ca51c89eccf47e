#!/usr/bin/env python3
# ----------------------------------------------------------------
# plant_netlist.py
# Planted faults in the read data gate's cone
# ----------------------------------------------------------------

import argparse
import re
import sys
import tempfile
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
from scan_chains import is_output, read_netlist  # noqa: E402

GATE = r"\\u_regs\.u_file\.u_read_gate\.u_icg\s"
IDLE_NET = r"\(\s*\\u_regs\.u_file\.idle_q\s*\)"
IDLE_FLOP = r"\\u_regs\.u_file\.idle_q\$\S*\s"
ACK_FLOP = r"\\u_regs\.u_file\.ack_q\$\S*\s"
REQUEST = r"\u_regs.u_request_sync.stage2_q "
IDLE = r"\u_regs.u_file.idle_q "

PLANTS = {
    "idle_inverted": "idle_q reaches the gate through an added inverter",
    "ack_inverted": "the access from the inverted core acknowledge, which is 1 in reset",
    "hazard_term": "an added term request & !request, which leaves the function as it was",
    "idle_unreset": "idle_q's reset pin tied high",
}


class Netlist:
    def __init__(self, text):
        self.statements = text.split(";")
        self.declarations = []

    def find(self, pattern, what):
        found = [index for index, statement in enumerate(self.statements) if re.search(pattern, statement)]
        if len(found) != 1:
            sys.exit(f"{len(found)} statements hold {what}")
        return found[0]

    def replace(self, index, pattern, replacement, what):
        statement, count = re.subn(pattern, lambda _: replacement, self.statements[index])
        if count != 1:
            sys.exit(f"{count} places for {what}")
        self.statements[index] = statement

    def add(self, *statements):
        self.statements.insert(-1, "".join(f"\n  {statement};" for statement in statements)[:-1])

    def wire(self, name):
        self.declarations.append(f"\n  wire {name}")

    def text(self):
        header = self.find(r"(?m)^\s*module\b", "the module header")
        statements = self.statements[:header + 1] + self.declarations + self.statements[header + 1:]
        return ";".join(statements)


def read_netlist_text(netlist):
    with tempfile.NamedTemporaryFile("w", suffix=".v") as copy:
        copy.write(netlist.text())
        copy.flush()
        return read_netlist(copy.name)


def gate_driver(netlist):
    """Index of the cell that drives the read data gate's enable pin, and that output's pin."""
    gate = netlist.find(GATE, "the read data gate")
    net = re.search(r"\.GATE\(\s*(\\\S+\s|[^()\s]+)\s*\)", netlist.statements[gate])
    if not net:
        sys.exit("the read data gate has no GATE connection")
    name = re.escape(net.group(1).strip())
    driver = netlist.find(r"\.[XY]\(\s*" + name + r"\s*\)", f"the driver of {net.group(1).strip()}")
    pin = re.search(r"\.([XY])\(\s*" + name + r"\s*\)", netlist.statements[driver]).group(1)
    return driver, pin, net.group(1).strip()


def idle_reader(netlist, net):
    """Index of the cell in the enable's cone that reads idle_q, found back from the gate's pin
    through the cells' drivers."""
    _, instances = read_netlist_text(netlist)
    drivers = {}
    for name, (_, connections) in instances.items():
        for pin, driven in connections.items():
            if is_output(pin):
                drivers[driven] = name
    readers = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen or current not in drivers:
            continue
        seen.add(current)
        name = drivers[current]
        _, connections = instances[name]
        if "CLK" in connections:
            continue
        inputs = [driven for pin, driven in connections.items() if not is_output(pin)]
        if IDLE.strip() in inputs:
            readers.append(name)
        pending += inputs
    if len(readers) != 1:
        sys.exit(f"{len(readers)} cells of the enable's cone read idle_q")
    return netlist.find(r"(^|\s)" + re.escape(readers[0]) + r"\s*\(", f"instance {readers[0]}")


def plant(netlist, name):
    driver, pin, net = gate_driver(netlist)
    if name == "idle_inverted":
        netlist.wire("planted_idle_n")
        netlist.replace(idle_reader(netlist, net), IDLE_NET, "(planted_idle_n)", "idle_q in the enable's cone")
        netlist.add(f"sg13g2_inv_1 planted_inverter (.Y(planted_idle_n), .A({IDLE}))")
    elif name == "ack_inverted":
        netlist.wire("planted_ack_n")
        netlist.replace(idle_reader(netlist, net), IDLE_NET, "(planted_ack_n)", "idle_q in the enable's cone")
        flop = netlist.find(ACK_FLOP, "the core acknowledge flop")
        statement, count = re.subn(r"sg13g2_(s?)dfrbpq_(\d)", r"sg13g2_\1dfrbp_\2", netlist.statements[flop])
        if count != 1:
            sys.exit("the acknowledge flop is no dfrbpq or sdfrbpq cell")
        statement, count = re.subn(r"\(\s*\.", "(.Q_N(planted_ack_n), .", statement, count=1)
        netlist.statements[flop] = statement
    elif name == "hazard_term":
        for wire in ("planted_and", "planted_request_n", "planted_zero"):
            netlist.wire(wire)
        netlist.replace(driver, r"\." + pin + r"\(\s*" + re.escape(net) + r"\s*\)", f".{pin}(planted_and)",
                        "the gate driver's output")
        netlist.add(f"sg13g2_inv_1 planted_inverter (.Y(planted_request_n), .A({REQUEST}))",
                    f"sg13g2_and2_1 planted_term (.X(planted_zero), .A({REQUEST}), .B(planted_request_n))",
                    f"sg13g2_or2_1 planted_or (.X({net} ), .A(planted_and), .B(planted_zero))")
    elif name == "idle_unreset":
        netlist.wire("planted_high")
        flop = netlist.find(IDLE_FLOP, "the idle flop")
        netlist.replace(flop, r"\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".RESET_B(planted_high)",
                        "the idle flop's reset pin")
        netlist.add("sg13g2_tiehi planted_tie (.L_HI(planted_high))")


def main():
    parser = argparse.ArgumentParser(description="Plant one fault in the read data gate's cone.")
    parser.add_argument("--plant", required=True, choices=sorted(PLANTS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(Path(arguments.netlist).read_text())
    plant(netlist, arguments.plant)
    Path(arguments.out).write_text(netlist.text())
    print(f"{arguments.plant}: {PLANTS[arguments.plant]}")


if __name__ == "__main__":
    main()
