#!/usr/bin/env python3
"""Workload power by group, from sign-off's instance power report (power/instances.tsv)."""

import csv
import re
import sys

# Instance names the flow's tree and repair steps give, and the cell families
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_|delaybuf_|cts_)")
HOLD_NAMES = re.compile(r"^(hold|hold_delay_)")
REPAIR_NAMES = re.compile(r"^(place|wire|rebuffer|split|max_length|max_cap|input|output|fanout|repair|sizeup|gate)\d*")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")
FILL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
GROUPS = ["clock network", "registers", "combinational", "hold buffers", "repair buffers", "macros", "fill and taps"]


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if FILL_CELLS.match(cell):
        return "fill and taps"
    if cell.startswith("ICG") or CLOCK_NAMES.match(name):
        return "clock network"
    if REGISTER_CELLS.match(cell):
        return "registers"
    if HOLD_NAMES.match(name):
        return "hold buffers"
    if REPAIR_NAMES.match(name) and cell.startswith(("BUF", "INV", "HB")):
        return "repair buffers"
    return "combinational"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_groups.py POWER_TSV LIMITS_TOML")
    macro_mw = {}
    with open(sys.argv[2]) as limits:
        for line in limits:
            found = re.match(r"^macro_mw\.(\S+)\s*=\s*([0-9.]+)", line)
            if found:
                macro_mw[found.group(1)] = float(found.group(2))
    if not macro_mw:
        sys.exit(f"{sys.argv[2]} gives no macro power")

    watts = {group: 0.0 for group in GROUPS}
    cells = {group: 0 for group in GROUPS}
    added = 0.0
    with open(sys.argv[1]) as table:
        rows = csv.DictReader(table, delimiter="\t")
        if not rows.fieldnames or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"{sys.argv[1]} has no instance, cell and total_w columns")
        for row in rows:
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"unreadable line in {sys.argv[1]}: {row}")
            group = group_of(row["instance"], row["cell"])
            watts[group] += power
            cells[group] += 1
            added += macro_mw.get(row["cell"], 0.0) * 1e-3
    total = sum(watts.values())
    if total <= 0:
        sys.exit(f"{sys.argv[1]} holds no power")

    print(f"{'group':<36} {'cells':>8} {'mW':>8} {'share':>7}")
    for group in GROUPS:
        print(f"{group:<36} {cells[group]:>8} {1e3 * watts[group]:>8.2f} {100 * watts[group] / total:>6.1f}%")
    print(f"{'total of the report':<36} {sum(cells.values()):>8} {1e3 * total:>8.2f}")
    print(f"{'macros, specification figures added':<36} {'':>8} {1e3 * added:>8.2f}")
    print(f"{'total in the static drop analysis':<36} {'':>8} {1e3 * (total + added):>8.2f}")


if __name__ == "__main__":
    main()
