source [file join [file dirname [info script]] .. flow common.tcl]

# The abstract and the timing views are read back as the top reads them, and the timing views are held against
# the block's own timing at each corner (flow/views.tcl).
set views_dir $::env(VIEWS_DIR)
set corners {SS TT FF}
set tolerance_ps 1.0
set tolerance_share 0.01
set failures 0
set report {}

proc fail {group message} {
    global failures report
    puts "FAIL: $group: $message"
    lappend report "FAIL $group: $message"
    incr failures
}

proc pass {group message} {
    global report
    puts "PASS: $group: $message"
    lappend report "PASS $group: $message"
}

proc read_rows {file} {
    set channel [open $file]
    set rows [lmap line [split [string trim [read $channel]] \n] { split $line \t }]
    close $channel
    return $rows
}

# abstract
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $views_dir/$design.lef
set library [lindex [[ord::get_db] getLibs] end]
set master [$library findMaster $design]
if {$master eq "NULL"} {
    fail lef "$views_dir/$design.lef defines no $design"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]

set off_edge {}
set supply_off_m9 {}
set pin_boxes {}
set signal_pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            dict lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$mterm getSigType] in {POWER GROUND}} {
                if {$layer ne "M9"} {
                    lappend supply_off_m9 "$name on $layer"
                }
            } elseif {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
                lappend off_edge $name
            }
        }
    }
    if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
foreach supply {VDD VSS} {
    if {[$master findMTerm $supply] eq "NULL"} {
        lappend supply_off_m9 "$supply missing"
    }
}
if {[llength $off_edge]} {
    fail lef/edge "[llength $off_edge] pins lie off the die edge: [lrange [lsort -unique $off_edge] 0 9]"
} else {
    pass lef/edge "all $signal_pins signal pins lie on the die edge"
}
if {[llength $supply_off_m9]} {
    fail lef/supply "supply pins off M9: [lrange $supply_off_m9 0 9]"
} else {
    pass lef/supply "VDD and VSS are M9 pins"
}

set closed {}
set areas {}
set crossing {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    if {$box eq [list 0 0 $width $height]} {
        lappend closed $layer
    }
    set area [expr {double([$obstruction xMax] - [$obstruction xMin]) * ([$obstruction yMax] - [$obstruction yMin])}]
    dict set areas $layer [expr {[dict exists $areas $layer] ? [dict get $areas $layer] + $area : $area}]
    foreach pin_box [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}] {
        lassign $pin_box x0 y0 x1 y1
        if {$x0 < [lindex $box 2] && [lindex $box 0] < $x1 && $y0 < [lindex $box 3] && [lindex $box 1] < $y1
            && $box ne [list 0 0 $width $height]} {
            lappend crossing $layer
        }
    }
}
set open_layers [lmap layer {M1 M2 M3 M4 M5 M6 M7} { if {$layer in $closed} continue; set layer }]
if {[llength $open_layers]} {
    fail lef/obstruction "no full obstruction on [join $open_layers {, }]"
} else {
    pass lef/obstruction "M1 to M7 are closed over the block"
}
if {![dict exists $areas M8] || [lsearch $closed M8] >= 0 || [lsearch $closed M9] >= 0} {
    fail lef/mesh "M8 and M9 must be closed over the mesh alone"
} else {
    set share [expr {100.0 * [dict get $areas M8] / (double($width) * $height)}]
    pass lef/mesh [format "M8 obstructions cover %.1f %% of the block, M9 only its pins" $share]
}
if {[llength $crossing]} {
    fail lef/pins "obstructions overlap pins on [lsort -unique $crossing]"
}

# timing views, each at its own corner
set wrapper_ports {}
set own {}
foreach corner $corners {
    foreach row [read_rows $views_dir/own_$corner.tsv] {
        lassign $row object figure side clock value
        dict set own $corner $object,$figure,$side [list $clock $value]
        if {$figure ne "constant"} {
            dict set wrapper_ports $object 1
        }
    }
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views_dir/${design}_$corner.lib
}

# arcs of every port
# OpenSTA's Tcl access to the arcs of a model cell crashes, so the text of the SS view is read.
set channel [open $views_dir/${design}_SS.lib]
set pins {}
set with_arcs {}
set pin ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        lappend pins $pin
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        dict set with_arcs $pin 1
        dict set with_arcs $related 1
    }
}
close $channel
set bare [lmap pin $pins {
    if {[dict exists $with_arcs $pin] || [dict exists $own SS $pin,constant,-]} continue
    set pin
}]
if {[llength $bare]} {
    fail liberty/arcs "[llength $bare] ports have no arc and are not held constant: [lrange $bare 0 9]"
} else {
    set constant [llength [lmap pin $pins { if {![dict exists $own SS $pin,constant,-]} continue; set pin }]]
    pass liberty/arcs "[expr {[llength $pins] - $constant}] ports have arcs, and $constant without are held\
        constant by case analysis or a tie cell"
}

# the timing views in a test bench of their own
set wrapper $views_dir/wrapper.v
set channel [open $wrapper w]
set names [dict keys $wrapper_ports]
puts $channel "module views_top ([join $names {, }]);"
foreach name $names {
    set direction [expr {[dict exists $own SS $name,clock_to_output,max] ? "output" : "input"}]
    puts $channel "  $direction $name;"
}
puts $channel "  $design u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design views_top

dict for {key entry} [dict get $own SS] {
    lassign [split $key ,] object figure side
    if {$figure eq "latency" && ![llength [get_clocks -quiet $object]]} {
        create_clock -name $object -period 1000 [get_ports $object]
    }
}
# With an ideal clock, OpenSTA moves the clock at the block's pin earlier by the view's clock tree path, which
# leaves every arc off by the block's latency. The top times the views with propagated clocks, and so does this.
set_propagated_clock [all_clocks]
set loads [dict create]
set channel [open $views_dir/${design}_func.sdc]
foreach {-> value ports} [regexp -all -inline {set_load\s+(\S+)\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]} [read $channel]] {
    foreach pattern [lindex $ports 0] {
        foreach name $names {
            if {[string match $pattern $name]} {
                dict set loads $name $value
            }
        }
    }
}
close $channel
dict for {key entry} [dict get $own SS] {
    lassign [split $key ,] object figure side
    lassign $entry clock
    if {$figure in {setup hold}} {
        set_input_delay 0 -clock $clock [get_ports $object]
    } elseif {$figure eq "clock_to_output" && $side eq "max"} {
        set_output_delay 0 -clock $clock [get_ports $object]
        set_load [expr {[dict exists $loads $object] ? [dict get $loads $object] : 0}] [get_ports $object]
    }
}

proc liberty_figure {corner object figure side} {
    global views_dir design
    if {$figure eq "latency"} {
        set channel [open $views_dir/${design}_$corner.lib]
        set text [read $channel]
        close $channel
        set at [string first "pin(\"$object\")" $text]
        foreach mark [list "timing_type : ${side}_clock_tree_path;" cell_rise "values(\""] {
            if {$at >= 0} {
                set at [string first $mark $text $at]
            }
        }
        if {$at < 0 || ![regexp -start $at {values\("([-0-9.]+)"} $text -> value]} {
            return ""
        }
        return $value
    }
    set path_side [expr {$figure eq "hold" || ($figure eq "clock_to_output" && $side eq "min") ? "min" : "max"}]
    set where [expr {$figure eq "clock_to_output" ? "-to" : "-from"}]
    set end [lindex [find_timing_paths -corner $corner $where [get_ports $object] -path_delay $path_side] 0]
    if {$end eq ""} {
        return ""
    }
    set slack [sta::time_sta_ui [$end slack]]
    switch $figure {
        setup { return [expr {1000.0 - $slack}] }
        hold { return [expr {-$slack}] }
        clock_to_output { return [sta::time_sta_ui [$end data_arrival_time]] }
    }
}

set table {}
set before $failures
foreach corner $corners {
    foreach figure {latency setup hold clock_to_output} {
        if {![llength [dict filter [dict get $own $corner] key *,$figure,*]]} {
            fail liberty/$corner "the layout gave no $figure figure to compare"
        }
    }
}
foreach corner $corners {
    dict for {key entry} [dict get $own $corner] {
        lassign [split $key ,] object figure side
        lassign $entry clock own_value
        if {$figure eq "constant"} {
            continue
        }
        set liberty_value [liberty_figure $corner $object $figure $side]
        if {$liberty_value eq ""} {
            fail liberty/$corner "$object $figure ($side) is missing from the view"
            continue
        }
        set difference [expr {$liberty_value - $own_value}]
        lappend table [list $corner $object $figure $side $own_value $liberty_value $difference]
        # The view holds the late clock-to-output alone, so the early one is listed and not held to it.
        if {$figure eq "clock_to_output" && $side eq "min"} {
            continue
        }
        if {abs($difference) > max($tolerance_ps, $tolerance_share * abs($own_value))} {
            fail liberty/$corner [format "%s %s (%s): %.1f ps in the view, %.1f ps on the layout" \
                $object $figure $side $liberty_value $own_value]
        }
    }
}
if {$failures == $before} {
    pass liberty "every probed figure but the early clock-to-output, which the view does not hold, agrees with the\
        layout within $tolerance_ps ps or [expr {100 * $tolerance_share}] %"
}

# report
set channel [open $views_dir/checks.txt w]
puts $channel [join $report \n]
close $channel
set channel [open $views_dir/timing.tsv w]
foreach row $table {
    lassign $row corner object figure side own_value liberty_value difference
    puts $channel [join [list $corner $object $figure $side [format %.1f $own_value] [format %.1f $liberty_value] \
        [format %+.1f $difference]] \t]
}
close $channel
file delete $wrapper
if {$failures} {
    puts "views_check: $failures failures"
    exit 1
}
puts "views_check: the views pass"
