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

set skew_limit [setting CLOCK_SKEW_LIMIT 100.0]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 500.0]
set spef [setting CHECK_SPEF ""]
set sdc [setting CHECK_SDC constraints/func.sdc]
set clocks {clk ring_clk}
set corners {slow fast}
set failures 0

proc fail {group message} {
    global failures
    puts "FAIL: $group: $message"
    incr failures
}

proc pass {group message} {
    puts "PASS: $group: $message"
}

load_stage $check_db
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
if {$spef ne ""} {
    if {![file readable $spef]} {
        puts "FAIL: parasitics: $spef can't be read"
        exit 1
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set parasitics "SPEF $spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
if {[catch {read_mode func $sdc} message]} {
    puts "FAIL: constraints: $sdc: $message"
    exit 1
}
set_propagated_clock [all_clocks]

foreach clock $clocks {
    if {[sta::find_clock $clock] eq "NULL"} {
        fail clocks "clock $clock is not defined by $sdc"
    }
}
if {$failures} {
    puts "check_clock_tree: $failures failures"
    exit 1
}

# clock arrival at a pin in ps, per corner
# The rising source edge is taken midway between its early and late arrival, so the timing derates cancel.
proc clock_arrival {pin clock} {
    global corners
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> corner name kind]
                    || $name ne $clock} {
                    continue
                }
                if {$kind ne "prop"} {
                    error "$clock is not propagated at [sta::get_full_name $pin]"
                }
                dict lappend times "$corner $edge" [$path arrival]
            }
            $paths finish
        }
    }
    set found {}
    foreach corner $corners {
        foreach edge {rise fall} {
            if {[dict exists $times "$corner $edge"]} {
                set values [dict get $times "$corner $edge"]
                dict set found $corner \
                    [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e12}]
                break
            }
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# a register is gated when an ICG lies between it and the clock port
proc gated {net} {
    global gated_net
    set name [$net getName]
    if {[info exists gated_net($name)]} {
        return $gated_net($name)
    }
    set result 0
    set driver [driver_of $net]
    if {$driver ne ""} {
        set input [$driver findITerm A]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set result 1
        } elseif {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set result [gated [$input getNet]]
        }
    }
    set gated_net($name) $result
    return $result
}

proc statistics {values} {
    if {![llength $values]} {
        return {0 0 0 0 0}
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high \
        [expr {$high - $low}]]
}

# register sinks
sta::worst_slack_cmd max
set registers {}
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$iterm getNet]
    set kind [expr {$net ne "NULL" && [gated $net] ? "gated" : "free"}]
    set found 0
    foreach clock $clocks {
        set times [clock_arrival $pin $clock]
        dict for {corner time} $times {
            lappend arrivals($clock,$corner,all) $time
            lappend arrivals($clock,$corner,$kind) $time
            if {![info exists latest($clock,$corner)] || $time > [lindex $latest($clock,$corner) 0]} {
                set latest($clock,$corner) [list $time $name]
            }
            set found 1
        }
        if {[dict size $times]} {
            dict set registers $name [dict create clock $clock times $times]
        }
    }
    if {!$found} {
        incr unclocked
    }
}

set channel [open $report w]
puts $channel "clock tree of $check_db, $parasitics"
puts $channel ""
puts $channel [format "%-9s %-5s %-6s %7s %8s %8s %8s %8s" clock corner sinks count min_ps mean_ps max_ps skew_ps]
foreach clock $clocks {
    foreach corner $corners {
        if {![info exists arrivals($clock,$corner,all)]} {
            fail sinks "no register is clocked by $clock at the $corner corner"
            continue
        }
        foreach kind {all gated free} {
            set values [expr {[info exists arrivals($clock,$corner,$kind)] ? $arrivals($clock,$corner,$kind) : {}}]
            lassign [statistics $values] count low mean high skew
            puts $channel [format "%-9s %-5s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind $count $low $mean \
                $high $skew]
            if {$kind eq "all"} {
                set figures [format "%s %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
                    $clock $corner $count $low $high $mean $skew]
                if {$high > $insertion_limit} {
                    fail insertion "$figures, insertion limit $insertion_limit ps"
                }
                if {$corner eq "slow" && $skew > $skew_limit} {
                    fail skew "$figures, skew limit $skew_limit ps"
                }
                if {$high <= $insertion_limit && ($corner ne "slow" || $skew <= $skew_limit)} {
                    pass tree $figures
                }
            } elseif {$count} {
                puts [format "%s %s %s registers: %d sinks, skew %.1f ps" $clock $corner $kind $count $skew]
            }
        }
    }
}
puts $channel ""
foreach clock $clocks {
    foreach corner $corners {
        if {[info exists latest($clock,$corner)]} {
            puts $channel [format "latest %s sink at %s: %s, %.1f ps" $clock $corner [lindex $latest($clock,$corner) 1] \
                [lindex $latest($clock,$corner) 0]]
        }
    }
}
if {$unclocked} {
    puts $channel "registers reached by neither clock: $unclocked"
}

# memories ahead of their interface registers
# The input cone is searched six gates deep, as the tree build does when it hangs the memories on the tree. Hold
# and plain buffers are passed through without counting, since hold repair adds them after the tree is built.
proc interface_registers {memory} {
    global registers
    set found {}
    set seen {}
    set queue {}
    foreach iterm [$memory getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] 0]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net depth
        set driver [driver_of $net]
        if {$driver eq "" || [dict exists $seen [$driver getName]] || [[$driver getMaster] isBlock]} {
            continue
        }
        dict set seen [$driver getName] 1
        if {[dict exists $registers [$driver getName]]} {
            lappend found [$driver getName]
            continue
        }
        # a buffer goes to the front of the queue, which keeps the queue in order of depth
        if {[regexp {^(HB|BUF)} [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set queue [linsert $queue 0 [list [$input getNet] $depth]]
            }
            continue
        }
        if {$depth + 1 >= 6} {
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [list [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
if {[llength $memories] != 6} {
    fail memories "expected 6 memories, found [llength $memories]"
}
puts $channel ""
puts $channel [format "%-28s %-5s %9s %12s %10s %8s" memory corner registers interface_ps memory_ps early_ps]
foreach inst $memories {
    set name [$inst getName]
    set pin [sta::find_pin $name/clk]
    if {$pin eq "NULL"} {
        fail memories "$name has no clk pin"
        continue
    }
    set memory_clock ""
    foreach clock $clocks {
        set times [clock_arrival $pin $clock]
        if {[dict size $times]} {
            set memory_clock $clock
            break
        }
    }
    if {$memory_clock eq ""} {
        fail memories "$name/clk is reached by neither clock"
        continue
    }
    set interface [interface_registers $inst]
    if {![llength $interface]} {
        fail memories "no register found in the input cone of $name"
        continue
    }
    foreach corner $corners {
        set values {}
        foreach register $interface {
            set entry [dict get $registers $register]
            if {[dict get $entry clock] eq $memory_clock && [dict exists $entry times $corner]} {
                lappend values [dict get $entry times $corner]
            }
        }
        if {![llength $values] || ![dict exists $times $corner]} {
            fail memories "$name has no $memory_clock arrival at the $corner corner for itself or its registers"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set memory_time [dict get $times $corner]
        set early [expr {$mean - $memory_time}]
        puts $channel [format "%-28s %-5s %9d %12.1f %10.1f %8.1f" $name $corner [llength $values] $mean $memory_time \
            $early]
        set figures [format "%s %s: clk at %.1f ps, %d interface registers at %.1f ps mean, %.1f ps early" \
            $name $corner $memory_time [llength $values] $mean $early]
        if {$early < 0} {
            fail memories "$figures, later than its interface registers"
        } else {
            pass memories $figures
        }
    }
}

# hold buffers in the buffer chains ahead of the memory inputs
puts $channel ""
puts $channel [format "%-28s %7s %9s %7s %7s %9s" memory inputs buffered HB BUF longest]
foreach inst $memories {
    set buffers {}
    set inputs 0
    set buffered 0
    set longest 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr inputs
        set length 0
        set driver [driver_of [$iterm getNet]]
        while {$driver ne "" && [regexp {^(HB|BUF)} [[$driver getMaster] getName]]} {
            dict set buffers [$driver getName] [[$driver getMaster] getName]
            incr length
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set driver [driver_of [$input getNet]]
        }
        if {$length} {
            incr buffered
        }
        set longest [expr {max($longest, $length)}]
    }
    set delay_cells [llength [lsearch -all [dict values $buffers] HB*]]
    set plain [expr {[dict size $buffers] - $delay_cells}]
    if {!$inputs} {
        fail memories "[$inst getName] has no connected input"
    }
    puts $channel [format "%-28s %7d %9d %7d %7d %9d" [$inst getName] $inputs $buffered $delay_cells $plain $longest]
    puts [format "%s: %d HB and %d BUF cells ahead of %d of its %d inputs, longest chain %d" [$inst getName] \
        $delay_cells $plain $buffered $inputs $longest]
}
close $channel

if {$failures} {
    puts "check_clock_tree: $failures failures"
    exit 1
}
puts "check_clock_tree: clean"
