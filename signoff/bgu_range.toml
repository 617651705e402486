include = ["signoff/bgu_range.limits.toml", "signoff/bgu_common.toml"]

# Release 1.2 is release 1.0's routed database with the output range added by
# a functional ECO (flow variant range). Its design description and reference
# netlist are those of the patched copy under build/range.
[vars]
work = "build/flow"
variant = "range"
final = "6_final"
design = "build/range/source/design.json"
synth = "build/range/synth/results/asap7/bgu/base/1_2_yosys.v"

# The start is release 1.0's final database (run R17's), which make rebuilds
# from release 1.0's sources before the ECO.
[frozen]
start = "$work/results/asap7/bgu/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "filler and decap cells, all named FILLER_ by the filler placement, are removed where the ECO places its cells and put back around them; no other cell of release 1.0 moves or goes"
