# Setup paths of a routed database at the period that CLK_CORE_PERIOD_PS gives, in the flow's
# timing with its extraction: every endpoint under START_SLACK_PS at the slow corner, its path
# kind and unit, and the cells on its path, written to START_OUT (one endpoint a line)

define_corners slow fast
foreach lib $::env(TIMING_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_TIMING_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(BASE_RESULTS)/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
# The flow's extraction unless START_SPEF names another, such as sign-off's, to compare with
set spef [expr {[info exists ::env(START_SPEF)] && $::env(START_SPEF) ne "" ? $::env(START_SPEF) : "$::env(BASE_RESULTS)/6_final.spef"}]
read_spef -corner slow $spef
read_spef -corner fast $spef
read_sdc $::env(SDC_FILE)

set period [get_property [get_clocks clk_core] period]
set limit $::env(START_SLACK_PS)

# Path kind from its two ends. A path from or to a port is a port path, named by the port's
# interface; register paths go by the unit of their endpoint, with clock-gate enables and the
# SRAMs' pins apart.
proc port_kind {name} {
    foreach {pattern kind} {pix_* pixel halo_* halo ring_* ring trk_* tracks scan_* scan rst_* reset} {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return other
}
proc unit_of {name} {
    foreach {pattern unit} {
        *u_stage_* "mask stage" *u_matcher* "select and compare" *u_resolver* resolver *u_loader* loader
        *u_bank_* "SRAM bank" *u_registers* registers *u_ring_node* "ring node" *u_handshake* handshake
        *u_sweep* sweep
    } {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return other
}
proc path_kind {end} {
    set start [$end startpoint]
    set finish [$end pin]
    if {[$start is_top_level_port]} {
        return [list port "[port_kind [get_full_name $start]] in"]
    }
    if {[$finish is_top_level_port]} {
        return [list port "[port_kind [get_full_name $finish]] out"]
    }
    set finish_master [[sta::sta_to_db_inst [$finish instance]] getMaster]
    set start_master [[sta::sta_to_db_inst [$start instance]] getMaster]
    if {[string match ICG* [$finish_master getName]]} {
        return [list register "clock-gate enable"]
    }
    if {[$finish_master isBlock] || [$start_master isBlock]} {
        return [list register SRAM]
    }
    return [list register [unit_of [get_full_name $finish]]]
}

set out [open $::env(START_OUT) w]
puts $out [join {endpoint kind group slack_ps startpoint cells} \t]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit]
foreach end $ends {
    lassign [path_kind $end] kind group
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set name [get_full_name [$pin instance]]
        if {[lsearch -exact $cells $name] < 0} {
            lappend cells $name
        }
    }
    puts $out [join [list [get_full_name [$end pin]] $kind $group [format %.1f [get_property $end slack]] \
        [get_full_name [$end startpoint]] [join $cells ,]] \t]
}
close $out

puts [format "start: %s with %s at %.0f ps, setup WNS %.1f ps TNS %.1f ps at slow, %.1f ps at fast, hold WNS %.1f ps at fast, %.1f ps at slow, %d endpoints under %.0f ps" \
    $::env(BASE_RESULTS) [file tail $spef] $period [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -max -corner fast] [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
    [llength $ends] $limit]
