source [file join [file dirname [info script]] common.tcl]

# The ECO stage routes the whole block a second time, which moves clock and data wires alike (run 22: 20.7 ps of
# setup and 16.6 ps of hold lost between the repair and the final layout). This stage repairs what that route left
# and routes only the nets whose pins were added, resized or moved, so the clock wires stay as they are.
load_stage $build_dir/9_eco.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]

# wires as saved, before any command of this session can change them
set wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wires [$net getName] [[$net getWire] length]
    }
}

read_spef -corner slow $build_dir/9_eco.spef
read_spef -corner fast $build_dir/9_eco.spef
set ::clock_tree_built 1

set setup_margin 8
set hold_margin 8

proc repair_summary {label} {
    global setup_margin hold_margin
    set setup [format %.1f [sta::worst_slack -max]]
    set hold [format %.1f [sta::worst_slack -min]]
    set setup_near [endpoints_below max $setup_margin]
    set hold_near [endpoints_below min $hold_margin]
    puts "repair: $label: setup $setup ps ($setup_near endpoints below $setup_margin ps), hold $hold ps\
        ($hold_near below $hold_margin ps), [sta::max_slew_violation_count] slew and\
        [sta::max_capacitance_violation_count] capacitance violations"
}

# endpoints with less slack than a margin in ps, over every scene
proc endpoints_below {path_delay margin} {
    sta::redirect_string_begin
    report_checks -path_delay $path_delay -slack_max $margin -format end -group_path_count 1000000 -digits 2
    set text [sta::redirect_string_end]
    return [regexp -all -line {\s-?[0-9.]+\s+\((VIOLATED|MET)\)$} $text]
}

# cells and net connections as routed
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set connections {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set connections [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# functional mode
# The margins allow for the few wires that the router moves around the changed nets.
read_mode func
set_propagated_clock [all_clocks]
repair_summary "func before"

# The second route of the whole block can leave a long net over its slew limit after the ECO's repair (run 26: two
# pins at up to 361 ps against 320 ps at SS). Case analysis holds scan_en and test_mode, and repair_design passes
# over constant nets, so they are released for it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_summary "func after slew repair"
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_summary "func after setup repair"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin
repair_summary "func after"

# shift mode
read_mode shift
set_propagated_clock [all_clocks]
repair_summary "shift before"
repair_timing -hold -hold_margin $hold_margin
repair_summary "shift after"
report_check_types -max_slew -max_capacitance -violators > $report_dir/repair_electrical.rpt

# legalize the new and resized cells only
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose -report_file_name $report_dir/repair_placement_check.rpt

# changed cells and nets
set changed_nets {}
set counts {added 0 changed 0 removed 0}
set channel [open $report_dir/repair_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $placed $name]} {
        puts $channel "added   $name $master"
        dict incr counts added
    } elseif {[dict get $placed $name] ne [list [$inst getLocation] $master]} {
        puts $channel "changed $name [lindex [dict get $placed $name] 1] -> $master"
        dict incr counts changed
    } else {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}
foreach name [dict keys $placed] {
    if {[$block findInst $name] eq "NULL"} {
        puts $channel "removed $name [lindex [dict get $placed $name] 1]"
        dict incr counts removed
    }
}
close $channel
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_nets $name]} {
        continue
    }
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set changed_nets $name 1
    }
}
puts "repair: [dict get $counts added] cells added, [dict get $counts changed] changed,\
    [dict get $counts removed] removed, [dict size $changed_nets] nets changed"

global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt

# Only the changed nets lose their wires. A new or resized cell has pins where no wire ends, so the router would
# otherwise keep a wire that no longer reaches its pin.
set unguided {}
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $unguided]} {
    error "repair: [llength $unguided] changed nets have no route guide, for example [lrange $unguided 0 4]"
}

# every other net must keep its wire as routed
# A few nets can lose part of their wire to the incremental global route around the new cells (run 26: one net),
# and they are routed again with the changed nets. Losses in the thousands mean that the wires were read back
# without the router's patches, as after an extraction in this session (run 23: 102,938 nets), and stop the stage.
set altered {}
dict for {name length} $wires {
    set net [$block findNet $name]
    if {[dict exists $changed_nets $name] || $net eq "NULL"} {
        continue
    }
    if {[$net getWire] eq "NULL" || [[$net getWire] length] != $length} {
        lappend altered $name
    }
}
if {[llength $altered] > 100} {
    error "repair: [llength $altered] unchanged nets lost part of their wires, for example [lrange $altered 0 4]"
}
foreach name $altered {
    set net [$block findNet $name]
    if {![llength [$net getGuides]]} {
        error "repair: $name lost part of its wire and has no route guide"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "repair: [llength $altered] unchanged nets lost part of their wires and are routed again: [lrange $altered 0 9]"
write_db $build_dir/10_repair_global_route.odb
