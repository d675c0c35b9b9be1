source [file join [file dirname [info script]] flow.tcl]

read_db $build_dir/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
