# Supply points for sign-off's IR analysis, from a floorplan's bump pins: three points along
# each M9 strap piece under a pad, 1 um inside its ends. Prints the [power] sources lines.
# openroad -exit scripts/supply_points.tcl, with DEF_IN and FLOW_HOME set

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        puts "supply_points: no bump pins on $net"
        exit 1
    }
    set points {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set bottom [expr {[$box yMin] / $dbu + 1.0}]
            set top [expr {[$box yMax] / $dbu - 1.0}]
            foreach y [list $bottom [expr {($bottom + $top) / 2.0}] $top] {
                lappend points [list $x $y $bottom]
            }
        }
    }

    # By pad row, then along the row, then up each strap
    set points [lsort -real -index 2 [lsort -real -index 0 [lsort -real -index 1 $points]]]
    set items {}
    foreach point $points {
        lappend items [format {["M9", %.2f, %.2f]} {*}[lrange $point 0 1]]
    }
    puts "sources.$net = \["
    for {set i 0} {$i < [llength $items]} {incr i 6} {
        puts "    [join [lrange $items $i [expr {$i + 5}]] {, }],"
    }
    puts "\]"
}
