# Clock tree preparation: clock wire values and the SRAM clock pins

# Clock wires are priced as M5, where the tree is routed, and not by the platform's
# correlation value, which is about 2.7 times M5's resistance.
set_wire_rc -clock -layer M5

# Each SRAM clock pin comes off its net for the tree. The registers on the same net are noted,
# so that the pin can be hung on the leaf net of the nearest of them afterwards.
set block [ord::get_db_block]
set ::sram_clock_peers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 951 "clock tree: [$inst getName] has no clock net"
    }
    set peers {}
    foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {![$master isBlock] && [$master isSequential] && ![string match "ICG*" [$master getName]]} {
            lappend peers [[$other getInst] getName]
        }
    }
    if {[llength $peers] == 0} {
        utl::error FLW 952 "clock tree: no register shares the clock net [$net getName] of [$inst getName]"
    }
    dict set ::sram_clock_peers [$inst getName] $peers
    $pin disconnect
}
puts "clock tree: [dict size $::sram_clock_peers] SRAM clock pins taken off their nets"
