# partition clock pins held off the tree
# Each partition gets a driver of its own at its clock pin, on a trunk built below, so that the tree builder does
# not put the partitions and the clock gates on one early tree.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row [expr {round($row_height * $dbu)}]
set partition_pins {}
foreach partition [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
        [query_masters $partition_master]] {
    set iterm [$partition findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
}

# top's clock sinks by placement region
# Registers and clock gates of one region share a tap. Those of no region, the shared file and the arbiter's output
# among them, share one at the centre of the band.
proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $iterms])}]
        set y [expr {$y + $pin_y / double([llength $iterms])}]
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}
set port_net [[$block findBTerm $clock_port] getNet]
set tap_sinks {}
foreach iterm [$port_net getITerms] {
    set group [[$iterm getInst] getGroup]
    dict lappend tap_sinks [expr {$group eq "NULL" ? "centre" : [$group getName]}] $iterm
}

# clock trunk
# From a root buffer under the clock pin, one driver over the middle of each half of the partitions' row feeds a
# driver at each partition's clock pin. Each of those drives its partition and the taps of the top's regions
# nearest to it. Their nets are inner nets of the tree, so they route on the clock layers (M6 and M7).
proc clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}
set core [$block getCoreArea]
set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_net [clock_buffer root BUFx24_ASAP7_75t_L [$clock_box xMin] [expr {[$core yMax] - 3 * $row}] $port_net]
foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "clkbuf_root"} {
        $iterm disconnect
    }
}
set partition_top [[[lindex $partition_pins 0] getInst] getBBox]
set partition_top [$partition_top yMax]
set pin_nets {}
foreach half [list [lrange $partition_pins 0 3] [lrange $partition_pins 4 7]] side {west east} {
    lassign [centre $half] x y
    set half_net [clock_buffer $side BUFx16f_ASAP7_75t_L $x [expr {$partition_top + 12 * $row}] $root_net]
    foreach iterm $half {
        regexp {([0-9]+)$} [[$iterm getInst] getName] -> bank
        lassign [$iterm getAvgXY] found x y
        set net [clock_buffer partition$bank BUFx12_ASAP7_75t_L $x [expr {$partition_top + $row}] $half_net]
        $iterm connect $net
        lappend pin_nets [list $x $net]
    }
}

# taps of the top's regions, each below the partition driver nearest to it
set tap_nets {}
dict for {name iterms} $tap_sinks {
    lassign [centre $iterms] x y
    set nearest [lindex [lsort -real -index 0 [lmap pin $pin_nets {list [expr {abs([lindex $pin 0] - $x)}] [lindex $pin 1]}]] 0 1]
    set net [clock_buffer tap_$name BUFx12_ASAP7_75t_L $x $y $nearest]
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend tap_nets $net
    puts "cts: tap $name with [llength $iterms] sinks at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

# local trees below the taps and the clock gates
# Clock wires are estimated on M6 and M7, where the trunk routes. Leaves are kept within about 30 um, so that they
# meet the clock slew limit on the signal layers, where the global router puts them.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets $net
        }
    }
}
set_wire_rc -clock -layers {M6 M7}
clock_tree_synthesis -clk_nets [join [lmap net [concat $tap_nets $gated_nets] {$net getName}]] \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_max_diameter 25
repair_clock_nets

# clock arrivals
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc register_tap {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    set chain {}
    while {[set driver [leaf_driver $net]] ne ""} {
        lappend chain [$driver getName]
        if {[regexp {clkbuf_tap_(.+)$} [$driver getName] -> tap]} {
            return [list $tap $gated]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gated 1
        }
        set net [[clock_input $driver] getNet]
    }
    return [list "" [join $chain " < "]]
}
proc rising_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {$path eq "NULL" ? "" : [$path arrival]}]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set register_taps {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [register_tap $inst] tap gated
    if {$tap eq ""} {
        error "cts: register [$inst getName] reaches no tap: [$inst getName] < $gated"
    }
    lappend register_taps [list $pin $inst $tap $gated]
}

# ungated leaves against the gated registers of their tap
# Registers behind a gate arrive a gate and its subtree later than the ungated registers beside them. Each ungated
# leaf more than 15 ps ahead of its tap's gated median is delayed by up to three buffers in front of its driver, so
# that functional paths between them need fewer hold buffers. Without the cap the arbiter's round robin took nine,
# 240 ps, behind the shared file's deep gated trees, and its path into the granted message missed setup by 56 ps
# at the global route.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set gated_arrivals {}
set leaf_arrivals {}
foreach entry $register_taps {
    lassign $entry pin inst tap gated
    set arrival [rising_arrival $pin]
    if {$arrival eq ""} continue
    if {$gated} {
        dict lappend gated_arrivals $tap $arrival
    } else {
        dict lappend leaf_arrivals [[$inst findITerm CLK] getNet] [list $tap $arrival]
    }
}
set delayed 0
dict for {net entries} $leaf_arrivals {
    set tap [lindex $entries 0 0]
    if {![dict exists $gated_arrivals $tap]} continue
    set arrivals [lsort -real [dict get $gated_arrivals $tap]]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set gap [expr {$target - [mean [lmap entry $entries {lindex $entry 1}]]}]
    set count [expr {min(3, int(round($gap / 20e-12)))}]
    if {$gap < 15e-12 || $count < 1} continue
    set load [get_pins [[leaf_driver $net] getName]/A]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $load] -load_pins $load \
            -buffer_name clkbuf_leaf_delay_$delayed -net_name clknet_leaf_delay
        incr delayed
    }
}
puts "cts: $delayed delay buffers in front of ungated leaves"

# gated registers against the ungated registers of their tap
# The tree builder does not balance a gate's branch against the ungated leaves beside it, and the arbiter's message
# registers, behind a shallow gate, were clocked 150 ps before the round robin that feeds them. Each gate whose
# registers' mean arrival lies more than 15 ps ahead of its tap's ungated mean is delayed by buffers in front of its
# clock pin.
estimate_parasitics -placement
sta::worst_slack_cmd max
set ungated_arrivals {}
set gate_arrivals {}
foreach entry $register_taps {
    lassign $entry pin inst tap gated
    set arrival [rising_arrival $pin]
    if {$arrival eq ""} continue
    if {!$gated} {
        dict lappend ungated_arrivals $tap $arrival
        continue
    }
    set driver [leaf_driver [[$inst findITerm CLK] getNet]]
    while {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]]} {
        set driver [leaf_driver [[clock_input $driver] getNet]]
    }
    if {$driver ne ""} {
        dict lappend gate_arrivals [list $tap [$driver getName]] $arrival
    }
}
set gate_delayed 0
dict for {key arrivals} $gate_arrivals {
    lassign $key tap gate
    if {![dict exists $ungated_arrivals $tap]} continue
    set gap [expr {[mean [dict get $ungated_arrivals $tap]] - [mean $arrivals]}]
    if {$gap < 15e-12} continue
    set load [get_pins $gate/CLK]
    for {set count [expr {max(1, int(round($gap / 25e-12)))}]} {$count > 0} {incr count -1} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $load] -load_pins $load \
            -buffer_name clkbuf_gate_delay_$gate_delayed -net_name clknet_gate_delay
        incr gate_delayed
    }
}
puts "cts: $gate_delayed delay buffers in front of clock gates"

# taps and partitions balanced
# A partition's registers are taken to see its clock pin's arrival plus the mean of the earliest and latest clock
# tree paths of its Liberty view. Buffers go in front of each tap, and of each partition's pin driver, until every
# tap's mean register arrival and every partition's lies within 15 ps of the latest before the first round. With
# the latest of each round as the aim, the arrivals climbed from 466 to 534 ps in ten rounds without settling.
set view [open [lindex $block_liberty(SS) 0]]
regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([0-9.]+)"\).*?values\("([0-9.]+)"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\).*?values\("([0-9.]+)"\)} \
    [read $view] -> early_rise early_fall late_rise late_fall
close $view
set partition_insertion [expr {($early_rise + $early_fall + $late_rise + $late_fall) / 4e12}]

set added 0
for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means {}
    foreach entry $register_taps {
        lassign $entry pin inst tap gated
        set arrival [rising_arrival $pin]
        if {$arrival ne ""} {
            dict lappend arrivals_$round $tap $arrival
        }
    }
    dict for {tap arrivals} [set arrivals_$round] {
        set loads {}
        foreach inst [$block getInsts] {
            if {[regexp "clkbuf_tap_$tap\$" [$inst getName]]} {
                lappend loads [get_pins [$inst getName]/A]
            }
        }
        dict set means tap_$tap [list [mean $arrivals] $loads]
    }
    foreach iterm $partition_pins {
        set pin [get_pins [[$iterm getInst] getName]/clk]
        regexp {([0-9]+)$} [[$iterm getInst] getName] -> bank
        dict set means partition$bank [list [expr {[rising_arrival $pin] + $partition_insertion}] $pin]
    }
    set latest [tcl::mathfunc::max {*}[lmap {name entry} $means {lindex $entry 0}]]
    set earliest [tcl::mathfunc::min {*}[lmap {name entry} $means {lindex $entry 0}]]
    puts [format "cts: round %d, mean arrivals of taps and partitions from %.1f to %.1f ps" $round \
        [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
    if {$round == 0} {
        set target $latest
    }
    if {$target - $earliest < 15e-12} break
    dict for {name entry} $means {
        lassign $entry arrival loads
        puts [format "cts:   %-16s %.1f ps" $name [expr {$arrival * 1e12}]]
        set gap [expr {$target - $arrival}]
        if {$gap < 15e-12} continue
        set nets {}
        foreach load $loads {
            dict lappend nets [get_full_name [get_nets -of_objects $load]] $load
        }
        dict for {net net_loads} $nets {
            for {set count [expr {max(1, int(round($gap / 25e-12)))}]} {$count > 0} {incr count -1} {
                insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $net_loads 0]] \
                    -load_pins $net_loads -buffer_name clkbuf_delay_${name}_$added -net_name clknet_delay_$name
                incr added
            }
        }
    }
}
dict for {name entry} $means {
    puts [format "cts: %-16s %.1f ps" $name [expr {[lindex $entry 0] * 1e12}]]
}
puts "cts: $added delay buffers in front of taps and partition drivers"

# scan chains again, by clock leaf
# Chains stitched by placement alone join neighbours on different clock branches, and most shift paths then miss
# hold. Each chain now takes the registers of one leaf net after another, the leaves in a serpentine by place, and
# keeps its ports and length.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
}
set band [expr {round(10.8 * $dbu)}]
set ordered_leaves {}
dict for {net flops} $leaves {
    set x 0
    set y 0
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set x [expr {$x + $flop_x / double([llength $flops])}]
        set y [expr {$y + $flop_y / double([llength $flops])}]
    }
    set row [expr {int($y) / $band}]
    lappend ordered_leaves [list $row [expr {$row % 2 ? -$x : $x}] $flops]
}
set ordered_flops {}
foreach leaf [lsort -integer -index 0 -decreasing [lsort -real -index 1 $ordered_leaves]] {
    lassign $leaf row key flops
    set entries {}
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        lappend entries [list [expr {$row % 2 ? -$flop_x : $flop_x}] $flop]
    }
    foreach entry [lsort -integer -index 0 $entries] {
        lappend ordered_flops [lindex $entry 1]
    }
}

proc chain_head {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    while 1 {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "scan_in\[$port\] reaches no scan input"
        }
        set net $next
    }
}
proc chain_tail {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set driver [leaf_driver [$bterm getNet]]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
    }
    return $bterm
}
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend heads [chain_head [expr {$scan_first_port + $chain}]]
    lappend tails [chain_tail [expr {$scan_first_port + $chain}]]
}
foreach flop $ordered_flops {
    [$flop findITerm SI] disconnect
}
set count [llength $ordered_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [lindex $heads $chain]
    foreach flop [lrange $ordered_flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]] {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous
}

# buffers that drove only old scan inputs
set removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set swept 1
    }
}
puts "cts: [llength $ordered_flops] scan registers stitched again by clock leaf, $removed unloaded buffers removed"

# repair margins
# Hold keeps 10 ps beyond the 8 ps uncertainty for the flat timing across both levels.
set hold_margin 10
set setup_margin 0

# long scan wires
# The chains' first and last registers can lie far from their ports after the new order.
estimate_parasitics -placement
repair_design

# hold repair
# About 1,350 endpoints still miss hold at FF, most of them the east column's port registers, whose clock comes
# over the longest wires and arrives late at FF, where wire delay shrinks less than the buffers'. Their repair
# needs about 4,400 buffers, more than the stage's own repair allows, so it runs here first, with the port budgets
# of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
