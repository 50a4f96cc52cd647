include = ["signoff/fornax_lnk8_c.limits.toml", "signoff/slice.toml", "signoff/fornax_lnk8_block.toml"]
design = "design8.json"

# Stepping C of the derivative: the timing ECO on the routed derivative for the 1.15 GHz grade,
# signed off under its own limits at 869 ps
patience = 3

[vars]
base = "build/flow8"
flow = "build/flow8_c"

[files]
synth = "$base/synth/fornax_lnk8.v"
def = "$flow/results/asap7/fornax_lnk8/base/6_final.def"
gds = "$flow/results/asap7/fornax_lnk8/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload +period_ns=0.869 +ring_ns=10"

# Stepping B's rules: only sizes, Vt flavours, buffers and places may change, within 3% of the
# instances
[frozen]
start = "$base/results/asap7/fornax_lnk8/base/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "stepping C keeps the derivative's netlist function, macro placement, pins, power grid, clock gates and clock tree"

[[goal]]
figure = "eco_instances_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3
