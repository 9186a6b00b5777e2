#!/usr/bin/env python3
"""Hand-off views of lopburi_bank (abstract LEF, late and early Liberty models) against the routed DEF and netlist."""

import re
import statistics
import sys
import time
from pathlib import Path

DESIGN = "lopburi_bank"
CORNERS = ("FF", "TT", "SS")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
LIBERTY_SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
CENTRE_TOLERANCE = 0.01
EDGE_TOLERANCE = 0.0005
FAST_MARGIN = 0.10
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
CONSTRAINT_PAIRS = (("setup", "hold"), ("recovery", "removal"))
FAIL_LINES_PER_KIND = 10


class CannotCheck(Exception):
    pass


failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def fail_each(messages, kind):
    for message in messages[:FAIL_LINES_PER_KIND]:
        fail(message)
    if len(messages) > FAIL_LINES_PER_KIND:
        fail(f"{len(messages) - FAIL_LINES_PER_KIND} more {kind} not printed")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def bit_order(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def compress(names):
    buses = {}
    for name in names:
        base, bit = bit_order(name)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base in sorted(buses):
        bits = sorted(buses[base])
        if bits == [-1]:
            parts.append(base)
            continue
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts += [f"{base}[{low}]" if low == high else f"{base}[{low}:{high}]" for low, high in runs]
    return ", ".join(parts)


def expand(base, first, last):
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def need_file(path):
    if not path.is_file():
        raise CannotCheck(f"missing file {path}")
    return path


# Netlist ports

def netlist_ports(path):
    declaration = re.compile(
        r"^(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed)?\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
    header = None
    declared = {}
    buffer = ""
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if not re.match(rf"\s*module\s+{DESIGN}\b", line):
                    continue
                inside = True
            if re.match(r"\s*endmodule\b", line):
                break
            buffer += re.sub(r"//.*", "", line)
            while ";" in buffer:
                statement, buffer = buffer.split(";", 1)
                statement = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", statement, flags=re.S).strip()
                if header is None:
                    found = re.match(rf"module\s+{DESIGN}\s*\((.*)\)\s*$", statement, re.S)
                    if not found:
                        raise CannotCheck(f"{path}: unreadable header of module {DESIGN}")
                    if re.search(r"\b(input|output|inout)\b", found.group(1)):
                        raise CannotCheck(f"{path}: ANSI-style port list of {DESIGN} is not read")
                    header = [plain(name) for name in found.group(1).split(",") if name.strip()]
                    continue
                found = declaration.match(statement)
                if not found:
                    if re.match(r"(input|output|inout)\b", statement):
                        raise CannotCheck(f"{path}: unreadable port declaration '{statement[:80]}'")
                    continue
                direction, msb, lsb, names = found.groups()
                for name in names.split(","):
                    name = plain(name)
                    declared[name] = (direction, None if msb is None else (int(msb), int(lsb)))
            # Declarations come before the instances, so the rest of the file is not read.
            if header is not None and all(name in declared for name in header):
                break
    if header is None:
        raise CannotCheck(f"{path}: no module {DESIGN}")
    if not header:
        raise CannotCheck(f"{path}: module {DESIGN} has no ports")
    missing = [name for name in header if name not in declared]
    if missing:
        raise CannotCheck(f"{path}: ports without a declaration: {compress(missing)}")
    ports = {}
    for name in header:
        direction, bits = declared[name]
        for bit_name in [name] if bits is None else expand(name, bits[1], bits[0]):
            ports[bit_name] = direction
    return ports


# DEF die and pins

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FE": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x),
}


def def_numbers(words):
    return [float(word) for word in words if word not in ("(", ")", "*")]


def def_pin(statement, path):
    words = statement.replace(";", " ").split()
    if len(words) < 2 or words[0] != "-":
        raise CannotCheck(f"{path}: unreadable PINS statement '{statement[:80]}'")
    pin = {"name": plain(words[1]), "direction": None, "use": "SIGNAL", "ports": []}
    segments = []
    for word in words[2:]:
        if word == "+":
            segments.append([])
        elif segments:
            segments[-1].append(word)
    for segment in segments:
        if not segment:
            continue
        keyword = segment[0]
        if keyword == "PORT":
            pin["ports"].append({"shapes": [], "place": None})
            continue
        if keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER") and not pin["ports"]:
            pin["ports"].append({"shapes": [], "place": None})
        port = pin["ports"][-1] if pin["ports"] else None
        if keyword == "DIRECTION":
            pin["direction"] = segment[1]
        elif keyword == "USE":
            pin["use"] = segment[1]
        elif keyword in ("LAYER", "POLYGON"):
            rest = segment[2:]
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            numbers = def_numbers(rest)
            if len(numbers) < 4 or len(numbers) % 2 or (keyword == "LAYER" and len(numbers) != 4):
                raise CannotCheck(f"{path}: unreadable shape of pin {pin['name']}: {' '.join(segment)}")
            xs, ys = numbers[0::2], numbers[1::2]
            port["shapes"].append((segment[1], (min(xs), min(ys), max(xs), max(ys))))
        elif keyword == "VIA":
            raise CannotCheck(f"{path}: via shape of pin {pin['name']} is not read")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            numbers = def_numbers(segment[1:-1])
            if len(numbers) != 2 or segment[-1] not in ORIENTATIONS:
                raise CannotCheck(f"{path}: unreadable placement of pin {pin['name']}: {' '.join(segment)}")
            port["place"] = (numbers[0], numbers[1], segment[-1])
    return pin


def def_view(path):
    units = None
    die = None
    declared = None
    pins = {}
    statement = ""
    section = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = def_numbers(line.replace(";", " ").split()[1:])
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise CannotCheck(f"{path}: unreadable DIEAREA")
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    declared = int(words[1])
                    section = "pins"
                continue
            if words[:2] == ["END", "PINS"]:
                section = "done"
                break
            statement += line
            if ";" in line:
                pin = def_pin(statement, path)
                pins[pin["name"]] = pin
                statement = ""
    if units is None or die is None:
        raise CannotCheck(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA before PINS")
    if section != "done":
        raise CannotCheck(f"{path}: no complete PINS section")
    if not pins or len(pins) != declared:
        raise CannotCheck(f"{path}: PINS declares {declared} pins, {len(pins)} read")

    # Pin shapes in microns from the die's corner
    for pin in pins.values():
        pin["shapes"] = []
        pin["unplaced"] = False
        for port in pin["ports"]:
            if port["place"] is None:
                pin["unplaced"] = True
                continue
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (left, bottom, right, top) in port["shapes"]:
                corners = [turn(left, bottom), turn(right, top)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((layer, ((min(xs) - die[0]) / units, (min(ys) - die[1]) / units,
                                              (max(xs) - die[0]) / units, (max(ys) - die[1]) / units)))
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, pins


# Abstract LEF

def lef_view(path):
    tokens = []
    for line in open(path):
        tokens += line.split("#", 1)[0].split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CannotCheck(f"{path}: file ends inside MACRO {DESIGN}")
        position += 1
        return tokens[position - 1]

    def skip_statement():
        while take() != ";":
            pass

    while position < len(tokens) and not (tokens[position] == "MACRO" and tokens[position + 1:position + 2] == [DESIGN]):
        position += 1
    if position >= len(tokens):
        raise CannotCheck(f"{path}: no MACRO {DESIGN}")
    position += 2
    size = None
    origin = (0.0, 0.0)
    pins = {}
    while True:
        word = take()
        if word == "END":
            if take() != DESIGN:
                raise CannotCheck(f"{path}: unbalanced END in MACRO {DESIGN}")
            break
        if word == "SIZE":
            width, by, height = take(), take(), take()
            if by != "BY":
                raise CannotCheck(f"{path}: unreadable SIZE of MACRO {DESIGN}")
            skip_statement()
            size = (float(width), float(height))
        elif word == "ORIGIN":
            origin = (float(take()), float(take()))
            skip_statement()
        elif word == "OBS":
            while not (take() == "END" and tokens[position - 2] in (";", "OBS")):
                pass
        elif word == "PIN":
            name = take()
            pin = {"name": plain(name), "direction": None, "use": "SIGNAL", "shapes": []}
            while True:
                word = take()
                if word == "END":
                    if take() != name:
                        raise CannotCheck(f"{path}: unbalanced END in PIN {name}")
                    break
                if word == "DIRECTION":
                    pin["direction"] = take()
                    skip_statement()
                elif word == "USE":
                    pin["use"] = take()
                    skip_statement()
                elif word == "PORT":
                    layer = None
                    while True:
                        word = take()
                        if word == "END":
                            break
                        if word == "LAYER":
                            layer = take()
                            skip_statement()
                        elif word in ("RECT", "POLYGON"):
                            values = []
                            while (word := take()) != ";":
                                values.append(word)
                            if values[:1] == ["MASK"]:
                                values = values[2:]
                            try:
                                numbers = [float(value) for value in values]
                            except ValueError:
                                raise CannotCheck(f"{path}: unreadable shape in PIN {name}")
                            if layer is None or len(numbers) < 4 or len(numbers) % 2:
                                raise CannotCheck(f"{path}: unreadable shape in PIN {name}")
                            xs = [value + origin[0] for value in numbers[0::2]]
                            ys = [value + origin[1] for value in numbers[1::2]]
                            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                        elif word in ("VIA", "PATH"):
                            raise CannotCheck(f"{path}: {word} shape in PIN {name} is not read")
                        else:
                            skip_statement()
                else:
                    skip_statement()
            pins[pin["name"]] = pin
        else:
            skip_statement()
    if size is None:
        raise CannotCheck(f"{path}: MACRO {DESIGN} has no SIZE")
    if not pins:
        raise CannotCheck(f"{path}: MACRO {DESIGN} has no PIN")
    return size, pins


# Liberty models

LIBERTY_TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\\r?\n)|("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    line = 1
    newline = False
    for found in LIBERTY_TOKEN.finditer(text):
        space, token = found.groups()
        if space is not None:
            count = space.count("\n")
            line += count
            newline = newline or (count > 0 and not space.startswith("\\"))
            continue
        tokens.append((token.strip('"') if token.startswith('"') else token, token.startswith('"'), line, newline))
        newline = False
    if sum(len(found.group(0)) for found in LIBERTY_TOKEN.finditer(text)) != len(text):
        raise CannotCheck(f"{path}: characters the Liberty reader does not know")
    return tokens


def liberty_read(path):
    tokens = liberty_tokens(path)
    tokens.append(("}", False, tokens[-1][2] if tokens else 0, True))
    position = 0

    def unreadable(message):
        line = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise CannotCheck(f"{path}: line {line}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            unreadable("file ends inside a group")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else (None, False, 0, True)

    def body(group):
        while True:
            word, quoted, line, newline = take()
            if word == "}" and not quoted:
                return
            if word in ("(", ")", "{", "}", ":", ";", ",") and not quoted:
                unreadable(f"unexpected '{word}'")
            after = take()
            if after[0] == ":" and not after[1]:
                values = []
                while peek()[0] is not None and not peek()[3] and not (peek()[0] in (";", "}") and not peek()[1]):
                    values.append(take()[0])
                if peek()[0] == ";":
                    take()
                if not values:
                    unreadable(f"attribute {word} has no value")
                group.attributes[word] = " ".join(values)
            elif after[0] == "(" and not after[1]:
                arguments = []
                while (item := take())[0] != ")" or item[1]:
                    if item[0] != "," or item[1]:
                        arguments.append(item[0])
                if peek()[0] == "{" and not peek()[1]:
                    take()
                    child = Group(word, arguments)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek()[0] == ";":
                        take()
                    group.complex.setdefault(word, []).append(arguments)
            else:
                unreadable(f"'{word}' is followed by '{after[0]}'")

    top = Group("file", [])
    body(top)
    if position != len(tokens) or len(top.children("library")) != 1:
        raise CannotCheck(f"{path}: not one library group")
    return top.children("library")[0]


def numbers_of(arguments, path, where):
    try:
        return [float(value) for argument in arguments for value in argument.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise CannotCheck(f"{path}: unreadable numbers in {where}")


def liberty_view(path):
    library = liberty_read(path)
    scale = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}.get(library.attributes.get("time_unit", "1ns"))
    if scale is None:
        raise CannotCheck(f"{path}: time_unit {library.attributes.get('time_unit')} is not read")
    types = {group.names[0]: group for group in library.children("type") if group.names}
    cells = [group for group in library.children("cell") if group.names == [DESIGN]]
    if len(cells) != 1:
        raise CannotCheck(f"{path}: no cell {DESIGN}")
    pins = {}
    plain_supplies = {}

    def add_pin(name, group, direction, bus=None):
        if name in SUPPLIES:
            plain_supplies[name] = group.attributes.get("direction", direction)
            return
        arcs = []
        for timing in group.children("timing"):
            tables = {}
            for table in timing.groups:
                where = f"pin {name} {table.kind}"
                values = numbers_of(table.complex.get("values", [[]])[0], path, where)
                index = numbers_of(table.complex.get("index_1", [[]])[0], path, where)
                if not values:
                    raise CannotCheck(f"{path}: empty table in {where}")
                tables[table.kind] = (index, [value * scale for value in values])
            arcs.append({"related": timing.attributes.get("related_pin", ""),
                         "type": timing.attributes.get("timing_type", "combinational"), "tables": tables})
        related = {}
        for attribute in ("related_power_pin", "related_ground_pin"):
            related[attribute] = group.attributes.get(attribute, bus.attributes.get(attribute) if bus else None)
        pins[name] = {"direction": group.attributes.get("direction", direction),
                      "clock": group.attributes.get("clock") == "true", "arcs": arcs, "related": related}

    for child in cells[0].groups:
        if child.kind == "pin":
            for name in child.names:
                add_pin(plain(name), child, None)
        elif child.kind == "bus":
            bus = child.names[0]
            members = child.children("pin")
            if not members:
                bus_type = types.get(child.attributes.get("bus_type"))
                if bus_type is None:
                    raise CannotCheck(f"{path}: bus {bus} without pins or a known bus_type")
                bits = expand(bus, int(bus_type.attributes["bit_to"]), int(bus_type.attributes["bit_from"]))
                for name in bits:
                    add_pin(name, child, None, child)
            for member in members:
                for name in member.names:
                    found = re.match(r"^(?:(.*)\[)?(\d+)(?::(\d+))?\]?$", plain(name))
                    if not found:
                        raise CannotCheck(f"{path}: unreadable pin {name} in bus {bus}")
                    first = int(found.group(2))
                    last = int(found.group(3)) if found.group(3) else first
                    for bit_name in expand(bus, first, last):
                        add_pin(bit_name, member, child.attributes.get("direction"), child)
    if not pins:
        raise CannotCheck(f"{path}: cell {DESIGN} has no pins")
    conditions = {key: library.attributes.get(key, "?") for key in ("nom_voltage", "nom_temperature", "nom_process")}
    voltages = {}
    for arguments in library.complex.get("voltage_map", []):
        if len(arguments) != 2:
            raise CannotCheck(f"{path}: unreadable voltage_map {arguments}")
        voltages[plain(arguments[0])] = float(arguments[1])
    pg_pins = {}
    for group in cells[0].children("pg_pin"):
        for name in group.names:
            pg_pins[plain(name)] = (group.attributes.get("pg_type"), group.attributes.get("voltage_name"))
    supplies = {"voltage_map": voltages, "pg_pins": pg_pins, "plain": plain_supplies}
    return library.names[0] if library.names else "", conditions, pins, supplies


# Port sets and directions

def compare_ports(netlist, views):
    messages = []
    for view, ports in views.items():
        for name in sorted(set(netlist) - set(ports), key=bit_order):
            messages.append(f"port {name} of the netlist is not in the {view}")
        for name in sorted(set(ports) - set(netlist), key=bit_order):
            messages.append(f"{view} pin {name} is not a port of the netlist")
        for name in sorted(set(ports) & set(netlist), key=bit_order):
            if ports[name] != netlist[name]:
                messages.append(f"port {name} is {netlist[name]} in the netlist but {ports[name]} in the {view}")
    fail_each(messages, "port mismatches")


def lower_direction(direction):
    return (direction or "none").lower()


def check_supplies(lef_pins, def_pins):
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            fail(f"supply pin {name} is not in the LEF")
        elif pin["use"] != use:
            fail(f"LEF supply pin {name} has USE {pin['use']}, not {use}")
        elif not pin["shapes"]:
            fail(f"LEF supply pin {name} has no shape")
        if name not in def_pins:
            fail(f"supply pin {name} is not in the DEF")


def check_liberty_supplies(corner, conditions, pins, supplies):
    voltages = supplies["voltage_map"]
    for name in LIBERTY_SUPPLIES:
        if name not in voltages:
            fail(f"{corner}: no voltage_map for {name}")
    if "VDD" in voltages:
        try:
            if abs(voltages["VDD"] - float(conditions["nom_voltage"])) > 1e-6:
                fail(f"{corner}: voltage_map VDD {voltages['VDD']} V is not nom_voltage {conditions['nom_voltage']} V")
        except ValueError:
            fail(f"{corner}: nom_voltage {conditions['nom_voltage']} is not a number")
    if voltages.get("VSS", 0.0) != 0.0:
        fail(f"{corner}: voltage_map VSS is {voltages['VSS']} V, not 0")
    for name, pg_type in LIBERTY_SUPPLIES.items():
        if name in supplies["plain"]:
            fail(f"{corner}: {name} is a plain {supplies['plain'][name]} pin, not a pg_pin")
        if name not in supplies["pg_pins"]:
            fail(f"{corner}: no pg_pin {name}")
            continue
        found_type, voltage_name = supplies["pg_pins"][name]
        if found_type != pg_type:
            fail(f"{corner}: pg_pin {name} has pg_type {found_type}, not {pg_type}")
        if voltage_name != name:
            fail(f"{corner}: pg_pin {name} has voltage_name {voltage_name}, not {name}")
        elif name not in voltages:
            fail(f"{corner}: pg_pin {name} names voltage {voltage_name}, which has no voltage_map")
    for attribute, supply in (("related_power_pin", "VDD"), ("related_ground_pin", "VSS")):
        unrelated = [name for name, pin in pins.items() if pin["related"][attribute] != supply]
        if unrelated:
            fail(f"{corner}: {len(unrelated)} signal pins without {attribute} {supply}: {compress(unrelated)}")


# Geometry

def centre(rectangle):
    return ((rectangle[0] + rectangle[2]) / 2, (rectangle[1] + rectangle[3]) / 2)


def unmatched(shapes, others):
    missing = []
    for layer, rectangle in shapes:
        x, y = centre(rectangle)
        if not any(other_layer == layer and abs(centre(other)[0] - x) <= CENTRE_TOLERANCE
                   and abs(centre(other)[1] - y) <= CENTRE_TOLERANCE for other_layer, other in others):
            missing.append((layer, x, y))
    return missing


def within(rectangle, width, height):
    return (rectangle[0] >= -EDGE_TOLERANCE and rectangle[1] >= -EDGE_TOLERANCE
            and rectangle[2] <= width + EDGE_TOLERANCE and rectangle[3] <= height + EDGE_TOLERANCE)


def describe(shapes):
    return ", ".join(f"{layer} ({centre(rectangle)[0]:.3f}, {centre(rectangle)[1]:.3f})" for layer, rectangle in shapes[:2])


def compare_geometry(size, width, height, lef_pins, def_pins):
    if abs(size[0] - width) > EDGE_TOLERANCE or abs(size[1] - height) > EDGE_TOLERANCE:
        fail(f"LEF SIZE {size[0]:.3f} x {size[1]:.3f} um is not the DEF DIEAREA {width:.3f} x {height:.3f} um")
    messages = []
    for name in sorted(set(lef_pins) & set(def_pins), key=bit_order):
        lef_shapes = lef_pins[name]["shapes"]
        def_shapes = def_pins[name]["shapes"]
        if def_pins[name]["unplaced"]:
            messages.append(f"DEF pin {name} has a port without a placement")
        if not lef_shapes:
            messages.append(f"LEF pin {name} has no shape")
            continue
        for layer, rectangle in lef_shapes + def_shapes:
            if not within(rectangle, width, height):
                messages.append(f"pin {name} has a shape on {layer} outside the die: {rectangle}")
        for layer, x, y in unmatched(lef_shapes, def_shapes):
            messages.append(f"LEF pin {name} on {layer} at ({x:.3f}, {y:.3f}) has no DEF shape on {layer} "
                            f"within {CENTRE_TOLERANCE} um (DEF: {describe(def_shapes) or 'no shape'})")
        for layer, x, y in unmatched(def_shapes, lef_shapes):
            messages.append(f"DEF pin {name} on {layer} at ({x:.3f}, {y:.3f}) has no LEF shape on {layer} "
                            f"within {CENTRE_TOLERANCE} um (LEF: {describe(lef_shapes)})")
    fail_each(messages, "shape mismatches")


def edge_of(rectangle, width, height):
    x, y = centre(rectangle)
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


# Corners

def clock_to_output(pins):
    arcs = {}
    for name, pin in pins.items():
        if pin["direction"] != "output":
            continue
        for arc in pin["arcs"]:
            if arc["type"] not in CLOCK_TO_OUTPUT:
                continue
            for kind in ("cell_rise", "cell_fall"):
                if kind in arc["tables"]:
                    arcs[(name, arc["related"], arc["type"], kind)] = arc["tables"][kind]
    return arcs


def middle_delay(arcs, name):
    delays = [values[len(values) // 2] for key, (index, values) in arcs.items() if key[0] == name]
    return max(delays) if delays else None


def compare_corners(libraries):
    arcs = {corner: clock_to_output(libraries[corner][2]) for corner in CORNERS}
    for corner in CORNERS:
        if not arcs[corner]:
            raise CannotCheck(f"{DESIGN}_{corner}.lib has no clock-to-output arc")
    for corner in CORNERS:
        name = libraries[corner][0]
        if name != f"{DESIGN}_{corner}":
            fail(f"{DESIGN}_{corner}.lib holds library {name}")
    for first, second in ((CORNERS[0], CORNERS[1]), (CORNERS[1], CORNERS[2]), (CORNERS[0], CORNERS[2])):
        if libraries[first][1] == libraries[second][1]:
            fail(f"{first} and {second} models give the same nominal conditions {libraries[first][1]}")

    messages = []
    for corner in CORNERS[1:]:
        for key in sorted(set(arcs[CORNERS[0]]) ^ set(arcs[corner])):
            messages.append(f"clock-to-output arc {' '.join(key)} is in only one of {CORNERS[0]} and {corner}")
    fail_each(messages, "arc set mismatches")

    messages = []
    compared = 0
    for key in sorted(set.intersection(*(set(arcs[corner]) for corner in CORNERS))):
        tables = [arcs[corner][key] for corner in CORNERS]
        if any(index != tables[0][0] or len(values) != len(tables[0][1]) for index, values in tables):
            messages.append(f"clock-to-output arc {' '.join(key)} has different load indices by corner")
            continue
        compared += 1
        for faster, slower in ((0, 1), (1, 2)):
            points = [point for point, (fast, slow) in enumerate(zip(tables[faster][1], tables[slower][1])) if fast >= slow]
            if points:
                point = points[0]
                messages.append(f"{CORNERS[faster]} clock-to-output is not below {CORNERS[slower]} at "
                                f"{len(points)} of {len(tables[0][1])} loads of {key[0]} {key[3]} from {key[1]} "
                                f"(load {point}: {tables[faster][1][point]:.2f} >= {tables[slower][1][point]:.2f} ps)")
    fail_each(messages, "arc ordering failures")

    outputs = sorted({key[0] for key in arcs[CORNERS[-1]]}, key=bit_order)
    medians = {}
    for corner in CORNERS:
        delays = [delay for delay in (middle_delay(arcs[corner], name) for name in outputs) if delay is not None]
        if not delays:
            raise CannotCheck(f"no clock-to-output delay at {corner}")
        medians[corner] = statistics.median(delays)
    if medians[CORNERS[0]] > (1 - FAST_MARGIN) * medians[CORNERS[-1]]:
        fail(f"median clock-to-output at {CORNERS[0]} {medians[CORNERS[0]]:.1f} ps is not {FAST_MARGIN:.0%} "
             f"below {CORNERS[-1]} {medians[CORNERS[-1]]:.1f} ps")
    return compared, medians


def clock_latency(pins):
    latency = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] == "max_clock_tree_path" and "cell_rise" in arc["tables"]:
                latency[name] = arc["tables"]["cell_rise"][1][0]
    return latency


def check_arcs(corner, pins):
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    missing = [name for name in outputs if not pins[name]["arcs"]]
    if missing:
        fail(f"{corner}: {len(missing)} outputs without a timing arc: {compress(missing)}")

    data_inputs = [name for name, pin in pins.items() if pin["direction"] == "input" and not pin["clock"]]
    if not data_inputs:
        raise CannotCheck(f"{DESIGN}_{corner}.lib has no data input")
    unconstrained = []
    half = []
    for name in data_inputs:
        kinds = {arc["type"] for arc in pins[name]["arcs"]}
        present = [[any(kind.startswith(word) for kind in kinds) for word in pair] for pair in CONSTRAINT_PAIRS]
        if not any(any(pair) for pair in present):
            unconstrained.append(name)
        for pair, found in zip(CONSTRAINT_PAIRS, present):
            if any(found) and not all(found):
                half.append(f"{name} ({pair[found.index(True)]} without {pair[found.index(False)]})")
    if half:
        fail(f"{corner}: {len(half)} inputs with half a constraint pair: {', '.join(half[:10])}")
    if len(unconstrained) == len(data_inputs):
        fail(f"{corner}: none of the {len(data_inputs)} data inputs has a constraint arc")
    return data_inputs, unconstrained


def compare_early(corner, late, early):
    """The early model of a corner against its late model: the same library apart from the clock-to-output delay
    tables, which are at or below the late ones by one amount at every load. Returns the tables and the number
    that are earlier."""
    late_name, late_conditions, late_pins, late_supplies = late
    early_name, early_conditions, early_pins, early_supplies = early
    if early_name != f"{DESIGN}_{corner}_early":
        fail(f"{DESIGN}_{corner}_early.lib holds library {early_name}")
    if early_conditions != late_conditions:
        fail(f"{corner}: early model conditions {early_conditions} are not the late model's {late_conditions}")
    if early_supplies != late_supplies:
        fail(f"{corner}: early model supplies are not the late model's")
    messages = []
    tables = earlier = 0
    for name in sorted(set(late_pins) & set(early_pins), key=bit_order):
        late_pin, early_pin = late_pins[name], early_pins[name]
        if (late_pin["direction"], late_pin["clock"], late_pin["related"]) != \
                (early_pin["direction"], early_pin["clock"], early_pin["related"]):
            messages.append(f"{corner}: pin {name} differs in direction, clock or supplies between the models")
            continue
        late_arcs = {(arc["related"], arc["type"]): arc["tables"] for arc in late_pin["arcs"]}
        early_arcs = {(arc["related"], arc["type"]): arc["tables"] for arc in early_pin["arcs"]}
        if len(late_arcs) != len(late_pin["arcs"]) or len(early_arcs) != len(early_pin["arcs"]):
            raise CannotCheck(f"{corner}: pin {name} has two arcs of one type from one pin")
        if set(late_arcs) != set(early_arcs):
            messages.append(f"{corner}: pin {name} has arcs {sorted(late_arcs)} late but {sorted(early_arcs)} early")
            continue
        for key, late_tables in late_arcs.items():
            early_tables = early_arcs[key]
            if set(late_tables) != set(early_tables):
                messages.append(f"{corner}: pin {name} arc {' '.join(key)} has other tables early")
                continue
            for kind, (index, values) in late_tables.items():
                early_index, early_values = early_tables[kind]
                if early_index != index or len(early_values) != len(values):
                    messages.append(f"{corner}: pin {name} {kind} from {key[0]} has other indices early")
                    continue
                if key[1] not in CLOCK_TO_OUTPUT or kind not in ("cell_rise", "cell_fall"):
                    if any(abs(a - b) > 1e-3 for a, b in zip(values, early_values)):
                        messages.append(f"{corner}: pin {name} {key[1]} {kind} from {key[0]} differs between the "
                                        "models, which differ only in clock-to-output delay")
                    continue
                tables += 1
                offsets = [b - a for a, b in zip(values, early_values)]
                if max(offsets) > 1e-3:
                    messages.append(f"{corner}: early {kind} of {name} from {key[0]} is {max(offsets):.3f} ps later "
                                    "than the late model's")
                elif max(offsets) - min(offsets) > 0.01:
                    messages.append(f"{corner}: early {kind} of {name} from {key[0]} is moved by "
                                    f"{min(offsets):.3f} to {max(offsets):.3f} ps, not by one amount")
                elif offsets[0] < -1e-3:
                    earlier += 1
    fail_each(messages, "early model mismatches")
    if not tables:
        raise CannotCheck(f"{DESIGN}_{corner}_early.lib has no clock-to-output table")
    return tables, earlier


# Main

def main():
    if len(sys.argv) != 4:
        print("usage: check_views.py VIEWS_DIR DEF NETLIST", file=sys.stderr)
        return 2
    start = time.time()
    views = Path(sys.argv[1])
    try:
        lef_path = need_file(views / f"{DESIGN}.lef")
        liberty_paths = {corner: need_file(views / f"{DESIGN}_{corner}.lib") for corner in CORNERS}
        early_paths = {corner: need_file(views / f"{DESIGN}_{corner}_early.lib") for corner in CORNERS}
        def_path = need_file(Path(sys.argv[2]))
        netlist_path = need_file(Path(sys.argv[3]))

        netlist = netlist_ports(netlist_path)
        width, height, def_pins = def_view(def_path)
        size, lef_pins = lef_view(lef_path)
        libraries = {corner: liberty_view(path) for corner, path in liberty_paths.items()}
        early_libraries = {corner: liberty_view(path) for corner, path in early_paths.items()}

        # Port sets
        check_supplies(lef_pins, def_pins)
        port_views = {
            "DEF": {name: lower_direction(pin["direction"]) for name, pin in def_pins.items()
                    if pin["use"] not in ("POWER", "GROUND")},
            "LEF": {name: lower_direction(pin["direction"]) for name, pin in lef_pins.items()
                    if pin["use"] not in ("POWER", "GROUND")},
        }
        for corner in CORNERS:
            port_views[f"{corner} Liberty"] = {name: lower_direction(pin["direction"])
                                               for name, pin in libraries[corner][2].items()}
            port_views[f"{corner} early Liberty"] = {name: lower_direction(pin["direction"])
                                                     for name, pin in early_libraries[corner][2].items()}
        compare_ports(netlist, port_views)
        for corner in CORNERS:
            name, conditions, pins, supplies = libraries[corner]
            check_liberty_supplies(corner, conditions, pins, supplies)
            name, conditions, pins, supplies = early_libraries[corner]
            check_liberty_supplies(f"{corner} early", conditions, pins, supplies)

        # Geometry
        compare_geometry(size, width, height, lef_pins, def_pins)

        # Corners and arcs
        compared, medians = compare_corners(libraries)
        constraint_counts = {corner: check_arcs(corner, libraries[corner][2]) for corner in CORNERS}
        early_counts = {corner: compare_early(corner, libraries[corner], early_libraries[corner]) for corner in CORNERS}
    except CannotCheck as problem:
        print(f"FAIL cannot check: {problem}")
        return 2
    except (ValueError, KeyError, IndexError) as problem:
        print(f"FAIL cannot check: unreadable input ({type(problem).__name__}: {problem})")
        return 2

    # Summary
    inputs = sum(direction == "input" for direction in netlist.values())
    print(f"ports: {len(netlist)} in the netlist ({inputs} inputs, {len(netlist) - inputs} outputs), "
          f"{len(port_views['DEF'])} DEF pins, {len(port_views['LEF'])} LEF pins, "
          + ", ".join(f"{corner} {len(libraries[corner][2])}" for corner in CORNERS) + " Liberty pins")
    print(f"die: LEF {size[0]:.3f} x {size[1]:.3f} um, DEF {width:.3f} x {height:.3f} um")
    placement = {}
    for name, pin in lef_pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, rectangle = pin["shapes"][0]
        key = (edge_of(rectangle, size[0], size[1]), layer)
        placement[key] = placement.get(key, 0) + 1
    print("signal pins by edge and layer (LEF): " + ", ".join(f"{edge} {layer} {count}"
                                                             for (edge, layer), count in sorted(placement.items())))
    for name in SUPPLIES:
        if name in lef_pins:
            layers = sorted({layer for layer, rectangle in lef_pins[name]["shapes"]})
            print(f"supply {name}: {len(lef_pins[name]['shapes'])} LEF shapes on {', '.join(layers)}, "
                  f"{len(def_pins.get(name, {}).get('shapes', []))} DEF shapes")
    print(f"clock-to-output: {compared} tables compared at every load, median over outputs of the worse edge "
          "at the middle load")
    for corner in CORNERS:
        name, conditions, pins, supplies = libraries[corner]
        latency = ", ".join(f"{clock} {value:.1f}" for clock, value in sorted(clock_latency(pins).items()))
        data_inputs, unconstrained = constraint_counts[corner]
        print(f"  {corner}: {name}, {conditions['nom_voltage']} V {conditions['nom_temperature']} C, "
              f"median clock-to-output {medians[corner]:.1f} ps, clock latency (ps) {latency or 'none'}, "
              f"{len(unconstrained)} of {len(data_inputs)} data inputs without a constraint arc")
    for corner in CORNERS:
        supplies = libraries[corner][3]
        print(f"  {corner} supplies: " + ", ".join(
            f"{name} {supplies['pg_pins'].get(name, ('no pg_pin',))[0]} at {supplies['voltage_map'].get(name, '?')} V"
            for name in LIBERTY_SUPPLIES))
    print("early models: " + ", ".join(f"{corner} {early_counts[corner][1]} of {early_counts[corner][0]} "
                                       "clock-to-output tables earlier than the late model" for corner in CORNERS)
          + "; every other table equal")
    unconstrained = constraint_counts[CORNERS[-1]][1]
    if unconstrained:
        print(f"inputs without a constraint arc at {CORNERS[-1]}: {compress(unconstrained)}")
    print("not checked: Liberty values against flat timing (scripts/compare_model.py compares them apart, the "
          "early models' offsets included), "
          "the scan mode (the models hold the functional mode), pin capacitance, power and leakage, LEF OBS and "
          "antenna data, DEF sections other than DIEAREA and PINS, the netlist beyond its port list")
    print(f"time: {time.time() - start:.1f} s")
    if failures:
        print(f"views check: {len(failures)} FAIL lines")
        return 1
    print("views check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
