# Holds a layout to the specification's SLVT target: at most 25% of the cells.
# openroad -exit scripts/slvt_share.tcl, with DEF_IN and FLOW_HOME set; exits 1 on a miss.

set limit_pct 25.0

if {![info exists ::env(DEF_IN)] || ![file exists $::env(DEF_IN)]} {
    puts "slvt_share: FAIL, no DEF to read ([expr {[info exists ::env(DEF_IN)] ? $::env(DEF_IN) : {DEF_IN unset}}])"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_IN)

# Cells with logic: fill, decap and tap cells have supply pins alone and are not counted
set counts [dict create L 0 R 0 SL 0]
set other {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set logic 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set logic 1
            break
        }
    }
    if {!$logic} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend other [$master getName]
    }
}

if {[llength $other]} {
    puts "slvt_share: FAIL, cells of no known threshold voltage: [lrange [lsort -unique $other] 0 9]"
    exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "slvt_share: FAIL, no logic cell in $::env(DEF_IN)"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells, LVT %d, RVT %d, SLVT %d, SLVT share %.1f%% (limit %.0f%%)" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit_pct]
if {$share > $limit_pct} {
    puts "slvt_share: FAIL"
    exit 1
}
puts "slvt_share: PASS"
