#!/usr/bin/env bash
set -euo pipefail
trap 'echo "check-scan-shift: FAIL"' ERR

fail() {
  echo "scan shift: $1"
  echo "check-scan-shift: FAIL"
  exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
for name in FLOW_HOME SCAN_ODB SCAN_REPORT SCAN_WORK; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
platform=$FLOW_HOME/platforms/asap7
work=$SCAN_WORK
odb=$SCAN_ODB
report=$SCAN_REPORT

for file in "$odb" "$report"; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work"

# NETLIST
{
  echo "read_db $odb"
  for edit in ${SCAN_EDITS:-}; do
    echo "source $edit"
  done
  echo "write_verilog $work/netlist.v"
} > "$work/write_netlist.tcl"
openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $work/write_netlist.log"

# CELL MODELS
liberty=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*) || fail "no Liberty files in $platform"
python3 "$project/scripts/liberty_cells.py" --netlist "$work/netlist.v" --out "$work/cells.v" \
  --skip fakeram_256x128 --skip fakeram7_2048x39 $liberty \
  || fail "no cell models"

# SIMULATION
# Every chain shifts for its report length plus the overlap that the judge needs.
longest=$(awk 'NR > 1 && $3 ~ /^[0-9]+$/ && $3 > longest { longest = $3 } END { print longest + 0 }' "$report")
[ "$longest" -gt 0 ] || fail "no chain lengths in $report"
cycles=$((longest + 300))

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$project/tb/scan_shift_tb.sv" \
  "$work/netlist.v" "$work/cells.v" "$project/tb/models/fakeram_256x128.v" "$project/tb/models/fakeram7_2048x39.v" \
  > "$work/compile.log" 2>&1 \
  || fail "the netlist does not compile, see $work/compile.log"
vvp -n "$work/scan_shift.vvp" +cycles=$cycles +samples="$work/samples.txt" > "$work/simulation.log" 2>&1 \
  || fail "the simulation stopped, see $work/simulation.log"
grep -q "cycles shifted" "$work/simulation.log" || fail "the simulation did not finish, see $work/simulation.log"

# VERDICT
exec python3 "$project/scripts/scan_shift_check.py" --samples "$work/samples.txt" --report "$report" \
  --netlist "$work/netlist.v"
