#!/usr/bin/env python3
"""Sets two tables of flow/scripts/net_slews.tcl on one database against each other: the slew rise
from driver to worst load by fan-out, and the nets with the highest worst load slew in the first.

net_slews_compare.py EXTRACTED ESTIMATED [--top N] [--limit PS]
"""
import argparse
import statistics
import sys


def load(path):
    nets = {}
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("# net_slews"):
                header = line
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL net-slews {path}:{number}: {len(fields)} fields, 6 expected")
            name, loads, cell, driver, worst, pin = fields
            try:
                nets[name] = (int(loads), cell, float(driver), float(worst), pin)
            except ValueError:
                sys.exit(f"FAIL net-slews {path}:{number}: unparsed line")
    if header is None or not nets:
        sys.exit(f"FAIL net-slews {path}: not a net_slews table or no nets")
    return header, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted")
    parser.add_argument("estimated")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--limit", type=float, default=320.0)
    args = parser.parse_args()
    head_x, extracted = load(args.extracted)
    head_e, estimated = load(args.estimated)
    if set(extracted) != set(estimated):
        sys.exit("FAIL net-slews the two tables hold different nets")
    print(f"net-slews A: {head_x[2:]}")
    print(f"net-slews B: {head_e[2:]}")
    for low, high in ((1, 4), (5, 15), (16, 31), (32, 63), (64, None)):
        names = [n for n, v in extracted.items() if v[0] >= low and (high is None or v[0] <= high)]
        if not names:
            continue
        rise_x = statistics.mean(extracted[n][3] - extracted[n][2] for n in names)
        rise_e = statistics.mean(estimated[n][3] - estimated[n][2] for n in names)
        worst = max(extracted[n][3] for n in names)
        span = f"{low}-{high}" if high else f"{low}+"
        print(f"net-slews loads {span:>6}: {len(names):6d} nets, mean rise driver to worst load "
              f"A {rise_x:6.1f} ps, B {rise_e:6.1f} ps; worst load slew A {worst:6.1f} ps")
    for fraction in (0.85, 0.90, 1.0):
        count = sum(1 for v in extracted.values() if v[3] >= fraction * args.limit)
        print(f"net-slews nets with a load at {fraction:.0%} of {args.limit:.0f} ps or more in A: {count}")
    ranked = sorted(extracted.items(), key=lambda item: -item[1][3])[:args.top]
    for name, (loads, cell, driver, worst, pin) in ranked:
        print(f"net-slews {name} loads {loads} driver {cell} {driver:.1f} ps, worst load {worst:.1f} ps "
              f"(B {estimated[name][3]:.1f} ps) at {pin}")


if __name__ == "__main__":
    main()
