include = ["signoff/bgu_fast.limits.toml", "signoff/bgu_common.toml"]

# Release 1.3 is release 1.0's netlist, outline and pins closed at the
# 1.15 GHz grade. Its design description is release 1.0's with the core
# clock at 0.870 ns, made by make under build/fast.
[vars]
work = "build/flow-fast"
variant = "base"
final = "6_final"
clk_period = "870"                 # core period in ps, given to the constraints
design = "build/fast/design.json"
synth = "$work/results/asap7/bgu/base/1_2_yosys.v"
