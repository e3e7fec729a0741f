#!/usr/bin/env python3
"""Counts the signal nets whose routing an ECO changed, from the DEF before and after it."""

import argparse
import re
import sys


def read_nets(path):
    """Net name to its routing statements, from the NETS section of a DEF."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL eco-wires {path}: no NETS section")
    nets = {}
    for statement in section.group(1).split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            sys.exit(f"FAIL eco-wires {path}: unparsed net statement: {statement[:80]}")
        routed = statement.find("+ ROUTED")
        nets[match.group(1)] = "" if routed < 0 else " ".join(statement[routed:].split())
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--listed", help="nets the ECO chose to route again, one a line")
    parser.add_argument("--report", help="file for the names of the nets whose wires changed")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    listed = set()
    if args.listed:
        with open(args.listed) as handle:
            listed = {line.strip() for line in handle if line.strip()}

    kept = [name for name in after if name in before and after[name] == before[name] and after[name]]
    changed = [name for name in after if name in before and after[name] != before[name]]
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    unlisted = [name for name in changed if name not in listed] if args.listed else []
    unrouted = [name for name in after if not after[name]]

    print(f"eco-wires nets {len(after)}, wires kept {len(kept)}, changed {len(changed)}, "
          f"new {len(added)}, removed {len(removed)}")
    if args.listed:
        print(f"eco-wires changed although not listed by the ECO: {len(unlisted)}")
    print(f"eco-wires nets without routing after the ECO: {len(unrouted)}")
    if args.report:
        with open(args.report, "w") as handle:
            for name in sorted(changed + added):
                handle.write(f"{name}{' unlisted' if name in unlisted else ''}\n")
    if not after or not before:
        sys.exit("FAIL eco-wires a DEF holds no nets")


if __name__ == "__main__":
    main()
