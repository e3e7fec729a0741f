#!/usr/bin/env python3
"""Write the pin order of rxv_top from the port list in rtl/rxv_top.sv."""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP = ROOT / "rtl" / "rxv_top.sv"
TABLE = ROOT / "flow" / "pins" / "rxv_pins.txt"

# SPANS
# group: edge, from, to (fractions of the edge, south to north on west and east,
# west to east on north and south), layer, whether the macro channels stay free
SPANS = [
    ("rx",         "west",  0.22, 0.62, "M4", False),
    ("core_clock", "west",  0.635, 0.645, "M4", False),
    ("ctx",        "west",  0.66, 0.96, "M4", False),
    ("desc",       "east",  0.04, 0.20, "M4", False),
    ("tx",         "east",  0.22, 0.62, "M4", False),
    ("reg",        "north", 0.01, 0.15, "M5", False),
    ("reg_clock",  "north", 0.16, 0.17, "M5", False),
    ("pt_out",     "north", 0.20, 0.99, "M5", True),
    ("test",       "south", 0.01, 0.15, "M5", False),
    ("pt_clock",   "south", 0.16, 0.17, "M5", False),
    ("pt_in",      "south", 0.20, 0.99, "M5", True),
]

# PORTS OF EACH GROUP, in order along the edge
ORDER = {
    "rx":         ["rx_valid", "rx_seg_start", "rx_seg_end", "rx_seg_bytes", "rx_data"],
    "core_clock": ["rst_core_n", "clk_core"],
    "ctx":        ["ctx_valid", "ctx_ready", "ctx_index", "ctx_data"],
    "desc":       ["desc_valid", "desc_ready", "desc_data"],
    "tx":         ["tx_valid", "tx_seg_start", "tx_seg_end", "tx_seg_bytes", "tx_seg_verdict", "tx_data"],
    "reg":        ["reg_req", "reg_write", "reg_ack", "reg_addr", "reg_wdata", "reg_rdata"],
    "reg_clock":  ["clk_reg", "rst_reg_n"],
    "pt_out":     ["pt_out"],
    "test":       ["scan_en", "scan_mode", "scan_in", "scan_out"],
    "pt_clock":   ["clk_pt", "rst_pt_n"],
    "pt_in":      ["pt_in"],
}


def ports(text):
    params = {name: int(value) for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", text)}
    found = {}
    for msb, lsb, name in re.findall(r"(?:input|output)\s+logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)", text):
        if msb:
            high = eval(msb, {}, dict(params))
            low = eval(lsb, {}, dict(params))
            found[name] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            found[name] = [name]
    return found


def main():
    found = ports(TOP.read_text())
    lines = [
        "# Pin order of rxv_top. Written by flow/pins/make_pin_table.py from rtl/rxv_top.sv: edit the script, not this file.",
        "#",
        "# span  GROUP  EDGE  FROM  TO  LAYER  CHANNELS",
        "#   FROM and TO are fractions of the edge, south to north on west and east, west to east on north and south.",
        "#   CHANNELS 'free' keeps the pins out of the macro channels, so pt_in[i] and pt_out[i] share an x.",
        "# pin  GROUP  PORT",
        "#   in order along the edge, spread evenly over the group's span",
        "",
    ]
    for group, edge, start, end, layer, free in SPANS:
        lines.append(f"span  {group:<10} {edge:<5} {start:.3f} {end:.3f} {layer} {'free' if free else '-'}")
    lines.append("")
    used = set()
    for group, _, _, _, _, _ in SPANS:
        for port in ORDER[group]:
            for bit in found.pop(port):
                lines.append(f"pin   {group:<10} {bit}")
            used.add(port)
    if found:
        sys.exit(f"ports without a place in the pin table: {', '.join(sorted(found))}")
    TABLE.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
