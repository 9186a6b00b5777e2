#!/usr/bin/env python3
# Switching activity of a gate-level lopburi_bank over the bench's sustained READ traffic, as a VCD for power
import argparse
import gzip
import importlib.machinery
import importlib.util
import os
import re
import shutil
import subprocess
import sys
import time

THREADS = 4
COMPILE_TIMEOUT = 3600
RUN_TIMEOUT = 3600
WINDOW_CYCLES = 3000
# Cycles after the first READ hit of the workload returns, so that every stage of the pipeline carries a read
SETTLE_CYCLES = 200
# Share of the window's cycles that must return a READ hit at one issue a cycle
MIN_HIT_SHARE = 0.95
BENCH_FILES = ["tb/lopburi_fault_pkg.sv", "tb/lopburi_ref_pkg.sv", "tb/models/fakeram_256x64.sv",
               "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_256x32.sv", "tb/lopburi_tb.sv"]
SCOPE = "TOP.workload_activity_tb.bench.dut"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class CheckError(Exception):
    pass


def say(text):
    print(f"workload_activity: {text}", flush=True)


# The kit's models and the flop and clock gate models are the scan shift check's own.
def shift_check_module():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_sim")
    loader = importlib.machinery.SourceFileLoader("scan_shift_sim", path)
    spec = importlib.util.spec_from_loader("scan_shift_sim", loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def netlist_masters(path):
    """Each master of the netlist's top module with whether some instance of it connects a pin."""
    masters = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            connected = not re.match(r"\s*\)\s*;", match.group(3))
            masters[match.group(1)] = masters.get(match.group(1), False) or connected
    if not masters:
        raise CheckError(f"{path}: no cell instance found")
    return masters


def build_models(masters, kit_dir, path):
    shift = shift_check_module()
    kit = shift.kit_modules(kit_dir)
    texts = []
    empty = []
    for cell in sorted(masters):
        if cell.startswith("fakeram"):
            continue
        base = shift.FLAVOUR.match(cell)
        text = None
        if base:
            for pattern, template in shift.OWN_MODELS:
                if pattern.match(base.group(1)):
                    text = template.format(name=cell)
                    break
            if text is None and base.group(1) in kit:
                kit_name, kit_text = kit[base.group(1)]
                text = kit_text.replace(kit_name, cell, 1) + "\n"
        if text is None and not masters[cell]:
            text = f"module {cell};\nendmodule\n"
            empty.append(cell)
        if text is None:
            raise CheckError(f"cell models: no model for {cell}")
        texts.append(text)
    with open(path, "w") as handle:
        handle.write("".join(texts))
    return empty


WRAPPER = """`timescale 1ns / 1ps
module workload_activity_tb;
  import "DPI-C" function void activity_trace(input int on);

  lopburi_tb bench ();

  longint hits_at_open;

  // The bench drives a fixed pattern on scan_in. Power is measured with every scan input at 0.
  initial begin
    force bench.scan_in = '0;
    force bench.scan_en = 1'b0;
  end

  initial begin
    wait (bench.measure_reads && bench.first_read_cycle >= 0);
    repeat ({settle}) @(posedge bench.clk);
    hits_at_open = bench.read_hits_returned;
    $display("ACTIVITY open at %0t ps, cycle %0d", $time, bench.cycle);
    activity_trace(1);
    repeat ({cycles}) @(posedge bench.clk);
    activity_trace(0);
    $display("ACTIVITY close at %0t ps, cycle %0d, %0d READ hits returned, measuring %0d", $time, bench.cycle,
             bench.read_hits_returned - hits_at_open, bench.measure_reads);
  end
endmodule
"""

# The trace is opened and closed around the window from here, because the simulator's VCD writer ignores $dumpoff
# and $dumpon and the scope given to $dumpvars.
MAIN = """#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vworkload_activity_tb.h"

static int wanted = 0;

extern "C" void activity_trace(int on) { wanted = on; }

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vworkload_activity_tb> top{new Vworkload_activity_tb{context.get()}};
  std::string path = "activity.vcd";
  const char* plusarg = context->commandArgsPlusMatch("activity_vcd=");
  if (plusarg[0]) path = std::string(plusarg).substr(std::string("+activity_vcd=").size());
  VerilatedVcdC* trace = nullptr;
  bool traced = false;
  while (!context->gotFinish()) {
    top->eval();
    if (wanted && !trace && !traced) {
      trace = new VerilatedVcdC;
      top->trace(trace, 99);
      trace->dumpvars(2, "{scope}");
      trace->open(path.c_str());
    }
    if (trace) {
      trace->dump(context->time());
      if (!wanted) {
        trace->close();
        delete trace;
        trace = nullptr;
        traced = true;
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  if (trace) {
    trace->close();
    delete trace;
  }
  top->final();
  return 0;
}
"""


def write_netlist(odb, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
    log_path = os.path.join(work, "write_netlist.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-threads", str(THREADS), "-no_init", "-exit", script],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError(f"openroad could not write the netlist of {odb}, see {log_path}")


def run(arguments):
    started = time.time()
    for tool in ("verilator", "gzip"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set")
    kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    # Netlist
    if arguments.odb:
        if not os.path.isfile(arguments.odb):
            raise CheckError(f"database {arguments.odb} not found")
        if shutil.which("openroad") is None:
            raise CheckError("openroad not found")
        netlist = os.path.join(work, "netlist.v")
        say(f"writing the netlist of {arguments.odb}")
        write_netlist(arguments.odb, netlist, work)
    else:
        netlist = arguments.netlist
        if not netlist or not os.path.isfile(netlist):
            raise CheckError(f"netlist {netlist} not found")
    masters = netlist_masters(netlist)
    say(f"{netlist}: {len(masters)} masters")
    models = os.path.join(work, "cells.v")
    empty = build_models(masters, kit_dir, models)
    if empty:
        say(f"cells without pins, modelled empty: {' '.join(empty)}")

    # Build
    wrapper = os.path.join(work, "workload_activity_tb.sv")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER.format(settle=arguments.settle, cycles=arguments.cycles))
    main_file = os.path.join(work, "workload_activity_main.cpp")
    with open(main_file, "w") as handle:
        handle.write(MAIN.replace("{scope}", SCOPE))
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace", "--trace-max-array", "64",
               "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "+define+LOPBURI_LANES=4", "--top-module", "workload_activity_tb", "--Mdir", build,
               "-o", "workload_activity_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               "-Wno-COMBDLY", models, netlist] + BENCH_FILES + [wrapper, os.path.abspath(main_file)]
    say(f"verilating and compiling ({THREADS} threads)")
    log_path = os.path.join(work, "build.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=COMPILE_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"verilator timed out after {COMPILE_TIMEOUT} s, see {log_path}")
    binary = os.path.join(build, "workload_activity_tb")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CheckError(f"verilator failed (exit {result.returncode}), see {log_path}")
    built = time.time()
    say(f"built in {built - started:.0f} s")

    # Workload
    vcd = os.path.join(work, "activity.vcd")
    for stale in (vcd, vcd + ".gz"):
        if os.path.exists(stale):
            os.remove(stale)
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([binary, "+test=workload", "+period_ns=0.909", f"+activity_vcd={vcd}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the workload timed out after {RUN_TIMEOUT} s, see {log_path}")
    with open(log_path) as handle:
        text = handle.read()
    say(f"workload ran in {time.time() - built:.0f} s (exit {result.returncode})")
    for line in text.splitlines():
        if line.startswith(("ACTIVITY", "workload READ hits", "BENCH", "FIGURE", "ERROR")):
            say(line)

    # Checks on the run and its window
    failed = []
    if result.returncode != 0 or not re.search(r"^BENCH PASS$", text, re.M):
        failed.append("the bench did not pass")
    opened = re.search(r"^ACTIVITY open at (\d+) ps, cycle (\d+)", text, re.M)
    closed = re.search(r"^ACTIVITY close at (\d+) ps, cycle (\d+), (\d+) READ hits returned, measuring (\d)", text,
                       re.M)
    if not opened or not closed:
        failed.append("the activity window did not open and close")
    else:
        cycles = int(closed.group(2)) - int(opened.group(2))
        hits = int(closed.group(3))
        say(f"window {int(opened.group(1)) / 1e3:.1f} to {int(closed.group(1)) / 1e3:.1f} ns, {cycles} cycles,"
            f" {hits} READ hits returned")
        if closed.group(4) != "1":
            failed.append("the window ended after the READ stream")
        if hits < MIN_HIT_SHARE * arguments.cycles:
            failed.append(f"{hits} READ hits in {arguments.cycles} cycles is not sustained traffic")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        failed.append("no activity was written")
    if failed:
        for reason in failed:
            say(f"FAIL {reason}")
        return 1

    # Compress the dump, which the power analysis reads as it is
    size = os.path.getsize(vcd)
    with open(vcd, "rb") as source, gzip.open(vcd + ".gz", "wb", compresslevel=3) as target:
        shutil.copyfileobj(source, target, 1 << 24)
    os.remove(vcd)
    say(f"activity {vcd}.gz ({size / 1e6:.0f} MB before compression), scope {SCOPE.replace('.', '/')}")
    say(f"run time {time.time() - started:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Workload activity of a gate-level lopburi_bank")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist")
    source.add_argument("--odb", help="database whose netlist is written and simulated")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--cycles", type=int, default=WINDOW_CYCLES, help="cycles in the activity window")
    parser.add_argument("--settle", type=int, default=SETTLE_CYCLES,
                        help="cycles from the first READ hit returned to the window")
    arguments = parser.parse_args()
    try:
        sys.exit(run(arguments))
    except (CheckError, OSError) as error:
        say(f"ERROR {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
