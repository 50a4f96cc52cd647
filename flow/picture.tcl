# Picture of a stage's DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_IN)

# Cells that an ECO round changed, from a list of names, highlighted and crossed, since at this
# scale a cell is a few pixels wide
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set file [open $::env(PICTURE_MARKS)]
    set marked 0
    foreach name [split [string trim [read $file]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "picture: no instance $name"
            exit 1
        }
        gui::highlight_inst $name 0
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        gui::add_ruler [expr {$x - 4}] [expr {$y - 4}] [expr {$x + 4}] [expr {$y + 4}]
        gui::add_ruler [expr {$x - 4}] [expr {$y + 4}] [expr {$x + 4}] [expr {$y - 4}]
        incr marked
    }
    close $file
    puts "picture: $marked cells marked"
}

# Cells, SRAMs and pins, without the power grid
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_OUT)
