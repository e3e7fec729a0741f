#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.001
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Groups in the order they are tried: hold buffers by the name repair_timing gives them, the clock
# tree by the names CTS and the post-CTS hook give their cells, the rest by master.
GROUPS = [
    ("hold_buffers", lambda name, cell: re.fullmatch(r"hold\d+", name)),
    ("macros", lambda name, cell: re.match(r"fake(ram|regfile)", cell)),
    ("clock_tree", lambda name, cell: re.match(r"clk(buf|inv|load)", name) or cell.startswith("ICG")),
    ("flops", lambda name, cell: re.match(r"(DFF|SDF|DLL|DHL)", cell)),
    ("taps_fill_decap", lambda name, cell: re.match(r"(TAPCELL|FILLER|DECAP)", cell)),
    ("other_logic", lambda name, cell: True),
]


def fail(message):
    print(f"FAIL report-power-groups {message}")
    sys.exit(1)


def read_table(path):
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group, _ in GROUPS}
    macro_cells = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} line 1: header is not {' '.join(COLUMNS)}")
    if len(lines) < 2:
        fail(f"{path} holds no instance")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            fail(f"{path} line {number}: {len(fields)} columns, {len(COLUMNS)} expected")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: a power column is not a number")
        # The tool's total column is the sum of the other three, up to rounding.
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
            fail(f"{path} line {number}: total_w is not internal + switching + leakage")
        group = next(group for group, member in GROUPS if member(name, cell))
        entry = sums[group]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            entry[index] += value
        if group == "macros":
            macro_cells[cell] = macro_cells.get(cell, 0) + 1
    return sums, macro_cells


# Sign-off adds power.macro_mw to each instance of a macro on top of its Liberty power.
def macro_power(config, seen=None):
    seen = seen or set()
    if config in seen:
        return {}
    seen.add(config)
    try:
        settings = tomllib.loads(Path(config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read sign-off configuration {config} ({error})")
    included = settings.get("include", [])
    found = dict(settings.get("power", {}).get("macro_mw", {}))
    for path in [included] if isinstance(included, str) else included:
        found.update(macro_power(path, seen))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/rxv")
    parser.add_argument("--config", default="signoff/rxv.toml")
    parser.add_argument("--table", help="default: SIGNOFF/power/instances.tsv")
    arguments = parser.parse_args()

    signoff = Path(arguments.signoff)
    table = Path(arguments.table) if arguments.table else signoff / "power" / "instances.tsv"
    sums, macro_cells = read_table(table)

    report = signoff / "report.json"
    try:
        figures = json.loads(report.read_text())["figures"]
        tool = {key: float(figures[f"{key}_power_mw"])
                for key in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")}
        tool_total = float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power figures in {report} ({error})")

    per_macro = macro_power(arguments.config)
    added = {group: 0.0 for group in sums}
    added["macros"] = sum(per_macro.get(cell, 0.0) * count for cell, count in macro_cells.items())

    # TABLE
    total = sum(entry[4] * 1e3 + added[group] for group, entry in sums.items())
    print(f"power-groups table {table}, figures {report}")
    print(f"{'group':<16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'macro_mw':>8} {'total':>8} {'share':>7}")
    for group, (count, internal, switching, leakage, power) in sums.items():
        group_total = power * 1e3 + added[group]
        print(f"{group:<16} {count:>7} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} {leakage * 1e3:>8.3f} "
              f"{added[group]:>8.3f} {group_total:>8.3f} {100 * group_total / total:>6.2f}%")
    print(f"{'total':<16} {sum(entry[0] for entry in sums.values()):>7} "
          f"{sum(entry[1] for entry in sums.values()) * 1e3:>9.3f} {sum(entry[2] for entry in sums.values()) * 1e3:>9.3f} "
          f"{sum(entry[3] for entry in sums.values()) * 1e3:>8.3f} {added['macros']:>8.3f} {total:>8.3f} {100:>6.2f}%")
    for cell, count in sorted(macro_cells.items()):
        print(f"power-groups macro_mw {cell} {count} x {per_macro.get(cell, 0.0)} mW from {arguments.config}")

    # AGAINST THE TOOL
    failed = []
    for index, key in enumerate(("internal", "switching", "leakage"), start=1):
        ours = sum(entry[index] for entry in sums.values()) * 1e3
        if abs(ours - tool[key]) > TOLERANCE * tool_total:
            failed.append(f"{key} {ours:.3f} mW against the tool's {tool[key]:.3f} mW")
    print("power-groups tool's own groups " + ", ".join(
        f"{key} {tool[key]:.3f} mW" for key in ("clock", "sequential", "combinational", "macro")))
    print(f"power-groups total {total:.3f} mW, the tool's {tool_total:.3f} mW ({100 * (total / tool_total - 1):+.4f}%)")
    if abs(total - tool_total) > TOLERANCE * tool_total:
        failed.append(f"groups sum to {total:.3f} mW against the tool's {tool_total:.3f} mW")
    if failed:
        fail("; ".join(failed))
    print(f"PASS report-power-groups {total:.3f} mW in {len(sums)} groups, within {100 * TOLERANCE:g}% of the tool's total")


main()
