# Run by sta, not openroad, so that nothing but the hand-off files and the Liberty views is read.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
source $flow_dir/$::env(DESIGN)/setup.tcl
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set sdc $handoff_dir/${design}_$mode.sdc

# The file must stand alone.
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern reason} {
    {(^|\n)\s*source\s} "sources another file"
    {env\(} "reads the environment"
    {(^|[\s\{"])/[A-Za-z]} "names a path"
    {\[\s*exec\s} "runs a program"
} {
    if {[regexp -line -- $pattern $text match]} {
        puts "sdc check: FAIL $sdc $reason: [string trim $match]"
        exit 1
    }
}

# netlist at both sign-off corners
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $liberty($corner) $sram_liberty $block_liberty($corner)] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $handoff_dir/$design.v
link_design $design

# Every warning while the file is read is a fault of the file.
set log $handoff_dir/logs/${design}_${mode}_read_sdc.log
sta::redirect_file_begin $log
set failed [catch {read_sdc $sdc} message]
sta::redirect_file_end
set file [open $log]
set warnings [regexp -all -inline -line {^.*(Warning|Error).*$} [read $file]]
close $file
if {$failed} {
    puts "sdc check: FAIL $sdc does not read back: $message"
    exit 1
}
if {[llength $warnings]} {
    puts "sdc check: FAIL $sdc warns as it is read back: [lindex $warnings 0]"
    exit 1
}

# the same worst slacks as with the project's constraints on the database
foreach corner {SS FF} {
    read_spef -corner $corner $handoff_dir/$design.spef
}
set found [format "setup %.2f hold %.2f" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set file [open $handoff_dir/logs/${design}_$mode.slack]
set expected [string trim [read $file]]
close $file
if {$found ne $expected} {
    puts "sdc check: FAIL $sdc on the netlist gives $found ps, the constraints on the database $expected ps"
    exit 1
}
puts "sdc check: $sdc reads back on the netlist, $found ps"
