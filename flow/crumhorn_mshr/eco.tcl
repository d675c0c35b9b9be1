# routed ECO repairs (flow/lib/routed_eco.tcl), on the extracted wires

# Clock balance on the extracted wires. On the build of commit 8ba52d8 the hold stage balanced the L2 channel's
# east tap on the global routes (594.0 ps at SS), but on the extracted wires its request address registers were
# clocked about 80 ps before the top's mean, against which the port delays count, and the path from l2_req_ready
# missed setup by 22.5 ps (run record 13). A tap whose registers' mean arrival at SS lies more than 30 ps before the
# top registers' mean gets delay buffers in front of it up to that mean; the partitions are balanced below. Later
# rounds find nothing left to do unless the round before moved a tap again.
source $flow_dir/$design/clock_balance.tcl
source $flow_dir/$design/clock_repair.tcl
set rebalance_added 0

# The last round (6_2_drt, which the closing round reads) leaves the clock alone and repairs with more margin.
# On the build of commit cf6cc16 the last round moved three leaf delay chains and met setup on its estimates by
# 5.5 ps, then read -4.5 ps at SS on its own extraction, on a path through those moved leaves and two of its slew
# buffers, and six pins were up to 4.7 ps over the slew limit (run record 19). Nothing is extracted after it.
set last_round [expr {$eco_to eq "6_2_drt"}]
if {$last_round} {
    detailed_placement
    puts "eco: last round, the clock is left as it is"
} else {
    lassign [rebalance_means extracted] means register_mean
    rebalance_print "extracted wires of $eco_from" $means $register_mean
    set early_taps {}
    dict for {name entry} $means {
        if {[string match tap_* $name] && $register_mean - [lindex $entry 0] > 30e-12} {
            lappend early_taps $name
        }
    }
    if {[llength $early_taps]} {
        # the detailed placer's grid, which insert_buffer needs (as in the hold stage)
        detailed_placement
        puts "eco: [rebalance_insert $means $early_taps $register_mean 30e-12 eco] delay buffers in front of $early_taps"
    }

    # Clock leaves, partitions and port registers on the extracted wires: a partition gains or loses delay buffers in
    # front of its pin toward the top's registers, leaf delays stacked on an inner buffer move to its own registers, a
    # long register leaf or a slow leaf gets copies of its driver, and a port register clocked early gets delay buffers
    # (clock_repair.tcl).
    # Later rounds find nothing left to do. The copies and buffers are legalized with the repairs' cells after this
    # script.
    if {![llength $early_taps]} {
        detailed_placement
    }
    # Each partition is brought to the top's registers at both corners, at FF at most 10 ps after their mean, by up to
    # three each of two delay cells in front of its clock pin, or by taking out delay buffers there (clock_repair.tcl).
    # In front of a partition's pin on the detailed route of commit e59c3db, a BUFx4_ASAP7_75t_L added 25.6 ps at SS
    # and 13.1 ps at FF, and a BUFx2_ASAP7_75t_R 37.9 and 15.8 ps (run record 18). At 10 ps after the top's registers
    # at FF, an input from a port keeps 10.9 ps of hold besides its wire: the request inputs' hold arcs are at most
    # 126.0 ps at FF, against 154.9 ps of the partition's insertion delay and 8 ps of uncertainty.
    lassign [balance_partitions 10e-12 {{BUFx4_ASAP7_75t_L 25.6e-12 13.1e-12} {BUFx2_ASAP7_75t_R 37.9e-12 15.8e-12}} 3] \
        partition_added partition_removed
    set moved_chains [move_stacked_leaf_delays]
    set leaf_copies [split_long_leaves 60 30 12]
    # 62 ps at SS on the extracted wires took the five slowest leaves at TT (94.2 to 53.6 ps against the limit of 60)
    # and none of the driver-limited ones (run record 17).
    incr leaf_copies [split_slow_leaves 62 30]
    set port_delays [delay_early_port_registers 30e-12]
    puts "eco: $partition_added delay buffers added and $partition_removed taken out in front of partitions, $moved_chains leaf delay chains moved,\
        $leaf_copies leaf driver copies, $port_delays delay buffers in front of port registers"
}

# Slew on the extracted wires, which repair_design does not read (slew_repair.tcl): loads over 85% of the 320 ps
# limit of the kit and the SDC get buffers by place, one every 60 um out from the driver, BUFx6f. On the extracted
# wires of the build of commit bec3d7d, without the SDC's limit on the partitions' inputs at placement, one pass
# put 804 buffers on 347 nets and left none over on the estimates (run record 16).
source $flow_dir/$design/slew_repair.tcl
# In the last round loads over 80% get them.
set slew_buffers [repair_extracted_slew 320 [expr {$last_round ? 0.80 : 0.85}] 60 4 BUFx6f_ASAP7_75t_R]
puts "eco: $slew_buffers buffers for slew on the extracted wires"

# Slew and capacitance keep a 10% margin, since a repaired net routes again on its own and can come out longer,
# and 15% in the last round.
set design_margin [expr {$last_round ? 15 : 10}]
repair_design -slew_margin $design_margin -cap_margin $design_margin
# No buffer is removed: removing one merges two routed nets in the incremental global route, which stopped the first
# round on the build of commit d8329f0 with GRT-0703 (no segment of the merged routes reached the removed buffer's
# pin) at the setup repair's first move.
# Setup keeps 5 ps, and 12 ps in the last round, about the 10 ps by which the last round's estimates missed its own
# extraction on the build of commit cf6cc16 (run record 19).
repair_timing -setup -setup_margin [expr {$last_round ? 12 : 5}] -skip_buffer_removal
# Hold buffers keep 20 ps of setup slack where they go: in the second round on the build of commit d8329f0 the setup
# repair sped up the arbiter's message bank register's fanout, the hold repair then put two buffers behind that
# register, where it also feeds the shared file's sub-entry gate enables, and after the route that path missed setup
# by 27.4 ps at SS (run record 14).
#
# The partitions' views read hold from a partition's outputs 4.6 to 5.6 ps better than flat timing on the same
# layout: on the final database of the build of commit f5422e4 at FF, the worst hold from each partition's outputs
# read 5.0 to 38.9 ps on the views and -0.6 to 33.7 ps flat (run record 17). Their clock-to-output arcs are 222 to
# 287 ps at FF, so here they take 3% more early derate than the constraints give (0.92 against 0.95), which holds
# 6.7 to 8.6 ps more for those paths. Only the hold repair sees it: the constraints' derate is set again after it.
#
# They read hold at the partitions' inputs better than flat timing too: on the final database of make signoff of
# commit b5f75d3 at FF, flat timing needed the data on b2_req_addr[32] 132.6 ps past partition 2's clock pin at
# u_bank2/lookup_addr[26], where the view's hold constraints on the request inputs are at most 126.0 ps, and that
# path missed hold flat by 8.4 ps while the top's sign-off met hold by 5.07 ps (run record 18). So in the hold repair
# the partitions' clock pins take 15 ps of hold uncertainty, 7 ps over the constraints' 8 ps, which holds 7 ps more
# on every path into a partition and on no other; the pins' own uncertainty is unset after it, and the clock's
# applies again.
set partition_cells [get_cells -filter "ref_name == $partition_master" *]
set partition_clock_pins {}
dict for {name entry} $rebalance_partitions {
    lappend partition_clock_pins [lindex $entry 0]
}
set_timing_derate -early 0.92 -cell_delay $partition_cells
set_clock_uncertainty -hold 15 $partition_clock_pins
repair_timing -hold -hold_margin 5 -setup_margin 20
unset_clock_uncertainty -hold $partition_clock_pins
set_timing_derate -early 0.95 -cell_delay $partition_cells
