# Holds the placed design (or the routed one) and the flow's settings to the floorplan and scan
# targets.
# openroad -exit scripts/check_floorplan.tcl, with DEF_IN, FLOW_SETTINGS and FLOW_HOME set; exits 1 on
# a miss.

set failures {}
proc fail {text} {
    lappend ::failures $text
}

# Flow settings of the block under check (FLOW_SETTINGS), as its file and the files that it
# includes export them. A later setting wins, as in make.
proc read_settings {path} {
    set file [open $path]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
        if {[regexp {^include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)$} $line -> included]} {
            read_settings [file join [file dirname $path] $included]
        } elseif {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
            dict set ::settings $name [string trim $value]
        }
    }
}
set settings [dict create]
read_settings $::env(FLOW_SETTINGS)
foreach {name wanted} {FLOORPLAN_UTILIZATION 47 FLOORPLAN_ASPECT 1.5 MACRO_ROWS_HALO_X 2 MACRO_ROWS_HALO_Y 2
                       MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 SCAN_CHAINS 16} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
        fail "setting $name is '[expr {[dict exists $settings $name] ? [dict get $settings $name] : {}}]', not $wanted"
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]

# Outline: the block's own, frozen in its settings, 3:2 with the long edges north and south,
# and room left for the tree and repair
if {[$block getName] ne [dict get $settings DESIGN_NAME]} {
    fail "the layout is of [$block getName], the settings of [dict get $settings DESIGN_NAME]"
}
set frozen [dict get $settings FLOORPLAN_CORE_SIZE]
if {[llength $frozen] != 2} {
    fail "the settings freeze no core outline"
} elseif {abs($core_width - [lindex $frozen 0]) > 0.06 || abs($core_height - [lindex $frozen 1]) > 0.3} {
    fail [format "core is %.3f x %.3f um, not the %s x %s um that the settings freeze" $core_width $core_height {*}$frozen]
}
set area 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fill and decap cells of a routed layout take no part in the placed utilization
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "fakeram_256x64"} {
        lappend srams $inst
    } elseif {![$master isBlock]} {
        lappend cells $inst
    }
}
set utilization [expr {100 * $area / ($core_width * $core_height)}]
if {abs($core_width / $core_height - 1.5) > 0.02} {
    fail [format "core is %.2f x %.2f um, not 3:2 with the long edges north and south" $core_width $core_height]
}
if {$utilization < 47 || $utilization > 70} {
    fail [format "placed utilization %.1f%% lies outside 47%% to 70%%" $utilization]
}

# SRAMs: twelve, in the north corners, two columns of three a side, pins facing the channel
if {[llength $srams] != 12} {
    fail "[llength $srams] SRAMs, not 12"
}
set core_left [$core xMin]
set core_right [$core xMax]
set core_top [$core yMax]
set middle [expr {($core_left + $core_right) / 2}]
set halo [expr {round(2.0 * $dbu)}]
set columns [dict create]
foreach sram $srams {
    set box [$sram getBBox]
    set name [$sram getName]
    set orient [$sram getOrient]
    if {$orient ni {R0 MY}} {
        fail "$name is $orient; its pins are off the vertical edges"
        continue
    }
    set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
    set facing [expr {$orient eq "R0" ? "west" : "east"}]
    dict lappend columns [list [$box xMin] $facing $pin_x] $sram
}
set near [expr {round(0.5 * $dbu)}]
set west_flush 0
set east_flush 0
dict for {key column} $columns {
    lassign $key left facing pin_x
    set side [expr {$left < $middle ? "west" : "east"}]
    if {[llength $column] != 3} {
        fail "the $side column at [expr {$left / $dbu}] um holds [llength $column] SRAMs, not 3"
    }
    set highest [tcl::mathfunc::max {*}[lmap sram $column {expr {[[$sram getBBox] yMax]}}]]
    if {$highest < $core_top - $near} {
        fail "the $side column at [expr {$left / $dbu}] um does not reach the north edge of the core"
    }
    set right [tcl::mathfunc::max {*}[lmap sram $column {expr {[[$sram getBBox] xMax]}}]]
    if {$left - $core_left <= $near} { set west_flush 1 }
    if {$core_right - $right <= $near} { set east_flush 1 }
    set partner 0
    dict for {other_key other_column} $columns {
        lassign $other_key other_left other_facing other_pin_x
        set gap [expr {abs($pin_x - $other_pin_x) / $dbu}]
        if {$other_facing ne $facing && $gap > 4 && $gap < 20 && (($facing eq "east") == ($pin_x < $other_pin_x))} {
            set partner 1
        }
    }
    if {!$partner} {
        fail "the $side column at [expr {$left / $dbu}] um does not face a mirrored column across a channel"
    }
}

if {!$west_flush || !$east_flush} {
    fail "the SRAM banks are not in the north-west and north-east corners of the core"
}

# Placement status: the flow fixes the SRAMs, the tap cells and the clock gates, and every later
# step (the tree, the repairs, routing and each ECO round) must leave them fixed, so that no
# placement step can move them
set fixed_counts [dict create SRAM 0 tap 0 "clock gate" 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram_256x64"} {
        set kind SRAM
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[string match ICG* [$master getName]]} {
        set kind "clock gate"
    } else {
        continue
    }
    if {[$inst isFixed]} {
        dict incr fixed_counts $kind
    } else {
        fail "$kind [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}
foreach kind {SRAM tap "clock gate"} {
    if {[dict get $fixed_counts $kind] == 0} {
        fail "no fixed $kind in the layout"
    }
}

# Keep-outs: no standard cell within 2 um of an SRAM
foreach sram $srams {
    set box [$sram getBBox]
    set left [expr {[$box xMin] - $halo + 1}]
    set right [expr {[$box xMax] + $halo - 1}]
    set bottom [expr {[$box yMin] - $halo + 1}]
    set top [expr {[$box yMax] + $halo - 1}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
            fail "[$inst getName] lies in the keep-out of [$sram getName]"
            break
        }
    }
}

# Pins by side
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        return [$pin getBBox]
    }
    return ""
}
set die_width [expr {[$die xMax] - [$die xMin]}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
        fail "port $name is not placed"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side ""
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    switch -glob $name {
        pix_* { set wanted north }
        trk_* { set wanted south }
        halo_w_* { set wanted west }
        halo_e_* { set wanted east }
        default { set wanted south }
    }
    if {$side ne $wanted} {
        fail "port $name is on the '$side' edge, not the $wanted"
        continue
    }
    set share [expr {double($x - [$die xMin]) / $die_width}]
    set height_share [expr {double($y - [$die yMin]) / ([$die yMax] - [$die yMin])}]
    if {[string match "ring_*" $name] || $name in {clk_ring rst_ring_n}} {
        if {$share > 0.25} { fail "port $name is not at the south-west corner" }
    } elseif {[string match "scan_*" $name]} {
        if {$share < 0.75} { fail "port $name is not at the south-east corner" }
    } elseif {$name in {clk_core rst_core_n}} {
        if {abs($share - 0.5) > 0.02} { fail "port $name is not at the middle of the south edge" }
    } elseif {[string match "halo_*" $name]} {
        if {$height_share > 0.35} { fail "port $name is not at the south end of its edge" }
    }
}

# Pixel and track pins run west to east in bit order, each over or under its cell
proc bus_x {name} {
    global block
    set places {}
    for {set bit 0} {[set bterm [$block findBTerm "$name\[$bit\]"]] ne "NULL"} {incr bit} {
        set box [pin_box $bterm]
        lappend places [expr {$box eq "" ? -1 : ([$box xMin] + [$box xMax]) / 2}]
    }
    return $places
}
set track_x [bus_x trk_data]
set cell_count [expr {[llength $track_x] / 24}]
set pixel_x [lrange [bus_x pix_data] 0 [expr {(64 * ($cell_count + 2) + 2) / 3 - 1}]]
foreach {bus places} [list pix_data $pixel_x trk_data $track_x] {
    if {$places ne [lsort -integer $places]} {
        fail "$bus pins do not run west to east in bit order"
    }
}
# The pixel pins sit at the middles of equal pitches, so the columns start half a pitch west of
# the first pin and end half a pitch east of the last
set pixel_pitch [expr {double([lindex $pixel_x end] - [lindex $pixel_x 0]) / ([llength $pixel_x] - 1)}]
set span_left [expr {[lindex $pixel_x 0] - $pixel_pitch / 2}]
set span_right [expr {[lindex $pixel_x end] + $pixel_pitch / 2}]
set column [expr {($span_right - $span_left) / ($cell_count + 2)}]
for {set cell 0} {$cell < $cell_count} {incr cell} {
    foreach x [lrange $track_x [expr {24 * $cell}] [expr {24 * $cell + 23}]] {
        set index [expr {int(($x - $span_left) / $column)}]
        if {$index != $cell + 1} {
            fail "trk_data of cell $cell lies under column $index, not [expr {$cell + 1}]"
            break
        }
    }
    set first_pixel [lindex $pixel_x [expr {(64 * ($cell + 1)) / 3 + 1}]]
    if {int(($first_pixel - $span_left) / $column) != $cell + 1} {
        fail "the pixel pins of cell $cell are not over its column"
    }
}

# Routing layers: no signal pin above the top routing layer
set top_level [[[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Scan chains: scan_in[k] through SI (or a lockup latch's D) and QN (or Q) to scan_out[k], past
# the buffers and inverters that repair puts on long scan wires
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} { break }
        set inst [$driver getInst]
        set input [expr {[string match "ICG*" [[$inst getMaster] getName]] ? [$inst findITerm CLK] : "NULL"}]
        if {$input eq "NULL"} {
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} { set input $other }
            }
        }
        set net [$input getNet]
    }
    return ""
}
# The next scan input, or "end" at the chain's scan_out port, searched through buffer trees
proc next_on_chain {net end depth} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SI" && [string match "SDFH*" $master]) || ($pin eq "D" && [string match "DLL*" $master])} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $end} {
            return end
        }
    }
    if {$depth < 6} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set found [next_on_chain [[$inst findITerm Y] getNet] $end [expr {$depth + 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

set chain_count [dict get $settings SCAN_CHAINS]
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $end eq "NULL"} {
        fail "no scan_in or scan_out port for chain $chain"
        continue
    }
    set net [$port getNet]
    set flops 0
    set domain clk_core
    set done 0
    while {!$done && $flops < 100000} {
        set next [next_on_chain $net [$end getName] 0]
        if {$next eq ""} {
            fail "chain $chain stops at net [$net getName] before scan_out\[$chain\]"
            break
        }
        if {$next eq "end"} {
            set done 1
            continue
        }
        set inst [$next getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            fail "chain $chain meets [$inst getName] a second time"
            break
        }
        dict set on_chain [$inst getName] $chain
        if {[string match "DLL*" [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
            set domain latch
        } else {
            set clock [clock_port [$inst findITerm CLK]]
            if {$domain ne "latch" && $clock ne $domain} {
                fail "chain $chain passes from $domain to $clock at [$inst getName] without a lockup latch"
            }
            set domain $clock
            set net [[$inst findITerm QN] getNet]
            incr flops
        }
        if {$net eq "NULL"} {
            fail "chain $chain ends at [$inst getName] with no net"
            set done 1
        }
    }
    lappend lengths $flops
}
set scan_flops 0
foreach inst $cells {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            fail "scan flop [$inst getName] is on no chain"
        }
    }
}
if {[llength $lengths] == $chain_count && [tcl::mathfunc::min {*}$lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > 1.1 * $shortest} {
        fail "chains hold $shortest to $longest flops, more than 10% apart"
    }
} else {
    fail "scan chains are not all stitched: lengths $lengths"
}

puts [format "check_floorplan: core %.2f x %.2f um, %.1f%% utilized, %d SRAMs, %d scan flops on %d chains of %s" \
    $core_width $core_height $utilization [llength $srams] $scan_flops $chain_count [join [lsort -unique -integer $lengths] /]]
puts [format "check_floorplan: fixed %d SRAMs, %d tap cells, %d clock gates" \
    [dict get $fixed_counts SRAM] [dict get $fixed_counts tap] [dict get $fixed_counts "clock gate"]]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "check_floorplan: FAIL $failure"
    }
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: PASS"
