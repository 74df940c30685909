# npd_tile functional mode

# Clock
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test off
# Hold test mode off, as the top does in func mode
set_case_analysis 0 [get_ports test_mode]

# Scan off
# The place-and-route flow sets npd_scan_free to leave scan_en free, so
# that shift paths through the scan muxes get hold repair in the same pass.
if {![info exists ::npd_scan_free] || !$::npd_scan_free} {
    # Hold scan shift off, which also keeps the clock gates' test enable low
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# A neighbor output sees 10 um of channel wire (about 2 fF) and the
# neighbor's input buffer (under 1 fF); 5 fF leaves margin.
# The tile's timing views are written without the outside driver, which
# write_timing_model would count into every arc from the clock pin.
if {![info exists ::npd_view] || !$::npd_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The bitmap and the scan outputs drive the unbuffered over-array wire to
# the strip (up to 300 um of M7), so they are loaded with that wire.
set_load 60 [get_ports {rmap_bits[*] scan_out[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Neighbor interface
# The period is split along the path: 300 ps from the sender's flop to its
# pin, 100 ps for the 10 um channel and the 25 ps inter-tile skew, and the
# remaining 543 ps from the receiver's pin to its flop, which leaves the
# receiver room for the hold delay its flops need at FF.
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
set sender_budget 300
set channel_budget 100
set_input_delay {*}$outside -max [expr {$sender_budget + $channel_budget}] $neighbor_inputs
set_output_delay {*}$outside -max [expr {$period - $sender_budget}] $neighbor_outputs

# The sender covers the 25 ps inter-tile skew. Its pin holds the old value
# until 25 ps after its mean clock arrival, so a neighbor whose clock leads
# by the skew still sees the change no earlier than its own mean arrival,
# and the receiver's minimum input delay is 0. The sender's output flop
# sits at its pin and has about 37 ps of hold slack at FF with no delay
# added, while the receiver's flops already need hold delay for the tile's
# own clock skew.
set inter_tile_skew 25
set_output_delay {*}$outside -min [expr {-$inter_tile_skew}] $neighbor_outputs
set_input_delay {*}$outside -min 0 $neighbor_inputs

# Column bundle from the top
# The strip's flop and up to 270 um of unbuffered wire take half the period,
# 471.5 ps. A row-3 tile sees almost no wire, so the minimum is -25 ps and
# the tile places its own hold delay.
set column_inputs [get_ports {
    rst_n dist_data[*] dist_load[*] dist_start
    wgt_we wgt_addr[*] wgt_data[*] rmap_sel
}]
set column_budget [expr {$period * 0.5}]
set_input_delay {*}$outside -max $column_budget $column_inputs
set_input_delay {*}$outside -min [expr {-$inter_tile_skew}] $column_inputs
set_output_delay {*}$outside -max $column_budget [get_ports {rmap_bits[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rmap_bits[*]}]

# Scan ports
# A quarter of the period, 235.75 ps, as at the top's own ports. The scan
# outputs are gated by scan_en, so they hold 0 in this mode.
set scan_budget [expr {$period * 0.25}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min [expr {-$inter_tile_skew}] $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable in the flow
# With scan_en free in the flow, its own paths would be held to the
# functional period, but it only switches while clk runs at the 10 ns
# shift period, so they get ten cycles for setup and keep their hold check.
if {[info exists ::npd_scan_free] && $::npd_scan_free} {
    # Let scan_en settle within one shift period
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # Keep its hold check at the launching edge
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}
