# Fornax-LNK functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# The flow sets CLK_CORE_PERIOD_PS to 943 to repair with a margin; sign-off uses the default.
if {[info exists ::env(CLK_CORE_PERIOD_PS)] && $::env(CLK_CORE_PERIOD_PS) ne ""} {
    set core_period $::env(CLK_CORE_PERIOD_PS)
} else {
    set core_period 980.0
}
set ring_period 10000.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan shift is off in this mode, so the scan enable is a constant 0.
set_case_analysis 0 [get_ports scan_en]

# Board
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# clk_core
set core_edge [at_mean_arrival clk_core]

# Pixel stream, north
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_last}]
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports pix_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_ready]

# Tracks, south
set track_outputs [get_ports {trk_data[*] trk_valid}]
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] $track_outputs
set_output_delay {*}$core_edge -min 0.0 $track_outputs

# Halo tracks, west and east
set halo_inputs [get_ports {halo_w_in_* halo_e_in_*}]
set halo_outputs [get_ports {halo_w_out_* halo_e_out_*}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $halo_inputs
set_input_delay {*}$core_edge -min 0.0 $halo_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $halo_outputs
set_output_delay {*}$core_edge -min 0.0 $halo_outputs

# Scan ports, idle in this mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# clk_ring
set ring_edge [at_mean_arrival clk_ring]

# Configuration ring, south-west
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Resets, asynchronous, so they have no input delay
set reset_inputs [get_ports {rst_core_n rst_ring_n}]

# Each reset pin reaches only the asynchronous clears of its synchronizer's two flops. Every other
# flop takes its reset through its D logic from a register behind the synchronizer on its own clock
# (rst on clk_core, rst_ring on clk_ring), so those are ordinary paths of that clock, and only the
# pixel port's ready gate takes the core synchronizer's output directly. The assertion at the clears
# is bounded by one core period, and the release is retimed by the synchronizers.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# Removal at the asynchronous clears is not checked, because the synchronizers retime the release.
set_false_path -hold -from $reset_inputs

# Crossings between clk_core and clk_ring

# The two clocks are asynchronous. Each crossing is a synchronized handshake or data held stable
# under it, so it is bounded by one core period to keep the bits of a bus together.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# As above, in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# As above, in the other direction.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
