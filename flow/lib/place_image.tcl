read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# partition outlines only
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Detailed view" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Cells are a pixel or two wide at this scale, so each is marked by a dot at its centre: white for the logic placed
# freely, a colour of its own for each group of the placement regions.
set palette {red yellow green cyan magenta blue}
set colours {}
set index 0
foreach group [$block getGroups] {
    dict set colours [$group getName] [lindex $palette [expr {$index % [llength $palette]}]]
    incr index
}
set grouped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        lappend grouped $inst [dict get $colours [$group getName]]
        continue
    }
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        "\u00b7" center white 3
}
foreach {inst colour} $grouped {
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        "\u25cf" center $colour 3
}
puts "place_image: [expr {[llength $grouped] / 2}] cells in [dict size $colours] groups"

# about 1,500 pixels on the longer side, or PIXELS
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1500}]
set resolution [expr {max($width, $height) / double($pixels)}]
save_image -resolution $resolution -area [list 0 0 $width $height] $::env(IMAGE)
exit
