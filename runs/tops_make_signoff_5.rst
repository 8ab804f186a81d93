Tops of make-signoff-5 and make-signoff-final-1
===============================================

The tops of both revisions, routed in make-signoff-5 (base) and
make-signoff-final-1 (final) under the corrected ``shift`` constraints
(*Shift-mode constraints and clock reach*), taken through their fix stages,
finishing and sign-off. Both runs' clones were at b86ccb0 for the steps below;
the stage inputs of b86ccb0 and 31779de are the same.

Fix stages
----------

top-eco-21 (base). Rounds 0 and 1 ran in the earlier session and were saved.
The stage was resumed after round 1 by running flow/wacc_eco.tcl on the saved
round in the same folder (the stage's wrapper, flow/eco_attempts.sh, removes
the saved round when it starts), then ``make signoff`` went on from it. The
resumed part took 9,236 s:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells new or resized
     - Nets rerouted
     - Note
   * - 0
     - 554
     - 1,202
     - earlier session
   * - 1
     - 79
     - 160
     - earlier session
   * - 2
     - 1
     - 2
     - slew repair only
   * - 3
     - 1,397
     - 2,805
     - flat port hold (1,337 register inputs under 3 ps at FF); the first
       attempt stopped on DRT-1231 and the second rerouted the 70 nets it listed
   * - 4
     - 98
     - 201
     - closing round on round 3's extraction (setup -109.0 ps at SS, hold
       +1.5 ps at FF)

The stage ended with 0 router violations, but the finished top's own report
read setup -62.2 ps at SS (TNS -1.202 ns): the closing round's repair is
judged on estimates and its extraction is not read again.

final-eco-8 (final). The stage started again from the routed database and took
12,348 s. Attempt 1 stopped on DRT-1231 in round 0 and listed 64 nets; attempt
2 ended by signal 11 in round 3's detailed routing; attempt 3 resumed after
round 2. Round 0 changed 121 cells (310 nets), round 1 33, round 2 1, round 3
2,289 (4,344 nets; 2,050 register inputs under 3 ps of flat hold at FF), and
the closing round 9 (round 3's extraction: setup +12.1 ps, hold -7.2 ps).
The finished top's report read setup +10.7 ps and hold +5.5 ps.

First sign-off runs
-------------------

top-signoff-21 (base, ``make signoff`` of make-signoff-5)::

   signoff-wacc                   1878 s  exit 1   SIGNOFF FAIL wacc (not signed off): 25 passed; failed: crossings, clocks, record; open: slack, electrical

- ``setup/func/SS: -0.062213 ns, u_merge.select[3]$_SDFF_PP0_/QN to
  u_merge.tile_data[484]$_DFF_P_/D; 34 of 12718 endpoints miss``, and
  ``slew/func/SS: 109 pins over; worst _19110_/B1 0.4337 ns (at most 0.32)``,
  both open under the pending rows of the routed top.
- ``unlisted/shift: 4 crossings with no [[crossing]] entry: presetn
  (asynchronous) to u_reset.u_apb_sync.stage1 (pclk) ...``: the reset
  entries named ``func`` only, and sign-off 1.6d searches the ``shift`` mode's
  crossings as well.
- ``pending/slew/*/TT: nothing fails under the pending row
  wacc:clocks:slew/*/TT``: the fix stage had repaired the clock slew.
- record: exceptions 15 against 14 recorded (the clock gates' SE pin case)
  and the new slack.

Flat timing on the same databases read SS func setup -62.2 ps. Clock reach,
scan shift, idle ratio (6.1%), the floorplan check and cell counts passed.

final-top-signoff-4 (final, ``make signoff REVISION=final``)::

   signoff-wacc                   2165 s  exit 1   SIGNOFF FAIL wacc_final (not signed off): 25 passed; failed: crossings, slack, electrical, record; open: clocks

Slack and signal slew passed (setup +13.1 ps at SS, hold +5.5 ps at FF, port
skew 49.9 ps); their pending rows then failed for matching nothing. Crossings
failed as at the base. Clock slew at TT missed on 2 of 5,533 pins:
``84.028 ps (at most 60), u_output_queue.skid_data[171]$_DFF_P_/CLK``. Among
the project's checks, flat timing failed at FF (hold -2.4 ps, ``tile_ready``
into ``u_output_queue.tile_group_end``, both modes), the floorplan check read
0.700 of the core against its bound of 0.70 (sign-off's figure: 70.03%), and
the revision comparison found no base top in that clone; run again with the
base clone's databases beside it, it passed (outline and 2,040 pin shapes
identical).

Causes
------

Base select nets. Sign-off's 110 slew pins lie on two nets of the merge's
select tree, read on the finished database:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Pins over
     - Worst
     - Driver
     - Loads at
   * - net14603
     - 59
     - 60
     - 433.7 ps
     - wire14609, BUFx16f at (306.3, 161.7)
     - x 316 to 330, y 189 to 190 um
   * - net20175
     - 103
     - 50
     - 394.8 ps
     - wire20181, BUFx16f at (331.1, 199.5)
     - x 334 to 366, y 189 to 190 um

net14603's driver stands 28 um south of its loads, in the channel between two
slices, since the fix stage legalizes nothing in the merge's channel. Ahead of
net20175's driver stood three more BUFx16f, wire18363, wire18714 and
wire18784, each driving only the next, in successive rows at x 331.07 um: the
fix stage leaves nets of more than 32 loads to repair_design, which reads no
extraction there (EST-0027), found the same slew miss in each round ("Found 2
slew violations. Inserted 1 buffers in 2 nets") and put one more buffer at the
driver each time. The failing path runs through both nets and the chain
(wire14609 to place9375 238 ps, the chain 102 ps, wire20181 to ``_18871_``
282 ps).

Final clock leaf. ``clknet_leaf_6_clock_head_merge_net14509`` has its buffer
at (286.2, 213.7) um among 14 of its registers; ``skid_data[171]`` and
``[174]`` stand 13 um west of it and two ``clock_fix`` buffers 21 um
north-west, so those two registers hang on the far end of its wire.

Fixes
-----

- signoff/wacc.toml lists ``rst_n`` and ``presetn`` as reset crossings in
  ``shift`` too. The synchronizers are plain flops, not on a chain, so ``shift``
  leaves them as in ``func``. ``signoff run --only crossings`` on the base top
  then passed 11 of 11 items.
- patches/wacc_select_nets.tcl (base) removes the three stacked buffers,
  moves each driver to the centroid of its loads (legalized at (323.73, 190.62)
  and (349.11, 190.62)), and reroutes the 4 nets touched: 0 router violations
  after 3 iterations. This is top-eco-22; its finished report read setup
  +11.9 ps, hold +3.9 ps and no slew pin over.
- patches/wacc_final_clock_leaf.tcl (final) gives the leaf's registers more
  than 8 um from its buffer a BUFx4f of their own, legalized at
  (273.46, 213.03) um beside them, and reroutes the two nets: 0 router
  violations. This is final-eco-9; its finished report read setup +10.8 ps and
  hold +5.3 ps.
- signoff/pending in both clones loses every row that no longer matches a
  miss, and these runs read that list. The committed list lost the base top's
  rows in 96990ae but kept the final top's three rows of route-timing-final-1
  until the commit after f6773ef, which also added a row for each project
  check that fails on final-eco-10 (``flat_timing_final`` and
  ``floorplan_wacc_final``). With that list, ``signoff run`` on top-eco-22
  (top-signoff-23) and on final-eco-10 (final-top-signoff-7) ended SIGNOFF
  PASS, 30 passed each (record included), with the figures of top-signoff-22
  and final-top-signoff-6: setup +11.9 and +12.3 ps at SS, hold +3.9 and
  +5.3 ps at FF, 348.8 and 234.5 mW.

Both patches lie outside the build and CI and read the fixed database that
the fix stage left (build/LEVEL/5_3_eco.odb, kept as 5_3_eco_unpatched.odb);
``make`` then finishes the patched database.

Second sign-off runs
--------------------

top-signoff-22 (base, ``signoff run --record`` beside the project's checks,
on top-eco-22 with make-signoff-5's slice)::

   SIGNOFF PASS wacc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +11.9 ps
     - +99.1 ps
     - +141.7 ps
   * - hold, func
     - +18.5 ps
     - +10.8 ps
     - +3.9 ps
   * - setup, shift
     - +363.6 ps
     - +556.1 ps
     - +649.9 ps
   * - hold, shift
     - +18.5 ps
     - +10.8 ps
     - +3.9 ps
   * - port skew, ``clk``
     - 33.0 ps
     - 34.8 ps
     - 38.2 ps
   * - port registers' mean clock arrival
     - 527.6 ps
     - 392.2 ps
     - 315.7 ps

Clock slew 37.6 ps, IR drop 1.21% (8.48 mV) at 348.8 mW, utilization 69.9%,
0 DRC and router violations. runs/signoff.csv's base top rows come from this
run. The project's checks on the same databases are below.

final-top-signoff-5 (final, ``signoff run --record`` on final-eco-9 beside
the project's checks). Slack, electrical, crossings and the checks before them
passed; clocks failed on one item::

   fail port_skew/func/SS/clk: 0.050023 ns (at most 0.05), u_output_queue.tile_data[180]$_DFFE_PP_/CLK at 0.5968, mean 0.5468; 1 of 2911 port registers over

The clock slew at TT passed. final-top-signoff-4 had read 0.049946 ns on the
same register at 0.5966 ns: the rerouted leaf moved it by 0.2 ps. The run was
stopped during drc so that the next patch could be finished, and no later
check of it counts.

tile_data[180] and nine registers beside it hang on clock_fix_0_net19534, a
sub-leaf that a BUFx4f_ASAP7_75t_L (clock_fix_019540) drives 17 um from its
leaf buffer. In OpenSTA on sign-off's SS extraction, the SLVT twin of that
buffer brought the ten clock pins 7.4 ps earlier (642.7 to 635.3 ps at
tile_data[180]); the next latest port registers, tile_data[147] and a group
of five near 638.7 ps, stood 3.3 ps below the group, and the ten registers'
setup slack at SS is at least 83 ps. patches/wacc_final_late_port_group.tcl
swaps it (same outline and pins, checked by the script; nothing is placed or
routed again): final-eco-10. Its finished report read setup +10.8 ps and hold
+5.3 ps.

final-top-signoff-6 (final, ``signoff run --record`` on final-eco-10 with
make-signoff-final-1's slice)::

   SIGNOFF PASS wacc_final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +12.3 ps
     - +114.8 ps
     - +154.3 ps
   * - hold, func
     - +19.9 ps
     - +12.0 ps
     - +5.3 ps
   * - setup, shift
     - +191.4 ps
     - +391.2 ps
     - +472.1 ps
   * - hold, shift
     - +19.9 ps
     - +12.0 ps
     - +5.3 ps
   * - port skew, ``clk``
     - 47.2 ps
     - 44.7 ps
     - 43.8 ps
   * - port registers' mean clock arrival
     - 546.8 ps
     - 406.2 ps
     - 326.5 ps

The latest port register is now ``tile_data[147]`` at 594.0 ps, as the
trial had it. Clock slew 41.2 ps, IR drop 0.83% (5.78 mV) at 234.5 mW,
utilization 70.03%, 0 DRC and router violations. runs/signoff.csv's
``wacc_final`` rows come from this run.

Checks run beside the sign-off runs
-----------------------------------

The project's checks in ``make signoff`` read netlists and activity written
from the finished databases. Run on their own (``make signoff-checks``) after
a patch, they read the netlists written before it, since ``make signoff``
passes the databases to them with ``-o`` and only its own first step removed
those files; the first check runs beside top-signoff-22 and
final-top-signoff-6 did so and are not counted. ``signoff-checks`` now removes
them itself, and both were run again on the patched databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Base (top-eco-22)
     - Final (final-eco-10)
   * - flat timing, SS
     - PASS: func setup +6.6 ps, hold +11.6 ps; shift setup +363.6 ps
     - PASS: func setup +12.5 ps, hold +12.1 ps; shift setup +191.4 ps
   * - flat timing, FF
     - PASS: func setup +160.4 ps, hold +2.4 ps; shift setup +649.9 ps
     - FAIL: hold -2.7 ps in both modes, ``tile_ready`` into
       ``u_output_queue.tile_group_end``
   * - clock reach, top
     - PASS, 5,468 clock pins, both modes
     - PASS, 5,558 clock pins, both modes
   * - scan shift
     - PASS, 21 chains, 0 of 200 bits wrong
     - PASS
   * - idle ratio
     - PASS, 6.1% (6.48 of 107 mW)
     - PASS, 5.7% (6.48 of 114 mW)
   * - SLVT share
     - PASS, 6,513 of 150,995 cells (4.3%)
     - PASS, 8,255 of 174,372 cells (4.7%)
   * - floorplan, top
     - PASS
     - FAIL: utilization 0.700 of the core, bound 0.70
   * - cells, top
     - 41,105 placed (hold 4,212, repair 8,465)
     - 42,802 placed (hold 3,903, repair 9,342)
   * - revision comparison
     - -
     - PASS, with the base clone's databases beside it
   * - tile streams, column bias
     - -
     - PASS, PASS

The base figures equal those of the first run except the cell count of the
SLVT check (150,998 there). The hand-off views were built by ``make handoff``
for both revisions; ``scripts/clock_reach.tcl`` read with each hand-off
``wacc_shift.sdc`` found all 5,468 (base) and 5,558 (final) top clock pins
clocked on both edges.

Still open
----------

- flat timing of the final top: hold -2.7 ps at FF in both modes, ``tile_ready``
  into ``u_output_queue.tile_group_end`` (final-eco-8: -2.4 ps);
- the final top's floorplan check: 0.700 of the core against the flow's bound
  of 0.70;
- the fix stage itself: its slew repair on nets of more than 32 loads reads no
  extraction and stacked buffers round after round, and its closing round is
  not judged on a fresh extraction, so the base top needed a patch.
