set corner unknown
set mode unknown
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set failures {}
set estimate 0
set figures {setup n/a TNS n/a hold n/a}

# Up to ten loaded nets of a level may lack parasitics. A SPEF of another netlist leaves thousands.
set unannotated_limit 10

proc summary {} {
  global corner mode failures figures estimate
  lassign $figures setup_label setup tns_label tns hold_label hold
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set units [expr {$setup eq "n/a" ? "" : " ps"}]
  set line "flat_timing $corner $mode: $verdict setup $setup$units TNS $tns$units hold $hold$units"
  if {$estimate} {
    append line " (estimate, no parasitics at the top)"
  }
  puts $line
  exit [expr {[llength $failures] ? 1 : 0}]
}

proc fail {reason} {
  global failures
  puts "flat_timing: FAIL ($reason)"
  lappend failures $reason
}

proc stop {reason} {
  fail $reason
  summary
}

# inputs
foreach name {CORNER MODE TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name not given"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF}} {
  stop "corner $corner, not SS or FF"
}
if {$mode ni {func shift}} {
  stop "mode $mode, not func or shift"
}
set sdc constraints/wacc.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
set top_spef $::env(TOP_SPEF)
set estimate [expr {$top_spef eq "none"}]
set inputs [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $sdc]
if {!$estimate} {
  lappend inputs $top_spef
}
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  stop "missing [join $missing {, }]"
}
set build_root build
if {[info exists ::env(BUILD_ROOT)]} {
  set build_root $::env(BUILD_ROOT)
}
set work $build_root/checks/flat_timing
set log_name $work/${corner}_$mode
file mkdir $work

# libraries of one corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend libraries $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set macro_libraries [list $kit/fakeram_256x64.lib $kit/fakeregfile_128x64.lib]
foreach library [concat $libraries $macro_libraries] {
  if {![file exists $library]} {
    stop "missing $library"
  }
  read_liberty $library
}
puts "note: fakeram_256x64 and fakeregfile_128x64 have a typical view only, read at $corner"

# netlists, linked flat
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {[catch {link_design -no_black_boxes wacc} message] || ![sta::network_is_linked]} {
  stop "link of wacc failed"
}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    stop "link: $slice is not the slice's netlist"
  }
}
puts "cells: [sta::network_leaf_instance_count] leaf instances"

# parasitics, ahead of the constraints, whose port budgets count from the register nearest the
# mean clock arrival as the parasitics give it
if {$estimate} {
  puts "note: estimate, the top's nets have no parasitics"
} else {
  read_spef $top_spef
}
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# constraints with built clock trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
puts "clock gates: [llength $gates]"

# A net counts when a leaf pin or an output port loads it: extraction leaves out nets that end
# on an unconnected output, such as the clock tree's dummy loads.
proc loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 0
    }
    set pin [sta::get_port_pin $port]
  }
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

# annotation by level
report_parasitic_annotation -report_unannotated > $log_name.annotation
set file [open $log_name.annotation]
set section {}
set unannotated [dict create top 0]
set examples [dict create top {}]
foreach slice $slices {
  dict set unannotated $slice 0
  dict set examples $slice {}
}
foreach line [split [read $file] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set scope top
  regexp {^(u_slice_\d+)/} $name -> scope
  if {$scope ni [dict keys $unannotated]} {
    set scope top
  }
  # Without the top's parasitics, every net that leaves a slice is partly annotated.
  if {$estimate && ($scope eq "top" || $section eq "partial")} {
    continue
  }
  # past the limit the rest need not be traced
  if {[dict get $unannotated $scope] > $unannotated_limit || [loads $name] == 0} {
    continue
  }
  dict incr unannotated $scope
  if {[llength [dict get $examples $scope]] < 3} {
    dict lappend examples $scope $name
  }
}
close $file
dict for {scope count} $unannotated {
  if {$scope eq "top" && $estimate} {
    puts "annotation top: estimate"
    continue
  }
  if {$count > $unannotated_limit} {
    fail "$scope: over $unannotated_limit loaded nets without parasitics [dict get $examples $scope]"
  } else {
    puts "annotation $scope: $count loaded nets without parasitics [dict get $examples $scope]"
  }
}
if {[llength $failures]} {
  summary
}

# timing
check_setup -verbose -no_clock -unconstrained_endpoints > $log_name.unconstrained
set file [open $log_name.unconstrained]
set report [read $file]
close $file
puts -nonewline $report
foreach {pattern kind} {{(\d+) unclocked register} "unclocked register pins" {(\d+) unconstrained endpoints} "unconstrained endpoints"} {
  if {[regexp $pattern $report -> count] && $count > 0} {
    fail "$count $kind"
  }
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# The worst path is found from its endpoint, since a group's path search can miss it.
foreach {delay kind} {max setup min hold} {
  set endpoint [[sta::worst_slack_vertex $delay] pin]
  report_checks -path_delay $delay -to $endpoint -fields {slew cap fanout} -digits 1
  report_checks -path_delay $delay -to $endpoint -format json > $log_name.$kind.json
  set file [open $log_name.$kind.json]
  set start unknown
  regexp {"startpoint": "([^"]*)"} [read $file] -> start
  close $file
  puts "flat_timing $corner $mode worst $kind: $start to [get_full_name $endpoint]"
}
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set figures [list setup [format %.1f $setup] TNS [format %.1f $tns] hold [format %.1f $hold]]
if {$setup < 0} {
  fail "setup WNS [format %.1f $setup] ps"
}
if {$hold < 0} {
  fail "hold WNS [format %.1f $hold] ps"
}
summary
