# Hold buffers of a routed block by endpoint, clock, unit and repair, with their endpoints' slack

foreach name {HOLD_PART FLOW_RESULTS HOLD_DIR FLOW_HOME FAST_TIMING_LIBS SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold_buffers: FAIL, $name is not set"
        exit 1
    }
}
set part $::env(HOLD_PART)
set out_dir $::env(HOLD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

proc fail {text} {
    puts "hold_buffers: FAIL, $text"
    exit 1
}

proc need {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
    return $path
}

proc read_stage {stage} {
    read_db [need $::env(FLOW_RESULTS)/$stage.odb]
    return [ord::get_db_block]
}

# The repair names its buffers hold<N>, the hold round after the finish eco_hold_buffer_<N>. A
# cell of either name that is no buffer stops the count.
proc hold_buffers {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(hold|eco_hold_buffer_)[0-9]+$} [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} {
            fail "[$inst getName] is a $master, not a buffer"
        }
        dict set found [$inst getName] $inst
    }
    return $found
}

proc write_names {block stage} {
    set file [open $::out_dir/names_$stage.tsv w]
    dict for {name inst} [hold_buffers $block] {
        puts $file "$name\t[[$inst getMaster] getName]"
    }
    close $file
}

proc read_fast_libraries {} {
    foreach lib $::env(FAST_TIMING_LIBS) {
        read_liberty [need $lib]
    }
}

# Constraints with the tree in place. The repairs leave scan_en free, and so does the timing
# before repair. The routed timing holds it at 0, as sign-off's functional mode does.
proc read_constraints {scan_enable_free} {
    set ::clock_tree_built 1
    read_sdc [need $::env(SDC_FILE)]
    if {$scan_enable_free} {
        unset_case_analysis [get_ports scan_en]
    }
}

proc read_tsv {name fields} {
    set file [open [need $::out_dir/$name]]
    set rows {}
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set row [split $line \t]
        if {[llength $row] != $fields} {
            fail "$name line $number has [llength $row] fields, not $fields"
        }
        lappend rows $row
    }
    close $file
    return $rows
}

# Names as the timer gives them, without the database's escapes
proc plain {name} {
    string map {\\ {}} $name
}

# Unit of a register, SRAM or port by its hierarchical name
proc unit_of {name} {
    if {[string first / $name] < 0 && ![string match u_* $name]} {
        return ports
    }
    regsub {^u_slice\.} $name {} name
    switch -glob -- $name {
        u_loader.* { return loader }
        u_bank_* { return dictionary }
        u_stage_* { return broadcast }
        u_matcher*.u_cell.u_west.* -
        u_matcher*.u_cell.u_east.* { return matcher_lanes }
        u_matcher* { return matcher_other }
        u_resolver.* { return resolver }
        u_ring_node.* { return ring_node }
        u_registers.* { return registers }
        u_sweep.* { return sweep }
        u_handshake.* { return handshake }
        default { return other }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_iterm {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Clock gate (or clock port) above a clock net, through the tree's buffers
set gate_of [dict create]
proc clock_gate {net} {
    if {[dict exists $::gate_of $net]} {
        return [dict get $::gate_of $net]
    }
    set current $net
    set gate none
    for {set depth 0} {$depth < 40 && $current ne "NULL"} {incr depth} {
        if {[llength [$current getBTerms]]} {
            set gate [[lindex [$current getBTerms] 0] getName]
            break
        }
        set driver [driver_of $current]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set current [$input getNet]
    }
    dict set ::gate_of $net $gate
    return $gate
}

# Where a launching and a capturing register meet in the clock tree
proc clock_relation {launch capture} {
    set launch_pin [clock_iterm $launch]
    set capture_pin [clock_iterm $capture]
    if {$launch_pin eq "NULL" || $capture_pin eq "NULL"} {
        return unclocked
    }
    set launch_net [$launch_pin getNet]
    set capture_net [$capture_pin getNet]
    if {$launch_net eq "NULL" || $capture_net eq "NULL"} {
        return unclocked
    }
    if {$launch_net eq $capture_net} {
        return same_leaf
    }
    if {[clock_gate $launch_net] eq [clock_gate $capture_net]} {
        return same_gate
    }
    return other_gate
}

proc wire_cap {net} {
    expr {[$net wire_capacitance [sta::cmd_corner] max] * 1e15}
}

# Half perimeter of a net's pins in um
proc pin_span {block db_net} {
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDefUnits]}
}

# Net driven by a pin of a path: wire capacitance in fF and routed length in um
proc net_figures {block pin} {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
        return {}
    }
    set net [$pin net]
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    set length [expr {$wire eq "NULL" ? 0 : double([$wire getLength]) / [$block getDefUnits]}]
    list [format "%s:%.2f:%.2f" [get_full_name $net] [wire_cap $net] $length]
}

proc find_pin {name} {
    if {[string first / $name] < 0} {
        set ports [get_ports -quiet $name]
        if {[llength $ports] != 1} {
            fail "endpoint $name matches [llength $ports] ports"
        }
        return [sta::get_port_pin $ports]
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        fail "endpoint $name matches [llength $pins] pins"
    }
    return $pins
}

# Worst hold path into an endpoint: slack, startpoint, clocks, clock arrivals, data arrival,
# clock tree relation, hop length and the reconvergence credit, in ps and um. The launch arrival
# is the early one at the launching register's clock pin (or at the input port), the capture
# arrival the late one at the endpoint, before uncertainty.
proc endpoint_timing {name} {
    set pin [find_pin $name]
    set end [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$end eq ""} {
        return [list $name none - - - - - - - - -]
    }
    set start [$end startpoint]
    set start_name [get_full_name $start]
    set launch_clock [expr {[$end startpoint_clock] eq "NULL" ? "none" : [get_name [$end startpoint_clock]]}]
    set capture_clock [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
    # Pin properties come in the libraries' unit (ps), path ends in seconds
    if {[$start is_top_level_port]} {
        set launch [expr {min([get_property $start arrival_min_rise], [get_property $start arrival_min_fall])}]
        set relation port
        set distance -
    } else {
        set launch_inst [sta::sta_to_db_inst [$start instance]]
        set clock_pin [clock_iterm $launch_inst]
        set launch [get_property [get_pins [get_full_name [$start instance]]/[[$clock_pin getMTerm] getName]] arrival_min_rise]
        if {[$pin is_top_level_port]} {
            set relation port
            set distance -
        } else {
            set capture_inst [sta::sta_to_db_inst [$pin instance]]
            set relation [clock_relation $launch_inst $capture_inst]
            lassign [center $launch_inst] x1 y1
            lassign [center $capture_inst] x2 y2
            set distance [format %.2f [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / [[$capture_inst getBlock] getDefUnits]}]]
        }
    }
    set capture [expr {[$end target_clk_arrival] * 1e12}]
    list $name [format %.2f [expr {[$end slack] * 1e12}]] $start_name $launch_clock $capture_clock \
        [format %.2f $launch] [format %.2f $capture] [format %.2f [expr {[$end data_arrival_time] * 1e12}]] \
        $relation $distance [format %.2f [expr {abs([$end check_crpr]) * 1e12}]]
}

switch $part {
    place {
        # No hold buffer may stand before the tree
        set block [read_stage 3_place]
        write_names $block 3_place
    }

    final {
        read_fast_libraries
        set block [read_stage 6_final]
        write_names $block 6_final
        set hold [hold_buffers $block]
        if {[dict size $hold] == 0} {
            fail "no hold buffers in 6_final"
        }

        # Registers, clock gates left out
        set registers [dict create]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                dict incr registers [unit_of [plain [$inst getName]]/CLK]
            }
        }
        set facts [open $out_dir/facts.tsv w]
        dict for {unit count} $registers {
            puts $facts "registers_$unit\t$count"
        }

        # Chains: from each buffer that no hold buffer drives, down through the hold buffers to the
        # loads that end them
        set chains [open $out_dir/chains.tsv w]
        dict for {name inst} $hold {
            set input_driver [driver_of [[$inst findITerm A] getNet]]
            if {$input_driver ne "NULL" && [dict exists $hold [[$input_driver getInst] getName]]} {
                continue
            }
            set members {}
            set ends {}
            set queue [list $inst]
            while {[llength $queue]} {
                set queue [lassign $queue current]
                lappend members [$current getName]
                set net [[$current getFirstOutput] getNet]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [$iterm getInst]
                    if {[dict exists $hold [$load getName]]} {
                        lappend queue $load
                    } else {
                        lappend ends $iterm
                    }
                }
                foreach bterm [$net getBTerms] {
                    lappend ends $bterm
                }
            }

            # Endpoints: registers, SRAM pins and output ports, through logic where a chain
            # ends on a gate
            set endpoints {}
            set through_logic 0
            set frontier $ends
            for {set depth 0} {$depth < 8 && [llength $frontier] && [llength $endpoints] < 64} {incr depth} {
                set next {}
                foreach term $frontier {
                    if {[string match *dbBTerm* $term]} {
                        lappend endpoints [$term getName]
                        continue
                    }
                    set load [$term getInst]
                    set master [$load getMaster]
                    if {[$master isBlock] || [$master isSequential]} {
                        lappend endpoints [plain [$load getName]]/[[$term getMTerm] getName]
                        continue
                    }
                    set through_logic 1
                    foreach output [$load getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                            continue
                        }
                        foreach iterm [[$output getNet] getITerms] {
                            if {[$iterm isInputSignal]} {
                                lappend next $iterm
                            }
                        }
                        foreach bterm [[$output getNet] getBTerms] {
                            lappend next $bterm
                        }
                    }
                }
                set frontier $next
            }
            if {![llength $endpoints]} {
                fail "the chain from $name reaches no endpoint"
            }
            puts $chains "$name\t[llength $members]\t[join $members { }]\t$through_logic\t[join [lsort -unique $endpoints] { }]"
        }
        close $chains

        # Scan hops: each scan input back to the register or port that drives it
        set hops [open $out_dir/hops.tsv w]
        set dbu [$block getDefUnits]
        foreach inst [$block getInsts] {
            set si [$inst findITerm SI]
            if {$si eq "NULL" || [$si getNet] eq "NULL"} {
                continue
            }
            set net [$si getNet]
            set buffers 0
            set others 0
            set source ""
            for {set depth 0} {$depth < 32} {incr depth} {
                if {[llength [$net getBTerms]]} {
                    set source port
                    break
                }
                set driver [driver_of $net]
                if {$driver eq "NULL"} {
                    set source none
                    break
                }
                set from [$driver getInst]
                if {[[$from getMaster] isSequential]} {
                    set source $from
                    break
                }
                set input [$from findITerm A]
                if {$input eq "NULL"} {
                    set source logic
                    break
                }
                if {[dict exists $hold [$from getName]]} {
                    incr buffers
                } else {
                    incr others
                }
                set net [$input getNet]
            }
            if {$source in {port none logic ""}} {
                set relation [expr {$source eq "" ? "none" : $source}]
                set distance -
                set launch_name -
            } else {
                set relation [clock_relation $source $inst]
                lassign [center $source] x1 y1
                lassign [center $inst] x2 y2
                set distance [format %.2f [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]]
                set launch_name [plain [$source getName]]
            }
            puts $hops "[plain [$inst getName]]/SI\t$launch_name\t$relation\t$distance\t$buffers\t$others"
        }
        close $hops

        # Routed timing at the fast corner with the flow's extraction, as sign-off's functional mode
        read_spef [need $::env(FLOW_RESULTS)/6_final.spef]
        read_constraints 0
        puts $facts "routed_hold_wns\t[format %.2f [worst_slack -min]]"
        close $facts

        set worst {}
        foreach end [find_timing_paths -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
            lappend worst [list [expr {[$end slack] * 1e12}] [get_full_name [$end pin]] $end]
        }
        set routed [open $out_dir/routed.tsv w]
        set rank 0
        foreach item [lrange [lsort -real -index 0 $worst] 0 19] {
            lassign $item slack name end
            set start [get_full_name [$end startpoint]]
            set launch_nets {}
            set data_nets {}
            set in_data 0
            # The path lists its pins from the endpoint back
            foreach pin [lreverse [[$end path] pins]] {
                if {[get_full_name $pin] eq $start} {
                    set in_data 1
                }
                if {$in_data} {
                    lappend data_nets {*}[net_figures $block $pin]
                } else {
                    lappend launch_nets {*}[net_figures $block $pin]
                }
            }
            set capture_nets {}
            foreach pin [lreverse [[$end target_clk_path] pins]] {
                lappend capture_nets {*}[net_figures $block $pin]
            }
            puts $routed "[join [endpoint_timing $name] \t]\t[join $data_nets { }]\t[join $launch_nets { }]\t[join $capture_nets { }]"
            incr rank
        }
        close $routed
        if {$rank < 20} {
            fail "only $rank hold endpoints timed on the routed layout"
        }
    }

    cts {
        read_fast_libraries
        set block [read_stage 4_cts]
        write_names $block 4_cts

        # Endpoints of the final chains and every scan input
        set endpoints {}
        foreach row [read_tsv chains.tsv 5] {
            lappend endpoints {*}[lindex $row 4]
        }
        foreach row [read_tsv hops.tsv 6] {
            lappend endpoints [lindex $row 0]
        }
        set endpoints [lsort -unique $endpoints]

        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        read_constraints 1
        set repaired [dict create]
        foreach name $endpoints {
            dict set repaired $name [lindex [endpoint_timing $name] 1]
        }

        # Before repair: the hold buffers of this stage taken out of the database in memory
        set names [dict keys [hold_buffers $block]]
        if {![llength $names]} {
            fail "no hold buffers in 4_cts"
        }
        remove_buffers {*}[get_cells $names]

        # The repair refuses buffers on a port's net. Those come out by hand: the port's net
        # takes the loads or the driver of the other.
        dict for {name inst} [hold_buffers $block] {
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst getFirstOutput] getNet]
            odb::dbInst_destroy $inst
            if {[llength [$input_net getBTerms]] && [llength [$output_net getBTerms]]} {
                fail "$name sits between two ports"
            }
            if {[llength [$input_net getBTerms]]} {
                set kept $input_net
                set gone $output_net
            } else {
                set kept $output_net
                set gone $input_net
            }
            foreach iterm [$gone getITerms] {
                set load [$iterm getInst]
                set held [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $kept
                $load setDoNotTouch $held
            }
            odb::dbNet_destroy $gone
        }
        set left [dict size [hold_buffers $block]]
        estimate_parasitics -placement
        set pre [open $out_dir/pre.tsv w]
        foreach name $endpoints {
            puts $pre "[join [endpoint_timing $name] \t]\t[dict get $repaired $name]"
        }
        close $pre
        set facts [open $out_dir/facts_cts.tsv w]
        puts $facts "removed\t[expr {[llength $names] - $left}]"
        puts $facts "left\t$left"
        close $facts
    }

    grt {
        read_fast_libraries
        set block [read_stage 5_1_grt]
        write_names $block 5_1_grt
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        read_constraints 0
        global_route -allow_congestion
        estimate_parasitics -global_routing
        read_constraints 0
        set grt [open $out_dir/grt.tsv w]
        foreach row [read_tsv routed.tsv 14] {
            set columns {}
            foreach column [lrange $row 11 13] {
                set nets {}
                foreach item $column {
                    set net_name [lindex [split $item :] 0]
                    set net [get_nets $net_name]
                    lappend nets [format "%s:%.2f:%.2f" $net_name [wire_cap $net] \
                        [pin_span $block [sta::sta_to_db_net $net]]]
                }
                lappend columns [join $nets { }]
            }
            puts $grt "[join [endpoint_timing [lindex $row 0]] \t]\t[join $columns \t]"
        }
        close $grt
    }

    summary {
        set report [open $out_dir/summary.txt w]
        proc say {text} {
            puts $::report $text
            puts $text
        }
        proc number {value what} {
            if {![string is double -strict $value]} {
                fail "$what is '$value', not a number"
            }
            return $value
        }
        set block_name [expr {[info exists ::env(HOLD_BLOCK)] ? $::env(HOLD_BLOCK) : [file tail $out_dir]}]

        # Repair of each buffer: after the tree if 4_cts holds it, else at global route
        foreach stage {3_place 4_cts 5_1_grt 6_final} {
            set names($stage) [dict create]
            foreach row [read_tsv names_$stage.tsv 2] {
                dict set names($stage) {*}$row
            }
        }
        if {[dict size $names(3_place)]} {
            fail "[dict size $names(3_place)] hold buffers before the tree"
        }
        set origin [dict create]
        dict for {name master} $names(6_final) {
            if {[dict exists $names(4_cts) $name]} {
                dict set origin $name tree
            } elseif {[dict exists $names(5_1_grt) $name]} {
                dict set origin $name route
            } elseif {[string match eco_hold_buffer_* $name]} {
                dict set origin $name round
            } else {
                fail "$name comes after global route and is not the hold round's"
            }
        }
        set origins {tree route round}
        foreach stage {4_cts 5_1_grt} {
            set lost($stage) 0
            foreach name [dict keys $names($stage)] {
                if {![dict exists $names(6_final) $name]} {
                    incr lost($stage)
                }
            }
        }

        set facts [dict create]
        foreach row [concat [read_tsv facts.tsv 2] [read_tsv facts_cts.tsv 2]] {
            lassign $row key value
            dict set facts $key [number $value $key]
        }
        set registers 0
        dict for {key value} $facts {
            if {[string match registers_* $key]} {
                set registers [expr {$registers + $value}]
            }
        }
        if {[dict get $facts left] > 0} {
            fail "[dict get $facts left] hold buffers stayed in 4_cts when they were taken out"
        }

        # Area and leakage of each master, from the typical and slow Liberty of its flavour
        set cells [dict create]
        foreach lib $::env(FAST_TIMING_LIBS) {
            if {![string match *INVBUF* $lib]} {
                continue
            }
            foreach corner {TT SS} {
                set path [need [string map [list _FF_ _${corner}_] $lib]]
                set file [open $path rb]
                set text [read $file]
                close $file
                if {[string match *.gz $path]} {
                    set text [zlib gunzip $text]
                }
                foreach chunk [lrange [split [string map [list "\n  cell (" \x01] $text] \x01] 1 end] {
                    if {![regexp {^([^)]+)\)\s*\{\s*area : ([0-9.eE+-]+)} $chunk -> cell area]} {
                        continue
                    }
                    set leakage 0.0
                    foreach {match value} [regexp -all -inline {leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*related_pg_pin} $chunk] {
                        set leakage [expr {$leakage + $value}]
                    }
                    dict set cells $cell area $area
                    dict set cells $cell $corner $leakage
                }
            }
        }

        # Pre-repair timing of each endpoint
        set timing [dict create]
        foreach row [read_tsv pre.tsv 12] {
            dict set timing [lindex $row 0] $row
        }

        proc endpoint_class {name} {
            set cut [string last / $name]
            if {$cut < 0} {
                return output_port
            }
            set pin [string range $name [expr {$cut + 1}] end]
            if {$pin in {SI D SE}} {
                return $pin
            }
            if {[string match *u_ram $name] || [string match *u_ram/* $name]} {
                return SRAM
            }
            return $pin
        }
        proc bin_of {slack} {
            set low [expr {int(floor($slack / 5.0)) * 5}]
            format "%+d..%+d" $low [expr {$low + 5}]
        }
        proc amount {name key} {
            upvar #0 $name table
            expr {[info exists table($key)] ? $table($key) : 0}
        }
        proc tally {name key {amount 1}} {
            upvar #0 $name table
            if {![info exists table($key)]} {
                set table($key) 0
            }
            set table($key) [expr {$table($key) + $amount}]
        }

        # Each chain serves the endpoint with the worst slack before repair among those it reaches
        set served {}
        set total 0
        foreach row [read_tsv chains.tsv 5] {
            lassign $row first count members through endpoints
            set worst ""
            foreach endpoint $endpoints {
                if {![dict exists $timing $endpoint]} {
                    fail "no timing for $endpoint"
                }
                set slack [lindex [dict get $timing $endpoint] 1]
                if {$slack eq "none"} {
                    continue
                }
                number $slack "slack of $endpoint"
                if {$worst eq "" || $slack < [lindex $worst 1]} {
                    set worst [list $endpoint $slack]
                }
            }
            if {$worst eq ""} {
                fail "the chain from $first serves no timed endpoint"
            }
            lassign $worst endpoint slack
            lassign [dict get $timing $endpoint] - - start launch_clock capture_clock launch capture arrival relation distance crpr repaired
            set class [endpoint_class $endpoint]
            set unit [unit_of $endpoint]
            set start_kind [expr {$relation eq "port" && [string first / $start] < 0 ? "input port" : "register"}]
            set clocks "$launch_clock ($start_kind) to $capture_clock"
            foreach member $members {
                if {![dict exists $origin $member]} {
                    fail "$member of the chain from $first is not in 6_final"
                }
                set stage [dict get $origin $member]
                set master [dict get $names(6_final) $member]
                if {![dict exists $cells $master]} {
                    fail "no Liberty data for $master"
                }
                tally by_class "$class,$stage"
                tally by_clocks "$clocks,$stage"
                tally by_unit "$unit,$stage"
                tally by_bin "[bin_of $slack],$stage"
                tally by_relation "$relation,$stage"
                tally by_logic "$through,$stage"
                tally buffer_area $stage [dict get $cells $master area]
                tally leakage_TT $stage [dict get $cells $master TT]
                tally leakage_SS $stage [dict get $cells $master SS]
                tally buffer_count $stage
                incr total
            }
            tally endpoints_by_bin [bin_of $slack]
            if {[dict get $origin [lindex $members 0]] eq "route" && $repaired ne "none"} {
                tally route_after_tree [bin_of [number $repaired "slack after tree repair"]]
            }
            lappend served [list $slack $endpoint $start $launch $capture $crpr $relation $distance $count]
        }
        if {$total != [dict size $names(6_final)]} {
            fail "$total buffers in chains, [dict size $names(6_final)] in 6_final"
        }

        proc by_number {a b} {
            expr {[scan $a %d] - [scan $b %d]}
        }
        proc table {title name {order -ascii}} {
            upvar #0 $name table
            say ""
            say $title
            say [format "  %-36s %8s %8s %8s %8s" "" "tree" "route" "round" "total"]
            set keys [lsort -unique [lmap key [array names table] {lindex [split $key ,] 0}]]
            if {$order eq "-numeric"} {
                set keys [lsort -command by_number $keys]
            }
            foreach key $keys {
                set counts [lmap stage $::origins {amount $name $key,$stage}]
                say [format "  %-36s %8d %8d %8d %8d" $key {*}$counts [tcl::mathop::+ {*}$counts]]
            }
        }

        set from_round [llength [lsearch -all -exact [dict values $origin] round]]
        say "hold_buffers: $block_name, $total hold buffers, [dict size $names(4_cts)] after the tree\
            ($lost(4_cts) gone by 6_final), [expr {[dict size $names(5_1_grt)] - [dict size $names(4_cts)] + $lost(4_cts)}] at\
            global route, $from_round in the hold round after the finish, $registers registers"
        set area [lmap stage $origins {amount buffer_area $stage}]
        set leakage_typical [lmap stage $origins {expr {[amount leakage_TT $stage] / 1000.0}}]
        set leakage_slow [lmap stage $origins {expr {[amount leakage_SS $stage] / 1000.0}}]
        say [format "hold_buffers: area %.1f um2 (tree %.1f, route %.1f, round %.1f), leakage %.2f nW at TT and %.2f nW at SS" \
            [tcl::mathop::+ {*}$area] {*}$area [tcl::mathop::+ {*}$leakage_typical] [tcl::mathop::+ {*}$leakage_slow]]
        say [format "hold_buffers: per repair, leakage at TT %.2f nW (tree), %.2f nW (route) and %.2f nW (round)" \
            {*}$leakage_typical]
        say [format "hold_buffers: routed hold WNS at FF %.2f ps (flow's extraction, scan_en at 0)" [dict get $facts routed_hold_wns]]
        table "Buffers by endpoint class" by_class
        table "Buffers by launching and capturing clock" by_clocks
        table "Buffers by unit of the endpoint" by_unit
        table "Buffers by clock tree relation of launch and capture" by_relation
        table "Buffers by chain ending through logic (1) or on the endpoint (0)" by_logic
        table "Buffers by endpoint slack at FF before repair (ps)" by_bin -numeric

        say ""
        say "Registers by unit"
        dict for {key value} $facts {
            if {[string match registers_* $key]} {
                say [format "  %-36s %8d" [string range $key 10 end] $value]
            }
        }

        say ""
        say "Endpoints by slack at FF before repair (ps)"
        foreach key [lsort -command by_number [array names endpoints_by_bin]] {
            say [format "  %-12s %8d" $key $endpoints_by_bin($key)]
        }
        say ""
        say "Endpoints of the route repair by slack at FF after the tree's repair (ps)"
        foreach key [lsort -command by_number [array names route_after_tree]] {
            say [format "  %-12s %8d" $key $route_after_tree($key)]
        }

        say ""
        say "Worst 20 endpoints before repair (FF, placement parasitics, ps; skew net of reconvergence)"
        say [format "  %7s %7s %7s %6s %6s %-10s %6s %3s  %s <- %s" slack launch capture crpr skew relation um bufs endpoint startpoint]
        foreach item [lrange [lsort -real -index 0 $served] 0 19] {
            lassign $item slack endpoint start launch capture crpr relation distance count
            say [format "  %7.1f %7.1f %7.1f %6.1f %6.1f %-10s %6s %3d  %s <- %s" $slack $launch $capture $crpr \
                [expr {$capture - $launch - $crpr}] $relation $distance $count $endpoint $start]
        }

        # Scan hops: how often the two registers of a hop share a leaf or a gate
        set hop_rows [read_tsv hops.tsv 6]
        foreach row $hop_rows {
            lassign $row endpoint launch relation distance buffers others
            tally hops $relation
            tally unit_hops "[unit_of $endpoint],$relation"
            tally unit_hop_buffers "[unit_of $endpoint],$relation" $buffers
            tally hop_buffers $relation [number $buffers "hold buffers on $endpoint"]
            if {$buffers > 0} {
                tally hops_buffered $relation
            }
            if {$distance ne "-"} {
                tally hop_length $relation [number $distance "hop length of $endpoint"]
            }
            if {[dict exists $timing $endpoint]} {
                lassign [dict get $timing $endpoint] - slack - - - launch capture - - - crpr
                if {$slack ne "none"} {
                    tally hop_slack $relation [number $slack "slack of $endpoint"]
                    tally hop_skew $relation [expr {$capture - $launch - $crpr}]
                    tally hop_crpr $relation $crpr
                    tally hop_capture $relation $capture
                    tally hop_timed $relation
                    if {$slack < 15} {
                        tally hop_under_15 $relation
                    }
                    if {$slack < 22} {
                        tally hop_under_22 $relation
                    }
                }
            }
        }
        say ""
        say "Scan hops by clock tree relation (slack at FF before repair)"
        say [format "  %-12s %7s %9s %8s %8s %7s %7s %7s %7s %7s %7s" relation hops buffered buffers "buf/hop" \
            "um" slack "<15ps" skew crpr latency]
        foreach relation [lsort [array names hops]] {
            set timed [expr {[info exists hop_timed($relation)] ? $hop_timed($relation) : 0}]
            set length [expr {[info exists hop_length($relation)] ? $hop_length($relation) / $hops($relation) : 0}]
            set mean [expr {$timed ? $hop_slack($relation) / $timed : 0}]
            set under [expr {[info exists hop_under_15($relation)] ? $hop_under_15($relation) : 0}]
            set buffered [expr {[info exists hops_buffered($relation)] ? $hops_buffered($relation) : 0}]
            set skew [expr {$timed ? $hop_skew($relation) / $timed : 0}]
            set crpr [expr {$timed ? $hop_crpr($relation) / $timed : 0}]
            set latency [expr {$timed ? $hop_capture($relation) / $timed : 0}]
            say [format "  %-12s %7d %9d %8d %8.2f %7.2f %7.1f %7d %7.1f %7.1f %7.1f" $relation $hops($relation) $buffered \
                $hop_buffers($relation) [expr {double($hop_buffers($relation)) / $hops($relation)}] $length $mean $under \
                $skew $crpr $latency]
        }

        say ""
        say "Scan hops by unit of the capturing register: hops (hold buffers)"
        set relations {same_leaf same_gate other_gate port}
        say [format "  %-16s %16s %16s %16s %16s" unit {*}$relations]
        foreach unit [lsort -unique [lmap key [array names unit_hops] {lindex [split $key ,] 0}]] {
            set cells {}
            foreach relation $relations {
                set key $unit,$relation
                if {[info exists unit_hops($key)]} {
                    lappend cells "$unit_hops($key) ($unit_hop_buffers($key))"
                } else {
                    lappend cells "0 (0)"
                }
            }
            say [format "  %-16s %16s %16s %16s %16s" $unit {*}$cells]
        }

        # The routed worst endpoints against the same endpoints with global-route parasitics
        set grt_rows [dict create]
        foreach row [read_tsv grt.tsv 14] {
            dict set grt_rows [lindex $row 0] $row
        }
        proc sum_nets {column index} {
            set sum 0.0
            foreach item $column {
                set sum [expr {$sum + [number [lindex [split $item :] $index] "net figure $item"]}]
            }
            return $sum
        }
        say ""
        say "Worst 20 routed endpoints at FF: global route against routed (ps, fF, um)"
        say [format "  %6s %6s %6s %7s %7s %6s %6s %6s %6s %6s %6s  %s <- %s" grt routed delta "d-launch" "d-capt" "d-crpr" \
            "d-data" "capG" "capR" "span" "wire" endpoint startpoint]
        foreach row [read_tsv routed.tsv 14] {
            set endpoint [lindex $row 0]
            if {![dict exists $grt_rows $endpoint]} {
                fail "no global-route timing for $endpoint"
            }
            set before [dict get $grt_rows $endpoint]
            foreach index {1 5 6 7 10} {
                number [lindex $row $index] "routed figure $index of $endpoint"
                number [lindex $before $index] "global-route figure $index of $endpoint"
            }
            say [format "  %6.1f %6.1f %6.1f %7.1f %7.1f %6.1f %6.1f %6.2f %6.2f %6.1f %6.1f  %s <- %s" \
                [lindex $before 1] [lindex $row 1] [expr {[lindex $row 1] - [lindex $before 1]}] \
                [expr {[lindex $row 5] - [lindex $before 5]}] [expr {[lindex $row 6] - [lindex $before 6]}] \
                [expr {[lindex $row 10] - [lindex $before 10]}] \
                [expr {([lindex $row 7] - [lindex $row 5]) - ([lindex $before 7] - [lindex $before 5])}] \
                [sum_nets [lindex $before 11] 1] [sum_nets [lindex $row 11] 1] \
                [sum_nets [lindex $before 11] 2] [sum_nets [lindex $row 11] 2] $endpoint [lindex $row 2]]
        }
        say ""
        say "Clock nets of the worst 20 at FF: wire capacitance at global route and routed (fF)"
        say [format "  %9s %9s %9s %9s  %s" "launchG" "launchR" "captureG" "captureR" endpoint]
        foreach row [read_tsv routed.tsv 14] {
            set before [dict get $grt_rows [lindex $row 0]]
            say [format "  %9.1f %9.1f %9.1f %9.1f  %s" [sum_nets [lindex $before 12] 1] [sum_nets [lindex $row 12] 1] \
                [sum_nets [lindex $before 13] 1] [sum_nets [lindex $row 13] 1] [lindex $row 0]]
        }
        close $report
    }

    default {
        fail "unknown part '$part'"
    }
}
