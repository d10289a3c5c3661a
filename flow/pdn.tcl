# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cut pitches
# Every M6-M7 connection takes a coarser cut pitch, because the default via arrays
# put cuts 34 nm apart where the rules want 45.
set m6_m7_cuts {0.34 0.08}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cuts

# Corner-turn macros
# M6 straps cross the macro columns at twice the core pitch to leave most M6 tracks
# there to the lane buses.
define_pdn_grid -name corner_turn -macro -cells fakeram_256x128 -halo 1.08 -voltage_domains CORE
add_pdn_stripe -grid corner_turn -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid corner_turn -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid corner_turn -layers {M4 M5}
add_pdn_connect -grid corner_turn -layers {M5 M6}
add_pdn_connect -grid corner_turn -layers {M6 M7} -cut_pitch $m6_m7_cuts

# Lane stores
define_pdn_grid -name lane_store -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo 1.08 -voltage_domains CORE
add_pdn_stripe -grid lane_store -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid lane_store -layers {M4 M5}
add_pdn_connect -grid lane_store -layers {M5 M6}

pdngen
