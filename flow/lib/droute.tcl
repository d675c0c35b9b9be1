source [file join [file dirname [info script]] flow.tcl]

# Detailed route of a level whose hold was repaired on its global routes (flow/lib/hold.tcl). The passes after
# the first are capped by the level's route settings. The routed ECO (flow/lib/routed_eco.tcl) takes its database
# and writes the one that the final stage reads.
read_db $build_dir/6_1_hold.odb
source $flow_dir/$design/route.tcl

file mkdir $build_dir/reports

# The clock tree's non-default rules (double spacing) come off its nets before the detailed route. On the top they
# sat on 393 clock nets, the roots and trunks of the shared file's 161 gated trees among them, and 5,557 of the first
# pass's 17,822 markers on the old placement touched a clock net. With the rules taken off, the first pass on the
# same database left 9,576 markers against 13,721 in 2 h 17 min of processor time against 6 h 23 min (run
# record 09). The global routes keep the room that the rules reserved.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne ""} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "droute: non-default rules taken off $cleared nets"
# The passes run up to the level's cap in its route settings. With the rules off, the top's first pass took 24
# minutes on six threads (run record 09), so that the later passes fit within the time of a run.
detailed_route -output_drc $build_dir/reports/6_2_route.rpt -drc_report_iter_step 1 -droute_end_iter $route_end_iter \
    -verbose 1
write_stage 6_2_route

# Parasitics for the routed ECO, extracted only once the database is written, since extraction drops the router's
# patches. An ECO that extracted in its own session before its detailed route met 342,839 markers at 20% of the
# first pass and 882,909 at 30%, twice and to the marker, with and without a whole global route first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_2_route.spef
