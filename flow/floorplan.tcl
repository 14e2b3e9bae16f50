source [file join [file dirname [info script]] common.tcl]

set_thread_count $threads
read_physical
foreach file [concat [cell_libs SS L] [cell_libs SS SL] [macro_libs]] {
    read_liberty $file
}
read_verilog $build_dir/synth/prach.v
link_design $design

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set halo 2.0
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set aspect $::env(ASPECT)
set core_margin 1.08

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# area to be placed
# Flip-flops are counted at the size of their scan twins, which replace them before placement.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# logic columns of the plan at 400 um
# Macro columns keep their own width, and the logic columns share what is left.
set plan_logic {
    ring_node 18.00
    symbol_channel 20.00
    correlation 200.56
    profile_channel 26.00
    selector 35.50
}

proc find_macro {master_name pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no instance of $master_name matches $pattern"
}

set symbol_bank_0 [find_macro fakeram_256x128 *symbol_bank_0*]
set symbol_bank_1 [find_macro fakeram_256x128 *symbol_bank_1*]
set profile_bank_0 [find_macro fakeram7_256x256 *profile_bank_0*]
set profile_bank_1 [find_macro fakeram7_256x256 *profile_bank_1*]
set best_bank_0 [find_macro fakeram7_64x28 *best_bank_0*]
set best_bank_1 [find_macro fakeram7_64x28 *best_bank_1*]
if {[llength $macros] != 6} {
    error "expected 6 memories, found [llength $macros]"
}
set symbol_width [um [[$symbol_bank_0 getMaster] getWidth]]
set profile_width [um [[$profile_bank_0 getMaster] getWidth]]
set macro_height [um [[$symbol_bank_0 getMaster] getHeight]]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# die, rows, macros and taps for one core area
proc lay_out_core {core_area} {
    global aspect core_margin site_width row_height halo macro_height plan_logic
    global symbol_width profile_width column
    global symbol_bank_0 symbol_bank_1 profile_bank_0 profile_bank_1 best_bank_0 best_bank_1

    # die height h from (aspect h - 2 m)(h - 2 m) = core area
    set m $core_margin
    set b [expr {-2.0 * $m * ($aspect + 1.0)}]
    set c [expr {4.0 * $m * $m - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
    set core_height [snap [expr {$die_height - 2.0 * $m}] $row_height]
    set core_height [expr {max($core_height, [snap [expr {$macro_height + 2.0 * $halo}] $row_height])}]
    set core_width [snap [expr {$core_area / $core_height}] $site_width]
    set die_width [expr {$core_width + 2.0 * $m}]
    set die_height [expr {$core_height + 2.0 * $m}]

    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
    source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

    # scaled logic columns
    set plan_logic_width 0.0
    dict for {name width} $plan_logic {
        set plan_logic_width [expr {$plan_logic_width + $width}]
    }
    set macro_columns [expr {2.0 * $symbol_width + 2.0 * $profile_width}]
    set scale [expr {($core_width - $macro_columns) / $plan_logic_width}]
    set x $m
    foreach {name width} [list \
        ring_node [expr {[dict get $plan_logic ring_node] * $scale}] \
        symbol_bank_0 $symbol_width \
        symbol_channel [expr {[dict get $plan_logic symbol_channel] * $scale}] \
        symbol_bank_1 $symbol_width \
        correlation [expr {[dict get $plan_logic correlation] * $scale}] \
        profile_bank_0 $profile_width \
        profile_channel [expr {[dict get $plan_logic profile_channel] * $scale}] \
        profile_bank_1 $profile_width \
        selector [expr {[dict get $plan_logic selector] * $scale}]] {
        dict set column $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }

    # memories face the channel that uses them
    set macro_y [expr {$m + [snap [expr {($core_height - $macro_height) / 2.0}] $row_height]}]
    place_macro -macro_name [$symbol_bank_0 getName] -orientation MY \
        -location [list [lindex [dict get $column symbol_bank_0] 0] $macro_y]
    place_macro -macro_name [$symbol_bank_1 getName] -orientation R0 \
        -location [list [lindex [dict get $column symbol_bank_1] 0] $macro_y]
    place_macro -macro_name [$profile_bank_0 getName] -orientation MY \
        -location [list [lindex [dict get $column profile_bank_0] 0] $macro_y]
    place_macro -macro_name [$profile_bank_1 getName] -orientation R0 \
        -location [list [lindex [dict get $column profile_bank_1] 0] $macro_y]

    # best banks flush east, one each side of the middle
    set best_width [um [[$best_bank_0 getMaster] getWidth]]
    set best_height [um [[$best_bank_0 getMaster] getHeight]]
    set best_x [expr {$m + $core_width - $best_width}]
    set middle [expr {$m + $core_height / 2.0}]
    place_macro -macro_name [$best_bank_0 getName] -orientation R0 \
        -location [list $best_x [snap [expr {$middle - $halo - $best_height}] $row_height]]
    place_macro -macro_name [$best_bank_1 getName] -orientation R0 \
        -location [list $best_x [snap [expr {$middle + $halo}] $row_height]]

    cut_rows -halo_width_x $halo -halo_width_y $halo

    # no rows in the columns of the tall memories
    # They are cut from the final layout only, so that their row ends' extra taps leave the outline as frozen.
    # The routing side of the columns is set up with the supply grid (pdn.tcl).
    set margin [expr {round($halo * [[ord::get_db_block] getDefUnits])}]
    foreach inst [expr {$::final_layout ? [list $symbol_bank_0 $symbol_bank_1 $profile_bank_0 $profile_bank_1] : {}}] {
        set box [$inst getBBox]
        cut_row_span [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
    }
    tapcell -distance 25 \
        -tapcell_master TAPCELL_ASAP7_75t_L \
        -endcap_master TAPCELL_ASAP7_75t_L

    return [list $die_width $die_height $core_width $core_height]
}

# removes the span from x_low to x_high from every row
proc cut_row_span {x_low x_high} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} {
            continue
        }
        set site [$row getSite]
        set spacing [$row getSpacing]
        set count [$row getSiteCount]
        set orient [$row getOrient]
        set name [$row getName]
        lassign [$row getOrigin] origin_x origin_y
        set left [expr {max(0, ($x_low - $origin_x) / $spacing)}]
        set first_right [expr {($x_high - $origin_x + $spacing - 1) / $spacing}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $spacing
        }
        if {$first_right < $count} {
            odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $first_right * $spacing}] $origin_y \
                $orient HORIZONTAL [expr {$count - $first_right}] $spacing
        }
    }
}

proc placed_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> size vt]} {
            set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc clear_core {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
}

# core from the area, then once more with the taps counted
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set final_layout 0
lay_out_core $core_area
set tap_area [expr {[placed_area] - $cell_area - $macro_area}]
clear_core
set derived_core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]

# the outline was frozen with the RTL, and a later RTL change keeps it
set core_area $::env(FROZEN_CORE_AREA)
puts [format "floorplan: core area %.1f um2 derived, %.1f um2 frozen" $derived_core_area $core_area]
set final_layout 1
lassign [lay_out_core $core_area] die_width die_height core_width core_height

set core_area [expr {$core_width * $core_height}]
set used [placed_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f um2 (scan flops counted), macros %.1f um2, taps %.1f um2, utilization %.2f %%" \
    $cell_area $macro_area $tap_area [expr {100.0 * $used / $core_area}]]

# pins by edge
# East-edge pins stay clear of the best banks, which block M4 there.
set m $core_margin
set middle [expr {$m + $core_height / 2.0}]
set best_height [um [[$best_bank_0 getMaster] getHeight]]
set best_low [expr {$middle - 2.0 * $halo - $best_height}]
set best_high [expr {$middle + 2.0 * $halo + $best_height}]
set die_middle [expr {$die_width / 2.0}]
lassign [dict get $column symbol_channel] channel_west channel_east
lassign [dict get $column ring_node] ring_west ring_east

proc edge_range {edge low high} {
    return [format "%s:%.3f-%.3f" $edge $low $high]
}

# the pin placer takes bit names, not bus patterns
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set_io_pin_constraint -pin_names [port_names {sc_valid sc_ready sc_data[*] sc_occasion sc_polarization sc_repeat[*] sc_beam[*]}] \
    -region [edge_range bottom $channel_west $channel_east]
set_io_pin_constraint -pin_names [port_names {rpt_valid rpt_ready rpt_data[*]}] \
    -region [edge_range right $best_high [expr {$m + $core_height}]]
set_io_pin_constraint -pin_names [port_names {ring_out_valid ring_out_data[*]}] \
    -region [edge_range right $m $best_low]
set_io_pin_constraint -pin_names [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data[*]}] -region left:*
set_io_pin_constraint -pin_names {clk rst_n scan_en test_mode} \
    -region [edge_range top [expr {$die_middle - 3.0}] [expr {$die_middle + 3.0}]]

# scan pins over their chains
# The chains are cut from the placed flip-flops, so these slices are first guesses; stitching moves the pins.
set_io_pin_constraint -pin_names {scan_in[15] scan_out[15]} -region [edge_range top $ring_west $ring_east]
set slice [expr {($m + $core_width - $ring_east) / 15.0}]
for {set chain 0} {$chain < 15} {incr chain} {
    set west [expr {$ring_east + $chain * $slice}]
    set_io_pin_constraint -pin_names "scan_in\[$chain\] scan_out\[$chain\]" \
        -region [edge_range top $west [expr {$west + $slice}]]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build_dir/2_floorplan.odb
