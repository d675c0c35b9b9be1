# Clock balance on the global routes, ahead of hold repair (sourced by flow/lib/hold.tcl).
# The clock stage balances its taps and the partitions' pin drivers on placement estimates with M6 and M7 wires.
# On the extracted wires of build e20f92e the top's registers arrived about 100 ps later than those estimates
# (mean 585.5 ps at SS), since their leaves route on M2 to M4; the partitions' registers arrived 23 to 94 ps before
# that mean, and the L2 channel's east tap 121 ps before the register that the port delays take as reference, which
# left the setup miss from l2_req_ready (run record 12). Here each tap's mean register arrival, and each partition's
# pin arrival plus the mean insertion delay of its Liberty view, are measured at SS on the global routes, and
# buffers go in front of every tap and partition pin driver more than 15 ps before the latest, in up to four
# rounds, each legalised and routed globally again.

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

proc rebalance_means {} {
    global rebalance_registers rebalance_partitions rebalance_insertion rebalance_block
    estimate_parasitics -global_routing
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
        dict set means tap_$tap [list [rebalance_mean $values] $loads [llength $values]]
    }
    # A partition's delay goes in front of its own clock pin: its pin driver also feeds the taps nearest to it,
    # and a delay in front of the driver, with the taps' own, delayed those taps twice (the west taps 100 ps past
    # the latest in the first run of this stage).
    dict for {name entry} $rebalance_partitions {
        lassign $entry pin iterm
        dict set means $name [list [expr {[rebalance_arrival $pin] + $rebalance_insertion}] [list $pin] 1]
    }
    set all [lmap entry $rebalance_registers {rebalance_arrival [lindex $entry 0]}]
    set all [lsearch -all -inline -not -exact $all ""]
    return [list $means [rebalance_mean $all]]
}

set rebalance_added 0
for {set round 0} {$round < 5} {incr round} {
    lassign [rebalance_means] means register_mean
    set latest [tcl::mathfunc::max {*}[lmap {name entry} $means {lindex $entry 0}]]
    set earliest [tcl::mathfunc::min {*}[lmap {name entry} $means {lindex $entry 0}]]
    puts [format "rebalance: round %d at SS on the global routes, taps and partitions from %.1f to %.1f ps, top registers' mean %.1f ps" \
        $round [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$register_mean * 1e12}]]
    dict for {name entry} $means {
        puts [format "rebalance:   %-16s %.1f ps (%d)" $name [expr {[lindex $entry 0] * 1e12}] [lindex $entry 2]]
    }
    if {$round == 0} {
        set rebalance_target $latest
    }
    if {$round == 4 || $rebalance_target - $earliest < 15e-12} break
    global_route -start_incremental
    # The detailed placer's grid must exist before insert_buffer legalises a buffer in front of one load, or
    # that stops in dpl::Opendp::pointOffMacro (signal 8).
    detailed_placement
    dict for {name entry} $means {
        lassign $entry arrival loads
        set gap [expr {$rebalance_target - $arrival}]
        if {$gap < 15e-12} continue
        set nets {}
        foreach load $loads {
            dict lappend nets [get_full_name [get_nets -of_objects $load]] $load
        }
        dict for {net net_loads} $nets {
            for {set count [expr {max(1, int(round($gap / 25e-12)))}]} {$count > 0} {incr count -1} {
                insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $net_loads 0]] \
                    -load_pins $net_loads -buffer_name clkbuf_route_delay_${name}_$rebalance_added \
                    -net_name clknet_route_delay_$name
                incr rebalance_added
            }
        }
    }
    foreach net [$rebalance_block getNets] {
        if {[string match clknet_route_delay_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    detailed_placement
    global_route -end_incremental
}
puts "rebalance: $rebalance_added delay buffers in front of taps and partition drivers on the global routes"
