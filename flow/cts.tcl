source [file join [file dirname [info script]] common.tcl]

# The functional session builds the tree and repairs both checks, the shift session repairs hold of the chains.
set mode $::env(MODE)
if {$mode eq "func"} {
    load_stage $build_dir/5_place.odb
} else {
    load_stage $build_dir/6_1_cts.odb
    set ::clock_tree_built 1
}
read_mode $mode
estimate_parasitics -placement
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]

# slow-corner latency in ps of every register clock pin of clk, by instance name
proc register_latencies {} {
    set found {}
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {[dict exists $all clk]} {
        dict for {pin corners} [dict get $all clk] {
            dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners slow] * 1e12}]
        }
    }
    return $found
}

# a chain of BUFx12 repeaters from a driver's output to an input pin, one every $step um at most, on the straight
# line between them; returns the repeaters
proc feed_through_repeaters {driver_inst input step name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    lassign [[$driver_inst findITerm Y] getAvgXY] found x0 y0
    lassign [$input getAvgXY] found x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set count [expr {max(0, int(ceil($distance / $step)) - 1)}]
    set net [[$driver_inst findITerm Y] getNet]
    set repeaters {}
    for {set i 1} {$i <= $count} {incr i} {
        set share [expr {double($i) / ($count + 1)}]
        set repeater [odb::dbInst_create $block $master ${name}_$i]
        set out [odb::dbNet_create $block ${name}_net_$i]
        $out setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $out
        $repeater setLocation [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]
        $repeater setPlacementStatus PLACED
        lappend repeaters $repeater
        set net $out
    }
    $input connect $net
    return $repeaters
}

# undoes feed_through_repeaters
proc drop_repeaters {repeaters input} {
    $input disconnect
    foreach repeater $repeaters {
        set out [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $out
    }
}

# late leaves fed from an earlier point of their tree
# Leaves whose registers arrive more than $margin ps after the mean of their clock are grouped by the net that
# feeds them. Each group gets a BUFx12 tap at its centre, fed through repeaters every 60 um from the buffer of the
# same tree that brings the group closest to the mean. The four best buffers by a first estimate (arrival, tap and
# repeaters at 25 ps each, 0.3 ps/um of wire, the leaves' own stage) are each tried with the placement estimate.
proc retap_late_leaves {clocks margin max_distance report} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    sta::worst_slack_cmd max
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set leaf_arrivals {}
    set targets {}
    foreach clock $clocks {
        if {![dict exists $all $clock]} { continue }
        set values {}
        dict for {pin corners} [dict get $all $clock] {
            set latency [expr {[dict get $corners slow] * 1e12}]
            lappend values $latency
            set inst [sta::sta_to_db_inst [$pin instance]]
            set driver [output_driver [[$inst findITerm CLK] getNet]]
            if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
                set driver [output_driver [[$driver findITerm CLK] getNet]]
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { continue }
            dict lappend leaf_arrivals [$driver getName] $latency
        }
        dict set targets $clock [mean $values]
    }
    set groups {}
    dict for {name values} $leaf_arrivals {
        set leaf [$block findInst $name]
        set tree [tree_of $leaf]
        if {![dict exists $targets $tree]} { continue }
        if {[mean $values] - [dict get $targets $tree] > $margin} {
            set parent [[$leaf findITerm A] getNet]
            dict lappend groups [$parent getName] [list $leaf [mean $values] $tree]
        }
    }
    puts "retap: [dict size $groups] groups of late leaves"
    set buffer_arrivals {}
    foreach inst [$block getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
                set tree [tree_of $inst]
                if {$tree in $clocks} {
                    set arrival [clock_latency [$inst findITerm Y] $tree slow]
                    if {$arrival ne ""} { dict set buffer_arrivals [$inst getName] [list $arrival $tree] }
                }
            }
        }
    }
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set channel [open $report w]
    puts $channel [format "%-34s %6s %9s %9s %9s %9s  %s" parent leaves target_ps before_ps after_ps repeaters driver]
    set index 0
    dict for {parent entries} $groups {
        set leaves [lmap entry $entries {lindex $entry 0}]
        set names [lmap leaf $leaves {$leaf getName}]
        set before [mean [lmap entry $entries {lindex $entry 1}]]
        set tree [lindex $entries 0 2]
        set target [dict get $targets $tree]
        set parent_net [$block findNet $parent]
        set parent_driver [output_driver $parent_net]
        set parent_arrival [lindex [dict get $buffer_arrivals [$parent_driver getName]] 0]
        set offset [expr {$before - [mean [lmap leaf $leaves {clock_latency [$leaf findITerm Y] $tree slow}]]}]
        set xs {}; set ys {}
        foreach leaf $leaves {
            lassign [[$leaf findITerm A] getAvgXY] found x y
            lappend xs $x; lappend ys $y
        }
        set x [expr {int([mean $xs])}]
        set y [expr {int([mean $ys])}]
        set tap [odb::dbInst_create $block $master clkbuf_tap_$index]
        set net [odb::dbNet_create $block clknet_tap_$index]
        $net setSigType CLOCK
        [$tap findITerm Y] connect $net
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        foreach leaf $leaves {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $net
        }
        set input [$tap findITerm A]
        set stage [expr {$before - $parent_arrival}]
        set ranked {}
        dict for {buffer entry} $buffer_arrivals {
            lassign $entry arrival buffer_tree
            if {$buffer_tree ne $tree || $buffer in $names} { continue }
            lassign [[[$block findInst $buffer] findITerm Y] getAvgXY] found bx by
            set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $dbu}]
            if {$distance > $max_distance} { continue }
            set repeaters [expr {max(0, int(ceil($distance / 60.0)) - 1)}]
            set estimate [expr {$arrival + 20.0 + 25.0 * $repeaters + 0.3 * $distance + $stage}]
            lappend ranked [list [expr {abs($target - $estimate)}] $buffer]
        }
        set best [list "" $before ""]
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
            set repeaters [feed_through_repeaters [$block findInst [lindex $candidate 1]] $input 60.0 clkbuf_tap_${index}_try]
            estimate_parasitics -placement
            set after [expr {[mean [lmap leaf $leaves {clock_latency [$leaf findITerm Y] $tree slow}]] + $offset}]
            drop_repeaters $repeaters $input
            puts [format "retap: %s via %s (%d repeaters): %.1f ps" $parent [lindex $candidate 1] [llength $repeaters] $after]
            if {abs($target - $after) < abs($target - [lindex $best 1])} {
                set best [list [lindex $candidate 1] $after [llength $repeaters]]
            }
        }
        if {[lindex $best 0] eq ""} {
            foreach leaf $leaves {
                [$leaf findITerm A] disconnect
                [$leaf findITerm A] connect $parent_net
            }
            odb::dbInst_destroy $tap
            odb::dbNet_destroy $net
            puts $channel [format "%-34s %6d %9.1f %9.1f %9.1f %9s  unchanged" $parent [llength $leaves] $target $before $before -]
            continue
        }
        feed_through_repeaters [$block findInst [lindex $best 0]] $input 60.0 clkbuf_tap_${index}_repeater
        incr index
        puts $channel [format "%-34s %6d %9.1f %9.1f %9.1f %9d  %s" $parent [llength $leaves] $target $before [lindex $best 1] [lindex $best 2] [lindex $best 0]]
    }
    close $channel
    estimate_parasitics -placement
}

if {$mode eq "func"} {
    # clock gates cloned next to their registers
    # One gate behind 9,400 registers needs a tree of its own, seven levels deep, which runs 400 ps behind the free
    # registers. Gates of 16 registers each become sinks of the common tree instead. Groups of 24 behind an ICGx3
    # left 108 ps of clock slew at the typical corner, against 60 ps allowed, and a gate of 15 registers spread over
    # 53 um still left 95 ps (run 6), so a group also spans at most 24 um (half perimeter).
    set gate_size 16
    set gate_span [expr {24 * [$block getDefUnits]}]
    set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set groups [split_sinks $sinks $gate_size $gate_span]
        $gate swapMaster $gate_master
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            set xs {}
            set ys {}
            foreach sink $group {
                lassign $sink iterm x y
                $iterm disconnect
                $iterm connect $net
                lappend xs $x
                lappend ys $y
            }
            $clone setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
            $clone setPlacementStatus PLACED
            incr clones
        }
        set xs [lmap sink [lindex $groups 0] {lindex $sink 1}]
        set ys [lmap sink [lindex $groups 0] {lindex $sink 2}]
        $gate setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
        puts "cts: [$gate getName] split into [llength $groups] gates"
    }
    global_connect

    # the cloned gates' enables and test enables
    # The test enables hang on scan_en, which case analysis holds constant, so it is released for the repair.
    unset_case_analysis [get_ports {scan_en test_mode}]
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    detailed_placement

    # memories leave the tree while it is built
    # The tree would balance them with the registers; they are hung on it later, ahead of their registers.
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memories [$inst getName]
            [$inst findITerm clk] disconnect
        }
    }

    # tree from the two clock ports only, so the cloned gates drive their registers directly
    # The branch points of the tree stay where the tree builder computes them, and detailed placement later moves
    # the few that fall inside a memory column to its edge. With the builder's own relocation around macros, the
    # level-3 and level-5 branch buffers of the east quarter (x 370 to 430 um) went to x 293 to 326, the west edge of
    # profile bank 0's column, and the registers east of profile bank 1 were reached over 130 um of wire, 100 ps after
    # the rest at the tree and 150 ps after at global route (run 16). Without it, the same placement gave a register
    # skew of 73 ps at the tree, against 106 ps with it.
    set roots [lmap port {clk ring_clk} {[[$block findBTerm $port] getNet] getName}]
    clock_tree_synthesis -clk_nets $roots -root_buf BUFx12_ASAP7_75t_L \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -sink_clustering_enable -balance_levels -dont_use_dummy_load -no_obstruction_aware \
        -macro_clustering_size 8 -macro_clustering_max_diameter 30
    # Tree wires that cross a memory column run on M6 and M7 alone. In run 14 a level-5 buffer drove 13 leaves 110
    # to 140 um away across both profile banks on one net, and the leaves behind it arrived up to 270 ps late at
    # global route, so clock wires are buffered every 60 um rather than the default 151 um.
    repair_clock_nets -max_wire_length 60
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # late leaves
    # The ring clock's tree is rooted at the centre of its sinks (x 310 um), so its few registers at the east edge
    # and the ring node's is_reply at x 137 um were reached over 200 um of wire after a detour: 432 to 439 ps
    # against a mean of 333 ps at the tree, a skew of 118 ps. Fed from the port's trunk through repeaters, they
    # arrived at 300 to 362 ps, a skew of 60 ps, and the register tree's one late group moved from 402 to 362 ps
    # (same placement as run 16).
    retap_late_leaves {clk ring_clk} 40.0 250.0 $report_dir/cts_taps.txt

    # latency of free and gated registers
    proc behind_gate {net} {
        while {1} {
            set driver [output_driver $net]
            if {$driver eq ""} {
                return 0
            }
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                return 1
            }
            if {![string match BUF* $master]} {
                return 0
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    set gated_nets {}
    set free {}
    set gated {}
    dict for {name latency} [register_latencies] {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        set key [$net getName]
        if {![dict exists $gated_nets $key]} {
            dict set gated_nets $key [behind_gate $net]
        }
        if {[dict get $gated_nets $key]} {
            lappend gated $latency
        } else {
            lappend free $latency
        }
    }
    set channel [open $report_dir/cts_gates.txt w]
    puts $channel "clock gates: $clones cloned, [expr {$clones + [llength $gates]}] in all"
    foreach label {free gated} values [list $free $gated] {
        set sorted [lsort -real $values]
        set count [llength $sorted]
        if {$count} {
            puts $channel [format "%-5s registers %6d  min %6.1f  5%% %6.1f  mean %6.1f  95%% %6.1f  max %6.1f ps" \
                $label $count [lindex $sorted 0] [lindex $sorted [expr {$count / 20}]] [mean $sorted] \
                [lindex $sorted [expr {$count * 19 / 20}]] [lindex $sorted end]]
        }
    }
    close $channel

    # memory clocks
    # The memories need 50 ps of hold, so each is fed from the tree buffer that brings its clock about 60 ps ahead of
    # its interface registers. The best few candidates are tried, each with its own wire.
    set early_target 60.0
    # registers in the fan-in of a memory's inputs, a few gates deep
    proc interface_registers {memory} {
        set found {}
        set seen {}
        set nets {}
        foreach iterm [$memory getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                set driver [output_driver $net]
                if {$driver eq "" || [dict exists $seen [$driver getName]] || [[$driver getMaster] isBlock]} {
                    continue
                }
                dict set seen [$driver getName] 1
                if {[string match SDFH* [[$driver getMaster] getName]]} {
                    dict set found [$driver getName] $driver
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
            set nets $next
        }
        return [dict values $found]
    }

    set buffer_arrivals {}
    foreach inst [$block getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
                set arrival [clock_latency [$inst findITerm Y] clk slow]
                if {$arrival ne ""} {
                    dict set buffer_arrivals [$inst getName] $arrival
                }
            }
        }
    }

    # Each memory clock pin (25 fF) gets a BUFx12 of its own beside it. Hung straight on tree buffers, two memories
    # left 181 ps of slew on a level-3 net and slowed every subtree below it (run 6).
    set memory_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set channel [open $report_dir/cts_memories.txt w]
    puts $channel [format "%-28s %9s %8s %8s  %s" memory interface_ps memory_ps early_ps buffer]
    set index 0
    foreach name $memories {
        set inst [$block findInst $name]
        set clock_pin [$inst findITerm clk]
        lassign [$clock_pin getAvgXY] found x y
        set latencies {}
        foreach register [interface_registers $inst] {
            set latency [clock_latency [$register findITerm CLK] clk slow]
            if {$latency ne ""} {
                lappend latencies $latency
            }
        }
        set register_latency [mean $latencies]

        set driver [odb::dbInst_create $block $memory_buffer_master clkbuf_memory_$index]
        set net [odb::dbNet_create $block clknet_memory_$index]
        incr index
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        $clock_pin connect $net
        set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
        $driver setLocation [expr {$x + $side * 2 * [$block getDefUnits]}] $y
        $driver setPlacementStatus PLACED
        set input [$driver findITerm A]

        set target [expr {$register_latency - $early_target}]
        set ranked {}
        dict for {buffer arrival} $buffer_arrivals {
            lassign [[[$block findInst $buffer] findITerm Y] getAvgXY] found bx by
            set distance [expr {double(abs($bx - $x) + abs($by - $y)) / [$block getDefUnits]}]
            if {$distance < 120.0} {
                lappend ranked [list [expr {abs($target - $arrival - 25.0 - 0.3 * $distance)}] $buffer]
            }
        }
        if {![llength $ranked]} {
            error "cts: no clock buffer within 120 um of $name"
        }
        set best ""
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
            set candidate_net [[[$block findInst [lindex $candidate 1]] findITerm Y] getNet]
            $input connect $candidate_net
            estimate_parasitics -placement
            set latency [clock_latency $clock_pin clk slow]
            $input disconnect
            if {$best eq "" || abs($target - $latency) < abs($target - [lindex $best 1])} {
                set best [list $candidate_net $latency [lindex $candidate 1]]
            }
        }
        lassign $best candidate_net memory_latency buffer
        $input connect $candidate_net
        puts $channel [format "%-28s %9.1f %8.1f %8.1f  %s" $name $register_latency $memory_latency \
            [expr {$register_latency - $memory_latency}] $buffer]
    }
    close $channel
    global_connect

    # port registers near the mean arrival
    # The registers of the stream, report and scan ports must stay within 50 ps of the mean arrival at the registers,
    # which the far ends of the tree miss. A port register that misses by over 15 ps at the tree moves, with its gate
    # if it has one.
    set port_mean [mean_clock_arrival clk slow]
    set port_registers {}
    foreach port [get_ports {sc_* rpt_* scan_in* scan_out*}] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
                dict set port_registers [$inst getName] 1
            }
        }
    }
    set late_sinks {}
    foreach name [dict keys $port_registers] {
        set clock_pin [[$block findInst $name] findITerm CLK]
        if {$clock_pin eq "NULL"} {
            continue
        }
        set latency [clock_latency $clock_pin clk slow]
        if {$latency eq "" || abs($latency - $port_mean) <= 15.0} {
            continue
        }
        set sink $clock_pin
        set gate [output_driver [$clock_pin getNet]]
        if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
            set sink [$gate findITerm CLK]
        }
        dict lappend late_sinks [[$sink getNet] getName] [list $sink $name $latency]
    }

    # Each group of late sinks on one tree net gets a BUFx8 of its own at its centre, fed from the tree buffer that
    # brings its port registers closest to the mean. In run 7 a group hung straight on a leaf buffer arrived 8 ps
    # later than before, because it loaded that buffer.
    set port_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set moved {}
    set index 0
    dict for {net_name entries} $late_sinks {
        set sinks [lsort -unique [lmap entry $entries {lindex $entry 0}]]
        set registers [lmap entry $entries {lindex $entry 1}]
        set before [mean [lmap entry $entries {lindex $entry 2}]]
        set old_driver [output_driver [$block findNet $net_name]]
        if {$old_driver eq "" || [$old_driver findITerm Y] eq "NULL"} {
            continue
        }
        set old_arrival [clock_latency [$old_driver findITerm Y] clk slow]
        if {$old_arrival eq ""} {
            continue
        }
        set xs {}
        set ys {}
        foreach sink $sinks {
            lassign [$sink getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {int([mean $xs])}]
        set y [expr {int([mean $ys])}]

        set driver [odb::dbInst_create $block $port_buffer_master clkbuf_port_$index]
        set net [odb::dbNet_create $block clknet_port_$index]
        incr index
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        foreach sink $sinks {
            $sink disconnect
            $sink connect $net
        }
        set input [$driver findITerm A]

        set ranked {}
        dict for {buffer arrival} $buffer_arrivals {
            lassign [[[$block findInst $buffer] findITerm Y] getAvgXY] found bx by
            set distance [expr {double(abs($bx - $x) + abs($by - $y)) / [$block getDefUnits]}]
            if {$distance < 200.0} {
                set estimate [expr {$before - $old_arrival + $arrival + 20.0 + 0.3 * $distance}]
                lappend ranked [list [expr {abs($port_mean - $estimate)}] $buffer]
            }
        }
        set best [list "" $before ""]
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
            set candidate_net [[[$block findInst [lindex $candidate 1]] findITerm Y] getNet]
            $input connect $candidate_net
            estimate_parasitics -placement
            set after [mean [lmap register $registers {
                clock_latency [[$block findInst $register] findITerm CLK] clk slow}]]
            $input disconnect
            if {abs($port_mean - $after) < abs($port_mean - [lindex $best 1])} {
                set best [list $candidate_net $after [lindex $candidate 1]]
            }
        }

        # no candidate closer to the mean: the sinks go back to their net
        if {[lindex $best 0] eq ""} {
            set old_net [$block findNet $net_name]
            foreach sink $sinks {
                $sink disconnect
                $sink connect $old_net
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            lappend moved [list $net_name [llength $registers] $before $before "unchanged"]
            continue
        }
        $input connect [lindex $best 0]
        lappend moved [list $net_name [llength $registers] $before [lindex $best 1] [lindex $best 2]]
    }
    global_connect
    estimate_parasitics -placement
    set channel [open $report_dir/cts_ports.txt w]
    puts $channel [format "mean arrival at the registers %.1f ps, %d port registers" $port_mean [dict size $port_registers]]
    puts $channel [format "%-40s %9s %9s %8s  %s" net registers before_ps after_ps buffer]
    foreach entry $moved {
        puts $channel [format "%-40s %9d %9.1f %8.1f  %s" {*}$entry]
    }
    close $channel
    detailed_placement

    # registers far from their leaf
    # A register more than 30 um from its leaf buffer moves to the nearest leaf of the same tree within 20 um, which
    # shares its root and gating. A register with no leaf that near gets a leaf of its own, fed from the net that
    # feeds its old leaf, so it keeps the depth of the tree. The new leaf stands 25 um from the register towards the
    # old leaf, which splits the long wire between the two nets. Placed beside the register, it loaded the upper net
    # with the whole wire, and the ring node's is_reply arrived 89 ps after the other ring registers (run 14). In
    # run 9 a BUFx4 behind the leaf made u_correlator.u_multiplier_lane0.sum_q[9] the latest register, 376.9 ps at
    # SS, and set the skew to 101.5 ps.
    set leaves {}
    set last_leaf 0
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_(\d+)_(.+)$} [$inst getName] -> number tree]} {
            lassign [[$inst findITerm Y] getAvgXY] found x y
            dict lappend leaves $tree [list $inst $x $y]
            set last_leaf [expr {max($last_leaf, $number)}]
        }
    }
    set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set dbu [$block getDefUnits]
    set channel [open $report_dir/cts_far_sinks.txt w]
    puts $channel [format "%-56s %-28s %8s %-28s %8s" register leaf um new_leaf um]
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set leaf [output_driver [$clock_pin getNet]]
        if {$leaf eq "" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] -> tree]} {
            continue
        }
        lassign [$clock_pin getAvgXY] found x y
        lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
        set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
        if {$distance <= 30} {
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
        $clock_pin disconnect
        if {$best eq ""} {
            set best [odb::dbInst_create $block $leaf_master clkbuf_leaf_[incr last_leaf]_$tree]
            set net [odb::dbNet_create $block clknet_leaf_${last_leaf}_$tree]
            $net setSigType CLOCK
            [$best findITerm A] connect [[$leaf findITerm A] getNet]
            [$best findITerm Y] connect $net
            set share [expr {25.0 / $distance}]
            set new_x [expr {int($x + $share * ($leaf_x - $x))}]
            set new_y [expr {int($y + $share * ($leaf_y - $y))}]
            $best setLocation $new_x $new_y
            $best setPlacementStatus PLACED
            dict lappend leaves $tree [list $best $new_x $new_y]
            set best_distance 25.0
        }
        $clock_pin connect [[$best findITerm Y] getNet]
        puts $channel [format "%-56s %-28s %8.1f %-28s %8.1f" [$inst getName] [$leaf getName] $distance \
            [$best getName] $best_distance]
    }
    close $channel
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 1} {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    global_connect
    estimate_parasitics -placement
    detailed_placement

    # timing with the built tree
    # The constraints are read once more, now against the mean arrival at the registers.
    set ::clock_tree_built 1
    read_mode func
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0 -repair_tns 100
}

# hold with the delay cells, which the bar on weak xp cells would otherwise keep out
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

if {$mode eq "func"} {
    write_db $build_dir/6_1_cts.odb
} else {
    write_db $build_dir/6_cts.odb
}
