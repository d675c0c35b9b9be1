source [file join [file dirname [info script]] flow.tcl]

read_timing_views {SS FF}
# the routed database, 6_2_drt unless the level names another
read_db $build_dir/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "6_2_drt"}].odb
set ::clock_tree_built 1
read_constraints

# Filler cells only: decap added after routing can break spacing to the wires. Each threshold flavour has its
# own implant layer, so fillers of all three are offered to match their neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# timing with extracted parasitics, each corner annotated from the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/6_final.spef
}
report_clock_skew -setup
report_clock_skew -hold
report_timing_summary 6_final
