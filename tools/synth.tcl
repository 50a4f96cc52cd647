# Synthesis of fornax_lnk with gatesyn, at the slow corner, for the layout flow.
# Run by tools/tools.mk: gatesyn tools/synth.tcl OUT_DIR

set out_dir [lindex $argv 0]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow corner; the SRAM's view comes last because the first sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# Cells the layout must not get. DFFHQx4 has no scan twin, and the rest follow the platform.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and polarity, so that sign-off pairs them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(DESIGN_NAME) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
write_netlist $out_dir/$::env(DESIGN_NAME).v
write_reference $out_dir/reference.v
