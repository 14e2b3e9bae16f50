set design prach
# the folder that holds flow/ and constraints/: the repository, or a stage's copy of them in the build folder
set flow_root [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# signal routing layers; M8 and M9 carry only power
set min_signal_layer M2
set max_signal_layer M7

# memories
set macro_masters {fakeram_256x128 fakeram7_256x256 fakeram7_64x28}

# cells that no stage may use
# DFFHQx4 has no scan twin, and the weak xp cells crowd the pin access.
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# liberty by corner and threshold
proc cell_libs {corner vt} {
    global lib_dir
    set files {}
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    return $files
}

proc macro_libs {} {
    global lib_dir macro_masters
    set files {}
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

proc read_physical {} {
    global lef_dir macro_masters
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master $macro_masters {
        read_lef $lef_dir/$master.lef
    }
}

# slow corner for setup, fast corner for hold
# The memories have only a typical view, so it stands in at both corners.
proc read_timing_libs {} {
    define_corners slow fast
    foreach corner {slow fast} tag {SS FF} {
        foreach vt {L SL} {
            foreach file [cell_libs $tag $vt] {
                read_liberty -corner $corner $file
            }
        }
        foreach file [macro_libs] {
            read_liberty -corner $corner $file
        }
    }
}

proc set_parasitics_model {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # clock wires run on M5, not at the platform's 51 ohm/um average
    set_wire_rc -clock -layer M5
    # the platform leaves the power layers without resistance
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc load_stage {odb} {
    global threads dont_use_cells
    set_thread_count $threads
    read_db $odb
    read_timing_libs
    set_dont_use $dont_use_cells
    set_parasitics_model
}

# OpenSTA passes no edge through an ICG whose SE is held at 1, which leaves every gated register of the shift
# mode unclocked. The flow holds SE at 0 instead, so that the gated chains are timed and repaired as in sign-off.
proc read_mode {mode {sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::flow_root/constraints/$mode.sdc
    }
    read_sdc $sdc
    if {$mode eq "shift"} {
        set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
        if {[llength $gates]} {
            suppress_message STA 1521
            set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
        }
    }
}

# driver instance of a net, or ""
proc output_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# clock arrival in ps at a pin, for one clock and corner, or ""
proc clock_latency {iterm clock corner} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

# clock port at the root of a tree buffer or gate, through buffers and gates
proc tree_of {inst} {
    set guard 0
    while {[incr guard] < 40} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [output_driver $net]
        if {$driver eq ""} { return "" }
        set inst $driver
    }
    return ""
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# sinks split in halves across their longer side until each group fits one gate
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width + $height <= $span} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_sinks [lrange $sorted $half end] $size $span]]
}

# test enables of the clock gates, split into local groups
# The gates cloned at the tree share one test-enable net each. In run 8 one net reached 39 gates over 100 um from a
# buffer at its east end, and after the ECO's reroute their SE pins read 0.334 ns against 0.32 at sign-off. Each
# group of at most 16 pins within 30 um (half perimeter) gets a buffer of its own at its centre; repair_design then
# builds the trunk to the buffers. The nets are constant in both modes, so timing does not change.
proc split_test_enables {} {
    set block [ord::get_db_block]
    set size 16
    set span [expr {30 * [$block getDefUnits]}]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set pins_by_net {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm SE]
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lassign [$inst getLocation] x y
                dict lappend pins_by_net [$net getName] [list $iterm $x $y]
            }
        }
    }
    set buffers 0
    dict for {name sinks} $pins_by_net {
        set net [$block findNet $name]
        if {[$net isSpecial] || [llength $sinks] < 2} {
            continue
        }
        set groups [split_sinks $sinks $size $span]
        if {[llength $groups] < 2} {
            continue
        }
        set index 0
        foreach group $groups {
            set buffer [odb::dbInst_create $block $master "test_enable_${buffers}"]
            set branch [odb::dbNet_create $block "${name}_test_enable_$index"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            set xs {}
            set ys {}
            foreach sink $group {
                lassign $sink iterm x y
                $iterm disconnect
                $iterm connect $branch
                lappend xs $x
                lappend ys $y
            }
            $buffer setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
            $buffer setPlacementStatus PLACED
            incr index
            incr buffers
        }
        puts "split_test_enables: $name: [llength $sinks] gates in [llength $groups] groups"
    }
    global_connect
    puts "split_test_enables: $buffers buffers"
}