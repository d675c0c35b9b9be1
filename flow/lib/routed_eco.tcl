source [file join [file dirname [info script]] flow.tcl]

# A timing ECO on the routed level. The repairs of the level's eco.tcl see the extracted wires; only the cells
# that they add or change move, only the nets whose pins change lose their wires, and those are routed again
# incrementally. Setup and the electrical limits are kept at SS and hold at FF, so both corners are loaded.
read_timing_views {SS FF}
read_db $build_dir/6_2_drt.odb
set ::clock_tree_built 1
read_constraints
source $setrc_tcl
set_dont_use $dont_use_cells
source $flow_dir/$design/route.tcl
set block [ord::get_db_block]

# extracted parasitics, each corner annotated from the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_2_eco_before.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/6_2_eco_before.spef
}
report_timing_summary 6_2_eco_before

# the layout before the repairs
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins {}
foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
}

# The global routes are made again for the incremental route; the detailed wires stay.
global_route
global_route -start_incremental

# repairs with every placed cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $flow_dir/$design/eco.tcl

# new and resized cells are legalized around the rest
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        lappend changed_cells $name
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}

# Nets whose pins changed, or that reach a new, resized or moved cell, lose their wires.
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    set stale [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    if {!$stale} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {[dict exists $cells $cell] && [dict get $cells $cell] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                set stale 1
                break
            }
        }
    }
    if {$stale && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "routed_eco: [llength $changed_cells] cells new or resized, $moved moved, wires of $touched nets removed"
global_route -end_incremental -congestion_report_file $build_dir/reports/6_2_eco_congestion.rpt

# The clock tree's non-default rules are off, as in the first detailed route.
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne ""} {
        $net setNonDefaultRule NULL
    }
}
detailed_route -output_drc $build_dir/reports/6_2_eco_drt.rpt -drc_report_iter_step 1 -droute_end_iter $route_end_iter \
    -verbose 1
check_placement -verbose
global_connect
write_stage 6_2_eco

# timing on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_2_eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/6_2_eco.spef
}
report_timing_summary 6_2_eco
