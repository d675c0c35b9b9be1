# usage: PARTITION_DB=build/mshr_bank/6_final.odb TOP_DB=build/crumhorn_mshr/6_final.odb openroad -exit -no_init scripts/check_size.tcl
# Cells are counted as placed: every standard cell, buffers, clock tree and tie cells included, but neither tap,
# filler nor decap cells, nor the macros and partitions themselves.

set root [file dirname [file dirname [file normalize [info script]]]]
set planned_cells 185000
set planned_utilization 54
set widest_channel 12.0
set partition_instances 8

set failures 0
proc fail {message} {
    global failures
    puts "check_size: FAIL $message"
    incr failures
}

proc read_database {variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "check_size: FAIL $variable names no readable database"
        exit 1
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $::env($variable)} message]} {
        puts "check_size: FAIL cannot read $::env($variable): $message"
        exit 1
    }
    return [[$db getChip] getBlock]
}

proc cell_limit {design} {
    global root
    set file [open $root/signoff/$design.limits.toml]
    set text [read $file]
    close $file
    if {![regexp {(?n)^cells\s*=\s*([0-9]+)} $text -> limit]} {
        puts "check_size: FAIL no cell limit in signoff/$design.limits.toml"
        exit 1
    }
    return $limit
}

# counted cells and their area, and the macros' area
proc count_cells {block} {
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [list $cells $cell_area $macro_area]
}

set partition [read_database PARTITION_DB]
set top [read_database TOP_DB]
set partition_name [$partition getName]
set top_name [$top getName]

# cells of each level against its limit
lassign [count_cells $partition] partition_cells partition_cell_area partition_macro_area
lassign [count_cells $top] top_cells
set partition_limit [cell_limit $partition_name]
set top_limit [cell_limit $top_name]
puts [format "check_size: %s %d cells, limit %d" $partition_name $partition_cells $partition_limit]
puts [format "check_size: %s %d cells of its own, limit %d" $top_name $top_cells $top_limit]
if {$partition_cells > $partition_limit} {
    fail "$partition_name has $partition_cells cells, over the limit of $partition_limit"
}
if {$top_cells > $top_limit} {
    fail "$top_name has $top_cells cells of its own, over the limit of $top_limit"
}
if {!$partition_cells || !$top_cells} {
    fail "a level has no cells"
}

# the whole unit
set partitions {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq $partition_name} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != $partition_instances} {
    fail "$top_name holds [llength $partitions] instances of $partition_name, not $partition_instances"
}
set total [expr {[llength $partitions] * $partition_cells + $top_cells}]
puts [format "check_size: %d cells in all (%d x %d + %d), %.2f times the planned %d" \
    $total [llength $partitions] $partition_cells $top_cells [expr {double($total) / $planned_cells}] $planned_cells]

# partition utilization, counted cells and macros over the core
set core [$partition getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    fail "$partition_name has no core area"
} else {
    puts [format "check_size: %s utilization %.1f%% (planned %d%%), cells %.0f um2, macros %.0f um2, core %.0f um2" \
        $partition_name [expr {100.0 * ($partition_cell_area + $partition_macro_area) / $core_area}] $planned_utilization \
        [expr {$partition_cell_area / 1e6}] [expr {$partition_macro_area / 1e6}] [expr {$core_area / 1e6}]]
}

# channels: the gap from each partition to its nearest neighbour east and north
set dbu [[[$top getDataBase] getTech] getDbUnitsPerMicron]
set channels {}
foreach inst $partitions {
    set box [$inst getBBox]
    set east {}
    set north {}
    foreach other $partitions {
        set them [$other getBBox]
        if {$other eq $inst} continue
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
        if {[$them yMin] < [$box yMax] && [$box yMin] < [$them yMax] && [$them xMin] >= [$box xMax]} {
            lappend east [list [expr {[$them xMin] - [$box xMax]}] [$other getName]]
        }
        if {[$them xMin] < [$box xMax] && [$box xMin] < [$them xMax] && [$them yMin] >= [$box yMax]} {
            lappend north [list [expr {[$them yMin] - [$box yMax]}] [$other getName]]
        }
    }
    foreach neighbours [list $east $north] {
        if {[llength $neighbours]} {
            lassign [lindex [lsort -integer -index 0 $neighbours] 0] gap name
            lappend channels [list [expr {$gap / double($dbu)}] "[$inst getName] to $name"]
        }
    }
}
if {[llength $partitions] > 1 && ![llength $channels]} {
    fail "no channel found between the partitions"
}
set widths {}
foreach channel $channels {
    lassign $channel width between
    lappend widths [format %.3f $width]
    if {$width > $widest_channel} {
        fail [format "channel %s is %.3f um wide, over %.0f um" $between $width $widest_channel]
    }
}
if {[llength $widths]} {
    puts "check_size: [llength $widths] channels of [join [lsort -unique -real $widths] {, }] um (limit $widest_channel um)"
}

if {$failures} {
    puts "check_size: $failures failures"
    exit 1
}
puts "check_size: sizes pass"
