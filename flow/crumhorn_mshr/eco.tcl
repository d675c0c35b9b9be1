# routed ECO repairs (flow/lib/routed_eco.tcl), on the extracted wires

# Clock balance on the extracted wires. On the build of commit 8ba52d8 the hold stage balanced the L2 channel's
# east tap on the global routes (594.0 ps at SS), but on the extracted wires its request address registers were
# clocked about 80 ps before the top's mean, against which the port delays count, and the path from l2_req_ready
# missed setup by 22.5 ps (run record 13). A tap whose registers' mean arrival at SS lies more than 30 ps before the
# top registers' mean gets delay buffers in front of it up to that mean; the partitions keep their offsets, which
# flat timing judges. Later rounds find nothing left to do unless the round before moved a tap again.
source $flow_dir/$design/clock_balance.tcl
set rebalance_added 0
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

# Slew and capacitance keep a 10% margin, since a repaired net routes again on its own and can come out longer.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
