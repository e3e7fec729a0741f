#!/usr/bin/env python3
"""Hold slack at the ports, per mode and corner, from the sign-off run's own timing tables."""

import argparse
import os
import sys

MARGIN_PS = 10.0


def fail(message):
    print(f"FAIL report-port-hold {message}")
    sys.exit(1)


def read_holds(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\tmin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path} line {number}: {len(fields)} fields, 7 expected")
            try:
                slack = float(fields[4]) * 1000
            except ValueError:
                fail(f"{path} line {number}: slack {fields[4]!r} is not a number")
            rows.append((slack, fields[3] == "1", fields[5], fields[6]))
    if not rows:
        fail(f"{path}: no hold slack")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/rxv")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,TT,FF")
    args = parser.parse_args()

    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            path = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
            if not os.path.exists(path):
                fail(f"no timing table {path}")
            rows = read_holds(path)
            # A startpoint without a hierarchy separator or cell pin is a port.
            inputs = [row for row in rows if "/" not in row[3]]
            outputs = [row for row in rows if row[1]]
            for label, group in (("all endpoints", rows), ("from inputs", inputs), ("to outputs", outputs)):
                under = [row for row in group if row[0] < MARGIN_PS]
                worst = min(group) if group else None
                text = f"{worst[0]:.1f} ps at {worst[2]} from {worst[3]}" if worst else "none"
                print(f"port-hold {mode} {corner} {label}: {len(group)}, under {MARGIN_PS:.0f} ps {len(under)}, worst {text}")
            for row in sorted(row for row in inputs + outputs if row[0] < MARGIN_PS):
                print(f"  under margin {mode} {corner}: {row[0]:.1f} ps at {row[2]} from {row[3]}")
    print("PASS report-port-hold")


if __name__ == "__main__":
    main()
