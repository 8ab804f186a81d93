Top routing, second pass
========================

The top was built again from its floorplan on the routed slice's views
(slice-route-4) with the grid of the run record *Top power grid and static IR
drop* and three changes to its clock tree and routing:

- The ungated registers of the north strip, mostly the register file's at the
  strip's west end, have a head buffer of their own on the north branch. On
  one tree with the south strip they had hung on a clone of its head, 114 clock
  pins with no tree below them and 138 ps of slew at TT once routed.
- A clone of a head that drives more than 16 registers gets leaf buffers for
  runs of 16 registers. Running the tree builder a second time in the session
  stopped with CTS-0065.
- After global routing and electrical repair, every head buffer and clone is
  padded again on global-routing parasitics, up to the slices' registers or
  the latest group, and a late group delays the slices' branches.

Hold is repaired in the fix stage on the routed database (flow/eco.tcl) with a
15 ps margin. Inside the incremental global route every inserted buffer runs
the global router over the whole top again: slew repair with a 35% margin had
not ended after 20 minutes there, and hold repair had run for over an hour in
top-grt-1.

Padding at global routing (top-grt-2)
-------------------------------------

On global-routing parasitics the groups came out 810 to 941 ps against
839 ps for the slices' registers, the north ungated group latest. The first
pass delayed the slices' branches by six stages and padded five heads, and
the second padded four more::

   pass 1: clock_head_ungated_north12000, 114 registers at 941.4 ps
   pass 1: slice clock pins at 545.3 ps, slice registers at 838.8 ps, latest group at 941.4 ps
   pass 2: slice clock pins at 654.2 ps, slice registers at 947.7 ps, latest group at 957.0 ps

The groups then lay within 955 to 977 ps at the end of the stage. On the
extracted parasitics of the fix stage their means lay between 829 and 886 ps,
with the slices' registers at 868 ps (574 ps at the slice pins plus the
slice's own 293.5 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - setup SS
     - hold SS
     - hold FF
     - cells
   * - top-grt-1 (previous tree, after setup repair)
     - -36.1 ps
     - -92.2 ps
     - -76.3 ps
     - -
   * - top-grt-2, before repair
     - -252.3 ps
     - -57.9 ps
     - -49.4 ps
     - 26,969
   * - top-grt-2, after setup repair
     - -57.0 ps
     - -58.0 ps
     - -49.8 ps
     - 26,969
   * - top-route-2 (extracted)
     - -72.0 ps
     - -44.5 ps
     - -49.4 ps
     - 26,969
   * - top-eco-1 (extracted)
     - -72.6 ps
     - +19.2 ps
     - +8.0 ps
     - 35,786

The fix stage found 5,272 endpoints under the 15 ps hold margin and inserted
7,626 hold buffers, then rerouted 22,264 nets with no router violation in
43 minutes. Global routing took 31 minutes and detailed routing 35.

Setup
-----

The worst setup path runs from ``tile_ready`` through its fan-out tree of
about 380 ps to the 512 ``u_output_queue.tile_data`` registers. The port's
input delay counts from the registers' mean clock arrival (889 ps at SS), and
the leaf under ``clkbuf_3_7_0_clock_head_merge_net11999`` clocks these
registers at 758 ps, so the port lost 131 ps to skew::

   Startpoint: tile_ready (input port clocked by clk)
   Endpoint: u_output_queue.tile_data[476]$_DFF_P_
    888.9  888.9   clock network delay (propagated)
    500.0 1388.9 v input external delay
          1779.9   data arrival time
          1757.5 ^ u_output_queue.tile_data[476]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           -72.6   slack (VIOLATED)

Setup repair at global routing had left -57.0 ps on
``u_idle_control.slice_enable[2]``, and detailed routing moved the worst
path to the tile port, as in top-route-1. The fix stage repairs no setup.

Sign-off (top-signoff-2)
------------------------

The top was finished, filled and streamed with the fixed slice (slice-eco-2),
whose views and GDS it reads in sign-off, while its placement, tree and
routing were made on the views of slice-route-4. ``signoff run`` with
``--record`` ended ``SIGNOFF FAIL wacc (not signed off): 22 passed``. Among
the checks that passed are equiv and rtl (the tile-buffer clocks now hang on
the merge tree), crossings, structure, lvs, drc, ir, macros and grid. The
misses::

   fail setup/func/SS: -0.033511 ns (at least 0), tile_ready to u_output_queue.tile_data[476]$_DFF_P_/D; 119 of 12718 endpoints miss
   fail hold/func/FF: -0.00065 ns (at least 0), prod_data[568] to g_column[1].u_skid.entry_data[0][568]$_DFF_P_/D; 2 of 12733 endpoints miss
   fail slew/func/SS: 40 pins over; worst _19681_/B2 0.5387 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.051093 ns (at most 0.05), g_column[1].u_skid.entry_data[0][260]$_DFF_P_/CLK at 0.7437, mean 0.7948
   fail slew/func/TT: 137.32 ps (at most 60), u_merge.tile_data[71]$_DFF_P_/CLK; 45 of 5443 pins over
   fail final/test=idle: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 15171.500 ns, clk cycle 15172: tile_valid high while no tile is expected
   fail wacc_slice: no run of its own has judged this GDS

The gate-level idle run fails exactly as in top-signoff-1, although
equivalence and the RTL comparison now pass, so the tile-buffer clock taps
were not its cause. Sign-off reads setup at SS 39 ps better than the flow's
own extraction (-72.6 ps).

Power in this run was 71.1 mW: the slice's own run had been made in another
folder, so the tool found no run of the slice on this GDS and left the
slices' load out, with a note. The slice was then signed off again in its own
build folder (slice-signoff-6, SIGNOFF PASS), and power, ir and levels were
run again with ``--record`` (top-signoff-2b).

top-signoff-2b (``--only power,ir,levels --record``) then read::

   power total 350.4 mW on the run test=workload, mode func, corner TT
   note: each wacc_slice counts with the 69.83 mW of its own run
   ir drop/VDD 1.2099 % (at most 1.5), 8.47 mV at u_slice_0 (75.36, 103.68)
   ir drop/VSS 1.1244 % (at most 1.5), 7.87 mV at u_slice_3 (532.368, 103.68)
   levels wacc_slice build/signoff/wacc_slice/report.json says PASS

Its power figure replaced the one that top-signoff-2 had recorded in
runs/signoff.csv.
