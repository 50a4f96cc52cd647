# Dictionary SRAMs: six in the north-west corner and six in the north-east corner

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Channel between the two columns of a bank, keep-outs included. It holds the read registers.
set channel_width 10.8

# The SRAM's M4 pins sit on the M4 track grid when its origin is a multiple of this
set pin_grid 0.048

# Gap between SRAMs stacked in a column, 20 M4 tracks. Abutted, the router reaches the pins at
# the top of the lower SRAM (clk, ce_in, we_in) only across the spacing rule to the upper one's
# M4 obstruction.
set stack_gap 0.96

proc to_dbu {value dbu} {
    return [expr {round($value * $dbu)}]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 12} {
    utl::error FLW 901 "macros: found [llength $srams] fakeram_256x64 instances, the floorplan has room for 12"
}

# Banks by hierarchy, SRAMs in index order within each
set west {}
set east {}
set named {}
foreach inst $srams {
    lappend named [list [$inst getName] $inst]
}
foreach pair [lsort -dictionary -index 0 $named] {
    set inst [lindex $pair 1]
    if {[string match -nocase "*west*" [$inst getName]]} {
        lappend west $inst
    } elseif {[string match -nocase "*east*" [$inst getName]]} {
        lappend east $inst
    }
}
if {[llength $west] != 6 || [llength $east] != 6} {
    utl::error FLW 902 "macros: expected six SRAMs in each of the west and east banks, found [llength $west] and [llength $east]"
}

set master [[lindex $srams 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Columns from the core edge inwards. The pins are on the SRAM's left edge, so the column that
# has its pins on the east side is mirrored, and both columns of a bank face their channel.
set west_outer $core_left
set west_inner [expr {$core_left + [snap [expr {$width + $channel_width}] $site_width]}]
set east_outer [expr {$core_right - $width}]
set east_inner [expr {$core_right - [snap [expr {2 * $width + $channel_width}] $site_width]}]
set columns [list \
    [list $west_outer MY [lrange $west 0 2]] \
    [list $west_inner R0 [lrange $west 3 5]] \
    [list $east_inner MY [lrange $east 3 5]] \
    [list $east_outer R0 [lrange $east 0 2]]]

set top [snap [expr {$core_top - $height}] $pin_grid]
set core_bottom [expr {double([$core yMin]) / $dbu}]
if {$top - 2 * ($height + $stack_gap) < $core_bottom} {
    utl::error FLW 904 "macros: a column of three SRAMs does not fit in the core's height"
}
foreach column $columns {
    lassign $column x orient insts
    set y $top
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation [to_dbu $x $dbu] [to_dbu $y $dbu]
        $inst setPlacementStatus FIRM
        puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
        set y [expr {$y - $height - $stack_gap}]
    }
}
