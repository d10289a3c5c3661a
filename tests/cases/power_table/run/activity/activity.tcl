set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(pclk)" {4e+08 0.5}
set "::so::activity(u_buffer.g_macro\[0\].u_ram.u_macro.ce_in)" {2e+08 0.25}
set "::so::activity(u_buffer.g_macro\[0\].u_ram.u_macro.clk)" {1.8e+09 0.45}
set "::so::activity(u_gate_buffer.u_cell.CLK)" {2e+09 0.5}
set "::so::activity(u_gate_buffer.u_cell.ENA)" {500000 0.9}
set "::so::activity(u_gate_buffer.u_cell.GCLK)" {1.8e+09 0.45}
set "::so::activity(u_despread.clockgate\$_2.CLK)" {4e+08 0.1}
set "::so::activity(u_despread.clockgate\$_2.ENA)" {493937 0.05}
set "::so::activity(u_despread.clockgate\$_2.GCLK)" {2e+08 0.05}
set "::so::activity(u_lane\[0\].u_unit.u_store.u_low.u_macro.rclk)" {1e+09 0.25}
set "::so::activity(u_lane\[0\].u_unit.u_store.u_low.u_macro.ren_in)" {4.6e+06 0.3}
set "::so::activity(u_lane\[0\].u_unit.u_store.u_low.u_macro.wclk)" {1e+09 0.25}
set "::so::activity(u_lane\[0\].u_unit.u_store.u_low.u_macro.wen_in)" {6.9e+06 0.2}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
