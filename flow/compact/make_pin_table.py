#!/usr/bin/env python3
"""Write the pin order of the compact derivative (flow/compact/pins.txt).

The edges and the order along each edge are release 1.0's (flow/pins/make_pin_table.py); only the spans
and the layers differ, for the smaller outline. A span may give several layers, separated by commas:
its pins take them in turn along the edge.
"""

import importlib.util
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "flow" / "compact" / "pins.txt"

spec = importlib.util.spec_from_file_location("release_pins", ROOT / "flow" / "pins" / "make_pin_table.py")
release = importlib.util.module_from_spec(spec)
spec.loader.exec_module(release)

# SPANS
# The stream band lies between 0.29 and 0.65 of the height, the static row above it and the hot row
# below it, so rx_* and tx_* face the band and ctx_* the static row, as in release 1.0. The 576 pt_in
# and 576 pt_out pins share about 62 um of each short edge outside the macro channels (0.108 um a pin):
# they alternate between M5 and M7, which puts 0.216 um between the pins of one layer.
SPANS = [
    ("rx",         "west",  0.27, 0.66, "M4", False),
    ("core_clock", "west",  0.665, 0.675, "M4", False),
    ("ctx",        "west",  0.68, 0.97, "M4", False),
    ("desc",       "east",  0.05, 0.26, "M4", False),
    ("tx",         "east",  0.27, 0.66, "M4", False),
    ("reg",        "north", 0.01, 0.15, "M5", False),
    ("reg_clock",  "north", 0.16, 0.17, "M5", False),
    ("pt_out",     "north", 0.20, 0.99, "M5,M7", True),
    ("test",       "south", 0.01, 0.15, "M5", False),
    ("pt_clock",   "south", 0.16, 0.17, "M5", False),
    ("pt_in",      "south", 0.20, 0.99, "M5,M7", True),
]


def main():
    if [span[0] for span in SPANS] != [span[0] for span in release.SPANS] or \
            [span[1] for span in SPANS] != [span[1] for span in release.SPANS]:
        sys.exit("the groups and edges must be release 1.0's")
    found = release.ports(release.TOP.read_text())
    lines = [
        "# Pin order of rxv_top in the compact derivative. Written by flow/compact/make_pin_table.py from",
        "# rtl/rxv_top.sv: edit the script, not this file.",
        "#",
        "# span  GROUP  EDGE  FROM  TO  LAYERS  CHANNELS",
        "#   FROM and TO are fractions of the edge, south to north on west and east, west to east on north and south.",
        "#   LAYERS: one layer, or several separated by commas that the pins take in turn.",
        "#   CHANNELS 'free' keeps the pins out of the macro channels, so pt_in[i] and pt_out[i] share an x.",
        "# pin  GROUP  PORT",
        "#   in order along the edge, spread evenly over the group's span",
        "",
    ]
    for group, edge, start, end, layer, free in SPANS:
        lines.append(f"span  {group:<10} {edge:<5} {start:.3f} {end:.3f} {layer} {'free' if free else '-'}")
    lines.append("")
    for group, _, _, _, _, _ in SPANS:
        for port in release.ORDER[group]:
            for bit in found.pop(port):
                lines.append(f"pin   {group:<10} {bit}")
    if found:
        sys.exit(f"ports without a place in the pin table: {', '.join(sorted(found))}")
    TABLE.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
