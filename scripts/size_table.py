#!/usr/bin/env python3
"""Cells and flops by unit from the statistics of scripts/size_by_unit.tcl."""
import json
import re
import sys

# Units by instance path, first match wins
UNITS = [
    ("Backlog (scheduler)", r"u_sched\.dependency"),
    ("Handle map", r"u_sched\.residency"),
    ("Command unit", r"u_cmd"),
    ("Banks and crossbar", r"u_datapath\.(g_bank|u_xbar)"),
    ("Lanes", r"u_datapath\.g_lane"),
    ("Issue", r"u_datapath\.u_issue"),
    ("Return", r"u_datapath\.u_return"),
    ("HBM", r"u_datapath\.u_hbm"),
    ("AXI", r"u_axi"),
    ("Top, resets and glue", r""),
]
FLOP = re.compile(r"^(DFF|ASYNC_DFF|SDF)")
MACRO = re.compile(r"^fakeram")


def main(path):
    print(f"size_table: reading {path}")
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    names = {name.lstrip("\\") for name in modules}
    totals = {unit: [0, 0] for unit, _ in UNITS}
    for name, module in modules.items():
        instance = name.lstrip("\\").partition("$")[2]
        unit = next(u for u, pattern in UNITS
                    if pattern == "" or re.match(r"doradito_cps\." + pattern + r"(\.|\[|$)", instance))
        for cell, count in module["num_cells_by_type"].items():
            cell = cell.lstrip("\\")
            if cell in names or cell.partition("$")[0] in names or MACRO.match(cell):
                continue
            totals[unit][0] += count
            if FLOP.match(cell):
                totals[unit][1] += count
    if sum(t[0] for t in totals.values()) == 0:
        sys.exit("size_table: no cells found")

    # Print the table as reStructuredText rows
    print("Unit, Cells, Flops")
    for unit, _ in UNITS:
        cells, flops = totals[unit]
        print(f'{unit}, "{cells:,}", "{flops:,}"')
    cells = sum(t[0] for t in totals.values())
    flops = sum(t[1] for t in totals.values())
    print(f'Total, "{cells:,}", "{flops:,}"')


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/doradito_cps/size_stat.json")
