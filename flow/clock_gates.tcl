# Clock gates at the centre of the core, beside the root of the core clock tree, ahead of global
# placement. They are fixed, so their registers gather round the root's branches and not the
# other way round.

set block [ord::get_db_block]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]

set gates {}
foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# Rows nearest the centre first, and the spans already taken in each
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $center_x && [$box xMax] >= $center_x} {
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $center_y)}] $row]
    }
}
set rows [lsort -integer -index 0 $rows]
set ::taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc is_free {row_y left right} {
    if {![dict exists $::taken $row_y]} {
        return 1
    }
    foreach span [dict get $::taken $row_y] {
        lassign $span from to
        if {$left < $to && $right > $from} {
            return 0
        }
    }
    return 1
}

# Each gate goes to the free site nearest the centre, rows in turn
set placed 0
foreach gate $gates {
    set width [[$gate getMaster] getWidth]
    set done 0
    foreach item $rows {
        set row [lindex $item 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [$box yMin]
        set base [expr {[$box xMin] + (($center_x - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 200 && !$done} {incr step} {
            set left [expr {$base + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
            set right [expr {$left + $width}]
            if {$left >= [$box xMin] && $right <= [$box xMax] && [is_free $row_y $left $right]} {
                $gate setOrient [$row getOrient]
                $gate setLocation $left $row_y
                $gate setPlacementStatus FIRM
                dict lappend ::taken $row_y [list $left $right]
                set done 1
            }
        }
        if {$done} {
            break
        }
    }
    if {!$done} {
        utl::error FLW 931 "clock gates: no free site near the centre for [$gate getName]"
    }
    incr placed
}
puts "clock gates: $placed placed at the centre of the core"
