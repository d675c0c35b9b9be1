# the scan input of the 300th flop of chain 1 left open, which cuts the chain there
source [file join [file dirname [info script]] scan_walk.tcl]
set sink [scan_sink [[[ord::get_db_block] findBTerm {scan_in[1]}] getNet]]
for {set i 1} {$i < 300} {incr i} {
    set sink [scan_sink [[[$sink getInst] findITerm QN] getNet]]
}
$sink disconnect
