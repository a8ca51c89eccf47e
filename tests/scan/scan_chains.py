#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_chains.py
# Traces the scan chains of a flat netlist
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO", "A_DOUT"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
INVERTING = re.compile(r"sg13g2_inv\w*$")
CLOCK_THROUGH = {"A", "CLK"}

# ----------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")
DECLARATION = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|reg|assign)\b")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, from the first module of the file."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    body = text.split("endmodule", 1)[0]
    instances = {}
    for statement in body.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            if statement.strip().startswith("assign"):
                sys.exit(f"unsupported assign in {path}: {statement.strip()[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"unparsed statement in {path}: {statement.strip()[:80]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net_name(net)
        instances[name] = (cell, connections)
    return instances


# ----------------------------------------------------------------
# Chains
# ----------------------------------------------------------------

class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.sinks = defaultdict(list)
        self.driver = {}
        for name, (cell, connections) in instances.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def ends(self, net, inverted=False, seen=None):
        """Scan inputs and scan_out ports reached from net through buffers and inverters."""
        seen = seen or set()
        found = []
        if net in seen:
            return found
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for name, pin in self.sinks[net]:
            cell, connections = self.instances[name]
            if pin == "SCD":
                found.append(("flop", name, inverted))
            elif pin == "A" and PASS_THROUGH.match(cell):
                output = connections.get("X") or connections.get("Y")
                if output:
                    found += self.ends(output, inverted ^ bool(INVERTING.match(cell)), seen)
        return found

    def clock_root(self, net):
        """The port that a clock pin's net comes from, through buffers and clock gates."""
        for _ in range(64):
            if net not in self.driver:
                return net
            name, _ = self.driver[net]
            cell, connections = self.instances[name]
            inputs = [connections[pin] for pin in CLOCK_THROUGH if pin in connections]
            if len(inputs) != 1:
                return f"{name} ({cell})"
            net = inputs[0]
        return net

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        flops = []
        inverted = False
        net = start
        while True:
            ends = self.ends(net, inverted)
            if len(ends) != 1:
                where = flops[-1] if flops else start
                what = "no scan input or scan_out" if not ends else f"{len(ends)} ends: " + \
                    ", ".join(end[1] for end in ends[:4])
                sys.exit(f"chain {chain} breaks after {where} ({len(flops)} flops): {what}")
            kind, name, inverted = ends[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    sys.exit(f"chain {chain} ends at {name}")
                return flops, inverted
            if name in flops:
                sys.exit(f"chain {chain} loops at {name}")
            flops.append(name)
            net = self.instances[name][1].get("Q")
            if net is None:
                sys.exit(f"chain {chain}: {name} has no Q connection")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", type=Path, required=True, help="plusargs for the shift testbench")
    arguments = parser.parse_args()

    netlist = Netlist(read_netlist(arguments.netlist))
    scan_flops = {name for name, (_, connections) in netlist.instances.items() if "SCD" in connections}
    plusargs = []
    chained = 0
    for chain in range(arguments.chains):
        flops, inverted = netlist.trace(chain)
        roots = {netlist.clock_root(netlist.instances[name][1].get("CLK", "")) for name in flops}
        print(f"chain {chain}: {len(flops):4d} flops, {'inverted' if inverted else 'in phase'}, "
              f"clock {', '.join(sorted(roots))}")
        if len(roots) != 1:
            sys.exit(f"chain {chain} mixes clocks")
        plusargs += [f"+chain_length_{chain}={len(flops)}", f"+chain_invert_{chain}={int(inverted)}"]
        chained += len(flops)
    print(f"{chained} of {len(scan_flops)} scan flops are on the chains")
    if chained != len(scan_flops):
        sys.exit("scan flops left off the chains")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(" ".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
