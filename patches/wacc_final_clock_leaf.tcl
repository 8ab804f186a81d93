# Patch of the final revision's fixed top database (build/final/wacc/5_3_eco.odb) for the one clock
# leaf that sign-off found over the 60 ps clock slew limit at TT in make-signoff-final-1 (run at
# commit b86ccb0): u_output_queue.skid_data[171] and [174] read 84.0 ps at TT. Their leaf,
# clknet_leaf_6_clock_head_merge_net14509, has its buffer at (286.2, 213.7) um among 14 of its
# registers; these two stand 13 um west of it (273.3, 212.4), and two clock_fix buffers 21 um
# north-west, so the two registers hang on the far end of the leaf's wire. It is not part of the
# build or of CI. It reads build/final/wacc/5_3_eco.odb, keeps the original as
# build/final/wacc/5_3_eco_unpatched.odb, and writes the patched, rerouted database in its place,
# so that `make signoff REVISION=final` finishes and signs off the patched database.
#
# The patch gives the leaf's registers that lie more than 8 um from its buffer a BUFx4f of their
# own beside them, legalizes only that buffer, and reroutes the leaf and the new net.
# Run from the checkout root:
#   LEVEL=wacc THREADS=7 BUILD_ROOT=build/final REVISION=final openroad -exit patches/wacc_final_clock_leaf.tcl
source flow/open.tcl
source flow/routing.tcl

set leaf_net clknet_leaf_6_clock_head_merge_net14509
set reach 8.0
file copy -force $build/5_3_eco.odb $build/5_3_eco_unpatched.odb
read_corner_libraries
read_db $build/5_3_eco_unpatched.odb
set_routing_layers -signal M2-$max_routing_layer -clock $clock_route_bottom-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set net [$block findNet $leaf_net]
if {$net eq "NULL"} { error "no net $leaf_net" }
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} { set driver $iterm }
}
lassign [$driver getAvgXY] ok driver_x driver_y
set far {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match *DFF* [$inst getName]]} { continue }
  lassign [$iterm getAvgXY] ok x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $units} {
    lappend far [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    puts [format "patch: %s at (%.1f, %.1f)" [$inst getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}
if {[llength $far] == 0} { error "no register of $leaf_net lies farther than $reach um from its buffer" }
set x [expr {$sum_x / [llength $far] / $units}]
set y [expr {$sum_y / [llength $far] / $units}]

global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $leaf_net -load_pins $far -location [list $x $y] \
  -buffer_name clock_patch -net_name clock_patch_net
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
if {[llength $added] != 1} { error "insert_buffer added [llength $added] cells" }
set buffer [lindex $added 0]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $buffer} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [$buffer getLocation] bx by
puts [format "patch: %s (%s) legalized at (%.2f, %.2f) for %d registers" [$buffer getName] \
  [[$buffer getMaster] getName] [expr {$bx / double($units)}] [expr {$by / double($units)}] [llength $far]]
check_placement

set touched {}
foreach iterm [$buffer getITerms] {
  set n [$iterm getNet]
  if {$n ne "NULL" && ![$n isSpecial]} { lappend touched $n }
}
foreach n $touched {
  set wire [$n getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "patch: nets to reroute: [lmap n $touched {$n getName}]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/5_3_eco_patch_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "patch: detailed routing ends with $violations violations"
}
global_connect
write_db $build/5_3_eco.odb
puts "patch: written $build/5_3_eco.odb, 0 router violations"
