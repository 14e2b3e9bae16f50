# clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# functional mode
# Scan shift and the reset synchronizer bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_64x28}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y \
    [get_ports {sc_valid sc_data[*] sc_occasion sc_polarization sc_repeat[*] sc_beam[*]}]
set_load 3 [get_ports sc_ready]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports rpt_ready]
set_load 10 [get_ports {rpt_valid rpt_data[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {ring_in_valid ring_in_data[*]}]
set_load 5 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set sc_inputs [get_ports {sc_valid sc_data[*] sc_occasion sc_polarization sc_repeat[*] sc_beam[*]}]
set_input_delay {*}$core -max 400 $sc_inputs
set_input_delay {*}$core -min 0 $sc_inputs
set_output_delay {*}$core -max 400 [get_ports sc_ready]
set_output_delay {*}$core -min 0 [get_ports sc_ready]

set_input_delay {*}$core -max 550 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 550 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data[*]}]

set_input_delay {*}$ring -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# clock domain crossings
# Requests and acknowledges pass prach_sync, and held data is sampled no earlier than two receiving edges after its
# synchronized request, so each crossing is bounded to one clk period and carries no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# Each reset is asserted asynchronously and released through its synchronizer, so only its delay to the
# synchronizer flip-flops is bounded, to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# sc_ready, rpt_valid and ring_out_valid are ANDed with the synchronizer output, which falls with the reset input.
# That assertion runs through the asynchronous set and clear arcs of the synchronizer, which the timer does not
# trace, so it takes no bound here. The outputs are timed from the synchronizer clock with their port budgets.

# scan ports
# scan_out follows the last register of its chain in functional operation too, so both scan ports keep a budget,
# the one of the port group that shares the chain's clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]
