#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "reset x-check: $1"
  echo "check-xprop: FAIL"
  exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
source "$project/scripts/rtl_sources.sh"
require_vars FLOW_HOME XPROP_RTL XPROP_WORK
work=$XPROP_WORK
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# SOURCES
collect_sources "$XPROP_RTL"

# SIMULATION
# XPROP_TB names a patched copy of the bench folder, for a release whose
# registers differ from release 1.0's.
bench=${XPROP_TB:-$project/tb}
iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb "$bench/reset_xcheck_tb.sv" "${sources[@]}" \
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
