Top routing, fourth pass
========================

Port budgets in the flow
------------------------

The constraints count every port budget from the register nearest the
registers' mean clock arrival (``at_mean_arrival``), and the register is picked
as the constraints are read. The flow read them before any parasitics, so the
pick came from delays without wires. On the routed top of top-route-3 the
reference register of the flow's report was clocked at 643.9 ps, while
sign-off's, picked on the extracted tree, was clocked at 857.9 ps (mean
848.2 ps). The flow therefore read ``tile_ready`` +20.9 ps where sign-off read
-137.0 ps on the same layout, and its fix stage repaired input hold and output
setup against a reference 204 ps early.

The flow's extraction itself was never the cause: the SPEF of the flow's
detailed-routing stage and sign-off's SS SPEF of the same layout give the same
worst path to 0.01 ps when each is read ahead of the constraints
(-137.01 ps).

Since commit 039c2e6 each routed stage reads its extraction before the
constraints, and stages on estimates first define the clocks, estimate the
propagated tree and only then read the budgets (``open_corners`` in
flow/routing.tcl). Routed stages write their timing report from a session of
their own (flow/report_extracted.tcl). Opened this way, the routed database of
top-route-3 reads -136.3 ps at the slow corner, against sign-off's -137.0 ps.
Flat timing reads its SPEF ahead of the SDC as well.

Fix stage with the budgets read right (top-eco-4)
-------------------------------------------------

The fix stage ran again on top-route-3 with the new reading. Its clock fixes
split four slow leaves, moved 12 groups of early port registers against the port registers' mean of
803.1 ps and padded the merge clone's three leaves by 86 ps. Setup repair
started at -94.8 ps and stopped at -70.0 ps on ``tile_ready`` into
``u_output_queue.tile_data[225]``. Hold repair started at -58.6 ps and needed
3,302 buffers for +15.0 ps (top-eco-3, against the early reference, had used
473), which left 11,522 new or resized cells and 34,515 nets to reroute. The
incremental global route took about 35 minutes. Detailed routing then fell
only slowly (27,686, 6,026, 4,635, 3,607, 3,394 and 3,305 violations after
its first six passes, 8 to 20 minutes each), and the run was stopped.

The hold misses are real at the fast corner. A static read of top-route-3 with
its extraction listed 3,144 endpoints below the 15 ps margin: 1,596 from
``prod_data`` into the skid entries, 997 from the skid entries into the issue
registers, and 233 from the merge registers into the tile buffer's write data.
The inputs' minimum delay is 0 against the reference register, and the 5%
derates apart at launch and capture with no common path to credit cost about
10% of the insertion delay on every input.

Kit delay cells were tried for hold on the same database: with
``HB*xp67_ASAP7_75t_R`` allowed, repair used 5,299 of them and stopped at
-16.0 ps, so the fix stage keeps buffers.

Setup on the tile port
----------------------

With the budgets read right, the worst path of top-route-3 at SS is
``tile_ready`` into the output queue's data registers, -75.8 ps::

   Startpoint: tile_ready (input port clocked by clk)
   Endpoint: u_output_queue.tile_data[234]$_DFF_P_
                      857.9  857.9   clock network delay (propagated)
                      500.0 1357.9 v input external delay
                            1756.0   data arrival time
                      727.7 1727.7   clock network delay (propagated)
                            -75.8   slack (VIOLATED)

``tile_ready`` feeds three selects of all 512 output registers
(``take_skid``, ``take_read`` and ``hold_output``), 1,536 loads, and the tree
that repair built for them took nine buffers in series. The capture register
is clocked 20 ps before the reference (837.7 ps against 857.9 ps, both late),
but the 5% derates, which have no common clock path to credit on a port path,
put its early arrival at 727.7 ps: 110 ps of the 500 ps go to the derates.

Tile port's control registers anchored (top-place-5, top-grt-5, top-route-4)
----------------------------------------------------------------------------

On top-route-3 the placer had drawn 46 registers of the tile buffer's read
state and the output queue's slot counter (``level_count``, ``not_empty``,
``read_taken``, ``slot_number``, ``slot_following``, ``tile_index``) to x = 11
to 26 um, beside the configuration registers at the APB end of the north strip,
while ``tile_ready`` enters at x = 302.6 um. The fourth pass (commit af4fd41)
fixes the 69 registers of the output queue and the tile buffer other than the
1,024 data registers in rows under ``tile_ready`` for the timing-driven
placement (flow/wacc_place.tcl), and frees them for legalization, which moved
no cell more than 55.9 um. A placement region held them at first, but the
detailed placer then kept every other cell out of the region, and the strip's
repair buffers found no place (DPL-0036).

Global routing (top-grt-5) ended with no overflow. Its balance passes moved
the register groups' arrivals by up to 165 ps, so the budgets are now read
again after them, before timing repair. On global-routing estimates two paths
that now cross the strip led: ``u_reset.reset_core`` into
``u_registers.sequence_error_flag`` through the issue logic in the south
strip (-175.1 ps), and ``u_issue.issued`` into the slot counter through the
configuration registers at the west end (-65.5 ps). The estimate puts
100 ps on each 100 um wire stage of them.

Detailed routing (top-route-4) ended with no violation in 55 minutes on eight
threads, beside the slice's fix stage. On its extraction, read ahead of the
constraints, setup is +1.5 ps at SS (the flow's report) and +3.8 ps in a read
with the flow's SPEF and the constraints alone, both on ``tile_ready`` into the
output register ``u_output_queue.tile_data[292]``. Both crossing paths pass.
``tile_ready``'s data path is 289 ps, against 398 ps on top-route-3, and the
capture register's early clock arrival is 724.8 ps against the reference's
883.5 ps late::

   Startpoint: tile_ready (input port clocked by clk)
   Endpoint: u_output_queue.tile_data[292]$_DFF_P_
                      883.5  883.5   clock network delay (propagated)
                      500.0 1383.5 v input external delay
    65   54.0   40.2   22.0 1567.9 v place9466/Y (BUFx12f_ASAP7_75t_SL)
     1    0.6   25.1  104.8 1672.7 v _21705_/Y (AO222x2_ASAP7_75t_SL)
                            1672.7   data arrival time
                      724.8 1724.8   clock network delay (propagated)
                               3.8   slack (MET)

Hold is left to the fix stage: -68.1 ps at FF and -73.8 ps at SS.

The slice on the current scripts (slice-7)
------------------------------------------

The new reading changes the slice's stages too, so the slice was built again
from its sources with the scripts of commit 039c2e6, on four threads beside the
top's runs (global routing 1,133 s, detailed routing 2,003 s, fix stage
2,835 s, finishing 477 s). Its flow reports setup +10.4 ps at SS after detailed
routing and +6.4 ps after the fix stage, with hold +6.4 ps at FF.

Sign-off failed on port skew: 59.2 ps against 50 ps, 33 of 884 port registers
over, worst ``g_lane[3].u_lane.products_s0[8]`` at 307.4 ps against a mean of
248.2 ps. The fix stage had moved 17 groups of late port registers to
buffers on earlier taps, as in make-signoff-3, but nine of the buffers hung on
one leaf (``clkbuf_5_1__f_clk``, then 20 loads, most 45 to 58 um away), and the
buffer ``clock_eco_1`` took 70.4 ps against the 25 ps that the stage allows
for. The ir, routing, drc and mutants checks of this run ended in errors,
since its output folder was moved while they ran; their results are unknown.

A trial that lets each tap feed one new buffer (slice-7b, fix stage rerun,
not kept) spread the groups over 17 taps, but the late groups then took taps
up to 22 ps later than wanted: port skew 61.5 ps, 21 of 884 registers over
(``g_lane[3].u_lane.products_s0[27]`` at 310.9 ps, on a buffer whose nine
sinks span 29 um). Hold at FF rose to +13.1 ps. Every other check that ended
passed; drc and routing were stopped. The move to earlier taps needs
to judge each tap by the arrival that its buffer will give, wire included.

The fix stage now takes a second clock round on the first round's extraction
(slice-7c, commit 76743fe): a moved buffer whose port registers are still
more than 30 ps past the mean is fed from the tap that makes up for the stage
delay that the extraction measured. After the first round all 17 groups were
late, at 283.5 to 310.7 ps against a mean of 249.1 ps, with stage delays of
30.5 to 48.8 ps; the second round moved all 17 buffers to taps 222.5 to
232.9 ps, and two registers on a leaf of the tree itself stayed::

   clock_eco_6: 9 port registers at 310.7 ps (stage 48.8 ps, mean 249.1 ps) move to net8523 (tap at 222.5 ps)

slice-7c then signed off: SIGNOFF PASS, 28 checks passed, port skew 36.2 ps,
setup +6.4 ps at SS, hold +12.1 ps at FF, IR drop 0.44% at 69.9 mW, 30,316
placed cells. Its fix stage took 4,379 s with the second round and the repair
round, on four threads beside the top's fix stage. The top of this pass is
still built on the views of slice-eco-2.

Fix stage (top-eco-5)
---------------------

The fix stage on top-route-4 (commit ac7e983's scripts) split five slow clock
leaves, and against the port registers' mean of 825.0 ps moved 16 groups of
early port registers to later taps (15 of them on the merge gate's tree) and
padded 16 of that tree's leaves by 25 to 38 ps. Setup repair started at -12.0 ps and ended at
+1.3 ps. Hold repair started at -73.8 ps on 6,080 endpoints and stopped at
-28.6 ps (RSZ-0064), worst into ``u_output_queue.tile_data[1]``. The round
left 12,027 new or resized cells and 28,179 nets to reroute. Its incremental
global route, which runs on one thread, had not ended after two hours, where
top-eco-4's route of 34,515 nets had taken about 35 minutes, so top-route-4
has had no fix stage and no sign-off run. The top's hold repair, which its
global routing leaves to this stage, has to move ahead of detailed routing, or
the incremental route has to give way to one of the whole top.
