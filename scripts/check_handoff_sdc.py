#!/usr/bin/env python3
"""Hand-off SDC of lopburi_bank against the committed SDC, on the final database of one mode and corner."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

DESIGN = "lopburi_bank"
TOLERANCE_PS = 0.05
# Supply ports are in the database but not in the view netlist without supplies, and carry no timing.
SUPPLY_PORTS = {"VDD", "VSS"}
TIME_LIMIT_S = 3600

FIGURES_TCL = """
proc figure {name side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    puts "figure $name none"
    return
  }
  set end [lindex $ends 0]
  puts [format "figure %s %.4f %s %s" $name [sta::time_sta_ui [$end slack]] \\
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
figure setup max
figure hold min
figure input_setup max -from [all_inputs -no_clocks]
figure input_hold min -from [all_inputs -no_clocks]
figure output_setup max -to [all_outputs]
figure output_hold min -to [all_outputs]
# The worst setup and hold slack through every port: from an input, the worst path that starts there, and to an
# output, the worst path that ends there. One wrong budget shows here even where it sets no worst figure.
foreach port [get_ports *] {
  puts [format "port %s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
"""

# Timing as the final stage has it: openroad, the committed SDC and the sign-off tool's at_mean_arrival
SIGNOFF_TCL = """
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl
read_db $build_dir/6_final.odb
read_routed_libraries @CORNER@
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$design.@MODE@.sdc
set_propagated_clock [all_clocks]
"""

# Timing as chip integration has it: plain OpenSTA, the view netlist and the hand-off SDC. The flow settings
# give only the Liberty files of the corner, and the kit's message suppressions (one Liberty warning) are
# written for openroad, whose suppress_message is suppress_msg in OpenSTA.
HANDOFF_TCL = """
source flow/settings.tcl
source flow/late_settings.tcl
source flow/route_settings.tcl
proc suppress_message {tool id} { suppress_msg $id }
read_routed_libraries @CORNER@

# The view netlist holds the kit's well taps, fill and decoupling cells, which have a layout but no timing view.
# They are declared as empty modules, so that any warning left is about the rest.
set stub [open @STUB@ w]
puts $stub "// Empty modules of the kit's physical-only cells, written by scripts/check_handoff_sdc.py"
foreach lef [concat $cell_lefs $rvt_lef] {
  set stream [open $lef]
  foreach {- cell} [regexp -all -inline {MACRO (\S+)\s+CLASS CORE (?:SPACER|WELLTAP)} [read $stream]] {
    puts $stub "module $cell ();\nendmodule"
  }
  close $stream
}
close $stub
read_verilog @STUB@
read_verilog $build_dir/6_final.v
link_design $design
read_spef $build_dir/6_final.spef
read_sdc @SDC@
"""


def run(command, script_text, script, log, build_dir):
    script.write_text("# Session of scripts/check_handoff_sdc.py\n" + script_text)
    started = time.monotonic()
    try:
        result = subprocess.run(command + [str(script)], env={**os.environ, "BUILD_DIR": str(build_dir)},
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL {command[0]} took more than {TIME_LIMIT_S} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        sys.exit(f"FAIL {command[0]} ended with {result.returncode}, see {log}:\n{tail}")
    return result.stdout, time.monotonic() - started


def figures(output, log):
    found = {}
    for line in output.splitlines():
        if not line.startswith("figure "):
            continue
        words = line.split()
        if words[2:] == ["none"]:
            continue
        if len(words) != 5:
            sys.exit(f"FAIL unparsed line in {log}: {line}")
        name, slack, start, end = words[1:]
        try:
            found[name] = (float(slack), start.replace("\\", ""), end.replace("\\", ""))
        except ValueError:
            sys.exit(f"FAIL unparsed slack in {log}: {line}")
    return found


def slack_value(text):
    """A port slack as OpenSTA prints it: a number in ps, or INF where no path is constrained."""
    if text in ("INF", "inf", "1e+30", "1.0e+30"):
        return None
    value = float(text)
    return None if abs(value) >= 1e29 else value


def port_slacks(output, log):
    found = {}
    for line in output.splitlines():
        if not line.startswith("port "):
            continue
        words = line.split()
        if len(words) != 4:
            sys.exit(f"FAIL unparsed line in {log}: {line}")
        try:
            found[words[1].replace("\\", "")] = (slack_value(words[2]), slack_value(words[3]))
        except ValueError:
            sys.exit(f"FAIL unparsed slack in {log}: {line}")
    if not found:
        sys.exit(f"FAIL no port slack in {log}")
    return found


def compare_ports(signoff, handoff):
    """Failures, and the number of compared slacks with their largest difference and where it is."""
    failures = []
    signoff = {name: slacks for name, slacks in signoff.items() if name not in SUPPLY_PORTS}
    handoff = {name: slacks for name, slacks in handoff.items() if name not in SUPPLY_PORTS}
    for name in sorted(set(signoff) ^ set(handoff)):
        failures.append(f"port {name}: slack only from {'openroad' if name in signoff else 'OpenSTA'}")
    compared = 0
    largest = (0.0, "none")
    for name in sorted(set(signoff) & set(handoff)):
        for side, first, second in zip(("setup", "hold"), signoff[name], handoff[name]):
            if (first is None) != (second is None):
                failures.append(f"port {name} {side}: committed {first}, hand-off {second} (one is unconstrained)")
                continue
            if first is None:
                continue
            compared += 1
            difference = abs(first - second)
            if difference > largest[0]:
                largest = (difference, f"{name} {side}")
            if difference > TOLERANCE_PS:
                failures.append(f"port {name} {side}: committed {first:.4f}, hand-off {second:.4f}")
    return failures, compared, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build_dir", type=Path)
    parser.add_argument("mode", choices=("func", "shift"))
    parser.add_argument("corner", choices=("SS", "TT", "FF"))
    parser.add_argument("sdc", type=Path, help="hand-off SDC of that mode and corner")
    parser.add_argument("--logs", type=Path, help="log folder, by default the build folder's logs")
    options = parser.parse_args()

    build_dir = options.build_dir
    for path in (build_dir / "6_final.odb", build_dir / "6_final.v", build_dir / "6_final.spef", options.sdc,
                 Path(f"constraints/{DESIGN}.{options.mode}.sdc")):
        if not path.is_file():
            sys.exit(f"FAIL missing file {path}")
    logs = options.logs or build_dir / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    prefix = logs / f"handoff_sdc_{options.mode}_{options.corner}"

    signoff_text = SIGNOFF_TCL.replace("@CORNER@", options.corner).replace("@MODE@", options.mode) + FIGURES_TCL
    handoff_text = HANDOFF_TCL.replace("@CORNER@", options.corner).replace("@SDC@", str(options.sdc.resolve())) \
        .replace("@STUB@", f"{prefix}_physical_cells.v") + FIGURES_TCL
    signoff_output, signoff_time = run(["openroad", "-threads", "1", "-no_init", "-exit"], signoff_text,
                                       Path(f"{prefix}_signoff.tcl"), Path(f"{prefix}_signoff.log"), build_dir)
    handoff_output, handoff_time = run(["sta", "-no_init", "-no_splash", "-exit"], handoff_text,
                                       Path(f"{prefix}_handoff.tcl"), Path(f"{prefix}_handoff.log"), build_dir)

    failures = []
    warnings = [line for line in handoff_output.splitlines() if re.search(r"warning", line, re.IGNORECASE)]
    failures += [f"plain OpenSTA session: {line}" for line in warnings]
    signoff = figures(signoff_output, f"{prefix}_signoff.log")
    handoff = figures(handoff_output, f"{prefix}_handoff.log")

    print(f"{build_dir} {options.mode} {options.corner}: committed SDC in openroad ({signoff_time:.0f} s) against "
          f"{options.sdc.name} in OpenSTA ({handoff_time:.0f} s), slack in ps")
    print(f"{'figure':<14} {'committed':>10} {'hand-off':>10}  start and end")
    for name in ("setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"):
        if name not in signoff or name not in handoff:
            failures.append(f"{name}: no figure from {'openroad' if name not in signoff else 'OpenSTA'}")
            continue
        (slack_a, start_a, end_a), (slack_b, start_b, end_b) = signoff[name], handoff[name]
        print(f"{name:<14} {slack_a:>10.2f} {slack_b:>10.2f}  {start_a} -> {end_a}")
        if abs(slack_a - slack_b) > TOLERANCE_PS or (start_a, end_a) != (start_b, end_b):
            failures.append(f"{name}: committed {slack_a:.4f} {start_a} -> {end_a}, "
                            f"hand-off {slack_b:.4f} {start_b} -> {end_b}")
    signoff_ports = port_slacks(signoff_output, f"{prefix}_signoff.log")
    handoff_ports = port_slacks(handoff_output, f"{prefix}_handoff.log")
    port_failures, compared, largest = compare_ports(signoff_ports, handoff_ports)
    unconstrained = {}
    for name, slacks in signoff_ports.items():
        for side, slack in zip(("setup", "hold"), slacks):
            if name not in SUPPLY_PORTS and slack is None:
                key = re.sub(r"\[\d+\]$", "", name) + " " + side
                unconstrained[key] = unconstrained.get(key, 0) + 1
    listed = ", ".join(f"{key} ({count})" if count > 1 else key for key, count in sorted(unconstrained.items()))
    print(f"port slacks: {compared} setup and hold slacks of {len(signoff_ports) - len(SUPPLY_PORTS)} signal ports "
          f"compared, largest difference {largest[0]:.4f} ps ({largest[1]}); unconstrained in the committed timing "
          f"and left out (ports): {listed or 'none'}")
    failures += port_failures[:20]
    if len(port_failures) > 20:
        failures.append(f"{len(port_failures) - 20} more port slack differences not printed")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
