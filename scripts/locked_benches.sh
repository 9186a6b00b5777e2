#!/usr/bin/env bash
# The two-lane bank's review and cover benches on the four-lane RTL, each run as sign-off runs a bench
set -uo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/lopburi_bank_lanes4/locked_benches}
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/lopburi_bank_lanes4.json"))["files"]))')
models="tb/lopburi_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv"
failed=0
rm -rf "$work"
mkdir -p "$work"

# bench top, its own files, then its runs, one top a line
benches=$(python3 - <<'PY'
import tomllib
config = tomllib.load(open("signoff/lopburi_bank.toml", "rb"))
for bench in config["extra_bench"]:
    files = [f for f in bench["files"] if f.endswith(("_tb.sv", "ref_pkg.sv"))]
    print(bench["top"], ",".join(files), "|".join(bench["plusargs"]))
PY
) || { echo "FAIL cannot read the benches of signoff/lopburi_bank.toml"; exit 1; }

while read -r top files runs; do
  dir=$work/$top
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 +define+LOPBURI_LANES=4 --top-module "$top" \
      --Mdir "$dir/obj" -o sim $rtl $models ${files//,/ } > "$dir/build.log" 2>&1; then
    echo "FAIL $top: does not build at LANES = 4: $(grep -m1 '%Error' "$dir/build.log")"
    failed=1
    continue
  fi
  IFS='|' read -ra args <<< "$runs"
  for plusargs in "${args[@]}"; do
    log=$dir/$(echo "$plusargs" | tr -c 'a-z0-9_\n' '_').log
    timeout 600 "$dir/obj/sim" $plusargs +period_ns=0.909 > "$log" 2>&1
    if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "PASS $top $plusargs"
    else
      echo "FAIL $top $plusargs: $(grep -m1 -E 'ERROR|BENCH FAIL|Assertion' "$log")"
      failed=1
    fi
  done
done <<< "$benches"

exit $failed
