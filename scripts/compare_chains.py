#!/usr/bin/env python3
"""Compare the scan chains of two flat gangway_dcr netlists: same flops in the same shift order."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import CHAINS, Netlist, NetlistError, trace  # noqa: E402


def chains(path):
    """Every chain's flops in shift order; a fault of any chain is an error."""
    netlist = Netlist(path)
    orders = []
    for chain in range(CHAINS):
        order, fault = trace(netlist, chain)
        if fault:
            raise NetlistError(f"{path}: chain {chain} {fault}")
        if not order:
            raise NetlistError(f"{path}: chain {chain} holds no flop")
        orders.append(order)
    return orders


def compare(first, second):
    """Report lines and the number of chains that differ."""
    lines = [f"{'chain':<6} {'flops':>6} {'flops':>6}  verdict"]
    differ = 0
    for chain, (one, two) in enumerate(zip(first, second)):
        if one == two:
            verdict = "same flops, same order"
        else:
            differ += 1
            position = next((index for index, (a, b) in enumerate(zip(one, two)) if a != b), min(len(one), len(two)))
            left = one[position] if position < len(one) else "(end)"
            right = two[position] if position < len(two) else "(end)"
            kind = "same flops, other order" if sorted(one) == sorted(two) else "other flops"
            verdict = f"DIFFERS ({kind}): position {position}, {left} against {right}"
        lines.append(f"{chain:<6} {len(one):>6} {len(two):>6}  {verdict}")
    return lines, differ


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="the netlist whose chains are kept")
    parser.add_argument("second", help="the netlist to hold to them")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    try:
        first, second = chains(args.first), chains(args.second)
    except (NetlistError, OSError) as error:
        print(f"CHAINS FAIL: {error}")
        return 1
    lines, differ = compare(first, second)
    total = sum(len(order) for order in first)
    lines = [f"scan chains of {args.second} against {args.first}", ""] + lines + [""]
    if differ:
        lines.append(f"CHAINS FAIL: {differ} of {CHAINS} chains differ")
    else:
        lines.append(f"CHAINS PASS: {CHAINS} chains, {total} flops, same flops in the same order")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
