# placement regions by data flow
# Each bank's own registers at the top (its L2 read address and ready, response valid and reservation grant) stand
# over its partition's north pins, and each pair of banks' fill stage above them. The L2 read-hold flags are the round
# robin's requests and stay with it in the east column: over their partitions, the path from bank 1's flag through the
# grant into the L2 request address ran 1.13 ns over about 400 um and missed setup by 116.4 ps at SS (run record 13).
# The configuration decoder's read answer registers feed the same round robin and stand with it too: in the
# configuration decoder's region at the column's north end, the path from the answer's valid flag through the grant
# into the request address ran 1.24 ns over about 145 um and missed setup by 112.7 ps at SS on the extracted wires of
# the build of commit 0a4222f (run record 14). The arbiter's message input buffers are left to the placer: over their
# partitions, the round robin's grant went out to every bank's buffer and the chosen message came back across the band
# in one cycle, and setup on that path read -156.7 ps at the hold stage against -39.2 ps without them (run record 11).
# The L2 channels' registers stand in the east column beside their pins, and the configuration decoder and BIST
# controller at the column's north end. Only registers and clock gates keep their names through synthesis, so they
# make the regions, and the logic between them is placed by its connections. Without regions the placer drew the L2
# channels and the bank registers into one block at the centre of the band.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row [expr {round($row_height * $dbu)}]
set banks [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [query_masters $partition_master]]
set partition_top [[[lindex $banks 0] getBBox] yMax]

# bank regions, a 30-row strip over each partition, and the pairs' fill stages in 24 rows above them
set bank_rows 30
set pair_rows 24
set margin [expr {round(2.0 * $dbu)}]
set bank_y0 [expr {$partition_top + $row}]
set bank_y1 [expr {$bank_y0 + $bank_rows * $row}]
set pair_y1 [expr {$bank_y1 + $pair_rows * $row}]
set regions {}
foreach partition $banks {
    regexp {([0-9]+)$} [$partition getName] -> bank
    set box [$partition getBBox]
    lappend regions bank$bank [list [expr {[$box xMin] - $margin}] $bank_y0 [expr {[$box xMax] + $margin}] $bank_y1] [list \
        "^u_l2_request\\.gen_bank\\\[$bank\\\]\\." \
        "^l2rd_ready\\\[$bank\\\]" \
        "^sh_rsv_grant\\\[$bank\\\]" \
        "^sh_rsp_valid\\\[$bank\\\]" \
        "^gen_fill_pair\\\[[expr {$bank / 2}]\\\]\\.pair_valid\\\[$bank\\\]"]
}
for {set pair 0} {$pair < 4} {incr pair} {
    set west [[lindex $banks [expr {2 * $pair}]] getBBox]
    set east [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    lappend regions fill_pair$pair [list [expr {[$west xMin] - $margin}] $bank_y1 [expr {[$east xMax] + $margin}] $pair_y1] \
        [list "^gen_fill_pair\\\[$pair\\\]\\.u_fill_retime\\."]
}

set core [$block getCoreArea]
set column_x [expr {[[[lindex $banks end] getBBox] xMax] + round($channel_width * $dbu)}]
set column_x [expr {$column_x - $column_x % 54}]
set strip_top [lindex [[lindex $banks 0] getLocation] 1]
lappend regions l2 [list $column_x [$core yMin] [$core xMax] [expr {$strip_top + 120 * $row}]] [list \
    "^u_l2_request\\." "^u_l2_response\\." "^east_fill_" "^l2_req_" "^issue_" "^dropped_beats" "^answer_"]
lappend regions control [list $column_x [expr {$partition_top - 120 * $row}] [$core xMax] $partition_top] [list \
    "^u_config\\." "^packet_" "^u_bist_controller\\." "^bist_"]

# members
set members {}
foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach {name box patterns} $regions {
        if {[llength [lmap pattern $patterns {if {[regexp $pattern $inst_name]} {set pattern} else continue}]]} {
            dict lappend members $name $inst
            break
        }
    }
}

# The global placer gives each region a target density below zero and diverges (GPL-0304), so the members are set
# in place first, each at the partition pins or die pins it joins, and held while the rest is placed around them.
# The detailed placer then could not place 282 cells that global placement had put inside the regions, so after
# global placement each region's members become a group without a region, which the clock taps follow.
foreach {name box patterns} $regions {
    if {![dict exists $members $name]} {
        error "region $name: no instance matches"
    }
    lassign $box x0 y0 x1 y1
    set targets {}
    foreach inst [dict get $members $name] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}} continue
            set others [$net getITerms]
            if {[llength $others] > 64} continue
            foreach other $others {
                if {[[[$other getInst] getMaster] getName] eq $partition_master} {
                    lappend pins [lindex [$other getAvgXY] 1]
                }
            }
            foreach port [$net getBTerms] {
                lappend pins [[lindex [$port getBPins] 0] getBBox]
                lset pins end [expr {([[lindex $pins end] xMin] + [[lindex $pins end] xMax]) / 2}]
            }
        }
        set x [expr {[llength $pins] ? round([tcl::mathop::+ {*}$pins] / double([llength $pins])) : ($x0 + $x1) / 2}]
        lappend targets [list $x $inst]
    }

    # rows filled greedily from the west, each cell at its target or just past the row's last cell
    set row_ends [lrepeat [expr {($y1 - $y0) / $row}] $x0]
    foreach target [lsort -integer -index 0 $targets] {
        lassign $target x inst
        set width [[$inst getMaster] getWidth]
        set best 0
        for {set i 1} {$i < [llength $row_ends]} {incr i} {
            if {[lindex $row_ends $i] < [lindex $row_ends $best]} {
                set best $i
            }
        }
        set x [expr {max([lindex $row_ends $best], min($x1 - $width, $x))}]
        set x [expr {$x + (54 - $x % 54) % 54}]
        $inst setLocation $x [expr {$y0 + $best * $row}]
        $inst setPlacementStatus FIRM
        lset row_ends $best [expr {$x + $width}]
    }
    puts "regions: $name, [llength [dict get $members $name]] registers and gates"
}

trace add execution global_placement leave [list apply {{regions members args} {
    set block [ord::get_db_block]
    foreach {name box patterns} $regions {
        set group [odb::dbGroup_create $block $name]
        foreach inst [dict get $members $name] {
            $group addInst $inst
            $inst setPlacementStatus PLACED
        }
    }
}} $regions $members]
