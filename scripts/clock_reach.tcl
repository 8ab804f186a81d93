set level unknown
set mode unknown

proc verdict {result detail} {
  global level mode
  puts "clock_reach $level $mode: $result $detail"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# inputs
foreach name {LEVEL MODE NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict FAIL "($name not given)"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
if {$level ni {wacc wacc_slice}} {
  verdict FAIL "(level $level, not wacc or wacc_slice)"
}
if {$mode ni {func shift}} {
  verdict FAIL "(mode $mode, not func or shift)"
}
set sdc constraints/$level.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
set inputs [list $::env(NETLIST) $sdc]
if {$level eq "wacc"} {
  if {![info exists ::env(SLICE_LIB)] || $::env(SLICE_LIB) eq ""} {
    verdict FAIL "(SLICE_LIB not given)"
  }
  lappend inputs $::env(SLICE_LIB)
}
foreach path $inputs {
  if {![file exists $path]} {
    verdict FAIL "(missing $path)"
  }
}

# libraries of the slow corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [list $kit/fakeram_256x64.lib $kit/fakeregfile_128x64.lib]
foreach vt {LVT RVT SLVT} {
  lappend libraries $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend libraries $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$level eq "wacc"} {
  lappend libraries $::env(SLICE_LIB)
}
foreach library $libraries {
  if {![file exists $library]} {
    verdict FAIL "(missing $library)"
  }
  read_liberty $library
}

read_verilog $::env(NETLIST)
if {[catch {link_design -no_black_boxes $level}] || ![sta::network_is_linked]} {
  verdict FAIL "(link of $level failed)"
}
read_sdc $sdc
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} {
  puts "note: case $::env(CASE_TCL) read after the constraints"
  source $::env(CASE_TCL)
}

# clock pins: the pins that a setup or hold check of a cell is related to
set clock_ports [dict create]
proc cell_clock_ports {cell} {
  global clock_ports
  set name [$cell name]
  if {![dict exists $clock_ports $name]} {
    set ports {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] in {setup hold}} {
        set port [[$arcs from] name]
        if {$port ni $ports} {
          lappend ports $port
        }
      }
    }
    dict set clock_ports $name $ports
  }
  return [dict get $clock_ports $name]
}

set clock_pins {}
foreach instance [get_cells -hierarchical *] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  foreach port [cell_clock_ports $cell] {
    lappend clock_pins [get_pins [get_full_name $instance]/$port]
  }
}
if {![llength $clock_pins]} {
  verdict FAIL "(no clock pins found)"
}

# A clock reaches a pin when both of its edges arrive there from a clock source. A gate that the
# timer holds closed, or a constant in the tree, lets one edge through or none.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
sta::find_requireds
set missed {}
set missed_cells [dict create]
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {$path eq "NULL" || [get_full_name [lindex [$path pins] end]] ni $sources} {
      set reference [get_property [$pin instance] ref_name]
      lappend missed "[get_full_name $pin] ($reference) $edge"
      dict incr missed_cells $reference
      break
    }
  }
}

puts "clock sources: [join $sources {, }]"
puts "clock pins: [llength $clock_pins]"
dict for {reference count} $missed_cells {
  puts "no clock: $count pins of $reference"
}
foreach line [lrange $missed 0 19] {
  puts "no clock: $line"
}
if {[llength $missed]} {
  verdict FAIL "[llength $missed] of [llength $clock_pins] clock pins without a clock edge"
}
verdict PASS "all [llength $clock_pins] clock pins clocked on both edges"
