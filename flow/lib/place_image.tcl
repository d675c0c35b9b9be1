read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# cells and macros without nets, rails or straps
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# each placement region's cells in a colour of their own, its outline as a ruler box
set colour 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        gui::highlight_inst [$inst getName] [expr {$colour % 8}]
    }
    set region [$group getRegion]
    if {$region ne "NULL"} {
        foreach box [$region getBoundaries] {
            set x0 [expr {[$box xMin] / double($dbu)}]
            set y0 [expr {[$box yMin] / double($dbu)}]
            set x1 [expr {[$box xMax] / double($dbu)}]
            set y1 [expr {[$box yMax] / double($dbu)}]
            gui::add_ruler $x0 $y0 $x1 $y0
            gui::add_ruler $x1 $y0 $x1 $y1
            gui::add_ruler $x1 $y1 $x0 $y1
            gui::add_ruler $x0 $y1 $x0 $y0
        }
    }
    incr colour
}

# about 1,500 pixels on the longer side, or PIXELS
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1500}]
set resolution [expr {max($width, $height) / double($pixels)}]
save_image -resolution $resolution -area [list 0 0 $width $height] $::env(IMAGE)
exit
