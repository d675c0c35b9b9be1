set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/lib/flow.tcl

read_timing_views
read_db $::env(DATABASE)
set ::env(MODE) $::env(MODE)
read_sdc $::env(SDC)
puts "check_constraints: read $::env(SDC) in mode $::env(MODE)"

# Registers that no clock edge times. check_setup -no_clock does not list a register behind a clock gate whose
# test enable a case analysis holds at 1: a clock still reaches its clock pin, but no edge passes the gate, so its
# data pins are unconstrained endpoints. Those endpoints on register pins are counted by register.
set registers {}
foreach inst [all_registers] {
    dict set registers [get_full_name $inst] 1
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unclocked {}
foreach line [split $report "\n"] {
    set name [string trim $line]
    set slash [string last / $name]
    if {$slash > 0 && [dict exists $registers [string range $name 0 [expr {$slash - 1}]]]} {
        dict set unclocked [string range $name 0 [expr {$slash - 1}]] 1
    }
}
if {[dict size $unclocked]} {
    puts "check_constraints: unclocked registers"
    puts "[dict size $unclocked] of [dict size $registers] registers have data pins that no clock edge times, the first:"
    foreach name [lrange [lsort [dict keys $unclocked]] 0 9] {
        puts "  $name"
    }
}

# each other kind of miss under a heading of its own, so that the report names what failed
foreach {heading flags} {
    "unclocked register pins" {-no_clock}
    "unconstrained endpoints" {-unconstrained_endpoints}
    "generated clocks" {-generated_clocks}
    "multiple clocks" {-multiple_clock}
} {
    sta::redirect_string_begin
    check_setup -verbose {*}$flags
    set report [sta::redirect_string_end]
    if {[string trim $report] ne ""} {
        puts "check_constraints: $heading"
        puts $report
    }
}
puts "check_constraints: done"
