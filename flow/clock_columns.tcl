source [file join [file dirname [info script]] common.tcl]

# The global-route stage runs two sessions: this one sets the routing side of the memory columns and mends the clock
# wires that cross them, with the placement estimate, and global_route.tcl routes. In one session the global
# route's estimate then stopped with EST-0104 (inconsistent parasitics state).
load_stage $build_dir/6_cts.odb
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# routing side of the memory columns
# Registers placed in the strips under profile bank 1 drew its read bus through them, and the gcells along the
# memory's lower edge ran full on M2 and M4 (run 9). Emptied of rows, the strips drew the buses that cross profile
# bank 0 to its upper edge instead. So the columns of the tall memories hold no rows (floorplan.tcl) and no M1 to M4
# routing from edge to edge, and buses cross them on M6 as planned. M5 over a memory keeps only about 4 of 12
# tracks between the supply straps, and a single jog filled the gcells beside a strap, so signals leave M5 over the
# memories to the straps and turn on M7. The same holds in the strips above and below them, where M3 is blocked.
# Every layer stays open within 2 um of a memory's pin edge: with the M1 to M4 obstructions reaching that edge, the
# detailed route of run 17 left M4 spacing violations at each tall memory's lowest pin and at the port sc_beam[1]
# beside symbol bank 1. No scan pin of the north edge can stand over a column, since the chains place their pins over
# their end flip-flops and the columns hold no rows. The best banks get the M5 blockage over them too. The
# obstructions are made here, after the supply grid, which would leave out the straps under them, and no stage
# before global routing reads them; those of an older database are replaced.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set margin [expr {round(2.0 * $dbu)}]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west [expr {[$box xMin] + ([$inst getOrient] eq "R0" ? $margin : 0)}]
    set east [expr {[$box xMax] - ([$inst getOrient] eq "MY" ? $margin : 0)}]
    odb::dbObstruction_create $block [$tech findLayer M5] $west [$box yMin] $east [$box yMax]
    if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
        lappend columns [list [$box xMin] [$box xMax]]
        foreach layer {M1 M2 M3 M4 M5} {
            odb::dbObstruction_create $block [$tech findLayer $layer] $west [$die yMin] $east [$box yMin]
            odb::dbObstruction_create $block [$tech findLayer $layer] $west [$box yMax] $east [$die yMax]
        }
    }
}
set columns [lsort -integer -index 0 $columns]

# clock wires across the memory columns
# A wire that crosses a tall memory's column can only use M6 and M7 there, and M6 over the profile banks carries
# the buses, so such clock wires were routed two to four times their length, while the clock-tree stage judges them
# straight on M5 (run 17: 63 clock nets crossing, the report registers 60 ps after the mean arrival at global route
# and a port buffer's registers across symbol bank 1 at 69 ps of clock slew). Two steps take out what crossings they
# can before the route. A clock buffer beside a column whose wires cross fewer columns on the other side moves there.
# Then each clock pin fed across a column from a buffer is fed from a buffer of the same tree on its own side within
# 30 um of a register, 40 um of a clock gate or 60 um of a buffer's input, whose arrival plus its wire (0.3 ps/um)
# comes within 20 ps of the pin's arrival by the placement estimate. A register stays within the 30 um of its leaf
# that the ECO's guard allows (run 18 fed eight registers from leaves 31 to 38 um away, and the ECO moved them).
# What stays across is listed in global_route_clock_columns.txt.
proc column_region {x columns} {
    set region 0
    foreach column $columns {
        if {2 * $x > [lindex $column 0] + [lindex $column 1]} {
            incr region
        }
    }
    return $region
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# columns crossed by the wires of a clock buffer if its output pin stood at x
proc buffer_crossings {inst x columns} {
    set region [column_region $x $columns]
    set count 0
    set input [[$inst findITerm A] getNet]
    set driver [output_driver $input]
    if {$driver ne ""} {
        incr count [expr {abs($region - [column_region [lindex [pin_xy [$driver findITerm Y]] 0] $columns])}]
    }
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {[$term isInputSignal]} {
            incr count [expr {abs($region - [column_region [lindex [pin_xy $term] 0] $columns])}]
        }
    }
    return $count
}

# true if a clock gate lies on the clock path from the root to inst
proc behind_clock_gate {inst} {
    set guard 0
    while {[incr guard] < 40} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set inst [output_driver [$input getNet]]
        if {$inst eq ""} { return 0 }
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

proc clock_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc crossing_clock_pins {columns} {
    set found {}
    foreach driver [clock_buffers] {
        set region [column_region [lindex [pin_xy [$driver findITerm Y]] 0] $columns]
        foreach term [[[$driver findITerm Y] getNet] getITerms] {
            if {[$term isInputSignal] && [column_region [lindex [pin_xy $term] 0] $columns] != $region} {
                lappend found $term
            }
        }
    }
    return $found
}

# true if inst lies on the clock path from the root to buffer
proc upstream_of {inst buffer} {
    set guard 0
    while {[incr guard] < 40} {
        if {$buffer eq $inst} {
            return 1
        }
        set input [$buffer findITerm A]
        if {$input eq "NULL"} { set input [$buffer findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set buffer [output_driver [$input getNet]]
        if {$buffer eq ""} { return 0 }
    }
    return 0
}

set crossing_before [llength [crossing_clock_pins $columns]]
set flipped 0
foreach inst [clock_buffers] {
    set box [$inst getBBox]
    lassign [pin_xy [$inst findITerm Y]] x y
    foreach column $columns {
        lassign $column west east
        if {[$box xMax] <= $west && $west - [$box xMax] < 4 * $dbu} {
            set new_x [expr {$east + $dbu / 2}]
        } elseif {[$box xMin] >= $east && [$box xMin] - $east < 4 * $dbu} {
            set new_x [expr {$west - $dbu / 2 - [$box getDX]}]
        } else {
            continue
        }
        set shift [expr {$new_x - [$box xMin]}]
        if {[buffer_crossings $inst [expr {$x + $shift}] $columns] < [buffer_crossings $inst $x $columns]} {
            lassign [$inst getLocation] lx ly
            $inst setLocation [expr {$lx + $shift}] $ly
            incr flipped
            puts "clock columns: [$inst getName] moved across the column at x [format %.1f [expr {$west / double($dbu)}]] um"
        }
        break
    }
}

estimate_parasitics -placement
# Candidates are the free tree's buffers: not the dedicated buffers of a memory, of port registers or of a late
# group's tap and its repeaters, whose arrival the clock-tree stage set, and none behind a clock gate. A buffer takes
# at most one new pin, since the arrivals are those from before the moves. Run 22 moved nine pins onto one tap and
# its last repeater, and the 246 registers behind that tap came 40 to 48 ps late.
set buffer_arrivals {}
foreach inst [clock_buffers] {
    if {[string match clkbuf_memory_* [$inst getName]] || [string match clkbuf_port_* [$inst getName]] \
        || [string match clkbuf_tap_* [$inst getName]] || [behind_clock_gate $inst]} {
        continue
    }
    set tree [tree_of $inst]
    if {$tree ne ""} {
        set arrival [clock_latency [$inst findITerm Y] $tree slow]
        if {$arrival ne ""} {
            dict set buffer_arrivals [$inst getName] [list $inst $tree $arrival]
        }
    }
}
set channel [open $report_dir/global_route_clock_columns.txt w]
puts $channel "clock pins fed across a memory column: $crossing_before, $flipped buffers moved across a column"
puts $channel [format "%-56s %-32s %9s %-32s %9s %6s" pin old_driver pin_ps new_driver new_ps um]
set refed 0
set kept 0
set taken {}
set kept_pins {}
foreach term [crossing_clock_pins $columns] {
    set inst [$term getInst]
    set name "[$inst getName]/[[$term getMTerm] getName]"
    set old [output_driver [$term getNet]]
    if {[behind_clock_gate $old]} {
        continue
    }
    set tree [tree_of $old]
    set target [expr {$tree eq "" ? "" : [clock_latency $term $tree slow]}]
    if {$target eq ""} {
        continue
    }
    lassign [pin_xy $term] x y
    set region [column_region $x $columns]
    set master [[$inst getMaster] getName]
    set reach [expr {[string match BUF* $master] ? 60.0 : ([string match ICG* $master] ? 40.0 : 30.0)}]
    set best ""
    set best_score 20.0
    dict for {buffer entry} $buffer_arrivals {
        lassign $entry candidate candidate_tree arrival
        if {$candidate_tree ne $tree || $candidate eq $old || $candidate eq $inst} {
            continue
        }
        lassign [pin_xy [$candidate findITerm Y]] bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        if {$distance > $reach || [column_region $bx $columns] != $region} {
            continue
        }
        set score [expr {abs($arrival + 0.3 * $distance - $target)}]
        if {$score < $best_score && [llength [[[$candidate findITerm Y] getNet] getITerms]] < 40 \
            && ![dict exists $taken $buffer] && ![upstream_of $inst $candidate]} {
            set best $candidate
            set best_score $score
            set best_estimate [expr {$arrival + 0.3 * $distance}]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts $channel [format "%-56s %-32s %9.1f %-32s %9s %6s" $name [$old getName] $target kept - -]
        dict lappend kept_pins "[$old getName] $region" $term
        incr kept
        continue
    }
    $term disconnect
    $term connect [[$best findITerm Y] getNet]
    dict incr taken [$best getName]
    puts $channel [format "%-56s %-32s %9.1f %-32s %9.1f %6.1f" $name [$old getName] $target [$best getName] \
        $best_estimate $best_distance]
    incr refed
}

# Two or more pins left across a column from one buffer get a buffer of their own on their side, fed from the net
# that feeds the old buffer, so that one wire crosses instead of several and the new buffer stands at the old one's
# depth. In run 22 a level-5 buffer fed nine leaves across symbol bank 0's column, and the registers behind them
# arrived 40 to 60 ps later at the global route than by the placement estimate. Moving such a buffer to its loads
# instead moved two level-3 buffers as well and left setup 40 ps short at the global route.
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split 0
dict for {key terms} $kept_pins {
    if {[llength $terms] < 2} {
        continue
    }
    set old [$block findInst [lindex $key 0]]
    set feed [[$old findITerm A] getNet]
    if {$feed eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [pin_xy $term] x y
        lappend xs $x
        lappend ys $y
    }
    set buffer [odb::dbInst_create $block $split_master clkbuf_split_$split]
    set net [odb::dbNet_create $block clknet_split_$split]
    incr split
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $buffer setPlacementStatus PLACED
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
    puts $channel [format "%-32s %3d pins across a column now fed from %s" [lindex $key 0] [llength $terms] [$buffer getName]]
}
global_connect
estimate_parasitics -placement

set crossing_after [llength [crossing_clock_pins $columns]]
puts $channel "fed from their own side: $refed, still across: $kept, on new buffers: $split; clock pins fed across a column now: $crossing_after"
close $channel
puts "clock columns: $crossing_before clock pins across a column, $flipped buffers moved, $refed pins fed from their own\
    side, $kept kept, $split new buffers, $crossing_after across now"

# early clock gates
# The gates of the IFFT's last stage at the north edge stand close to the trunk, and their registers arrived 90 ps
# before the mean of clk at run 22's global route and 86 ps before it by the placement estimate, the early end of its
# register skew. A gate whose registers arrive more than 35 ps before the mean of all clk registers gets up to three
# BUFx2 in a chain in front of its clock pin, beside it, to bring them to 20 ps before the mean in steps of the delay
# that one buffer gives on the first such gate.
proc delay_clock_pin {term count name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    lassign [$term getAvgXY] found x y
    set net [$term getNet]
    set chain {}
    $term disconnect
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master ${name}_$index]
        set out [odb::dbNet_create $block ${name}_net_$index]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend chain $buffer
        set net $out
    }
    $term connect $net
    return $chain
}

proc gated_mean {gate latency_of} {
    set values {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        set name [[$term getInst] getName]
        if {[$term isInputSignal] && [dict exists $latency_of $name]} {
            lappend values [dict get $latency_of $name]
        }
    }
    return [expr {[llength $values] ? [mean $values] : ""}]
}

proc clk_latencies {} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners slow] * 1e12}]
    }
    return $found
}

set latency_of [clk_latencies]
set clock_mean [mean [dict values $latency_of]]
set early_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        set before [gated_mean $inst $latency_of]
        if {$before ne "" && $clock_mean - $before > 35.0} {
            lappend early_gates [list $inst $before]
        }
    }
}
set channel [open $report_dir/global_route_early_gates.txt w]
puts $channel [format "mean arrival of clk at the registers %.1f ps, %d gates more than 35 ps before it" $clock_mean \
    [llength $early_gates]]
set step 0.0
if {[llength $early_gates]} {
    lassign [lindex $early_gates 0] gate before
    set chain [delay_clock_pin [$gate findITerm CLK] 1 clkbuf_delay_trial]
    global_connect
    estimate_parasitics -placement
    set step [expr {[gated_mean $gate [clk_latencies]] - $before}]
    set term [$gate findITerm CLK]
    set feed [[[lindex $chain 0] findITerm A] getNet]
    $term disconnect
    foreach buffer $chain {
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
    }
    $term connect $feed
    puts $channel [format "one BUFx2 adds %.1f ps" $step]
}
set delayed {}
set index 0
foreach entry $early_gates {
    lassign $entry gate before
    set count [expr {$step > 5.0 ? min(3, int(round(($clock_mean - 20.0 - $before) / $step))) : 0}]
    if {$count > 0} {
        delay_clock_pin [$gate findITerm CLK] $count clkbuf_delay_$index
        incr index
        lappend delayed [list $gate $before $count]
    }
}
global_connect
estimate_parasitics -placement
set latency_of [clk_latencies]
puts $channel [format "%-40s %9s %8s %9s" gate before_ps buffers after_ps]
foreach entry $delayed {
    lassign $entry gate before count
    puts $channel [format "%-40s %9.1f %8d %9.1f" [$gate getName] $before $count [gated_mean $gate $latency_of]]
}
puts $channel [format "mean arrival of clk at the registers now %.1f ps" [mean [dict values $latency_of]]]
close $channel
puts "clock columns: [llength $delayed] early clock gates delayed"

# test enables of the cloned clock gates in local groups, legalized before routing with the moved clock buffers
split_test_enables
detailed_placement
check_placement

write_db $build_dir/7_0_columns.odb

