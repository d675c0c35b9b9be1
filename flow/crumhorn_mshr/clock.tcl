# partition clock pins held off the tree
# With the partitions on the clock net, the tree builder put them and the clock gates on one early tree and delayed
# only the ungated registers to the partitions' insertion delay, which left gated and ungated registers about 250 ps
# apart. The partitions get a branch of their own instead, built below.
set block [ord::get_db_block]
set partition_pins {}
foreach partition [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
        [query_masters $partition_master]] {
    set iterm [$partition findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
}

# clock tree of the top's registers
# Clock wires are estimated on M5 and M6, where the north band routes its tree, instead of the platform's 51 ohm/um
# average. The tree is built of LVT buffers up to x12. With insertion delays the gated registers span 90 ps at SS
# (p10 to p90 463 to 505 ps); without them the clock gates joined the registers' tree, and the gated registers
# spread over 240 ps.
set_wire_rc -clock -layers {M5 M6}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
repair_clock_nets

# partition branch
# One buffer under the clock pin drives two more, each over the middle of the four western or eastern partitions,
# which feed the partitions' clock pins at the middle of their north edges.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port_net [[$block findBTerm $clock_port] getNet]
set die [$block getDieArea]
set core [$block getCoreArea]
set root [odb::dbInst_create $block $buffer_master clkbuf_partitions]
$root setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {[$core yMax] - 3 * round($row_height * $dbu)}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set trunk [odb::dbNet_create $block clknet_partitions]
$trunk setSigType CLOCK
[$root findITerm Y] connect $trunk
set partition_box [[[lindex $partition_pins 0] getInst] getBBox]
set groups [list [lrange $partition_pins 0 3] [lrange $partition_pins 4 7]]
foreach group $groups side {west east} {
    set x 0
    foreach iterm $group {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $group])}]
    }
    set branch [odb::dbInst_create $block $buffer_master clkbuf_partitions_$side]
    $branch setLocation [expr {round($x)}] [expr {[$partition_box yMax] + 2 * round($row_height * $dbu)}]
    $branch setPlacementStatus PLACED
    [$branch findITerm A] connect $trunk
    set net [odb::dbNet_create $block clknet_partitions_$side]
    $net setSigType CLOCK
    [$branch findITerm Y] connect $net
    foreach iterm $group {
        $iterm connect $net
    }
}

# ungated leaves against the gated registers
# The tree balances the clock gates' inputs against the ungated registers, so registers behind a gate arrive a gate
# and its subtree later, about 60 ps at SS. Each ungated leaf more than 15 ps ahead of the gated registers' median
# is delayed by buffers in front of its driver, so that functional paths between them need no hold buffers.
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [leaf_driver $net]] ne ""} {
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set gated_arrivals {}
set leaf_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set arrival [$path arrival]
    if {[behind_gate $inst]} {
        lappend gated_arrivals $arrival
    } else {
        dict lappend leaf_arrivals [[$inst findITerm CLK] getNet] $arrival
    }
}
set gated_arrivals [lsort -real $gated_arrivals]
set target [lindex $gated_arrivals [expr {[llength $gated_arrivals] / 2}]]
set delayed 0
dict for {net arrivals} $leaf_arrivals {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set count [expr {int(round(($target - $mean) / 20e-12))}]
    if {$target - $mean < 15e-12 || $count < 1} continue
    set driver [leaf_driver $net]
    set load [get_pins [$driver getName]/A]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $load] -load_pins $load \
            -buffer_name clkbuf_leaf_delay_$delayed -net_name clknet_leaf_delay
        incr delayed
    }
}
puts [format "cts: gated registers' median arrival %.1f ps, %d delay buffers in front of ungated leaves" \
    [expr {$target * 1e12}] $delayed]

# partitions against the top's registers
# A partition's registers are taken to see its clock pin's arrival plus the mean of the earliest and latest clock
# tree paths of its Liberty view. Buffers go in front of the top's tree, or of the partition branch, until the
# mean arrivals of both levels lie within 15 ps, about half a buffer.
set view [open [lindex $block_liberty(SS) 0]]
regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([0-9.]+)"\).*?values\("([0-9.]+)"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\).*?values\("([0-9.]+)"\)} \
    [read $view] -> early_rise early_fall late_rise late_fall
close $view
set partition_insertion [expr {($early_rise + $early_fall + $late_rise + $late_fall) / 4e12}]

proc mean_rising_arrival {pins} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} {
            lappend arrivals [$path arrival]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ne $partition_master} {
        lappend register_pins $pin
    }
}
set partition_clock_pins [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/clk}]
set top_roots {}
foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $root} {
        lappend top_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}

# A BUFx4 adds about 20 ps here, so a larger gap takes several at once.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set added 0
for {set round 0} {$round < 8} {incr round} {
    set top_mean [mean_rising_arrival $register_pins]
    set partition_mean [expr {[mean_rising_arrival $partition_clock_pins] + $partition_insertion}]
    puts [format "cts: registers of the top at %.1f ps, of the partitions about %.1f ps" \
        [expr {$top_mean * 1e12}] [expr {$partition_mean * 1e12}]]
    set gap [expr {$partition_mean - $top_mean}]
    if {abs($gap) < 15e-12} break
    set loads [expr {$gap > 0 ? $top_roots : [get_pins clkbuf_partitions/A]}]
    set side [expr {$gap > 0 ? "top" : "partitions"}]
    for {set count [expr {max(1, int(abs($gap) / 30e-12))}]} {$count > 0} {incr count -1} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
            -buffer_name clkbuf_delay_${side}_$added -net_name clknet_delay_$side
        incr added
    }
    estimate_parasitics -placement
}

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
