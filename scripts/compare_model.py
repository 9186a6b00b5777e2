#!/usr/bin/env python3
"""Liberty models of lopburi_bank against flat timing of the routed netlist and SPEF, port group by port group."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = "lopburi_bank"
HOME_CLOCK = {
    "cmd_valid": "clk", "cmd_data": "clk", "cmd_fill": "clk",
    "cmd_ready": "clk", "rsp_valid": "clk", "rsp_data": "clk", "rsp_status": "clk",
    "apb_paddr": "pclk", "apb_psel": "pclk", "apb_penable": "pclk", "apb_pwrite": "pclk", "apb_pwdata": "pclk",
    "apb_pstrb": "pclk", "apb_pprot": "pclk",
    "apb_pready": "pclk", "apb_prdata": "pclk", "apb_pslverr": "pclk", "apb_irq": "pclk",
}
INPUT_GROUPS = {"cmd_valid", "cmd_data", "cmd_fill", "apb_paddr", "apb_psel", "apb_penable", "apb_pwrite",
                "apb_pwdata", "apb_pstrb", "apb_pprot"}
QUANTITIES = ("setup", "hold", "output_max", "output_min")
QUANTITY_NAMES = {"setup": "setup", "hold": "hold", "output_max": "clock-to-output max",
                  "output_min": "clock-to-output min"}
# A larger setup, hold or maximum output delay in the model is pessimistic at the chip's level, a larger minimum
# output delay optimistic.
OPTIMISTIC_WHEN_LARGER = {"output_min"}
# The largest optimistic difference, in ps, that a port group or a bit may have at the table's transition. It is
# this project's bound for its hand-off models, not a limit of the specification: about the 4 to 6 ps by which
# hold inside a block has been seen to read worse in flat chip timing than in the block alone.
OPTIMISM_BOUND = 5.0
REPOSITORY = Path(__file__).resolve().parent.parent


def wrapper(netlist, path):
    declarations = []
    header = None
    statement = ""
    with open(netlist) as source:
        inside = False
        for line in source:
            if not inside:
                inside = re.match(rf"\s*module\s+{DESIGN}\b", line) is not None
                if not inside:
                    continue
            statement += re.sub(r"//.*", "", line)
            if ";" not in statement:
                continue
            text, statement = statement.split(";", 1)
            text = " ".join(text.split())
            if header is None:
                header = text
                continue
            found = re.match(r"(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(.+)$", text)
            if not found:
                break
            declarations.append((found.group(1), (found.group(2) or "").replace(" ", ""), found.group(3).split(",")))
    if not declarations:
        raise SystemExit(f"compare_model: no port declarations of {DESIGN} in {netlist}")
    names = [name.strip() for direction, width, group in declarations for name in group]
    lines = [f"// Wrapper of the {DESIGN} model for scripts/compare_model.tcl, written by scripts/compare_model.py",
             f"module {DESIGN}_wrapper ({', '.join(names)});"]
    for direction, width, group in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{', '.join(name.strip() for name in group)};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {DESIGN} bank ({connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return len(names)


def session(side, corner, arguments, work, earlier=None):
    log = (earlier or work) / f"{side}_{corner}.log"
    output = (earlier or work) / f"{side}_{corner}.tsv"
    environment = {"SIDE": side, "CORNER": corner, "TRANSITIONS": " ".join(arguments.transitions),
                   "OUTPUT": str(output), "BUILD_DIR": str(arguments.bank),
                   "MODEL": str(arguments.views / f"{DESIGN}_{corner}.lib"),
                   "MODEL_EARLY": str(arguments.views / f"{DESIGN}_{corner}_early.lib"),
                   "WRAPPER": str(work / "wrapper.v")}
    start = time.time()
    returncode = 0
    if earlier is None:
        with open(log, "w") as stream:
            returncode = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                         "scripts/compare_model.tcl"], env={**os.environ, **environment},
                                        cwd=REPOSITORY, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    text = log.read_text()
    problems = [line for line in text.splitlines() if re.match(r"\s*(Error|Warning)\b", line)]
    # Tap, fill and decap cells have no Liberty and stay black boxes of the flat netlist.
    black_boxes = set()
    for line in problems[:]:
        found = re.search(r"module ((TAPCELL|FILLER|DECAP)\w*) not found", line)
        if found:
            black_boxes.add(found.group(1))
            problems.remove(line)
    if returncode != 0 or problems or not output.is_file():
        raise SystemExit(f"compare_model: {side} session at {corner} failed (exit {returncode}), see {log}:\n"
                         + "\n".join(problems[:10]))
    values = {}
    with open(output) as table:
        if table.readline().split() != ["transition", "clock", "group", "port", "quantity", "value"]:
            raise SystemExit(f"compare_model: {output} has no header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"compare_model: unreadable line in {output}: {line.strip()}")
            transition, clock, group, port, quantity, value = fields
            values[(transition, clock, group, quantity, port)] = float(value)
    if {key[0] for key in values} != set(arguments.transitions):
        raise SystemExit(f"compare_model: {output} holds other transitions than {' '.join(arguments.transitions)}")
    consistent(values, arguments.transitions[0], side, corner)
    return values, seconds, black_boxes


def aggregate(quantity, values):
    return min(values) if quantity == "output_min" else max(values)


def summary(values, transition, clock, group, quantity):
    bits = {key[4]: value for key, value in values.items()
            if key[:4] == (transition, clock, group, quantity) and key[4] != "*"}
    if group in INPUT_GROUPS:
        return values.get((transition, clock, group, quantity, "*")), bits
    return (aggregate(quantity, bits.values()) if bits else None), bits


def consistent(values, transition, side, corner):
    for group in INPUT_GROUPS:
        for quantity in ("setup", "hold"):
            worst, bits = summary(values, transition, HOME_CLOCK[group], group, quantity)
            if (worst is None) != (not bits) or (bits and abs(aggregate(quantity, bits.values()) - worst) > 0.01):
                raise SystemExit(f"compare_model: {side} at {corner}: the worst {quantity} of {group}'s bits is not "
                                 "the group's")


def optimistic_beyond(corner, model, flat, transition, bound):
    """Every port group and bit whose model value is optimistic against flat timing by more than the bound."""
    found = []
    for key, model_value in model.items():
        if key[0] != transition or key not in flat:
            continue
        difference = model_value - flat[key]
        optimistic = (difference > 0) == (key[3] in OPTIMISTIC_WHEN_LARGER)
        if optimistic and abs(difference) > bound:
            found.append((abs(difference), f"{corner}: {QUANTITY_NAMES[key[3]]} of {key[4] if key[4] != '*' else key[2]}"
                          f" on {key[1]} is {difference:+.1f} ps optimistic in the model (model {model_value:.1f}, "
                          f"flat {flat[key]:.1f})"))
    return [text for size, text in sorted(found, reverse=True)]


def number(value):
    return "none" if value is None else f"{value:.1f}"


def table(corner, model, flat, transitions):
    transition = transitions[0]
    rows = []
    for group, home in HOME_CLOCK.items():
        for clock in ("clk", "pclk"):
            for quantity in QUANTITIES:
                model_value, model_bits = summary(model, transition, clock, group, quantity)
                flat_value, flat_bits = summary(flat, transition, clock, group, quantity)
                if model_value is None and flat_value is None:
                    continue
                others = [summary(flat, other, clock, group, quantity)[0] for other in transitions[1:]]
                difference = None if model_value is None or flat_value is None else model_value - flat_value
                effect = ""
                if difference is not None and abs(difference) >= 0.05:
                    optimistic = (difference > 0) == (quantity in OPTIMISTIC_WHEN_LARGER)
                    effect = "optimistic" if optimistic else "pessimistic"
                shared = set(model_bits) & set(flat_bits)
                worst_bit = max(shared, key=lambda bit: abs(model_bits[bit] - flat_bits[bit]), default=None)
                bit_note = "" if worst_bit is None else \
                    f"{model_bits[worst_bit] - flat_bits[worst_bit]:+.1f} at {worst_bit}"
                if len(shared) != len(set(model_bits) | set(flat_bits)):
                    bit_note += f" ({len(set(model_bits) ^ set(flat_bits))} bits on one side only)"
                rows.append([group, clock + ("" if clock == home else " (crossing)"), QUANTITY_NAMES[quantity],
                             number(model_value), number(flat_value),
                             "" if difference is None else f"{difference:+.1f}", effect, bit_note]
                            + [number(other) for other in others])
    heading = ["port group", "clock", "quantity", "model", "flat", "difference", "model is",
               "largest bit difference"] + [f"flat at {other} ps" for other in transitions[1:]]
    widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
    lines = [f"{corner}: model against flat timing (ps, difference is model minus flat), input transition "
             f"{transition} ps, 10 fF on every output"]
    for row in [heading, ["-" * width for width in widths]] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bank", type=Path, help="build folder with 6_final.v and 6_final.spef")
    parser.add_argument("views", type=Path, help="folder with the Liberty models")
    parser.add_argument("work", type=Path, help="folder for the wrapper, the sessions' logs and values")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--transitions", nargs="+", default=["20", "0"],
                        help="input transitions in ps; the first is the table's, the others give extra flat columns")
    parser.add_argument("--flat-from", type=Path, help="work folder of an earlier run on the same bank, whose flat "
                        "values are taken instead of timing the bank again")
    arguments = parser.parse_args()
    arguments.bank = arguments.bank.resolve()
    arguments.views = arguments.views.resolve()
    arguments.work = arguments.work.resolve()
    if arguments.flat_from:
        arguments.flat_from = arguments.flat_from.resolve()
    for path in [arguments.bank / "6_final.v", arguments.bank / "6_final.spef"] + \
            [arguments.views / f"{DESIGN}_{corner}{kind}.lib" for corner in arguments.corners for kind in ("", "_early")]:
        if not path.is_file():
            raise SystemExit(f"compare_model: missing file {path}")
    arguments.work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    ports = wrapper(arguments.bank / "6_final.v", arguments.work / "wrapper.v")

    report = [f"bank {arguments.bank}, models {arguments.views}, {ports} port declarations"]
    missing = []
    untimed = []
    beyond = []
    for corner in arguments.corners:
        with ThreadPoolExecutor(max_workers=2) as pool:
            model_job = pool.submit(session, "model", corner, arguments, arguments.work)
            flat_job = pool.submit(session, "flat", corner, arguments, arguments.work, arguments.flat_from)
            model, model_seconds, _ = model_job.result()
            flat, flat_seconds, black_boxes = flat_job.result()
        lines, rows = table(corner, model, flat, arguments.transitions)
        beyond += optimistic_beyond(corner, model, flat, arguments.transitions[0], OPTIMISM_BOUND)
        # A group that neither side times on its own clock is reported, one that only one side times fails.
        for group, home in HOME_CLOCK.items():
            for quantity in ("setup", "hold") if group in INPUT_GROUPS else ("output_max", "output_min"):
                found = [summary(values, arguments.transitions[0], home, group, quantity)[0] is not None
                         for values in (model, flat)]
                if not any(found):
                    untimed.append(f"{corner}: no {QUANTITY_NAMES[quantity]} for {group} on {home}, in the model "
                                   "or flat")
                elif not all(found):
                    missing.append(f"{corner}: {QUANTITY_NAMES[quantity]} for {group} on {home} only in the "
                                   + ("model" if found[0] else "flat timing"))
        worst = max((row for row in rows if row[5]), key=lambda row: abs(float(row[5])), default=None)
        report += [""] + lines
        if worst:
            report.append(f"largest difference at {corner}: {worst[5]} ps, {worst[0]} {worst[2]} on {worst[1]}")
        flat_note = f"taken from {arguments.flat_from}" if arguments.flat_from else f"{flat_seconds:.0f} s"
        report.append(f"sessions at {corner}: model {model_seconds:.0f} s, flat {flat_note}; black boxes "
                      f"of the flat netlist: {', '.join(sorted(black_boxes)) or 'none'}")
    report += [f"not timed: {line}" for line in untimed]
    report += [f"FAIL {line}" for line in missing]
    report += [f"FAIL {line}" for line in beyond[:20]]
    if len(beyond) > 20:
        report.append(f"FAIL {len(beyond) - 20} more groups or bits optimistic beyond {OPTIMISM_BOUND} ps")
    report.append(f"bound: no group or bit may be more than {OPTIMISM_BOUND} ps optimistic at "
                  f"{arguments.transitions[0]} ps; {len(beyond)} are")
    report.append(f"time: {time.time() - start:.0f} s")
    text = "\n".join(report) + "\n"
    (arguments.work / "comparison.txt").write_text(text)
    print(text, end="")
    return 1 if missing or beyond else 0


if __name__ == "__main__":
    sys.exit(main())
