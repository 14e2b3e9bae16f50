source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/10_repair_global_route.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# The router routes every net that has a guide, on top of any wires the net keeps (run 7: 1.1 million violations,
# run 23's first attempt: 1.2 million and 40 GB). The nets that kept their wires therefore lose their guides, and
# only the changed nets, which have guides and no wires, are routed. Kept wires near a violation can still be
# ripped up and routed again in the router's later iterations.
set kept 0
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
        incr kept
    } elseif {[llength [$net getGuides]]} {
        incr routed
    }
}
puts "repair_route: $kept nets keep their wires, $routed nets to route"

detailed_route -output_drc $report_dir/repair_drc.rpt -verbose 1

write_db $build_dir/10_repair.odb
