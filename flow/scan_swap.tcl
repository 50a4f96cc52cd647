# Scan flops in place of the plain ones. SDFH stores the inverse of its mux like DFFHQN, so QN
# keeps its meaning while scan_en is low. Synchronizer stages and flops with an asynchronous
# clear stay as they are. The scan inputs are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $::env(SCAN_SKIP_PATTERNS) {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend skipped $name
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match "SDFH*" [$master getName]]} {
        incr plain
    }
}
puts "scan: $swapped flops swapped, [llength $skipped] synchronizer stages kept, $plain other sequential cells"
foreach name $skipped {
    puts "scan: kept $name"
}
