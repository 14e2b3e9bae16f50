source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/8_route.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]

# parasitics of the routed layout
# The platform has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef
read_spef -corner slow $build_dir/8_route.spef
read_spef -corner fast $build_dir/8_route.spef
set ::clock_tree_built 1

proc eco_summary {label} {
    set setup [format %.1f [sta::worst_slack -max]]
    set hold [format %.1f [sta::worst_slack -min]]
    puts "eco: $label: setup $setup ps, hold $hold ps, [sta::max_slew_violation_count] slew and\
        [sta::max_capacitance_violation_count] capacitance violations"
}

# cells as routed
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# clock sinks far from their leaf buffer
# The tree stage leaves every register within 30 um of a leaf of its own tree, so this step is expected to move
# nothing. It stays as a guard: a register more than 30 um from its leaf buffer, or behind a buffer of an older
# far-sink rule (clkbuf_far_*), moves to the nearest leaf buffer of the same tree within 20 um, and a far buffer left
# without a load is removed. Every move is listed in eco_clock_sinks.txt.
proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc move_far_clock_sinks {block} {
    set dbu [$block getDefUnits]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
            lassign [[output_term $inst] getAvgXY] found x y
            dict lappend leaves $tree [list $inst $x $y]
        }
    }
    set moves {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set driver [net_driver [$clock_pin getNet]]
        if {$driver eq ""} {
            continue
        }
        set leaf $driver
        set far [string match clkbuf_far_* [$driver getName]]
        if {$far} {
            set leaf [net_driver [[$driver findITerm A] getNet]]
        }
        if {$leaf eq "" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] -> tree]} {
            continue
        }
        lassign [$clock_pin getAvgXY] found x y
        lassign [[output_term $leaf] getAvgXY] found leaf_x leaf_y
        set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
        if {!$far && $distance <= 30} {
            continue
        }
        set best ""
        set best_distance 20.0
        foreach entry [dict get $leaves $tree] {
            lassign $entry candidate candidate_x candidate_y
            set candidate_distance [expr {(abs($x - $candidate_x) + abs($y - $candidate_y)) / double($dbu)}]
            if {$candidate ne $leaf && $candidate_distance < $best_distance} {
                set best $candidate
                set best_distance $candidate_distance
            }
        }
        if {$best eq ""} {
            lappend moves [list [$inst getName] [$driver getName] [format %.1f $distance] - - kept]
            continue
        }
        set driver_name [$driver getName]
        set old_net [$clock_pin getNet]
        set new_net [[output_term $best] getNet]
        $clock_pin disconnect
        $clock_pin connect $new_net
        dict set ::clock_nets_changed [$new_net getName] 1
        dict set ::clock_nets_changed [$old_net getName] 1
        set removed ""
        if {$far && [llength [$old_net getITerms]] == 1} {
            set removed $driver_name
            dict set ::clock_nets_changed [[[$driver findITerm A] getNet] getName] 1
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
        }
        lappend moves [list [$inst getName] $driver_name [format %.1f $distance] [$best getName] \
            [format %.1f $best_distance] [expr {$removed eq "" ? "moved" : "moved, $removed removed"}]]
    }
    return $moves
}

set ::clock_nets_changed {}
set channel [open $report_dir/eco_clock_sinks.txt w]
puts $channel [format "%-56s %-28s %8s %-28s %8s  %s" register driver um leaf um result]
foreach move [move_far_clock_sinks $block] {
    puts $channel [format "%-56s %-28s %8s %-28s %8s  %s" {*}$move]
    puts "eco: clock sink [lindex $move 0]: [lindex $move end]"
}
close $channel
dict for {name value} $::clock_nets_changed {
    if {[$block findNet $name] eq "NULL"} {
        dict unset ::clock_nets_changed $name
    }
}

# functional mode
read_mode func
set_propagated_clock [all_clocks]
eco_summary "func before"

# clock skew trimmed by sizing
# Clock wires across the memory columns are longer than the clock-tree stage estimates, so with the routed parasitics
# the spread of a clock's register arrivals is narrowed by sizing its buffers and gates, which leaves the wires as they
# are. Run 17's routed layout read 127.8 ps on ring_clk, the three ring registers behind the repeaters across both
# profile banks arriving last; three sizes up on that chain took it to 99.5 ps. While the trials run, the registers'
# and memories' own arcs are disabled, so that only the clock network is timed again (8 s a round against 17 s).
set ::buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set ::gate_ladder {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

# the master one step up (step 1) or down (step -1) the ladder of a clock buffer or gate, or ""
proc sized_master {inst step} {
    if {![regexp {^((BUF|ICG)x[0-9a-z]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size kind vt]} {
        return ""
    }
    set ladder [expr {$kind eq "BUF" ? $::buffer_ladder : $::gate_ladder}]
    set index [lsearch -exact $ladder $size]
    set next [expr {$index + $step}]
    if {$index < 0 || $next < 0 || $next >= [llength $ladder]} {
        return ""
    }
    set master [[ord::get_db] findMaster "[lindex $ladder $next]_ASAP7_75t_$vt"]
    return [expr {$master eq "NULL" ? "" : $master}]
}

# the same cell in SLVT, or ""
proc faster_master {inst} {
    if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> cell]} {
        return ""
    }
    set master [[ord::get_db] findMaster "${cell}_ASAP7_75t_SL"]
    return [expr {$master eq "NULL" ? "" : $master}]
}

# slow-corner arrival in ps of each register clock pin of a clock, by instance
proc register_arrivals {clock} {
    sta::worst_slack_cmd max
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set found {}
    if {[dict exists $all $clock]} {
        dict for {pin corners} [dict get $all $clock] {
            dict set found [sta::sta_to_db_inst [$pin instance]] [expr {[dict get $corners slow] * 1e12}]
        }
    }
    return $found
}

# registers clocked through a buffer or gate
proc registers_below {cell} {
    set found {}
    set nets [list [[$cell findITerm [expr {[$cell findITerm Y] ne "NULL" ? "Y" : "GCLK"}]] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} { continue }
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|ICG)} $master]} {
                    set out [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]]
                    if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
                } elseif {[[$term getMTerm] getName] eq "CLK"} {
                    lappend found $inst
                }
            }
        }
        set nets $next
    }
    return $found
}

# ps by which registers lie outside the window of $target ps after the earliest and before the latest of a round
proc excess_of {arrivals earliest latest target} {
    set excess 0.0
    foreach arrival [dict values $arrivals] {
        set excess [expr {$excess + max(0.0, $arrival - $earliest - $target) + max(0.0, $latest - $target - $arrival)}]
    }
    return $excess
}

proc spread_of {arrivals} {
    set values [dict values $arrivals]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# clock buffers and gates from a register's clock pin up to the root, nearest first
proc clock_path {inst depth} {
    set path {}
    set input [$inst findITerm CLK]
    while {[llength $path] < $depth && $input ne "NULL" && [$input getNet] ne "NULL"} {
        set driver [output_driver [$input getNet]]
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
            break
        }
        lappend path $driver
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    }
    return $path
}

# Registers arriving more than $target ps after the earliest pull the late side: the buffers and gates on their
# clock paths (up to four levels) that serve most of them are tried one size up and in SLVT. Registers more than
# $target ps before the latest pull the early side: the two nearest buffers or gates are tried one size down. Of the
# trials that do not widen the spread, the one that takes most off the sum of the registers' distances outside that
# window is kept, at least 1 %, until the spread is within $target. Sizing alone left run 22 at 158.3 ps, the late
# end's buffers at the top of their ladder and its early end's gates not far enough down.
proc trim_clock_skew {clock target channel} {
    for {set round 0} {$round < 30} {incr round} {
        set arrivals [register_arrivals $clock]
        set spread [spread_of $arrivals]
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
        puts [format "trim: %s round %d: %.1f to %.1f ps, spread %.1f ps" $clock $round $earliest $latest $spread]
        if {$spread <= $target} {
            break
        }
        set late {}
        set early {}
        dict for {inst arrival} $arrivals {
            if {$arrival > $earliest + $target} {
                foreach cell [clock_path $inst 4] { dict incr late $cell }
            }
            if {$arrival < $latest - $target} {
                foreach cell [clock_path $inst 2] { dict incr early $cell }
            }
        }
        set trials {}
        foreach {side step count} [list $late 1 10 $early -1 8] {
            set ranked {}
            dict for {cell number} $side { lappend ranked [list $cell $number] }
            foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 [expr {$count - 1}]] {
                lappend trials [list [lindex $entry 0] $step]
                if {$step == 1} {
                    lappend trials [list [lindex $entry 0] vt]
                }
            }
        }
        set excess [excess_of $arrivals $earliest $latest $target]
        set best ""
        set best_excess [expr {0.99 * $excess}]
        foreach trial $trials {
            lassign $trial cell step
            set master [expr {$step eq "vt" ? [faster_master $cell] : [sized_master $cell $step]}]
            if {$master eq ""} { continue }
            # only the registers below the cell are timed again in a trial
            set old [$cell getMaster]
            $cell swapMaster $master
            set trial_arrivals $arrivals
            foreach inst [registers_below $cell] {
                if {[dict exists $trial_arrivals $inst]} {
                    set arrival [clock_latency [$inst findITerm CLK] $clock slow]
                    if {$arrival ne ""} { dict set trial_arrivals $inst $arrival }
                }
            }
            set after [spread_of $trial_arrivals]
            set after_excess [excess_of $trial_arrivals $earliest $latest $target]
            $cell swapMaster $old
            if {$after <= $spread + 0.1 && $after_excess < $best_excess} {
                set best [list $cell $master $after]
                set best_excess $after_excess
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best cell master after
        puts $channel [format "%-10s %-40s %-24s -> %-24s spread %.1f -> %.1f ps, outside the window %.0f -> %.0f ps" \
            $clock [$cell getName] [[$cell getMaster] getName] [$master getName] $spread $after $excess $best_excess]
        $cell swapMaster $master
    }
    set arrivals [register_arrivals $clock]
    puts $channel [format "%-10s spread %.1f ps after %d rounds" $clock [spread_of $arrivals] $round]
}

set trimmed {}
foreach cell [concat [all_registers -edge_triggered] [get_cells -filter "ref_name =~ fakeram*" *]] {
    if {![string match ICG* [get_property $cell ref_name]]} {
        lappend trimmed $cell
    }
}
set_disable_timing $trimmed
set channel [open $report_dir/eco_clock_skew.txt w]
foreach clock {clk ring_clk} {
    trim_clock_skew $clock 95.0 $channel
}
close $channel
unset_disable_timing $trimmed
eco_summary "func after clock sizing"

# slew and capacitance
# Case analysis holds scan_en and test_mode constant, and repair_design passes over constant nets, so they are
# released for it. In run 7 the test enables of the cloned gates left the route with 211 pins at up to 0.48 ns.
# The margin of 20 % allows for the whole block's second route below: nets that cross a memory column change their
# detour, and in run 17 two pins repaired here with 10 % ended 1 % and 16 % over the limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
eco_summary "func after slew repair"

# drivers of the pins still over their slew limit
# repair_design buffers by its own wire estimate, which can fall short of the extracted load of a long net: in run
# 22 it left two pins of one 57 um net at 340 ps. The driver of such a net is sized up by one step of its family.
proc larger_master {inst} {
    if {![regexp {^([A-Z0-9]+?)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base size suffix vt]} {
        return ""
    }
    for {set next [expr {$size + 1}]} {$next <= $size + 3} {incr next} {
        set master [[ord::get_db] findMaster "${base}x${next}${suffix}_ASAP7_75t_$vt"]
        if {$master ne "NULL"} {
            return $master
        }
    }
    return ""
}

report_check_types -max_slew -violators > $report_dir/eco_slew_violators.rpt
set channel [open $report_dir/eco_slew_violators.rpt]
set violators [split [read $channel] \n]
close $channel
set sized {}
foreach line $violators {
    if {![regexp {^(\S+)/(\w+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> load_name pin_name slew]} {
        continue
    }
    set net [[[$block findInst $load_name] findITerm $pin_name] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $sized [$driver getName]]} {
        continue
    }
    set master [larger_master $driver]
    if {$master eq ""} {
        puts "eco: no larger cell for [$driver getName] ([[$driver getMaster] getName]), $load_name/$pin_name at $slew ps"
        continue
    }
    puts "eco: [$driver getName] sized from [[$driver getMaster] getName] to [$master getName],\
        $load_name/$pin_name at $slew ps"
    dict set sized [$driver getName] 1
    $driver swapMaster $master
}
eco_summary "func after driver sizing"

# hold
# setup, where the sizing or the slew repair left a miss
# Every wire is routed again below, which took 3.2 ps of setup slack in run 18 and 1.2 ps in run 19 (final +0.06 ps
# after a repair to 0 ps), so the repair aims at 10 ps.
repair_timing -setup -setup_margin 10 -skip_last_gasp
eco_summary "func after setup repair"

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# Every wire is routed again below. In run 17 hold repaired to +5.1 ps here ended at -5.2 ps on the final layout
# (two inputs of profile bank 1), so the margin is 10 ps.
repair_timing -hold -hold_margin 10
eco_summary "func after"

# shift mode
# Reading the shift constraints over the functional ones redefines the clocks, port delays and case analysis. The
# functional reset exceptions that stay start at rst_n and ring_rst_n, which the shift mode holds constant.
read_mode shift
set_propagated_clock [all_clocks]
eco_summary "shift before"
repair_timing -hold -hold_margin 10
eco_summary "shift after"
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt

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
# In run 17 the new cells alone legalized with three overlaps and three padding faults left (DPL-0033), around
# buffers that repair put on nets crossing the memory columns, where no rows are. Every cell may then move; the
# wires are all routed again below, so a moved neighbour costs only its nets' guides.
if {[catch {check_placement -verbose -report_file_name $report_dir/eco_placement_check.rpt} message]} {
    puts "eco: legalizing the new cells alone failed ($message), legalizing every cell"
    detailed_placement
    check_placement -verbose
}

# changed cells and nets
set changed_nets {}
set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
        if {[dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        incr moved
    } else {
        incr added
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}
dict for {name value} $::clock_nets_changed {
    dict set changed_nets $name 1
}

# scan pins clear of the other pins on the north edge
# Global placement sets each scan pin on a free track above the end of its chain, but it leaves every scan_* port
# out of the pins it keeps clear of, scan_en too. In run 22 that put scan_out[15] on the track of scan_en, a short.
# A scan pin within four tracks of another pin moves to the nearest free track, and its port is connected again so
# that the incremental global route gives its net a new guide.
set pin_layer [[[ord::get_db] getTech] findLayer M5]
set track_pitch [expr {48 * [$block getDefUnits] / 1000}]
set track_offset [expr {12 * [$block getDefUnits] / 1000}]
set die [$block getDieArea]
set north_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMax] == [$die yMax]} {
                dict set north_pins [$bterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
            }
        }
    }
}

proc track_is_clear {pins name x} {
    global track_pitch
    dict for {other entry} $pins {
        if {$other ne $name && abs([lindex $entry 0] - $x) < 4 * $track_pitch} {
            return 0
        }
    }
    return 1
}

foreach name [dict keys $north_pins] {
    if {![regexp {^scan_(in|out)\[} $name]} { continue }
    lassign [dict get $north_pins $name] x width depth
    if {[track_is_clear $north_pins $name $x]} { continue }
    set new_x ""
    for {set step $track_pitch} {$new_x eq ""} {incr step $track_pitch} {
        foreach candidate [list [expr {$x - $step}] [expr {$x + $step}]] {
            if {[track_is_clear $north_pins $name $candidate]} {
                set new_x $candidate
                break
            }
        }
    }
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $pin_layer [expr {$new_x - $width / 2}] [expr {[$die yMax] - $depth}] \
        [expr {$new_x + $width / 2}] [$die yMax]
    $pin setPlacementStatus PLACED
    $bterm disconnect
    $bterm connect $net
    dict set north_pins $name [list $new_x $width $depth]
    dict set changed_nets [$net getName] 1
    puts [format "eco: pin %s moved from x = %.3f to %.3f um" $name [expr {$x / double([$block getDefUnits])}] \
        [expr {$new_x / double([$block getDefUnits])}]]
}
puts "eco: $added cells added, $moved changed, [dict size $changed_nets] nets changed"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# the router needs a guide for every changed net
set unguided {}
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "eco: [llength $unguided] changed nets have no route guide, for example [lrange $unguided 0 4]"
}

# Every signal wire is routed again from the guides. Routed on top of the wires it had kept, the router of run 7
# counted 1.1 million shorts at the first iteration.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_db $build_dir/9_eco_global_route.odb
