include = ["signoff/bgu.limits.toml", "signoff/bgu_common.toml"]

# The flow's work folder, variant and final database; another run's folder,
# the ECO variant or an earlier stage is named with -D work=..., -D
# variant=eco or -D final=...
[vars]
work = "build/flow"
variant = "base"
final = "6_final"
clk_period = "943"                 # core period in ps, given to the constraints
design = "design.json"
synth = "$work/results/asap7/bgu/base/1_2_yosys.v"
