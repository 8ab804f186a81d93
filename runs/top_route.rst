Top routing
===========

The top was built on the routed slice's views (slice-route-4) in its derived
outline (603.18 x 241.38 um core). Its own trunk (flow/wacc_cts.tcl) padded
every head buffer and clone to the mean arrival of its own sinks and put the
registers at 705 to 721 ps against a slice insertion of 293.5 ps read from
the slow view. After the tree the top met setup within 0.8 ps and hold by
19.9 ps at SS on placement estimates (top-cts-3).

Global routing (top-grt-1 to top-grt-3)
---------------------------------------

Global routing found no overflow. On its parasitics the tree no longer
balanced: the merge registers' leaves came 80 ps later than estimated and the
ungated registers' 55 ps earlier, so the worst path, from ``u_merge.pending``
to the gate-enable registers of ``u_idle_control``, lost 147 ps to skew::

   slow  setup worst   -144.3 ps  total   -37423.9 ps
   slow  hold  worst    -92.9 ps  total   -16817.5 ps
   fast  hold  worst    -76.3 ps  total   -61373.8 ps

Setup repair with buffer removal stopped twice in the incremental reroute::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (270, 83) usage=65535 limit=3300

Trials with the old order of repair and rerouting, and with buffer removal
left out, both ran through. The top keeps its buffers in setup repair
(flow/wacc_global_route.tcl). Hold repair on global-routing parasitics then
ran for over an hour on 8,237 failing endpoints at FF without finishing, so
the top's routing stage leaves hold alone and reports it as it stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - before repair
     - after setup repair (top-grt-3)
   * - setup at SS
     - -144.3 ps
     - -36.1 ps
   * - hold at SS
     - -92.9 ps
     - -92.2 ps
   * - hold at FF
     - -76.3 ps
     - -76.3 ps

Still open
----------

The top's tree must be balanced on global-routing parasitics, or its estimate
brought closer to them, before its hold can be repaired in reasonable time.
Most hold misses are scan paths between register groups whose leaves moved
apart on routing.

Detailed routing and sign-off (top-route-1, top-signoff-1)
---------------------------------------------------------

Detailed routing went from 11,741 violations after the first pass to none in
about 40 minutes on eight threads. On extracted parasitics the routed top has
setup +25.7 ps at SS and hold -102.1 ps at SS and -81.4 ps at FF. The final
stage stopped reading 73 clock nets from the SPEF, because the top's own clock
buffers had been given the names of the nets that they drive, and Yosys refused
the netlist for the same reason. The finishing stage now renames those nets
(flow/wacc_finish.tcl).

``signoff run signoff/wacc.toml`` then failed on these items, each listed in
signoff/pending with its cause::

   fail setup/func/SS: -0.006441 ns (at least 0), tile_ready to u_output_queue.tile_data[327]$_DFF_P_/D; 7 of 12718 endpoints miss
   fail hold/func/SS: -0.10317 ns (at least 0), u_output_queue.slot_number[15]$_SDFFE_PP0P_/QN to u_registers.holdoff[3]$_SDFFE_PP0P_/SI; 985 of 12733 endpoints miss
   fail hold/func/FF: -0.082198 ns (at least 0), u_output_queue.slot_following[0]$_DFF_P_/QN to u_registers.tiles[10]$_SDFFE_PP0P_/SI; 3092 of 12733 endpoints miss
   fail slew/func/SS: 40 pins over; worst place10174/A 0.3525 ns (at most 0.32)
   fail macros: 7 of 2408 macro inputs differ from the synthesised netlist: u_tile_buffer.g_ram[7].u_ram.u_macro/wclk, ...
   fail final/test=idle: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 15171.500 ns, clk cycle 15172: tile_valid high while no tile is expected
   fail drop/VDD: 2.7039 % (at most 1.5), 18.9 mV at u_slice_2 (380.16, 103.68)
   fail drop/VSS: 5.8249 % (at most 1.5), 40.8 mV at place10235 (536.49, 189)
   fail port_skew/func/SS/clk: 0.05091 ns (at most 0.05), g_column[1].u_skid.entry_data[0][260]$_DFF_P_/CLK at 0.6067, mean 0.6576
   fail slew/func/TT: 137.63 ps (at most 60), u_registers.group_slots[4]$_SDFFE_PP0P_/CLK; 145 of 5443 pins over
   fail unlisted/func: 1108 crossings with no [[crossing]] entry
   fail unread_input: 16 unread inputs not listed under [[allow]]
   fail rules/Corner_Spacing/M3: 1 in violations.txt: _01027_ and net11869 at 124.263 7.083 um
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (124.26, 7.08) in wacc; stock blocks have none
   fail wacc_slice: build/signoff/wacc_slice/report.json says FAIL
   error run: runs/signoff.csv has no row for wacc: run once with --record, and commit it

The run ended SIGNOFF FAIL with 17 checks passed, in about 30 minutes on
eight jobs. Power at full load is 351 mW.

The tile-buffer clock fault is a real one. The top's tree chose each SRAM
clock's tap from any clock tree near the macro, and seven of the eight write
clocks landed on the ungated tree, so the tile buffer was clocked while the
merge gate was closed. Equivalence, the RTL comparison and the gate-level idle
run all found it. The tap search now takes only the merge tree's buffers
(flow/wacc_cts.tcl); that change has not been run yet.

The top's grid carries the slices' full load, as DR-8 asks, and misses the
static drop limit by a wide margin, so its straps must be denser or wider. LVS,
the bench on RTL and on the netlists otherwise, coverage, power, macros,
placement and the grid's own structure passed.
