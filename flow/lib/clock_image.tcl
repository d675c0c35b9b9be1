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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# partition branch, from each partition clock pin back to the port
set branch {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && ![dict exists $branch $net]} {
        dict set branch $net 1
        set driver [net_driver $net]
        if {$driver eq "" || [set input [$driver findITerm A]] eq "NULL"} break
        set net [$input getNet]
    }
}

# clock nets drawn in one colour, the partition branch in another
# Cells are a pixel or two wide at this scale, so each clock buffer and gate is marked by a dot at its centre. The
# gates are marked last to keep them above the buffers.
set nets 0
set buffers {}
set gates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    gui::highlight_net [$net getName] [expr {[dict exists $branch $net] ? 3 : 7}]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    if {[string match ICG* [[$driver getMaster] getName]]} {
        lappend gates $driver
    } else {
        lappend buffers $driver
    }
}
if {!$nets} {
    puts "clock_image: no clock nets in $::env(DB)"
    exit 1
}
foreach inst [concat $buffers $gates] color [concat [lrepeat [llength $buffers] yellow] [lrepeat [llength $gates] red]] {
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        "\u25cf" center $color 4
}
puts "clock_image: $nets clock nets, [llength $buffers] clock buffers, [llength $gates] clock gates"

# legend in the empty north-west corner
set y [expr {$height - 6}]
foreach text {"clock buffer" "clock gate" "partition branch" "other clock nets"} color {yellow red magenta blue} {
    gui::add_label 4 $y "\u25cf $text" "left center" $color 10
    set y [expr {$y - 6}]
}

# about 1,500 pixels on the longer side, or PIXELS
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1500}]
set resolution [expr {max($width, $height) / double($pixels)}]
save_image -resolution $resolution -area [list 0 0 $width $height] $::env(IMAGE)
exit
