#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

SHOWN = 5
STATUSES = ("pass", "fail", "error", "open")
POINT = re.compile(r"(differs|undecided|unmatched) (\w+) (\S+)")
ONLY_IN = re.compile(r"only in the (synthesised|final) netlist: (\S+)")
REGISTERS_TEXT = re.compile(r"(\d+) of (\d+) registers' next states (proved equal|differ|are undecided)\b")
NO_PARTNER = re.compile(r"(\d+) registers of the (synthesised|final) netlist have no partner\b")


def fail(message):
    print(f"FAIL check-equiv-open {message}")
    sys.exit(1)


def listed(names):
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def read_report(folder, name):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        fail(f"no sign-off report {path} ({error.strerror})")
    except ValueError as error:
        fail(f"{path} cannot be read as JSON ({error})")
    if not isinstance(report, dict):
        fail(f"{path} holds no report")
    if name and report.get("name") != name:
        fail(f"{path} is a report of {report.get('name')!r}, not of {name}")
    equiv = (report.get("checks") or {}).get("equiv")
    if not isinstance(equiv, dict):
        fail(f"{path} has no result of equiv (not run: {', '.join(report.get('not_run') or []) or 'none'})")
    if equiv.get("status") not in STATUSES:
        fail(f"equiv ended {equiv.get('status')!r} in {path}")
    items = equiv.get("items")
    if not isinstance(items, list) or not all(isinstance(item, dict) and "name" in item for item in items):
        fail(f"{path} lists no items of equiv")
    return equiv, {item["name"]: item for item in items}


def read_points(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"no list of points {path} ({error.strerror})")
    if text and not text.endswith("\n"):
        fail(f"{path} ends in the middle of a line")
    points = []
    for number, line in enumerate(text.splitlines(), 1):
        if match := POINT.fullmatch(line):
            points.append((f"{match[1]} {match[2]}", match[2], match[3]))
        elif match := ONLY_IN.fullmatch(line):
            points.append((f"only in the {match[1]} netlist", "registers", match[2]))
        else:
            fail(f"{path} line {number} is not parsed: {line[:80]}")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="the --out folder of a sign-off run with equiv")
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of registers that may stay undecided")
    parser.add_argument("--name", help="the configuration's name that the report must carry")
    args = parser.parse_args()

    equiv, items = read_report(args.signoff, args.name)
    points_path = args.signoff / "equiv" / "points.txt"
    points = read_points(points_path)
    allowed = [name for kind, _, name in points
               if kind == "undecided registers" and any(fnmatch.fnmatchcase(name, p) for p in args.registers)]

    # THE REPORT AGAINST THE LIST
    # The registers item counts one kind of point, the worse one: differing and unmatched registers, else
    # undecided ones. A count that the list does not hold means a list that was cut short.
    registers = items.get("registers")
    if registers is None:
        fail(f"equiv has no registers item in {args.signoff / 'report.json'}")
    match = REGISTERS_TEXT.match(str(registers.get("text", "")))
    if match is None:
        fail(f"the registers item is not parsed: {str(registers.get('text', ''))[:80]}")
    count, total, verdict = int(match[1]), int(match[2]), match[3]
    kinds = {"proved equal": (), "differ": ("differs registers", "unmatched registers"),
             "are undecided": ("undecided registers",)}[verdict]
    listed_count = sum(1 for kind, _, _ in points if kind in kinds)
    register_points = sum(1 for _, item, _ in points if item == "registers")
    if verdict == "proved equal":
        if registers.get("status") != "pass" or count != total or register_points:
            fail(f"the registers item ({registers.get('status')}: {count} of {total} proved) disagrees with "
                 f"{register_points} register points in {points_path}")
    elif registers.get("status") == "pass" or listed_count != count:
        fail(f"the registers item ({registers.get('status')}) counts {count} registers that {verdict}, "
             f"{points_path} lists {listed_count}")
    for note in equiv.get("notes") or []:
        if found := NO_PARTNER.match(str(note)):
            side = f"only in the {found[2]} netlist"
            if sum(1 for kind, _, _ in points if kind == side) != int(found[1]):
                fail(f"a note counts {found[1]} registers {side}, {points_path} lists "
                     f"{sum(1 for kind, _, _ in points if kind == side)}")

    # OPEN POINTS AND ITEMS
    # Registers first, so that the summary names them ahead of the outputs they feed.
    problems = {}
    for kind, item, name in sorted(points, key=lambda point: point[1] != "registers"):
        if kind != "undecided registers" or name not in allowed:
            problems.setdefault(kind, []).append(name)
    failed_items = [name for name, item in items.items() if name != "registers" and item.get("status") != "pass"]
    if equiv["status"] == "pass" and (problems or allowed or failed_items):
        fail(f"equiv passed, but {points_path} lists {len(points)} points")
    for kind, names in problems.items():
        print(f"  {kind}: {len(names)}, {listed(names)}")
    for name in failed_items:
        print(f"  item {name}: {items[name].get('status')}, {str(items[name].get('text', ''))[:160]}")
    if problems or failed_items:
        names = [name for group in problems.values() for name in group]
        points_word = "point" if len(names) == 1 else "points"
        summary = f"{len(names)} {points_word} not proved beyond undecided {' '.join(args.registers)}"
        if names:
            summary += f" ({listed(names)})"
        if failed_items:
            summary += f", failed items {', '.join(failed_items)}"
        fail(summary)
    print(f"PASS check-equiv-open {len(allowed)} of {total} registers undecided, all {' '.join(args.registers)}; "
          f"every other point of equiv proved ({args.signoff})")


if __name__ == "__main__":
    main()
