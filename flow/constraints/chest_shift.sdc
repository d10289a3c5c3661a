# Scan shift mode, both clocks at 100 MHz and in phase (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The tester holds both high for the whole shift, so the resets come straight from
# their pins and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] chest_common.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Core-side ports, scan data and the core reset
# Every scan port is on a clk register. A chain that began or ended on APB registers
# would need its scan ports moved to the APB list.
set core_inputs [get_ports {rst_n s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready scan_in*}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid scan_out*}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB-side ports and the APB reset
set apb_inputs [get_ports {presetn psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_clock -max 3000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 3000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Crossings from pclk to clk
# We drop hold from pclk at the D pins of the core flops alone, because they capture
# nothing while scan_en is high and the check would only pad them against the core
# tree's insertion delay. Every scan path between the clocks (such as the hop from
# scan_lockup_1) stays timed for hold, and setup stays timed at the shift period.
set core_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks pclk] -to $core_data_pins
