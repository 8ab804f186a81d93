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

Fix stage (top-eco-2, top-eco-3)
--------------------------------

The first run of the new fix stage (top-eco-2) split four clock leaves, among
them three buffers that the port-register move at global routing had made, and
moved 12 groups of early port registers and padded 3 leaves, against the
port registers' mean of 803.1 ps. The merge clone's three leaves at the west end, which clock the slot
counter, had no tap of their own tree in reach and got five delay stages each
(86 ps)::

   clkbuf_leaf_35_clock_head_merge_net12381: sink slew 59.3 ps, 1 of its 16 sinks past a gap of 27.2 um move to clock_fix_019224
   16 early port registers of clknet_leaf_99_clock_head_ungated_net12375 below root move to clock_fix_019228 on clknet_leaf_112_clock_head_ungated_net12375 (tap at 779.4 ps)
   clock_leaf12389 gets 5 delay stages for 86.0 ps

Its clock round rerouted 391 nets, and the second pass of the detailed router
then stopped with DRT-1231 on the scan-enable pin of a skid register
(``g_column[3].u_skid.issue_data_inverted[161]``) beside one of the new
buffers, after 27 minutes. top-eco-3 takes the clock fixes into the single
repair round, so that the top's detailed routing runs once in the stage, and
reroutes the nets of every cell within 0.5 um of a changed one as well. It
moved the same registers, repaired setup to -32.2 ps on its own extraction
(100 endpoints left, worst ``u_output_queue.tile_data[225]``) and hold to
+5.0 ps with 473 buffers, and then had to reroute 36,994 nets. Its incremental
global route ran for 45 minutes without an end, and the run was stopped to
free the machine for a sign-off read of the routed top, since the session
could not have taken the stage, the finishing stage and a full sign-off run.

Sign-off read of the routed top (top-signoff-3p)
------------------------------------------------

The routed top went through the finishing stage without the fix stage, and
``signoff run --only slack,clocks,electrical,gatesim`` read it. This is no
sign-off, and hold is unrepaired there by design.

.. list-table::
   :header-rows: 1

   * - Item
     - make-signoff-3 (94d5e8c, after its fix stage)
     - top-signoff-3p (top-route-3, no fix stage)
   * - setup at SS
     - -199.2 ps on 555 endpoints
     - -137.0 ps on 508 endpoints
   * - worst setup path
     - ``tile_ready`` into ``u_tile_buffer.read_taken``
     - ``tile_ready`` into ``u_tile_buffer.not_empty``
   * - signal pins over the slew limit at SS
     - 116, worst 687.2 ps
     - 23, worst 476.0 ps
   * - port skew at SS
     - 59.9 ps (skid entries early)
     - 96.3 ps (``u_output_queue.tile_index[0]``, on the west clone, 706.6 ps against a mean of 802.9 ps)
   * - clock-pin slew at TT
     - 97.0 ps on 19 pins
     - within the limit
   * - gate-level runs
     - idle fails from every start
     - all 20 pass

The sign-off extraction reads the top's setup far worse than the flow's: the
flow read +20.9 ps on top-route-3 and +100.8 ps on make-signoff-3's route. The
worst path shows why the tile port still misses. ``u_tile_buffer.not_empty``
and the slot counter sit at the west end beside the register file, on the
merge gate's clone there, which clocks them 199 ps before the reference
register of the port delays (658.7 ps against 857.9 ps), and ``tile_ready``
takes 379 ps to reach them::

   Startpoint: tile_ready (input port clocked by clk)
   Endpoint: u_tile_buffer.not_empty$_SDFF_PP0_
                     0.0194    0.0019    0.8579 ^ g_column[3].u_skid.issue_data_inverted[232]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               0.5000    1.3579 v input external delay
                     0.0299    0.0000    1.7371 ^ u_tile_buffer.not_empty$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                     0.0138    0.0005    1.6587 ^ u_tile_buffer.not_empty$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                        -0.1370   slack (VIOLATED)

The fix stage pads that clone's three leaves by 86 ps, which leaves about
50 ps to find. The registers that ``tile_ready`` reaches belong next to the
tile pins, at the same arrival as the port registers there. The next pass
should keep them there at placement, and read the fix stage's timing from
the sign-off extraction rather than the flow's.
