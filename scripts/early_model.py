#!/usr/bin/env python3
"""Early (minimum-delay) Liberty model of lopburi_bank from the late model that write_timing_model writes.

write_timing_model keeps one clock-to-output table for each output, clock and edge: that of the latest path. A chip
hold check that reads it takes every output as late as its slowest register path. The early model is a copy in
which each clock-to-output delay table (cell_rise, cell_fall) is moved by the difference between the earliest and
the latest register-to-output arrival of that output, launching clock and output edge, both timed in the session
that wrote the late model (flow/views.tcl). Both paths end in the same output driver, so the difference is taken as
the same at every load. Transition tables, constraint arcs and clock tree arcs stay as they are.

usage: early_model.py LATE_MODEL ARRIVALS EARLY_MODEL
ARRIVALS holds lines 'port<TAB>clock<TAB>rise|fall<TAB>max|min<TAB>arrival in ps'.
"""

import re
import sys

CLOCKED_OUTPUT = {"rising_edge"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);)\s*$')


class Unreadable(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in ("rise", "fall") or fields[3] not in ("max", "min"):
                raise Unreadable(f"{path}: line {number} is not 'port clock edge max|min arrival': {line.strip()}")
            try:
                arrivals[tuple(fields[:4])] = float(fields[4])
            except ValueError:
                raise Unreadable(f"{path}: line {number}: arrival {fields[4]} is not a number")
    if not arrivals:
        raise Unreadable(f"{path}: no arrivals")
    return arrivals


def early_model(lines, arrivals):
    """The early model's lines, and the offsets applied by (port, clock, edge)."""
    output = []
    pin = related = kind = table = None
    depth = 0
    offsets = {}
    library_renamed = False
    for number, line in enumerate(lines, 1):
        text = re.sub(r'"[^"]*"', '""', line)
        found = re.match(r'^library\s*\(\s*"?(\w+)"?\s*\)\s*\{', line)
        if found:
            if library_renamed:
                raise Unreadable(f"line {number}: a second library group")
            line = line.replace(found.group(1), found.group(1) + "_early", 1)
            library_renamed = True
        found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
        if found:
            pin = found.group(2)
            related = kind = table = None
        found = re.match(r'\s*related_pin\s*:\s*"?(\w+)"?\s*;', line)
        if found:
            related = found.group(1)
        found = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
        if found:
            kind = found.group(1)
            if kind.endswith("_edge") and kind not in CLOCKED_OUTPUT:
                raise Unreadable(f"line {number}: timing_type {kind} is not handled")
        found = re.match(r'\s*(\w+)\s*\(\s*[\w.]*\s*\)\s*\{', line)
        if found:
            table = found.group(1)
        found = VALUES.match(line)
        if found and kind in CLOCKED_OUTPUT and table in DELAY_TABLES:
            if pin is None or related is None:
                raise Unreadable(f"line {number}: a clock-to-output table outside a pin with a related pin")
            key = (pin, related, DELAY_TABLES[table])
            late = arrivals.get(key + ("max",))
            early = arrivals.get(key + ("min",))
            if late is None or early is None:
                raise Unreadable(f"line {number}: no {'latest' if late is None else 'earliest'} arrival for "
                                 f"{pin} {DELAY_TABLES[table]} from {related}")
            offset = early - late
            if offset > 1e-6:
                raise Unreadable(f"{pin} {DELAY_TABLES[table]} from {related}: earliest arrival {early} ps is after "
                                 f"the latest {late} ps")
            try:
                values = [float(value) + offset for value in found.group(2).split(",")]
            except ValueError:
                raise Unreadable(f"line {number}: unreadable values")
            if key in offsets:
                raise Unreadable(f"line {number}: a second {table} table for {pin} from {related}")
            offsets[key] = offset
            line = found.group(1) + ",".join(f"{value:.5f}" for value in values) + found.group(3)
        depth += text.count("{") - text.count("}")
        if depth < 0:
            raise Unreadable(f"line {number}: unbalanced braces")
        output.append(line)
    if depth != 0 or not library_renamed:
        raise Unreadable("not one complete library group")
    if not offsets:
        raise Unreadable("no clock-to-output table")
    return output, offsets


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    late_path, arrivals_path, early_path = sys.argv[1:]
    try:
        arrivals = read_arrivals(arrivals_path)
        with open(late_path) as stream:
            lines = stream.read().split("\n")
        output, offsets = early_model(lines, arrivals)
    except (Unreadable, OSError) as problem:
        print(f"early_model: FAIL {problem}", file=sys.stderr)
        return 1
    with open(early_path, "w") as stream:
        stream.write("\n".join(output))
    moved = sorted(offsets.items(), key=lambda item: item[1])
    largest = moved[0]
    print(f"early_model: {len(offsets)} clock-to-output tables moved, by {-moved[-1][1]:.1f} to {-largest[1]:.1f} ps "
          f"(largest: {largest[0][0]} {largest[0][2]} from {largest[0][1]}); {len(arrivals)} arrivals read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
