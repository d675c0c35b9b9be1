set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/lib/flow.tcl

read_timing_views
read_db $::env(DATABASE)
set ::env(MODE) $::env(MODE)
read_sdc $::env(SDC)
puts "check_constraints: read $::env(SDC) in mode $::env(MODE)"

# each kind of miss under a heading of its own, so that the report names what failed
foreach {heading flags} {
    "unclocked registers" {-no_clock}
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
