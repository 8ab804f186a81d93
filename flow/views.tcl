source flow/open.tcl
set ::env(VIEWS) 1
open_checkpoint $::env(VIEW_SOURCE)
estimate_parasitics -placement

# Once the slice has its tree, the views carry its clock pin's real load and insertion delay,
# which the top's tree is balanced to. Views of the placed slice have an ideal clock.
if {[string match {[4-9]_*} $::env(VIEW_SOURCE)] || $::env(VIEW_SOURCE) eq "final"} {
  set_propagated_clock [all_clocks]
}

# abstract for the top, and a timing model of this corner
file mkdir $build/views_early
set corner $::env(CORNER)
write_timing_model -library_name ${level}_$corner $build/views_early/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views_early/$level.lef
}
