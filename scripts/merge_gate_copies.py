#!/usr/bin/env python3
# ----------------------------------------------------------------
# merge_gate_copies.py
# Clock gate copies of a netlist joined to their gates
# ----------------------------------------------------------------

import argparse
import re
import sys

# A statement of one cell instance, its master and name first
INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<pins>.*)\)\s*$", re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>\\\S+\s|[^(),\s]+)\s*\)")

GATE_MASTER = re.compile(r"^sg13g2_slgcp_\d+$")
REGION = re.compile(r"^(?P<gate>.+)_(?:north|channel_[a-z])$")

# Cells that pass their input on, unchanged or inverted; a pin and the
# net behind such a chain carry the same value where the inverters pair up
REPEATERS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")


def plain(name):
    return name.strip().lstrip("\\").strip()


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description="Join each clock gate copy to its gate by a buffer")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist, encoding="utf-8").read()
    statements = text.split(";")

    instances = {}
    drivers = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group("master") in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin.group("pin"): plain(pin.group("net")) for pin in PIN.finditer(match.group("pins"))}
        name = plain(match.group("name"))
        instances[name] = (match.group("master"), pins, index)
        for output in ("X", "Y", "Q", "GCLK"):
            if output in pins:
                drivers[pins[output]] = name

    def root(net):
        inverted = False
        for _ in range(200):
            driver = drivers.get(net)
            if driver is None or not REPEATERS.match(instances[driver][0]):
                return (net, inverted)
            inverted ^= instances[driver][0].startswith("sg13g2_inv_")
            net = instances[driver][1]["A"]
        raise SystemExit(f"FAIL merge_gate_copies: a repeater chain from {net} does not end")

    copies = 0
    for name, (master, pins, index) in sorted(instances.items()):
        match = REGION.match(name)
        if not GATE_MASTER.match(master) or not match or match.group("gate") not in instances:
            continue
        gate_master, gate_pins, _ = instances[match.group("gate")]
        if gate_master != master:
            print(f"FAIL merge_gate_copies: {name} is {master}, its gate {gate_master}")
            return 1
        for pin in ("CLK", "GATE", "SCE"):
            if root(pins[pin]) != root(gate_pins[pin]):
                print(f"FAIL merge_gate_copies: {name}/{pin} is reached from {root(pins[pin])}, "
                      f"its gate's from {root(gate_pins[pin])}")
                return 1
        statements[index] = (f"\n sg13g2_buf_1 {verilog_name(name)} (.A({verilog_name(gate_pins['GCLK'])}),\n"
                             f"    .X({verilog_name(pins['GCLK'])}))")
        copies += 1

    if copies == 0:
        print("FAIL merge_gate_copies: no clock gate copy in the netlist")
        return 1
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(";".join(statements))
    print(f"PASS merge_gate_copies: {copies} clock gate copies joined to their gates, each with its gate's clock, "
          f"enable and test enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
