source [file join [file dirname [info script]] flow.tcl]

# Detailed route of a level whose hold was repaired on its global routes (flow/lib/hold.tcl). The passes after
# the first are capped by the level's route settings.
read_db $build_dir/6_1_hold.odb
source $flow_dir/$design/route.tcl

file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/6_2_drt.rpt -drc_report_iter_step 1 -droute_end_iter $route_end_iter \
    -verbose 1
write_stage 6_2_drt
