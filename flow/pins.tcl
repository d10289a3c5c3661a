# Pin sides
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_name $port] }
  return $names
}
set west_pins [port_names {clk rst_n s_axis_*}]
set east_pins [port_names {m_axis_*}]
set north_pins [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq test_mode scan_en scan_in* scan_out*}]
set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
set sided [llength [concat $west_pins $east_pins $north_pins]]
if {$sided != $signal_ports} {
  error "pin sides name $sided of $signal_ports signal ports"
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
