# Views and corners of the layout stages
set platform $::env(PLATFORM_DIR)
set macro_names $::env(MACRO_NAMES)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VT) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}

# Timing views
# The macros have a typical view only, which both corners load.
set lib_corners {slow fast}
if {[info exists ::env(LIB_CORNERS)] && $::env(LIB_CORNERS) ne ""} {
  set lib_corners $::env(LIB_CORNERS)
}
define_corners {*}$lib_corners
set kit_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $lib_corners {
  if {![dict exists {slow SS fast FF} $corner]} {
    error "LIB_CORNERS names '$corner'; the corners are slow and fast"
  }
  set kit_corner [dict get {slow SS fast FF} $corner]
  foreach vt $::env(LAYOUT_VT) {
    dict for {group release} $kit_releases {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_${release}.lib*]
    }
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Cells, layers and wire estimates
# Clock wires are estimated on M5, where the tree runs, not by the platform's mean
# over all layers.
proc layout_settings {} {
  set_dont_use $::env(LAYOUT_DONT_USE)
  unset_dont_use $::env(HOLD_CELLS)
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc write_stage {stage} {
  file mkdir $::env(BUILD_DIR)/$stage
  write_db $::env(BUILD_DIR)/$stage/$::env(DESIGN_TOP).odb
  write_def $::env(BUILD_DIR)/$stage/$::env(DESIGN_TOP).def
}
