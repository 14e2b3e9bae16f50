source [file join [file dirname [info script]] .. flow common.tcl]

# The abstract and the timing views are read back as the top reads them, and the timing views are held against
# the block's own timing at each corner (flow/views.tcl).
set views_dir $::env(VIEWS_DIR)
set corners {SS TT FF}
set early_corners $::env(VIEWS_EARLY_CORNERS)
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

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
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

# The top reads the early view of a corner as its min library, so the check does the same.
proc view {corner side} {
    global design early_corners
    if {$side eq "min" && $corner in $early_corners} {
        return ${design}_${corner}_early
    }
    return ${design}_$corner
}

define_corners {*}$corners
foreach corner $corners {
    if {$corner in $early_corners} {
        read_liberty -corner $corner -max $views_dir/[view $corner max].lib
        read_liberty -corner $corner -min $views_dir/[view $corner min].lib
    } else {
        read_liberty -corner $corner $views_dir/[view $corner max].lib
    }
}

# arcs of every port
# OpenSTA's Tcl access to the arcs of a model cell crashes, so the text of the SS view is read.
set text [read_text $views_dir/${design}_SS.lib]
set pins {}
set with_arcs {}
set pin ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        lappend pins $pin
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        dict set with_arcs $pin 1
        dict set with_arcs $related 1
    }
}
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

# early views against the late ones
# An early view may differ from the late view of its corner only in its library name and in clock-to-output delays
# that are no later.
foreach corner $early_corners {
    set late_lines [split [read_text $views_dir/[view $corner max].lib] \n]
    set early_lines [split [read_text $views_dir/[view $corner min].lib] \n]
    if {[llength $late_lines] != [llength $early_lines]} {
        fail early/$corner "[view $corner min] has [llength $early_lines] lines, [view $corner max] [llength $late_lines]"
        continue
    }
    set library_line [string map [list [view $corner max] [view $corner min]] [lsearch -inline $late_lines library*]]
    if {$library_line eq "" || $library_line ni $early_lines} {
        fail early/$corner "[view $corner min] does not name its library [view $corner min]"
        continue
    }
    set moved 0
    set errors {}
    set type ""
    set table ""
    set number 0
    foreach late_line $late_lines early_line $early_lines {
        incr number
        if {[regexp {^\s*pin\("} $late_line]} {
            set type ""
        }
        regexp {timing_type\s*:\s*(\w+)} $late_line -> type
        regexp {^\s*(\w+)\(\w+\)\s*\{} $late_line -> table
        if {$late_line eq $early_line || $early_line eq $library_line} {
            continue
        }
        if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
            && [regexp {values\("([^"]*)"\)} $late_line -> late_values]
            && [regexp {values\("([^"]*)"\)} $early_line -> early_values]
            && [llength [split $late_values ,]] == [llength [split $early_values ,]]} {
            foreach late_value [split $late_values ,] early_value [split $early_values ,] {
                if {$early_value > $late_value} {
                    lappend errors "line $number: a clock-to-output of $early_value ps over the late $late_value ps"
                }
            }
            incr moved
            continue
        }
        lappend errors "line $number: [string trim $early_line] against [string trim $late_line]"
    }
    if {!$moved} {
        lappend errors "no clock-to-output moved"
    }
    if {[llength $errors]} {
        fail early/$corner "[view $corner min] departs from [view $corner max]: [join [lrange $errors 0 4] {, }]"
    } else {
        pass early/$corner "[view $corner min] is [view $corner max] with $moved clock-to-output tables moved earlier"
    }
}

# the timing views in a test bench of their own
# A probed bus bit brings its whole bus into the bench.
set ranges {}
foreach {-> bus type} [regexp -all -inline {bus\("([^"]+)"\)\s*\{\s*bus_type\s*:\s*([^;\s]+)\s*;} $text] {
    set pattern [format {type \("%s"\) \{[^\}]*bit_from : (\d+);[^\}]*bit_to : (\d+);} $type]
    if {![regexp $pattern $text -> from to]} {
        fail liberty/buses "no bus type $type for $bus"
        continue
    }
    dict set ranges $bus "\[$from:$to\] "
}
set wrapper $views_dir/wrapper.v
set channel [open $wrapper w]
set names [dict keys $wrapper_ports]
set directions {}
foreach name $names {
    regsub {\[\d+\]$} $name {} base
    dict set directions $base [expr {[dict exists $own SS $name,clock_to_output,max] ? "output" : "input"}]
}
puts $channel "module views_top ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
    puts $channel "  $direction [expr {[dict exists $ranges $base] ? [dict get $ranges $base] : ""}]$base;"
}
puts $channel "  $design u_block ([join [lmap base [dict keys $directions] { format ".%s(%s)" $base $base }] {, }]);"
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
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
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
    global views_dir
    if {$figure eq "latency"} {
        set text [read_text $views_dir/[view $corner $side].lib]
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
        set side_view [view $corner $side]
        set liberty_value [liberty_figure $corner $object $figure $side]
        if {$liberty_value eq ""} {
            fail liberty/$corner "$object $figure ($side) is missing from $side_view"
            continue
        }
        set difference [expr {$liberty_value - $own_value}]
        lappend table [list $corner $side_view $object $figure $side $own_value $liberty_value $difference]
        # A late view holds the late clock-to-output alone, so its early one is listed and not held to it.
        if {$figure eq "clock_to_output" && $side eq "min" && $corner ni $early_corners} {
            continue
        }
        if {abs($difference) > max($tolerance_ps, $tolerance_share * abs($own_value))} {
            fail liberty/$corner [format "%s %s (%s): %.1f ps in %s, %.1f ps on the layout" \
                $object $figure $side $liberty_value $side_view $own_value]
        }
    }
}
if {$failures == $before} {
    set late_only [lmap corner $corners { if {$corner in $early_corners} continue; set corner }]
    pass liberty "every probed figure agrees with the layout within $tolerance_ps ps or\
        [expr {100 * $tolerance_share}] %, except the early clock-to-output at [join $late_only {, }], which has no\
        early view and is listed alone"
}

# report
set channel [open $views_dir/checks.txt w]
puts $channel [join $report \n]
close $channel
set channel [open $views_dir/timing.tsv w]
foreach row $table {
    lassign $row corner side_view object figure side own_value liberty_value difference
    puts $channel [join [list $corner $side_view $object $figure $side [format %.1f $own_value] \
        [format %.1f $liberty_value] [format %+.1f $difference]] \t]
}
close $channel
file delete $wrapper
if {$failures} {
    puts "views_check: $failures failures"
    exit 1
}
puts "views_check: the views pass"
