include = ["signoff/fornax_lnk8.limits.toml", "signoff/slice.toml", "signoff/fornax_lnk8_block.toml"]
design = "design8.json"

# The bench's mutant runs and the layout's decks take longer on a loaded machine
patience = 3

# The layout flow's folder; another build is judged with -D flow=build/NAME
[vars]
flow = "build/flow8"

[files]
synth = "$flow/synth/fornax_lnk8.v"
def = "$flow/results/asap7/fornax_lnk8/base/6_final.def"
gds = "$flow/results/asap7/fornax_lnk8/base/6_final.gds"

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
command = "make BLOCK=fornax_lnk8 reset-sim"
says = "RESET FAIL"
needs = ["$flow/synth/fornax_lnk8.v"]

[[fault]]
name = "slvt_everywhere"
build = "make BLOCK=fornax_lnk8 fault-slvt-everywhere"
command = "make BLOCK=fornax_lnk8 check-slvt-as-built"
says = "slvt_share: FAIL"
needs = ["$flow/final.def"]

[[fault]]
name = "split_clock_vt"
build = "make BLOCK=fornax_lnk8 fault-split-clock-vt"
command = "make BLOCK=fornax_lnk8 check-skew-as-built"
says = "clock_skew: FAIL"
needs = ["$flow/final.def"]
release = true

[[fault]]
name = "cut_scan_chain"
build = "make BLOCK=fornax_lnk8 fault-cut-scan-chain"
command = "make BLOCK=fornax_lnk8 scan-sim"
says = "SCAN FAIL"
needs = ["$flow/results/asap7/fornax_lnk8/base/6_final.v"]
release = true

[[fault]]
name = "ungated_clocks"
build = "make BLOCK=fornax_lnk8 fault-ungated-clocks"
command = "make BLOCK=fornax_lnk8 idle-power"
says = "idle_power: FAIL"
needs = ["$flow/results/asap7/fornax_lnk8/base/6_final.v", "$flow/results/asap7/fornax_lnk8/base/6_final.spef"]
release = true

[[fault]]
name = "base_outline"
build = "make BLOCK=fornax_lnk8 fault-base-outline"
command = "make BLOCK=fornax_lnk8 check-floorplan-as-built"
says = "check_floorplan: FAIL"
needs = ["$flow/place.def"]

[[fault]]
name = "sram_placed"
build = "make BLOCK=fornax_lnk8 fault-sram-placed"
command = "make BLOCK=fornax_lnk8 check-floorplan-routed-as-built"
says = "check_floorplan: FAIL"
needs = ["$flow/final.def"]
