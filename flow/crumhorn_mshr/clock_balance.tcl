# Clock balance of the top's taps and the partitions' clock pins: the measures and the delay buffers, shared by the
# balance on the global routes in the hold stage (rebalance.tcl) and the one on the extracted wires in the routed
# ECO (eco.tcl). A tap's arrival is the mean arrival at SS of the registers below it; a partition's is the
# arrival at its clock pin plus the mean insertion delay of its Liberty view.

proc rebalance_leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc rebalance_clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc rebalance_tap {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [set driver [rebalance_leaf_driver $net]] ne ""} {
        if {[regexp {clkbuf_tap_(.+)$} [$driver getName] -> tap]} {
            return $tap
        }
        set net [[rebalance_clock_input $driver] getNet]
    }
    return ""
}
proc rebalance_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {$path eq "NULL" ? "" : [$path arrival]}]
}
proc rebalance_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# partition insertion delay, as in the clock stage
set rebalance_view [open [lindex $block_liberty(SS) 0]]
if {![regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([0-9.]+)"\).*?values\("([0-9.]+)"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\).*?values\("([0-9.]+)"\)} \
        [read $rebalance_view] -> early_rise early_fall late_rise late_fall]} {
    error "rebalance: no clock tree paths on pin clk in [lindex $block_liberty(SS) 0]"
}
close $rebalance_view
set rebalance_insertion [expr {($early_rise + $early_fall + $late_rise + $late_fall) / 4e12}]

set rebalance_block [ord::get_db_block]
set rebalance_registers {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set tap [rebalance_tap $inst]
    if {$tap eq ""} {
        error "rebalance: register [$inst getName] reaches no tap"
    }
    lappend rebalance_registers [list $pin $tap]
}
set rebalance_partitions {}
foreach inst [query_masters $partition_master] {
    regexp {([0-9]+)$} [$inst getName] -> bank
    dict set rebalance_partitions partition$bank [list [get_pins [$inst getName]/clk] [$inst findITerm clk]]
}

proc rebalance_means {parasitics} {
    global rebalance_registers rebalance_partitions rebalance_insertion rebalance_block
    if {$parasitics eq "global_routing"} {
        estimate_parasitics -global_routing
    }
    sta::worst_slack_cmd max
    set arrivals {}
    foreach entry $rebalance_registers {
        lassign $entry pin tap
        set arrival [rebalance_arrival $pin]
        if {$arrival ne ""} {
            dict lappend arrivals $tap $arrival
        }
    }
    set means {}
    dict for {tap values} $arrivals {
        set loads {}
        foreach inst [$rebalance_block getInsts] {
            if {[regexp "clkbuf_tap_$tap\$" [$inst getName]]} {
                lappend loads [get_pins [$inst getName]/A]
            }
        }
        dict set means tap_$tap [list [rebalance_mean $values] $loads [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    # A partition's delay goes in front of its own clock pin: its pin driver also feeds the taps nearest to it,
    # and a delay in front of the driver, with the taps' own, delayed those taps twice (the west taps 100 ps past
    # the latest in the first run of this stage).
    dict for {name entry} $rebalance_partitions {
        lassign $entry pin iterm
        set arrival [expr {[rebalance_arrival $pin] + $rebalance_insertion}]
        dict set means $name [list $arrival [list $pin] 1 $arrival $arrival]
    }
    set all [lmap entry $rebalance_registers {rebalance_arrival [lindex $entry 0]}]
    set all [lsearch -all -inline -not -exact $all ""]
    return [list $means [rebalance_mean $all]]
}


proc rebalance_print {stage means register_mean} {
    set latest [tcl::mathfunc::max {*}[lmap {name entry} $means {lindex $entry 0}]]
    set earliest [tcl::mathfunc::min {*}[lmap {name entry} $means {lindex $entry 0}]]
    puts [format "rebalance: %s, taps and partitions from %.1f to %.1f ps, top registers' mean %.1f ps" \
        $stage [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$register_mean * 1e12}]]
    dict for {name entry} $means {
        lassign $entry arrival loads count earliest_sink latest_sink
        puts [format "rebalance:   %-16s %.1f ps (%d sinks, %.1f to %.1f)" $name [expr {$arrival * 1e12}] $count \
            [expr {$earliest_sink * 1e12}] [expr {$latest_sink * 1e12}]]
    }
}

# Delay buffers in front of each tap or partition pin that arrives more than min_gap before the target, one BUFx4
# for each 25 ps, as many as the gap takes. Returns the number added.
proc rebalance_insert {means names target min_gap prefix} {
    global rebalance_block
    set added 0
    dict for {name entry} $means {
        if {$name ni $names} continue
        lassign $entry arrival loads
        set gap [expr {$target - $arrival}]
        if {$gap < $min_gap} continue
        set nets {}
        foreach load $loads {
            dict lappend nets [get_full_name [get_nets -of_objects $load]] $load
        }
        dict for {net net_loads} $nets {
            for {set count [expr {max(1, int(round($gap / 25e-12)))}]} {$count > 0} {incr count -1} {
                insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $net_loads 0]] \
                    -load_pins $net_loads -buffer_name clkbuf_${prefix}_delay_${name}_[incr ::rebalance_added] \
                    -net_name clknet_${prefix}_delay_$name
                incr added
            }
        }
    }
    foreach net [$rebalance_block getNets] {
        if {[string match clknet_${prefix}_delay_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    return $added
}
