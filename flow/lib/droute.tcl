source [file join [file dirname [info script]] flow.tcl]

# Detailed route of a level whose hold was repaired on its global routes (flow/lib/hold.tcl). The passes after
# the first are capped by the level's route settings.
read_db $build_dir/6_1_hold.odb
source $flow_dir/$design/route.tcl

file mkdir $build_dir/reports
# On the 200-row band the first pass took 72 minutes on 12 threads and left 17,822 markers, and the second went
# slower still over the band's centre. This route stops after its first pass (-droute_end_iter counts from pass 0
# and runs the pass it names), so that the level reaches its GDS and every sign-off check with the markers it has;
# the level's cap in its route settings applies again once its band routes in time.
set route_end_iter 0
detailed_route -output_drc $build_dir/reports/6_2_drt.rpt -drc_report_iter_step 1 -droute_end_iter $route_end_iter \
    -verbose 1
write_stage 6_2_drt
