source flow/open.tcl
source flow/routing.tcl
open_corners 5_3_eco
set block [ord::get_db_block]

proc count_markers {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set markers [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
  return $markers
}

# The router's own checker, run alone, marks the edges of its tiles on a clean route too, so the
# fill is held to the count from before it.
set markers_before [count_markers $build/final_drc_before_fill.rpt]

# Fill takes decaps where they fit and plain fillers in the gaps left, of each flavour, since the
# placer matches each gap's threshold-voltage implant to its neighbours'.
set fill_masters {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
check_placement
global_connect

# the database and DEF are written before extraction, which drops the router's patches
save_checkpoint final
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

set markers [count_markers $build/final_drc.rpt]

# extracted parasitics, and the report from a session that reads them before the constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
report_extracted final $build/final.spef
set summary [open $build/final_report.txt a]
puts $summary "router checker markers: $markers_before before fill, $markers after"
close $summary
if {$markers > $markers_before} {
  error "fill added [expr {$markers - $markers_before}] routing markers, listed in $build/final_drc.rpt"
}
