# Clock balance on the global routes, ahead of hold repair (sourced by flow/lib/hold.tcl).
# The clock stage balances its taps and the partitions' pin drivers on placement estimates with M6 and M7 wires.
# On the extracted wires of build e20f92e the top's registers arrived about 100 ps later than those estimates
# (mean 585.5 ps at SS), since their leaves route on M2 to M4; the partitions' registers arrived 23 to 94 ps before
# that mean, and the L2 channel's east tap 121 ps before the register that the port delays take as reference, which
# left the setup miss from l2_req_ready (run record 12). Here each tap's mean register arrival, and each partition's
# pin arrival plus the mean insertion delay of its Liberty view, are measured at SS on the global routes, and
# buffers go in front of every tap and partition pin driver more than 15 ps before the latest, in up to four
# rounds, each legalised and routed globally again.

source $flow_dir/$design/clock_balance.tcl

set rebalance_added 0
set rebalance_names {}
for {set round 0} {$round < 5} {incr round} {
    lassign [rebalance_means global_routing] means register_mean
    rebalance_print "round $round at SS on the global routes" $means $register_mean
    set earliest [tcl::mathfunc::min {*}[lmap {name entry} $means {lindex $entry 0}]]
    if {$round == 0} {
        set rebalance_target [tcl::mathfunc::max {*}[lmap {name entry} $means {lindex $entry 0}]]
        set rebalance_names [dict keys $means]
    }
    if {$round == 4 || $rebalance_target - $earliest < 15e-12} break
    global_route -start_incremental
    # The detailed placer's grid must exist before insert_buffer legalises a buffer in front of one load, or
    # that stops in dpl::Opendp::pointOffMacro (signal 8).
    detailed_placement
    rebalance_insert $means $rebalance_names $rebalance_target 15e-12 route
    detailed_placement
    global_route -end_incremental
}
puts "rebalance: $rebalance_added delay buffers in front of taps and partition drivers on the global routes"
