# npd_top functional mode

# Clocks
# clk and cfg_clk are asynchronous. The only paths between them are the
# crossings in npd_reg_port, bounded below.
set period 943
set cfg_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays get 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test off
# Reset the registers from the synchronizers' outputs, not from the reset pins
set_case_analysis 0 [get_ports test_mode]

# Scan off
# The place-and-route flow sets npd_scan_free to leave scan_en free, so
# that shift paths through the scan muxes get hold repair in the same pass.
if {![info exists ::npd_scan_free] || !$::npd_scan_free} {
    # Hold scan shift off, which also keeps the clock gates' test enable low
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival cfg_clk]

# Syndrome stream (west)
set_input_delay {*}$core_clock -max 470 [get_ports {syn_valid syn_first syn_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {syn_valid syn_first syn_data[*]}]
set_output_delay {*}$core_clock -max 470 [get_ports syn_ready]
set_output_delay {*}$core_clock -min 0 [get_ports syn_ready]

# Residual stream (east)
set_input_delay {*}$core_clock -max 420 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 380 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_valid res_data[*]}]

# Register port (south), half of cfg_clk's period on each side
set_input_delay {*}$port_clock -max 5000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$port_clock -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$port_clock -max 5000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$port_clock -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Resets, scan and test (south), a quarter of their clock's period
set quarter [expr {$period * 0.25}]
set cfg_quarter [expr {$cfg_period * 0.25}]
# The last scan chain (83) holds the register port's cfg_clk flops, so its
# ports count from cfg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 83} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $quarter [get_ports [concat rst_n scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_clock -min 0 [get_ports [concat rst_n scan_en test_mode $core_scan_in]]
set_input_delay {*}$port_clock -max $cfg_quarter [get_ports {cfg_rst_n scan_in[83]}]
set_input_delay {*}$port_clock -min 0 [get_ports {cfg_rst_n scan_in[83]}]
set_output_delay {*}$core_clock -max $quarter [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_output_delay {*}$port_clock -max $cfg_quarter [get_ports {scan_out[83]}]
set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[83]}]
# With scan_en held at 0, no flop samples a scan input: the scan_in ports
# reach only the SI pins of scan flops whose SE comes from scan_en, which
# the scan chain tracer of make scan-shift proves on the final netlists
# ("scan inputs reach only scan inputs"). Shift mode times these paths at
# its own period. The place-and-route flow keeps the setup check, since it
# leaves scan_en free, and every mode keeps the hold check.
if {![info exists ::npd_scan_free] || !$::npd_scan_free} {
    # No setup check from the scan inputs in func: nothing samples them
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Asynchronous resets
# rst_n and cfg_rst_n may change at any time. Each enters a two-flop
# synchronizer in its own domain, so only a bound of about one period of
# that domain is kept, and no hold check. The input delay counts from the
# reference register's clock arrival, which -ignore_clock_latency leaves
# in the data arrival, so the bound on rst_n is one clk period past that
# arrival. A session with several corners takes the latest of them.
if {[catch {mean_clock_arrival clk} reset_reference]} {
    set reset_reference 0.0
    foreach corner {ss tt ff} {
        if {![catch {mean_clock_arrival clk $corner} arrival]} {
            set reset_reference [expr {max($reset_reference, $arrival)}]
        }
    }
}
set_max_delay -ignore_clock_latency [expr {$period + $reset_reference}] -from [get_ports rst_n]
# Bound cfg_rst_n by one cfg_clk period, which is long against its arrival
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
# Shift mode times both resets as ordinary inputs, with a hold check. The
# place-and-route flow keeps that check here too, so that hold repair
# covers them. Sign-off drops it in func.
if {![info exists ::npd_scan_free] || !$::npd_scan_free} {
    # No hold check from rst_n, which is asynchronous at the pin
    set_false_path -hold -from [get_ports rst_n]
    # No hold check from cfg_rst_n, which is asynchronous at the pin
    set_false_path -hold -from [get_ports cfg_rst_n]
}

# Register port crossings
# Each crossing ends in a two-flop synchronizer or in a register whose
# source was held since before the synchronized request or acknowledge
# that enables it. The bound is one period of the capturing clock, and
# hold is not checked across the asynchronous boundary.
set request_sync [get_cells {u_reg_port/u_request_sync/first_stage*}]
set held_registers [get_cells {u_reg_port/held_*}]
set access_registers [get_cells {u_reg_port/access_write* u_reg_port/access_address* u_reg_port/access_data*}]
set core_reset_sync [get_cells {u_reg_port/u_core_reset_sync/first_stage*}]
set ack_sync [get_cells {u_reg_port/u_ack_sync/first_stage*}]
set read_result [get_cells {u_reg_port/core_rdata*}]
set read_capture [get_cells {u_reg_port/cfg_rdata*}]

# Bound the request into the first stage of its clk synchronizer by one clk period
set_max_delay -ignore_clock_latency $period -from [get_clocks cfg_clk] -to $request_sync
# No hold check on the request, which is asynchronous to clk
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync
# Bound the held write flag, address and data by one clk period. They are
# stable from before the request is synchronized until the acknowledge returns.
set_max_delay -ignore_clock_latency $period -from $held_registers -to $access_registers
# No hold check on the held write flag, address and data
set_false_path -hold -from $held_registers -to $access_registers
# Bound the core reset into the first stage of its cfg_clk synchronizer by one cfg_clk period
set_max_delay -ignore_clock_latency $cfg_period -from [get_clocks clk] -to $core_reset_sync
# No hold check on the core reset, which is asynchronous to cfg_clk
set_false_path -hold -from [get_clocks clk] -to $core_reset_sync
# Bound the acknowledge into the first stage of its cfg_clk synchronizer by one cfg_clk period
set_max_delay -ignore_clock_latency $cfg_period -from [get_clocks clk] -to $ack_sync
# No hold check on the acknowledge, which is asynchronous to cfg_clk
set_false_path -hold -from [get_clocks clk] -to $ack_sync
# Bound the read data by one cfg_clk period. It is held from the access
# until after the acknowledge is synchronized.
set_max_delay -ignore_clock_latency $cfg_period -from $read_result -to $read_capture
# No hold check on the read data
set_false_path -hold -from $read_result -to $read_capture

# Scan enable in the flow
# With scan_en free in the flow, its own paths would be held to the
# functional period, but it only switches while clk runs at the 10 ns
# shift period, so they get ten cycles for setup and keep their hold check.
if {[info exists ::npd_scan_free] && $::npd_scan_free} {
    # Let scan_en settle within one shift period
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # Keep its hold check at the launching edge
    set_multicycle_path -hold 9 -from [get_ports scan_en]
    # Leave its paths into the register port's cfg_clk clock gates to
    # shift mode, which times them at 10 ns
    set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
}
