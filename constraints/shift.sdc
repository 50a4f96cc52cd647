# Fornax-LNK scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

set core_period 10000.0
set ring_period 10000.0

# Clocks, both from the tester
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

# Board
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# clk_core
set core_edge [at_mean_arrival clk_core]

# Scan chains and their enable, south-east
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, held at the tester's strobe
set core_inputs [get_ports {pix_data[*] pix_valid pix_last halo_w_in_* halo_e_in_*}]
set core_outputs [get_ports {pix_ready trk_data[*] trk_valid halo_w_out_* halo_e_out_*}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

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
# is bounded by one shift period, and the release is retimed by the synchronizers.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# Removal at the asynchronous clears is not checked, because the synchronizers retime the release.
set_false_path -hold -from $reset_inputs

# Crossings between clk_core and clk_ring

# The two clocks stay asynchronous in shift. Functional crossings are synchronized, and the chain
# that enters and leaves the ring segment passes a lockup latch, so each crossing is bounded by
# one shift period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Hold has no meaning between asynchronous clocks, and the lockup latches give the chain half a
# period of hold at each change of domain.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# As above, in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# As above, in the other direction.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
