# Idle power against standard-cell power at full load, from the activity of two simulation windows

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    puts "idle_power: $name is not set"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "idle_power: cannot read $path"
        exit 1
    }
}

set top [setting POWER_TOP fornax_lnk]
set limit_pct [setting POWER_LIMIT_PCT 15]
set netlist [setting POWER_NETLIST]
set sdc [setting POWER_SDC]
set full_activity [setting POWER_FULL_SAIF]
set idle_activity [setting POWER_IDLE_SAIF]
set scope [setting POWER_SCOPE]
set min_annotated_pct [setting POWER_MIN_ANNOTATED_PCT 95]
foreach path [concat $netlist $sdc $full_activity $idle_activity [setting POWER_LIBS]] {
    need_file $path
}

# Libraries of the corner, netlist and constraints
foreach lib [setting POWER_LIBS] {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $sdc

# Without parasitics only pin loads count, so the figures are placement estimates.
set spef [setting POWER_SPEF none]
if {$spef ne "none"} {
    need_file $spef
    read_spef $spef
    set parasitics "from $spef"
} else {
    set parasitics "none, placement estimate"
}

# Power groups of one window, in watts: total, and macros alone
proc window_power {name activity} {
    global scope min_annotated_pct
    read_saif -scope $scope $activity
    with_output_to_variable text { report_activity_annotation }
    if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
        puts "idle_power: $name: no annotation summary"
        exit 1
    }
    set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    puts [format "idle_power: %s window, %d of %d pins annotated (%.1f%%)" $name $annotated \
        [expr {$annotated + $unannotated}] $share]
    if {$share < $min_annotated_pct} {
        puts "idle_power: $name: fewer than $min_annotated_pct% of the pins have activity"
        exit 1
    }

    with_output_to_variable text { report_power -digits 6 }
    puts $text
    foreach group {Total Macro Pad} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
            puts "idle_power: $name: no $group row in the power report"
            exit 1
        }
        set power($group) $total
        set power($group,leakage) $leakage
    }
    return [array get power]
}

array set full [window_power full $full_activity]
array set idle [window_power idle $idle_activity]

# Standard cells are everything but the SRAMs and pads. Idle power counts the SRAMs too.
set full_cells [expr {$full(Total) - $full(Macro) - $full(Pad)}]
set idle_cells [expr {$idle(Total) - $idle(Macro) - $idle(Pad)}]
set idle_total [expr {$idle(Total) - $idle(Pad)}]
if {$full_cells <= 0.0} {
    puts "idle_power: no standard-cell power at full load"
    exit 1
}
set idle_pct [expr {100.0 * $idle_total / $full_cells}]

puts "idle_power: parasitics $parasitics"
puts [format "idle_power: full load, standard cells %.3f mW (SRAMs %.3f mW beside)" \
    [expr {1e3 * $full_cells}] [expr {1e3 * $full(Macro)}]]
puts [format "idle_power: idle, standard cells %.3f mW, SRAMs %.3f mW (leakage %.3f mW), total %.3f mW" \
    [expr {1e3 * $idle_cells}] [expr {1e3 * $idle(Macro)}] [expr {1e3 * $idle(Macro,leakage)}] \
    [expr {1e3 * $idle_total}]]
puts [format "idle_power_pct %.2f" $idle_pct]
if {$idle_pct > $limit_pct} {
    puts "idle_power: FAIL, idle power is above $limit_pct% of full-load standard-cell power"
    exit 1
}
puts "idle_power: PASS, limit $limit_pct%"
