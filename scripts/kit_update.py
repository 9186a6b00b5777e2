#!/usr/bin/env python3
"""Late kit update of lopburi_bank: banned cells, and M1 to M7 capacitance raised by 10%."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CAP_SCALE = 1.1
SCALED_LAYERS = range(1, 8)
FLAVOURS = ("L", "SL", "R", "SRAM")
BANNED_XOR_FLAVOUR = "SL"
CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)"
                       r"_ASAP7_75t_(?P<flavour>L|SL|R|SRAM)$")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


# Liberty
def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


GROUP_OPEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*([^;{}]*);")


def liberty_cells(path):
    """Cells of one Liberty file: name -> (output functions, sequential)."""
    text = liberty_text(path)
    cells = {}
    stack = []
    position = 0
    length = len(text)
    while position < length:
        brace = text.find("{", position)
        close = text.find("}", position)
        if close < 0 and brace < 0:
            if text[position:].strip():
                fail(f"{path}: text after the last group")
            break
        if brace >= 0 and (close < 0 or brace < close):
            start = text.rfind(";", position, brace)
            start = max(start + 1, position)
            for match in ATTRIBUTE.finditer(text, position, start):
                record_attribute(stack, match)
            header = GROUP_OPEN.search(text, start, brace + 1)
            if header is None or header.end() != brace + 1:
                fail(f"{path}: cannot read the group header before offset {brace}")
            stack.append({"kind": header.group(1), "name": header.group(2).strip().strip('"'), "attributes": {}})
            position = brace + 1
        else:
            for match in ATTRIBUTE.finditer(text, position, close):
                record_attribute(stack, match)
            if not stack:
                fail(f"{path}: unbalanced '}}' at offset {close}")
            group = stack.pop()
            close_group(path, group, stack, cells)
            position = close + 1
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    if not cells:
        fail(f"{path}: no cell found")
    return cells


def record_attribute(stack, match):
    if stack:
        stack[-1]["attributes"][match.group(1)] = match.group(2).strip().strip('"')


def close_group(path, group, stack, cells):
    if group["kind"] in ("pin", "bundle", "bus") and stack and stack[-1]["kind"] == "cell":
        cell = stack[-1]
        if group["attributes"].get("direction") == "output":
            function = group["attributes"].get("function")
            cell.setdefault("outputs", {})[group["name"]] = function
    elif group["kind"] in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and stack and stack[-1]["kind"] == "cell":
        stack[-1]["sequential"] = True
    elif group["kind"] == "cell":
        if group["name"] in cells:
            fail(f"{path}: cell {group['name']} appears twice")
        cells[group["name"]] = (group.get("outputs", {}), group.get("sequential", False))


def drive_strength(drive):
    if drive.startswith("p"):
        return float("0." + drive[1:])
    return float(drive.replace("p", "."))


def banned_cells(lib_dir):
    files = sorted(path for path in lib_dir.glob("asap7sc7p5t_*.lib*") if re.search(r"\.lib(\.gz)?$", path.name))
    if not files:
        fail(f"no Liberty file in {lib_dir}")
    cells = {}
    for path in files:
        for name, (outputs, sequential) in liberty_cells(path).items():
            if name in cells and cells[name] != (outputs, sequential):
                fail(f"{path}: cell {name} differs from its other corners")
            cells[name] = (outputs, sequential)

    banned = {}
    kept_logic = 0
    for name, (outputs, sequential) in sorted(cells.items()):
        # A logic cell drives an output with a function. Fill, decap and tap cells have no Liberty
        # view at all, so FILLERxp5 never reaches this list.
        if not sequential and not any(outputs.values()):
            fail(f"cell {name} has no output function and no register")
        match = CELL_NAME.match(name)
        if match is None:
            fail(f"cannot read the drive strength of {name}")
        if match["flavour"] not in FLAVOURS:
            fail(f"unknown flavour in {name}")
        drive = drive_strength(match["drive"])
        reasons = []
        if drive < 1.0:
            reasons.append(f"drive x{match['drive']}")
        if match["flavour"] == BANNED_XOR_FLAVOUR and re.fullmatch(r"X(N)?OR\d+", match["base"]):
            reasons.append("SLVT XOR/XNOR")
        if reasons:
            banned[name] = ", ".join(reasons)
        else:
            kept_logic += 1
    return files, cells, banned, kept_logic


# Extraction rules
RULE_ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")
RULE_TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( \d+)?( UNDER \d+)?$")
RULE_FIXED = [
    re.compile(r"^Extraction Rules for OpenRCX$"),
    re.compile(r"^DIAGMODEL (ON|OFF)$"),
    re.compile(r"^LayerCount \d+$"),
    re.compile(r"^DensityRate \d+\s+\d+$"),
    re.compile(r"^DensityModel \d+$"),
    re.compile(r"^END DensityModel \d+$"),
    re.compile(rf"^WIDTH Table \d+ entries:( +{NUMBER})*\s*$"),
    re.compile(rf"^DIST count \d+ width {NUMBER}$"),
    re.compile(r"^END DIST$"),
    re.compile(r"^$"),
]


def rule_lines(path):
    """Each line of an OpenRCX rules file as (kind, metal, table, fields)."""
    lines = []
    metal = None
    table = None
    rows_left = None
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        line = line.rstrip("\r")
        header = RULE_TABLE.match(line)
        row = RULE_ROW.match(line)
        if header:
            metal = int(header.group(1))
            table = header.group(2)
            lines.append(("header", metal, table, line))
        elif row:
            if metal is None or rows_left is None:
                fail(f"{path}:{number}: table row outside a DIST table")
            rows_left -= 1
            lines.append(("row", metal, table, [row.group(i) for i in range(1, 5)]))
        elif line.startswith("DIST count") or line == "END DIST":
            if line == "END DIST":
                if rows_left != 0:
                    fail(f"{path}:{number}: DIST table ends with {rows_left} rows missing or too many")
                rows_left = None
            else:
                rows_left = int(line.split()[2])
            if not any(pattern.match(line) for pattern in RULE_FIXED):
                fail(f"{path}:{number}: cannot read '{line}'")
            lines.append(("text", metal, table, line))
        elif any(pattern.match(line) for pattern in RULE_FIXED):
            lines.append(("text", metal, table, line))
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not any(kind == "row" for kind, *_ in lines):
        fail(f"{path}: no table rows")
    return lines


def is_capacitance_row(metal, table):
    # RESOVER tables hold resistance by width and spacing; their third column is a spacing, not a capacitance.
    return metal in SCALED_LAYERS and table != "RESOVER"


def scaled(value):
    number = float(value)
    if number == 0.0:
        return value
    return f"{number * CAP_SCALE:.9g}"


def scale_rules(kit_rules, out_rules):
    text = []
    rows = 0
    for kind, metal, table, content in rule_lines(kit_rules):
        if kind == "row":
            distance, coupling, fringe, resistance = content
            if is_capacitance_row(metal, table):
                coupling, fringe = scaled(coupling), scaled(fringe)
                rows += 1
            text.append(" ".join([distance, coupling, fringe, resistance]))
        else:
            text.append(content)
    out_rules.write_text("\n".join(text))
    return rows


# Layer RC for placement, repair and routing estimates
LAYER_RC = re.compile(rf"^set_layer_rc -layer M(\d+) -resistance ({NUMBER}) -capacitance ({NUMBER})$")
VIA_RC = re.compile(rf"^set_layer_rc -via V\d+ -resistance {NUMBER}$")
WIRE_RC = re.compile(rf"^set_wire_rc -(signal|clock) -resistance ({NUMBER}) -capacitance ({NUMBER})$")


def layer_rc_lines(path):
    """Each line of a setRC.tcl as (kind, layer or wire type, resistance, capacitance, text)."""
    lines = []
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        line = line.strip()
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer:
            lines.append(("layer", int(layer.group(1)), layer.group(2), layer.group(3), line))
        elif wire:
            lines.append(("wire", wire.group(1), wire.group(2), wire.group(3), line))
        elif VIA_RC.match(line):
            lines.append(("via", None, None, None, line))
        elif line == "" or line.startswith("#"):
            lines.append(("text", None, None, None, line))
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    return lines


def scale_layer_rc(kit_rc, out_rc):
    text = ["# Generated by scripts/kit_update.py from the kit's setRC.tcl, M1 to M7 capacitance x1.1"]
    layers = 0
    for kind, key, resistance, capacitance, line in layer_rc_lines(kit_rc):
        if kind == "layer" and key in SCALED_LAYERS:
            text.append(f"set_layer_rc -layer M{key} -resistance {resistance} -capacitance {scaled(capacitance)}")
            layers += 1
        elif kind == "wire":
            # The signal and clock figures are averages over the routing layers, so they scale with them.
            text.append(f"set_wire_rc -{key} -resistance {resistance} -capacitance {scaled(capacitance)}")
        elif kind != "text":
            text.append(line)
    out_rc.write_text("\n".join(text) + "\n")
    if layers != len(SCALED_LAYERS):
        fail(f"{kit_rc}: found {layers} of the layers M1 to M7")
    return layers


# Check of the scaled files against the kit
def close_to(value, reference, factor):
    expected = float(reference) * factor
    return abs(float(value) - expected) <= 1e-6 * abs(expected)


def check_rules(kit_rules, out_rules):
    kit = rule_lines(kit_rules)
    out = rule_lines(out_rules)
    if len(kit) != len(out):
        fail(f"{out_rules} has {len(out)} lines, the kit's {len(kit)}")
    unscaled = {}
    for index, (before, after) in enumerate(zip(kit, out), 1):
        kind, metal, table, content = before
        if after[0] != kind or after[1] != metal or after[2] != table:
            fail(f"{out_rules}:{index}: '{after[3]}' does not stand where the kit has '{content}'")
        if kind != "row":
            if after[3] != content:
                fail(f"{out_rules}:{index}: '{after[3]}' differs from the kit's '{content}'")
            continue
        factor = CAP_SCALE if is_capacitance_row(metal, table) else 1.0
        distance, coupling, fringe, resistance = content
        new = after[3]
        if float(new[0]) != float(distance) or float(new[3]) != float(resistance):
            fail(f"{out_rules}:{index}: spacing or resistance changed in Metal {metal} {table}")
        for column, old_value, new_value in (("coupling", coupling, new[1]), ("fringe", fringe, new[2])):
            if not close_to(new_value, old_value, factor):
                if factor != 1.0 and close_to(new_value, old_value, 1.0):
                    unscaled.setdefault(metal, 0)
                    unscaled[metal] += 1
                else:
                    fail(f"{out_rules}:{index}: Metal {metal} {table} {column} {new_value} is not "
                         f"{factor} x {old_value}")
    if unscaled:
        layers = ", ".join(f"M{metal} ({count} terms)" for metal, count in sorted(unscaled.items()))
        fail(f"{out_rules}: capacitance left as in the kit on {layers}")


def check_layer_rc(kit_rc, out_rc):
    kit = [line for line in layer_rc_lines(kit_rc) if line[0] != "text"]
    out = [line for line in layer_rc_lines(out_rc) if line[0] != "text"]
    if [line[:2] for line in kit] != [line[:2] for line in out]:
        fail(f"{out_rc} does not hold the kit's layers, vias and wire settings in the kit's order")
    for before, after in zip(kit, out):
        kind, key, resistance, capacitance, line = before
        if kind == "via":
            if after[4] != line:
                fail(f"{out_rc}: '{after[4]}' differs from the kit's '{line}'")
            continue
        name = f"M{key}" if kind == "layer" else f"{key} wires"
        if float(after[2]) != float(resistance):
            fail(f"{out_rc}: {name} resistance {after[2]} differs from the kit's {resistance}")
        factor = CAP_SCALE if kind == "wire" or key in SCALED_LAYERS else 1.0
        if not close_to(after[3], capacitance, factor):
            fail(f"{out_rc}: {name} capacitance {after[3]} is not {factor} x {capacitance}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the updated kit, in the build folder")
    parser.add_argument("--check-only", action="store_true",
                        help="check the folder's scaled files against the kit and write nothing")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    kit_rules = platform / "rcx_patterns.rules"
    kit_rc = platform / "setRC.tcl"
    out_rules = args.out / "rcx_patterns.rules"
    out_rc = args.out / "layer_rc.tcl"

    if not args.check_only:
        args.out.mkdir(parents=True, exist_ok=True)
        files, cells, banned, kept = banned_cells(platform / "lib" / "NLDM")
        lines = [f"{name}" for name in sorted(banned)]
        (args.out / "banned_cells.txt").write_text("\n".join(lines) + "\n")
        print(f"read {len(files)} Liberty files, {len(cells)} cells")
        for name in sorted(banned):
            print(f"banned {name:32s} {banned[name]}")
        by_reason = {}
        for reason in banned.values():
            by_reason[reason] = by_reason.get(reason, 0) + 1
        for reason, count in sorted(by_reason.items()):
            print(f"{count:4d} banned for {reason}")
        print(f"{len(banned)} cells banned, {kept} logic cells allowed")

        rows = scale_rules(kit_rules, out_rules)
        print(f"{out_rules}: {rows} rows of M1 to M7 capacitance x{CAP_SCALE}")
        layers = scale_layer_rc(kit_rc, out_rc)
        print(f"{out_rc}: {layers} layers of capacitance x{CAP_SCALE}")

    check_rules(kit_rules, out_rules)
    check_layer_rc(kit_rc, out_rc)
    print(f"scaled files checked against the kit: M1 to M7 capacitance x{CAP_SCALE}, everything else equal")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError, ValueError) as error:
        print(f"kit_update: FAIL {error}", file=sys.stderr)
        sys.exit(1)
