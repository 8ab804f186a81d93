source flow/open.tcl
open_checkpoint 2_2_scan
set_dont_use $dont_use

# the level's own placement procedures, where it has any
if {[file exists flow/${level}_place.tcl]} {
  source flow/${level}_place.tcl
}

# rough placement to stitch the chains by
global_placement -skip_nesterov_place -density $place_density
source flow/scan_stitch.tcl

buffer_ports -buffer_cell $buffer_cell
if {[llength [info procs anchor_tile_control]]} {
  set anchored [anchor_tile_control]
}
global_placement -timing_driven -density $place_density
if {[info exists anchored]} {
  release_tile_control $anchored
}

global_connect
estimate_parasitics -placement
report_design_area
report_tns
report_wns
save_checkpoint 3_1_place_gp
