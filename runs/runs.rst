Runs
====

Each row is one run of the flow that decided something. Setup figures are at
the SS corner with 5% derates and 30 ps uncertainty, with clocks ideal before
the clock tree and propagated after it, and wires estimated from placement.
Hold is at the same corner. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - slice-place-1
     - ``wacc_slice``
     - detailed placement
     - -20.8
     - -50
     - +11
     - -
     - -
     - 56.4%
     - slice_place.rst
   * - slice-cts-1
     - ``wacc_slice``
     - clock tree, SRAM clock pins on the tree
     - -
     - -
     - -62
     - -
     - -
     - -
     - slice_cts_sram_clock.rst
   * - slice-cts-2
     - ``wacc_slice``
     - clock tree, one buffer per SRAM clock pin
     - +0.1
     - 0
     - +19.8
     - -
     - -
     - 57.0%
     - slice_cts_sram_clock.rst
   * - top-place-1
     - ``wacc``
     - detailed placement
     - -211
     - -1,360
     - +19
     - -
     - -
     - 68.5%
     - top_place_gate_enable.rst
   * - top-place-2
     - ``wacc``
     - detailed placement
     - +0.2
     - 0
     - +19.9
     - -
     - -
     - 68.5%
     - top_place_gate_enable.rst
   * - top-cts-1
     - ``wacc``
     - clock tree, stock builder, failed
     - -1,816
     - -
     - -596
     - -
     - -
     - -
     - top_cts_stock_tree.rst
   * - top-cts-2
     - ``wacc``
     - clock tree, placed trunk and delay stages
     - -274.0
     - -556
     - +19.8
     - -
     - -
     - 68.9%
     - top_cts_trunk.rst
   * - slice-grt-1
     - ``wacc_slice``
     - global route and repair, first settings
     - -82.3
     - -4,433
     - -67.2
     - not recorded
     - -
     - 58.4%
     - in this table only
   * - slice-grt-2
     - ``wacc_slice``
     - global route and repair
     - -21.6
     - -2,427
     - +9.1
     - 0
     - -
     - 57.8%
     - in this table only
   * - slice-route-1
     - ``wacc_slice``
     - detailed route, parasitics extracted, both corners read
     - -35.4
     - -
     - +3.5
     - 0
     - 0 (router)
     - 57.8%
     - in this table only; the flow report first gave +59.9 and -38.6 from one corner's parasitics
   * - slice-signoff-1
     - ``wacc_slice``
     - full sign-off run on the routed slice
     - -43.7
     - -11,600
     - +3.5
     - -
     - drc and lvs pass
     - 57.8%
     - slice_signoff_1.rst
   * - slice-signoff-2
     - ``wacc_slice``
     - full sign-off run, slews repaired with a 20% margin at global route
     - -37.4
     - -1,903
     - +0.96
     - 0
     - drc and lvs pass
     - 57.8%
     - slice_signoff_1.rst
   * - slice-grt-3
     - ``wacc_slice``
     - global route in the derived outline, slews repaired on placement estimates
     - -66.2
     - -569
     - -16.8
     - 0
     - -
     - 54.8%
     - slice_route_outline.rst (stopped, 99 slew violations at 751 ps)
   * - slice-route-3
     - ``wacc_slice``
     - detailed route, slews repaired on global routing, clock estimated on M5
     - -61.7
     - -170
     - -19.1 (FF)
     - 0
     - 0 (router)
     - 54.9%
     - slice_route_outline.rst
   * - slice-route-4
     - ``wacc_slice``
     - detailed route, clock estimated at the kit's 51 ohm/um
     - +7.3
     - 0
     - +1.3 (SS), +8.9 (FF)
     - 0
     - 0 (router)
     - 54.8%
     - slice_route_outline.rst
   * - slice-signoff-3
     - ``wacc_slice``
     - full sign-off run on slice-route-4
     - +11.0
     - 0
     - -5.2 (SS, 1 endpoint)
     - 0
     - drc and lvs pass
     - 54.8%
     - slice_route_outline.rst
   * - top-cts-3
     - ``wacc``
     - own trunk on the routed slice's views, each head and clone padded to its own sinks
     - -0.8
     - -3
     - +19.9
     - -
     - -
     - 69.4%
     - top_route.rst
   * - top-grt-1, top-grt-2
     - ``wacc``
     - global route, setup repair with buffer removal
     - -144.3
     - -37,424
     - -92.9
     - 0
     - -
     - 69.6%
     - top_route.rst (stopped with GRT-0228)
   * - top-grt-3
     - ``wacc``
     - global route, setup repair keeping buffers, no hold repair
     - -36.1
     - -2,032
     - -92.2 (SS), -76.3 (FF)
     - 0
     - -
     - 69.6%
     - top_route.rst
   * - slice-signoff-4
     - ``wacc_slice``
     - full sign-off run with ``--record`` on slice-route-4
     - +11.0
     - 0
     - -5.2 (SS, 1 endpoint)
     - 0
     - drc and lvs pass
     - 54.8%
     - slice_route_outline.rst
   * - top-route-1
     - ``wacc``
     - detailed route, fill and GDS, hold left unrepaired
     - +25.7
     - 0
     - -102.1 (SS), -81.4 (FF)
     - 0
     - 0 (router)
     - 69.6%
     - top_route.rst
   * - top-signoff-1
     - ``wacc``
     - full sign-off run on top-route-1
     - -6.4
     - -25
     - -103.2 (SS)
     - 0
     - lvs passes; drc see record
     - 69.6%
     - top_route.rst
   * - slice-eco-2
     - ``wacc_slice``
     - fix stage on slice-route-4 (clock fixes, then hold), fill and GDS, run by hand in a folder of its own
     - -1.0 (flow)
     - -1
     - +12.2 (FF)
     - 0
     - 0 (router), 267 checker markers before and after fill
     - 54.9%
     - slice_eco.rst
   * - slice-signoff-5
     - ``wacc_slice``
     - full sign-off run on slice-eco-2, SIGNOFF PASS (28 checks)
     - +6.7
     - 0
     - +10.1 (FF)
     - 0
     - drc and lvs pass
     - 54.9%
     - slice_eco.rst
   * - top-ir-grid-2
     - ``wacc``
     - ``signoff run --only ir`` on top-route-1 with the new grid drawn over it
     - -
     - -
     - -
     - -
     - -
     - -
     - top_grid_ir.rst
   * - top-grt-2
     - ``wacc``
     - global route with the groups padded again on its parasitics, setup repair
     - -57.0
     - -6,373
     - -58.0 (SS), -49.8 (FF)
     - 0
     - -
     - 69.7%
     - top_route_2.rst
   * - top-route-2
     - ``wacc``
     - detailed route
     - -72.0
     - -12,556
     - -44.5 (SS), -49.4 (FF)
     - 0
     - 0 (router)
     - 69.7%
     - top_route_2.rst
   * - top-eco-1
     - ``wacc``
     - fix stage on top-route-2 (slew, hold with 15 ps margin)
     - -72.6
     - -13,106
     - +19.2 (SS), +8.0 (FF)
     - 0
     - 0 (router)
     - 70.1%
     - top_route_2.rst
   * - slice-signoff-6
     - ``wacc_slice``
     - full sign-off run on slice-eco-2 in the slice's build folder, SIGNOFF PASS (28 checks)
     - +6.7
     - 0
     - +10.1 (FF)
     - 0
     - drc and lvs pass
     - 54.9%
     - slice_eco.rst
   * - top-signoff-2
     - ``wacc``
     - full sign-off run with ``--record`` on top-eco-1 with the slice of slice-eco-2, SIGNOFF FAIL (22 checks passed)
     - -33.5
     - -1,553
     - -0.65 (FF, 2 endpoints)
     - 0
     - drc and lvs pass
     - 70.1%
     - top_route_2.rst
   * - top-signoff-2b
     - ``wacc``
     - ``signoff run --only power,ir,levels --record`` after slice-signoff-6
     - -
     - -
     - -
     - -
     - -
     - -
     - top_route_2.rst
   * - top-grt-4
     - ``wacc``
     - ``tile_ready`` at the middle of the tile pins, early port registers moved to later taps before setup repair
     - -192.3
     - -49,145
     - -79.6
     - 0
     - -
     - 69.7%
     - top_route_3.rst
   * - top-route-3
     - ``wacc``
     - detailed route
     - +20.9 (budgets from a register picked before parasitics); -136.3 with the extraction read first (top_route_4.rst)
     - 0
     - -91.0
     - 0
     - 0 (router)
     - 69.7%
     - top_route_3.rst
   * - top-eco-2
     - ``wacc``
     - fix stage with the top's clock fixes in a round of their own; stopped with DRT-1231 in its detailed route
     - -
     - -
     - -
     - -
     - -
     - -
     - top_route_3.rst
   * - top-eco-3
     - ``wacc``
     - fix stage with the clock fixes in its one repair round; stopped after 45 minutes in its incremental global route of 36,994 nets
     - -32.2 (flow, before reroute)
     - -
     - +5.0 (flow, before reroute)
     - -
     - -
     - -
     - top_route_3.rst
   * - top-signoff-3p
     - ``wacc``
     - ``signoff run --only slack,clocks,electrical,gatesim`` on top-route-3, finished without its fix stage; port skew 96.3 ps, clock slew within the limit, 20 gate-level runs pass
     - -137.0
     - -25,120
     - -84.1 (SS), -60.6 (FF), unrepaired
     - 0
     - -
     - 69.7%
     - top_route_3.rst
   * - make-signoff-3
     - both
     - ``make signoff`` from a clean checkout at commit 94d5e8c; slice SIGNOFF PASS (28 checks), top SIGNOFF FAIL (25 passed)
     - -199.2 (top)
     - -31,600 (top)
     - +2.7 (top, FF)
     - 0
     - drc and lvs pass at both levels
     - 70.3% (top)
     - make_signoff.rst
   * - make-signoff-4
     - both
     - ``make signoff`` from a clean checkout at commit b74a2f7; slice SIGNOFF PASS (29 checks); the top's fix stage crashed in round 3's detailed routing (signal 11 in pin access) after 4 h 46 min
     - - (top)
     - - (top)
     - - (top)
     - 0 (slice)
     - slice drc and lvs pass
     - -
     - make_signoff.rst
   * - top-eco-4
     - ``wacc``
     - fix stage on top-route-3 with the budgets read after the extraction; 3,302 hold buffers, 34,515 nets rerouted; stopped in detailed routing at 3,305 violations after six passes
     - -70.0 (flow, before reroute)
     - -
     - +15.0 (flow, before reroute)
     - -
     - 3,305 (router, stopped)
     - -
     - top_route_4.rst
   * - slice-7
     - ``wacc_slice``
     - built from its sources on the scripts of commit 039c2e6; sign-off fails port skew (59.2 ps); ir, routing, drc and mutants ended in errors (output folder moved during the run)
     - +6.4 (flow); +6.4 (sign-off)
     - 0
     - +6.4 (flow), +7.2 (sign-off)
     - 0
     - 0 (router)
     - -
     - top_route_4.rst
   * - slice-7b
     - ``wacc_slice``
     - slice-7's fix stage with one new buffer a tap (not kept); port skew 61.5 ps; every other check that ended passes, drc and routing were stopped
     - +6.6 (flow)
     - 0
     - +13.1 (flow)
     - 0
     - 0 (router)
     - -
     - top_route_4.rst
   * - slice-7c
     - ``wacc_slice``
     - slice-7's fix stage with a second clock round on measured stage delays; SIGNOFF PASS (28 checks), port skew 36.2 ps
     - +6.4 (flow); +6.4 (sign-off)
     - 0
     - +12.1 (flow and sign-off, FF)
     - 0
     - 0 (router); drc passes
     - -
     - top_route_4.rst
   * - top-place-5
     - ``wacc``
     - the tile port's 69 control registers fixed under ``tile_ready`` during timing-driven placement (commit af4fd41)
     - +34.9 (ideal clocks)
     - 0
     - +19.7
     - -
     - -
     - 69.1%
     - top_route_4.rst
   * - top-grt-5
     - ``wacc``
     - global route; budgets read again after the balance passes
     - -175.1
     - -1,038
     - -82.6
     - 0
     - -
     - 69.7%
     - top_route_4.rst
   * - top-route-4
     - ``wacc``
     - detailed route, budgets from the extraction
     - +1.5
     - 0
     - -68.1 (FF)
     - 0
     - 0 (router)
     - 69.7%
     - top_route_4.rst
   * - top-place-6
     - ``wacc``
     - detailed placement on slice-7c's views (scripts of commit 615901e)
     - -11.5
     - -22
     - +19.6
     - -
     - -
     - 69.1%
     - top_eco_6.rst
   * - top-grt-6
     - ``wacc``
     - global route
     - -256.7
     - -6,806
     - -93.2
     - 0
     - -
     - 69.7%
     - top_eco_6.rst
   * - top-route-5
     - ``wacc``
     - detailed route, extracted; worst path from a register six wire-repair buffers below its leaf
     - -126.5
     - -5,982
     - -62.8 (FF)
     - 0
     - 0 (router)
     - 69.7%
     - top_eco_6.rst
   * - top-eco-6
     - ``wacc``
     - fix stage on top-route-4: first round rerouted the whole top (12,041 cells changed), second round incremental; one clock net detoured 562.6 um
     - -63.6
     - -4,638
     - -104.4 (FF)
     - 0
     - 0 (router)
     - 70.4%
     - top_eco_6.rst
   * - top-eco-6b
     - ``wacc``
     - the fix stage's clock round for the four detoured clock nets of top-eco-6; stopped in detailed routing at DRT-1231
     - -
     - -
     - -
     - -
     - stopped
     - -
     - top_eco_6.rst
   * - top-signoff-6
     - ``wacc``
     - full sign-off run on top-eco-6 (slice-eco-2 in the same folder, without its own run)
     - -63.9
     - -4,713
     - -104.4 (FF)
     - 0
     - drc and lvs pass
     - 70.4%
     - top_eco_6.rst
   * - top-eco-7a
     - ``wacc``
     - fix stage of commit 35c4e4d on top-route-5; stopped by hand in its first global route for the slew-margin attempt (its clock moves had left the two drivers without load that stopped top-eco-7b)
     - -
     - -
     - -
     - -
     - stopped
     - -
     - top_eco_7.rst
   * - top-eco-7b
     - ``wacc``
     - fix stage of commit 1dc9287 on top-route-5 (7 threads), and beside it the same with the slew margin (8 threads); both stopped at DRT-0222 after the first global route on two buffers left without load
     - -
     - -
     - -
     - -
     - DRT-0222
     - -
     - top_eco_7.rst
   * - top-eco-7
     - ``wacc``
     - fix stage of commit f1a59d0 on top-route-5 (14 threads, 9,112 s): whole-level round, clock round, incremental round, slew-only round
     - -47.8
     - -4,171
     - +4.8
     - 0
     - 0 (router)
     - 70.4%
     - top_eco_7.rst
   * - top-signoff-7
     - ``wacc``
     - full sign-off run on top-eco-7, slice-7c's own run in the same folder
     - -46.3
     - -3,838
     - met
     - 0
     - drc and lvs pass
     - 70.4%
     - top_eco_7.rst
   * - top-signoff-7b
     - ``wacc``
     - full sign-off run on top-eco-7 again, with the pending list that follows top-signoff-7: SIGNOFF OPEN, 27 passed, slack, clocks and electrical open
     - -46.3
     - -3,838
     - met
     - 0
     - drc and lvs pass
     - 70.4%
     - top_eco_7.rst
   * - slice-cts-8a
     - ``wacc_slice``
     - clock tree trial from slice-7c's placement: BUFx16f root and levels, clusters of 24 within 50 um, buffers every 100 um (slice-cts-8b, without level balancing, gave the same tree)
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_cts_insertion.rst
   * - slice-cts-8c
     - ``wacc_slice``
     - clock tree trial: BUFx16f root only; registers' mean arrival 311.9 ps against slice-7c's 302.6 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_cts_insertion.rst
   * - slice-cts-8d
     - ``wacc_slice``
     - clock tree trial: buffers every 100 um; mean arrival 342.4 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_cts_insertion.rst
   * - top-cts-8
     - ``wacc``
     - clock tree of commit 5ac71c7's first form (``clk`` at the middle of the south edge, one south ungated group), RTL of 6429b98, on slice-7c's views: slice clock pins at 220.4 to 245.5 ps, the south group 520.5 to 573.2 ps on placement estimates; replaced by one group under each slice
     - +3.6
     - -
     - +20.0
     - -
     - -
     - 69%
     - top_route_8.rst
   * - top-route-8
     - ``wacc``
     - commit 5ac71c7's scripts through detailed routing: tree with four south groups, hold repaired at global routing (2,948 buffers), 41 min of detailed routing; the north group's 165 ps late feed delayed every group to about 785 ps on global routing
     - -107.8
     - -13,995
     - -13.1
     - 0
     - 0 (router)
     - 70.2%
     - top_route_8.rst
   * - top-route-9a
     - ``wacc``
     - global routing of commit 8390f81 on top-route-8's tree: stopped with EST-0104 after taking delay stages out of the database on the router's parasitics
     - -
     - -
     - -
     - -
     - -
     - -
     - top_route_8.rst
   * - top-route-9
     - ``wacc``
     - tree and global routing of commit 3cc0a02 (north head beside the north branch, balance on parasitics read back from SPEF, slew repaired after hold): latest group 607.9 ps against 600.5 ps on global routing, 1,694 hold buffers; hold +21.0 ps at SS and +9.9 ps at FF on global-routing parasitics
     - -46.2
     - -2,603
     - +21.0
     - 0
     - -
     - 69.9%
     - top_route_8.rst
   * - top-eco-8
     - ``wacc``
     - fix stage of commit 8390f81 on top-route-8 (8 threads, 7,015 s), every round incremental: 2,252, 328 and 6 cells changed; setup -2.5 ps after the first round
     - -76.1
     - -5,655
     - +11.4
     - 0
     - 0 (router)
     - 70.3%
     - top_route_8.rst
   * - top-signoff-8
     - ``wacc``
     - full sign-off run on top-eco-8 with slice-7c's own run in the same folder: SIGNOFF FAIL, 25 passed; lock and levels failed on the run's setting, slack and electrical on the design; port skew 45.0 ps and clock slew pass
     - -77.5
     - -6,001
     - +11.4
     - 0
     - drc and lvs pass
     - 70.3%
     - top_route_8.rst
   * - slice-signoff-8
     - ``wacc_slice``
     - full sign-off run on slice-7c's databases in a checkout of the current RTL, for the top's levels check: SIGNOFF PASS, 28 passed
     - +6.4
     - 0
     - +12.1
     - 0
     - drc and lvs pass
     - -
     - top_route_8.rst
   * - top-signoff-8b
     - ``wacc``
     - ``--only lock,levels`` on top-eco-8 with slice-signoff-8 in the same folder: both pass
     - -
     - -
     - -
     - -
     - -
     - -
     - top_route_8.rst
   * - top-route-10
     - ``wacc``
     - placement to detailed routing with the scripts of commit 3ee4404 (hold cells HB4xp67 at every hold repair, ``tile_ready``'s near-critical cone held from hold repair), 8 threads: 1,631 hold cells at the tree stage and 1,835 at global routing (top-route-8: 6,326 and 2,948); setup -76.0 ps at global routing on ``u_issue.issued[1]`` into ``u_output_queue.slot_number[14]`` through the configuration registers at the west edge; routed extraction -35.4 ps on ``tile_ready``, hold -3.3 ps, 11 slew pins
     - -35.4
     - -1,402
     - -3.3
     - 0
     - 0 (router)
     - 69.8%
     - top_route_10.rst
   * - top-eco-10
     - ``wacc``
     - fix stage of commit e6730a0 on top-route-10: rounds of 1,932, 400 and 30 cells (1,735 and 8 hold cells, 41 and 72 long nets split); ``u_output_queue.tile_valid`` kept -9.0 ps of hold on estimates, its input net held; stopped in the third round's routing to free the machine for top-route-11
     - -
     - -
     - -9.0
     - -
     - -
     - -
     - top_route_10.rst
   * - top-route-11
     - ``wacc``
     - placement to detailed routing with the configuration registers anchored 80 um west of the tile port's registers and setup repaired to 30 ps at the tree stage (commit bf2fb79), 6 threads: +0.4 ps of setup at global routing; routed extraction -7.6 ps on ``tile_ready`` into the output registers, hold -1.0 ps, 62 signal pins over the slew limit (worst 527.4 ps)
     - -7.6
     - -36
     - -1.0
     - 0
     - 0 (router)
     - 69.8%
     - top_route_10.rst
   * - top-eco-11
     - ``wacc``
     - fix stage of commit e4c5504 on top-route-11: first round +25.1 ps setup and +11.9 ps hold on estimates (1,928 hold cells, 2,102 cells changed); DRT-1231, then a reroute of 29,599 nets ended with 1,170 router violations in the channel north of slices 1 and 2; stage failed
     - +25.1 (estimate)
     - -
     - +11.9 (estimate)
     - -
     - 1,170 (router)
     - -
     - top_route_10.rst
   * - final-slice-1
     - ``wacc_slice``, final revision
     - routing, fix stage and GDS with commit 478a558's flow, 4 threads: 25,163 cells at synthesis, 51.9% starting utilization
     - +9.9
     - 0
     - +11.4
     - 0
     - 0 (router)
     - 57.7%
     - final_slice.rst
   * - final-signoff-1
     - ``wacc_slice``, final revision
     - full sign-off run on final-slice-1: SIGNOFF FAIL, 26 passed; record (compared with the base's rows), electrical (8 signal pins at 0.47 ns) and clocks (68.0 ps at TT on 2 pins) failed
     - +10.9
     - 0
     - +13.2
     - 0
     - drc and lvs pass
     - -
     - final_slice.rst
   * - final-slice-2
     - ``wacc_slice``, final revision
     - fix stage of commit e6730a0 on final-slice-1's routing: 7 long nets and 6 clock leaves split; a hold buffer ahead of a split left -20.3 ps from ``issue_row_pair[0]``
     - -20.3
     - -30
     - +13.8
     - 0
     - 0 (router)
     - 57.7%
     - final_slice.rst
   * - final-slice-3
     - ``wacc_slice``, final revision
     - fix stage of commit e4c5504 (hold repair with a 10 ps setup margin) on final-slice-1's routing: the same hold buffer ahead of the same split, 207 hold buffers
     - -30.3
     - -39
     - +11.3
     - 0
     - 0 (router)
     - 57.7%
     - final_slice.rst
   * - final-signoff-3
     - ``wacc_slice``, final revision
     - full sign-off run on final-slice-3 as ``wacc_slice_final``: SIGNOFF FAIL, 27 passed; electrical and clocks pass; slack fails on 2 of 9,730 endpoints (35 ps in all), record has no row yet
     - -28.1
     - -35
     - +12.6
     - 0
     - drc and lvs pass
     - -
     - final_slice.rst
   * - final-top-1
     - ``wacc``, final revision
     - placement to global routing with commit 33562e8's scripts: stopped with EST-0104 at the retap of early port registers after a balance pass had removed a delay stage
     - -0.5 (tree stage)
     - -1
     - +20.0
     - -
     - -
     - 69.6% (tree stage)
     - final_slice.rst
   * - final-top-2
     - ``wacc``, final revision
     - placement to global routing with commit e4c5504's scripts (hold at global routing to 27 ps): 7,699 hold cells there, stopped at the resizer's buffer limit (RSZ-0060) with ``u_issue.issued[6]/SI`` at -43.1 ps
     - -0.2 (before hold repair)
     - -
     - -43.1
     - -
     - -
     - -
     - final_slice.rst
   * - final-slice-4
     - ``wacc_slice``, final revision
     - fix stage of commit f2937f8 on final-slice-1's routing, 6 threads: three rounds as final-slice-3 (-39.5 ps on the third round's extraction), then a closing round of 3 threshold-voltage swaps and 10 hold buffers; finished to GDS and views
     - +6.7
     - 0
     - +15.0
     - 0
     - 0 router violations
     - 57.7%
     - final_slice.rst
   * - final-signoff-4
     - ``wacc_slice``, final revision
     - full sign-off run on final-slice-4 as ``wacc_slice_final`` with ``--record``: SIGNOFF PASS, 28 passed; port skew 42.7 ps, clock slew 30.3 ps, IR drop 0.38%, 53.1 mW
     - +6.7
     - 0
     - +13.8
     - 0
     - drc and lvs pass
     - -
     - final_slice.rst
   * - final-top-3
     - ``wacc``, final revision
     - final-top-2's placement, tree stage, global and detailed routing with commit f2937f8's scripts and final-slice-3's views, 6 threads: 1,411 hold cells at the tree stage, 18 at global routing (RSZ-0064), where ``tile_ready`` missed setup (-10.9 ps) and hold (-8.6 ps) on the output registers; routed extraction (figures here) with 23 signal pins over the slew limit, no fix stage
     - -23.4
     - -362
     - +1.7
     - 0
     - 0
     - 70.0%
     - final_slice.rst
   * - final-eco-5
     - ``wacc`` (final)
     - final-eco-3 resumed with commit 10c3dac's fourth round (1,628 cells, 3,260 nets) and a closing round (34 cells); flow report
     - -56.0
     - -541.4
     - -6.4
     - 0
     - 0
     - 70.1%
     - final_slice.rst
   * - final-eco-6
     - ``wacc`` (final)
     - final-eco-3 resumed with commit 64b22cf's fourth round (1,817 cells, 3,426 nets) and a closing round (66 cells); flow report
     - -10.8
     - -245.1
     - -7.2
     - 0
     - 0
     - 70.1%
     - final_slice.rst
   * - final-eco-7
     - ``wacc`` (final)
     - final-eco-3 resumed with commit 84d6e1f's fourth round (1,749 cells, 3,324 nets) and a closing round (51 cells); then finish, GDS and final-top-signoff-3 (SIGNOFF FAIL, 28 passed, slack failed)
     - -5.2 (sign-off)
     - -10.1
     - -13.1
     - 0
     - 0
     - 70.1%
     - final_slice.rst
   * - top-eco-12
     - ``wacc``
     - fix stage of commit f2937f8 on top-route-11, 8 threads: the same first round as top-eco-11 (2,102 cells), 57 nets rerouted after a pin without access, then 1,174 router markers from the fifth iteration on; stopped
     - -
     - -
     - -
     - -
     - 1,174 (stopped)
     - -
     - top_route_10.rst
   * - top-eco-13
     - ``wacc``
     - fix stage of commit bf988e6 on top-route-11, 8 threads: hold to 10 ps (243 hold cells, 411 cells changed), splits halfway to their far loads; 76 nets rerouted after a pin without access; failed at 915 router violations in the channel above slice 1, on the merge's wide select nets
     - +25.1 (round 0's estimate)
     - -
     - +10.0 (round 0's estimate)
     - -
     - 915
     - -
     - top_route_10.rst
   * - top-eco-16
     - ``wacc``
     - fix stage of commit 6437060 on top-route-11, 7 threads: rounds of 96 and 74 cells (84 hold cells, 54 splits), 284 and 148 nets rerouted, one restart after a pin without access; then finish, GDS and top-signoff-16 (SIGNOFF FAIL, 26 passed: clock slew 167 ps at TT on 12 pins; setup, hold and signal slew pass)
     - +17.7 (sign-off)
     - 0
     - +1.4
     - 0
     - 0
     - 69.8%
     - top_route_10.rst
   * - top-eco-17
     - ``wacc``
     - top-eco-16 resumed with commit 9243c15's fourth round (slow clock sinks to copies of their buffers: 4 cells, 10 nets); then finish, GDS and top-signoff-17 (SIGNOFF FAIL, 28 passed: VSS IR drop 1.514% against 1.5%)
     - +16.6 (sign-off)
     - 0
     - +0.3
     - 0
     - 0
     - 69.8%
     - top_route_10.rst
   * - top-eco-19
     - ``wacc``
     - top-eco-16 resumed with commit 2e85b3d's fourth round (slow sinks to near leaves or copies, late registers, 820 flat port hold cells: 824 cells, 1,651 nets); then finish, GDS and top-signoff-19 (SIGNOFF PASS, 29 passed)
     - +19.1 (sign-off)
     - 0
     - +1.3
     - 0
     - 0
     - 69.9%
     - top_route_10.rst
   * - top-eco-20
     - ``wacc``
     - top-eco-16 resumed with commit d931525's fourth round (flat port hold margin 3 ps: 1,046 cells, 2,095 nets); then finish, GDS, top-signoff-20 (SIGNOFF PASS, 29 passed) and flat timing PASS
     - +15.2 (sign-off)
     - 0
     - +1.6
     - 0
     - 0
     - 69.9%
     - top_route_10.rst
   * - final-eco-4
     - ``wacc`` (final)
     - final-eco-3 resumed with commit eca355d's fourth round (1,314 cells, 2,708 nets) and a closing round (77 cells); flow report
     - -74.1
     - -511.9
     - -11.4
     - 0
     - 0
     - 70.0%
     - final_slice.rst
   * - make-signoff-5, slice
     - ``wacc_slice``
     - clean clone at 8752936, fix stage at 31779de; finished, GDS, SIGNOFF PASS (28 passed)
     - +6.6 (sign-off)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 55.0%
     - make_signoff.rst
   * - route-timing-5
     - ``wacc``
     - make-signoff-5's routed top, ``signoff run --only timing`` with the corrected shift constraints
     - -8.6
     - -113.5
     - -15.5 (FF, both modes)
     - 0
     - 0
     - 69.9%
     - shift_constraints.rst
   * - final-signoff-5
     - ``wacc_slice`` (final)
     - make-signoff-final-1 (clean clone at 8752936, fix stage at 31779de); finished, GDS, SIGNOFF PASS (28 passed, with ``--record``)
     - +12.3 (sign-off)
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 57.7%
     - make_signoff.rst
   * - route-timing-final-1
     - ``wacc`` (final)
     - make-signoff-final-1's routed top, ``signoff run --only timing`` with the corrected shift constraints
     - -1.8
     - -8.4
     - -1.3 (FF, both modes)
     - 0
     - 0
     - 69.9%
     - shift_constraints.rst
   * - top-signoff-21
     - ``wacc``
     - top-eco-21: make-signoff-5's fix stage, resumed after round 1 (rounds 2 to 4); finished, GDS, SIGNOFF FAIL (25 passed; crossings, clocks, record failed; slack and slew open)
     - -62.2 (sign-off)
     - -1202.0
     - +3.3 (FF)
     - 0
     - 0
     - 69.9%
     - tops_make_signoff_5.rst
   * - top-signoff-22
     - ``wacc``
     - top-eco-22: top-eco-21 with patches/wacc_select_nets.tcl; finished, GDS, SIGNOFF PASS (29 passed, with ``--record``)
     - +11.9 (sign-off)
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 69.9%
     - tops_make_signoff_5.rst
   * - final-top-signoff-4
     - ``wacc`` (final)
     - final-eco-8: make-signoff-final-1's fix stage (five rounds, three attempts); finished, GDS, SIGNOFF FAIL (25 passed; crossings, stale pending rows, record failed; clock slew at TT open)
     - +13.1 (sign-off)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 70.0%
     - tops_make_signoff_5.rst
   * - final-top-signoff-5
     - ``wacc`` (final)
     - final-eco-9: final-eco-8 with patches/wacc_final_clock_leaf.tcl; finished, GDS, sign-off stopped after clocks failed (port skew 50.023 ps at SS; slack passed)
     - +10.8 (flow)
     - 0
     - +5.3 (flow)
     - 0
     - -
     - 70.0%
     - tops_make_signoff_5.rst
   * - final-top-signoff-6
     - ``wacc`` (final)
     - final-eco-10: final-eco-9 with patches/wacc_final_late_port_group.tcl; finished, GDS, SIGNOFF PASS (29 passed, with ``--record``)
     - +12.3 (sign-off)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 70.0%
     - tops_make_signoff_5.rst
   * - top-signoff-23
     - ``wacc``
     - top-eco-22 again, with signoff/pending as committed after f6773ef (two project rows, no ``wacc:`` row); SIGNOFF PASS (30 passed, record included)
     - +11.9 (sign-off)
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 69.9%
     - tops_make_signoff_5.rst
   * - final-top-signoff-7
     - ``wacc`` (final)
     - final-eco-10 again, with signoff/pending as committed after f6773ef (no ``wacc_final:`` row); SIGNOFF PASS (30 passed, record included)
     - +12.3 (sign-off)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 70.0%
     - tops_make_signoff_5.rst

The layout pictures are ``wacc_place.png`` (the block after detailed
placement, slices as their abstracts), ``wacc_slice_cts.png`` (the slice
after its clock tree), ``wacc_cts.png`` (the block after its clock tree), ``wacc_slice_route.png`` (the routed slice, slice-route-4),
``wacc_route.png`` (the routed block, top-route-4) and ``wacc_final.png``
(the finished block of top-eco-22, drawn by flow/picture.py from the final
stage's box list).
