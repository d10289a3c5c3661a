# Pins
# The SoC abuts and routes to the block's pins, so every signal pin stands where
# the hand-off LEF has it. pin_table.tcl lists them; scripts/pin_table.py writes it
# from views/chest.lef. Every signal port must also have a planned side: the input
# stream, clk and rst_n west, the output stream east, and APB, test and scan north.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_name $port] }
  return $names
}
set west_pins [port_names {clk rst_n s_axis_*}]
set east_pins [port_names {m_axis_*}]
set north_pins [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq test_mode scan_en scan_in* scan_out*}]
set signal_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}
set sided [llength [concat $west_pins $east_pins $north_pins]]
if {$sided != [llength $signal_ports]} {
  error "pin sides name $sided of [llength $signal_ports] signal ports"
}

source [file join [file dirname [info script]] pin_table.tcl]
set table_names {}
foreach entry $pin_table {
  lappend table_names [lindex $entry 0]
}
set missing {}
foreach name $signal_ports {
  if {[lsearch -exact $table_names $name] < 0} { lappend missing $name }
}
set extra {}
foreach name $table_names {
  if {[lsearch -exact $signal_ports $name] < 0} { lappend extra $name }
}
if {[llength $missing] || [llength $extra]} {
  error "pin table: ports without an entry: $missing; entries without a port: $extra"
}
foreach entry $pin_table {
  lassign $entry name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
