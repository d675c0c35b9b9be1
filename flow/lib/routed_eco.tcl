source [file join [file dirname [info script]] flow.tcl]

# The routed ECO: the last setup, hold, slew and capacitance misses are mended on the extracted wires of the
# detailed route. The repairs of the level's eco.tcl change or add cells; only those cells move, only the nets whose
# pins change or move lose their wires, and those are routed again incrementally from the routed database. Setup and
# the electrical limits are kept at SS and hold at FF, so both corners are loaded.
# The incremental global route starts from the routed database itself, as the signoff command's notes on closing
# give it. The parasitics are the ones that the detailed route stage extracted after writing its database: an
# extraction in this session before the detailed route drops the router's patches, and such a round met 342,839
# markers at 20% of the first pass and 882,909 at 30%, with and without a whole global route first (run record 12).
# A round reads the database ECO_FROM with its SPEF, runs the level's repairs (ECO_SCRIPT, eco.tcl unless named)
# and writes ECO_TO with its own SPEF. The top runs three rounds of eco.tcl and a closing round of closing_eco.tcl,
# each on the extracted wires of the one before: a round's new and changed nets have no extracted wires until it has
# routed them, so its repairs read them on estimates (run records 13 to 15).
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_2_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "6_2_drt"}]
read_timing_views {SS FF}
read_db $build_dir/$eco_from.odb
set ::clock_tree_built 1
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
    read_constraints
}

# extracted parasitics of the detailed route, each corner annotated from the same SPEF
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$eco_from.spef
}
# The constraints are read on the extracted wires. Their port delays take the register nearest the registers' mean
# clock arrival as reference, chosen when they are read: read before the parasitics, the rounds took a register
# chosen on wireless clock nets, and on the build of commit bec3d7d the last round read hold +6.1 ps where the same
# database with the constraints read after its SPEF, as the signoff command reads them, gave -11.7 ps at FF from
# b3_req_mask[5] into u_bank3 (run record 15).
read_constraints
report_timing_summary ${eco_to}_before

# During the repairs, a net that they change or add is timed on a placement estimate of its wires (the level's
# wire RC), while the others keep their extracted wires. Without a parasitics source the changed and new nets had
# no wires at all, and the repairs read them too well: on the build of commit d8329f0 the second round's repairs
# read +5.1 ps at SS and its route ended at -27.4 ps, worse than the -14.3 ps it started from; with the estimate
# the same round ended at -13.6 ps (run records 14 and 15). Global-route estimates for the changed nets stopped the
# slew repair at once (RSZ-0074: the global route of a routed net reached 1 of its 20 pins).
est::set_parasitics_src placement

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
source $flow_dir/$design/[expr {[info exists ::env(ECO_SCRIPT)] ? $::env(ECO_SCRIPT) : "eco.tcl"}]
report_timing_summary ${eco_to}_repaired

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

# The signal nets of the cells beside a new, resized or moved cell in its row, within 0.5 um, lose their wires too. On the build of commit
# 4b79214 the ECO's detailed route stopped at its third pass, 58 minutes in, with DRT-1231 (a pin without an access
# point) on a register's scan enable whose net the ECO had not touched, as the signoff command's notes on closing
# report for ECOs on routed blocks; their remedy is to remove such nets' wires as well (run record 12).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height_dbu [expr {round($row_height * $dbu)}]
set margin_x [expr {round(0.5 * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [expr {[$box yMin] / $row_height_dbu}] [list [$box xMin] [$box xMax] $inst]
}
set neighbours {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin_x}]
    set x1 [expr {[$box xMax] + $margin_x}]
    set row0 [expr {[$box yMin] / $row_height_dbu}]
    set row1 [expr {([$box yMax] - 1) / $row_height_dbu}]
    for {set row $row0} {$row <= $row1} {incr row} {
        if {![dict exists $rows $row]} continue
        foreach entry [dict get $rows $row] {
            lassign $entry ex0 ex1 other
            if {$ex1 > $x0 && $ex0 < $x1 && ![[$other getMaster] isBlock]} {
                dict set neighbours [$other getName] $other
            }
        }
    }
}
set cleared 0
dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "routed_eco: [llength $changed_cells] cells new or resized, $moved moved, wires of $touched nets removed, and of $cleared nets of [dict size $neighbours] cells beside them"
set reroute [expr {[llength $changed_cells] + $moved + $touched + $cleared > 0}]
if {!$reroute} {
    puts "routed_eco: the repairs changed no cell and no net, so nothing is routed again"
}
global_route -end_incremental -congestion_report_file $build_dir/reports/${eco_to}_congestion.rpt

# The clock tree's non-default rules are off, as in the first detailed route.
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne ""} {
        $net setNonDefaultRule NULL
    }
}
# A pin without an access point stops the router (DRT-1231). Its net then loses its wires and the route runs again,
# up to three times; the pin is read from the stage's log, since the error names only its number.
set log_file $build_dir/logs/routed_eco.log
for {set attempt 1} {$reroute} {incr attempt} {
    if {![catch {detailed_route -output_drc $build_dir/reports/${eco_to}_drt.rpt -drc_report_iter_step 1 \
            -droute_end_iter $route_end_iter -verbose 1} message]} break
    flush stdout
    set pin ""
    if {[file readable $log_file]} {
        set handle [open $log_file]
        foreach line [split [read $handle] "\n"] {
            regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
        }
        close $handle
    }
    if {$attempt >= 3 || $pin eq ""} {
        error "routed_eco: detailed route failed: $message"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "routed_eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "routed_eco: route attempt $attempt stopped at pin $pin without an access point; wires of net [$net getName] removed"
}
check_placement -verbose
global_connect
write_stage $eco_to

# timing on the new wires, extracted after the database is written
define_process_corner -ext_model_index 0 X
read_extracted $eco_to
report_timing_summary $eco_to
