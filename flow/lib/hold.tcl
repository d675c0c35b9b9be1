source [file join [file dirname [info script]] flow.tcl]

# Hold repair on the global routes, ahead of the detailed route. The database keeps no global routes that an
# incremental route could start from, so the level is routed globally again with its own settings first.
read_timing_views {SS FF}
read_db $build_dir/6_1_grt.odb
set ::clock_tree_built 1
read_constraints
source $setrc_tcl
set_dont_use $dont_use_cells
source $flow_dir/$design/route.tcl

file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/6_1_hold_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary 6_1_hold_before_repair

# a level's clock balance on the global routes, where it has one
if {[file exists $flow_dir/$design/rebalance.tcl]} {
    source $flow_dir/$design/rebalance.tcl
    estimate_parasitics -global_routing
    report_timing_summary 6_1_hold_rebalanced
}

# An incremental global route runs few of the router's extra iterations. On the build of commit f5422e4, whose
# placement buffers the partitions' inputs for slew, the one after the setup repair below stopped with GRT-0116 on
# a single overflowed gcell over the shared file (capacity 23, usage 24), where this stage's whole global route of
# the same placement had ended with no overflow. When an incremental route ends congested, the level is routed
# globally again as a whole, with all the extra iterations, and the stage stops only if that fails too.
proc end_incremental_route {report} {
    if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
        puts "hold: incremental global route ended with congestion ($message); the level is routed globally again"
        global_route -congestion_report_file $report
        # new estimates on the new routes: without them, the hold repair after such a route read -153.2 ps on 2,051
        # endpoints (u_bank0/req_addr[1] the worst), against -36.2 ps on this stage's first global routes
        estimate_parasitics -global_routing
        report_timing_summary [file rootname [file tail $report]]_rerouted
    }
}

# The new global routes differ from those on which the global route stage repaired setup. On the top's arbiter
# path into the granted message setup fell from -28.5 ps there to -156.7 ps on them, so slew, capacitance and
# setup are repaired again first. Then hold is repaired at FF with the clock stage's margin while setup is kept at
# SS, and the new buffers are legalized and their nets routed globally.
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
end_incremental_route $build_dir/reports/6_1_hold_congestion_setup.rpt
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
end_incremental_route $build_dir/reports/6_1_hold_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_timing_summary 6_1_hold
write_stage 6_1_hold
