source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/7_0_columns.odb
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# clock nets without the tree's non-default rule
# With the clock wires of the tree buffered every 60 um, the incremental global route of setup repair stopped with an
# underflowed edge usage (GRT-0229, usage 65535 against a limit of 3400, run 14b). The tree's root nets carry a
# double-spacing rule, and taking such rules off is the known way out of usage underflows in repair.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# global route
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

# repair against the routed estimate
# scan_en and test_mode are released for repair_design, which passes over constant nets. With a slew margin of 20 %
# here (245 buffers against 87), the router's incremental update in the setup repair that follows stopped with an
# underflowed edge usage (GRT-0229, run 18), so the margin for the second route of the whole block is left to the ECO.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The last-gasp phase is skipped: after the main passes the router's incremental update stopped with an underflowed
# edge usage (GRT-0229 at one vertical edge in the IFFT, run 18, twice with different slew repairs before it).
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing -spef_file $build_dir/7_global_route.spef
write_db $build_dir/7_global_route.odb
