#!/usr/bin/env python3
"""Supply pins for a Liberty model from write_timing_model, with the voltages of the kit's Liberty of its corner."""

import argparse
import gzip
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
HEADER = re.compile(r'^(\s*)(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{\s*$')
VOLTAGE_MAP = re.compile(r'^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-+0-9.eE]+)\s*\)\s*;')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')


class Unreadable(Exception):
    pass


def kit_voltages(paths):
    first = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        voltages = {}
        with opener(path, "rt") as library:
            for line in library:
                if re.match(r"\s*cell\s*\(", line):
                    break
                match = VOLTAGE_MAP.match(line)
                if match:
                    voltages[match.group(1)] = float(match.group(2))
        missing = [name for name in SUPPLIES if name not in voltages]
        if missing:
            raise Unreadable(f"{path}: no voltage_map for {', '.join(missing)}")
        if first is None:
            first = voltages
        for name in SUPPLIES:
            if voltages[name] != first[name]:
                raise Unreadable(f"{path}: {name} is {voltages[name]} V, {first[name]} V in {paths[0]}")
    return {name: first[name] for name in SUPPLIES}


def depth_change(line):
    text = re.sub(r'"[^"]*"', "", line)
    opened, closed = text.count("{"), text.count("}")
    if opened + closed > 1:
        raise Unreadable(f"more than one brace on a line: {line.strip()}")
    return opened - closed


def add_supplies(lines, voltages, note):
    output = []
    stack = []
    supplies_removed = []
    pg_pins_written = False
    voltage_map_written = False
    related = 0
    skipping = None

    for number, line in enumerate(lines, 1):
        change = depth_change(line)
        header = HEADER.match(line)
        kinds = [kind for kind, name in stack]

        # Supply pins written as plain inputs
        if skipping is not None:
            body, depth = skipping
            body.append(line)
            if change > 0:
                stack.append(("", ""))
            elif change < 0:
                stack.pop()
                if len(stack) < depth:
                    text = "".join(body)
                    if "timing" in text or not re.search(r"direction\s*:\s*input\s*;", text):
                        raise Unreadable(f"line {number}: supply pin group holds more than an input direction")
                    skipping = None
            continue
        if header and kinds == ["library", "cell"] and header.group(2) == "pin" and header.group(3) in SUPPLIES:
            supplies_removed.append(header.group(3))
            stack.append(("pin", header.group(3)))
            skipping = ([line], len(stack))
            continue

        if change < 0:
            if not stack:
                raise Unreadable(f"line {number}: unbalanced closing brace")
            stack.pop()
            output.append(line)
            continue

        if header:
            indent, kind, name = header.groups()
            if kind == "pg_pin":
                raise Unreadable(f"line {number}: the model already has a pg_pin group")
            if kinds == ["library"] and not voltage_map_written:
                raise Unreadable(f"line {number}: library group before nom_voltage")
            if kinds == ["library", "cell"] and not pg_pins_written:
                for supply, pg_type in SUPPLIES.items():
                    output += [f"{indent}pg_pin ({supply}) {{\n",
                               f"{indent}  pg_type : {pg_type};\n",
                               f'{indent}  voltage_name : "{supply}";\n',
                               f"{indent}}}\n"]
                pg_pins_written = True
            output.append(line)
            stack.append((kind, name))
            if kind in ("pin", "bus") and kinds in (["library", "cell"], ["library", "cell", "bus"]):
                if name in SUPPLIES:
                    raise Unreadable(f"line {number}: supply {name} inside a bus")
                output += [f"{indent}  related_power_pin : VDD;\n", f"{indent}  related_ground_pin : VSS;\n"]
                related += 1
            continue

        if change > 0:
            raise Unreadable(f"line {number}: unreadable group header: {line.strip()}")

        attribute = ATTRIBUTE.match(line)
        if kinds == ["library"] and attribute:
            name, value = attribute.groups()
            if name == "comment":
                line = re.sub(r":.*", f': "{note}";', line)
            elif name == "nom_voltage":
                if abs(float(value) - voltages["VDD"]) > 1e-6:
                    raise Unreadable(f"line {number}: nom_voltage {value} is not the kit's VDD {voltages['VDD']}")
                indent = re.match(r"\s*", line).group(0)
                output.append(line)
                output += [f"{indent}voltage_map (VDD, {voltages['VDD']:g});\n",
                           f"{indent}voltage_map (VSS, {voltages['VSS']:g});\n"]
                voltage_map_written = True
                continue
        if kinds[1:2] == ["cell"] and re.match(r"\s*(related_power_pin|related_ground_pin)\b", line):
            raise Unreadable(f"line {number}: the model already has related supply pins")
        output.append(line)

    if stack or skipping is not None:
        raise Unreadable("file ends inside a group")
    if not voltage_map_written or not pg_pins_written or not related:
        raise Unreadable("no nom_voltage, no cell group or no signal pin")
    return output, supplies_removed, related


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="Liberty model from write_timing_model")
    parser.add_argument("output")
    parser.add_argument("kit_liberty", nargs="+", help="the kit's Liberty files of the model's corner")
    arguments = parser.parse_args()
    try:
        voltages = kit_voltages(arguments.kit_liberty)
        note = "write_timing_model in flow/views.tcl, supplies by scripts/liberty_supplies.py"
        with open(arguments.model) as model:
            lines, removed, related = add_supplies(model.readlines(), voltages, note)
    except (Unreadable, OSError, ValueError) as problem:
        print(f"liberty_supplies: {arguments.model}: {problem}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.writelines(lines)
    print(f"liberty_supplies: VDD {voltages['VDD']:g} V, VSS {voltages['VSS']:g} V from "
          f"{len(arguments.kit_liberty)} kit files; plain pins removed: {', '.join(removed) or 'none'}; "
          f"{related} pin and bus groups related to VDD and VSS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
