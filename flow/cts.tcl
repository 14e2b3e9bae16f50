source flow/common.tcl

# The functional session builds the tree and repairs both checks, the shift session repairs hold of the chains.
set mode $::env(MODE)
if {$mode eq "func"} {
    load_stage $build_dir/5_place.odb
} else {
    load_stage $build_dir/6_1_cts.odb
    set ::clock_tree_built 1
}
read_mode $mode
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]

proc output_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc clock_latency {iterm clock corner} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

if {$mode eq "func"} {
    estimate_parasitics -placement

    # memories leave the tree while it is built
    # The tree would balance them with the registers; they are hung on it later, ahead of their registers.
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memories [$inst getName]
            [$inst findITerm clk] disconnect
        }
    }

    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -sink_clustering_enable -dont_use_dummy_load
    repair_clock_nets
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # leaf buffers of the free-running core tree: every driver above them up to the clk port is a buffer
    proc ungated {net} {
        while {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] < 0} {
            set driver [output_driver $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                return 0
            }
            set net [[$driver findITerm A] getNet]
        }
        return 1
    }
    set leaf_drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [output_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set sinks 0
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks && [ungated $net]} {
            lappend leaf_drivers $driver
        }
    }
    # each memory clock joins the tree a few levels above the leaf buffer nearest to it
    # The memories need 50 ps of hold, so they are clocked about 60 ps before their interface registers.
    set early_target 60.0
    # registers that drive a memory input, through buffers and inverters
    proc interface_registers {memory} {
        set found {}
        foreach iterm [$memory getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [output_driver [$iterm getNet]]
            for {set depth 0} {$driver ne "" && $depth < 4} {incr depth} {
                set master [[$driver getMaster] getName]
                if {[string match SDFH* $master]} {
                    dict set found [$driver getName] $driver
                    break
                }
                if {![regexp {^(BUF|INV|HB)} $master]} {
                    break
                }
                set driver [output_driver [[$driver findITerm A] getNet]]
            }
        }
        return [dict values $found]
    }

    set channel [open $report_dir/cts_memories.txt w]
    puts $channel [format "%-28s %9s %8s %8s %6s" memory interface_ps memory_ps early_ps levels]
    foreach name $memories {
        set inst [$block findInst $name]
        set clock_pin [$inst findITerm clk]
        lassign [$clock_pin getAvgXY] found x y
        set nearest ""
        foreach buffer $leaf_drivers {
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $buffer
                set best $distance
            }
        }
        set latencies {}
        foreach register [interface_registers $inst] {
            set latency [clock_latency [$register findITerm CLK] clk slow]
            if {$latency ne ""} {
                lappend latencies $latency
            }
        }
        set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set buffer $nearest
        set levels 0
        while {1} {
            set input_net [[$buffer findITerm A] getNet]
            $clock_pin connect $input_net
            incr levels
            estimate_parasitics -placement
            set memory_latency [clock_latency $clock_pin clk slow]
            if {$register_latency - $memory_latency >= $early_target} {
                break
            }
            set driver [output_driver $input_net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            $clock_pin disconnect
            set buffer $driver
        }
        puts $channel [format "%-28s %9.1f %8.1f %8.1f %6d" $name $register_latency $memory_latency \
            [expr {$register_latency - $memory_latency}] $levels]
    }
    close $channel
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
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
check_placement

if {$mode eq "func"} {
    write_db $build_dir/6_1_cts.odb
} else {
    write_db $build_dir/6_cts.odb
}
