# npd_tile scan shift mode

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Shift, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, as the top does in shift
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads, as in func mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The bitmap and the scan outputs drive the over-array wire to the strip
set_load 60 [get_ports {rmap_bits[*] scan_out[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
# A quarter of the 10 ns period, 2.5 ns, in both directions. The 25 ps
# inter-tile skew does not shrink with the period. As in func mode, a
# neighbor output covers it by holding its pin 25 ps past the mean arrival,
# so neighbor inputs have a minimum of 0, and every other input has -25 ps.
set budget [expr {$period * 0.25}]
set inter_tile_skew 25
set neighbor_inputs [get_ports {
    north_event_in[*] north_claim_in[*] north_claim_parity_in
    south_event_in[*] south_state_in[*]
    east_event_in[*] east_state_in[*]
    west_event_in[*] west_claim_in[*] west_claim_parity_in
}]
set neighbor_outputs [get_ports {
    north_event_out[*] north_state_out[*]
    south_event_out[*] south_claim_out[*] south_claim_parity_out
    east_event_out[*] east_claim_out[*] east_claim_parity_out
    west_event_out[*] west_state_out[*]
}]
set column_inputs [get_ports {
    rst_n dist_data[*] dist_load[*] dist_start
    wgt_we wgt_addr[*] wgt_data[*] rmap_sel
    scan_en test_mode scan_in[*]
}]
set column_outputs [get_ports {rmap_bits[*] scan_out[*]}]
set_input_delay {*}$outside -max $budget [concat $neighbor_inputs $column_inputs]
set_input_delay {*}$outside -min 0 $neighbor_inputs
set_input_delay {*}$outside -min [expr {-$inter_tile_skew}] $column_inputs
set_output_delay {*}$outside -max $budget [concat $neighbor_outputs $column_outputs]
set_output_delay {*}$outside -min [expr {-$inter_tile_skew}] $neighbor_outputs
set_output_delay {*}$outside -min 0 $column_outputs
