# Slew repair of the routed ECO on the extracted wires (flow/crumhorn_mshr/eco.tcl).
#
# The resizer's repair_design judges a net on its own estimate of the wires, not on the extracted ones. On the build
# of commit bec3d7d the ECO's last round reported 121 slew misses within its margin and resized 2 cells, and the
# signoff command then found 16 pins over 320 ps at SS: two register inputs 100 um from a BUFx3 (358 ps), the far
# load of a BUFx16f 120 um away (346 ps) and a scan register's output over 46 um (342 ps), where the extracted wires
# gave the same figures as the signoff command. The partitions' inputs had no limit at all then, and 127 nets into
# them reached up to 1.53 ns (run records 15 and 16).
#
# Here each net with a load pin over target times the limit, at any loaded corner and on the extracted wires, is
# mended by place. Its loads are split at the driver along the net's longer side; on each side whose farthest load
# lies more than reach um from the driver (Manhattan), a chain of buffers goes out towards that load, one every
# reach um, and each buffer takes the loads beyond half a step before it. A net whose loads all lie within reach is
# limited by its driver: one buffer beside the driver takes all its loads, unless the driver is such a buffer
# already. Clock nets are left to clock_repair.tcl. A new net has no extracted wires, so it is timed on the placement
# estimate (est::estimate_parasitic_net), and the repair looks again, up to max_passes, at the nets that the passes
# before made. Returns the number of buffers.
proc repair_extracted_slew {limit target reach max_passes buffer_cell} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach_dbu [expr {$reach * $dbu}]
    set inserted 0
    set new_nets {}
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        # the pins over the target: the design's limit is lowered while they are listed
        set_max_transition [expr {$limit * $target}] [current_design]
        sta::redirect_string_begin
        report_check_types -max_slew -violators -digits 2
        set report [sta::redirect_string_end]
        set_max_transition $limit [current_design]
        set over {}
        set net_of {}
        foreach line [split $report \n] {
            if {![string match *VIOLATED* $line]} continue
            if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
                error "repair_extracted_slew: slew report line not understood: $line"
            }
            if {[string first / $name] < 0} {
                puts "repair_extracted_slew: port $name over, left alone"
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                error "repair_extracted_slew: no pin $name in the slew report"
            }
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict lappend over [$net getName] [get_full_name $pin]
            dict set net_of [$net getName] [list $net [get_nets -of_objects $pin]]
        }
        if {$pass > 1} {
            # later passes look only at the nets that the passes before made
            set over [dict filter $over script {net_name over_pins} {expr {[lsearch -exact $new_nets $net_name] >= 0}}]
        }
        puts "repair_extracted_slew: pass $pass, [dict size $over] nets with loads over [expr {$limit * $target}] ps"
        if {![dict size $over]} break
        dict for {name over_pins} $over {
            lassign [dict get $net_of $name] net sta_net
            set driver ""
            set driver_cell ""
            set loads {}
            foreach pin [get_pins -of_objects $sta_net] {
                set iterm [sta::sta_to_db_pin $pin]
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    set box [[$iterm getInst] getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                if {[$iterm isOutputSignal]} {
                    set driver [list $x $y]
                    set driver_cell [[$iterm getInst] getName]
                } else {
                    lappend loads [list $pin $x $y]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    lassign [$bterm getFirstPinLocation] found x y
                    set driver [list $x $y]
                }
            }
            if {$driver eq "" || ![llength $loads]} {
                puts "repair_extracted_slew: net $name has no driver or no load pin, left alone"
                continue
            }
            lassign $driver driver_x driver_y
            set xs [lmap load $loads {lindex $load 1}]
            set ys [lmap load $loads {lindex $load 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set driver_coordinate [lindex $driver [expr {$axis - 1}]]
            set added 0
            foreach side {low high} {
                set side_loads {}
                foreach load $loads {
                    lassign $load pin x y
                    set low [expr {[lindex $load $axis] < $driver_coordinate}]
                    if {$low == ($side eq "low")} {
                        lappend side_loads [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
                    }
                }
                if {![llength $side_loads]} continue
                set far [lindex [lsort -real -index 3 $side_loads] end]
                lassign $far far_pin far_x far_y far_distance
                for {set step 1} {$far_distance > ($step - 0.5) * $reach_dbu && $step * $reach_dbu < $far_distance} {incr step} {
                    set fraction [expr {$step * $reach_dbu / double($far_distance)}]
                    set buffer_x [expr {$driver_x + ($far_x - $driver_x) * $fraction}]
                    set buffer_y [expr {$driver_y + ($far_y - $driver_y) * $fraction}]
                    set taken [lmap load $side_loads {expr {[lindex $load 3] > ($step - 0.5) * $reach_dbu ? [lindex $load 0] : [continue]}}]
                    if {![llength $taken]} break
                    set new_net [slew_repair_insert $buffer_cell $taken $buffer_x $buffer_y $dbu]
                    lappend new_nets $new_net
                    incr added
                }
            }
            if {!$added && ![string match slew_repair* $driver_cell]} {
                # all loads within reach: the driver is too weak for them
                set new_net [slew_repair_insert $buffer_cell [lmap load $loads {lindex $load 0}] $driver_x $driver_y $dbu]
                lappend new_nets $new_net
                set added 1
            }
            if {$added} {
                lappend new_nets $name
                est::estimate_parasitic_net $sta_net
                puts "repair_extracted_slew: net $name, [llength $loads] loads, [llength $over_pins] over, $added buffers"
            } else {
                puts "repair_extracted_slew: net $name, [llength $loads] loads, [llength $over_pins] over, left alone (driven by a repair buffer, all loads within reach)"
            }
            incr inserted $added
        }
    }
    return $inserted
}

# One buffer at (x, y) in database units taking the given load pins; returns the new net's name, whose wires are
# estimated at once. insert_buffer appends a number to the names given.
proc slew_repair_insert {buffer_cell pins x y dbu} {
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name slew_repair -net_name slew_repair_net
    set sta_net [get_nets -of_objects [lindex $pins 0]]
    est::estimate_parasitic_net $sta_net
    return [[sta::sta_to_db_net $sta_net] getName]
}
