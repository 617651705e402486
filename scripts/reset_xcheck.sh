#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "reset x-check: $1"
  echo "check-xprop: FAIL"
  exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
for name in FLOW_HOME XPROP_RTL XPROP_WORK; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
work=$XPROP_WORK
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# SOURCES
# The RTL files are those of design.json, taken from XPROP_RTL. The clock
# gate cell comes from the kit's own four-state model.
files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name.split("/")[-1])
' "$project/design.json") || fail "cannot read design.json"
sources=()
for file in $files; do
  [ -f "$XPROP_RTL/$file" ] || fail "no $XPROP_RTL/$file"
  sources+=("$XPROP_RTL/$file")
done
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_models" ] || fail "no $cell_models"

# SIMULATION
iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb "$project/tb/reset_xcheck_tb.sv" "${sources[@]}" \
  "$project/tb/models/fakeram_256x128.v" "$project/tb/models/fakeram7_2048x39.v" "$cell_models" \
  > "$work/compile.log" 2>&1
status=$?
grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' "$work/compile.log"
[ $status -eq 0 ] || fail "Icarus cannot build the RTL, see $work/compile.log"

vvp -n "$work/reset_xcheck.vvp" > "$work/simulation.log" 2>&1
status=$?
grep '^reset_xcheck_tb' "$work/simulation.log"
[ $status -eq 0 ] || fail "the simulation stopped, see $work/simulation.log"

# VERDICT
verdict=$(grep '^reset_xcheck_tb' "$work/simulation.log" | tail -n 1)
if [ "$verdict" = "reset_xcheck_tb: PASS" ]; then
  echo "check-xprop: no single-bit output unknown after reset: PASS"
else
  echo "check-xprop: FAIL"
  exit 1
fi
