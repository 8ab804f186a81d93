Top fix stage, sixth pass
=========================

The top's fix stage works on the routed database with extracted parasitics.
It repairs slew, setup and hold, and reroutes what it changed. Until commit
549f1e2 it rerouted incrementally; this record covers the change to a
whole-level reroute and what the first run of it showed.

Incremental reroute that did not end (top-eco-5)
------------------------------------------------

top-eco-5 ran the fix stage of commit ac7e983 on top-route-4. Its hold
repair reported 25 to 27 buffers in its summary line, but the cells it left
were 11,949 new ``BUFx2_ASAP7_75t_R``, counted by master in a trial of the
same round that stopped before routing::

   PROBE changed 12014
   PROBE new:BUFx2_ASAP7_75t_R 11949
   PROBE touched nets 28217

The incremental global route of the 28,179 touched nets then ran on one
thread for over two hours without a line of output, and the session ended
with it. top-eco-4 had shown the other half of the problem: its incremental
detailed route of 34,515 nets still had 3,305 violations after six passes.
The whole top routes clean in under an hour (top-route-4: 55 minutes).

Whole-level reroute (top-eco-6)
-------------------------------

Since commit 549f1e2 a level may list rounds of the fix stage that clear
every signal wire and route from scratch, global routing with 50 congestion
iterations and then detailed routing, as the routing stages do
(``eco_full_reroute_rounds`` in flow/eco.tcl). The top lists its first
round, which takes the clock fixes, slew, setup and hold repair; a second,
incremental round mends what the new routes moved.

top-eco-6 ran this on top-route-4 (8 threads). The clock fixes and repair
of its first round were those of commit ac7e983; the late-register and
short-path procedures of commit 549f1e2 were not yet in it. The first round
changed 12,041 cells and cleared 30,190 routed nets::

   eco round 0: 12041 new or resized cells, 28176 nets to reroute
   eco round 0: rerouting the whole level, 30190 routed nets cleared
   [INFO GRT-0303] Global routing runtime = 00:36:25
   Total         10546966       1130725           10.72%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 12503.
   [INFO DRT-0199]   Number of violations = 2444.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:27:58, elapsed time = 01:00:05, memory = 15874.02 (MB), peak = 18778.46 (MB)

Global routing ended with no overflow after 30 congestion iterations
(top-route-4's own took 24), and detailed routing reached 0 violations in
60 minutes. The whole round, repair included, took 1 hour 45 minutes.

A clock net sent round the die
------------------------------

On the round's extraction, hold at FF read -142.3 ps, worst into
``u_output_queue.tile_data[245]`` (scan input), with setup -97.3 ps on 162
endpoints into the output queue. The capture clock of the worst path showed
the cause::

    12  116.1   45.6   36.0  492.9 ^ clkbuf_3_0_0_clock_head_merge_net12240/Y (BUFx8_ASAP7_75t_L)
     7    5.4   20.6  189.8  682.6 ^ clock_fix_018276/Y (BUFx4f_ASAP7_75t_L)

``clock_fix_018276`` is one of the buffers that the clock fixes add for early
port registers, 25 um from the tree buffer that drives it. The net between
them, ``clknet_3_0_0_clock_head_merge_net12240``, carried 73.6 fF after the
reroute against 15.5 fF on top-route-4. Its wires, read from the routed
database, were 562.6 um long for pins spanning 62.8 um: three M7 runs of 149
to 161 um from y = 193 to 205 um down to y = 44 um, joined there on M6. The
global router's congestion passes had taken the net to the die's south edge
and back. Across the 720 clock nets of the round, four were longer than
twice their pins' span plus 20 um; on top-route-4 one was.

Since the commit that follows this record, a whole-level round is followed by
a round of its own for such clock nets: each is marked for the incremental
global router by reconnecting its driver, loses its detailed wires, and is
routed again before any repair reads its delay
(``reroute_detoured_clock_nets`` in flow/eco.tcl).

The top on the current slice (top-route-5)
------------------------------------------

top-place-6, top-grt-6 and top-route-5 built the top from its sources with
the scripts of commit 615901e on the views of slice-7c, the slice that the
current scripts build and that is signed off. Placement ended at -11.5 ps
(19,952 cells without taps), the clock tree at -48.6 ps, and global routing
at -256.7 ps on its own estimates with no overflow (stage 3,734 s). Detailed
routing reached 0 violations in 61 minutes (stage 3,927 s). On its own
extraction it reads::

   slow  setup worst   -126.5 ps  total    -5982.0 ps
   slow  hold  worst    -75.3 ps  total   -58109.9 ps
   fast  setup worst    116.3 ps  total        0.0 ps
   fast  hold  worst    -62.8 ps  total   -68621.2 ps
   router violations: 0

The worst setup path runs from ``u_issue.issued[1]`` into
``u_output_queue.slot_number[9]``; its launch clock arrives at 952.2 ps at SS
(mid of early and late) and its capture clock at 770.5 ps. No clock net of
top-route-5 is longer than twice its pins' span plus 20 um, so the skew is
the tree's own. The port registers' mean is 817.4 ps at SS, from 765.7 ps
(``u_output_queue.tile_data[345]``) to 877.9 ps (column 0's skid entries); 8
of the 2,911 lie more than 50 ps from it.

The launch register hangs below the main ungated group's leaf
``clkbuf_leaf_47_clock_head_ungated_net12256`` through six buffers that wire
repair put on the leaf's net (``max_length12274``, ``wire16255``,
``wire16254``, ``wire12273``, ``wire16257``, ``wire16256``): the register lies
far from its leaf. A trial of a group rebalance on this extraction (stages
taken off or put on each group's delay chain against the slices' registers,
not kept) found every group within 45 ps of its target (late arrivals 856.1
to 914.6 ps against 900.7 ps); adding four stages to the merge group took the
path to -66.5 ps. The fix belongs with the leaf: such a register needs a tap
of its own near it, as the fix stage gives early port registers. That is not
yet written, and the fix stage was not run on top-route-5 in this session.

Second round and the finished top (top-eco-6)
---------------------------------------------

The second, incremental round of top-eco-6 read the first round's extraction
and repaired against the detoured clock net, which it did not yet know to
reroute::

   [INFO RSZ-0094] Found 162 endpoints with setup violations.
       0* |  ... |  -97.293 | ... | u_output_queue.tile_data\[239\]$_DFF_P_/D
    final |  ... |    0.229 | ... | u_output_queue.tile_data\[210\]$_DFF_P_/D
   [INFO RSZ-0046] Found 735 endpoints with hold violations.
    final |       0 |       1 |            0 |    +0.1% | -113.742 | -1480.407 | u_output_queue.tile_data[218]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco round 1: 1094 new or resized cells, 3946 nets to reroute

Its incremental detailed route began at 14,623 violations and needed 28
passes (about 100 minutes) to reach 0. The incremental route was not cheaper
than the whole-level one here: its first pass took about as long. The finished
top (fill, streaming: 798 s) reads, on its own extraction::

   slow  setup worst    -63.6 ps  total    -4638.4 ps
   slow  hold  worst    -59.9 ps  total     -266.7 ps
   fast  setup worst    169.2 ps  total        0.0 ps
   fast  hold  worst   -104.4 ps  total    -1180.1 ps
   router checker markers: 217 before fill, 217 after

Rerouting the detoured clock nets (top-eco-6b, stopped)
-------------------------------------------------------

The new clock round ran on top-eco-6's result (6 threads, beside the sign-off
run). It found the four nets::

   clock net clknet_3_0_0_clock_head_merge_net12240: 562.6 um of wire for pins spanning 62.8 um
   clock net clknet_leaf_85_clock_head_merge_net12240: 168.3 um of wire for pins spanning 39.0 um
   clock net net16688: 117.7 um of wire for pins spanning 38.1 um
   clock net net16697: 154.3 um of wire for pins spanning 49.4 um
   eco round 2: 4 detoured clock nets to reroute

The incremental global route of the four took under a minute; detailed
routing stopped 16 minutes into its first pass with DRT-1231 (a pin without
access point), which the other rounds already retry. The clock round now
retries the same way, with the nets of every cell within 3 um of the clock
nets' cells; that retry has not run yet.

Full sign-off run of top-eco-6 (top-signoff-6)
----------------------------------------------

``signoff run signoff/wacc.toml -j 8`` read the finished top of top-eco-6 in
its own folder, where the slice is slice-eco-2 (the views that top-route-4
was built on). It took 2,439 s::

   PASS  drc          3 of 3 items passed, 2429 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  routing      5 of 5 items passed, 1156 s
   PASS  ir           2 of 2 items passed, 1025 s
   PASS  gatesim      20 of 20 items passed, 476 s
   FAIL  slack        29 of 36 items passed, 306 s
   FAIL  clocks       11 of 16 items passed, 993 s
   OPEN  electrical   7 of 13 items passed, 304 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  record       17 of 22 items passed, 0 s
   SIGNOFF FAIL wacc (not signed off): 25 passed; failed: slack, clocks, levels, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The misses, with the tool's lines:

- setup: ``-0.063922 ns (at least 0), tile_ready to
  u_output_queue.tile_data[363]$_DFF_P_/D; 215 of 12718 endpoints miss``;
- hold: ``-0.10436 ns (at least 0), u_output_queue.skid_data[218]$_DFF_P_/QN
  to u_output_queue.tile_data[218]$_DFF_P_/D; 23 of 12733 endpoints miss`` at
  FF (18 at TT, 6 at SS, the same in shift mode), behind the detoured clock
  net above;
- port skew: ``0.16392 ns (at most 0.05), u_idle_control.slice_enable[2]$_DFF_P_/CLK
  at 0.9971, mean 0.8332; 22 of 2911 port registers over`` at SS, and
  ``u_output_queue.tile_data[213]`` at TT and FF (140.5 and 137.4 ps). The two
  late slice enables are the registers that the fix stage's late-register
  move (commit 549f1e2) is written for; top-eco-6 ran without it;
- clock-pin slew: ``89.594 ps (at most 60), u_output_queue.skid_data[257]$_DFF_P_/CLK;
  2 of 5443 pins over`` at TT;
- signal slew: ``80 pins over; worst _19558_/A2 0.7943 ns (at most 0.32)`` at
  SS;
- levels: ``wacc_slice: no run of its own has judged this GDS``. The folder
  held no sign-off run of slice-eco-2, which was signed off elsewhere; in a
  ``make signoff`` build the slice's run lies beside the top's;
- record: five figures moved from top-signoff-2's row in runs/signoff.csv,
  among them ``power_mw: 72.14, recorded as 350.39``. Without the slice's own
  run in the folder, the four slices entered power and IR drop without their
  full-load power, so this run's IR pass does not stand for the top with its
  slices; make-signoff-3's 1.21% at 351.2 mW remains the figure of record.
  The row is left as it was.

DRC ran on 305 of the die's 1,525 windows and passed; LVS, routing, the 20
gate-level runs, equivalence and crossings passed.
