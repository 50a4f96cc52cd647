# Pins by data flow: pixels north over their cells, tracks south under them, ring south-west,
# halo tracks at the south end of the west and east edges, scan south-east

# Procedures here share variables through the global namespace, because the flow sources hooks
# inside a procedure
set ::block [ord::get_db_block]
set block $::block
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_left [expr {double([$die xMin]) / $dbu}]
set ::die_right [expr {double([$die xMax]) / $dbu}]
set ::die_bottom [expr {double([$die yMin]) / $dbu}]
set ::die_top [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Pins stay this far from the corners
set corner_gap 2.0

# Vertical pins on M5 along the north and south edges, horizontal ones on M4 along the sides
proc place_edge {names side from to} {
    global die_left die_right die_bottom die_top
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $side {
            north { place_pin -pin_name $name -layer M5 -location [list $along $die_top] -pin_size {0.024 0.288} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $along $die_bottom] -pin_size {0.024 0.288} -force_to_die_boundary }
            west { place_pin -pin_name $name -layer M4 -location [list $die_left $along] -pin_size {0.288 0.024} -force_to_die_boundary }
            east { place_pin -pin_name $name -layer M4 -location [list $die_right $along] -pin_size {0.288 0.024} -force_to_die_boundary }
        }
        incr index
    }
}

proc bus {name} {
    global block
    set bits {}
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Cell columns lie between the SRAM banks, halo cells at both ends
set west_edge $core_left
set east_edge $core_right
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
        set west_edge [expr {max($west_edge, double([$box xMax]) / $dbu)}]
    } else {
        set east_edge [expr {min($east_edge, double([$box xMin]) / $dbu)}]
    }
}
set lowest_sram [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set lowest_sram [expr {min($lowest_sram, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set west_edge [expr {$west_edge + $::env(MACRO_ROWS_HALO_X)}]
set east_edge [expr {$east_edge - $::env(MACRO_ROWS_HALO_X)}]
set lowest_sram [expr {$lowest_sram - $::env(MACRO_ROWS_HALO_Y)}]

set tracks [bus trk_data]
set cells [expr {[llength $tracks] / 24}]
set columns [expr {$cells + 2}]
set column_width [expr {($east_edge - $west_edge) / $columns}]
set middle [expr {$west_edge + $columns / 2.0 * $column_width}]
puts [format "pins: %d cell columns of %.2f um from %.2f to %.2f" $columns $column_width $west_edge $east_edge]

# North: pixel pin j carries event bits 3j to 3j+2, and cell c holds bits 64c to 64c+63, so the
# pins in use spread evenly over the columns. Reserved pins go over the east bank.
set pixels [bus pix_data]
set used [expr {(64 * $columns + 2) / 3}]
place_edge [lrange $pixels 0 [expr {$used - 1}]] north $west_edge $east_edge
place_edge [lrange $pixels $used end] north $east_edge [expr {$core_right - $corner_gap}]

# Pixel handshake in the gap between the two middle pins
set pitch [expr {($east_edge - $west_edge) / $used}]
set gap [expr {$west_edge + ($used / 2) * $pitch}]
place_edge {pix_valid pix_last pix_ready} north [expr {$gap - 0.3 * $pitch}] [expr {$gap + 0.3 * $pitch}]

# South: each track under its own cell's column
for {set cell 0} {$cell < $cells} {incr cell} {
    set left [expr {$west_edge + ($cell + 1) * $column_width}]
    place_edge [lrange $tracks [expr {24 * $cell}] [expr {24 * $cell + 23}]] south $left [expr {$left + $column_width}]
}

# Core clock, reset and track strobe in the gap at the middle of the south edge
set pitch [expr {$column_width / 24}]
place_edge {rst_core_n clk_core trk_valid} south [expr {$middle - 0.3 * $pitch}] [expr {$middle + 0.3 * $pitch}]

# Ring at the south-west corner, scan at the south-east
set ring [concat clk_ring rst_ring_n ring_in_valid [bus ring_in_data] ring_out_valid [bus ring_out_data]]
place_edge $ring south [expr {$core_left + $corner_gap}] [expr {$west_edge - $corner_gap}]
set scan [concat scan_en [bus scan_in] [bus scan_out]]
place_edge $scan south [expr {$east_edge + $corner_gap}] [expr {$core_right - $corner_gap}]

# Halo tracks at the south end of each side, below the banks. The west edge puts its inputs
# lowest and the east edge its outputs, so that abutted slices face output to input.
set halo_west [concat halo_w_in_valid [bus halo_w_in_data] halo_w_out_valid [bus halo_w_out_data]]
place_edge $halo_west west [expr {$core_bottom + $corner_gap}] $lowest_sram
set halo_east [concat halo_e_out_valid [bus halo_e_out_data] halo_e_in_valid [bus halo_e_in_data]]
place_edge $halo_east east [expr {$core_bottom + $corner_gap}] $lowest_sram

# Every port must have found its place
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ni {NONE UNPLACED}} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 903 "pins: no place for [join $missing {, }]"
}
