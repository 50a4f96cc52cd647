include = ["signoff/fornax_lnk.limits.toml", "signoff/slice.toml"]
design = "design.json"

# The layout flow's folder; another build is judged with -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/fornax_lnk.v"
def = "$flow/results/asap7/fornax_lnk/base/6_final.def"
gds = "$flow/results/asap7/fornax_lnk/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power comes from the workload run with the ring clock at its signed-off 10 ns
[power]
workload = "test=workload +ring_ns=10"
