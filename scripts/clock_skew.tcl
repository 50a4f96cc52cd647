# Holds a layout to the specification's core skew target (80 ps) at one corner: the spread of
# clk_core's arrival over every register clock pin and every SRAM clock pin.
# openroad -exit scripts/clock_skew.tcl, with DEF_IN, CORNER (SS, TT or FF) and FLOW_HOME set;
# exits 1 on a miss.

set limit_ps 80.0
set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {text} {
    puts "clock_skew: FAIL, $text"
    exit 1
}

if {![info exists ::env(DEF_IN)] || ![file exists $::env(DEF_IN)]} {
    fail "no DEF to read"
}
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS TT FF}} {
    fail "CORNER must be SS, TT or FF"
}
set corner $::env(CORNER)

# Libraries of the corner. The SRAM has a typical view only.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach flavour {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set pattern asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$date.lib*
        set files [glob -nocomplain $platform/lib/NLDM/$pattern]
        if {[llength $files] != 1} {
            fail "no single Liberty file matches $pattern"
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(DEF_IN)

# Extracted wires where the layout is routed, placement estimates before that
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $platform/setRC.tcl
if {$routed} {
    set spef [file tempfile spef_name clock_skew.spef]
    close $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_name
    read_spef $spef_name
    file delete $spef_name
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

# Sinks: edge-triggered registers and SRAM clock pins. Clock gates feed the tree, and are no
# sinks.
set sinks {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {![string match "ICG*" [get_property [$pin instance] ref_name]]} {
        lappend sinks $pin
    }
}
set registers [llength $sinks]
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/clk]
        if {$pin ni $sinks} {
            lappend sinks $pin
        } else {
            incr registers -1
        }
        incr srams
    }
}
if {$srams == 0 || $registers == 0} {
    fail "found $registers registers and $srams SRAMs on clk_core"
}

# Latency midway between the early and late arrival, so that the OCV derates cancel out
set latencies {}
foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "clk_core does not reach [get_full_name $pin]"
    }
    lappend latencies [list [expr {($early + $late) / 2}] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] first first_pin
lassign [lindex $latencies end] last last_pin
set skew [expr {$last - $first}]
puts [format "clock_skew: %s, %d registers and %d SRAMs, latency %.1f to %.1f ps, skew %.1f ps (limit %.0f ps)" \
    $corner $registers $srams $first $last $skew $limit_ps]
puts "clock_skew: earliest $first_pin, latest $last_pin"
if {$skew > $limit_ps} {
    fail [format "skew %.1f ps at %s" $skew $corner]
}
puts "clock_skew: PASS at $corner"
