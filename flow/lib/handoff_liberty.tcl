source [file join [file dirname [info script]] flow.tcl]

# One corner a session, since with several loaded every view gets the slow clock-to-output. The ports are left
# undriven, so that no driver's delay enters the arcs: the hand-off func SDC is read without its driving cells.
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
read_timing_views [list $corner]
read_db $build_dir/6_final.odb

# The final stage's SPEF is read, since an extraction in a session of one corner left the nets without wire
# capacitance in the timing (the partition's bist_clear at 0 fF against 0.96 fF in the SPEF, and setup slack at SS
# of 212 ps against 56 ps).
read_spef $build_dir/6_final.spef

# func constraints without the driving cells
set file [open $handoff_dir/${design}_func.sdc]
set commands {}
set command ""
foreach line [split [read $file] \n] {
    append command $line \n
    if {[info complete $command]} {
        if {![regexp {^\s*set_driving_cell\s} $command]} {
            append commands $command
        }
        set command ""
    }
}
close $file
set undriven $handoff_dir/logs/${design}_func_undriven_$corner.sdc
set file [open $undriven w]
puts -nonewline $file $commands
close $file
read_sdc $undriven

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
