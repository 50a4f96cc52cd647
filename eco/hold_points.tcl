# Hold endpoints of a routed database in the flow's timing, as an ECO round reads them: both
# corners in one session, the flow's constraints (scan enable free, so one run serves both of
# sign-off's modes), and the flow's extraction, or sign-off's where HOLD_SPEF_DIR names its
# parasitics folder (SS.spef for the slow corner, FF.spef for the fast one). Every endpoint
# under HOLD_SLACK_PS at each corner is written to HOLD_OUT, one a line.

define_corners slow fast
foreach lib $::env(TIMING_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_TIMING_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(BASE_RESULTS)/6_final.odb

set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(HOLD_SPEF_DIR)] && $::env(HOLD_SPEF_DIR) ne ""} {
    set parasitics "sign-off's extraction"
    foreach {corner file} {slow SS.spef fast FF.spef} {
        if {![file exists $::env(HOLD_SPEF_DIR)/$file]} {
            utl::error FLW 984 "hold points: no $file in $::env(HOLD_SPEF_DIR)"
        }
        read_spef -corner $corner $::env(HOLD_SPEF_DIR)/$file
    }
} else {
    set parasitics "the flow's extraction"
    read_spef -corner slow $::env(BASE_RESULTS)/6_final.spef
    read_spef -corner fast $::env(BASE_RESULTS)/6_final.spef
}
read_sdc $::env(SDC_FILE)

set period [get_property [get_clocks clk_core] period]
set limit $::env(HOLD_SLACK_PS)

set out [open $::env(HOLD_OUT) w]
puts $out [join {corner endpoint startpoint slack_ps} \t]
foreach corner {fast slow} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit]
    foreach end $ends {
        puts $out [join [list $corner [get_full_name [$end pin]] [get_full_name [$end startpoint]] \
            [format %.2f [get_property $end slack]]] \t]
    }
    puts [format "hold points: %s at %.0f ps with %s, %s corner: WNS %.1f ps, %d endpoints under %.0f ps" \
        $::env(BASE_RESULTS) $period $parasitics $corner [worst_slack -min -corner $corner] [llength $ends] $limit]
}
close $out
