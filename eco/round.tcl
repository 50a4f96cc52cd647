# Timing ECO round on a routed database, at the period that CLK_CORE_PERIOD_PS gives, for one
# level and use (ECO_LEVEL, ECO_USE): revision A's hold round, stepping B or stepping C

define_corners slow fast
foreach lib $::env(TIMING_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_TIMING_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(BASE_RESULTS)/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
read_spef -corner slow $::env(BASE_RESULTS)/6_final.spef
read_spef -corner fast $::env(BASE_RESULTS)/6_final.spef
read_sdc $::env(SDC_FILE)

set period [get_property [get_clocks clk_core] period]
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set limit_pct $::env(ECO_LIMIT_PCT)
set round_name [format "%s %s at %.0f ps" $::env(ECO_LEVEL) $::env(ECO_USE) $period]

proc note {text} {
    puts "eco: $::round_name, $text"
}

proc slack_line {label} {
    note [format "%s: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" $label \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

slack_line "before"

# Base state of every logic instance, to count what the round touches. Fill, decap and tap
# cells are physical only; the fill masters in use are kept for the refill.
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}]
}
set base_state [dict create]
set base_status [dict create]
set fill_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set base_status [$inst getName] [$inst getPlacementStatus]
    if {[$master getType] eq "CORE_SPACER"} {
        dict set fill_masters [$master getName] 1
    }
    if {[physical_only $master]} {
        continue
    }
    dict set base_state [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}
set instance_count [dict size $base_state]
set allowed [expr {int($instance_count * $limit_pct / 100.0)}]

# Nothing to do while both slacks keep their margins
set setup_short [expr {[worst_slack -max -corner slow] < $setup_margin}]
set hold_short [expr {[worst_slack -min -corner fast] < $hold_margin}]
if {!$setup_short && !$hold_short} {
    note [format "touched 0 of %d instances (0.00%%, at most %d), margins %.0f ps setup and %.0f ps hold already met" \
        $instance_count $allowed $setup_margin $hold_margin]
    set marker [open $::env(ECO_RESULTS)/unchanged w]
    close $marker
    exit 0
}

# The flow's list of barred cells holds in every round too. Without it, the resizer swapped the
# flow's hold buffers for the platform's barred delay cells (HB*xp67).
set_dont_use [get_lib_cells $::env(ECO_DONT_USE)]

# Repairs stay off the clock tree, whose cells are frozen
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set_dont_touch [get_nets [$net getName]]
    }
}

remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7

# The incremental route starts after the Vt swaps. A cell swapped for its twin of another Vt
# keeps its footprint and pins, so its wires stay; with the route started, the router would
# take them up and route them again.
set incremental_route 0
proc start_incremental_route {} {
    if {!$::incremental_route} {
        global_route -start_incremental
        set ::incremental_route 1
    }
}

# Instances touched so far, by kind, and the hold buffers that the swaps are charged with. A
# resized cell that legalization moves counts twice, as in sign-off's frozen figures.
proc touched_count {} {
    set resized 0
    set moved 0
    set added 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $::base_state $name]} {
            incr added
            continue
        }
        set state [dict get $::base_state $name]
        if {[lindex $state 0] ne [$master getName]} {
            incr resized
        }
        if {[lrange $state 1 2] ne [$inst getLocation]} {
            incr moved
        }
    }
    return [list $resized $moved $added]
}
set charged 0
set resized_names [dict create]
set limit_reached 0

proc pass_line {label} {
    lassign [touched_count] resized moved added
    set touched [expr {$resized + $moved + $added}]
    note [format "%s: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast, touched %d of %d instances (%.2f%%, at most %d): %d resized, %d moved, %d added, %d hold buffers charged" \
        $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
        $touched $::instance_count [expr {100.0 * $touched / $::instance_count}] $::allowed \
        $resized $moved $added $::charged]
    return $touched
}

# Setup passes, on the endpoints under the setup margin at the slow corner. A pass goes through
# the cells of their paths, those on the most such paths first, and keeps a change only where it
# gains setup slack through the cell. Registers, clock gates and macros stay as they are.
proc short_ends {} {
    find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::setup_margin
}

proc candidates {} {
    set count [dict create]
    set shortfall [dict create]
    foreach end [short_ends] {
        set missing [expr {$::setup_margin - [get_property $end slack]}]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            set name [$inst getName]
            dict incr count $name
            dict set shortfall $name [expr {[dict exists $shortfall $name] ? [dict get $shortfall $name] : 0} + $missing]
        }
    }
    set order {}
    dict for {name paths} $count {
        lappend order [list $name $paths [dict get $shortfall $name]]
    }
    return [lmap item [lsort -index 2 -real -decreasing [lsort -index 1 -integer -decreasing [lsort -index 0 $order]]] {
        lindex $item 0
    }]
}

proc output_pins {name} {
    get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"
}

proc worst_setup_through {pins} {
    set worst 1e9
    foreach pin $pins {
        foreach path [find_timing_paths -path_delay max -corner slow -through $pin] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Hold hops that a cell launches at the fast corner, with their slack, down to a bound
proc hold_hops {pins bound} {
    set hops [dict create]
    foreach pin $pins {
        foreach path [find_timing_paths -path_delay min -corner fast -through $pin -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $bound] {
            dict set hops [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
    }
    return $hops
}

# Other cells of the same function and Vt, ordered by drive. Each corner has its own copy of a
# library cell; the slow corner's is read.
proc library_cell {name} {
    lindex [get_lib_cells $name] 0
}
set library_cells [dict create]
foreach lib_cell [get_lib_cells *] {
    set name [get_name $lib_cell]
    if {[regexp {^(.+)x(p?[0-9]+[p0-9]*f?)_ASAP7_75t_(SL|L|R)$} $name -> family drive vt]} {
        dict set library_cells "$family $vt" $name [get_property $lib_cell area]
    }
}
proc larger_cell {master} {
    if {![regexp {^(.+)x(p?[0-9]+[p0-9]*f?)_ASAP7_75t_(SL|L|R)$} $master -> family drive vt]} {
        return ""
    }
    set area [get_property [library_cell $master] area]
    foreach {name larger_area} [lsort -stride 2 -index 1 -real [dict get $::library_cells "$family $vt"]] {
        if {$larger_area > $area && ![get_property [library_cell $name] dont_use]} {
            return $name
        }
    }
    return ""
}
proc slvt_twin {master} {
    if {![regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL twin]} {
        return ""
    }
    return $twin
}

# One change: taken back unless it gains setup through the cell and its hold buffers fit. A swap
# that gains d at the slow corner takes about 0.55 d at the fast one, so each hop that the cell
# launches with less than the hold margin plus 0.55 d is charged one buffer.
proc try_change {name target allow_hops} {
    set pins [output_pins $name]
    set before [worst_setup_through $pins]
    if {$before >= $::setup_margin} {
        return 0
    }
    set hops [hold_hops $pins [expr {$::hold_margin + 0.55 * 40}]]
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    replace_cell $name $target
    set gain [expr {[worst_setup_through $pins] - $before}]
    set charge 0
    dict for {endpoint slack} $hops {
        if {$slack < $::hold_margin + 0.55 * $gain} {
            incr charge
        }
    }
    set new [expr {[dict exists $::resized_names $name] ? 0 : 1}]
    set total [expr {[dict size $::resized_names] + $new + $::moved_before + $::charged + $charge}]
    if {$gain < 0.5 || ($charge > 0 && !$allow_hops)} {
        replace_cell $name $master
        return 0
    }
    if {$total > $::allowed} {
        replace_cell $name $master
        note [format "%s of %s stops the pass: it would take the round to %d of at most %d instances" \
            $::pass_kind $name $total $::allowed]
        set ::limit_reached 1
        return 0
    }
    incr ::charged $charge
    if {[lindex [dict get $::base_state $name] 0] ne $target} {
        dict set ::resized_names $name 1
    } else {
        dict unset ::resized_names $name
    }
    note [format "%s %s from %s to %s, %.1f ps gained, %d hold hops charged" $::pass_kind $name $master $target \
        $gain $charge]
    return 1
}

proc setup_pass {kind} {
    set ::pass_kind $kind
    foreach allow_hops {0 1} {
        for {set sweep 0} {$sweep < 20} {incr sweep} {
            set changed 0
            foreach name [candidates] {
                set master [[[$::block findInst $name] getMaster] getName]
                set target [expr {$kind eq "Vt swap" ? [slvt_twin $master] : [larger_cell $master]}]
                if {$target ne ""} {
                    incr changed [try_change $name $target $allow_hops]
                }
                if {$::limit_reached} {
                    return
                }
            }
            if {$changed == 0 || [llength [short_ends]] == 0} {
                break
            }
        }
        if {[llength [short_ends]] == 0} {
            break
        }
    }
}

# Only new and resized cells may move; a cell swapped for its twin of another Vt keeps its
# footprint, so it stays too
proc same_footprint {old new} {
    regsub {_ASAP7_75t_(SL|L|R)$} $old "" old_stem
    regsub {_ASAP7_75t_(SL|L|R)$} $new "" new_stem
    return [expr {$old_stem eq $new_stem}]
}
proc base_master_kept {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::base_state $name] && [lindex [dict get $::base_state $name] 0] eq [[$inst getMaster] getName]}]
}
proc keeps_place {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::base_state $name] && [same_footprint [lindex [dict get $::base_state $name] 0] [[$inst getMaster] getName]]}]
}
# A kept cell that the flow left movable is locked for the legalization and then gets its
# status back. The flow fixes the SRAMs, taps and clock gates (FIRM and LOCKED in the database,
# FIXED in the DEF), and they keep that status: a later placement step must not move them. A new
# or resized cell is a logic cell, PLACED as in the flow.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[keeps_place $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Each pass ends with the count of touched instances, legalization's moves included. A pass
# that takes the round past its limit is taken back whole, and the round goes on from the last
# state within it.
proc snapshot {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        if {![physical_only [$inst getMaster]]} {
            dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    return $state
}
proc restore {state} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $state $name]} {
            lassign [dict get $state $name] master x y
            if {[[$inst getMaster] getName] ne $master} {
                replace_cell $name $master
            }
            $inst setLocation $x $y
        }
    }
}

# Passes in order; ECO_PASSES may name fewer, for a trial of one kind alone
set pass_kinds {"Vt swap" "sizing"}
if {[info exists ::env(ECO_PASSES)] && $::env(ECO_PASSES) ne ""} {
    set pass_kinds [split $::env(ECO_PASSES) ,]
}
if {$setup_short} {
    set pass 0
    foreach kind $pass_kinds {
        if {[llength [short_ends]] == 0} {
            break
        }
        if {$kind ne "Vt swap"} {
            start_incremental_route
        }
        incr pass
        set state [snapshot]
        set charged_before $charged
        set resized_before $resized_names
        lassign [touched_count] resized_count moved_before added_count
        setup_pass $kind
        if {$kind ne "Vt swap"} {
            legalize
        }
        set touched [pass_line "pass $pass ($kind)"]
        if {$touched + $charged > $allowed} {
            restore $state
            set charged $charged_before
            set resized_names $resized_before
            pass_line "pass $pass ($kind) taken back, over the limit"
            break
        }
        if {$limit_reached} {
            break
        }
    }
    set left [llength [short_ends]]
    if {$left} {
        note [format "%d endpoints stay under the %.0f ps setup margin within the limit; the round goes on with the best state it reached" \
            $left $setup_margin]
    }
}

# Hold is mended one endpoint at a time, with a delay buffer at the short pin until it keeps the
# margin. The resizer's own hold repair, given one endpoint 0.1 ps short on the derivative,
# inserted 961 buffers and resized 457 cells across the block.
set hold_short [expr {[worst_slack -min -corner fast] < $hold_margin}]
start_incremental_route
if {$hold_short} {
    set index 0
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        set pin_name [get_full_name $pin]
        set slack [get_property $path slack]
        note [format "hold at %s is %.1f ps" $pin_name $slack]
        for {set count 0} {$slack < $hold_margin} {incr count} {
            if {$count == 4} {
                utl::error FLW 982 [format "eco: %s keeps only %.1f ps of hold after 4 buffers" $pin_name $slack]
            }
            insert_buffer -load_pins [list $pin_name] -buffer_cell $::env(ECO_HOLD_CELL) \
                -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index
            incr index
            set slack [get_property [find_timing_paths -path_delay min -corner fast -to $pin] slack]
            note [format "hold at %s is %.1f ps with %d buffers" $pin_name $slack [expr {$count + 1}]]
        }
    }
}

slack_line "after the repairs and before routing"

legalize

# Changed cells and their nets. A cell swapped for its twin of another Vt keeps its footprint
# and pins, so its wires stay.
set added 0
set resized 0
set swapped 0
set moved 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[physical_only [$inst getMaster]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set rewire 1
    if {![dict exists $base_state $name]} {
        incr added
        note "added $name ($master)"
    } else {
        set state [dict get $base_state $name]
        set was_resized [expr {![base_master_kept $inst]}]
        set was_moved [expr {[lrange $state 1 2] ne [$inst getLocation]}]
        if {!$was_resized && !$was_moved} {
            continue
        }
        if {$was_resized} {
            incr resized
            if {[same_footprint [lindex $state 0] $master] && !$was_moved} {
                incr swapped
                set rewire 0
            }
            note "resized $name from [lindex $state 0] to $master"
        }
        if {$was_moved} {
            incr moved
            note "moved $name from [lrange $state 1 2] to [$inst getLocation]"
        }
    }
    if {!$rewire} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $base_state] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        note "removed $name"
    }
}
set touched [expr {$added + $removed + $resized + $moved}]
note [format "touched %d of %d instances (%.2f%%, at most %d): %d added, %d removed, %d resized (%d Vt swaps), %d moved, %d nets rerouted" \
    $touched $instance_count [expr {100.0 * $touched / $instance_count}] $allowed \
    $added $removed $resized $swapped $moved [dict size $changed_nets]]
if {$touched > $allowed} {
    utl::error FLW 981 "eco: $round_name touched more than $limit_pct% of the instances"
}

# Placement status: every instance that the round kept in place has the status that it had
# before the round, and every new or resized cell is PLACED. Counted by kind of instance.
proc status_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return SRAM
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        return tap
    } elseif {[string match ICG* $name]} {
        return "clock gate"
    } elseif {[$master getType] eq "CORE_SPACER"} {
        return fill
    }
    return logic
}
set status_counts [dict create]
set status_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set status [$inst getPlacementStatus]
    set kind [status_kind $master]
    dict incr status_counts "$kind [expr {[$inst isFixed] ? {fixed} : {placed}}]"
    if {$kind eq "fill"} {
        continue
    }
    set kept [expr {[dict exists $base_status $name] && (![dict exists $base_state $name] || [keeps_place $inst])}]
    set wanted [expr {$kept ? [dict get $base_status $name] : "PLACED"}]
    if {$status ne $wanted} {
        note "placement status of $name ([$master getName]) is $status, not $wanted"
        incr status_changed
    }
}
note "placement status: [join [lmap {key count} [lsort -stride 2 -index 0 $status_counts] {format {%s %d} $key $count}] {, }]"
if {$status_changed} {
    utl::error FLW 983 "eco: $round_name changed the placement status of $status_changed instances"
}

foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(ECO_RESULTS)/round_1_drc.rpt

filler_placement [dict keys $fill_masters]
global_connect

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
