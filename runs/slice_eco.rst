Slice fix stage on the routed database
======================================

The routed slice (slice-signoff-4) missed three sign-off items. Hold failed by 5.2 ps at SS on one input
path. Port skew was 67.0 ps at SS against 50 ps, because the lane input registers in the narrow lane
channels hang on leaves that are fed late from the level-5 nets at the west and middle of the slice.
Clock slew at TT was 216.7 ps on the six sinks of clknet_leaf_30_clk that detailed placement had put
30 to 45 um from their buffer.

The fix stage (flow/eco.tcl, with the slice's clock changes in flow/wacc_slice_eco.tcl) works on
5_2_route.odb with its extracted parasitics in two rounds. Each round reroutes its changes
incrementally and extracts again. The first round changes the clock tree:

- Port registers more than 30 ps later than the registers' mean at SS move, leaf by leaf, to a
  BUFx4f of their own (17 buffers, 74 registers). Each buffer is fed from a tree pin within 40 um
  whose arrival puts the registers near the mean.
- The six far sinks of clknet_leaf_30_clk go to two new buffers fed at their present arrival, so
  that their paths keep their timing.
- Eleven of the twelve SRAM clock buffers are fed from earlier tree nets, toward a 50 ps lead on
  the registers that drive each SRAM. The advance is limited by the SRAM's input setup and
  read-data hold, less 50 ps.

The second round repairs slew and capacitance (nothing to do) and then hold with a 15 ps margin.
Hold repair found 144 endpoints below the margin, the worst (-17.3 ps) at
g_lane[3].u_lane.products_s1[5] behind an advanced input register, and added 166 BUFx2 cells. The router ended both rounds
with 0 violations.

Run
---

slice-eco-1 ran flow/wacc_slice_eco.tcl, then flow/finish.tcl and flow/gds.py, in a build folder of its
own with 4 threads. The sign-off run slice-eco-signoff-1 was
``signoff run --only timing,clocks,electrical`` on that final.odb, with the slice's configuration
pointed at that folder. The stage took 42 minutes. Most of that went to the two detailed routes,
whose first pass covers the whole slice however few nets changed (288 nets in the first round,
791 in the second).

Lines from the stage's report and the sign-off run::

   eco round 0: 19 new or resized cells, 288 nets to reroute
   [INFO RSZ-0046] Found 144 endpoints with hold violations.
   eco round 1: 166 new or resized cells, 791 nets to reroute
   router violations: 0
   port_skew/func/SS/clk pass 0.043855 ns (at most 0.05), g_lane[3].u_lane.products_s0[8]$_DFF_P_/CLK at 0.2923, mean 0.2485
   slew/func/TT pass 27.907 ps (at most 60)
   hold/func/FF pass 0.010147 ns (at least 0), issue_data[240] to g_lane[4].u_lane.products_s0[24]$_DFF_P_/D

Results
-------

Figures are from sign-off. The SRAM lead was measured on the final databases at SS, against the
mean clock arrival of the registers that drive each SRAM.

.. list-table::
   :header-rows: 1

   * - Item
     - slice-signoff-4
     - slice-eco-signoff-1
   * - Setup slack SS (ps)
     - +11.0
     - +5.7
   * - Hold slack SS / TT / FF (ps)
     - -5.2 / +1.6 / +2.4
     - +22.7 / +17.3 / +10.1
   * - Port skew SS / TT / FF (ps, limit 50)
     - 67.0 / 56.0 / 50.8
     - 43.9 / 36.1 / 31.9
   * - Clock-pin slew TT (ps, limit 60)
     - 216.7
     - 27.9
   * - Worst signal slew SS (ps, limit 320)
     - 318.4
     - 317.9
   * - Placed cells
     - 29,903
     - 30,088
   * - SRAM clock lead (ps)
     - -34.0 to +28.0
     - +3.5 to +52.8

Timing, clocks and electrical pass. The three pending rows of the slice are now met, so sign-off
reports each of them as a row to remove.

Open
----

Setup at SS fell from +11.0 to +5.7 ps, and the worst path is now the input path issue_slot[3] to
g_lane[3].u_lane.index_s0[2]. That register was not moved, and the cause of the loss was not traced.
The stage repairs no setup, and its own report read this path at -2.0 ps on the stage's extraction.

The worst moved port register (g_lane[3].u_lane.products_s0[8]) landed at mean + 43.9 ps at SS,
where mean + 15 ps was aimed at, because the 25 ps allowed for each new buffer leaves out the wire
from its tap. This leaves 6 ps to the limit.

The SRAM lead reaches about 50 ps on four SRAMs only. The lane 0 bank 0 buffer had no earlier tap
within 40 um. The nearest taps of the lane 5 buffers were 28 to 35 ps later than wanted, and the
lane 3 bank 0 buffer lost 12 ps of lead to the wire from its new tap.

Only the timing, clocks and electrical groups were run. Routing, antennas, DRC, LVS, equivalence and
the other layout checks have not been run on the fixed database, and the stage has not been run
through make or on the top.

Full sign-off (slice-eco-2, slice-signoff-5)
--------------------------------------------

The first run of the stage through ``make signoff`` stopped at the fill check,
because the stage saved its database after extraction had dropped the router's
patches, and the sign-off routing check listed 16,595 M2 min-area markers. Each
routed round is now extracted from a copy of the database in a session of its
own (flow/extract.tcl). slice-eco-2 ran the stage with that change by hand on
slice-route-4, on six threads in a folder of its own, then the finishing stage,
GDS and the routed views. The second round inserted 33 hold buffers. The
router's checker read 267 markers both before and after fill.

``signoff run`` in full on that database (slice-signoff-5) ended
``SIGNOFF PASS wacc_slice: 28 passed``::

   slack setup/func/SS 0.006743 ns (at least 0), issue_slot[3] to g_lane[3].u_lane.index_s0[2]$_DFF_P_/D
   slack hold/func/FF 0.010133 ns (at least 0), issue_data[240] to g_lane[4].u_lane.products_s0[24]$_DFF_P_/D
   clocks port_skew/func/SS/clk 0.04509 ns (at most 0.05), g_lane[3].u_lane.products_s0[8]$_DFF_P_/CLK at 0.2937, mean 0.2486
   clocks slew/func/TT 29.258 ps (at most 60)
   ir drop/VDD 0.438 % (at most 1.5), 3.07 mV at clkbuf_2_1_0_clk (93.42, 56.43)

The slice then has 30,087 placed cells and draws 69.8 mW at full load. The
stage has not yet run through ``make`` in the build folder itself: slice-eco-2
ran its scripts with six threads, where the Makefile gives the stage eight.
