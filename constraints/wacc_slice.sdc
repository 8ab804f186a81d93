set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set period [dict get {func 1000 shift 10000} $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode holds the scan enable and keeps the SRAM enables low for the whole test
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional operation ties both test controls low, as at the top, so no functional path starts
  # at them.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
source flow/wacc_slice_budgets.tcl
set inputs [get_ports -filter "direction == input && name != clk"]
# timing views are written without drivers, which write_timing_model would fold into every arc
if {![info exists ::env(VIEWS)]} {
  set_driving_cell -lib_cell $slice_driver -pin Y [all_inputs]
}
set_load $slice_load_ff [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# issue, result and scan ports
# The slice budgets are the project's own: each port is registered within 20 um, so 60% of the
# period is the top's, counted from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {$period * $slice_input_pct / 100.0}]
set output_budget [expr {$period * $slice_output_pct / 100.0}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
