include = "signoff/bgu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/bgu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bgu/base/6_final.odb"
gds = "build/flow/results/asap7/bgu/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["constraints/bgu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgu_shift.sdc"]

[power]
workload = "test=workload"
