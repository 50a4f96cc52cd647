# Stepping B timing round on the routed base database, at the period that CLK_CORE_PERIOD_PS gives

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

proc slack_line {label} {
    puts [format "eco: %s, setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" $label \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

slack_line [format "round 1 at %.0f ps, before" $period]

# Base state of every logic instance, to count what the round touches. Fill, decap and tap
# cells are physical only; the fill masters in use are kept for the refill.
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}]
}
set base_state [dict create]
set fill_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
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
    puts [format "eco: round 1 touched 0 of %d instances (0.00%%, at most %d), margins %.0f ps setup and %.0f ps hold already met" \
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
global_route -start_incremental
# Stepping B may resize, swap Vt, buffer or move, so no gate is cloned and no buffer removed
if {$setup_short} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -max_buffer_percent 1
}

# Hold is mended one endpoint at a time, with a delay buffer at the short pin until it keeps the
# margin. The resizer's own hold repair, given one endpoint 0.1 ps short on the derivative,
# inserted 961 buffers and resized 457 cells across the block.
if {$hold_short} {
    set index 0
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        set pin_name [get_full_name $pin]
        set slack [get_property $path slack]
        puts [format "eco: hold at %s is %.1f ps" $pin_name $slack]
        for {set count 0} {$slack < $hold_margin} {incr count} {
            if {$count == 4} {
                utl::error FLW 982 [format "eco: %s keeps only %.1f ps of hold after 4 buffers" $pin_name $slack]
            }
            insert_buffer -load_pins [list $pin_name] -buffer_cell $::env(ECO_HOLD_CELL) \
                -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index
            incr index
            set slack [get_property [find_timing_paths -path_delay min -corner fast -to $pin] slack]
            puts [format "eco: hold at %s is %.1f ps with %d buffers" $pin_name $slack [expr {$count + 1}]]
        }
    }
}

slack_line [format "round 1 at %.0f ps, after the repairs and before routing" $period]

# Only new and resized cells may move
proc base_master_kept {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::base_state $name] && [lindex [dict get $::base_state $name] 0] eq [[$inst getMaster] getName]}]
}
foreach inst [$block getInsts] {
    if {[base_master_kept $inst]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Changed cells and their nets
set added 0
set resized 0
set moved 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[physical_only [$inst getMaster]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $base_state $name]} {
        incr added
        puts "eco: added $name ($master)"
    } else {
        set state [dict get $base_state $name]
        set was_resized [expr {![base_master_kept $inst]}]
        set was_moved [expr {[lrange $state 1 2] ne [$inst getLocation]}]
        if {!$was_resized && !$was_moved} {
            continue
        }
        if {$was_resized} {
            incr resized
            puts "eco: resized $name from [lindex $state 0] to $master"
        }
        if {$was_moved} {
            incr moved
            puts "eco: moved $name from [lrange $state 1 2] to [$inst getLocation]"
        }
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
        puts "eco: removed $name"
    }
}
set touched [expr {$added + $removed + $resized + $moved}]
puts [format "eco: round 1 touched %d of %d instances (%.2f%%, at most %d): %d added, %d removed, %d resized, %d moved, %d nets rerouted" \
    $touched $instance_count [expr {100.0 * $touched / $instance_count}] $allowed \
    $added $removed $resized $moved [dict size $changed_nets]]
if {$touched > $allowed} {
    utl::error FLW 981 "eco: round 1 touched more than $limit_pct% of the instances"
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
