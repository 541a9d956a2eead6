#!/usr/bin/env python3
"""Trace the scan chains of a flat gangway_dcr netlist and give their lengths to the shift testbench."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
FLOPS = re.compile(r"sg13g2_s?df")
SCAN_FLOPS = re.compile(r"sg13g2_sdf")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")

TOKEN = re.compile(r"""\s*(?:
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*(?:\[\d+\])?)
  | (?P<number>\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<range>\[\d+:\d+\])
  | (?P<symbol>[(){},;.=])
  )""", re.VERBOSE)


class NetlistError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.DOTALL)
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"unparsed text at line {line}: {text[position:position + 40].strip()!r}")
            return tokens
        position = match.end()
        tokens.append(match.group(match.lastgroup))


def range_bits(name, bits):
    high, low = (int(value) for value in bits[1:-1].split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.ports = {}
        self.alias = {}
        statements = [[]]
        for token in tokenize(open(path).read()):
            if token == "endmodule":
                statements.append([token])
                statements.append([])
            elif token == ";":
                statements.append([])
            else:
                statements[-1].append(token)
        modules = 0
        for statement in filter(None, statements):
            head = statement[0]
            if head == "module":
                modules += 1
            elif head in ("input", "output", "inout"):
                self.declare(statement)
            elif head in ("wire", "endmodule"):
                pass
            elif head == "assign":
                if len(statement) != 4 or statement[2] != "=":
                    raise NetlistError(f"unparsed assignment: {' '.join(statement)}")
                self.join(statement[1], statement[3])
            else:
                self.instance(statement)
        if modules != 1 or statements[-2:] != [["endmodule"], []]:
            raise NetlistError(f"{modules} modules: one whole flat module is expected")
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                pins[pin] = self.find(net)
                self.loads[pins[pin]].append((inst, pin))

    def declare(self, statement):
        bits = None
        for token in statement[1:]:
            if token.startswith("["):
                bits = token
            elif token != ",":
                for name in range_bits(token, bits) if bits else [token]:
                    self.ports[name] = statement[0]

    def instance(self, statement):
        master, inst, *rest = statement
        if not rest or rest[0] != "(" or rest[-1] != ")":
            raise NetlistError(f"unparsed statement: {' '.join(statement[:8])}")
        self.masters[inst] = master
        tokens = rest[1:-1]
        index = 0
        while index < len(tokens):
            if index:
                if tokens[index] != ",":
                    raise NetlistError(f"unparsed connection of {inst}: {' '.join(tokens[index:index + 6])}")
                index += 1
            if tokens[index:index + 1] != ["."] or tokens[index + 2:index + 3] != ["("] or ")" not in tokens[index:]:
                raise NetlistError(f"unparsed connection of {inst}: {' '.join(tokens[index:index + 6])}")
            pin = tokens[index + 1]
            end = tokens.index(")", index + 3)
            nets = [token for token in tokens[index + 3:end] if token not in ("{", "}", ",")]
            if len(nets) == 1 and tokens[index + 3] != "{":
                self.pins[inst][pin] = nets[0]
            else:
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    self.pins[inst][f"{pin}[{bit}]"] = net
            index = end + 1

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def reached(self, net):
        """Nets and scan data pins reached from a net through buffers, delay cells and inverter pairs."""
        nets = set()
        flops = []
        inverted = []
        pending = [(self.find(net), 0)]
        while pending:
            current, parity = pending.pop()
            if (current, parity) in nets:
                continue
            nets.add((current, parity))
            for inst, pin in self.loads[current]:
                master = self.masters[inst]
                if SCAN_FLOPS.match(master) and pin == "SCD":
                    (inverted if parity else flops).append(inst)
                elif BUFFERS.match(master) and pin == "A" and "X" in self.pins[inst]:
                    pending.append((self.find(self.pins[inst]["X"]), parity))
                elif INVERTERS.match(master) and pin == "A" and "Y" in self.pins[inst]:
                    pending.append((self.find(self.pins[inst]["Y"]), 1 - parity))
        return {name for name, parity in nets if parity == 0}, flops, inverted


def trace(netlist, chain):
    """Flops of one chain in shift order, and a fault or None."""
    if f"scan_in[{chain}]" not in netlist.ports or f"scan_out[{chain}]" not in netlist.ports:
        return [], "no scan_in or scan_out port"
    end = netlist.find(f"scan_out[{chain}]")
    order = []
    net = f"scan_in[{chain}]"
    while True:
        nets, flops, inverted = netlist.reached(net)
        last = order[-1] if order else f"scan_in[{chain}]"
        if inverted:
            return order, f"inverts after {last} into {', '.join(inverted[:3])}"
        if len(flops) > 1:
            return order, f"forks after {last} into {', '.join(flops[:3])}"
        if end in nets:
            return order, f"{', '.join(flops)} follows scan_out" if flops else None
        if not flops:
            return order, f"stops after {last}"
        if flops[0] in order:
            return order, f"loops back to {flops[0]}"
        order.append(flops[0])
        net = netlist.pins[flops[0]].get("Q")
        if net is None:
            return order, f"{flops[0]} has no Q connection"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file for the testbench's plusargs")
    args = parser.parse_args()

    plusargs = []
    faults = []
    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        netlist = None
        faults.append(f"netlist: {error}")

    if netlist:
        flops = {inst for inst, master in netlist.masters.items() if FLOPS.match(master)}
        plain = sorted(inst for inst in flops if not SCAN_FLOPS.match(netlist.masters[inst]))
        if plain:
            faults.append(f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
        plusargs.append(f"+flops={len(flops)}")

        on_chain = defaultdict(list)
        for chain in range(CHAINS):
            order, fault = trace(netlist, chain)
            for flop in order:
                on_chain[flop].append(chain)
            if fault:
                faults.append(f"chain {chain}: {fault}")
            else:
                plusargs.append(f"+length{chain}={len(order)}")
            print(f"chain {chain}: {len(order)} flops from scan_in[{chain}]"
                  f"{'' if fault else f' to scan_out[{chain}]'}")

        missing = sorted(flops - set(on_chain))
        if missing:
            faults.append(f"{len(missing)} flops are on no chain, such as {missing[:3]}")
        twice = sorted(flop for flop, chains in on_chain.items() if len(chains) > 1)
        if twice:
            faults.append(f"{len(twice)} flops are on several chains, such as {twice[:3]}")
        print(f"{len(flops)} flops, {len(on_chain)} of them on chains")

    with open(args.plusargs, "w") as file:
        file.write("\n".join(plusargs) + "\n")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"TRACE {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
