Top fix stage, seventh pass
===========================

This record covers the top's fix stage on top-route-5 (the top of commit
615901e's scripts on slice-7c's views), the faults that stopped its first
attempts, and the run that went through.

Starting point (top-route-5)
----------------------------

top-route-5 read setup -126.5 ps at SS and hold -62.8 ps at FF on its own
extraction after detailed routing. Its worst path launched from
``u_issue.issued[1]``, clocked at 952.2 ps at SS where the root tree's
registers average 821.9 ps: the register sat at (302.6, 22.7) um, below
``clkbuf_leaf_47_clock_head_ungated_net12256`` at (509.4, 17.0) um through
six buffers that the clock-net wire repair had put on the 207 um between
them. A scan of every register's clock arrival by tree (a script outside
the flow, on the same database and extraction) found 10 registers more than
60 ps behind their own tree's mean::

   LATE domain root: 2559 regs mean 821.9, >40: 7, >60: 4
   LATE domain g_column\[0\].u_gate.u_icg: 300 regs mean 855.8, >40: 6, >60: 3
   LATE domain u_merge_gate.u_icg: 1614 regs mean 799.3, >40: 147, >60: 3
   LATE   u_issue.issued\[1\]$_SDFF_PP0_ 952.2 (+130.3) driver wire16256 at 50.4 um

Late registers of any kind (commit 1dc9287)
-------------------------------------------

The fix stage's clock fixes now move any register clocked more than 60 ps
after its own tree's mean to a tap of that tree within 40 um (80 um if none
is near) whose arrival lies within 17.5 ps of the mean less one buffer, as
they did for port registers alone. A trial on top-route-5's extraction
without repair or routing moved u_issue's four registers to a tap at
797.5 ps and removed the six repair buffers that they left without load.

Buffers without load (commit 0531faa)
-------------------------------------

Two attempts on top-route-5 (commit 1dc9287's scripts with 7 threads, and the
same with the slew margin below with 8) both stopped after the first round's
global route, 26 minutes in::

   [ERROR DRT-0222] Pin clkbuf_leaf_139_clock_head_ungated_net12256/Y is not visited by any guide
   [ERROR DRT-0222] Pin wire16331/Y is not visited by any guide

The early-port move had taken all 12 sinks of that leaf buffer, and the
late-port move all 3 of ``wire16331``, so that both drivers were left on
nets without load, which the global router gives no guide. An earlier
attempt on commit 35c4e4d's scripts (top-eco-7a) had been stopped by hand in
its first global route to make room for the slew-margin attempt; its log
shows the same two moves, so it would have met the same stop. The fix stage now removes every buffer whose
output has no load after the clock moves, up the tree to the first net with
other loads. On top-route-5 that removed 29 buffers from 23 such nets, 16 of
them leaf buffers emptied by the global route stage's own clock fixes.

Slew with a margin and a slew-only round (commit f1a59d0)
---------------------------------------------------------

top-eco-6 ended with 80 signal pins over the specification's 320 ps at SS.
Read net by net on its final database, 40 of them lie on one net of 51 loads
(``load_slew18317``, a buffer of the second round's own slew repair), which
the second round's reroute gave 167.4 um of wire and 198 vias within a
34 um by 3 um box in the output queue's channel, 123.5 ps of wire delay and
371.7 ps of slew at SS. Nine are on nets driven by a slice's output pin, and
most of the rest on single-load nets that the reroute detoured up to 3.4
times their span, mostly on M7::

   net18311 fanout 51 {'M2': 14.7, 'M3': 20.8, 'M4': 18.0, 'M5': 102.5, 'M6': 11.5} total 167.4 vias 198
   net11093 fanout 1 {'M2': 23.5, 'M3': 19.3, 'M4': 19.1, 'M5': 17.6, 'M6': 72.3, 'M7': 235.5} total 387.3 vias 72
   result_data\[1082\] fanout 1 {'M2': 9.1, 'M3': 10.5, 'M4': 2.3, 'M5': 74.4, 'M6': 61.2, 'M7': 251.6} total 409.1 vias 38

The top's fix stage now repairs slew to 20% below the limit in every round,
as its global route stage does, and adds a third round that repairs slew and
capacitance alone on the second round's extraction and reroutes what it
changed.

The run (top-eco-7)
-------------------

top-eco-7 ran the fix stage of commit f1a59d0 on top-route-5 with 14
threads, in 9,112 s (2 h 32 min). Its rounds, from its log:

- round 0, the whole level: the clock moves (among them 8 late registers in
  three groups, u_issue's four from 952.2 ps to a tap at 797.5 ps), 29
  buffers without load removed, slew repair of 176 nets (129 buffers), setup
  repair to -12.6 ps (top-route-5: -126.5 ps), 79 short-path inputs delayed
  and hold repair; 13,199 cells changed and 29,411 routed nets cleared.
  Global route 19 min 40 s with no overflow, detailed route 39 min 36 s to 0
  violations;
- the clock round: one net (``net16243``, 147.6 um for pins spanning
  51.6 um) rerouted in 10 min 42 s; the reroute gave it the same length;
- round 1, incremental: slew repair of 113 nets, setup repair to -38.9 ps
  (worst ``u_output_queue.tile_data[133]``), 46 short-path inputs delayed,
  363 hold buffers; 692 cells changed and 3,409 nets rerouted, detailed
  route 36 min 3 s to 0 violations;
- round 2, slew and capacitance alone: 52 nets over 256 ps (15 buffers);
  17 cells changed and 420 nets rerouted, detailed route 25 min 49 s to 0
  violations.

The stage's own report on the last extraction (SS for setup, both corners for
hold, port budgets from its own tree)::

   utilization: 70.4% of the core (cells, taps and macros)
   wns max -47.83
   tns max -4171.18
   worst slack min 4.75
   router violations: 0

and 21 pins over 320 ps of slew at SS, worst 453.7 ps at ``_18899_/C1``
(top-eco-6's own report: 80). The worst setup path runs from ``tile_ready``
into ``u_output_queue.tile_data[459]``, whose clock arrives at 682.2 ps
against the port budget's reference at 864.3 ps.

The merge tree came out of the reroute 46.6 ps early
----------------------------------------------------

The port registers' clock arrivals at SS on top-eco-7's extraction (a script
outside the flow that reads the same database and extraction) put the output
queue's 512 ``tile_data`` registers, below the merge gate, at a mean of
762.7 ps against 811.9 ps for all 2,911 port registers, with 264 registers
more than 50 ps from that mean; on top-route-5 the same group averaged
792.3 ps against 817.4 ps, with 8 beyond 50 ps. The trunk's arrivals at SS
before and after the stage differ at one place: the wire from ``wire16258``
at (307.1, 169.8) um to the first delay buffer of the merge head,
``clock_delay12350`` at (314.2, 212.5) um, took 49.7 ps on top-route-5's
route and 17.2 ps on the fix stage's whole-level reroute::

   top-route-5:  wire16258 out 442.6   clock_delay12350 in 492.3 ... clock_head_merge12268 out 630.8
   top-eco-7:    wire16258 out 437.5   clock_delay12350 in 454.7 ... clock_head_merge12268 out 584.2

The delay chains that balance the gate trees were sized on the global
route's estimate and top-route-5's extraction; the whole-level reroute
changes their wires, and the stage does not measure and balance the trees
again afterwards. The north ungated head moved the other way, by 33.6 ps.
This is the cause of the top's port skew and of the tile port's setup miss
in top-eco-7; a measured rebalance of the gate trees after the whole-level
round, or trunk nets routed first and kept, is not built.

Full sign-off run (top-signoff-7)
---------------------------------

``signoff run signoff/wacc.toml -j 8 --out build/signoff/wacc --record`` on
top-eco-7's final database and GDS, with slice-7c's own sign-off run (SIGNOFF
PASS) under build/signoff/wacc_slice, ran 2,343 s. Its check lines::

   PASS  grid         7 of 7 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 133 s
   OPEN  electrical   7 of 13 items passed, 299 s
           fail slew/func/SS: 21 pins over; worst _18899_/C1 0.4537 ns (at most 0.32), _18754_/C2 0.447 ns (at most 0.32)
   FAIL  slack        35 of 37 items passed, 301 s
           fail pending/hold/*: nothing fails under the pending row wacc:slack:hold/*: remove the row
           fail setup/func/SS: -0.046268 ns (at least 0), tile_ready to u_output_queue.tile_data[459]$_DFF_P_/D; 202 of 12718 endpoints miss, by 3.838 ns in all
   PASS  power        4 of 4 items passed, 457 s
   PASS  lvs          7 of 7 items passed, 557 s
   PASS  gatesim      20 of 20 items passed, 620 s
   PASS  routing      5 of 5 items passed, 887 s
   PASS  ir           2 of 2 items passed, 914 s
   FAIL  clocks       13 of 17 items passed, 948 s
           fail pending/slew/*/TT: nothing fails under the pending row wacc:clocks:slew/*/TT: remove the row
           fail port_skew/func/SS/clk: 0.092508 ns (at most 0.05), g_column[2].u_skid.entry_data[0][233]$_DFF_P_/CLK at 0.9001, mean 0.8076; 180 of 2911 port registers over
           fail port_skew/func/TT/clk: 0.067915 ns (at most 0.05), g_column[2].u_skid.entry_data[0][233]$_DFF_P_/CLK at 0.669, mean 0.6011; 3 of 2911 port registers over
           fail port_skew/func/FF/clk: 0.052317 ns (at most 0.05), g_column[2].u_skid.entry_data[0][233]$_DFF_P_/CLK at 0.5367, mean 0.4844; 1 of 2911 port registers over
   PASS  mutants      2 of 2 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 2334 s
           note: the deck ran on 305 of the die's 1525 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL wacc (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

From its report: hold +5.8 ps at FF (+17.9 ps at TT, +21.0 ps at SS), clock
slew 41.3 ps, IR drop 8.5 mV (1.21%) at 351.4 mW with the four slices' full
load, 39,356 placed cells at the top and 101,238 logic cells at all levels.
The two pending rows that the run named as empty (the top's hold and clock
slew at TT) are removed, and the other top rows now give this run's figures.
runs/signoff.csv holds the figures that the run recorded.

The project's own checks ran beside it on the same databases (``make
check-flat-timing``, ``check-floorplan-wacc CHECK_PLACED=final.odb``,
``check-slvt``, ``check-scan-shift``, ``activity`` and ``check-idle-ratio``)::

   flat_timing SS func: FAIL setup -38.3 ps TNS -2612.7 ps hold 15.1 ps
   flat_timing SS shift: PASS setup 359.6 ps TNS 0.0 ps hold 17.5 ps
   flat_timing FF func: FAIL setup 141.6 ps TNS 0.0 ps hold -1.8 ps
   flat_timing FF shift: PASS setup 600.4 ps TNS 0.0 ps hold 8.2 ps
   FAIL utilization: 0.704 of the core, bounds 0.40 to 0.70
   slvt_share wacc: 7664 of 160620 cells SLVT (4.8%), limit 28%: PASS
   scan_shift build/wacc/final.odb build/wacc_slice/final.odb: PASS
   idle_ratio: 6.780 mW idle, 111.000 mW full load, ratio 6.1%, limit 15%: PASS

With the pending list of the same commit as this record,
``signoff run signoff/wacc.toml --only slack,clocks,electrical -j 8`` (its
own output folder, on the same databases) reads the three checks as open::

   OPEN  electrical   7 of 13 items passed, 141 s
   OPEN  slack        35 of 36 items passed, 141 s
   OPEN  clocks       13 of 16 items passed, 735 s
   SIGNOFF PARTIAL wacc (not signed off): 0 passed; open: slack, clocks, electrical; not run: ...

A second full run on the same databases with this list (top-signoff-7b,
``signoff run signoff/wacc.toml -j 8`` into its own folder, 2,110 s) ended::

   PASS  drc          3 of 3 items passed, 2101 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN wacc (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Group arrivals against the slices' registers
--------------------------------------------

The global route stage balances each gate tree's head to the slices' own
registers (the slices' clock pins plus the slice view's insertion delay) on
global-routing estimates. The same reading on extraction, by a script outside
the flow (mean of each head's registers, latest arrival at SS), before and
after the fix stage::

   target: slice pins 601.1, insertion 299.7, slice registers 900.7
   head                          registers   top-route-5   top-eco-7
   clock_head_ungated_north12263       114         871.0       906.5
   clock_head_ungated12262            2433         879.5       879.0
   clock_head_column_012264            300         914.6       916.1
   clock_head_column_112265            300         898.2       899.3
   clock_head_column_212266            300         909.9       903.3
   clock_head_column_312267            300         871.1       876.9
   clock_head_merge12268              1614         856.1       811.8

The merge group was already 44.6 ps short of the target on top-route-5's
extraction and is 88.9 ps short after the fix stage, about five of the flow's
17 ps delay stages. Balancing the heads again on the first round's
extraction, before the second round's repair, would move the tile port's
capture registers later by about that much; hold into the merge group would
then need repair in that round. This is not built or run.
