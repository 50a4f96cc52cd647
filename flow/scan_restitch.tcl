# Scan chains stitched again once the clock tree is built, ahead of the timing repair.
#
# The stitch after global placement (scan_stitch.tcl) orders each chain by location, before any
# clock gate has a subtree. About two hops in five then launch under one clock gate and capture
# under another, where the skew between the gated subtrees needs about one hold buffer a hop.
# Here every chain keeps its flops, its ports, its head (its first cell, and on chain 0 the ring
# segment with its two lockup latches after it) and its last cell, and walks the rest gate by
# gate and, under each gate, leaf buffer by leaf buffer. The first and last cells stay because
# the stitch put them next to the chain's scan_in and scan_out pins: a chain that started at a
# cell far from its pin had a long port wire, whose extracted delay came out lighter than global
# route's estimate and left its hold 4 ps over the edge at the fast corner. Groups follow the order of their first flop along the old chain,
# so that the chain still sweeps its strip. Most hops then launch and capture under one leaf,
# where the tree's skew is a few picoseconds.
#
# Everything is found by query in the database: the chains from scan_in to scan_out, the leaf
# net on each flop's clock pin, and the clock gate or clock port above that leaf. Each chain's
# entry (the net that fed its first cell, after the port's buffer) and exit (the port, or the
# first buffer towards it) are kept; buffers that repair had put on a hop that no longer exists
# are removed. No chain may end on the first stage of a synchronizer.
#
# Writes the chain report that the scan shift simulation reads (scan_chains.txt) and the order
# found at entry (scan_chains_placed.txt). Procedures share variables through the global
# namespace, because the flow sources hooks inside a procedure.

set ::restitch_block [ord::get_db_block]
set restitch_chain_count $::env(SCAN_CHAINS)

proc restitch_fail {text} {
    utl::error FLW 990 "scan restitch: $text"
}

proc restitch_master {inst} {
    return [[$inst getMaster] getName]
}

proc restitch_is_latch {inst} {
    return [string match "DLL*" [restitch_master $inst]]
}

# Scan input and scan output pins of a chain's cell: SI and QN of a scan flop, D and Q of a latch
proc restitch_input {inst} {
    return [$inst findITerm [expr {[restitch_is_latch $inst] ? "D" : "SI"}]]
}
proc restitch_output {inst} {
    return [$inst findITerm [expr {[restitch_is_latch $inst] ? "Q" : "QN"}]]
}

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc restitch_is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [restitch_master $inst]]
}

# The next cell of a chain from a net: a scan flop's SI or a latch's D on the net, else the
# chain's scan_out port, else the same searched through buffer trees. Returns {kind sink path}:
# kind is "cell" (sink is the input pin) or "end" (sink is the port, or the input pin of the
# first buffer towards it); path lists the buffers passed, nearest first.
proc restitch_next {net end depth} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [restitch_master $inst]
        if {($pin eq "SI" && [string match "SDFH*" $master]) || ($pin eq "D" && [string match "DLL*" $master])} {
            return [list cell $iterm {}]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $end} {
            return [list end $bterm {}]
        }
    }
    if {$depth < 6} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [restitch_is_buffer $inst]} {
                set output [$inst findITerm Y]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                set found [restitch_next [$output getNet] $end [expr {$depth + 1}]]
                if {$found ne ""} {
                    lassign $found kind sink path
                    if {$kind eq "end" && $depth == 0} {
                        set sink $iterm
                    }
                    return [list $kind $sink [linsert $path 0 $inst]]
                }
            }
        }
    }
    return ""
}

# Clock port above a clock net, through the tree's buffers and the clock gates
proc restitch_clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [restitch_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match "ICG*" [restitch_master $inst]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Clock gate (or clock port) above a leaf net, through the tree's buffers
set ::restitch_gate_of [dict create]
proc restitch_gate {net} {
    if {[dict exists $::restitch_gate_of $net]} {
        return [dict get $::restitch_gate_of $net]
    }
    set current $net
    set gate ""
    for {set depth 0} {$depth < 40 && $current ne "NULL"} {incr depth} {
        if {[llength [$current getBTerms]]} {
            set gate [[lindex [$current getBTerms] 0] getName]
            break
        }
        set driver [restitch_driver $current]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match "ICG*" [restitch_master $inst]]} {
            set gate [$inst getName]
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set current [$input getNet]
    }
    if {$gate eq ""} {
        restitch_fail "no clock gate or clock port above net [$net getName]"
    }
    dict set ::restitch_gate_of $net $gate
    return $gate
}

# First stage of a synchronizer: a scan flop whose data input comes, through buffers and
# inverters only, from a register of the other clock
proc restitch_first_stage {inst} {
    if {[restitch_is_latch $inst]} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver [restitch_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[restitch_is_buffer $source]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        set clock_pin [$source findITerm CLK]
        if {$clock_pin eq "NULL"} {
            return 0
        }
        set own [restitch_clock_port [[$inst findITerm CLK] getNet]]
        return [expr {[restitch_clock_port [$clock_pin getNet]] ne $own}]
    }
    return 0
}

# Chains as they stand: cells in order, the entry net and the exit sink of each, and the
# buffers on its inner hops
set chains {}
set hop_buffers {}
for {set chain 0} {$chain < $restitch_chain_count} {incr chain} {
    set port [$::restitch_block findBTerm "scan_in\[$chain\]"]
    set end [$::restitch_block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL"} {
        restitch_fail "chain $chain has no connected scan_in or scan_out port"
    }
    set net [$port getNet]
    set cells {}
    set entry ""
    set exit ""
    while {$exit eq ""} {
        set found [restitch_next $net [$end getName] 0]
        if {$found eq ""} {
            restitch_fail "chain $chain stops at net [$net getName]"
        }
        lassign $found kind sink path
        if {$kind eq "end"} {
            set exit $sink
            break
        }
        if {$entry eq ""} {
            set entry [$sink getNet]
        } else {
            lappend hop_buffers {*}$path
        }
        set inst [$sink getInst]
        if {[llength $cells] > 100000 || $inst in $cells} {
            restitch_fail "chain $chain meets [$inst getName] a second time"
        }
        lappend cells $inst
        set net [[restitch_output $inst] getNet]
        if {$net eq "NULL"} {
            restitch_fail "chain $chain ends at [$inst getName] with no net"
        }
    }
    lappend chains [list $cells $entry $exit]
}

proc restitch_write_report {path chains} {
    set report [open $path w]
    set chain 0
    foreach item $chains {
        foreach inst [lindex $item 0] {
            puts $report "$chain [$inst getName] [expr {[restitch_is_latch $inst] ? "latch" : "flop"}]"
        }
        incr chain
    }
    close $report
}
restitch_write_report $::env(REPORTS_DIR)/scan_chains_placed.txt $chains

# Hops between two flops under different clock gates
proc restitch_cross_gate_hops {chains} {
    set count 0
    foreach item $chains {
        set previous ""
        foreach inst [lindex $item 0] {
            if {[restitch_is_latch $inst]} {
                set previous ""
                continue
            }
            set gate [restitch_gate [[$inst findITerm CLK] getNet]]
            if {$previous ne "" && $previous ne $gate} {
                incr count
            }
            set previous $gate
        }
    }
    return $count
}
set cross_before [restitch_cross_gate_hops $chains]

# New order of each chain: the head as it stands (the first cell, or up to the last lockup
# latch), then the other cells gate by gate and leaf by leaf, then the last cell
set new_chains {}
set chain 0
foreach item $chains {
    lassign $item cells entry exit
    set head 1
    for {set index 0} {$index < [llength $cells]} {incr index} {
        if {[restitch_is_latch [lindex $cells $index]]} {
            set head [expr {$index + 1}]
        }
    }
    if {$head >= [llength $cells] - 1} {
        restitch_fail "chain $chain has no cells between its head and its last cell"
    }
    set order [lrange $cells 0 [expr {$head - 1}]]
    set gates {}
    set leaves_of [dict create]
    set members [dict create]
    foreach inst [lrange $cells $head end-1] {
        set leaf [[$inst findITerm CLK] getNet]
        set gate [restitch_gate $leaf]
        if {$gate ni $gates} {
            lappend gates $gate
            dict set leaves_of $gate {}
        }
        if {$leaf ni [dict get $leaves_of $gate]} {
            dict lappend leaves_of $gate $leaf
        }
        dict lappend members $leaf $inst
    }
    foreach gate $gates {
        foreach leaf [dict get $leaves_of $gate] {
            lappend order {*}[dict get $members $leaf]
        }
    }
    lappend order [lindex $cells end]
    if {[llength $order] != [llength $cells]} {
        restitch_fail "chain $chain: [llength $order] cells in the new order against [llength $cells]"
    }

    # No chain ends on a synchronizer's first stage: such a cell trades places with the nearest
    # cell before it that is not one. (The stitch leaves synchronizers out of the chains, so
    # this only guards against a change there.)
    set last [expr {[llength $order] - 1}]
    if {[restitch_first_stage [lindex $order $last]]} {
        set index [expr {$last - 1}]
        while {$index >= $head && [restitch_first_stage [lindex $order $index]]} {
            incr index -1
        }
        if {$index < $head} {
            restitch_fail "chain $chain: no cell that is not a synchronizer's first stage can end it"
        }
        set first_stage [lindex $order $last]
        lset order $last [lindex $order $index]
        lset order $index $first_stage
        puts "scan restitch: chain $chain would end on [$first_stage getName], the first stage of a synchronizer"
    }
    lappend new_chains [list $order $entry $exit]
    incr chain
}

# Stitch again: the entry net to the first cell, each cell's output to the next cell's input,
# the last cell's output to the exit
set moved 0
foreach item $new_chains {
    lassign $item order entry exit
    set net $entry
    foreach inst $order {
        set input [restitch_input $inst]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
            incr moved
        }
        set net [[restitch_output $inst] getNet]
    }
    if {[$exit getNet] ne $net} {
        $exit disconnect
        $exit connect $net
        incr moved
    }
}

# Buffers of hops that are gone, once nothing reads their output
set removed 0
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst $hop_buffers {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set changed 1
        } else {
            lappend kept $inst
        }
    }
    set hop_buffers $kept
}

restitch_write_report $::env(REPORTS_DIR)/scan_chains.txt $new_chains
set cross_after [restitch_cross_gate_hops $new_chains]
set chain 0
foreach item $new_chains {
    puts "scan restitch: chain $chain of [llength [lindex $item 0]] cells"
    incr chain
}
puts "scan restitch: $moved scan inputs connected anew, $removed buffers of old hops removed,\
    hops between clock gates $cross_before before and $cross_after after"
