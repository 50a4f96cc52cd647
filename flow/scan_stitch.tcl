# Scan chains stitched by location after global placement. Core flops are cut into vertical
# strips, one chain each, which run up the west half of the strip and back down the east half,
# so that both ends lie at the south edge. The ring flops form a segment of the westmost chain,
# with a lockup latch at each change of clock.

# Procedures here share variables through the global namespace, because the flow sources hooks
# inside a procedure
set ::block [ord::get_db_block]
set block $::block
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match "ICG*" [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set inputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} {
                    lappend inputs $other
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    lassign [center $inst] x y
    switch $source {
        clk_core { lappend core_flops [list $inst $x $y] }
        clk_ring { lappend ring_flops [list $inst $x $y] }
        default { utl::error FLW 921 "scan: [$inst getName] is clocked from '$source', not from a clock port" }
    }
}
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
if {$total < $chain_count} {
    utl::error FLW 922 "scan: $total scan flops for $chain_count chains"
}

# Chain lengths within one flop of each other; the westmost chain also carries the ring segment
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
lset lengths 0 [expr {[lindex $lengths 0] - [llength $ring_flops]}]
if {[lindex $lengths 0] < 1} {
    utl::error FLW 923 "scan: the ring segment alone is longer than a chain"
}

# Strips west to east, each walked up its west half and down its east half
set by_x [lsort -integer -index 1 $core_flops]
set start 0
set chains {}
foreach length $lengths {
    set strip [lrange $by_x $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set half [expr {$length / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach item [concat $up $down] {
        lappend order [lindex $item 0]
    }
    lappend chains $order
}

# Lockup latch: transparent while its clock is low, so it holds the source's data for half a
# period past the edge at which the next domain samples
set ::latch_master [$db findMaster DLLx1_ASAP7_75t_L]
proc lockup {name clock_net near} {
    set latch [odb::dbInst_create $::block $::latch_master $name]
    [$latch findITerm CLK] connect $clock_net
    $latch setLocation {*}[center $near]
    $latch setPlacementStatus PLACED
    return $latch
}

if {[llength $ring_flops]} {
    set core_clock [[$block findBTerm clk_core] getNet]
    set ring_clock [[$block findBTerm clk_ring] getNet]
    set ring_order {}
    foreach item [lsort -integer -index 1 $ring_flops] {
        lappend ring_order [lindex $item 0]
    }
    set first [lindex $chains 0]
    set entry [lockup scan_lockup_ring_in $core_clock [lindex $ring_order 0]]
    set exit [lockup scan_lockup_ring_out $ring_clock [lindex $ring_order end]]
    lset chains 0 [concat [lrange $first 0 0] [list $entry] $ring_order [list $exit] [lrange $first 1 end]]
}

# Net on an output pin, made if the pin has none
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitch: scan_in to SI, QN (or a latch's Q) to the next SI or D, the last output to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $bterm connect $net
    }
    set inverted 0
    foreach inst $order {
        set is_latch [string match "DLL*" [[$inst getMaster] getName]]
        [$inst findITerm [expr {$is_latch ? "D" : "SI"}]] connect $net
        set net [output_net [$inst findITerm [expr {$is_latch ? "Q" : "QN"}]]]
        if {!$is_latch} {
            set inverted [expr {!$inverted}]
        }
        puts $report "$chain [$inst getName] [expr {$is_latch ? "latch" : "flop"}]"
    }

    # scan_out is tied low in the RTL: the tie cell goes and the chain drives the port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[string match "TIE*" [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $port connect $net
    puts "scan: chain $chain of [llength $order] cells, [expr {$inverted ? "inverting" : "not inverting"}]"
}
close $report

# The lockup latches join the supplies
global_connect
