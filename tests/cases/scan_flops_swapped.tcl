# the 100th and 400th flops of chain 2 trade scan inputs, which closes the flops between them into a loop
source [file join [file dirname [info script]] scan_walk.tcl]
set sink [scan_sink [[[ord::get_db_block] findBTerm {scan_in[2]}] getNet]]
for {set i 1} {$i <= 400} {incr i} {
    if {$i == 100} {
        set first $sink
    }
    set second $sink
    if {$i < 400} {
        set sink [scan_sink [[[$sink getInst] findITerm QN] getNet]]
    }
}
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
