# After the tree: SRAM clock pins, constraints with the tree in place, timing repair

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM gets a buffer of its own beside its clock pin, a copy of the leaf buffer of the
# nearest register that shared its net, fed from the same net as that leaf buffer. The SRAM is
# then clocked with its read registers; its pin alone would load a leaf like 50 registers.
set index 0
foreach {name peers} $::sram_clock_peers {
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    lassign [pin_center $pin] x y

    set best ""
    foreach peer $peers {
        set leaf_net [[[$block findInst $peer] findITerm CLK] getNet]
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [pin_center $iterm] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [$iterm getInst]]
                }
            }
        }
    }
    lassign $best distance leaf
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
        utl::error FLW 953 "clock tree: no leaf buffer found for $name"
    }
    set parent [[$leaf findITerm A] getNet]

    # Beside the pin, outside the keep-out; legalized with the repairs below
    set master [$leaf getMaster]
    set gap [expr {round(2.5 * $dbu)}]
    if {[$sram getOrient] eq "MY"} {
        set bx [expr {$x + $gap}]
    } else {
        set bx [expr {$x - $gap - [$master getWidth]}]
    }
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    $buffer setLocation $bx [expr {$y - [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "clock tree: %s on %s by %s (%s), %.1f um from its leaf buffer %s" $name [$parent getName] \
        [$buffer getName] [$master getName] [expr {double($distance) / $dbu}] [$leaf getName]]
    incr index
}
global_connect
estimate_parasitics -placement

# Scan chains walked gate by gate and leaf by leaf, now that the leaves are known, so that few
# hops cross between gated subtrees and need hold buffers
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# Constraints again, now that the clocks are propagated through the tree. The port delays then
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CTS_CONSTRAINTS)

# The scan enable is left free from here on, so that the repairs see its tree and the hold of
# the scan enable pins, which only the shift mode times
unset_case_analysis [get_ports scan_en]

# Every input port keeps a buffer of its own, held by dont_touch. Port buffering leaves out an
# input under case analysis (scan_en), and the repairs took the lone buffer of rst_core_n out.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[$first getMaster] getName]]} {
        $first setDoNotTouch 1
    } else {
        set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        puts "ports: [$bterm getName] gets [get_full_name $buffer]"
    }
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
