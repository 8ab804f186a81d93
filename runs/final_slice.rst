Final revision: the slice's first layouts
=========================================

final-slice-1 is the final revision's slice (``REVISION=final``) built by
commit 478a558's flow, 4 threads: 25,163 cells at synthesis (15.9% more than
the base), 51.9% starting utilization. Its fix stage ended at +9.9 ps of setup
at SS and +11.4 ps of hold, with 0 router violations. Its finishing stage was
stopped twice by the machine's memory limit while top layouts ran beside it,
and ran to GDS in 325 s beside a top's placement.

final-signoff-1
---------------

``signoff run signoff/wacc_slice.toml -D design=designs/wacc_slice_final.json
-D build_root=build/final`` on final-slice-1 ended SIGNOFF FAIL with 26 checks
passed. slack passed (setup +10.9 ps, hold +13.2 ps), as did drc, lvs, ir,
power, gatesim, mutants and goals. Three checks failed:

- record: the run took its name from the configuration, ``wacc_slice``, and
  was compared with the base's rows of runs/signoff.csv (cell area 4,746.8
  against 4,084.4 um2, 25,156 against 21,696 cells). The final revision's
  runs are named ``wacc_slice_final`` and ``wacc_final`` since 33562e8.
- electrical: 8 signal pins over the 320 ps slew limit, the same at every
  corner::

     g_lane[3].u_lane.index_s0[1]$_DFF_P_/D    0.320000    0.471800   -0.151800 (VIOLATED)
     g_lane[4].u_lane.row_pair_s0[0]$_DFF_P_/D    0.320000    0.471492   -0.151492 (VIOLATED)

  The first is on net12344, which a BUFx12f at (70.4, 49.4) drove to three
  lane registers at (31.3, 102.1), (76.2, 104.0) and (111.8, 99.9), up to
  93 um away. The driver was at its largest, and the routed wire's resistance
  set the slew, so repair_design left it.
- clocks: 68.0 ps of clock slew at TT on 2 of 4,421 clock pins, against 60 ps,
  at ``u_transform.g_row[0].u_row_transform.carry_q[8]``. Its leaf,
  ``clknet_leaf_35_clk``, drove 17 sinks from (46.5, 101.5), two of them 45 um
  away; the slice's leaf split named slice-7's one long leaf.

final-slice-2
-------------

The fix stage of commit e6730a0 on final-slice-1's routing splits every long
signal net whose far loads pass 300 ps (seven nets, net12344 and net10213
among them) and every clock leaf that reaches past 30 um (six leaves). It
ended at -20.3 ps of setup at SS::

   issue_row_pair[0] (in)                    4.9
   hold16154/Y (BUFx2_ASAP7_75t_R)          34.3
   hold11056/Y (BUFx4f_ASAP7_75t_SL)        24.6
   hold16155/Y (BUFx2_ASAP7_75t_R)          52.2
   place10218/Y (BUFx6f_ASAP7_75t_SL)       25.8
   hold16156/Y (BUFx2_ASAP7_75t_R)          65.8
   slow_net16141/Y (BUFx6f_ASAP7_75t_R)     80.3
   g_lane[4].u_lane.row_pair_s0[0]$_DFF_P_/D
   -20.3 ps

The same round's hold repair put a BUFx2 (hold16156) at the driver of the
split net's 50 um wire, ahead of the split's buffer. The resizer guards a hold
buffer only by the design's worst setup slack, which lay elsewhere. Since
614c4e1 the fix stage's hold repair keeps 10 ps of setup slack on the paths it
delays. Its finishing stage was stopped.

final-slice-3, the fix stage of commit e4c5504 on the same routing, put the
same BUFx2 at the same place (hold16162, 67.5 ps into the 12.2 fF wire) and
ended at -30.3 ps of setup at SS, with hold +11.3 ps and 207 hold buffers in
its repair round. The setup margin does not hold it back: the resizer
estimates a hold buffer's delay with the endpoint pin's load, not the wire's,
so the buffer looked cheaper than it was. A second path,
``issue_slot[4]`` into ``g_lane[0].u_lane.index_s0[3]``, read -9.0 ps
through a BUFx2 hold buffer driving 28.1 fF (113.1 ps, 232.1 ps of slew).
The cure is open: hold delay on these lane inputs belongs next to the
registers, after the split, or the split's buffer must come first.

Its finishing stage wrote the finished database, DEF, netlist and SPEF, and
its report session was stopped by the machine's memory limit; GDS and views
followed from those files. final-signoff-3 on it (``-D name=wacc_slice_final``)
ended SIGNOFF FAIL with 27 checks passed. electrical and clocks now pass (no
signal pin over the slew limit, clock slew within 60 ps at TT), as do drc,
lvs, routing, ir, power, gatesim, mutants and goals; hold is +12.6 ps. Two
checks fail::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.028141 ns (at least 0), issue_row_pair[0] to g_lane[4].u_lane.row_pair_s0[0]$_DFF_P_/D; 2 of 9730 endpoints miss, by 0.035 ns in all
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for wacc_slice_final: run once with --record, and commit it

The record is written once a run passes otherwise.

final-slice-4
-------------

The fix stage of commit f2937f8, on the same routing with 6 threads, ends
with a closing round whenever its last extraction still misses setup. Its
three rounds repeated final-slice-3's work (26 cells, then 0, then 238 with
229 hold buffers), and the third round's extraction read -39.5 ps at SS on
the same path. The closing round repaired setup on that extraction without
removing a buffer. The resizer swapped the threshold voltage of three cells
on the failing paths and reached +6.7 ps on its estimate, and hold repair
added 10 hold buffers. The 13 changed cells were rerouted with 39 nets and
0 router violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-slice-3
     - final-slice-4
   * - setup at SS (flow's report on the extraction)
     - -30.3 ps
     - +6.7 ps
   * - hold at FF
     - +11.3 ps
     - +15.0 ps
   * - router violations
     - 0
     - 0
   * - fill markers (router's checker, before and after)
     - not run (report stopped)
     - 363 and 363

Its finishing stage took 314 s, run beside the top's fix stage. Its first
attempt had been stopped by the machine's memory limit in its report session,
and the stage was run again from the fix stage's database.

final-signoff-4
---------------

``signoff run signoff/wacc_slice.toml -D design=designs/wacc_slice_final.json
-D name=wacc_slice_final -D build_root=build/final --record`` on
final-slice-4 ended SIGNOFF PASS with 28 checks passed (levels, frozen,
antenna, rebuilt, faults and record not applicable) in 906 s::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS wacc_slice_final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +6.7 ps at SS, hold +13.8 ps, port skew 42.7 ps, clock
slew 30.3 ps, IR drop 0.38% (2.69 mV), 53.1 mW, 25,156 cells at synthesis
and 4,753.2 um2 of cell area. The run wrote the first rows of
``wacc_slice_final`` into runs/signoff.csv. Its mutant check passed its bars
with seven survivors, four of them in the bias registers. The workload test
was extended afterwards (bias read-back with every bit both ways, a rewrite of
one channel, a core reset after bias writes, and a layer of small products
that carries every transform adder through its upper bits), and a later
``--only design,bench,mutants`` run of the final slice caught 30 of 30 and
18 of 20, all twelve bias mutants among them. The survivors that no legal
stimulus shows are listed in *Winograd output accumulator specification*,
Verification. final-signoff-4 itself ran the earlier workload (8,118 cycles
against 13,655 now), so its bench figures in runs/signoff.csv are the earlier
ones. The drc check ran on 51 of
the die's 255 windows.

The final revision's top
------------------------

Its first global routing (commit 33562e8's scripts, 6 threads) stopped with
``EST-0104 inconsistent parasitics state`` when the early port registers were
retapped: the second balance pass had taken a delay stage out of the database
on the router's parasitics. Since 36710e6 the retap reads the arrivals on
parasitics written to SPEF and read back, as the balance passes do.

final-top-2 is the final revision's top from placement with commit e4c5504's
scripts (hold at global routing repaired to 27 ps), 4 threads. Its tree stage
inserted 1,628 hold cells. Before hold repair at global routing its
parasitics read -44.1 ps of hold at FF (total -6,387.0 ps; top-route-10:
-36.3 and -1,473.8 ps), worst at ``u_issue.issued[4]``. The repair to 27 ps
inserted 7,699 hold cells, left ``u_issue.issued[6]/SI`` at -43.1 ps, and
stopped at the resizer's buffer limit (RSZ-0060). The margin went back to
10 ps (top-route-11 took 1,811 cells there). Why the issue stage's shift
registers could not be repaired was not traced.

final-top-3 is the final revision's top from final-top-2's placement (the
current placement scripts, which differ from final-top-2's run only in the
slice views that its record names) through global routing with commit
f2937f8's scripts and final-slice-3's views, 6 threads. The tree stage took
263 s and inserted 1,411 hold cells (+40.2 ps of setup and +20.0 ps of hold on
its estimates, 69.6% of the core). Global routing took 2,561 s and ended at
70.0% with setup -11.0 ps at SS and hold -8.6 ps at FF. Its hold repair found
1,650 endpoints under its 10 ps margin, inserted 18 hold cells and stopped
with RSZ-0064 at -10.1 ps against that margin. The worst hold path runs from
``tile_ready`` through four cells of its select tree into
``u_output_queue.tile_data[264]``, whose clock arrives 77 ps after the port's
reference (392.3 ps against 315.1 ps at FF). Setup misses on the same port,
worst -10.9 ps into ``u_output_queue.tile_valid`` and -7.3 ps into
``tile_data[64]`` (total -28.1 ps on five endpoints). Both budgets of
``tile_ready`` bind on the output registers at once, so hold delay there
costs setup directly.

Its detailed routing (6 threads, 3,401 s) ended with 0 violations after seven
iterations. The flow's report on its extraction reads setup -23.4 ps at SS
(total -361.7 ps), all on ``tile_ready`` into the output registers, worst
``u_output_queue.tile_data[269]``, hold +1.7 ps at FF, 70.0% of the core, and
23 signal pins over the slew limit, worst 635.1 ps at ``_21905_/A2``. It has
no fix stage yet.

final-eco-3
-----------

The fix stage of commit 3ab743c on final-top-3 (7 threads, beside top-eco-16).
Three attempts stopped on scan pins without access (SE and SI pins of the skid
registers) and were started again from the routed database; the repairs of
round 0 differed between attempts (148 cells in one, 132 in another) although
the database and scripts were the same: the resizer is not deterministic here,
and a rerun of this stage need not repeat these figures. It ended after a
closing round (rounds 0 to 2 and a closing round 3 of 19 cells) with 0 router
violations. The flow's report on its extraction: setup -32.9 ps at SS (total
-110.6 ps, worst ``u_issue.issued[6]`` into ``u_output_queue.slot_number[1]``),
hold -15.5 ps at FF (``tile_ready`` into ``u_output_queue.tile_data[262]``),
70.0% of the core.

Its sign-off run (final-top-signoff-1, ``signoff run`` with
``-D build_root=build/final``, 6 cores; a first call without that setting read
the base's paths and stopped on missing files, and is not counted) ended
SIGNOFF FAIL with 26 checks passed: setup -32.9 ps at SS on 5 endpoints, hold
-15.4 ps at FF on 8 endpoints (all ``tile_ready`` into the output registers),
port skew 73.8 ps at SS on 24 port registers (``slot_number[4]`` at 621 ps
against a mean of 547 ps), the stale pending row for signal slew, and no
record row for ``wacc_final``. DRC, LVS, IR, equivalence, gate-level runs and
routing pass. The project's own checks beside it: floorplan PASS, SLVT 4.8%,
cells 40,921 placed (logic 17,138, clock 639, hold 3,999, repair 7,355, taps
11,790), idle ratio 5.8% (6.58 of 114 mW), scan shift PASS, flat timing FAIL
(SS func setup -32.9 ps and hold -29.2 ps; FF func hold -36.5 ps; FF shift
hold -20.6 ps, all worst on ``tile_ready`` into ``tile_data[262]``).

final-eco-4
-----------

final-eco-3 resumed after its round 2 with the fourth round of commit
eca355d, 7 threads: slow clock sinks moved (the near-leaf rule of 2e85b3d came
later), 84 late port registers in 9 groups and one late register moved to
earlier taps, and the port paths timed flat: 6 register inputs at SS and 1,311
at FF under 1 ps, 1,299 delayed with an HB4xp67 and 12 (``tile_ready`` into
``slot_number``, ``tile_data`` and ``tile_group_end``, down to -10.8 ps) left
for want of setup slack. 1,314 cells changed and 2,708 nets rerouted; its
first attempt stopped on a pin without access, the second routed (markers
1,497, 95, 72, 6, 6, 0). Its extraction read setup -66.2 ps at SS and hold
-23.4 ps at FF, so a closing round ran: 12 threshold swaps took setup to
+6.1 ps on the estimates and 65 hold cells took hold to -11.6 ps (the rest on
``tile_ready``'s select tree, which hold repair keeps off); 174 nets, markers
2,130, 205, 104, 7, 0 in 34 min. The flow's report on the last extraction:
setup -74.1 ps at SS (total -511.9 ps), hold -11.4 ps at FF, 0 router
violations. The worst setup path now runs from ``u_issue.issued[6]``, clocked
at 735.9 ps, into ``u_output_queue.slot_number[9]``, whose clock the port
register move brought forward to 551.1 ps, through a 127 ps hold cell that the
closing round put at that register's input: moving the late port registers
earlier traded port skew for setup on the issue stage's paths into them.

Its sign-off run (final-top-signoff-2, ``--record`` in the run's folder, 4
cores, beside top-eco-19's) ended SIGNOFF FAIL with 27 checks passed; DRC,
LVS, IR, power, equivalence, gate-level runs and routing pass. It failed on:

- setup -74.1 ps at SS on 12 endpoints (``issued[6]`` into
  ``slot_number[9]``), hold -12.9 ps at FF and -2.8 ps at TT on 3 and 2
  endpoints (``tile_ready`` into ``tile_data[264]``);
- port skew 92.7 ps at SS on 7 port registers (``tile_data[242]`` at 641 ps
  against a mean of 548 ps), and clock slew 109.8 ps at TT on 15 register
  clock pins (``skid_data[157]``): this round ran before the near-leaf rule
  of 2e85b3d.

Its record rows were not committed. The project's own checks beside it:
floorplan FAIL (0.701 of the core against the flow's 0.70, with 1,299 port
hold cells), SLVT 4.8%, cells 42,295 placed (logic 17,138, clock 648, hold
4,064, repair 8,655, taps 11,790), idle ratio 5.7% (6.58 of 115 mW), scan
shift PASS, flat timing FAIL (SS func setup -74.1 ps and hold -27.1 ps, FF
func hold -32.8 ps, FF shift hold -16.5 ps; SS shift passes).

final-eco-5
-----------

final-eco-3 resumed after its round 2 again, 6 threads, with the fourth round of
commit 10c3dac, which reads the clock arrivals and taps before the leaf splits
(their copies have no parasitics until routed), and the near-leaf rule of
2e85b3d and the 3 ps flat port hold margin of d931525. Nine groups of port
registers moved (84 registers, 40 to 73 ps behind the mean of 548 ps), one late
register (``u_issue.issued[6]``, 671 ps) was given a tap at 519 ps, four leaves
were split, and flat timing put 1,610 register inputs under 3 ps of hold (33 at
SS, 1,627 at FF) behind an HB4xp67 each; 17 (``tile_ready`` into the output
queue, down to -10.5 ps) had no pin with 110 ps of setup. 1,628 cells changed
and 3,260 nets were rerouted (markers 1,919, 118, 102, 6, 0). Its extraction
read setup -48.3 ps at SS and hold -48.6 ps at FF, and the closing round
(34 cells, 93 nets) ended at setup -56.0 ps at SS (total -541.4 ps), hold
-6.4 ps at FF, 0 router violations and 70.1% of the core, in about an hour.

A timing session on the round's database and extraction (5_3_eco_resume.odb,
before the closing round) read three causes:

- ``u_issue.issued[6]`` was still clocked at 736.0 ps, behind the same slow
  wire as in final-eco-4: its new tap buffer (``clock_fix_020142``) was driven
  by the old one. ``insert_buffer`` ignores ``-net`` for a single load
  (RSZ-0069) and puts the buffer on that load's own net; the leaf split
  already reconnected its copies for this, the register moves did not. Every
  setup miss of the closing round's result starts at ``issued[6]``
  (``slot_number[11]`` -56.0 ps, the issue stage's paths into 11 more
  ``slot_number`` and ``tile_index`` bits).
- the moved groups came out no earlier: the new buffers' input wires (20 to
  57 um from their taps) and their own delays on 8 to 16 sinks took 45 to
  100 ps where the move counted 25. The six groups inside the bound (586 to
  589 ps) ended at 576 to 639 ps, the three past it (600 to 621 ps) at 576 to
  593 ps. Neighbours on one scan chain landed on different taps:
  ``u_output_queue.tile_data[308]`` to ``[309]`` missed hold at FF by
  43.8 ps, and ``[271]`` to ``[272]`` by 48.6 ps, before the closing round's
  hold repair mended both.
- the 17 register inputs without hold cells needed under 14 ps at FF each,
  where one HB4xp67 costs about 110 to 130 ps of setup at SS.

Commit 64b22cf answers each: the tap buffer moves to the tap's net for a single
load too, only port registers more than 45 ps behind the mean move, and the
flat port hold takes one or two HB1xp67 (about 12 ps at FF and 60 ps of setup
at SS each, from the kit's tables) where they suffice, else HB4xp67. No
sign-off run was made on final-eco-5.

final-eco-6
-----------

final-eco-3 resumed after its round 2 once more, 8 threads, with commit
64b22cf. Only the three port-register groups past 45 ps moved (24 registers,
600 to 621 ps), ``u_issue.issued[6]`` moved onto its tap's own net, and the
flat port hold put 1,598 of 1,603 register inputs under 3 ps behind 1,383
single and 211 double HB1xp67 and 4 HB4xp67; 5 had no pin with setup for
any option (``u_output_queue.tile_data[264]`` at -34.6 ps flat at FF,
``slot_number[9]`` at -23.4 ps, ``tile_data[242]`` at -14.4 ps). 1,817 cells
changed and 3,426 nets were rerouted (markers 1,952, 155, 94, 7, 7, 0). Its
extraction read setup -40.7 ps at SS and hold -20.3 ps at FF; the closing
round (66 cells, 131 nets, markers to 0) ended at setup -10.8 ps at SS (total
-245.1 ps), hold -7.2 ps at FF, 70.1% of the core, in about an hour. The
issue stage's paths no longer miss (``issued[6]`` now leads its tree).

A timing session on the round's database and extraction read the new setup
misses on ``tile_ready``'s select tree: two of the four HB4xp67 went to AOI21
inputs on ``place10559``'s net, adding 7 fF to it, so that its 69-load branch
(``place10558``) slowed from 98.3 to 130.4 ps at SS and 50 ``tile_data``
registers and ``tile_valid`` missed setup by up to 40.9 ps. After the closing
round the worst paths are still those (``tile_data[494]`` -10.8 ps), one APB
path into ``slot_number[6]`` (-8.9 ps), and hold from ``tile_ready`` into
``tile_data[266]`` and ``[265]`` (-7.2 ps at FF), whose hold repair keeps off
the tree. Commit 84d6e1f keeps the flat port hold cells off the select tree
too. The finishing stage and the flat timing check ran on it (SS func: setup
-8.9 ps, hold -13.3 ps, both fail); the sign-off run and the other checks
were stopped to leave memory for the next fix stage.

final-eco-7 and final-top-signoff-3
-----------------------------------

final-eco-3 resumed after its round 2 with commit 84d6e1f, 7 threads, in a
copy of the run's folder, and this time with final-eco-3's own last
extraction as the round's flat parasitics (final-eco-5 and final-eco-6 had
read final-eco-4's there, left in the folder by the resume). The same three
port-register groups and ``issued[6]`` moved; the flat port hold delayed 1,562
of 1,572 inputs (1,382 single and 179 double HB1xp67, one HB4xp67), none on
``tile_ready``'s select tree. 1,749 cells changed and 3,324 nets were
rerouted (markers 1,547, 135, 104, 4, 0). Its extraction read setup -38.4 ps
at SS (``tile_valid`` behind two HB4xp67 of final-eco-3's rounds) and hold
-27.1 ps at FF (scan inputs of ``u_merge.tile_data``); the closing round (51
cells, 106 nets, markers to 0) ended at setup -5.2 ps at SS (total -10.1 ps)
and hold -12.8 ps at FF, 0 router violations, 70.1% of the core.

Its sign-off run (final-top-signoff-3, ``--record`` in the run's folder, 4
cores, beside the project's checks) ended SIGNOFF FAIL with 28 checks passed
and only slack failed:

- setup -5.2 ps at SS on 2 endpoints (``u_issue.issued[1]`` into
  ``u_output_queue.slot_number[6]``), hold -13.1 ps at FF on 6 endpoints
  (``tile_ready`` into ``u_output_queue.tile_data[261]`` to ``[266]``), in
  both modes; TT hold +1.3 ps, SS hold +20.8 ps;
- clocks pass: port skew 49.9 ps (against 50), clock slew 37.6 ps; IR drop
  0.92% (6.44 mV) at 256.6 mW with each slice at its own run's 53.12 mW; DRC,
  LVS, routing, electrical, equivalence, gate-level runs, levels and goals
  pass.

The project's own checks on it: flat timing FAIL (SS func setup -5.2 ps,
hold -17.1 ps; FF func hold -34.4 ps; FF shift hold -18.2 ps; SS shift
passes), floorplan FAIL (0.701 of the core against 0.70), SLVT 4.8% (8,299
of 174,493), cells 42,711 placed (logic 17,138, clock 640, hold 4,047, repair
9,096, taps 11,790), idle ratio 5.8% (6.58 of 114 mW), scan shift PASS. Its
record rows were not committed.

What limits the last misses, as read on the finished database:

- ``tile_data[266]``'s hold path runs ``tile_ready``, its input buffer, the
  select tree's ``place10559`` and an AOI21 to the register, 85.9 ps at FF.
  The register's leaf (``clkbuf_leaf_42_clock_head_merge_net14551``, at the
  end of a 64.5 fF net) clocks it 85.6 ps after the port reference register
  at FF but 46.3 ps before it at SS, so hold binds at FF while setup at that
  input is +55.8 ps at SS. One HB1xp67 there would take 31 to 55 ps at SS
  (the 499 port hold HB1xp67 of this round read 30.6 to 55.1 ps, median
  40.5 ps), more than the setup the register has: the fix is that leaf's
  delay at FF, not another hold cell.
- utilization: the floorplan already holds 0.685 of the core (the base
  0.684), so cells added after it have 1.5% of the core; the final top's
  repair buffers (9,096 against the base's 7,975) and hold cells (4,047
  against 3,732) take 0.016.
