source [file join [file dirname [info script]] common.tcl]

# timing view of the final layout at one sign-off corner
# Each corner runs in a session of its own. With several corners loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.
set corner $::env(CORNER)
set views_dir $build_dir/views
set_thread_count $threads
read_db $build_dir/final/$design.odb
foreach vt {L SL} {
    foreach file [cell_libs $corner $vt] {
        read_liberty $file
    }
}
foreach file [macro_libs] {
    read_liberty $file
}
read_spef $build_dir/final/$design.spef

# The constraints are the hand-off SDC of func without a driving cell on the clock ports, because
# write_timing_model counts that cell into every arc.
read_sdc $views_dir/${design}_func_model.sdc
set_propagated_clock [all_clocks]
set liberty $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $liberty

# area and leakage of the whole block
# The model gives the sum of the cell areas, without the closing semicolon, and no power. The top places the
# outline, so that becomes the area, and the block's leakage at this corner is added.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
set channel [open $liberty]
set text [read $channel]
close $channel
set area_line [format "    area : %.3f ;\n    cell_leakage_power : %.1f ;" $outline [expr {$leakage * 1e12}]]
if {![regsub {\n    area : [0-9.]+ *;?} $text \n$area_line text]} {
    error "no area in $liberty"
}
if {![regexp {leakage_power_unit\s*:\s*1pW;} $text]} {
    error "$liberty does not count leakage in pW"
}

# supply pins
# The model writes the supply ports as inputs, so they become pg_pins on the library's voltage map.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    error "no nominal voltage in $liberty"
}
set voltage_map {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
    set name [$bterm getName]
    set start [string first "\n    pin(\"$name\")" $text]
    set end [string first "\n    \}" $text [expr {$start + 1}]]
    if {$start < 0 || $end < 0} {
        error "no pin $name in $liberty"
    }
    set pg_pin "\n    pg_pin(\"$name\") \{\n      pg_type : $type;\n      voltage_name : \"$name\";\n    \}"
    set text [string replace $text $start [expr {$end + 5}] $pg_pin]
    lappend voltage_map "  voltage_map ($name, [expr {$type eq "primary_power" ? $volts : 0}]);"
}
regsub {(\n  nom_voltage[^\n]*)} $text "\\1\n[join $voltage_map \n]" text
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

# own timing of the probed ports
# write_timing_model leaves the derates out, so the own figures do too.
unset_timing_derate
set probes {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latency {}
    foreach pin [all_registers -clock $name -clock_pins] {
        foreach side {min max} {
            set arrival [get_property $pin arrival_${side}_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                dict lappend latency $side $arrival
            }
        }
    }
    lappend probes [list $name latency min $name [tcl::mathfunc::min {*}[dict get $latency min]]]
    lappend probes [list $name latency max $name [tcl::mathfunc::max {*}[dict get $latency max]]]
}

proc port_margin {port side} {
    set worst ""
    set clock ""
    foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100 \
                     -endpoint_path_count 1] {
        if {![$end is_check] || [$end target_clk] eq "NULL"} {
            continue
        }
        set path [$end path]
        set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        if {$side eq "max"} {
            set margin [expr {$delay - [$end target_clk_delay] + [$end margin]}]
        } else {
            set margin [expr {[$end target_clk_delay] - $delay + [$end margin]}]
        }
        if {$worst eq "" || $margin > $worst} {
            set worst $margin
            set clock [get_name [$end target_clk]]
        }
    }
    return [list $clock [sta::time_sta_ui $worst]]
}

proc clock_to_output {port side} {
    set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
    return [list [get_name [$end target_clk]] [sta::time_sta_ui [$end data_arrival_time]]]
}

foreach port $::env(VIEWS_INPUTS) {
    lappend probes [list $port setup max {*}[port_margin $port max]]
    lappend probes [list $port hold min {*}[port_margin $port min]]
}
foreach port $::env(VIEWS_OUTPUTS) {
    lappend probes [list $port clock_to_output max {*}[clock_to_output $port max]]
    lappend probes [list $port clock_to_output min {*}[clock_to_output $port min]]
}

# ports that case analysis or tie cells hold, which have no arc
set top [sta::top_instance]
set pins [$top pin_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
        lappend probes [list [get_full_name $pin] constant - - $value]
    }
}
$pins finish

set channel [open $views_dir/own_$corner.tsv w]
foreach probe $probes {
    lassign $probe object figure side clock value
    puts $channel [join [list $object $figure $side $clock [format %.3f $value]] \t]
}
close $channel

# early view for hold at the top
# write_timing_model gives each output its latest clock-to-output alone. The early view is the late one with every
# clock-to-output table moved down by the spread between the latest and the earliest arrival at its port, both
# without derates as in the model. The hold arcs of the model come from the earliest paths already and are kept, and
# so are the setup arcs.
if {$::env(EARLY)} {
    set spreads {}
    set pins [$top pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        foreach edge {rise fall} {
            set latest [get_property $pin arrival_max_$edge]
            set earliest [get_property $pin arrival_min_$edge]
            if {[string is double -strict $latest] && [string is double -strict $earliest]
                && abs($latest) < 1e6 && abs($earliest) < 1e6} {
                dict set spreads [get_full_name $pin] $edge [expr {$latest - $earliest}]
            }
        }
    }
    $pins finish

    # The arrivals at a port cover every clock edge that reaches it, so a port with arcs from two edges is refused.
    set early_text {}
    set arcs {}
    set moved 0
    set type ""
    set table ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        }
        if {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type] && $type in {rising_edge falling_edge}} {
            dict incr arcs $pin
        }
        regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table
        if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
            set edge [string range $table 5 end]
            if {![dict exists $spreads $pin $edge]} {
                error "$pin has a clock-to-output arc but no $edge arrival"
            }
            set spread [dict get $spreads $pin $edge]
            set values [join [lmap value [split $values ,] { format %.5f [expr {$value - $spread}] }] ,]
            set line $head$values$tail
            incr moved
        }
        lappend early_text $line
    }
    set early_text [join $early_text \n]
    dict for {pin count} $arcs {
        if {$count > 1} {
            error "$pin has $count clock-to-output arcs"
        }
    }
    if {$moved != 2 * [dict size $arcs]} {
        error "$moved clock-to-output tables moved for [dict size $arcs] arcs"
    }
    if {![regsub "library \\(${design}_$corner\\)" $early_text "library (${design}_${corner}_early)" early_text]} {
        error "no library ${design}_$corner in $liberty"
    }
    set channel [open $views_dir/${design}_${corner}_early.lib w]
    puts -nonewline $channel $early_text
    close $channel
    puts "views: [dict size $arcs] clock-to-output arcs of ${design}_${corner}_early moved to the earliest arrival"
}
