source [file join [file dirname [info script]] flow.tcl]

# One corner a session, since with several loaded every view gets the slow clock-to-output. The views SDC
# leaves the ports undriven, so that no driver's delay enters the arcs.
set corner $::env(CORNER)
if {[info exists ::env(VIEW_SOURCE)]} {
    set view_source $::env(VIEW_SOURCE)
}
read_timing_views [list $corner]
read_db $build_dir/$view_source.odb

# past the tree the clock is propagated, and a routed database is extracted
set ::clock_tree_built [expr {[string match 6_* $view_source]}]
set ::env(MODE) func
read_sdc $flow_dir/../constraints/${design}_views.sdc
source $setrc_tcl
# An extraction in a session of one corner left every net without wire capacitance in the views (the partition's
# bist_clear at 0 fF against 0.96 fF, setup at SS read 212 ps where the SPEF gives 56 ps), so the final stage's
# SPEF is read instead.
if {$view_source eq "6_final"} {
    read_spef $build_dir/6_final.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
