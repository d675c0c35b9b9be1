source [file join [file dirname [info script]] flow.tcl]

# Timing round on the final database, with parasitics extracted from its wires. Hold is repaired at FF while setup
# is kept at SS, so both are loaded.
read_timing_views {SS FF}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_routing
source $flow_dir/$design/route.tcl
set_dont_use $dont_use_cells

proc read_extracted {name} {
    global build_dir platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/$name.spef
    }
}
read_extracted 6_3_eco_before
report_timing_summary 6_3_eco_before

# cells before the round, to find what it adds or moves
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# hold repair, with the margin of the clock tree stage
remove_fillers
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Every net on a new or moved cell loses its wires. The database keeps no global routes, and an incremental
# route that starts without them stopped on congestion (GRT-0232) or ran for over ten minutes on one thread, so
# every net is routed globally again, and the detailed route keeps the wires that are left. That route sees the
# kept wires too and can end a few gcells over (57 in the partition), which only guides the detailed route, so it
# is allowed.
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "route_eco: wires of $touched nets removed"
global_route -allow_congestion -congestion_report_file $build_dir/reports/6_3_eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/6_3_eco_drt.rpt -verbose 1

# fill, database and views, then timing with the new wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build_dir/6_3_eco.odb
write_def $build_dir/6_3_eco.def
write_verilog $build_dir/6_3_eco.v
read_extracted 6_3_eco
report_clock_skew -setup
report_clock_skew -hold
report_timing_summary 6_3_eco
