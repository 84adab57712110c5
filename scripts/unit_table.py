#!/usr/bin/env python3
"""Cells, flops and standard-cell area of each unit, with every flop counted as its scan flop.

Reads the netlists of the units built alone (build/synth_units/UNIT/UNIT.v) and the
netlist of the whole block (build/synth/zurna_hag.v), with the cell sizes of the LEF.
The area of a unit is that of one copy built alone, times its copies; the block's
row is the whole netlist, in which synthesis works across the units.
"""
import argparse
import collections
import os
import re
import sys

# units of the block and their copies
UNITS = [
    ("chain_decoder", 16),
    ("chain_rebase", 16),
    ("cal_lane", 8),
    ("reorder_buffer", 16),
    ("merge_tree", 1),
    ("depth_unit", 1),
    ("output_fifo", 1),
    ("reg_bridge", 1),
    ("reg_file", 1),
]

# the scan flop that the scan step swaps in for each flop
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(")


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def count(netlist, sizes):
    """Cells, flops, cell area and scan-counted area of one netlist, macros left out."""
    cells = flops = 0
    area = scan_area = 0.0
    kinds = collections.Counter()
    for line in open(netlist):
        match = CELL.match(line)
        if not match:
            continue
        kind = match.group(1)
        if kind.startswith("RM_"):
            continue
        if kind not in sizes:
            sys.exit(f"unit_table: no size for {kind} in {netlist}")
        cells += 1
        kinds[kind] += 1
        area += sizes[kind]
        twin = SCAN_TWIN.get(kind, kind)
        if kind in SCAN_TWIN or kind.startswith("sg13g2_sdf"):
            flops += 1
        elif "df" in kind:
            sys.exit(f"unit_table: flop {kind} has no scan twin")
        scan_area += sizes[twin]
    if cells == 0:
        sys.exit(f"unit_table: no cells in {netlist}")
    return cells, flops, area, scan_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder, holding synth/ and synth_units/")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--csv", help="write the table as CSV here too")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    for kind, twin in SCAN_TWIN.items():
        if kind not in sizes or twin not in sizes:
            sys.exit(f"unit_table: LEF lacks {kind} or {twin}")

    rows = []
    for unit, copies in UNITS:
        netlist = os.path.join(args.build, "synth_units", unit, unit + ".v")
        if not os.path.exists(netlist):
            sys.exit(f"unit_table: missing {netlist}")
        cells, flops, area, scan_area = count(netlist, sizes)
        rows.append((unit, copies, cells * copies, flops * copies, area * copies, scan_area * copies))
    whole = os.path.join(args.build, "synth", "zurna_hag.v")
    if not os.path.exists(whole):
        sys.exit(f"unit_table: missing {whole}")
    cells, flops, area, scan_area = count(whole, sizes)
    units_scan = sum(row[5] for row in rows)

    header = ("unit", "copies", "cells", "flops", "area_um2", "scan_area_um2", "share")
    lines = [header]
    for row in rows:
        lines.append((row[0], str(row[1]), f"{row[2]:,}", f"{row[3]:,}", f"{row[4]:,.0f}", f"{row[5]:,.0f}",
                      f"{100 * row[5] / units_scan:.1f}%"))
    lines.append(("units, sum", "", f"{sum(r[2] for r in rows):,}", f"{sum(r[3] for r in rows):,}",
                  f"{sum(r[4] for r in rows):,.0f}", f"{units_scan:,.0f}", "100.0%"))
    lines.append(("zurna_hag (whole)", "1", f"{cells:,}", f"{flops:,}", f"{area:,.0f}", f"{scan_area:,.0f}", ""))
    widths = [max(len(line[i]) for line in lines) for i in range(len(header))]
    for line in lines:
        print("  ".join(text.rjust(width) if i else text.ljust(width) for i, (text, width) in
                        enumerate(zip(line, widths))))
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("# written by scripts/unit_table.py\n")
            handle.write(",".join(header[:-1]) + "\n")
            for row in rows:
                handle.write(f"{row[0]},{row[1]},{row[2]},{row[3]},{row[4]:.1f},{row[5]:.1f}\n")
            handle.write(f"zurna_hag,1,{cells},{flops},{area:.1f},{scan_area:.1f}\n")


if __name__ == "__main__":
    main()
