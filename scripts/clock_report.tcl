# usage: DB=FILE CORNER=SS|FF [SPEF=FILE] [VIEWS=DIR] [PARTITION_LIB=FILE] [REGIONS="PATTERN ..."] [MODE=func]
#        openroad -threads 2 -no_splash -exit scripts/clock_report.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/lib/platform.tcl
set design crumhorn_mshr
set partition_master mshr_bank
set gate_masters ICG*

proc fail {message} {
    puts "clock_report: $message"
    exit 1
}

# inputs
foreach name {DB CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
if {$corner ni $corners} {
    fail "unknown corner $corner"
}
set database $::env(DB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$root/build/$partition_master/views"}]
set partition_lib [expr {[info exists ::env(PARTITION_LIB)] ? $::env(PARTITION_LIB) : "$views/${partition_master}_$corner.lib"}]
set regions [expr {[info exists ::env(REGIONS)] ? $::env(REGIONS) : {}}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc $root/constraints/$design.sdc
set inputs [concat [list $database $partition_lib $sdc] $liberty($corner) $sram_liberty]
if {$spef ne ""} {
    lappend inputs $spef
}
foreach input $inputs {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

# partition insertion delay from its timing view
# The earliest and latest register inside a partition are taken as its clock pin's arrival plus the rising
# min_clock_tree_path and max_clock_tree_path of pin clk.
set file [open $partition_lib]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?\s*;} $text -> unit]} {
    fail "no time_unit of 1ps or 1ns in $partition_lib"
}
set scale [expr {$unit eq "ns" ? 1e-9 : 1e-12}]
if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text clock_start]} {
    fail "no pin clk in $partition_lib"
}
set clock_end end
if {[regexp -indices -start [lindex $clock_start 1] {\n\s*(pin|bus|bundle)\s*\(} $text next_pin]} {
    set clock_end [lindex $next_pin 0]
}
set clock_pin [string range $text [lindex $clock_start 1] $clock_end]
set insertion {}
foreach type {min_clock_tree_path max_clock_tree_path} {
    set value ""
    if {[regexp -indices "timing_type\\s*:\\s*\"?$type\"?\\s*;" $clock_pin found]} {
        set group [string range $clock_pin [lindex $found 1] end]
        if {[regexp -indices {timing\s*\(} $group group_end]} {
            set group [string range $group 0 [lindex $group_end 0]]
        }
        regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $group -> value
    }
    if {![string is double -strict $value]} {
        fail "no rising $type value on pin clk in $partition_lib"
    }
    dict set insertion $type [expr {$value * $scale}]
}
set early_insertion [dict get $insertion min_clock_tree_path]
set late_insertion [dict get $insertion max_clock_tree_path]
if {$early_insertion > $late_insertion} {
    fail "min_clock_tree_path is above max_clock_tree_path in $partition_lib"
}

# timing views, layout and constraints
suppress_msg 1212
foreach lib [concat $liberty($corner) $sram_liberty [list $partition_lib]] {
    read_liberty $lib
}
read_db $database
set ::env(MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# wires
# Without a SPEF the clock wires are estimated on M5 and M6, as the clock stage built the tree.
if {$spef ne ""} {
    read_spef $spef
    set wires "extracted parasitics from [file tail $spef]"
} else {
    source $setrc_tcl
    set_wire_rc -clock -layers {M5 M6}
    estimate_parasitics -placement
    set wires "placement estimates"
}

# Setup is checked at SS and hold at FF, so the late arrivals are reported at SS and the early ones at FF.
set min_max [expr {$corner eq "FF" ? "min" : "max"}]
set edge [expr {$corner eq "FF" ? "early" : "late"}]

# clock pins by group
set partition_pins {}
set register_pins {}
set gate_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $partition_master} {
        lappend partition_pins $pin
    } else {
        lappend register_pins $pin
    }
}
foreach gate [get_cells -quiet -filter "ref_name =~ $gate_masters" *] {
    lappend gate_pins {*}[get_pins -quiet [get_full_name $gate]/CLK]
}
set by_name {}
foreach pin $partition_pins {
    dict set by_name [get_full_name $pin] $pin
}
set partition_pins [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
if {[llength $partition_pins] != 8} {
    fail "[llength $partition_pins] clock pins of $partition_master instances found, not 8"
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc rising_arrival {pin} {
    global min_max
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    return [expr {$path eq "NULL" ? "" : [$path arrival]}]
}

proc percentile {sorted fraction} {
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# one table line: name, pin count, partition pin arrival, arrivals and the top registers' mean
proc row {name count pin_arrival earliest p10 mean p90 latest reference} {
    set fields [list $name $count]
    foreach value [list $pin_arrival $earliest $p10 $mean $p90 $latest] {
        lappend fields [expr {$value eq "" ? "-" : [picoseconds $value]}]
    }
    lappend fields [picoseconds [expr {$latest - $earliest}]]
    lappend fields [expr {$p10 eq "" ? "-" : [picoseconds [expr {$p90 - $p10}]]}]
    if {$reference eq ""} {
        lappend fields -
    } else {
        lappend fields [format %+.1f [expr {($mean - $reference) * 1e12}]]
    }
    puts [format "%-26s %5s %8s %8s %8s %8s %8s %8s %7s %7s %8s" {*}$fields]
}

# statistics of a group of register or gate clock pins, or a failure when none is clocked
proc group_row {name pins reference} {
    set arrivals {}
    foreach pin $pins {
        set arrival [rising_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        fail "no clocked pins in group $name"
    }
    if {[llength $arrivals] < [llength $pins]} {
        puts "clock_report: [expr {[llength $pins] - [llength $arrivals]}] pins of $name have no clock arrival"
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    row $name [llength $arrivals] "" [lindex $sorted 0] [percentile $sorted 0.1] $mean [percentile $sorted 0.9] \
        [lindex $sorted end] $reference
    return $mean
}

puts "clock_report: $design at $corner, $mode mode, $edge rising arrivals from clk in ps, $wires, [file tail $database]"
puts [format "%-26s %5s %8s %8s %8s %8s %8s %8s %7s %7s %8s" \
    group pins "clk pin" min p10 mean p90 max skew p90-p10 mean-top]

# top registers and clock gates
if {![llength $register_pins]} {
    fail "no register clock pins at the top"
}
if {![llength $gate_pins]} {
    fail "no clock gate CLK pins at the top"
}
set top_mean [group_row "top registers" $register_pins ""]
group_row "top clock gates" $gate_pins $top_mean

# regions of the top, each pattern matched against instance names, and what no pattern takes
if {[llength $regions]} {
    set rest_registers $register_pins
    set rest_gates $gate_pins
    foreach pattern $regions {
        set found 0
        foreach kind {registers gates} {
            set matched {}
            set rest {}
            foreach pin [set rest_$kind] {
                if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]]} {
                    lappend matched $pin
                } else {
                    lappend rest $pin
                }
            }
            set rest_$kind $rest
            if {[llength $matched]} {
                group_row "$kind $pattern" $matched $top_mean
                incr found
            }
        }
        if {!$found} {
            fail "region $pattern matches no register or clock gate"
        }
    }
    foreach kind {registers gates} {
        if {[llength [set rest_$kind]]} {
            group_row "$kind in no region" [set rest_$kind] $top_mean
        }
    }
}

# partitions
set partition_earliest inf
set partition_latest -inf
set spreads {}
foreach pin $partition_pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    set arrival [rising_arrival $pin]
    if {$arrival eq ""} {
        fail "no clock arrival at $name/clk"
    }
    set earliest [expr {$arrival + $early_insertion}]
    set latest [expr {$arrival + $late_insertion}]
    set mean [expr {($earliest + $latest) / 2}]
    row $name 1 $arrival $earliest "" $mean "" $latest $top_mean
    set partition_earliest [expr {min($partition_earliest, $earliest)}]
    set partition_latest [expr {max($partition_latest, $latest)}]
    lappend spreads [expr {$mean - $top_mean}]
}
set spreads [lsort -real $spreads]
row "partitions together" 8 "" $partition_earliest "" \
    [expr {$top_mean + [tcl::mathop::+ {*}$spreads] / 8}] "" $partition_latest $top_mean
puts [format "clock_report: partition mean arrivals lie %+.1f to %+.1f ps from the top registers' mean of %.1f ps" \
    [expr {[lindex $spreads 0] * 1e12}] [expr {[lindex $spreads end] * 1e12}] [expr {$top_mean * 1e12}]]

# worst clock pin transition
foreach kind {registers gates} pins [list $register_pins $gate_pins] {
    set worst 0
    set worst_pin ""
    foreach pin $pins {
        set slew [sta::time_ui_sta [get_property $pin slew_max]]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst_pin eq ""} {
        fail "no clock pin transition found among the top's $kind"
    }
    puts [format "clock_report: worst clock pin transition of the top's %s %.1f ps at %s" \
        [expr {$kind eq "gates" ? "clock gates" : $kind}] [expr {$worst * 1e12}] $worst_pin]
}

puts "clock_report: done"
