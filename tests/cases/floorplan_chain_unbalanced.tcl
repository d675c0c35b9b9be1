# chain 0 starts 200 flops late, so it is short and those flops are on no chain
source [file join [file dirname [info script]] scan_walk.tcl]
set block [ord::get_db_block]
set head [scan_sink [[$block findBTerm {scan_in[0]}] getNet]]
set input [$head getNet]
set sink $head
for {set i 0} {$i < 200} {incr i} {
    set sink [scan_sink [[[$sink getInst] findITerm QN] getNet]]
}
$head disconnect
$sink disconnect
$sink connect $input
