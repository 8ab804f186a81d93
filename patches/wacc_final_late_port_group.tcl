# Second patch of the final revision's fixed top database, after patches/wacc_final_clock_leaf.tcl,
# for the port skew that sign-off then read at SS: 50.023 ps against the specification's 50 ps,
# on u_output_queue.tile_data[180] at 596.8 ps against the port registers' mean of 546.8 ps
# (1 of 2,911 port registers over). That register and nine beside it hang on
# clock_fix_0_net19534, which a BUFx4f_ASAP7_75t_L (clock_fix_019540) drives from
# clknet_leaf_33_clock_head_merge_net14509. The patch swaps that buffer for its SLVT twin,
# BUFx4f_ASAP7_75t_SL, of the same outline and pins, so nothing is placed or routed again. In
# OpenSTA on sign-off's SS extraction the ten clock pins came 7.4 ps earlier (642.7 to 635.3 ps
# at tile_data[180]), and the next port registers stood 3.3 ps below the group (tile_data[147]);
# the ten registers' setup slack at SS is at least 83 ps.
# It is not part of the build or of CI. It reads build/final/wacc/5_3_eco.odb, keeps it as
# build/final/wacc/5_3_eco_patch1.odb and writes the patched database in its place.
# Run from the checkout root:
#   LEVEL=wacc THREADS=4 BUILD_ROOT=build/final REVISION=final openroad -exit patches/wacc_final_late_port_group.tcl
source flow/open.tcl

set buffer_name clock_fix_019540
set new_master BUFx4f_ASAP7_75t_SL
file copy -force $build/5_3_eco.odb $build/5_3_eco_patch1.odb
read_db $build/5_3_eco_patch1.odb
set db [ord::get_db]
set block [ord::get_db_block]
set inst [$block findInst $buffer_name]
if {$inst eq "NULL"} { error "no cell $buffer_name" }
set old [$inst getMaster]
set new [$db findMaster $new_master]
if {$new eq "NULL"} { error "no master $new_master" }
if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
  error "[$old getName] and $new_master differ in outline"
}
foreach mterm [$old getMTerms] {
  set twin [$new findMTerm [$mterm getName]]
  if {$twin eq "NULL"} { error "$new_master has no pin [$mterm getName]" }
  set a [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set b [lmap box [[lindex [$twin getMPins] 0] getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  if {$a ne $b} { error "pin [$mterm getName] differs between [$old getName] and $new_master" }
}
if {![$inst swapMaster $new]} { error "swapMaster failed on $buffer_name" }
puts "patch: $buffer_name from [$old getName] to $new_master"
write_db $build/5_3_eco.odb
puts "patch: written $build/5_3_eco.odb"
