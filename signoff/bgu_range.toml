include = ["signoff/bgu_range.limits.toml", "signoff/bgu_common.toml"]

# Release 1.2 is release 1.0's routed database with the output range added by
# a functional ECO (flow variant range). Its design description and reference
# netlist are those of the patched copy under build/range.
[vars]
work = "build/flow"
variant = "range"
final = "6_final"
clk_period = "943"                 # core period in ps, given to the constraints
design = "build/range/source/design.json"
synth = "build/range/synth/results/asap7/bgu/base/1_2_yosys.v"

# The start is release 1.0's final database (run R17's), which make rebuilds
# from release 1.0's sources before the ECO. The check does not count filler
# and decap cells, so the ones the ECO removes and puts back need no entry.
[frozen]
start = "$work/results/asap7/bgu/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# GOALS OF THE ECO
# Derived in the ECO plan record (R25) from the scripts' own counts.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"     # 665 functional cells and up to 135 buffers of the timing ECO
max = 800

[[goal]]
figure = "nets_rerouted"   # 1,933 of the functional ECO and up to 670 of the timing ECO
max = 2600
