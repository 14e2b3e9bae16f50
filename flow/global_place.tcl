source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_pdn.odb
read_mode func

set block [ord::get_db_block]
set db [ord::get_db]

# clock domain of a register, traced back through clock gates and buffers to a port
# Results are kept per net, since a clock net has thousands of sinks to search for its driver.
proc clock_port {iterm} {
    global clock_of_net
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {[info exists clock_of_net($name)]} {
        return $clock_of_net($name)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} {
                    set port [clock_port $input]
                    break
                }
            }
        }
    }
    set clock_of_net($name) $port
    return $port
}

set scan_enable [[$block findBTerm scan_en] getNet]

# scan flip-flops
# The scan twin has two more pins, so odb cannot swap the master in place, and each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops replaced by SDFH"
global_connect

# The multiplier and multiplexer arrays of the IFFT hold many nets of ten loads that run 10 to 30 um east-west, and
# at a target density of 0.60 with one site of padding they filled M2 and M4 in about 70 gcells. A density of 0.50
# with two sites of padding spreads them, which halved those gcells on a global route of the placement.
global_placement -density 0.50 -pad_left 2 -pad_right 2

proc center_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# synchronizer pairs
# A first stage must feed nothing but its second stage, so the pair stays adjacent in its chain, first stage leading.
set synchronizers {}
set channel [open $build_dir/synchronizers.txt r]
foreach path [split [string trim [read $channel]] "\n"] {
    dict set synchronizers $path {}
}
close $channel

set core_flops {}
set ring_flops {}
set followers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set pair ""
    dict for {path members} $synchronizers {
        if {[string first "$path." $name] == 0} {
            set pair $path
        }
    }
    if {$pair ne ""} {
        dict lappend synchronizers $pair $inst
        continue
    }
    switch [clock_port [$inst findITerm CLK]] {
        clk {lappend core_flops $inst}
        ring_clk {lappend ring_flops $inst}
        default {error "scan: no clock port found for [$inst getName]"}
    }
}

proc drives {first second} {
    set net [[$first findITerm QN] getNet]
    set target [[$second findITerm D] getNet]
    if {$net eq $target} {
        return 1
    }
    foreach term [$target getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] findITerm A] getNet] eq $net} {
            return 1
        }
    }
    return 0
}

dict for {path members} $synchronizers {
    if {[llength $members] != 2} {
        error "scan: synchronizer $path has [llength $members] flip-flops"
    }
    lassign $members first second
    if {[drives $second $first]} {
        lassign [list $second $first] first second
    } elseif {![drives $first $second]} {
        error "scan: the stages of synchronizer $path are not connected"
    }
    dict set followers [$first getName] $second
    switch [clock_port [$first findITerm CLK]] {
        clk {lappend core_flops $first}
        ring_clk {lappend ring_flops $first}
        default {error "scan: no clock port found for [$first getName]"}
    }
}

# order inside a chain: columns of band_width, down and up in turn, starting at the north edge
set band_width [expr {6 * [$block getDefUnits]}]
proc serpentine {flops} {
    global band_width
    if {![llength $flops]} {
        return {}
    }
    set west [tcl::mathfunc::min {*}[lmap inst $flops {center_x $inst}]]
    set keyed {}
    foreach inst $flops {
        set band [expr {([center_x $inst] - $west) / $band_width}]
        set y [center_y $inst]
        lappend keyed [list $band [expr {$band % 2 ? $y : -$y}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc with_followers {order} {
    global followers
    set chain {}
    foreach inst $order {
        lappend chain $inst
        if {[dict exists $followers [$inst getName]]} {
            lappend chain [dict get $followers [$inst getName]]
        }
    }
    return $chain
}

# chains 0 to 14 cut from west to east by count, chain 15 on the ring clock
set keyed {}
foreach inst $core_flops {
    lappend keyed [list [center_x $inst] $inst]
}
set core_flops [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $count / 15}]
    set last [expr {($chain + 1) * $count / 15 - 1}]
    dict set chains $chain [with_followers [serpentine [lrange $core_flops $first $last]]]
}
dict set chains 15 [with_followers [serpentine $ring_flops]]

# stitch
# SDFH has only QN, so every stage inverts; the shift test accounts for it.
proc net_of {object name} {
    set net [$object getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $object connect $net
    }
    return $net
}

# drivers left without a load, such as the RTL's tie-off of scan_out, are removed with their nets
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne [$net getName]} {
                return
            }
        }
    }
    set inputs {}
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

foreach chain [dict keys $chains] {
    set flops [dict get $chains $chain]
    set net [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [net_of [$inst findITerm QN] "[$inst getName].scan_out"]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie_off [$output getNet]
    $output disconnect
    $output connect $net
    if {$tie_off ne "NULL"} {
        remove_unloaded $tie_off
    }
}

# scan pins above the ends of their chains
set pin_layer [[$db getTech] findLayer M5]
set track_pitch [expr {48 * [$block getDefUnits] / 1000}]
set track_offset [expr {12 * [$block getDefUnits] / 1000}]
set die [$block getDieArea]
set taken {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMax] == [$die yMax] && ![string match scan_* [$bterm getName]]} {
            lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set pin_width [expr {24 * [$block getDefUnits] / 1000}]
set pin_depth [expr {240 * [$block getDefUnits] / 1000}]
proc free_track {x} {
    global taken track_pitch track_offset pin_width
    set x [expr {$track_offset + round(double($x - $track_offset) / $track_pitch) * $track_pitch}]
    set step 0
    while {1} {
        foreach candidate [list [expr {$x + $step}] [expr {$x - $step}]] {
            set clear 1
            foreach other $taken {
                if {abs($other - $candidate) < 4 * $track_pitch} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend taken $candidate
                return $candidate
            }
        }
        incr step $track_pitch
    }
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %7s %10s %10s" chain flops west_um east_um]
foreach chain [dict keys $chains] {
    set flops [dict get $chains $chain]
    set xs [lmap inst $flops {center_x $inst}]
    puts $report [format "%-6d %7d %10.2f %10.2f" $chain [llength $flops] \
        [expr {[tcl::mathfunc::min {*}$xs] / double([$block getDefUnits])}] \
        [expr {[tcl::mathfunc::max {*}$xs] / double([$block getDefUnits])}]]
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] inst [list [lindex $flops 0] [lindex $flops end]] {
        set bterm [$block findBTerm $port]
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        set x [free_track [center_x $inst]]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $pin_layer [expr {$x - $pin_width / 2}] [expr {[$die yMax] - $pin_depth}] \
            [expr {$x + $pin_width / 2}] [$die yMax]
        $pin setPlacementStatus PLACED
    }
}
close $report

set channel [open $build_dir/scan_chains.txt w]
dict for {chain flops} $chains {
    puts $channel "$chain [lmap inst $flops {$inst getName}]"
}
close $channel

write_db $build_dir/4_global_place.odb
