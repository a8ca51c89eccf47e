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

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO"}
OUTPUT_BUSES = {"A_DOUT", "B_DOUT"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
INVERTING = re.compile(r"sg13g2_inv\w*$")
CLOCK_THROUGH = {"A", "CLK"}

# ----------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")
DECLARATION = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|reg|assign)\b")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def split_concatenation(text):
    """Nets of {a, b, ...}, most significant first."""
    nets = []
    for part in re.findall(r"\\\S+\s|[^,\s{}]+(?:\s*\[\s*\d+\s*\])?", text[1:-1]):
        nets.append(net_name(part))
    return nets


def read_netlist(path):
    """Ports as {name: (direction, msb, lsb, is_bus)} and instances as {name: (cell, {pin: net})},
    from the first module of the file. A bus pin connected by concatenation is split into
    bits named PIN[i]."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    body = text.split("endmodule", 1)[0]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        if DECLARATION.match(statement):
            if statement.strip().startswith("assign"):
                sys.exit(f"unsupported assign in {path}: {statement.strip()[:80]}")
            port = PORT.match(statement)
            if port:
                direction, msb, lsb, names = port.groups()
                for name in names.split(","):
                    ports[name.strip()] = (direction, int(msb or 0), int(lsb or 0), msb is not None)
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"unparsed statement in {path}: {statement.strip()[:80]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if not net:
                continue
            if net.startswith("{"):
                bits = split_concatenation(net)
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net_name(net)
        instances[name] = (cell, connections)
    return ports, instances


def is_output(pin):
    return pin in OUTPUT_PINS or pin.split("[")[0] in OUTPUT_BUSES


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
                if is_output(pin):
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
        """Flops from scan_in to scan_out, each with the number of inversions (mod 2) between
        scan_in and its scan input, and that number at scan_out."""
        start = f"scan_in[{chain}]"
        flops = []
        parities = []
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
                return flops, parities, int(inverted)
            if name in flops:
                sys.exit(f"chain {chain} loops at {name}")
            flops.append(name)
            parities.append(int(inverted))
            net = self.instances[name][1].get("Q")
            if net is None:
                sys.exit(f"chain {chain}: {name} has no Q connection")


def trace_all(netlist, count):
    """Every chain as (flops, parities, parity at scan_out, clock port). Fails on a chain on two
    clocks and on a scan flop left off the chains."""
    scan_flops = {name for name, (_, connections) in netlist.instances.items() if "SCD" in connections}
    chains = []
    lines = []
    for chain in range(count):
        flops, parities, out_parity = netlist.trace(chain)
        roots = {netlist.clock_root(netlist.instances[name][1].get("CLK", "")) for name in flops}
        lines.append(f"chain {chain}: {len(flops):4d} flops, {'inverted' if out_parity else 'in phase'}, "
                     f"clock {', '.join(sorted(roots))}")
        if len(roots) != 1:
            sys.exit(f"chain {chain} mixes clocks")
        chains.append((flops, parities, out_parity, roots.pop()))
    chained = sum(len(flops) for flops, _, _, _ in chains)
    lines.append(f"{chained} of {len(scan_flops)} scan flops are on the chains")
    if chained != len(scan_flops):
        sys.exit("\n".join(lines) + "\nscan flops left off the chains")
    return chains, lines


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    _, instances = read_netlist(arguments.netlist)
    _, lines = trace_all(Netlist(instances), arguments.chains)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
