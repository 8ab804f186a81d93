Top hold repair off the select tree, and the configuration registers moved
==========================================================================

top-signoff-8 missed setup by 77.5 ps at SS on 247 output registers, all
from ``tile_ready``, through hold buffers on 15 of the 27 nets of its buffer
tree, and it finished at 0.703 of the core against the flow's bound of 0.70
with 14,948 hold buffers. top-route-10 and top-route-11 are tops built from
placement on slice-7c's routed views (slice-signoff-8) to remove those causes.

top-route-10
------------

Scripts of commit 3ee4404 through detailed routing (the fix stage of commit
e6730a0), 8 threads:

- hold repair at the tree stage, at global routing and in the fix stage may
  use the kit's hold cell HB4xp67 (about 38 ps at FF for 0.102 um2, against
  BUFx2's 17 ps for 0.073 um2);
- while hold is repaired, each net of ``tile_ready``'s fan-out cone with less
  than 100 ps of setup slack at SS is do-not-touch (892 of 1,118 nets at the
  tree stage);
- the fix stage splits long signal nets whose far loads read more than 300 ps
  of slew (41 in its first round, 72 in its second).

Hold cells, against top-route-8's BUFx2::

   stage            top-route-8    top-route-10
   tree             6,326          1,631 (166.5 um2, 0.11% of the core)
   global routing   2,948          1,835
   fix stage        2,016 + 219    1,735 + 8 (rounds 0 and 1)

Area by kind on the tree stage's database (flow's own split, per cent of the
core)::

   macros 66.53%, logic 2.14%, repair 0.36%, taps 0.24%, hold 0.11%, clock 0.09%
   total 69.47% (top-route-8's tree stage: 69.4%)

Global routing took 1,879 s to 0 overflow. Before its hold repair, at 10 ps,
its parasitics read the worst hold -36.3 ps at FF after the tree stage's
repair to 20 ps on placement estimates. After it, setup was -76.0 ps at SS on
a new path::

   Startpoint: u_issue.issued[1]$_SDFF_PP0_
   Endpoint: u_output_queue.slot_number[14]$_SDFFE_PP0P_
   ...
     1   22.0   23.3   92.9 1077.9 v rebuffer13363/Y (BUFx12f_ASAP7_75t_SL)
     1    2.7   22.7   78.1 1156.0 v _22956_/Y (AND4x2_ASAP7_75t_SL)
   ...
                             -76.0   slack (VIOLATED)

The cells of the path lie at (299.6, 24.6) for the issue register, (300.2,
184.7) for the idle term, (12.0, 224.1) for the group write's AND4 at the west
edge, and (307.4, 234.6) for the output queue's counter: about 720 um of wire,
out to the configuration registers (u_registers, all 96 at x 3.9 to 29.4 um,
beside the APB bridge) and back. The group write takes the datapath's idle term
from the middle of the block and clears the group counters under
``tile_ready``.

Detailed routing took 36 min 50 s (8 threads, peak 16.6 GB) to 0 violations.
On its extraction setup was -35.4 ps at SS, now on ``tile_ready``'s paths
with no hold cell on them; the tree's last buffer drove 82 selects (79.7 ps)
and the launch reference and the output registers' clock stood 102 ps apart
with the derates::

   tile_ready (in)                     6.2
   input1742/Y (BUFx12_ASAP7_75t_SL)  29.6   fanout 26
   place11731/Y (BUFx4f_ASAP7_75t_L)  83.3   fanout 13
   place11730/Y (BUFx6f_ASAP7_75t_SL) 79.7   fanout 82
   _21684_/Y (OA222x2_ASAP7_75t_R)   157.6
   _21685_/Y (AOI21x1_ASAP7_75t_R)    23.9
   -35.4 ps (tree stage on placement estimates: +5.7 ps)

Hold was -3.3 ps, 12.3 ps below the +9.0 ps that global routing read after
its repair. Eleven signal pins were over the slew limit, worst 415.8 ps.

The fix stage's first round then inserted 1,735 hold cells and changed 1,932
cells, more than the 1,500 that an incremental round should change. Its hold
repair could not mend ``u_output_queue.tile_valid``'s short path from
``tile_ready`` (-9.0 ps after the second round), since every near-critical net
of the cone, the register's own input net too, was held. In the second round
72 long nets were split. Among them were the nets from the ``scan_in``
input buffers at the east edge to the first registers of their chains, 285 to
587 um long with one load each, at up to 1,595 ps of slew after the first
round; the routed extraction before the fix stage had no pin over 415.8 ps.
What made them slow in the first round was not traced.

Changes that followed
---------------------

- a8beed5: the configuration registers are anchored for global placement 80 um
  west of the tile port's registers, clear of the tile buffer's macros.
- bf2fb79: the tree stage repairs setup to a 30 ps margin, the gap that
  ``tile_ready``'s paths lost from there to the routed extraction.
- 0fbe103: hold at global routing is repaired to 27 ps, the fix stage's 15 ps
  and the 12.3 ps gap.
- 614c4e1: the fix stage's hold repair keeps 10 ps of setup slack.
- e4c5504: a net whose one load is a register input stays free in the held
  cone.

top-route-11
------------

Scripts of commit bf2fb79 through global routing (hold at global routing still
to 10 ps), the fix stage of commit e4c5504, 6 threads. The 69 tile port
registers and the 96 configuration registers were anchored. The tree stage
ended at +30.2 ps of setup and +20.0 ps of hold on placement estimates, with
1,827 hold cells, at 69.5% of the core. Global routing took 2,117 s to 0
overflow and ended at +0.4 ps of setup at SS (top-route-10: -76.0 ps), the
worst now on ``tile_ready`` into the output registers, and +7.7 ps of hold,
with 1,811 hold cells, at 69.8% of the core. Detailed routing ended with 0
violations. The flow's report on its extraction reads setup -7.6 ps at SS on
``tile_ready`` into the output registers, hold -0.98 ps at FF, and 62 signal
pins over the 320 ps slew limit, worst 527.4 ps at ``_19369_/A2``, most of
them select inputs of the merge fed from slice output pins.

top-eco-11, the fix stage of commit e4c5504 on top-route-11 (6 threads),
moved 62 long nets to split buffers and repaired 119 slew pins, setup from
-7.6 to +25.1 ps by 18 threshold swaps, and hold with 1,928 hold cells to
+11.9 ps on its estimates (414 of 1,116 nets of the select cone held): 2,102
cells changed. Its routing stopped on a pin without access::

   [ERROR DRT-1231] Pin u_output_queue.skid_data\[448\]$_DFF_P_/SI does not have access point
   eco round 0: DRT-1231, rerouting the 29599 nets within 3 um of the changed cells

and the reroute of those nets ended at 1,170 violations after 64 iterations
(53 min 21 s): 502 end-of-line keep-out, 250 shorts, 220 spacing and 86
end-of-line spacing markers, most on M2 to M4 in the channel between the
slices' north edges (y 187.9 um) and the tile buffer's macros (y 198.7 um), at
x 250 to 350 um. The slice output buffers of the placement repair stand in
that channel, and top-eco-10's log puts the split buffers of slice output
nets there too (y 189.4 to 190.8 um); whether they caused the markers was not
traced. The stage failed there. top-eco-10's first round, with 10,425 nets rerouted
and no wide reroute, had routed clean.

top-eco-12
----------

The fix stage of commit f2937f8 on top-route-11, 8 threads, reroutes only
the nets at a pin without access and within 1 um of its cell, and reads that
pin from the router's own log (the error message carries only its code). The
first attempt stopped on that second point; the second ran the same first
round as top-eco-11, met the same pin, rerouted 57 nets, and started the
router again on the round's 12,084 nets::

   iteration   0       1      2      3      4      5      6      7
   markers     16,205  4,499  3,312  1,352  1,186  1,175  1,174  1,174

It was stopped at 1,174 markers. The wide reroute had not caused top-eco-11's
failure: the same markers, in the same channel, came back with 57 nets
rerouted. Two things of the round's own put cells into that channel:

- 62 split buffers, 40 of them on single-load nets and placed at the load,
  so at y 189 to 191 um. A buffer at the far load leaves the whole wire on the
  driver, and its own input then reads the slew that the load did.
- 1,928 hold cells for a 15 ps margin. On top-route-11's extraction 2 register
  inputs and clock pins stood under 5 ps of hold, 52 under 8 ps, 259 under
  10 ps and 3,053 under 15 ps (1,835 of them register data and scan inputs),
  and 219 of those under 15 ps lay in the channel (x 240 to 360 um, y 170 to
  205 um).

The 15 ps margin covers a slice's gap to sign-off. The top's flow report
matched sign-off's hold within 0.1 ps (top-eco-8: +11.43 ps, top-signoff-8:
+11.40 ps at FF), so since commit bf988e6 the top's fix stage repairs hold to
10 ps, its global routing's margin, and a split buffer goes halfway between
the driver and the far loads' centroid. A closing round now repairs hold as
well as setup when the last extraction misses either.

top-eco-13
----------

The fix stage of commit bf988e6 on top-route-11, 8 threads. The first round
moved 62 long nets to split buffers (26 of them still in the channel, since
driver and loads both lie there), repaired 119 slew pins with 74 buffers and
4 resized cells, setup from -7.6 to +25.1 ps by 18 threshold swaps, and hold
on 261 endpoints with 243 hold cells to its 10 ps margin: 411 cells changed
and 6,740 nets to reroute (top-eco-11: 2,102 and 12,084). Its routing met
another pin without access (``u_output_queue.slot_following[7]/SE``),
rerouted 76 nets and started again::

   iteration   0       1      2      3      4    5    6    7 ... 63
   markers     15,818  4,160  3,107  1,200  973  948  932  932 ... 915

The stage failed with 915 router violations, 524 of them on M2, most at x 240
to 320 um and y 185 to 195 um: the channel above slice 1 and the mouth of the
channel between slices 1 and 2. The nets with the most markers, after the
supplies, are the merge's select nets (net9333 to net9369, with 84 to 109
loads each), which run along that channel. Each is rerouted whole when one of
its loads gets a hold cell or a split, so the round's changes there cost
whole wide nets.

The select nets' own changes come mostly from the slew repair, which the top's
fix stage runs to 20% below the limit, so that the nets between 256 and
320 ps (within the limit) are buffered again too. A trial of the first round
on top-route-11 with that margin at 0 and no split of a net of more than 32
loads (settings not committed) found 3 slew pins left after the splits,
changed 333 cells and rerouted 5,434 nets. Its router read 11,408 and 1,142
markers in its first two iterations (top-eco-13: 17,908 and 1,552), met the
same pin without access, and had restarted when this record was written. That
second call read 15,009 markers in its second iteration and was stopped at
5,923 when the session ended.

top-eco-14 and top-eco-15
-------------------------

The fix stage of commit d19217a on top-route-11, 7 threads: slew repaired to
the limit itself, splits only of nets over the limit (320 ps) with at most 32
loads, hold to 5 ps, and new and resized cells legalized outside the channel
between the slices and the tile buffer (x 244 to 362 um, y 187.9 to
198.7 um). Its first round split 45 nets (the trial: 59), repaired 3 slew pins
with 3 buffers, setup from -7.6 to +25.1 ps by 18 threshold swaps, and hold
with 20 hold cells to +5.1 ps on its estimates: 96 cells changed, but 4,568
nets to reroute. A cell that changed one connection had every one of its nets
rerouted: a hold cell at a register's input rerouted that register's clock
leaf and its scan-enable net too. It was stopped in its router's first
iteration.

top-eco-15 is the same stage with commit 12b3c2b, under which a cell that only
changes a connection reroutes only that pin's nets. The same first round
rerouted 208 nets, and the router read::

   iteration   0      1    2    3
   markers     3,091  225  117  9

It then stopped at the start of its fifth iteration on the pin without access
that top-eco-13 and the trial had met
(``u_output_queue.slot_following[7]/SE``), although that pin's net was not
among the 208. The stage's second call of the router, in the same session,
began from what the stopped call had ripped up: the router keeps its own copy
of the design between calls. It was stopped there. Since commit 6437060 the
stage lists the pin's nets for the round and ends, and flow/eco_attempts.sh
starts it again from the routed database, so that the repeated repairs (the
same 96 cells) are routed with those nets from a fresh router.


top-eco-16
----------

The fix stage of commit 6437060 on top-route-11 (7 threads, beside the final
revision's fix stage). The first attempt repeated top-eco-15's first round (96 cells, 208 nets, the same
router counts) and stopped on ``u_output_queue.slot_following[7]/SE`` at the
start of the fifth iteration; it listed the 76 nets at that cell. The second
attempt made the same 96 changes and rerouted 284 nets::

   round   changes                                    nets  router markers by iteration
   0       45 splits, 3 slew buffers, 18 threshold    284   3,445 ... 127, 8, 1, 1, 0
           swaps, 20 hold cells, clock fixes
   1       9 splits, 1 slew buffer, 64 hold cells     148   1,062, 80, 35, 16, 16, 0
           (74 cells; round 0's extraction read
           setup met and hold -1.9 ps at FF)
   2       slew and capacitance alone: nothing to       0   -
           reroute

Round 1's detailed routing took 42 min 4 s beside the other fix stage. The
stage ended at 09:55 after 2 h 11 min, both attempts included. The flow's
report on its last extraction reads setup +20.3 ps at SS, hold +1.4 ps at FF,
no signal pin over the slew limit, 0 router violations, and 69.8% of the
core; no closing round was needed. 84 hold cells and 54 split buffers were
added over the two rounds (the first round's clock fixes are counted in its 96
cells).

The stage's own log was lost: the finishing make that followed found
eco.tcl's content changed since the stage had started (commit 3ab743c,
which adds the saving of finished rounds, was checked out in the run's folder
while the stage's second attempt ran) and started the stage again; it was stopped within its first
round, and the figures above come from the round logs, the stage report and
the progress read during the run. The finished database was left as the stage
wrote it.

top-signoff-16
--------------

``signoff run signoff/wacc.toml`` on top-eco-16 after its finishing stage and
GDS (6 threads), with slice-signoff-8 in the same folder: SIGNOFF FAIL with 26
checks passed. Setup (+17.7 ps at SS, the flow read +20.3 ps), hold (+1.4 ps),
signal slew, DRC, LVS, IR, equivalence, gate-level runs, levels and goals
pass. It failed on:

- clocks: clock slew 167 ps at TT against 60 ps at
  ``u_output_queue.skid_data[205]/CLK``, 12 of 5,443 clock pins over (not yet
  traced);
- slack and electrical: the pending rows for setup and signal slew had
  nothing left to cover, and were removed;
- record: the run's figures differ from the recorded ones (setup, cell area);
  not re-recorded.

The project's own checks beside it: floorplan PASS (69.8% before fill), SLVT
4.2%, idle ratio 6.1% (6.48 of 107 mW), scan shift PASS, cells 39,101 placed
(logic 16,024, clock 622, hold 3,732, repair 6,933, taps 11,790); flat timing
FAIL: hold -8.4 ps at SS func and -7.6 ps at FF func, setup met.

Tracing top-signoff-16's misses
-------------------------------

Clock slew. The 12 register clock pins over 60 ps at TT lay on three nets,
read with the top's extraction in a session of its own:

- ``clknet_leaf_84_clock_head_merge_net13090`` (driver at x 301.8, y 206.0 um):
  five sinks (``u_output_queue.skid_data[205]`` and four more, 165 to 167 ps)
  sit at x 287 to 290 um, in the slot between tile buffer macros 2 and 3; the
  net's M2 and M3 route went 37 um north, round macro 3, and back. The fix
  stage's leaf split had cut this leaf at its widest gap (13.2 um), which took
  one sink east of the buffer off and left the five slow ones;
- ``net15079`` and ``net15082``, behind the wire buffers ``wire15085`` and
  ``wire15088`` 30 um from their loads, with ``u_issue.issued[3..8]`` at
  104 to 144 ps: all sinks alike, so the split found no gap and left them;
- ``u_output_queue.skid_data[177]`` (77 ps), in the same slot as the first
  five, on a leaf west of macro 2.

A single moved sink also got its buffer behind the slow wire instead of beside
its leaf: ``insert_buffer`` puts the buffer for one load on that load's net.

Flat hold. The port budgets count from the register nearest the mean clock
arrival. Sign-off, with the slices as timing views, takes the top's own
registers; the flat check takes the slices' registers too. Its reference
stood 29.1 ps earlier at SS (454.7 against 483.8 ps) and the gap differed from
register to register at FF: of the product inputs, sign-off read 2,700 under
16.5 ps, while flat timing read 670 under 0 (``prod_data[442]``: +8.9 ps in
sign-off, -7.6 ps flat). No offset on the top's own timing stands for it.

top-eco-17
----------

The fix stage of commit 9243c15 resumed after round 2 of top-eco-16 (its saved
database and extraction, through the stage's resume file), 8 threads, with a
fourth round that moves slow clock sinks by slew (those nearer the worst slew
than the best, all of them where they are alike) to a copy of their buffer on
that buffer's input net, and repairs slew and capacitance alone. It moved 1
sink of ``clkbuf_leaf_6`` (83.4 ps at SS), 5 of ``clkbuf_leaf_84``
(171.3 ps), and all 4 and 2 sinks of ``wire15085`` and ``wire15088``, whose
buffers went: 4 cells changed and 10 nets rerouted, router markers 303, 51,
47, 3, 3, 0 in 29 min 39 s. The flow's report on its extraction: setup
+18.2 ps at SS, hold +0.3 ps at FF, 0 router violations. The worst register
clock pin at TT read 43.4 ps in a session of its own.

top-signoff-17
--------------

``signoff run signoff/wacc.toml --record`` on top-eco-17 after its finishing
stage and GDS (5 cores), with slice-signoff-8 in the same folder: SIGNOFF FAIL
with 28 checks passed. Setup +16.6 ps at SS, hold +0.3 ps, clocks (port skew
and clock slew at every corner), signal slew, DRC, LVS, equivalence, gate-level
runs, levels and goals pass. It failed only on static IR drop: VSS 1.514%
(10.6 mV) against 1.5%, at ``sram_clock_buffer_13`` (x 262.2, y 231.1 um), in
the slot between tile buffer macros 0 and 1, beside ``clkbuf_3_2_0``, whose net
the copy for ``skid_data[177]`` had been hung on from 25 um away. VDD passed.
top-signoff-16 passed both. The record was written in the run's folder and is
not committed: the next run replaces this database.

The project's own checks beside it: flat timing FAIL (SS func hold -8.0 ps,
FF func hold -7.7 ps, setup met; shift passes, FF shift hold +0.3 ps), idle
ratio 6.1%, scan shift PASS, cells 39,103 placed. The floorplan and SLVT
lines of this run read the placed database and the netlists of an earlier
run, by the helper's own settings; they are not figures of top-eco-17.

Since commit 2e85b3d slow sinks first join a leaf of their own tree within
12 um, with no macro between, within 15 ps of their own buffer and with room
under 20 loads: five leaves of the slot lie within 3 um of ``skid_data[177]``,
and on top-eco-16's database it joins ``clkbuf_leaf_34``.

top-eco-18
----------

The fourth round of commit d67eeb5, resumed after round 2 of top-eco-16, 6
threads: besides the sink moves it timed the port paths flat on the last
extraction (flow/flat_port_hold.tcl, SS and FF side by side) and put an
HB4xp67 at each register input under 1 ps of flat hold: 1 at SS
(``read_done``, -8.40 ps, as the check read it) and 820 at FF, all with setup
for it; 824 cells changed and 1,650 nets rerouted (markers 841, 81, 61). The
kernel's out-of-memory killer stopped it in its fourth router iteration,
with top-eco-17's finishing stage, its sign-off run and the final
revision's fix stage on the machine (18.4 GB resident).

top-eco-19
----------

The fourth round of commit 2e85b3d, resumed after round 2 of top-eco-16, 6
threads: ``skid_data[177]`` joined ``clkbuf_leaf_34``; the five slow sinks of
``clkbuf_leaf_84`` and the sinks of ``wire15085`` and ``wire15088`` moved to
copies; one register clocked at 655.8 ps (its tree's mean 524.3 ps) moved to
an earlier tap; no port register lay past the bound. The port paths timed flat
on top-eco-16's extraction: 1 register input at SS (``read_done``, -8.40 ps)
and 820 at FF under 1 ps, each delayed by an HB4xp67, all with setup for it.
824 cells changed and 1,651 nets rerouted; router markers 702, 64, 51, 2, 2, 0
in 33 min 12 s; the stage took 42 min. The flow's report on its extraction:
setup +18.3 ps at SS, hold +1.3 ps at FF, 0 router violations, so no closing
round ran. The port hold cells are named ``port_hold_*`` and the cell count
below lists them with the repair buffers.

top-signoff-19
--------------

``signoff run signoff/wacc.toml --record`` on top-eco-19 after its finishing
stage and GDS (5 cores), with slice-signoff-8's folder beside it: SIGNOFF PASS
with 29 checks passed. A first call in the same folder (4 cores) stopped with
power and IR unable to read the slice's report, because the run's folder had
been copied without the slice's sign-off; it was stopped and not counted.

- setup +19.1 ps at SS (TT +127.1 ps, FF +181.8 ps; shift +326.5 ps), hold
  +1.3 ps at FF (TT +12.0 ps, SS +24.2 ps);
- port skew 34.1 ps, clock slew 39.5 ps, no signal slew, capacitance or fanout
  violation;
- static IR drop 1.38% (9.67 mV), power 348.7 mW with each slice at its own
  run's 69.89 mW;
- DRC, LVS, routing, equivalence, gate-level runs (20 of 20), crossings,
  levels and goals pass; cell area 4,558.9 um2 at the top, 639,772 um of wire.

Its figures are written to runs/signoff.csv. The project's own checks beside
it: floorplan PASS on the finished database (0.699 of the core, the flow's
bound 0.70), SLVT 4.2% (6,287 of 149,397 cells), cells 39,923 placed (logic
16,024, clock 624, hold 3,732, repair 7,753 with the 820 port hold cells,
taps 11,790), idle ratio 6.1% (6.48 of 107 mW), scan shift PASS. Flat timing
FAIL at FF func only: hold -0.3 ps at ``prod_data[881]`` into
``g_column[3].u_skid.entry_data[0][17]`` (five column-3 skid inputs between
-0.30 and -0.01 ps, none of them delayed by the round); SS func passes (setup
+6.4 ps, hold +7.8 ps), and both shift runs pass (hold +24.2 ps at SS and
+1.6 ps at FF). Commit d931525 raises the round's flat margin to 3 ps, which
top-eco-20 ran.

top-eco-20
----------

The fourth round of commit d931525 (flat port hold margin 3 ps), resumed after
round 2 of top-eco-16, 8 threads: the same clock moves as top-eco-19, and
1,042 register inputs at FF under 3 ps flat (and ``read_done`` at SS) delayed,
all with setup for it; 1,046 cells changed and 2,095 nets rerouted; router
markers 804, 62, 55, 2, 2, 0 in 27 min 47 s. The flow's report on its
extraction: setup +18.4 ps at SS, hold +1.6 ps at FF, 0 router violations, no
closing round. After its finishing stage and GDS the project's own checks
read flat timing PASS at every corner and mode: SS func setup +6.4 ps and hold
+14.0 ps, FF func setup +199.4 ps and hold +1.6 ps (worst now a scan path,
``u_merge.tile_data[262]`` into ``tile_data[270]/SI``), shift hold +24.2 ps at
SS and +1.6 ps at FF; floorplan PASS (0.699 of the core), SLVT 4.2% (6,287 of
149,619 cells). Its sign-off run is top-signoff-20.

top-signoff-20
--------------

``signoff run signoff/wacc.toml --record`` on top-eco-20 after its finishing
stage and GDS (4 cores), with slice-signoff-8's folder beside it: SIGNOFF PASS
with 29 checks passed. Setup +15.2 ps at SS (TT +127.0 ps, FF +181.7 ps; shift
+326.5 ps), hold +1.6 ps at FF (TT +12.0 ps, SS +24.2 ps), port skew 34.1 ps,
clock slew 39.5 ps, no signal slew, capacitance or fanout violation, static IR
drop 1.38% (9.67 mV) at 348.8 mW, cell area 4,581.6 um2 at the top, 640,020 um
of wire; DRC, LVS, routing, equivalence, gate-level runs, crossings, levels
and goals pass. Its figures replace top-signoff-19's in runs/signoff.csv. The
project's own checks beside it, all on the finished databases: flat timing
PASS at SS and FF in both modes (above), floorplan PASS (0.699 of the core),
SLVT 4.2%, cells 40,145 placed (logic 16,024, clock 624, hold 3,732, repair
7,975 with 1,042 port hold cells, taps 11,790), idle ratio 6.1% (6.48 of
107 mW), scan shift PASS.
