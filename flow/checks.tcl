# The flow stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
# SRAM or an unconnected supply pin

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# Constraints, read with queries that fail when they find nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::plain_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    lappend failures "constraints: $message"
}

# Endpoints
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $unconstrained] ne ""} {
    lappend failures "timing setup:\n$unconstrained"
}

# SRAMs: placed and fixed inside the core, clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        lassign $other other_name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend failures "macro $name overlaps $other_name"
        }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Standard cells
if {[catch {check_placement -verbose} violations] || ([string is integer -strict $violations] && $violations != 0)} {
    lappend failures "placement: $violations"
}

# Supply pins: each on its net, and each SRAM stripe reached by a via of the grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm $net_name]
        foreach geometry [$iterm getGeometries] {
            set box [lindex $geometry 1]
            set reached 0
            foreach via $vias {
                lassign $via left bottom right top
                if {$left < [$box xMax] && $right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                lappend failures "supply: a $net_name stripe of [$inst getName] has no via to the grid"
                break
            }
        }
    }
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "supply: $net_name grid: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check failed: $failure"
    }
    utl::error FLW 941 "[llength $failures] flow checks failed on $::env(STAGE)"
}
puts "checks: constraints, endpoints, SRAMs and supplies clean on $::env(STAGE)"
