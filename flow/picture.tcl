# Picture of a stage's DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_IN)

# Cells that an ECO round changed, from a list of names. The picture then spans the die exactly,
# and the cells' centres go to PICTURE_OUT.marks in pixels, for scripts/mark_picture.py to ring
# them: the viewer draws no highlight in batch mode, and at this scale a cell is a few pixels.
set area {}
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set x0 [expr {double([$die xMin]) / $dbu}]
    set y1 [expr {double([$die yMax]) / $dbu}]
    set area [list -area [list $x0 [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] $y1]]
    set resolution $::env(PICTURE_RESOLUTION)
    set file [open $::env(PICTURE_MARKS)]
    set names [split [string trim [read $file]] \n]
    close $file
    set marks [open $::env(PICTURE_OUT).marks w]
    foreach name $names {
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "picture: no instance $name"
            exit 1
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $marks [format "%.1f %.1f %s" [expr {($x - $x0) / $resolution}] [expr {($y1 - $y) / $resolution}] $name]
    }
    close $marks
}

# Cells, SRAMs and pins, without the power grid
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_OUT)
