#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "reset release: $1"
  echo "reset release check: FAIL"
  exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
source "$project/scripts/rtl_sources.sh"
require_vars FLOW_HOME RELEASE_RTL RELEASE_WORK
work=$RELEASE_WORK
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
cd "$project" || fail "cannot enter $project"

# SOURCES
# RELEASE_RTL may name a copy of the RTL with a fault of tests/cases/faults
# applied, on which the check must fail.
collect_sources "$RELEASE_RTL"

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
  -j 3 --Mdir "$work/obj" --top-module reset_release_tb -o reset_release \
  "$project/tb/reset_release_tb.sv" "$project/tb/bgu_tb.sv" "${sources[@]}" \
  "$project/tb/models/fakeram_256x128.v" "$project/tb/models/fakeram7_2048x39.v" "$cell_models" \
  > "$work/build.log" 2>&1 || fail "Verilator cannot build the bench, see $work/build.log"

# RUNS
# The core reset test resets the core four times: with both resets, in the
# low-resolution pass, just after START and in the slice pass.
releases=4
status=0
for order in ports_first ports_last; do
  log=$work/$order.log
  timeout 120 "$work/obj/reset_release" +test=core_reset +release=$order +period_ns=0.943 > "$log" 2>&1
  code=$?
  grep -E '^(reset release|BENCH FAIL)' "$log"
  seen=$(grep -c '^reset release' "$log")
  if [ $code -ne 0 ]; then
    echo "$order: the simulation stopped with $code, see $log"
    status=1
  elif grep -q 'BENCH FAIL' "$log" || [ "$(grep '^BENCH' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "$order: FAIL"
    status=1
  elif [ "$seen" -ne $releases ]; then
    echo "$order: $seen skewed releases, expected $releases"
    status=1
  else
    echo "$order: PASS"
  fi
done

# VERDICT
[ $status -eq 0 ] || fail "a release order failed"
echo "reset release check: both release orders pass: PASS"
