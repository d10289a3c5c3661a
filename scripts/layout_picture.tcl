# Small picture of the final layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VT) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Supplies, fill and M5 and above are hidden, because at this size their straps
# and long wires cover the floorplan.
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {double([$die dy]) / [$block getDefUnits] / $::env(PICTURE_HEIGHT)}]
set hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: $::env(PICTURE_PNG) was not written"
}
puts [format "picture: %s, %.3f um a pixel" $::env(PICTURE_PNG) $resolution]
