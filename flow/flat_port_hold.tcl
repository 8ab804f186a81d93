# Hold of the paths from input ports in the flat view, for the top's fix stage: the top's netlist and
# extraction with each slice's own netlist and extraction, linked flat, at one corner, timed by the
# top's constraints, as check-flat-timing times them. Writes one line per register input that such a
# path reaches with less than SLACK_MAX ps of hold: the pin, the port and the slack in ps.
#
# Inputs (environment): CORNER (SS or FF), TOP_NETLIST, TOP_SPEF, SLICE_NETLIST, SLICE_SPEF, OUT,
# SLACK_MAX. Any missing input, an unlinked netlist or a path search that fails ends the run with an
# error, so that the fix stage stops rather than reading no paths as none failing.
foreach name {CORNER TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF OUT SLACK_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_port_hold: $name not given"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "flat_port_hold: corner $corner, not SS or FF"
}
foreach path [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF)] {
  if {![file exists $path]} {
    error "flat_port_hold: missing $path"
  }
}

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend libraries $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $kit/fakeram_256x64.lib $kit/fakeregfile_128x64.lib
foreach library $libraries {
  read_liberty $library
}

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -no_black_boxes wacc
if {![sta::network_is_linked]} {
  error "flat_port_hold: link of wacc failed"
}
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    error "flat_port_hold: $slice is not the slice's netlist"
  }
}

# parasitics ahead of the constraints, whose port budgets count from the mean clock arrival
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/wacc.sdc
set_propagated_clock [all_clocks]

set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX)]
set file [open $::env(OUT).tmp w]
set count 0
foreach end $ends {
  set pins [[$end path] pins]
  set start [lindex $pins end]
  if {![$start is_top_level_port]} {
    continue
  }
  puts $file [list [get_full_name [lindex $pins 0]] [get_full_name $start] [format %.2f [expr {[$end slack] * 1e12}]]]
  incr count
}
close $file
file rename -force $::env(OUT).tmp $::env(OUT)
puts "flat_port_hold $corner: $count register inputs from input ports under $::env(SLACK_MAX) ps"
