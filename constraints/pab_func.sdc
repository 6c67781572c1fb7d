# pab functional mode, times in ps and loads in fF

# Clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode
# Scan shift is off, so every scan flop captures D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass of the reset synchronizers is off, so the internal resets come from the synchronizers.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they take twice the usual cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# Pilot capture link and lock status
set pilot_inputs [get_ports {pilot_valid pilot_data[*] pilot_stream[*] lock_status[*]}]
set_input_delay {*}$core_outside -max 355 $pilot_inputs
set_input_delay {*}$core_outside -min 0 $pilot_inputs
set_output_delay {*}$core_outside -max 355 [get_ports pilot_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pilot_ready]

# Results and interrupt
set result_outputs [get_ports {result_valid result_data[*] irq}]
set_output_delay {*}$core_outside -max 400 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Pass-through bus
set_input_delay {*}$core_outside -max 445 [get_ports pass_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports pass_in[*]]
set_output_delay {*}$core_outside -max 445 [get_ports pass_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports pass_out[*]]

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets and scan ports
# Both resets are asserted asynchronously and enter only their own synchronizer, so the port has no clock and the wire gets one core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# A reset port is sampled by a synchronizer, which has no hold requirement against an asynchronous edge.
set_false_path -hold -from [get_ports {core_rst_n presetn}]
# scan_in reaches only SI pins, which scan_en = 0 ignores, so it is a static input here and gets the bound of an asynchronous one.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports scan_in[*]]
# Static in this mode, so there is no hold requirement on scan_in.
set_false_path -hold -from [get_ports scan_in[*]]
# scan_out carries the last flop of a chain, which nothing outside samples in this mode, so it gets the bound of an asynchronous output.
set_max_delay 888.8 -ignore_clock_latency -to [get_ports scan_out[*]]
# Nothing samples scan_out in this mode, so there is no hold requirement on it.
set_false_path -hold -to [get_ports scan_out[*]]

# Crossings between pclk and core_clk
# The clocks are asynchronous. An APB request and the core reset state enter core_clk through three-stage synchronizers and the request's address and data are held stable while it is high, so the wire gets one core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Likewise the acknowledge and the core reset state enter pclk through synchronizers, and read data are held stable while the acknowledge is high.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# An asynchronous crossing has no hold relation, and the synchronizer or the handshake covers it.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Likewise no hold relation from core_clk to pclk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
