source [file join [file dirname [info script]] flow.tcl]

# A timing round on the routed top, with parasitics extracted from its wires, a new route of the whole level, then
# fill, a database of its own and timing. It is not on the way to the GDS (flow/top.mk). Setup and the electrical limits are kept at SS and
# hold is repaired at FF, so both corners are loaded.
read_timing_views {SS FF}
read_db $build_dir/6_2_drt.odb
set ::clock_tree_built 1
read_constraints
set_routing
source $flow_dir/$design/route.tcl
set_dont_use $dont_use_cells

# the round's settings: clock nets with a clock pin over 50 ps at SS, against the 60 ps limit at TT, are cut into
# pieces of about 40 um; slew and capacitance are repaired with a 10% margin
set clock_leaf_slew 50
set clock_piece 40
set electrical_margin 10

define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
    global build_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/$name.spef
    }
}
read_extracted 6_3_eco_before
report_timing_summary 6_3_eco_before

# clock nets over the clock slew limit
# The global router keeps the clock's layers (M4 to M7) for the tree's inner nets only. A net that reaches a clock
# pin routes on the signal layers, much of it on M2 and M3, at several times the resistance of the M5 and M6 that
# the tree was built for. On the routed top before this round, 59 clock pins were over the 60 ps limit at TT at
# sign-off, up to 256 ps at sh_rsp_addr[31]: the leaves of the shared file's answer clock and of the fill beat
# clock, whose 6 to 19 registers spread over 90 to 106 um, and the two partition branches, each over four
# partitions' clock pins. Each net with a clock pin over $clock_leaf_slew ps at SS is cut along its longer side into
# pieces of about $clock_piece um. The piece nearest the driver keeps it; each other piece gets a copy of the driver
# on the same input net at the middle of the piece, so that every clock pin keeps its depth in the tree.
proc clock_pins_over {limit} {
    set nets {}
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $limit} {
            dict incr nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
            incr count
        }
    }
    return [list $count $nets]
}
proc copy_drivers {nets piece_um} {
    set block [ord::get_db_block]
    set piece_dbu [expr {$piece_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set copies 0
    foreach net $nets {
        set name [$net getName]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set driver_xy [list $x $y]
            } else {
                lappend loads [list $x $y $iterm]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} {
            puts "route_eco: clock net $name kept, since no buffer drives it or it has one load"
            continue
        }
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 0 : 1}]
        set pieces [expr {min([llength $loads], max(2, int(ceil(max($width, $height) / $piece_dbu))))}]
        set ordered [lsort -real -index $axis $loads]
        set count [llength $ordered]
        set groups {}
        set nearest 0
        set nearest_distance inf
        for {set piece 0} {$piece < $pieces} {incr piece} {
            set group [lrange $ordered [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]
            set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group])}]
            set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
            lappend groups [list $cx $cy $group]
            set distance [expr {abs($cx - [lindex $driver_xy 0]) + abs($cy - [lindex $driver_xy 1])}]
            if {$distance < $nearest_distance} {
                set nearest $piece
                set nearest_distance $distance
            }
        }
        set input [[$driver findITerm A] getNet]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            if {$piece == $nearest} continue
            lassign [lindex $groups $piece] cx cy group
            set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_copy_$copies]
            $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect $input
            set copy_net [odb::dbNet_create $block clknet_copy_$copies]
            $copy_net setSigType CLOCK
            [$copy findITerm Y] connect $copy_net
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr copies
        }
    }
    return $copies
}
# cells before the round, so that only new and resized cells move
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
lassign [clock_pins_over $clock_leaf_slew] over nets
set copies [copy_drivers [dict keys $nets] $clock_piece]
puts "route_eco: $over clock pins over $clock_leaf_slew ps at SS on [dict size $nets] nets, $copies driver copies"
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

# The copies and the repair's new and resized cells are legalized with every other cell locked.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The whole level is routed again from new global routes. A round that kept the untouched nets' wires and routed the
# changed ones left over a million markers in the first pass of its detailed route, so every signal wire goes.
# Setup and hold are then repaired on the global routes, as in the hold stage, where each net is timed on the same
# kind of estimate.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "route_eco: wires of $cleared nets removed"
global_route -congestion_report_file $build_dir/reports/6_3_eco_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary 6_3_eco_global
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_3_eco_congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_timing_summary 6_3_eco_repaired
detailed_route -output_drc $build_dir/reports/6_3_eco_drt.rpt -drc_report_iter_step 1 -droute_end_iter $route_end_iter \
    -verbose 1

# Filler cells only: decap added after routing can break spacing to the wires. Each threshold flavour has its own
# implant layer, so fillers of all three are offered to match their neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_3_eco.odb
write_def $build_dir/6_3_eco.def
write_verilog $build_dir/6_3_eco.v

read_extracted 6_3_eco
lassign [clock_pins_over $clock_leaf_slew] over
puts "route_eco: $over clock pins over $clock_leaf_slew ps at SS after the round"
report_clock_skew -setup
report_clock_skew -hold
report_timing_summary 6_3_eco
