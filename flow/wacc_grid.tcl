# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The drop analysis feeds each slice's current in at its midline, so an M6 pair straddles it, with
# the ground strap below and the supply strap above.
set slice_midline [expr {($slices_bottom + $slices_top) / 2.0}]
set m6_pair [expr {$m6_strap_width + $upper_strap_spacing}]
set m6_offset [expr {fmod($slice_midline - $core_y - $m6_pair / 2.0, $upper_strap_pitch)}]

# cell rails and M5 straps in the strips, M6 and M7 over the whole block; the M7 straps are the pins
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Slices take the M6 straps on their own M5 straps. A narrow halo lets the strip straps reach the
# rails of the first row beyond each slice, which a 1 um halo left without vias over the slice's width.
define_pdn_grid -name slices -macro -cells wacc_slice -halo [lrepeat 4 $slice_grid_halo] -grid_over_boundary
add_pdn_connect -grid slices -layers {M5 M6}

# tile buffer macros take M5 straps at half the strip pitch on their M4 supply bars
define_pdn_grid -name tile_rams -macro -cells fakeregfile_128x64 -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid tile_rams -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $tile_strap_pitch -offset [expr {$tile_strap_pitch / 2.0}]
add_pdn_connect -grid tile_rams -layers {M4 M5}
add_pdn_connect -grid tile_rams -layers {M5 M6}

pdngen
