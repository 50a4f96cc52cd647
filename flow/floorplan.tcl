# Core outline from the netlist's cell and SRAM area, ahead of the stock floorplan step

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell area, SRAMs included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %.0f um2 of cells and %.0f um2 of SRAM" $cell_area $macro_area]

# Frozen outline, or one derived at the target utilization with long edges north and south
if {[llength $::env(FLOORPLAN_CORE_SIZE)] == 2} {
    lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
    set core_height [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]
    set core_width [expr {$core_height * $::env(FLOORPLAN_ASPECT)}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% utilization" $core_width $core_height $utilization]

set margin $::env(FLOORPLAN_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
