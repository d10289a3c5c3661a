# Functional mode of both speed grades (ps, fF)
#
# A grade's file sets core_period_ps and sources this one. Everything that follows the
# core clock is derived from that one figure: the clock, the port budgets, the scan
# ports' bound and the one-period bounds of the resets and crossings.

if {![info exists core_period_ps]} {
  error "func_mode.sdc: set core_period_ps in the grade's file before sourcing this one"
}

# Port budgets as shares of the core period
# The receive FFT and the report engine close at the same core period, so each edge
# keeps the share of the cycle that the 1.41 GHz grade gives it (320 and 285 of 709
# ps), rounded up to a whole picosecond, which the shares' lower bounds need: 320 and
# 285 ps at 709 ps, 301 and 268 ps at 666 ps.
set west_budget_ps [expr {int(ceil($core_period_ps * 0.4513))}]
set east_budget_ps [expr {int(ceil($core_period_ps * 0.4019))}]
# The scan ports take half a core period, rounded down.
set scan_budget_ps [expr {$core_period_ps / 2}]

# Clocks
create_clock -name clk -period $core_period_ps [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The SoC ties both low outside test, so the reset synchronizers are in the path and
# every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] chest_common.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# West edge: receive FFT
set west_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max $west_budget_ps $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max $west_budget_ps [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# East edge: beamforming-report engine
set east_outputs [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_clock -max $east_budget_ps [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max $east_budget_ps $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# North edge: APB and the done interrupt
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# North edge: scan data
# The scan ports get half a core period as a bound, because their pins are still
# timed in this mode although the chains carry nothing.
set_input_delay {*}$core_clock -max $scan_budget_ps [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget_ps [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Resets
# rst_n and presetn are asynchronous and enter their own three-stage synchronizers.
# We bound the wire to the first stage by one core period and drop hold, which has
# no meaning for a pin with no clock. The zero input delay only gives the timer a
# startpoint, and set_max_delay replaces its clock's requirement.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
set_max_delay $core_period_ps -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Start and done cross as four-phase handshakes, and their data is held stable for
# the whole handshake. We bound each crossing path by one core period to keep the
# data ahead of its synchronized request, and drop hold, which no edge pair of
# asynchronous clocks defines.
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
