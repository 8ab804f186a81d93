# Winograd output accumulator (wacc)

`wacc` accumulates the transform-domain products of an F(4x4, 3x3) Winograd
multiplier array over the input channels of a layer, applies the inverse
transform on the last input channel and sends 4x4 INT32 output tiles to
post-processing. It takes 48 signed 24-bit products a cycle at 1.0 GHz in
ASAP7. Four identical slices (`wacc_slice`, each with twelve
`fakeram_256x64` accumulator macros) are hardened once and placed four times.
The top level holds the product skid buffer and issue stage, the merge into a
128-tile buffer of eight `fakeregfile_128x64` macros, the APB4 registers and
the idle clock gating.

![finished block](runs/wacc_final.png)

The specification is *Winograd output accumulator specification*
(doc/plan.rst), the ports and registers are in *Winograd output accumulator
interface* (doc/interface.rst), the review findings with their tests are in
*Design review* (doc/design_review.rst), and the notes for chip integration are
in *Winograd output accumulator integration* (doc/integration.rst). The final
revision adds a per-channel bias add and an optional ReLU under `REVISION=final`
(*Winograd output accumulator specification*, Final revision).

## Targets and results

Each figure names the run that gave it. Runs are recorded under runs/
(runs/runs.rst holds the table). The RTL was frozen at commit 544835a, and both
outlines were derived from its netlist at 50% partition utilization
(*Winograd output accumulator specification*, Floorplan). Since the freeze the
output queue changed once, at 6429b98, so that `tile_ready` meets one select
per output register (*Winograd output accumulator specification*, RTL freeze).

The design is not signed off. The slices of both revisions are, but no top
is signed off under the current `shift` constraints. Until commit 8752936
those held `scan_en`, the test enable of every clock gate, at 1 in `shift`,
and the timer passes no rising clock edge through an ICG whose test enable is
1, so in the top's `shift` mode no register or macro behind a gate had a clock
(`make check-clock-reach` finds 2,834 of the top's 5,468 clock pins without
one under those constraints). The constraints now hold the gates' own test
enables at 0 in `shift`. The base top's last sign-off run, top-signoff-20,
passed every check under the earlier constraints, so its `shift` figures leave
the gated registers out, and its database is no longer on this machine.

Both revisions were rebuilt from clean clones in make-signoff-5 and
make-signoff-final-1 (commit 8752936, fix stages at 31779de). Their slices
signed off (SIGNOFF PASS, 28 checks each, the final one in final-signoff-5).
Their tops were routed with 0 violations, and `signoff run --only timing` on
the routed databases, before the fix stage, passes the constraint, exception
and parasitic checks in both modes and misses the same endpoints in `shift`
as in `func`: the base top (route-timing-5) setup -8.6 ps at SS and hold
-15.5 ps at FF, the final top (route-timing-final-1) setup -1.8 ps and hold
-1.3 ps, with signal and clock slew misses that the fix stage repairs. Neither
top's fix stage had ended when this page was written, so these misses stand in
signoff/pending (*Shift-mode constraints and clock reach*; *Sign-off from a
clean checkout*, make-signoff-5).

The slice's figures come from
slice-7c (slice-signoff-8: SIGNOFF PASS, 28 checks). The top's come from
top-eco-20: top-route-11 (commit bf2fb79's top on slice-7c's views) through
the fix stage on the routed database. That stage ran at commit 6437060
(top-eco-16: two repair rounds, 170 cells changed, 0 router violations) and
was resumed after its third round with commit d931525's fourth round, which
moves slow clock sinks to a near leaf of their own tree or to a copy of their
buffer, moves late registers to earlier taps, times the port paths flat and
delays each register input under 3 ps of flat hold with a hold cell (1,046
cells changed, 2,095 nets rerouted, 0 router violations). Its sign-off run,
top-signoff-20 with slice-signoff-8 in the same folder, ended SIGNOFF PASS
with 29 checks passed under the earlier `shift` constraints,
runs/signoff.csv is recorded from it, and the
project's own checks pass on it, flat timing included (*Top hold repair off
the select tree, and the configuration registers moved*, from "Tracing
top-signoff-16's misses" to "top-signoff-20"). The same round with a 1 ps
margin (top-eco-19, commit 2e85b3d) also signed off (top-signoff-19) but
missed flat hold by 0.3 ps at FF. The figures on this page come from runs of
the scripts up to commit 31779de, named in each row.

These figures come from runs, not from one clean `make signoff`: the top's
fix stage was resumed from a saved round, and the resizer is not deterministic
here (final-eco-3 repaired 148 and 132 cells in two attempts on the same
database), so a rebuild from the committed scripts need not repeat them.

The final revision's slice is signed off (final-signoff-5: SIGNOFF PASS, 28
checks). Its top is not. Five fix stages have run on its routed database
(final-eco-3 to final-eco-7, the last four resumed after final-eco-3's second
round). The latest, final-eco-7 at commit 84d6e1f, went through finishing
and sign-off: final-top-signoff-3 ended SIGNOFF FAIL with 28 checks passed
and only slack failed, setup -5.2 ps at SS on 2 endpoints (`u_issue.issued[1]`
into `u_output_queue.slot_number[6]`) and hold -13.1 ps at FF on 6
(`tile_ready` into `u_output_queue.tile_data[261]` to `[266]`, whose leaf
clocks them 85.6 ps after the port reference at FF but 46.3 ps before it at
SS); port skew 49.9 ps, clock slew 37.6 ps and IR drop 0.92% pass. The
project's floorplan check reads 0.701 of the core against the flow's 0.70,
and flat timing fails (FF func hold -34.4 ps) (*Final revision: the slice's
first layouts*, final-eco-5 to "final-eco-7 and final-top-signoff-3").

make-signoff-5 had not ended when this page was written: its top's fix stage
began 3 hours 34 minutes into the run. Before it, `make signoff` ran from a clean checkout at b74a2f7 (make-signoff-4): the
slice signed off (SIGNOFF PASS, 29 checks), and the top's fix stage crashed
in its fourth round's detailed routing (signal 11 in the router's pin access)
after 4 hours 46 minutes, so nothing of the top was measured and the run does
not fit in 5 hours (*Sign-off from a clean checkout*, make-signoff-4). The
last `make signoff` that ran to its end is make-signoff-3 at 94d5e8c.
CI passed at commits
2cbe1bd (19 min 31 s), 690e87e (14 min 24 s), 478a558 (17 min 20 s, both
revisions' bench, coverage and mutants), 2943ff8 (16 min 36 s), 45be8cd
(15 min 32 s), e4c5504 (19 min 31 s, with two layout runs on the machine), 6f41cb1
(21 min 37 s, with two layout runs on the machine) 86bac1e (19 min 07 s,
with the top's fix stage and the final top's routing on the machine) and
686be22 (23 min 28 s, with a fix-stage trial on the machine), 6437060 (36 min
22 s, with two fix stages on the machine), 2e85b3d (19 min 37 s, with two
fix stages on the machine) and c03c9ad (19 min 30 s, with a sign-off run and
a fix stage on the machine), 45e0b20 (16 min 02 s), 32f32ea (21 min 47 s,
with the final top's sign-off run and a `make signoff` on the machine), 69fae91
(22 min 42 s), 9d5cc20 (21 min 35 s), 348ee11 (25 min 31 s, with two
`make signoff` runs on the machine) and 5577ff0 (26 min 22 s, with two fix
stages on the machine); the commit after 5577ff0 changes only this list.

| target | specification | measured | run |
|---|---|---|---|
| throughput, accumulate passes | 48 products a cycle | 48.0 | bench `+test=workload`, CI |
| throughput, final passes | 36 products a cycle | 36.0 | bench `+test=workload`, CI |
| coverage | 90% of lines and branches | base 420 of 422 lines and 173 of 174 branches, final 464 of 466 and 192 of 193 (block); 100% and 100% (slice) | CI at 478a558, slice-signoff-6 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 85% in both revisions | CI at 2943ff8 |
| slice setup and hold, every corner | slack of at least 0 | setup +6.4 ps at SS, hold +12.1 ps at FF (slice-signoff-6: +6.7 and +10.1 ps) | slice-7c, signed off again on the current RTL in slice-signoff-8 (SIGNOFF PASS); slice-signoff-6 and make-signoff-3 (SIGNOFF PASS) |
| final revision's slice setup and hold, every corner | slack of at least 0 | setup +12.3 ps at SS, hold +13.9 ps at FF; port skew 43.0 ps, clock slew 31.9 ps, IR drop 0.32%, 47.6 mW (final-signoff-4: +6.7 and +13.8 ps) | final-signoff-5 (SIGNOFF PASS) in make-signoff-final-1 |
| slice port skew | at most 50 ps | 36.2 ps at SS (slice-7, before the fix stage's second clock round: 59.2 ps) | slice-7c; slice-signoff-6: 45.1 ps |
| top setup and hold | slack of at least 0 | setup +15.2 ps at SS (TT +127.0 ps, FF +181.7 ps; shift +326.5 ps, without the registers behind the clock gates), hold +1.6 ps at FF (TT +12.0 ps, SS +24.2 ps); top-signoff-19: +19.1 and +1.3 ps; top-signoff-8: -77.5 ps and +11.4 ps | top-signoff-20 (top-eco-20 on top-route-11, SIGNOFF PASS) |
| top port skew, clock slew | at most 50 ps, 60 ps | port skew 34.1 ps, clock slew 39.5 ps (top-signoff-16: clock slew 167 ps at TT on 12 pins, traced to leaves routed round the tile buffer macros) | top-signoff-20 |
| flat timing, SS and FF | slack of at least 0 | SS func: setup +6.4 ps, hold +14.0 ps; FF func: setup +199.4 ps, hold +1.6 ps; shift: hold +24.2 ps (SS) and +1.6 ps (FF), setup +326.5 ps and +595.9 ps (top-eco-19: FF func hold -0.3 ps) | `make check-flat-timing` beside top-signoff-20 (top-eco-20, slice-7c) |
| partition starting utilization | 50% | slice 50.0% (block 68.4%) | slice and block floorplans, `make check-floorplan-*` |
| channels between slices | at most 12 um | 12.0 um | top placement, `check-floorplan-wacc` |
| outline | near 2.5:1 | block die 605.34 x 243.54 um (2.49), slice die 140.40 x 168.48 um | floorplans |
| placed cells | about 97,000 (102,426 synthesized, DR-7) | slice 33,595 with taps (logic 21,587, clock 333, hold 4,559, repair 3,837, taps 3,279); top 40,145 (logic 16,024, clock 624, hold 3,732, repair 7,975 with 1,042 flat port hold cells, taps 11,790); block 174,525, of which 102,372 logic cells | `make check-cells` on slice-7c and top-eco-20 |
| SLVT share of cells | at most 28% | 4.2% (6,287 of the block's 149,619 cells) | `make check-slvt` beside top-signoff-20 |
| static IR drop | 1.5% per level | slice 0.44% at 69.9 mW; top 1.38% (9.67 mV) at 348.8 mW, the four slices' full load included (top-signoff-17: VSS 1.514%, failed, before the clock sink moves of 2e85b3d) | slice-7c, top-signoff-20 |
| idle standard-cell power | at most 15% of full load | 6.1% (6.48 mW idle, 107 mW at full load, TT, gate-level activity of the workload on the final netlists; the power report gives three significant figures) | `make check-idle-ratio` beside top-signoff-20 |
| routing | no overflow, no router violation | 0 and 0 at both levels | slice-7c, top-route-11, top-eco-20, top-signoff-20 |
| DRC, LVS | clean | drc and lvs pass at both levels | slice-7c, top-signoff-20 |
| hardened slice judged at the top | levels passes | passes with slice-signoff-8 (SIGNOFF PASS, 28 passed) in the same folder | top-signoff-20 |
| scan shift | every chain of the final netlists | 21 chains, 0 of 200 bits wrong in each; PASS on top-eco-20 and slice-7c | `make check-scan-shift` beside top-signoff-20 |

## Status

Closed: the specification, the reference model and the RTL of both levels;
the self-checking testbench (ten runs, all passing in both revisions, 48 and
36 products a cycle) with coverage and mutants over their bars for both
revisions in CI; constraints by mode for both levels; both outlines derived
from the base netlist, which the locked outline goals confirm; the flow
through routing, an incremental fix stage on the routed database, fill and
GDS at both levels; the base slice signed off (slice-7c, slice-signoff-8
and make-signoff-3: SIGNOFF PASS, 28 checks); `shift` constraints under
which the clock reaches every register and macro of both levels, with a
check of it in CI; flat timing at SS and FF in both modes on top-eco-20
(which held the gates' test enables at 0 in its own session); the top's utilization within the
flow's bound (0.699 of the core on the finished database); scan shift through
all 21 chains; `signoff run --early` clean on both levels; the project's own
checks, each shown failing on a bad input; `make handoff`, which builds GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC a mode for each level
(*Winograd output accumulator integration*); the final revision's RTL, its
tests, the proof that its column stage with bias 0 equals the base's, and the
check that its tile stream equals the base's; the final revision's slice
signed off (final-signoff-5 in make-signoff-final-1: SIGNOFF PASS, 28
checks, its rows written to runs/signoff.csv).

Open:

- the top of both revisions signed off under the current `shift`
  constraints: top-signoff-20 (top-eco-20: SIGNOFF PASS, 29 checks, with
  setup +15.2 ps, hold +1.6 ps, port skew 34.1 ps, clock slew 39.5 ps and IR
  drop 1.38%, recorded in runs/signoff.csv) timed `shift` without the
  registers behind the clock gates, and its database is gone with the
  machine it was built on. The rebuilt tops, routed but not yet through their
  fix stage, miss slack in both modes alike (route-timing-5: setup -8.6 ps,
  hold -15.5 ps; route-timing-final-1: setup -1.8 ps, hold -1.3 ps), with
  signal and clock slew misses, all in signoff/pending; the hand-off `shift`
  SDC has not been rebuilt from the corrected constraints;
- one clean `make signoff` of the base revision on the current scripts:
  the top's signed-off database comes from a fix stage resumed from a saved
  round; make-signoff-4 (b74a2f7) crashed in the top's fix stage (a router
  crash, which flow/eco_attempts.sh did not start again then; since 868785f
  it does) after 4 hours
  46 minutes, over the 5-hour aim before the top was finished; resumed after
  its round 2, that stage got through round 3 (setup -33.0 ps, hold
  -30.3 ps on its extraction) and stopped in the closing round's global
  routing on congestion (GRT-0116);
- the slice's own insertion delay (299.7 ps at SS) and the balanced trunk that
  the review asked for: three trials of the tree builder's settings did not
  lower it (*Slice clock tree and its insertion delay*);
- the top's fix stage changed 170 cells in its first three rounds and 1,046
  in the fourth (1,042 of them flat port hold cells, top-eco-20), each round
  under the 1,500 cells an incremental round should change; this is a record,
  not a miss. The final top's fourth round changed 1,749 cells
  (final-eco-7), over that figure, nearly all of them flat port hold cells;
- the final revision's top: under the earlier `shift` constraints
  final-top-signoff-3 (on final-eco-7) fails
  only slack: setup -5.2 ps at SS on two issue-stage paths into
  `slot_number`, and hold -13.1 ps at FF on `tile_ready`'s paths into six
  output registers, whose clock leaf is late at FF and early at SS; the project's floorplan check reads 0.701 of the core against 0.70
  (the floorplan alone holds 0.685), and flat timing fails (FF func hold
  -34.4 ps). The comparison of the two revisions' layouts, the final
  revision's `make signoff` and release 1.0 wait on it.

The design is not signed off: no top has passed `signoff` under the current
`shift` constraints, the final revision's top misses slack, and the base's
figures come from a resumed fix stage, not from one clean `make signoff`.

## Build and test

The test command is `make ci`. It runs the bench, coverage and the mutants of
both revisions through `signoff`, both levels through detailed placement (the
top on the slice's early views), `signoff run --early` on both levels, and the
project's own checks with their bad inputs, among them clock reach on the
synthesized netlists of both levels in both modes (`make check-clock-reach`,
which `make signoff` runs on the finished netlists). It took 14 to 23 minutes on 15
cores, the last time 21 min 37 s at commit 6f41cb1 while layout runs shared
the machine.

| target | what it builds |
|---|---|
| `make place` | both levels through detailed placement (build/LEVEL/3_3_place_dp.odb) |
| `make cts` | the slice's clock tree (`make build/wacc/4_cts.odb` for the top's) |
| `make views` | early slice views (abstract and Liberty a corner) from its placed database, for CI and trials |
| `make route`, `make final`, `make gds` | both levels routed, fixed on the routed database (`eco-LEVEL`), filled and streamed to GDS |
| `make views-final` | the routed slice's abstract and Liberty a corner, which the top reads |
| `make signoff` | every level to GDS, `signoff run` on the slice, then on the top beside the project's own checks; build/signoff/summary.txt lists each step with its time |
| `make ci` | the checks above |
| `make checks` | the project's own checks on the built databases |
| `make handoff` | the hand-off views of both levels, from their finished databases, in build/handoff/REVISION |

Stages run again only when the content of their inputs changes. `REVISION=base`
(the default) or `REVISION=final` chooses the RTL revision, which builds under
build/ or build/final/, and `THREADS` the OpenROAD thread count (4).

The project needs these tools on the path: Yosys with its built-in slang
reader, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make and
the `signoff` command, which is the project's sign-off. The ASAP7 platform is
read where it lies, under `$FLOW_HOME/platforms/asap7`.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | simulation models of the SRAM macros and the clock gate |
| tb/ | reference model and top-level testbench |
| constraints/ | SDC of both levels, modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the floorplan settings of each level |
| designs/, signoff/ | design descriptions and sign-off configurations; `*.limits.toml` are the specification's limits |
| scripts/, tests/ | the project's own checks, their benches and bad inputs |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records, layout pictures and report excerpts |
