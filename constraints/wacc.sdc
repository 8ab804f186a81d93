set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set clk_period [dict get {func 1000 shift 10000} $mode]
set pclk_period 10000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds the scan enable and keeps the SRAM enables low for the whole test
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  # scan_en is also the test enable (SE) of every clock gate, which it opens in silicon. OpenSTA
  # passes no rising clock edge through an ICG whose SE is held at 1, which would leave every
  # register and macro behind a gate without a clock. The gates' own SE pins are held at 0 for
  # timing, so each gate passes the clock as it does in func mode, while the scan flops shift.
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
} else {
  # Functional operation ties both test controls low. They fan out to every scan flop, gate and
  # slice across 590 um, which no 1 GHz budget covers and no functional path needs.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# port groups
set product_inputs [get_ports {prod_valid prod_data[*] prod_slot[*] prod_row_pair[*] prod_first prod_last}]
set product_outputs [get_ports prod_ready]
set tile_inputs [get_ports tile_ready]
set tile_outputs [get_ports {tile_valid tile_data[*] tile_group_end}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set apb_test_inputs [get_ports {scan_in[20]}]
set apb_test_outputs [get_ports {scan_out[20]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
if {$mode eq "func"} {
  set_load 2.0 [all_outputs]
  set_load 10.0 $tile_outputs
  set_load 5.0 $apb_outputs
} else {
  set_load 5.0 [all_outputs]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk ports
if {$mode eq "func"} {
  set product_budget 400
  set tile_budget 500
  set test_budget 400
} else {
  set product_budget 4500
  set tile_budget 4500
  set test_budget 4500
}
set_input_delay {*}$clk_outside -max $product_budget $product_inputs
set_input_delay {*}$clk_outside -min 0 $product_inputs
set_output_delay {*}$clk_outside -max $product_budget $product_outputs
set_output_delay {*}$clk_outside -min 0 $product_outputs
set_input_delay {*}$clk_outside -max $tile_budget $tile_inputs
set_input_delay {*}$clk_outside -min 0 $tile_inputs
set_output_delay {*}$clk_outside -max $tile_budget $tile_outputs
set_output_delay {*}$clk_outside -min 0 $tile_outputs
set_input_delay {*}$clk_outside -max $test_budget $core_test_inputs
set_input_delay {*}$clk_outside -min 0 $core_test_inputs
set_output_delay {*}$clk_outside -max $test_budget $core_test_outputs
set_output_delay {*}$clk_outside -min 0 $core_test_outputs

# Scan data moves only in shift mode, at 10 ns. In func mode the scan ports carry nothing, and the
# chains reach slices up to 590 um from their pins, so their paths keep the hold check alone.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # the scan outputs likewise keep only their hold check in func mode
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# pclk ports
set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs
set_input_delay {*}$pclk_outside -max $test_budget $apb_test_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_test_inputs
set_output_delay {*}$pclk_outside -max $test_budget $apb_test_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_test_outputs

# resets
# The resets are asynchronous, so their paths start at the pin and the maximum delays below bound them.
# Their input delays name the bare clock, since a reference pin would add the tree's latency at launch
# that -ignore_clock_latency leaves out at capture.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_n is asynchronous to both clocks and enters each domain through a two-flop synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# the rst_n synchronizers need no hold check against the asynchronous source
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous to both clocks and enters each domain through a two-flop synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
# the presetn synchronizers need no hold check against the asynchronous source
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# Every clk to pclk path ends at the acknowledge synchronizer or at the answer register, which
# loads only after the synchronized acknowledge, so one core period bounds the skew between bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the clocks are asynchronous, so a hold check across the crossing has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Every pclk to clk path ends at the request synchronizer or at a register that takes the held
# access only after the synchronized request, so one core period bounds the skew between bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the clocks are asynchronous, so a hold check across the crossing has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
