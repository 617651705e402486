# Sourced by the RTL simulation checks, which define fail and project.

require_vars() {
  local name
  for name in "$@"; do
    [ -n "${!name:-}" ] || fail "$name is not set"
  done
}

# The RTL files are those of design.json, taken from the folder given, and
# the clock gate cell comes from the kit's own four-state model.
collect_sources() {
  local folder=$1 files file
  files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name.split("/")[-1])
' "$project/design.json") || fail "cannot read design.json"
  sources=()
  for file in $files; do
    [ -f "$folder/$file" ] || fail "no $folder/$file"
    sources+=("$folder/$file")
  done
  cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  [ -f "$cell_models" ] || fail "no $cell_models"
}
