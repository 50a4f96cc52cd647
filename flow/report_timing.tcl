# Setup timing of a placed stage at the slow corner, with scan flops, clock gates, OCV and
# uncertainty, at the flow's period

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/$::env(STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set period [get_property [get_clocks clk_core] period]
set report $::env(FLOW_REPORTS)/$::env(STAGE)_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Worst paths, with the delay of the logic from the launching register's output (or the input
# port) to the endpoint
set worst $::env(FLOW_REPORTS)/$::env(STAGE)_worst.json
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format json > $worst
set file [open $worst]
set text [read $file]
close $file

puts [format "timing: clk_core %.0f ps, WNS %.1f ps, TNS %.1f ps" $period [worst_slack -max] [total_negative_slack -max]]
foreach check [lrange [split [string map [list "\"type\": \"" \x01] $text] \x01] 1 5] {
    regexp {"startpoint": "([^"]*)"} $check -> start
    regexp {"endpoint": "([^"]*)"} $check -> end
    regexp {"slack": ([-+0-9.e]+)} $check -> slack
    set source [lindex [split [string map {{"target_clock_path"} \x02 {"data_arrival_time"} \x02} $check] \x02] 0]
    set points [regexp -all -inline {"pin": "([^"]*)",[^\}]*?"arrival": ([-+0-9.e]+)} $source]
    if {[llength $points] < 6} {
        continue
    }
    set first 2
    if {[string match "*/CLK" [lindex $points 1]] && [llength $points] > 6} {
        set first 5
    }
    set logic [expr {([lindex $points end] - [lindex $points $first]) * 1e12}]
    puts [format "timing: slack %.1f ps, %s to %s, logic %.1f ps" [expr {$slack * 1e12}] $start $end $logic]
}
