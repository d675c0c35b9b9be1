source [file join [file dirname [info script]] flow.tcl]

# The routed ECO: the last setup, hold, slew and capacitance misses are mended on the extracted wires of the
# detailed route. The repairs of the level's eco.tcl change or add cells; only those cells move, only the nets whose
# pins change or move lose their wires, and those are routed again incrementally from the routed database. Setup and
# the electrical limits are kept at SS and hold at FF, so both corners are loaded.
# The incremental global route starts from the routed database itself, as the signoff command's notes on closing
# give it. The parasitics are the ones that the detailed route stage extracted after writing its database: an
# extraction in this session before the detailed route drops the router's patches, and such a round met 342,839
# markers at 20% of the first pass and 882,909 at 30%, with and without a whole global route first (run record 12).
read_timing_views {SS FF}
read_db $build_dir/6_2_route.odb
set ::clock_tree_built 1
read_constraints
source $setrc_tcl
set_dont_use $dont_use_cells
source $flow_dir/$design/route.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

proc read_extracted {name} {
    global build_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

# extracted parasitics of the detailed route, each corner annotated from the same SPEF
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/6_2_route.spef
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

global_route -start_incremental
source $flow_dir/$design/eco.tcl

# New and resized cells are legalized around the rest, which is locked meanwhile.
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed_cells $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}

# Nets whose pins changed, or that reach a new, resized or moved cell, lose their wires.
proc clear_stale_wires {} {
    global block cells pins
    set touched 0
    foreach net [$block getNets] {
        set name [$net getName]
        set stale [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
        if {!$stale} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set cell [$inst getName]
                if {![dict exists $cells $cell] || [dict get $cells $cell] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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
    return $touched
}
set touched [clear_stale_wires]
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
write_stage 6_2_drt

# timing on the new wires, extracted after the database is written
define_process_corner -ext_model_index 0 X
read_extracted 6_2_eco
report_timing_summary 6_2_eco
