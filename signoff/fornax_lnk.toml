include = ["signoff/fornax_lnk.limits.toml", "signoff/slice.toml", "signoff/fornax_lnk_block.toml"]
design = "design.json"

# The bench's mutant runs and the layout's decks take longer on a loaded machine
patience = 3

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

# Bad inputs that the project's own checks must still catch. The layout faults edit a copy of the
# built files, so only the check runs again.
[[fault]]
name = "unreset_run"
patch = "tests/faults/unreset_run.patch"
command = "make reset-sim"
says = "RESET FAIL"
needs = ["$flow/synth/fornax_lnk.v"]

[[fault]]
name = "slvt_everywhere"
build = "make fault-slvt-everywhere"
command = "make check-slvt-as-built"
says = "slvt_share: FAIL"
needs = ["$flow/final.def"]

[[fault]]
name = "split_clock_vt"
build = "make fault-split-clock-vt"
command = "make check-skew-as-built"
says = "clock_skew: FAIL"
needs = ["$flow/final.def"]
release = true

[[fault]]
name = "cut_scan_chain"
build = "make fault-cut-scan-chain"
command = "make scan-sim"
says = "SCAN FAIL"
needs = ["$flow/results/asap7/fornax_lnk/base/6_final.v"]
release = true

[[fault]]
name = "ungated_clocks"
build = "make fault-ungated-clocks"
command = "make idle-power"
says = "idle_power: FAIL"
needs = ["$flow/results/asap7/fornax_lnk/base/6_final.v", "$flow/results/asap7/fornax_lnk/base/6_final.spef"]
release = true

[[fault]]
name = "sram_placed"
build = "make fault-sram-placed"
command = "make check-floorplan-routed-as-built"
says = "check_floorplan: FAIL"
needs = ["$flow/final.def"]
