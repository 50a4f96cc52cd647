include = "signoff/fornax_lnk.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/fornax_lnk/base/1_synth.v"
def = "build/flow/results/asap7/fornax_lnk/base/6_final.def"
gds = "build/flow/results/asap7/fornax_lnk/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
