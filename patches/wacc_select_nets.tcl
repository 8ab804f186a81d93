# Patch of the base top's fixed database (build/wacc/5_3_eco.odb) for the two merge select nets
# that sign-off found over the 320 ps slew limit at SS in make-signoff-5 (run at commit b86ccb0):
# net14603 (59 loads) and net20175 (103 loads). It is not part of the build or of CI. It reads
# build/wacc/5_3_eco.odb and its extraction, writes the original to
# build/wacc/5_3_eco_unpatched.odb and the patched, rerouted database in its place, so that
# `make signoff` finishes and signs off the patched database.
#
# The fix stage leaves nets of more than 32 loads to repair_design (flow/wacc_eco.tcl), which
# reads no extraction there (EST-0027): it found the same slew miss in each of its rounds and
# put one more BUFx16f in series ahead of net20175's driver each time, four in a row 0.27 um apart,
# about 30 ps each. net14603's driver, a buffer from global routing, stands 28 um south of its loads
# in the channel between two slices, since the fix stage legalizes nothing in the merge's channel.
# The far loads of both nets read 0.39 and 0.43 ns at SS, and the select path into
# u_merge.tile_data[484] missed setup by 62.2 ps.
#
# The patch removes the single-load buffers stacked ahead of each net's driver, moves each driver
# to the centroid of its loads, legalizes only the moved cells, and reroutes the nets touched.
# Run from the checkout root:  LEVEL=wacc THREADS=7 openroad -exit patches/wacc_select_nets.tcl
source flow/open.tcl
source flow/routing.tcl

set patch_nets {net14603 net20175}
file copy -force $build/5_3_eco.odb $build/5_3_eco_unpatched.odb
read_corner_libraries
read_db $build/5_3_eco_unpatched.odb
set_routing_layers -signal M2-$max_routing_layer -clock $clock_route_bottom-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}
proc input_iterm {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} { error "[$inst getName] is not a buffer" }
  return [lindex $inputs 0]
}
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$net getName] has no driver"
}
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

global_route -start_incremental
set touched [dict create]
set moved {}
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  set drv [[driver $net] getInst]
  if {![is_buffer $drv]} { error "$name is not driven by a buffer" }
  # single-load buffers within 1 um ahead of the driver
  while 1 {
    set in_net [[input_iterm $drv] getNet]
    set up [[driver $in_net] getInst]
    lassign [$drv getLocation] x0 y0
    lassign [$up getLocation] x1 y1
    if {[llength [loads $in_net]] != 1 || ![is_buffer $up] || abs($x1 - $x0) + abs($y1 - $y0) > $units} {
      break
    }
    set up_in [[input_iterm $up] getNet]
    puts "patch: $name: removing [$up getName] ([[$up getMaster] getName]) ahead of [$drv getName]"
    set load [input_iterm $drv]
    $load disconnect
    $load connect $up_in
    odb::dbInst_destroy $up
    odb::dbNet_destroy $in_net
  }
  dict set touched [[[input_iterm $drv] getNet] getName] 1
  dict set touched $name 1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [loads $net] {
    lassign [$load getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  lassign [$drv getLocation] old_x old_y
  puts [format "patch: %s: driver %s from (%.2f, %.2f) to the centroid of its %d loads (%.2f, %.2f)" \
    $name [$drv getName] [expr {$old_x / double($units)}] [expr {$old_y / double($units)}] $count \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
  $drv setLocation $x $y
  lappend moved $drv
}

# only the moved drivers are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts [format "patch: %s legalized at (%.2f, %.2f)" [$inst getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
check_placement

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "patch: [dict size $touched] nets to reroute: [dict keys $touched]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/5_3_eco_patch_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "patch: detailed routing ends with $violations violations"
}
global_connect
write_db $build/5_3_eco.odb
puts "patch: written $build/5_3_eco.odb, 0 router violations"
