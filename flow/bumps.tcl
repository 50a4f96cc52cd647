# Supply pins where the chip's bumps land: the M9 straps under 16 um pads, each rail's pads on a
# 50 um grid and the two rails offset by half of it. The grid is fed only there.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set bump_pitch 50.0
set pad_size 16.0
set top_layer [[ord::get_db_tech] findLayer M9]

proc to_dbu {value dbu} {
    return [expr {round($value * $dbu)}]
}

foreach {net_name offset} {VDD 0 VSS 1} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial

    # M9 straps of this net
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $top_layer} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }

    set pads 0
    set first_x [expr {double([$core xMin]) / $dbu + (0.25 + 0.5 * $offset) * $bump_pitch}]
    set first_y [expr {double([$core yMin]) / $dbu + (0.25 + 0.5 * $offset) * $bump_pitch}]
    for {set x $first_x} {$x + $pad_size / 2 <= double([$core xMax]) / $dbu} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first_y} {$y + $pad_size / 2 <= double([$core yMax]) / $dbu} {set y [expr {$y + $bump_pitch}]} {
            set pad_left [to_dbu [expr {$x - $pad_size / 2}] $dbu]
            set pad_right [to_dbu [expr {$x + $pad_size / 2}] $dbu]
            set pad_bottom [to_dbu [expr {$y - $pad_size / 2}] $dbu]
            set pad_top [to_dbu [expr {$y + $pad_size / 2}] $dbu]
            foreach strap $straps {
                lassign $strap left bottom right top
                set left [expr {max($left, $pad_left)}]
                set right [expr {min($right, $pad_right)}]
                set bottom [expr {max($bottom, $pad_bottom)}]
                set top [expr {min($top, $pad_top)}]
                if {$left < $right && $bottom < $top} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $top_layer $left $bottom $right $top
                    $pin setPlacementStatus FIRM
                }
            }
            incr pads
        }
    }
    puts "bumps: $pads pads on $net_name, [llength [$bterm getBPins]] pins on its M9 straps"
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 911 "bumps: no M9 strap of $net_name lies under a pad"
    }
}
