#!/bin/bash
# Four-state RTL simulation (Icarus) from unknown macro contents
#
# Usage: [LANES=4] scripts/four_state_sim.sh [--broken-model data|tag|map]
# --broken-model runs the same check with that macro model returning unknown read data, and the check must then
# fail. With the data model it fails on the clean-result and rsp_data checks, not on an unknown control output.
set -u
cd "$(dirname "$0")/.."

# LANES=4 builds the four-lane bank by its define
lanes=${LANES:-2}
defines=""
work=build/four_state
if [ "$lanes" = 4 ]; then
  defines="-DLOPBURI_LANES=4"
  work=build/four_state_lanes4
elif [ "$lanes" != 2 ]; then
  echo "four_state_sim: LANES is 2 or 4" >&2
  exit 2
fi
mkdir -p "$work"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "four_state_sim: iverilog or vvp not found" >&2
  exit 2
fi

data_model=tb/models/fakeram_256x64.sv
tag_model=tb/models/fakeram7_64x256.sv
map_model=tb/models/fakeram7_256x32.sv
if [ $# -eq 2 ] && [ "$1" = "--broken-model" ]; then
  case "$2" in
    data) original=$data_model ;;
    tag) original=$tag_model ;;
    map) original=$map_model ;;
    *) echo "four_state_sim: unknown model $2" >&2; exit 2 ;;
  esac
  broken=$work/broken_$(basename "$original")
  sed -e 's/rd_out <= mem\[addr_in\] ^ [a-z_]*(.*);/rd_out <= '"'"'x;/' "$original" > "$broken"
  if cmp -s "$original" "$broken"; then
    echo "four_state_sim: could not make the broken model" >&2
    exit 2
  fi
  case "$2" in
    data) data_model=$broken ;;
    tag) tag_model=$broken ;;
    map) map_model=$broken ;;
  esac
elif [ $# -ne 0 ]; then
  echo "four_state_sim: unknown arguments $*" >&2
  exit 2
fi

# the RTL as the design description lists it, in its order
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ $? -ne 0 ] || [ -z "$rtl_files" ]; then
  echo "four_state_sim: cannot read the file list from design.json" >&2
  exit 2
fi

iverilog -g2012 $defines -o "$work/sim.vvp" -s lopburi_tb_four_state $rtl_files \
  tb/lopburi_fault_pkg.sv "$data_model" "$tag_model" "$map_model" \
  tb/lopburi_tb_four_state.sv > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$work/compile.log"
  echo "four_state_sim: iverilog failed" >&2
  exit 1
fi

timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"

# In a four-state simulator an if statement takes its else branch on an unknown condition, so the decode turns
# unknown symbols into a known result of 3 and known events.
if [ "${2:-}" = "data" ] && grep -q '^four-state summary: 0 unknown control outputs, [1-9]' "$work/sim.log"; then
  echo "four_state_sim: note: the unknown data symbols made no control output unknown. The decode resolves an"
  echo "four_state_sim: note: unknown error flag through if statements, which take their else branch in simulation,"
  echo "four_state_sim: note: so the reads come back known and uncorrectable with unknown rsp_data. This is the"
  echo "four_state_sim: note: simulator's optimism about unknown conditions, not masking by the design."
fi
if [ $status -ne 0 ] || ! tail -n 5 "$work/sim.log" | grep -q '^FOUR-STATE PASS$'; then
  echo "four_state_sim: FAIL" >&2
  exit 1
fi
echo "four_state_sim: PASS"
