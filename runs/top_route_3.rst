Top routing, third pass
=======================

The third pass rebuilt the top from its floorplan on the views of the signed-off
slice (slice-eco-2), with three changes made for the misses of top-signoff-2.

- ``tile_ready`` enters at the middle of the tile pins, between data bits 255
  and 256. From the west end of the 200 um row its fan-out tree took 380 ps
  of the 500 ps budget (top-signoff-2: -33.5 ps on 119 endpoints).
- The fix stage of the top has clock fixes of its own (flow/wacc_eco.tcl). A
  clock leaf whose sinks lie on both sides of a tile-buffer macro column is
  cut at the widest gap between its sinks, and the far part gets a copy of the
  leaf buffer. Leaf nets route on M2 and M3, which the macros block, and three
  such leaves had 137 ps of clock slew at TT against the limit of 60 ps. Port
  registers more than 35 ps before the port registers' mean clock arrival
  move to a buffer fed from a later tap of their own gate's tree (port skew
  51.1 ps against 50 ps).
- The fix stage repairs slew, setup and hold in two rounds, the second on the
  extracted parasitics of the first round's rerouted nets. One round had left
  40 signal pins over the slew limit and -0.65 ps of hold at FF.

Global routing (top-grt-4)
--------------------------

Global routing ended with no overflow. On its parasitics the merge group's
clone at the west end of the north strip clocks the output queue's slot
counter (``u_output_queue.slot_number``, placed at x = 16 um beside the
register file) about 200 ps before the registers' mean, which the port delays
count from, and ``tile_ready`` reaches it across 290 um::

   Startpoint: tile_ready (input port clocked by clk)
   Endpoint: u_output_queue.slot_number[13]$_SDFFE_PP0P_
                     984.4  984.4   clock network delay (propagated)
                     500.0 1484.4 ^ input external delay
                           1907.6   data arrival time
                     776.9 1776.9   clock network delay (propagated)
                           -192.3   slack (VIOLATED)

The same paths led at global routing with the earlier pin order too:
make-signoff-3 (commit 94d5e8c) read -206.7 ps on
``u_output_queue.slot_number[1]``, with the clock reference at 1,139 ps and
the capture clock at 855 ps. In top-route-2 these paths passed after
extraction, which reads the leaf nets far faster than the global-routing
estimate.

The first attempt (top-grt-4a) moved no registers and ended at -160.2 ps. The
second added buffers in the database alone, and timing repair then stopped with
EST-0104 (inconsistent parasitics state). In the third the buffers go in
through the resizer: 22 groups of early port registers, 280 registers in all (seven groups below the merge gate, fifteen on the ungated tree),
moved to taps 25 ps before the port registers' mean of 909.6 ps.

Detailed routing (top-route-3)
------------------------------

Detailed routing ended with no violation in 54 minutes on seven threads, beside
another detailed route of the top on six. On the flow's extraction the worst
setup path is ``tile_ready`` into ``u_output_queue.tile_data[293]`` at
+20.9 ps, with a data path of 280 ps where top-signoff-2 had 380 ps. Hold
is left to the fix stage, at -91.0 ps.

make-signoff-3 routed the top at commit 94d5e8c, with ``tile_ready`` at the
west end of the row and without the port-register move at global routing, on
the same slice views. Its flow extraction read +100.8 ps, with
``u_output_queue.slot_number`` worst and no tile-data register among its five
worst paths. Two runs are not enough to tell how much of the 80 ps between
them comes from the pin order, from the port-register move or from the trees
that each run built.
