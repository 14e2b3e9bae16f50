source flow/common.tcl

set check_db $::env(CHECK_DB)
set report $::env(CHECK_REPORT)

# an empty setting from make stands for the default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set limit [setting CONGESTION_LIMIT 90.0]
set pin_margin [setting CONGESTION_PIN_MARGIN 2.0]
set signal_layers [setting CONGESTION_SIGNAL_LAYERS $min_signal_layer-$max_signal_layer]
set clock_layers [setting CONGESTION_CLOCK_LAYERS M4-$max_signal_layer]
set adjustments [setting CONGESTION_ADJUSTMENTS ""]
set layers {M2 M3 M4 M5}
set listed 20
set failures 0

proc fail {group message} {
    global failures
    puts "FAIL: $group: $message"
    incr failures
}

proc pass {group message} {
    puts "PASS: $group: $message"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# gcell index range covered by a box
proc index_range {low high lines} {
    set first [lsearch -bisect -integer $lines $low]
    set last [lsearch -bisect -integer $lines [expr {$high - 1}]]
    return [list [expr {max($first, 0)}] [expr {min($last, [llength $lines] - 2)}]]
}

proc mark_box {name box {grow 0}} {
    upvar $name marks
    global xs ys
    lassign [index_range [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}] $xs] first_column last_column
    lassign [index_range [expr {[$box yMin] - $grow}] [expr {[$box yMax] + $grow}] $ys] first_row last_row
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            dict set marks $column,$row 1
        }
    }
}

proc gcell_name {layer column row} {
    global xs ys
    return [format "%s gcell (%d, %d) at (%.2f, %.2f) um" $layer $column $row [um [lindex $xs $column]] \
        [um [lindex $ys $row]]]
}

# worst first, and the fuller of two gcells at the same use first
proc worst_first {entries} {
    return [lsort -real -decreasing -index 0 [lsort -integer -decreasing -index 4 $entries]]
}

proc gcell_line {entry} {
    lassign $entry use name column row demand resource
    return [format "%s: %d of %d tracks, %.1f %%" [gcell_name $name $column $row] $demand $resource $use]
}

read_db $check_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# saved gcell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail grid "$check_db has no gcell grid, it is not globally routed"
    exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set columns [llength $xs]
set rows [llength $ys]
lappend xs [$die xMax]
lappend ys [$die yMax]
set saved_usage 0
foreach name $layers {
    set layer [$tech findLayer $name]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set capacity($name,$column,$row) [expr {int([$grid getCapacity $layer $column $row])}]
            set usage($name,$column,$row) [expr {int([$grid getUsage $layer $column $row])}]
            set saved_usage [expr {$saved_usage + $usage($name,$column,$row)}]
        }
    }
}
if {$saved_usage == 0} {
    fail grid "the gcell grid of $check_db holds no usage"
    exit 1
}

# gcells near the memory pins
# Every memory pin is reached by its own stub on M4, so the gcells at the pin edge run full by design.
set margin [expr {round($pin_margin * $dbu)}]
set memories {}
set exempt {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    lappend memories $inst
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        mark_box exempt [$iterm getBBox] $margin
    }
}
if {[llength $memories] != 6} {
    fail memories "expected 6 memories, found [llength $memories]"
}

# gcells over the IFFT
set ifft {}
foreach inst [$block getInsts] {
    if {[string match u_ifft.* [$inst getName]] || [string match u_ifft/* [$inst getName]]} {
        mark_box ifft [$inst getBBox]
    }
}
if {![dict size $ifft]} {
    fail ifft "no instance under u_ifft"
}

# gcells along the bank buses, from the routing guides of the nets on the memory pins
set buses {}
set bus_nets 0
set guided_nets 0
foreach inst $memories {
    if {![regexp {^u_(symbol|profile|best)_bank_} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        incr bus_nets
        set guides [$net getGuides]
        if {[llength $guides]} {
            incr guided_nets
        }
        foreach guide $guides {
            mark_box buses [$guide getBox]
        }
    }
}
if {!$guided_nets} {
    fail buses "none of the $bus_nets bank bus nets has routing guides"
} elseif {$guided_nets < $bus_nets} {
    fail buses "[expr {$bus_nets - $guided_nets}] of $bus_nets bank bus nets have no routing guides"
}

# gcells that carry a route, by layer
foreach name $layers {
    set guided($name) {}
}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {$name in $layers} {
            mark_box guided($name) [$guide getBox]
        }
    }
}

# blockage map
# The saved usage of a gcell counts the tracks taken by obstructions along with the wires, so a gcell under a
# memory or a supply strap reads full with no wire in it. The router is run once more with every signal net
# marked special, which routes nothing and leaves the obstructions alone in the grid. The session is not saved.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        $net setSpecial
    }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
set grid [$block getGCellGrid]
if {[llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $rows} {
    fail grid "the blockage map has another grid than $check_db, check the routing layers and adjustments"
    exit 1
}

# use of every gcell
# Use is taken against the tracks that global routing may fill, which are the layer's tracks less the layer
# adjustments and the obstructions, so 100 % is the router's own limit. The adjusted share stays out of the
# capacity because it is held back for pin access and vias in detailed routing.
set capacity_basis "tracks left to global routing after the obstructions and the adjustments"
if {$adjustments eq ""} {
    set capacity_basis "tracks left to global routing after the obstructions, no layer adjustment"
} else {
    append capacity_basis " ([join $adjustments { }])"
}
puts "capacity: $capacity_basis"
set offenders {}
set overflowing {}
set region_gcells(ifft) {}
set region_gcells(buses) {}
set histogram {}
set direction_bins(horizontal) {0 0 0 0 0}
set direction_bins(vertical) {0 0 0 0 0}
set total_overflow 0
set channel [open $report w]
puts $channel "gcell use of $check_db"
puts $channel "grid $columns x $rows, limit $limit %, memory pin margin $pin_margin um"
puts $channel "capacity: $capacity_basis"
puts $channel [format "die %.2f x %.2f um" [um [$die xMax]] [um [$die yMax]]]
foreach inst $memories {
    set box [$inst getBBox]
    puts $channel [format "memory %s at (%.2f, %.2f) to (%.2f, %.2f) um" [$inst getName] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]]]
}
puts $channel ""
puts $channel [format "%-5s %9s %9s %7s %8s %7s %6s %9s %7s %7s" layer resource demand use overflow worst above \
    near_pins ifft buses]
foreach name $layers {
    set layer [$tech findLayer $name]
    set direction [string tolower [$layer getDirection]]
    set resource_sum 0
    set demand_sum 0
    set overflow 0
    set above 0
    set mismatched 0
    set unexplained 0
    set worst 0.0
    set worst_at ""
    set worst_near_pin 0.0
    set worst_ifft 0.0
    set worst_ifft_at ""
    set worst_buses 0.0
    set worst_buses_at ""
    set bins {0 0 0 0 0}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set key $column,$row
            set capacity_now [expr {int([$grid getCapacity $layer $column $row])}]
            set blockage [expr {int([$grid getUsage $layer $column $row])}]
            set saved $usage($name,$key)
            # the router widens the capacity at a memory pin that a net reaches
            if {![dict exists $exempt $key]} {
                if {$capacity_now != $capacity($name,$key)} {
                    incr mismatched
                }
                if {$saved != $blockage && ![dict exists $guided($name) $key]} {
                    incr unexplained
                }
            }
            # routes to a memory pin may use a little more than the bare blockage leaves
            set resource [expr {max($capacity_now - $blockage, 0)}]
            set demand [expr {max($saved - $blockage, 0)}]
            incr resource_sum $resource
            incr demand_sum $demand
            incr combined_demand($direction,$key) $demand
            incr combined_resource($direction,$key) $resource
            if {$demand > $resource} {
                set overflow [expr {$overflow + $demand - $resource}]
                lappend overflowing [list [expr {$demand - $resource}] $name $column $row $demand $resource]
            }
            if {$demand == 0} {
                continue
            }
            set use [expr {$resource > 0 ? 100.0 * $demand / $resource : 1e6}]
            if {[dict exists $exempt $key]} {
                set worst_near_pin [expr {max($worst_near_pin, $use)}]
                continue
            }
            set bin [expr {$use <= 50 ? 0 : $use <= 70 ? 1 : $use <= 90 ? 2 : $use <= 100 ? 3 : 4}]
            lset bins $bin [expr {[lindex $bins $bin] + 1}]
            if {$use > $worst} {
                set worst $use
                set worst_at [gcell_name $name $column $row]
            }
            set entry [list $use $name $column $row $demand $resource]
            if {[dict exists $ifft $key]} {
                lappend region_gcells(ifft) $entry
                if {$use > $worst_ifft} {
                    set worst_ifft $use
                    set worst_ifft_at [gcell_name $name $column $row]
                }
            }
            if {[dict exists $buses $key]} {
                lappend region_gcells(buses) $entry
                if {$use > $worst_buses} {
                    set worst_buses $use
                    set worst_buses_at [gcell_name $name $column $row]
                }
            }
            if {$use > $limit} {
                incr above
            }
        }
    }
    if {$mismatched} {
        fail grid "$name: $mismatched gcells have another capacity than in $check_db, check the routing layers"
    }
    if {$unexplained} {
        fail grid "$name: $unexplained gcells without a route differ from the blockage map, check the adjustments"
    }
    set total_overflow [expr {$total_overflow + $overflow}]
    lappend histogram $name $bins
    set share [expr {$resource_sum > 0 ? 100.0 * $demand_sum / $resource_sum : 0.0}]
    puts $channel [format "%-5s %9d %9d %6.2f%% %8d %6.1f%% %6d %8.1f%% %6.1f%% %6.1f%%" $name $resource_sum \
        $demand_sum $share $overflow $worst $above $worst_near_pin $worst_ifft $worst_buses]
    puts [format "%s: demand %d of %d tracks (%.2f %%), overflow %d" $name $demand_sum $resource_sum $share \
        $overflow]
    foreach {label figure place} [list worst $worst $worst_at "over the IFFT" $worst_ifft $worst_ifft_at \
        "along the bank buses" $worst_buses $worst_buses_at] {
        if {$place ne ""} {
            puts [format "%s: %s %.1f %% in %s" $name $label $figure $place]
        }
    }
    puts [format "%s: worst within %.1f um of a memory pin %.1f %%" $name $pin_margin $worst_near_pin]
}

# use of each routing direction
# The target is held per direction: M2 with M4 for horizontal and M3 with M5 for vertical. Global routing fills the
# few M2 tracks between the scan flip-flops' own M2 shapes before it moves up to M4, so a single layer reads full
# where the gcell still has room. The per-layer figures above are reported and not held to the limit.
puts $channel ""
puts $channel "routing directions, away from the memory pins (held to the limit)"
puts $channel [format "%-10s %9s %9s %7s %8s %7s %s" direction resource demand use above worst gcell]
foreach direction {horizontal vertical} {
    set worst 0.0
    set worst_at ""
    set above 0
    set resource_sum 0
    set demand_sum 0
    foreach entry [array names combined_demand $direction,*] {
        lassign [split $entry ,] direction column row
        set demand $combined_demand($entry)
        set resource $combined_resource($entry)
        if {$demand == 0 || [dict exists $exempt $column,$row]} {
            continue
        }
        incr resource_sum $resource
        incr demand_sum $demand
        set use [expr {$resource > 0 ? 100.0 * $demand / $resource : 1e6}]
        set bin [expr {$use <= 50 ? 0 : $use <= 70 ? 1 : $use <= 90 ? 2 : $use <= 100 ? 3 : 4}]
        lset direction_bins($direction) $bin [expr {[lindex $direction_bins($direction) $bin] + 1}]
        if {$use > $limit} {
            incr above
            lappend offenders [list $use $direction $column $row $demand $resource]
        }
        if {$use > $worst} {
            set worst $use
            set worst_at [string trim [gcell_name "" $column $row]]
        }
    }
    set share [expr {$resource_sum > 0 ? 100.0 * $demand_sum / $resource_sum : 0.0}]
    puts $channel [format "%-10s %9d %9d %6.2f%% %8d %6.1f%% %s" $direction $resource_sum $demand_sum $share $above \
        $worst $worst_at]
    puts [format "%s: %d gcells above %s %%, worst %.1f %% in %s" $direction $above $limit $worst $worst_at]
}

puts $channel ""
puts $channel "routed gcells away from the memory pins, by use"
puts $channel [format "%-5s %8s %8s %8s %8s %8s" layer 0-50% 50-70% 70-90% 90-100% >100%]
foreach {name bins} $histogram {
    puts $channel [format "%-5s %8d %8d %8d %8d %8d" $name {*}$bins]
}
foreach direction {horizontal vertical} {
    puts $channel [format "%-10s %3d %8d %8d %8d %8d" $direction {*}$direction_bins($direction)]
}
puts $channel ""
puts $channel [format "total overflow on %s: %d tracks" [join $layers ", "] $total_overflow]
puts $channel "gcells over the IFFT: [dict size $ifft]"
puts $channel "gcells along the bank buses: [dict size $buses], from $guided_nets nets"
puts $channel "gcells within $pin_margin um of a memory pin: [dict size $exempt]"

foreach {region title} {ifft "over the IFFT" buses "along the bank buses"} {
    puts $channel ""
    puts $channel "worst gcells $title"
    foreach entry [lrange [worst_first $region_gcells($region)] 0 9] {
        puts $channel [gcell_line $entry]
    }
}

# gcells that overflow, and gcells above the limit in either direction, worst first
set overflowing [worst_first $overflowing]
if {[llength $overflowing]} {
    puts $channel ""
    puts $channel "gcells that overflow, most tracks first"
}
set shown 0
foreach entry $overflowing {
    lassign $entry excess name column row demand resource
    set line [format "%s: %d of %d tracks, %d over" [gcell_name $name $column $row] $demand $resource $excess]
    puts $channel $line
    if {[incr shown] <= $listed} {
        fail overflow $line
    }
}
if {$total_overflow > 0} {
    fail overflow "$total_overflow tracks in [llength $overflowing] gcells over capacity, see $report"
}

set offenders [worst_first $offenders]
if {[llength $offenders]} {
    puts $channel ""
    puts $channel "gcells above $limit % in one direction, worst first"
}
set shown 0
foreach offender $offenders {
    set line [gcell_line $offender]
    puts $channel $line
    if {[incr shown] <= $listed} {
        fail congestion $line
    }
}
close $channel
if {[llength $offenders] > $listed} {
    fail congestion "[llength $offenders] gcells in all are above $limit % in one direction, see $report"
} elseif {![llength $offenders] && $total_overflow == 0} {
    pass congestion [format "no gcell above %s %% in either direction on %s away from the memory pins, no overflow" \
        $limit [join $layers ", "]]
}

if {$failures} {
    puts "check_congestion: $failures failures"
    exit 1
}
puts "check_congestion: clean"
