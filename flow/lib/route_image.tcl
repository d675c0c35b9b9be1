read_db $::env(DB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# signal and clock routing over the cells, without fill or the supply rails and straps
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# about 1,500 pixels on the longer side, or PIXELS
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1500}]
set resolution [expr {max($width, $height) / double($pixels)}]
save_image -resolution $resolution -area [list 0 0 $width $height] $::env(IMAGE)
exit
