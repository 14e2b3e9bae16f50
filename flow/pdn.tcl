source [file join [file dirname [info script]] common.tcl]

set_thread_count $threads
read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M6 is kept sparse because it carries the signals across the memories.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 pair lies midway between two M8 pairs. At an offset of 2.7 um it lay 6 nm from the M6 pads of every other
# VDD stack from M5 to M8, and those stacks were left out (runs 5 and 6).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 7.02
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.48 -pitch 10.8 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 0.64 -spacing 0.64 -pitch 21.6 -offset 5.4

# M6 and M8 run the same way, so the mesh lands on the M5 straps.
# The default via arrays above M6 break the cut spacing of the rule deck, so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.1 0.1}

# memories
# Their supply pins are M4 bars, which the M5 straps of the core grid cross.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# The best banks draw 2.8 mW each on 14.6 x 6 um, and only three core M5 straps cross their bars. Their own M6, M7
# and M8 straps stack every crossing of those straps up to the M9 mesh, which keeps the core's M5 straps whole. With
# three stacks alone the banks read 5.50 % (VDD) and 2.57 % (VSS) in runs 5 and 6.
define_pdn_grid -name best_banks -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid best_banks -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.2
add_pdn_stripe -grid best_banks -layer M7 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid best_banks -layer M8 -width 0.48 -spacing 0.48 -pitch 1.92 -offset 0.3
add_pdn_connect -grid best_banks -layers {M4 M5}
add_pdn_connect -grid best_banks -layers {M5 M6} -cut_pitch {0.08 0.08}
add_pdn_connect -grid best_banks -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid best_banks -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid best_banks -layers {M8 M9} -cut_pitch {0.1 0.1}

pdngen

# The routing obstructions of the memory columns are set at the start of global routing (global_route.tcl),
# since no stage before it reads them.

write_db $build_dir/3_pdn.odb
