set design crumhorn_mshr

# synthesis, with the partition as a hardened block
set clock_port clk
set clock_period 1250
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set blackboxes {mshr_bank}
set blackbox_parameters {DEDICATED_ENTRIES}

# partition views
# The partition's views come from its routed database. PARTITION_VIEW_DIR names views written from an earlier
# stage of the partition, to start the top before the partition is routed.
set partition_views [file join [file dirname $::env(BUILD_DIR)] mshr_bank views]
if {[info exists ::env(PARTITION_VIEW_DIR)]} {
    set partition_views $::env(PARTITION_VIEW_DIR)
}
lappend block_lefs $partition_views/mshr_bank.lef
# The stages that make names in flow/top.mk read the partition's slow view with its port arcs held to the port
# budgets (scripts/budget_view.py) in place of its own.
foreach corner $corners {
    if {$corner eq "SS" && [info exists ::env(PARTITION_BUDGET_VIEW)]} {
        lappend block_liberty($corner) $::env(PARTITION_BUDGET_VIEW)
    } else {
        lappend block_liberty($corner) $partition_views/mshr_bank_$corner.lib
    }
}

# floorplan
# The partition's size is read from its abstract at the floorplan. Partition origins step on a 0.108 um grid,
# where sites (0.054) and M3 tracks (0.036) meet, so its pins lie on the top's tracks. Rows are whole: a row
# under the die's edge, a 19-row strip for port buffers, the partitions, and a 200-row band to the north.
# With an 88-row band (24 um) and a 30 um east column, global routing overflowed by 9,820 gcell tracks on M2, M4
# and M6 already at placement, where the channels of all eight banks meet at the centre of the band. The 150-row
# band (40.5 um) and a 60 um column routed globally without overflow, but about 2,000 horizontal route guides
# crossed the band's centre, 881 of them on M2's 1,050 tracks there, and the first detailed-route pass took two
# hours and left 25,622 markers. The 200-row band (54 um) and 8 um channels, on a die of 504.5 by 234.6 um (2.15
# to 1), left 30% fewer markers (17,822) for 14% less processor time in that pass.
set partition_master mshr_bank
set partition_master mshr_bank
set placement_grid 0.108
set channel_width 8.0
set west_margin 4.0
set east_column 60.0
set row_height 0.27
set core_inset 0.27
set south_strip_rows 19
set north_band_rows 200
set macro_halo 0.0
set min_row_width 14.0
set pin_layer M3
set bank_groups {
    req_valid req_ready req_addr req_tag req_size req_type req_data req_mask req_resp_valid req_replay
    ld_valid ld_tag ld_data
    fill_valid fill_addr fill_beat fill_data fill_dirty
}
set south_pins {}
for {set bank 0} {$bank < 8} {incr bank} {
    foreach group $bank_groups {
        lappend south_pins b${bank}_$group
    }
}
set l2_pins {l2_req_valid l2_req_ready l2_req_type l2_req_id l2_req_addr l2_rsp_valid l2_rsp_type l2_rsp_id l2_rsp_beat l2_rsp_data}
lappend south_pins {*}$l2_pins
set north_west_pins {rst_n scan_en test_mode}
set north_east_pins {scan_in scan_out}

# power grid
set supply_pin_layer M9

# scan, the top's own four chains after the partitions' 32
set scan_chains 4
set scan_first_port 32
set scan_band 5.4

# placement
# The top's bank and fill-stage registers stand in regions over their partitions (flow/crumhorn_mshr/regions.tcl),
# made just before global placement, since the scan stage replaces every flop. A target density of 0.25 without
# regions spread the top's logic over x = 175 to 475 um of the band and made its register tree eleven buffers deep
# (run records 08 to 10).
set place_density 0.35
if {[info commands global_placement] ne ""} {
    trace add execution global_placement enter \
        [list apply {{file args} {uplevel #0 [list source $file]}} [file join [file dirname [info script]] regions.tcl]]
}
set min_routing_layer M2
set max_routing_layer M7

# floorplan targets held by scripts/check_floorplan.tcl
# The top's own logic fills the rows that the partitions leave, about a quarter of them.
set utilization_scope rows
set utilization_target 25
set utilization_tolerance 15
set macro_count 8
set macro_east_flush 0
set macro_mid_height 0
