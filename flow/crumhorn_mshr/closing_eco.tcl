# Closing round of the routed ECO (flow/lib/routed_eco.tcl with ECO_SCRIPT=closing_eco.tcl), on the extracted wires
# of the last round (6_2_drt); its database is the one that the final stage reads.
#
# The rounds before it (eco.tcl) time every net that they change on a placement estimate until it is routed, and
# their slew buffers on new nets up to 60 um long were timed too fast (run record 21). This round changes only what
# it can time without long estimated wires, or what no timed path of the flow's mode crosses:
# - delay buffers in a chain directly in front of a tap whose registers end paths that miss setup, as many as
#   balance the worst setup slack into its registers against that out of them (useful skew);
# - one delay buffer out of the chain in front of a partition whose registers lie far after the others' at SS;
# - a feed of scan_en to the partitions' pins of its own;
# - the hold repair of the earlier rounds, with the partitions' pins held to a larger margin;
# - cell swaps for the partitions' input budgets and for setup, each timed on the extracted wires, which a swap
#   keeps: only the new cell's pin loads and delays change.
# No buffer is added for setup, and no slew buffer.

source $flow_dir/$design/clock_balance.tcl
source $flow_dir/$design/clock_repair.tcl
set rebalance_added 0
# the detailed placer's grid, which insert_buffer needs
detailed_placement

# Useful skew at a tap. in and out are the worst setup slacks of the paths that end at the tap's registers and of
# those that start from them; each buffer of the chain delays the capture of the first by about early and the
# launch of the second by about late (a BUFx4_ASAP7_75t_L in the chain in front of tap_l2 took 22.5 ps at SS on the
# extracted wires of that build, which the constraints' derates make 21.4 and 23.6 ps). Returns the count, up to
# max_count, that leaves the larger of the two worst slacks' minimum, and none unless the paths into the tap miss.
proc closing_skew_count {in out early late max_count} {
    if {$in >= 0} {
        return 0
    }
    set best 0
    set best_slack $in
    for {set count 1} {$count <= $max_count} {incr count} {
        set slack [expr {min($in + $count * $early, $out - $count * $late)}]
        if {$slack > $best_slack} {
            set best $count
            set best_slack $slack
        }
    }
    return $best
}
# The worst slack of the paths given that start (side startpoint) or end (side endpoint) outside the instances
# given; paths between two registers of one tap keep their slack whatever the tap's delay.
proc closing_worst_slack {paths side insts} {
    set inside {}
    foreach inst $insts {
        dict set inside [get_full_name $inst] 1
    }
    foreach path $paths {
        set pin [get_property $path $side]
        if {![catch {get_full_name [$pin instance]} name] && [dict exists $inside $name]} continue
        return [expr {[get_property $path slack] * 1e-12}]
    }
    return 1e-9
}
proc closing_skew_taps {early late max_count} {
    global rebalance_registers
    sta::worst_slack_cmd max
    set taps {}
    foreach entry $rebalance_registers {
        lassign $entry pin tap
        dict lappend taps $tap [$pin instance]
    }
    lassign [rebalance_means extracted] means register_mean
    set added 0
    dict for {tap insts} $taps {
        set in [closing_worst_slack [find_timing_paths -path_delay max -to $insts -group_path_count 2000 \
            -endpoint_path_count 4 -sort_by_slack] startpoint $insts]
        set out [closing_worst_slack [find_timing_paths -path_delay max -from $insts -group_path_count 2000 \
            -endpoint_path_count 1 -sort_by_slack] endpoint $insts]
        set count [closing_skew_count $in $out $early $late $max_count]
        if {!$count} continue
        puts [format "closing: tap_%s, worst setup slack %.1f ps into its registers and %.1f ps out of them: %d delay buffers" \
            $tap [expr {$in * 1e12}] [expr {$out * 1e12}] $count]
        set entry [dict get $means tap_$tap]
        # rebalance_insert puts one BUFx4 for each 25 ps of the gap
        incr added [rebalance_insert [dict create tap_$tap $entry] [list tap_$tap] \
            [expr {[lindex $entry 0] + $count * 25e-12}] 0 close]
    }
    return $added
}

# A partition whose registers lie more than late_ss after the partitions' mean at SS loses one delay buffer from
# inside the chain in front of its pin, if it then stays no more than early_ff before the top's registers at FF.
# The buffer is the one whose neighbours in the chain lie nearest each other, so that the net that joins them is
# short; the one that drives the pin is kept, since its net runs to the pin. taken_ff is the delay at FF that one
# buffer takes out: taking clkbuf_eco_delay_partition6_916338, a BUFx2_ASAP7_75t_R inside partition 6's chain, out
# of the last round's database of the build of commit c875c3a moved the partition 26.8 ps earlier at SS and 11.7 ps
# at FF on the extracted wires (a trial of this script without routing).
proc closing_partition_chain {name iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [rebalance_leaf_driver $net]
        if {$driver eq "" || ![regexp "^clkbuf_(\[a-z\]+_)?delay_${name}_\[0-9\]+\$" [$driver getName]]} break
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}
proc closing_take_out_late_partitions {late_ss early_ff taken_ff} {
    global rebalance_partitions
    lassign [balance_offsets] offsets mean_ss mean_ff
    balance_print "closing, before" $offsets $mean_ss $mean_ff
    set partitions_ss [rebalance_mean [lmap {name offset} $offsets {lindex $offset 0}]]
    set removed 0
    dict for {name entry} $rebalance_partitions {
        lassign [dict get $offsets $name] offset_ss offset_ff
        if {$offset_ss - $partitions_ss <= $late_ss} continue
        if {$offset_ff - $taken_ff < -$early_ff} {
            puts [format "closing: %s lies %.1f ps after the partitions at SS, but at %+.1f ps at FF it keeps its buffers" \
                $name [expr {($offset_ss - $partitions_ss) * 1e12}] [expr {$offset_ff * 1e12}]]
            continue
        }
        set chain [closing_partition_chain $name [lindex $entry 1]]
        set best ""
        foreach driver [lrange $chain 1 end] {
            set input [rebalance_leaf_driver [[$driver findITerm A] getNet]]
            set load [lindex $chain [expr {[lsearch -exact $chain $driver] - 1}]]
            if {$input eq ""} continue
            lassign [$input getLocation] x0 y0
            lassign [$load getLocation] x1 y1
            set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $driver $distance]
            }
        }
        if {$best eq ""} {
            puts "closing: $name has no delay buffer inside its chain to take out"
            continue
        }
        set driver [lindex $best 0]
        puts [format "closing: %s lies %.1f ps after the partitions at SS and at %+.1f ps at FF: %s (%s) taken out" \
            $name [expr {($offset_ss - $partitions_ss) * 1e12}] [expr {$offset_ff * 1e12}] [$driver getName] \
            [[$driver getMaster] getName]]
        set input [[$driver findITerm A] getNet]
        set output [[$driver findITerm Y] getNet]
        set loads {}
        foreach load [$output getITerms] {
            if {[$load getInst] ne $driver} {
                lappend loads $load
            }
        }
        odb::dbInst_destroy $driver
        foreach load $loads {
            $load disconnect
            $load connect $input
        }
        odb::dbNet_destroy $output
        incr removed
    }
    lassign [balance_offsets] offsets mean_ss mean_ff
    balance_print "closing, after $removed taken out" $offsets $mean_ss $mean_ff
    return $removed
}

# scan_en to the partitions
# The slew repair strung the top's scan_en load into one chain of buffers along its scan flops and clock gates, and
# the partitions' pins hung on that chain where it passed, up to 2.3 ns after the port at SS (run record 23), which
# left the partitions a share of up to 2.85 ns against their budget of 600 ps. Each partition's pin is taken off the chain and fed from the port instead: a
# buffer beside the port, one above the partition nearest it, and from there one above each partition in turn to
# the west and to the east, each driving its own partition's pin and the next buffer. A chain buffer that is left
# without a load is removed, and so on up the chain. In func and bist scan_en is held at 0, and in the flow's mode
# it has 8 cycles for setup, so only the hold repair times the feed; its setup and budget are read at sign-off and
# in flat timing.
# The output net is named apart from the buffer, since a SPEF node named after a net that shares its name with an
# instance is read as that instance's pin and lost (OpenSTA warning 1652 on every node of such a net).
proc closing_feed_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType SIGNAL
    [$inst findITerm Y] connect $output
    return $output
}
proc closing_remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        puts "closing: [$driver getName] drives nothing now and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}
proc closing_scan_enable_feed {port_name master_name row_offset} {
    global partition_master
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set offset [expr {round($row_offset * $dbu)}]
    set port [$block findBTerm $port_name]
    set box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [$box yMin]

    # partitions' pins from west to east, off their old nets
    set pins {}
    set old_nets {}
    foreach inst [query_masters $partition_master] {
        set iterm [$inst findITerm $port_name]
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $x $y $iterm [$inst getName]]
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    foreach net $old_nets {
        closing_remove_unloaded $net
    }
    set pins [lsort -integer -index 0 $pins]
    set nearest 0
    for {set index 1} {$index < [llength $pins]} {incr index} {
        if {abs([lindex $pins $index 0] - $port_x) < abs([lindex $pins $nearest 0] - $port_x)} {
            set nearest $index
        }
    }

    set feed [closing_feed_buffer ${port_name}_feed_port $master $port_x [expr {$port_y - $offset}] [$port getNet]]
    lassign [lindex $pins $nearest] x y iterm name
    set trunk [closing_feed_buffer ${port_name}_feed_$name $master $x [expr {$y + $offset}] $feed]
    $iterm connect $trunk
    foreach side [list [lreverse [lrange $pins 0 [expr {$nearest - 1}]]] [lrange $pins [expr {$nearest + 1}] end]] {
        set previous $trunk
        foreach entry $side {
            lassign $entry x y iterm name
            set previous [closing_feed_buffer ${port_name}_feed_$name $master $x [expr {$y + $offset}] $previous]
            $iterm connect $previous
        }
    }
    puts "closing: $port_name feeds [llength $pins] partitions from [$port getName] through [expr {[llength $pins] + 1}] buffers"
    return [expr {[llength $pins] + 1}]
}

# A path's cells other than registers, clock gates and macros whose stages take min_stage or more, slowest first
proc closing_path_cells {path min_stage} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst]} {
            set inst NULL
        }
        if {$inst ne "NULL" && $previous ne "" && [get_property $pin direction] eq "output" &&
                $arrival - $previous >= $min_stage * 1e12} {
            set name [[$inst getMaster] getName]
            if {![string match SDF* $name] && ![string match ICG* $name] && ![[$inst getMaster] isBlock]} {
                lappend stages [list [expr {$arrival - $previous}] $inst]
            }
        }
        set previous $arrival
    }
    return [lmap stage [lsort -real -decreasing -index 0 $stages] {lindex $stage 1}]
}

# Port budgets at the partitions' inputs, repaired by cell swaps. A pin's share is its latest arrival at SS less its
# partition's register mean (the arrival at the partition's clock pin plus the view's insertion delay). Flat timing
# read bank 0's scan_in[3] 4.2 ps higher on the last build (762.8 against 758.6 ps, run record 23), since its port
# delays count from another register and it adds the partition's own wire from its pin to its first cell. For each
# pin whose share is above limit, worst first, the cells of its latest path are tried as in the setup swaps below;
# a swap stays if it lowers the share without lowering the worst setup slack or the pin's hold slack below
# hold_floor.
proc closing_share {pin insertion} {
    global closing_partition_clock
    # brings the arrivals up to date after a swap
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    if {$vertex in {"" NULL}} {
        return ""
    }
    set latest ""
    foreach rise_fall {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall max]
        if {$path ne "NULL" && ($latest eq "" || [$path arrival] > $latest)} {
            set latest [$path arrival]
        }
    }
    if {$latest eq ""} {
        return ""
    }
    set clock [dict get $closing_partition_clock [get_full_name [$pin instance]]]
    return [expr {$latest - [rebalance_arrival $clock] - $insertion}]
}
proc closing_pin_hold {pin} {
    set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
    return [expr {$path eq "" ? 1 : [get_property $path slack] * 1e-12}]
}
proc closing_budget_swaps {limit hold_floor max_steps min_stage} {
    global rebalance_partitions closing_partition_clock
    closing_collect_masters
    sta::worst_slack_cmd max
    set insertion [partition_rising_insertion SS]
    set closing_partition_clock {}
    set over {}
    dict for {name entry} $rebalance_partitions {
        set clock [lindex $entry 0]
        set inst [$clock instance]
        dict set closing_partition_clock [get_full_name $inst] $clock
        foreach pin [get_pins [get_full_name $inst]/*] {
            if {[get_property $pin direction] ne "input" || $pin eq $clock} continue
            set share [closing_share $pin $insertion]
            if {$share ne "" && $share > $limit} {
                lappend over [list $share $pin]
            }
        }
    }
    set swaps 0
    foreach entry [lsort -real -decreasing -index 0 $over] {
        lassign $entry share pin
        set start $share
        set worst [sta::worst_slack_cmd max]
        set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
        if {$path eq ""} {
            puts [format "closing: %s uses %.1f ps of its budget at SS, and no timed path ends there" \
                [get_full_name $pin] [expr {$share * 1e12}]]
            continue
        }
        foreach inst [closing_path_cells $path $min_stage] {
            if {$share <= $limit} break
            set original [$inst getMaster]
            set best $original
            set best_share $share
            set floor [expr {min([closing_pin_hold $pin], $hold_floor)}]
            foreach candidate [closing_swap_masters $original $max_steps] {
                $inst swapMaster $candidate
                set candidate_share [closing_share $pin $insertion]
                if {$candidate_share < $best_share - 0.1e-12 && [sta::worst_slack_cmd max] >= $worst &&
                        [closing_pin_hold $pin] >= $floor} {
                    set best $candidate
                    set best_share $candidate_share
                }
            }
            $inst swapMaster $best
            if {$best ne $original} {
                puts [format "closing: %s %s to %s, share %.1f to %.1f ps" [$inst getName] [$original getName] \
                    [$best getName] [expr {$share * 1e12}] [expr {$best_share * 1e12}]]
                set share $best_share
                incr swaps
            }
        }
        puts [format "closing: %s uses %.1f ps of its budget at SS, %.1f ps after the swaps" [get_full_name $pin] \
            [expr {$start * 1e12}] [expr {$share * 1e12}]]
    }
    return $swaps
}

# Setup repaired by cell swaps on the extracted wires. For each endpoint whose setup slack is below margin, the
# worst path's cells other than registers and clock gates are tried, slowest stage first, against every master of
# the same function and pins that the repairs may use; a swap stays if it raises the total of the shortfalls below
# margin (the total negative slack with the setup uncertainty raised by margin) without lowering the worst setup
# slack or taking the worst hold slack below hold_floor or below where it was. A swap through odb keeps the cell's
# nets, so their extracted parasitics stay, and the legalization after this script moves only the swapped cells.
proc closing_swap_masters {master max_steps} {
    global closing_masters
    if {![regexp {^(.+)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> stem drive vt]} {
        return {}
    }
    # The flavours from slow to fast are R, L and SL. A swap keeps the flavour or takes a faster one, and keeps the
    # drive or takes one of the next max_steps drives up.
    set speed {R 0 L 1 SL 2}
    if {![dict exists $closing_masters $stem]} {
        return {}
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set drives [lsort -integer -unique [lmap entry [dict get $closing_masters $stem] {lindex $entry 1}]]
    set index [lsearch -exact $drives $drive]
    if {$index < 0} {
        return {}
    }
    set allowed [lrange $drives $index [expr {$index + $max_steps}]]
    set found {}
    foreach entry [dict get $closing_masters $stem] {
        lassign $entry other other_drive other_vt
        if {$other eq $master || $other_drive ni $allowed} continue
        if {[dict get $speed $other_vt] < [dict get $speed $vt]} continue
        if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
        lappend found $other
    }
    return $found
}
# the masters the swaps may use, by function
proc closing_collect_masters {} {
    global closing_masters dont_use_cells
    set closing_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[$master isBlock] || ![regexp {^(.+)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $name -> stem drive vt]} continue
            set usable 1
            foreach pattern $dont_use_cells {
                if {[string match $pattern $name]} {
                    set usable 0
                    break
                }
            }
            if {$usable && ![string match SDF* $name] && ![string match ICG* $name] && ![string match *DFF* $name]} {
                dict lappend closing_masters $stem [list $master $drive $vt]
            }
        }
    }
}
proc closing_shortfall {} {
    return [sta::total_negative_slack_cmd max]
}
proc closing_swap_setup {margin hold_floor max_endpoints min_stage max_steps} {
    closing_collect_masters
    # the constraints' setup uncertainty, raised by the margin meanwhile
    global flow_dir design
    set file [open $flow_dir/../constraints/$design.sdc]
    set found [regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks (\S+)\]} [read $file] -> uncertainty clock]
    close $file
    if {!$found} {
        error "closing: no setup uncertainty in the constraints"
    }
    set_clock_uncertainty -setup [expr {$uncertainty + $margin * 1e12}] [get_clocks $clock]
    set hold_start [sta::worst_slack_cmd min]
    set floor [expr {min($hold_start, $hold_floor)}]
    set shortfall [closing_shortfall]
    set worst [sta::worst_slack_cmd max]
    puts [format "closing: setup below %.1f ps: worst %.1f ps, total %.1f ps; hold %.1f ps" [expr {$margin * 1e12}] \
        [expr {($worst + $margin) * 1e12}] [expr {$shortfall * 1e12}] [expr {$hold_start * 1e12}]]
    set swaps 0
    set trials 0
    set start [clock seconds]
    set tried {}
    # The endpoints are taken by name first, and each one's worst path is found again when its turn comes, since a
    # swap leaves the paths found before it invalid.
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count $max_endpoints -endpoint_path_count 1 \
            -slack_max 0 -sort_by_slack] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach endpoint $endpoints {
        # an endpoint that the swaps before have brought to the margin is passed over
        if {$shortfall >= 0} break
        set to [get_pins -quiet $endpoint]
        if {![llength $to]} {
            set to [get_ports $endpoint]
        }
        set path [lindex [find_timing_paths -path_delay max -to $to -group_path_count 1] 0]
        if {$path eq "" || [get_property $path slack] >= 0} continue
        foreach inst [closing_path_cells $path $min_stage] {
            if {[dict exists $tried [$inst getName]]} continue
            dict set tried [$inst getName] 1
            set original [$inst getMaster]
            set best $original
            set best_shortfall $shortfall
            foreach candidate [closing_swap_masters $original $max_steps] {
                $inst swapMaster $candidate
                incr trials
                set candidate_shortfall [closing_shortfall]
                if {$candidate_shortfall > $best_shortfall + 0.1e-12 && [sta::worst_slack_cmd max] >= $worst &&
                        [sta::worst_slack_cmd min] >= $floor} {
                    set best $candidate
                    set best_shortfall $candidate_shortfall
                }
            }
            $inst swapMaster $best
            if {$best ne $original} {
                puts [format "closing: %s %s to %s, total below margin %.1f to %.1f ps" [$inst getName] \
                    [$original getName] [$best getName] [expr {$shortfall * 1e12}] [expr {$best_shortfall * 1e12}]]
                set shortfall $best_shortfall
                set worst [sta::worst_slack_cmd max]
                incr swaps
            }
        }
    }
    puts [format "closing: %d swaps of %d tried in %d s, setup below %.1f ps: worst %.1f ps, total %.1f ps; hold %.1f ps" $swaps \
        $trials [expr {[clock seconds] - $start}] \
        [expr {$margin * 1e12}] [expr {($worst + $margin) * 1e12}] [expr {$shortfall * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
    return $swaps
}

set tap_buffers [closing_skew_taps 21.4e-12 23.6e-12 4]
set partition_removed [closing_take_out_late_partitions 15e-12 15e-12 11.7e-12]
# BUFx12f_ASAP7_75t_SL gave the partitions' pins the earliest scan_en of six buffers tried on placement estimates
# (shares of 567 to 673 ps at SS, against 597 to 765 ps with BUFx8_ASAP7_75t_L; run record 23)
set feed_buffers [closing_scan_enable_feed scan_en BUFx12f_ASAP7_75t_SL 2.0]

# Hold as in the earlier rounds (eco.tcl), the partitions' cells with 3% more early derate, but their clock pins with
# 27 ps of hold uncertainty, which holds their inputs 24 ps above the constraints' 8 ps with the repair's 5 ps
# margin. Flat timing of the last build read hold at the partitions' request inputs 17.6 to 20.8 ps below the top's
# views at FF (run record 23): its port delays count from a register 7.2 ps earlier, and the views leave out the
# derates on each partition's own clock and data paths. Both stay in place through the swaps below, so that no swap
# takes a partition's input below that mark.
set partition_cells [get_cells -filter "ref_name == $partition_master" *]
set partition_clock_pins {}
dict for {name entry} $rebalance_partitions {
    lappend partition_clock_pins [lindex $entry 0]
}
set_timing_derate -early 0.92 -cell_delay $partition_cells
set_clock_uncertainty -hold 27 $partition_clock_pins
repair_timing -hold -hold_margin 5 -setup_margin 20

# 740 ps at the top, 20 ps inside the worst share that flat timing read before (760.3 ps, run record 19), and 12 ps
# of setup, as the last round's margin
set budget_swaps [closing_budget_swaps 740e-12 5e-12 2 10e-12]
set swaps [closing_swap_setup 12e-12 5e-12 100 20e-12 2]
unset_clock_uncertainty -hold $partition_clock_pins
set_timing_derate -early 0.95 -cell_delay $partition_cells
puts "closing: $tap_buffers delay buffers in front of taps, $partition_removed taken out in front of partitions,\
    $feed_buffers feed buffers, $budget_swaps swaps for budgets and $swaps for setup"
