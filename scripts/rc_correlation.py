# Tables of scripts/rc_correlation.tcl: wire length and RC by layer, then endpoint slacks, estimate against extraction
# Usage: rc_correlation.py WORK_DIR LABEL... (current first, then any candidate)
import heapq
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
# Layers with less than this share of a class's routed wire are left out of that class's fit.
MIN_SHARE = 0.005
WORST = 100


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def open_or_fail(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def empty_record():
    return {"wire": np.zeros(len(LAYERS)), "via": np.zeros(len(CUTS))}


def add_wire(record, layer, length):
    if layer in LAYERS:
        record["wire"][LAYERS.index(layer)] += length
    elif length > 0:
        fail(f"wire on {layer}, which the tables do not cover")


def add_via(record, lower):
    index = LAYERS.index(lower) if lower in LAYERS else -1
    if index < 0 or index >= len(CUTS):
        fail(f"via above {lower}, which the tables do not cover")
    record["via"][index] += 1


# Global route's segments as write_global_route_segments gives them, in database units
def read_segments(path, dbu):
    nets = {}
    net = None
    for number, line in enumerate(open_or_fail(path), 1):
        fields = line.split()
        if not fields or fields == ["("]:
            continue
        if fields == [")"]:
            net = None
        elif len(fields) == 6 and net is not None:
            x1, y1, layer1, x2, y2, layer2 = fields
            length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
            if layer1 == layer2:
                add_wire(nets[net], layer1, length / dbu)
            elif length == 0:
                add_via(nets[net], min(layer1, layer2, key=LAYERS.index))
            else:
                fail(f"{path}:{number}: segment changes layer along its length")
        elif len(fields) == 1 and net is None:
            net = plain(fields[0])
            nets[net] = empty_record()
        else:
            fail(f"{path}:{number}: unread line: {line.strip()}")
    return nets


# Routed lengths by layer (dbu) and vias by lower layer, as the extract step writes them
def read_routed(path):
    nets = {}
    lines = open_or_fail(path)
    header = next(lines, "").split()
    if len(header) != 2 or header[0] != "dbu":
        fail(f"{path} does not begin with the database units")
    dbu = float(header[1])
    for number, line in enumerate(lines, 2):
        fields = line.split()
        if len(fields) % 2 != 1:
            fail(f"{path}:{number}: unread line: {line.strip()}")
        record = empty_record()
        for key, value in zip(fields[1::2], fields[2::2]):
            if key.endswith("/via"):
                for _ in range(int(value)):
                    add_via(record, key[:-4])
            else:
                add_wire(record, key, int(value) / dbu)
        nets[plain(fields[0])] = record
    return nets, dbu


# Per net: C in fF (all, and without coupling), the sum of its resistors and the resistance from its driver to
# each load in ohm
def read_spef(path):
    scale_c = scale_r = None
    names = {}
    nets = {}
    section = None
    net = None

    def node(name):
        base, colon, index = name.rpartition(":")
        if not colon:
            return plain(names.get(name, name))
        return plain(names.get(base, base)) + ":" + index

    def load_resistance(record):
        distance = {record["driver"]: 0.0}
        queue = [(0.0, record["driver"])]
        while queue:
            length, here = heapq.heappop(queue)
            if length > distance[here]:
                continue
            for there, value in record["graph"].get(here, ()):
                if length + value < distance.get(there, float("inf")):
                    distance[there] = length + value
                    heapq.heappush(queue, (length + value, there))
        return {load: distance[load] * scale_r for load in record["loads"] if load in distance}

    with open_or_fail(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale_c = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2]]
            elif key == "*R_UNIT":
                scale_r = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2]]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                net = node(fields[1])
                nets[net] = {"c": 0.0, "c_ground": 0.0, "r": 0.0, "driver": None, "loads": [], "graph": {}}
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                record = nets[net]
                record["load_r"] = load_resistance(record) if record["driver"] else {}
                del record["graph"]
                net = None
                section = None
            elif section == "names" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "*CONN" and key in ("*I", "*P") and len(fields) >= 3:
                pin = node(fields[1])
                if (key, fields[2]) in (("*I", "O"), ("*P", "I")):
                    nets[net]["driver"] = pin
                else:
                    nets[net]["loads"].append(pin)
            elif section == "ports" or (section is None and key.startswith("*")):
                continue
            elif section == "*CAP" and len(fields) in (3, 4):
                value = float(fields[-1]) * scale_c
                nets[net]["c"] += value
                if len(fields) == 3:
                    nets[net]["c_ground"] += value
            elif section == "*RES" and len(fields) == 4:
                value = float(fields[-1])
                nets[net]["r"] += value * scale_r
                first, second = node(fields[1]), node(fields[2])
                nets[net]["graph"].setdefault(first, []).append((second, value))
                nets[net]["graph"].setdefault(second, []).append((first, value))
            else:
                fail(f"{path}:{number}: unread line: {line.strip()}")
    if scale_c is None or scale_r is None or not nets:
        fail(f"{path} has no units or no net")
    return nets


# Layer RC as report_layer_rc printed it: ohm/um and fF/um by layer, ohm by via
def read_layer_rc(path):
    wires = {}
    vias = {}
    for line in open_or_fail(path):
        fields = [field.strip() for field in line.split("|")]
        if len(fields) == 3 and fields[0] in LAYERS:
            wires[fields[0]] = (float(fields[1]) * 1e3, float(fields[2]))
        elif len(fields) == 2 and fields[0] in CUTS:
            vias[fields[0]] = float(fields[1]) * 1e3
    if set(wires) != set(LAYERS) or set(vias) != set(CUTS):
        fail(f"{path} lacks layers or vias")
    return wires, vias


def read_slacks(path):
    slacks = {"setup": {}, "hold": {}}
    for number, line in enumerate(open_or_fail(path), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in slacks:
            fail(f"{path}:{number}: unread line: {line.strip()}")
        slacks[fields[0]][fields[1]] = float(fields[2])
    if not slacks["setup"] or not slacks["hold"]:
        fail(f"{path} lacks setup or hold endpoints")
    return slacks


# Least squares without intercept over the layers (and vias) in use; None for a column left out
def fit(columns, target, used):
    matrix = columns[:, used]
    if np.linalg.matrix_rank(matrix) < matrix.shape[1]:
        fail("a fit has dependent columns")
    solution = np.linalg.lstsq(matrix, target, rcond=None)[0]
    coefficients = [None] * columns.shape[1]
    for index, value in zip(np.flatnonzero(used), solution):
        coefficients[index] = value
    predicted = matrix @ solution
    residual = target - predicted
    return coefficients, 1.0 - residual @ residual / ((target - target.mean()) @ (target - target.mean()))


def cell(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def bins_line(title, lengths, numerator, denominator, edges):
    cells = []
    for low, high in zip(edges, edges[1:]):
        chosen = (lengths >= low) & (lengths < high)
        total = denominator[chosen].sum()
        cells.append(f"{numerator[chosen].sum() / total:8.3f}" if total > 0 else f"{'-':>8}")
    print(f"  {title:34}" + "".join(cells))


def main():
    if len(sys.argv) < 3 or sys.argv[2] != "current":
        fail("usage: rc_correlation.py WORK_DIR current [candidate]")
    work_dir, labels = sys.argv[1], sys.argv[2:]

    routed, dbu = read_routed(f"{work_dir}/routed_layers.txt")
    groute = read_segments(f"{work_dir}/groute.segs", dbu)
    extracted = read_spef(f"{work_dir}/extracted.spef")
    estimates = {label: read_spef(f"{work_dir}/groute_{label}_SS.spef") for label in labels}
    placement = read_spef(f"{work_dir}/place_SS.spef")
    clock_nets = {plain(line.strip()) for line in open_or_fail(f"{work_dir}/clock_nets.txt") if line.strip()}
    rc = {label: read_layer_rc(f"{work_dir}/layer_rc_{label}.rpt") for label in labels}

    # Nets with wire in both databases and parasitics in every SPEF
    names = [name for name in routed
             if name in groute and name in extracted and name in placement
             and all(name in estimate for estimate in estimates.values())
             and routed[name]["wire"].sum() > 0 and groute[name]["wire"].sum() > 0]
    if len(names) < 0.9 * len(routed):
        fail(f"only {len(names)} of {len(routed)} routed nets have a global route and parasitics")
    print(f"{len(names)} nets compared, {sum(name in clock_nets for name in names)} of them clock nets")

    current_wire, current_via = rc["current"]
    current_c = np.array([current_wire[layer][1] for layer in LAYERS])
    classes = {"signal": [name for name in names if name not in clock_nets],
               "clock": [name for name in names if name in clock_nets],
               "all": names}
    edges = [0, 2, 5, 20, 50, 100, float("inf")]
    for class_name, members in classes.items():
        if not members:
            fail(f"no {class_name} net")
        routed_wire = np.array([routed[name]["wire"] for name in members])
        routed_via = np.array([routed[name]["via"] for name in members])
        groute_wire = np.array([groute[name]["wire"] for name in members])
        groute_via = np.array([groute[name]["via"] for name in members])
        ext_c = np.array([extracted[name]["c"] for name in members])
        ext_ground = np.array([extracted[name]["c_ground"] for name in members])
        ext_r = np.array([extracted[name]["r"] for name in members])
        routed_used = routed_wire.sum(axis=0) > MIN_SHARE * routed_wire.sum()
        groute_used = groute_wire.sum(axis=0) > MIN_SHARE * groute_wire.sum()

        # Per um of routed wire (extraction), and per um of global route (what the estimate would need)
        c_total, c_total_r2 = fit(routed_wire, ext_c, routed_used)
        c_ground, c_ground_r2 = fit(routed_wire, ext_ground, routed_used)
        r_routed, r_routed_r2 = fit(np.hstack([routed_wire, routed_via]), ext_r,
                                    np.concatenate([routed_used, routed_via.sum(axis=0) > 0]))
        c_groute, c_groute_r2 = fit(groute_wire, ext_c, groute_used)

        print(f"\n{class_name} nets ({len(members)}): length in um, C in fF/um, R in ohm/um")
        print(f"{'layer':5} {'groute':>9} {'routed':>9} {'ratio':>6} | {'C est':>6} {'C ext':>6} {'no cc':>6}"
              f" {'per gr':>6} | {'R est':>6} {'R ext':>6}")
        for index, layer in enumerate(LAYERS):
            length_g = groute_wire[:, index].sum()
            length_r = routed_wire[:, index].sum()
            ratio = length_r / length_g if length_g > 0 else None
            print(f"{layer:5} {length_g:9.0f} {length_r:9.0f} {cell(ratio, 2):>6} | {current_wire[layer][1]:6.3f}"
                  f" {cell(c_total[index]):>6} {cell(c_ground[index]):>6} {cell(c_groute[index]):>6} |"
                  f" {current_wire[layer][0]:6.1f} {cell(r_routed[index], 1):>6}")
        print(f"{'all':5} {groute_wire.sum():9.0f} {routed_wire.sum():9.0f} {routed_wire.sum() / groute_wire.sum():6.2f}")
        print("vias V1..V6: global route " + " ".join(str(int(n)) for n in groute_via.sum(axis=0))
              + ", routed " + " ".join(str(int(n)) for n in routed_via.sum(axis=0)))
        print("via R (ohm) V1..V6: estimate " + " ".join(f"{current_via[cut]:.1f}" for cut in CUTS)
              + ", extracted " + " ".join(cell(r_routed[len(LAYERS) + index], 1) for index in range(len(CUTS))))
        print(f"R squared of the fits: C ext {c_total_r2:.3f}, no cc {c_ground_r2:.3f}, per gr {c_groute_r2:.3f},"
              f" R ext {r_routed_r2:.3f}; coupling share of extracted C {1 - ext_ground.sum() / ext_c.sum():.3f}")

        # Net C and driver-to-load R against extraction, by routed net length
        lengths = routed_wire.sum(axis=1)
        print(f"  {'by routed net length (um)':34}"
              + "".join(f"{f'{low:g}-{high:g}':>8}" for low, high in zip(edges, edges[1:])))
        print(f"  {'nets':34}" + "".join(f"{int(((lengths >= low) & (lengths < high)).sum()):8d}"
                                       for low, high in zip(edges, edges[1:])))
        for label in labels:
            est_c = np.array([estimates[label][name]["c"] for name in members])
            bins_line(f"C {label} / extracted", lengths, est_c, ext_c, edges)
        stub_c = np.array([estimates["current"][name]["c"] for name in members]) - groute_wire @ current_c
        bins_line("C current's pin stubs / extracted", lengths, stub_c, ext_c, edges)
        place_c = np.array([placement[name]["c"] for name in members])
        bins_line("C placement / extracted", lengths, place_c, ext_c, edges)
        for label, source in [(label, estimates[label]) for label in labels] + [("placement", placement)]:
            load_lengths, est_path, ext_path = [], [], []
            for name, length in zip(members, lengths):
                for load, value in extracted[name]["load_r"].items():
                    if load in source[name]["load_r"]:
                        load_lengths.append(length)
                        ext_path.append(value)
                        est_path.append(source[name]["load_r"][load])
            if not ext_path:
                fail(f"no driver-to-load resistance of {label} matches extraction")
            bins_line(f"R to load {label} / extracted", np.array(load_lengths), np.array(est_path),
                      np.array(ext_path), edges)
        print(f"  sums: C extracted {ext_c.sum():.0f} fF, "
              + ", ".join(f"{label} {sum(estimates[label][name]['c'] for name in members) / ext_c.sum():.3f}"
                          for label in labels)
              + f", placement {place_c.sum() / ext_c.sum():.3f}")

    # Endpoint slacks against extraction
    reference = read_slacks(f"{work_dir}/slacks_extracted.txt")
    slacks = {label: read_slacks(f"{work_dir}/slacks_{label}.txt") for label in labels}
    print(f"\nslack in ps; differences are estimate minus extracted, over the extracted worst {WORST}, the extracted"
          " misses and every endpoint")
    print(f"{'':34}" + "".join(f"{label:>14}" for label in labels) + f"{'extracted':>14}")
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        pins = reference[check]
        for label in labels:
            missing = [pin for pin in pins if pin not in slacks[label][check]]
            if missing:
                fail(f"{label} has no {check} slack at {missing[0]}")
        rows = {"worst": lambda values: min(values),
                "total negative": lambda values: sum(min(value, 0.0) for value in values),
                "endpoints below zero": lambda values: sum(value < 0 for value in values)}
        for title, measure in rows.items():
            print(f"{f'{check} {corner} {title}':34}"
                  + "".join(f"{measure(slacks[label][check].values()):14.1f}" for label in labels)
                  + f"{measure(pins.values()):14.1f}")
        groups = {f"worst {WORST}": sorted(pins, key=pins.get)[:WORST],
                  "misses": [pin for pin in pins if pins[pin] < 0],
                  "every endpoint": list(pins)}
        for title, chosen in groups.items():
            if not chosen:
                continue
            differences = {label: np.array([slacks[label][check][pin] - pins[pin] for pin in chosen]) for label in labels}
            print(f"{f'{check} {title} mean (sd)':34}"
                  + "".join(f"{f'{differences[label].mean():.1f} ({differences[label].std():.1f})':>14}"
                            for label in labels))
            if title == f"worst {WORST}":
                print(f"{f'{check} {title} largest':34}"
                      + "".join(f"{np.abs(differences[label]).max():14.1f}" for label in labels))


if __name__ == "__main__":
    main()
