# Setup timing of a stage at the slow corner and hold at the fast one, with scan flops, clock
# gates, OCV and uncertainty, at the period that CLK_CORE_PERIOD_PS gives (980 ps if unset)

define_corners slow fast
foreach lib $::env(TIMING_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_TIMING_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_RESULTS)/$::env(STAGE).odb

# Behind the tree the clocks are propagated, and the port delays count from their mean arrival
set stage_number [string index $::env(STAGE) 0]
if {$stage_number >= 4} {
    set ::clock_tree_built 1
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics as the stage knows them: placement estimates, global routes or extraction. The
# constraints come after them, because the mean clock arrival depends on the wires.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        read_sdc $::env(SDC_FILE)
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extracted {
        set spef $::env(FLOW_REPORTS)/$::env(STAGE).spef
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef $spef
        read_spef -corner slow $spef
        read_spef -corner fast $spef
    }
    default {
        utl::error FLW 961 "timing: unknown kind of parasitics '$parasitics'"
    }
}
read_sdc $::env(SDC_FILE)

set period [get_property [get_clocks clk_core] period]
set tag [format "%s_%.0f" $::env(STAGE) $period]
set report $::env(FLOW_REPORTS)/${tag}_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

puts [format "timing: %s at %.0f ps (%s), setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast, hold WNS %.1f ps at slow" \
    $::env(STAGE) $period $parasitics \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
    [worst_slack -min -corner slow]]

# Worst setup paths, with the delay from the start point (a register's output or an input
# port) to the endpoint
set worst $::env(FLOW_REPORTS)/${tag}_worst.json
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format json > $worst
set file [open $worst]
set text [read $file]
close $file

set paths {}
foreach check [lrange [split [string map [list "\"type\": \"" \x01] $text] \x01] 1 end] {
    regexp {"startpoint": "([^"]*)"} $check -> start
    regexp {"endpoint": "([^"]*)"} $check -> end
    regexp {"slack": ([-+0-9.e]+)} $check -> slack
    set source [lindex [split [string map {{"target_clock_path"} \x02 {"data_arrival_time"} \x02} $check] \x02] 0]
    set points [regexp -all -inline {"pin": "([^"]*)",[^\}]*?"arrival": ([-+0-9.e]+)} $source]
    set launch [lsearch -exact [lmap {match pin arrival} $points {set pin}] $start]
    if {$launch < 0} {
        continue
    }
    set logic [expr {([lindex $points end] - [lindex $points [expr {3 * $launch + 2}]]) * 1e12}]
    lappend paths [list [expr {$slack * 1e12}] $start $end $logic]
}
foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
    puts [format "timing: slack %.1f ps, %s to %s, logic %.1f ps" {*}$path]
}
