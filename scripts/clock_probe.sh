#!/usr/bin/env bash
# Clock period and clock stop probes of the APB crossing, zero-delay Verilator runs at both lane counts
#
# Usage: scripts/clock_probe.sh
# CLOCK_PROBE_LANES picks the lane counts (default "2 4"). CLOCK_PROBE_EXPECT="name=outcome ..." replaces the
# expected outcome of the named probes, which is how the script is shown to fail on a wrong expectation.
set -u
cd "$(dirname "$0")/.."

work=build/clock_probe
lanes_list=${CLOCK_PROBE_LANES:-2 4}
bench=tb/clock_probe/clock_window_tb.sv
models="tb/lopburi_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv"
started=$(date +%s)

if ! command -v verilator > /dev/null; then
  echo "clock_probe: verilator not found" >&2
  exit 2
fi
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ $? -ne 0 ] || [ -z "$rtl" ]; then
  echo "clock_probe: cannot read the file list from design.json" >&2
  exit 2
fi
for file in $rtl $models $bench; do
  if [ ! -f "$file" ]; then
    echo "clock_probe: missing $file" >&2
    exit 2
  fi
done

# probes: name, expected outcome, plusargs
# An expected failure lists the failed checks the bench must report, and no others. k is the number of clk edges
# at which rst_n is low and L the number of pclk edges at which presetn is low. In zero-delay simulation the pclk
# limit is 2 T_pclk < (255 + k) T_clk and the clk limit 3 T_clk < (18 + L) T_pclk. An access in flight across a
# core reset fails only once T_pclk exceeds (257 + k) T_clk. With each synchroniser one edge late the limits are
# 3 T_pclk < (254 + k) T_clk and 4 T_clk < (17 + L) T_pclk, and the bounds of the integration notes (pclk at most
# 80 clk periods, clk at most four pclk periods, k and L at least 2) lie inside them; pclk_80_clk and clk_20ns run
# at those bounds. In the restart probes pclk restarts 1000 ps before core_up rises,
# and in the clkwindow probes times count from the pclk edge at which apb_up falls.
probes=$(cat <<'LIST'
pclk_80_clk          pass                       +scenario=start +clk_ps=909 +pclk_ps=72720  +low_edges=2 +margin_ps=1
pclk_k2_inside       pass                       +scenario=start +clk_ps=909 +pclk_ps=116806 +low_edges=2 +margin_ps=1
pclk_k2_outside      fail:probe_write_applied   +scenario=start +clk_ps=909 +pclk_ps=116807 +low_edges=2 +margin_ps=1
pclk_k20_inside      pass                       +scenario=start +clk_ps=909 +pclk_ps=124987 +low_edges=20 +margin_ps=1
pclk_k20_outside     fail:probe_write_applied   +scenario=start +clk_ps=909 +pclk_ps=124988 +low_edges=20 +margin_ps=1
inflight_inside      pass                       +scenario=inflight +clk_ps=909 +pclk_ps=235432 +low_edges=2 +margin_ps=1
inflight_outside     fail:pslverr_missing       +scenario=inflight +clk_ps=909 +pclk_ps=235433 +low_edges=2 +margin_ps=1
clk_20ns             pass                       +scenario=apbreset +clk_ps=20000 +pclk_ps=5000 +low_edges=2 +margin_ps=1
clk_l2_inside        pass                       +scenario=apbreset +clk_ps=33333 +pclk_ps=5000 +low_edges=2 +margin_ps=1
clk_l2_outside       fail:replay                +scenario=apbreset +clk_ps=33334 +pclk_ps=5000 +low_edges=2 +margin_ps=1
clk_l5_inside        pass                       +scenario=apbreset +clk_ps=38333 +pclk_ps=5000 +low_edges=5 +margin_ps=1
clk_l5_outside       fail:replay                +scenario=apbreset +clk_ps=38334 +pclk_ps=5000 +low_edges=5 +margin_ps=1
restart_write_edge3  pass                       +scenario=pclkrestart +low_edges=2 +restart_ps=234431 +access=wr_ctrl +start_edge=3
restart_write_edge2  fail:probe_write_applied   +scenario=pclkrestart +low_edges=2 +restart_ps=234431 +access=wr_ctrl +start_edge=2
restart_write_edge1  fail:probe_write_applied   +scenario=pclkrestart +low_edges=2 +restart_ps=234431 +access=wr_ctrl +start_edge=1
restart_read_edge1   pass                       +scenario=pclkrestart +low_edges=2 +restart_ps=234431 +access=rd_ctrl +start_edge=1
stopped_l2_inside    pass                       +scenario=clkwindow +low_edges=2 +clk_resume_ps=165001
stopped_l2_outside   fail:replay                +scenario=clkwindow +low_edges=2 +clk_resume_ps=165000
stopped_l5_inside    pass                       +scenario=clkwindow +low_edges=5 +clk_resume_ps=180001
stopped_l5_outside   fail:replay                +scenario=clkwindow +low_edges=5 +clk_resume_ps=180000
running_3_cycles     pass                       +scenario=clkwindow +low_edges=2 +clk_stop_ps=2727 +clk_resume_ps=130000
running_3_edges      pass                       +scenario=clkwindow +low_edges=2 +clk_stop_edges=3 +clk_resume_ps=130000
running_2_edges      fail:replay                +scenario=clkwindow +low_edges=2 +clk_stop_edges=2 +clk_resume_ps=130000
LIST
)

# expectation overrides
declare -A override=()
for item in ${CLOCK_PROBE_EXPECT:-}; do
  override[${item%%=*}]=${item#*=}
done

# build
status=0
for lanes in $lanes_list; do
  if [ "$lanes" != 2 ] && [ "$lanes" != 4 ]; then
    echo "clock_probe: LANES is 2 or 4, not $lanes" >&2
    exit 2
  fi
  mkdir -p "$work/lanes$lanes"
  rm -f "$work/lanes$lanes/obj/sim"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 +define+LOPBURI_LANES="$lanes" \
      --top-module clock_window_tb --Mdir "$work/lanes$lanes/obj" -o sim $rtl $models $bench \
      > "$work/lanes$lanes/build.log" 2>&1; then
    echo "FAIL build at LANES = $lanes: $(grep -m1 '%Error' "$work/lanes$lanes/build.log")"
    status=1
  fi
done

# runs
printf '%-20s %-5s %-26s %-26s %s\n' probe lanes expected seen parameters
passed=0
total=0
while read -r name expect args; do
  [ -n "$name" ] || continue
  expect=${override[$name]:-$expect}
  for lanes in $lanes_list; do
    total=$((total + 1))
    log=$work/lanes$lanes/$name.log
    sim=$work/lanes$lanes/obj/sim
    if [ -x "$sim" ]; then
      timeout 300 "$sim" $args +lanes="$lanes" > "$log" 2>&1
      code=$?
    else
      echo "no simulator" > "$log"
      code=127
    fi

    # exactly one verdict line, from a run that ended by itself
    verdicts=$(grep -c '^PROBE ' "$log")
    line=$(grep -m1 '^PROBE ' "$log")
    if [ "$code" -ne 0 ] || [ "$verdicts" -ne 1 ]; then
      seen="broken(exit=$code,verdicts=$verdicts)"
    elif [[ $line =~ ^PROBE\ PASS\ \([0-9]+\ checks\)$ ]]; then
      seen=pass
    elif [[ $line =~ ^PROBE\ FAIL\ ([a-z_,]+)\ \([0-9]+\ of\ [0-9]+\ checks\ failed\)$ ]]; then
      seen=fail:${BASH_REMATCH[1]}
    else
      seen="broken(${line:-no verdict})"
    fi

    if [ "$seen" = "$expect" ]; then
      passed=$((passed + 1))
      mark=""
    else
      mark="  <- UNEXPECTED"
      status=1
    fi
    printf '%-20s %-5s %-26s %-26s %s%s\n' "$name" "$lanes" "$expect" "$seen" "$args" "$mark"
  done
done <<< "$probes"

# summary
for name in "${!override[@]}"; do
  if ! grep -q "^$name " <<< "$probes"; then
    echo "clock_probe: CLOCK_PROBE_EXPECT names no probe $name"
    status=1
  fi
done
elapsed=$(( $(date +%s) - started ))
if [ "$status" -eq 0 ] && [ "$total" -gt 0 ]; then
  echo "CLOCK PROBE PASS: $passed of $total runs as expected at LANES = ${lanes_list// /, } (${elapsed} s)"
  exit 0
fi
echo "CLOCK PROBE FAIL: $passed of $total runs as expected at LANES = ${lanes_list// /, } (${elapsed} s)"
exit 1
