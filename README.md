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

The top's signed-off figures come from top-route-8, the top of commit
5ac71c7's scripts (`clk` at the middle of the south edge under the tree's
root, one ungated group under each slice, hold repaired at global routing) on
slice-7c's views, through an incremental fix stage (top-eco-8), and from a
full sign-off run of it with slice-7c's own run in the same folder
(top-signoff-8, with the project's own checks beside it). top-signoff-8 ended
SIGNOFF FAIL with 25 checks passed. Port skew and clock slew pass at every
corner, hold passes, and drc, lvs, routing, grid, ir, power, equiv, gatesim
and goals pass. Setup at SS and signal slew miss (below, and in
signoff/pending). lock and levels failed on the run's setting, not on the
design: the scratch checkout sat beside an older copy of the locked limits,
and slice-7c's run predates the output queue's change, which the slice's bench
reads. slice-7c signed off again on the current RTL (slice-signoff-8, SIGNOFF
PASS with 28 checks), and with it lock and levels pass on top-eco-8
(top-signoff-8b, `--only lock,levels`; *Top clock tree at the middle of the
south edge*).

Two later tops have no sign-off run yet (*Top hold repair off the select
tree, and the configuration registers moved*). top-route-10 (commit 3ee4404)
repairs hold with the kit's hold cell HB4xp67 and keeps hold delay off
`tile_ready`'s select tree: 1,631 hold cells at the tree stage and 1,835 at
global routing, against top-route-8's 6,326 and 2,948, and no hold cell on the
select paths; it showed the group write's 720 um detour through the
configuration registers at the west edge (-76.0 ps at global routing).
top-route-11 (commit bf2fb79) anchors those registers in the north strip and
repairs setup at the tree stage to a 30 ps margin: +0.4 ps at global routing,
-7.6 ps of setup and -1.0 ps of hold on its routed extraction, and 62 signal
pins over the slew limit (worst 527.4 ps at `_19369_/A2`), at 69.8% of the
core. An earlier version of this page said it had none; the flow's report on
that extraction lists them. Its fix stage (commit e4c5504)
repaired setup to +25.1 ps and hold to +11.9 ps on its first round's
estimates, with 1,928 hold cells; that round's routing stopped on a pin
without access (DRT-1231), and the reroute of the 29,599 nets within 3 um of
the changed cells ended with 1,170 router violations after 64 iterations, in
the channel between the slices' north edges and the tile buffer (x 250 to
350 um, y 175 to 200 um). The stage failed there (top-eco-11). With only the
pin's own neighbourhood rerouted (57 nets) the same markers came back
(top-eco-12, 1,174), so the wide reroute was not the cause. The fix stage of
commit bf988e6 repairs the top's hold to 10 ps and splits a slow net halfway
to its far loads: 411 cells changed in its first round instead of 2,102, but
its routing still ended at 915 violations in the channel above slice 1, on
the merge's select nets of 84 to 109 loads, which each hold cell or split on
one of their loads reroutes whole (top-eco-13, *Top hold repair off the
select tree, and the configuration registers moved*). Since commits d19217a to 3ab743c the fix stage repairs
slew to the limit, reroutes only the nets of pins that changed, keeps new
cells out of that channel and starts again from the routed database after a
pin without access. On top-route-11 it routed (top-eco-16: 170 cells changed
in two rounds, 0 router violations), and its sign-off run top-signoff-16
ended SIGNOFF FAIL with 26 checks passed: setup +17.7 ps at SS, hold +1.4 ps
and signal slew pass, but clock slew is 167 ps at TT on 12 clock pins (limit
60 ps), flat timing misses hold by 8.4 ps at SS and 7.6 ps at FF, and the
record was not written (*Top hold repair off the select tree, and the
configuration registers moved*, top-eco-16 and top-signoff-16). The README's
table below still gives top-signoff-8's figures. The final revision's fix
stage on final-top-3 was still running when this was written.

`make signoff` last ran from a clean checkout at commit 94d5e8c
(make-signoff-3); it has not run on the current scripts. CI passed at commits
2cbe1bd (19 min 31 s), 690e87e (14 min 24 s), 478a558 (17 min 20 s, both
revisions' bench, coverage and mutants), 2943ff8 (16 min 36 s), 45be8cd
(15 min 32 s), e4c5504 (19 min 31 s, with two layout runs on the machine), 6f41cb1
(21 min 37 s, with two layout runs on the machine) 86bac1e (19 min 07 s,
with the top's fix stage and the final top's routing on the machine) and
686be22 (23 min 28 s, with a fix-stage trial on the machine); the commits
after 686be22 change only documents and records.

| target | specification | measured | run |
|---|---|---|---|
| throughput, accumulate passes | 48 products a cycle | 48.0 | bench `+test=workload`, CI |
| throughput, final passes | 36 products a cycle | 36.0 | bench `+test=workload`, CI |
| coverage | 90% of lines and branches | base 420 of 422 lines and 173 of 174 branches, final 464 of 466 and 192 of 193 (block); 100% and 100% (slice) | CI at 478a558, slice-signoff-6 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 85% in both revisions | CI at 2943ff8 |
| slice setup and hold, every corner | slack of at least 0 | setup +6.4 ps at SS, hold +12.1 ps at FF (slice-signoff-6: +6.7 and +10.1 ps) | slice-7c, signed off again on the current RTL in slice-signoff-8 (SIGNOFF PASS); slice-signoff-6 and make-signoff-3 (SIGNOFF PASS) |
| final revision's slice setup and hold, every corner | slack of at least 0 | setup +6.7 ps at SS, hold +13.8 ps; port skew 42.7 ps, clock slew 30.3 ps, IR drop 0.38%, 53.1 mW | final-signoff-4 (SIGNOFF PASS) on final-slice-4 |
| slice port skew | at most 50 ps | 36.2 ps at SS (slice-7, before the fix stage's second clock round: 59.2 ps) | slice-7c; slice-signoff-6: 45.1 ps |
| top setup and hold | slack of at least 0 | setup -77.5 ps at SS on 247 endpoints (worst from `tile_ready` into the output queue through hold buffers on its tree), hold +11.4 ps at FF (top-signoff-7: -46.3 ps and +5.8 ps); on top-route-11's routed extraction before its fix stage, setup -7.6 ps at SS and hold -1.0 ps (flow's report) | top-signoff-8 (top-eco-8 on top-route-8); top-route-11 |
| top port skew, clock slew | at most 50 ps, 60 ps | port skew 45.0 ps at SS, 38.3 ps at TT, 36.0 ps at FF (0 of 2,911 port registers over); clock slew 45.0 ps (top-signoff-7: 92.5 ps at SS and 41.3 ps) | top-signoff-8 |
| flat timing, SS and FF | slack of at least 0 | SS func: setup -37.8 ps, hold -10.4 ps; FF func: setup +179.1 ps, hold -5.5 ps; shift: setup +300.4 ps (SS) and +519.3 ps (FF), hold +24.6 ps (SS) and +10.7 ps (FF) | `make check-flat-timing` beside top-signoff-8 (top-eco-8, slice-7c) |
| partition starting utilization | 50% | slice 50.0% (block 68.4%) | slice and block floorplans, `make check-floorplan-*` |
| channels between slices | at most 12 um | 12.0 um | top placement, `check-floorplan-wacc` |
| outline | near 2.5:1 | block die 605.34 x 243.54 um (2.49), slice die 140.40 x 168.48 um | floorplans |
| placed cells | about 97,000 (102,426 synthesized, DR-7) | slice 33,595 with taps (logic 21,587, clock 333, hold 4,559, repair 3,837, taps 3,279); top 49,568 (logic 16,015, clock 726, hold 14,948, repair 6,089, taps 11,790); block 183,948, of which 102,363 logic cells | `make check-cells` on slice-7c and top-eco-8 |
| SLVT share of cells | at most 28% | 4.1% of the block's 159,042 cells | `make check-slvt` beside top-signoff-8 |
| static IR drop | 1.5% per level | slice 0.44% at 69.9 mW; top 1.32% (9.2 mV) on VDD and 1.13% on VSS at 350.9 mW, the four slices' full load included | slice-7c, top-signoff-8 |
| idle standard-cell power | at most 15% of full load | 6.1% (6.68 mW idle, 110 mW at full load, TT, gate-level activity of the workload on the final netlists; the power report gives three significant figures; top-signoff-7: 6.78 and 111 mW) | `make check-idle-ratio` beside top-signoff-8 |
| routing | no overflow, no router violation | 0 and 0 at both levels | slice-7c, top-route-8, top-eco-8, top-signoff-8 |
| DRC, LVS | clean | drc and lvs pass at both levels (the top's deck ran on 305 of its 1,525 windows) | slice-7c, top-signoff-8 |
| hardened slice judged at the top | levels passes | passes on top-eco-8 with slice-7c signed off again on the current RTL (slice-signoff-8: SIGNOFF PASS, 28 passed); top-signoff-8 itself failed levels on slice-7c's older run | top-signoff-8b (`--only lock,levels`) |
| scan shift | every chain of the final netlists | 21 chains, 0 of 200 bits wrong in each; PASS on top-eco-8 and slice-7c | `make check-scan-shift` beside top-signoff-8 |

## Status

Closed: the specification, the reference model and the RTL of both levels;
the self-checking testbench (ten runs, all passing in both revisions, 48 and
36 products a cycle) with coverage and mutants over their bars for both
revisions in CI; constraints by mode for both levels; both outlines derived
from the base netlist, which the locked outline goals confirm; the flow
through routing, an incremental fix stage on the routed database, fill and
GDS at both levels; the slice signed off (slice-7c and make-signoff-3:
SIGNOFF PASS, 28 checks passed); at the top, in top-signoff-8: hold at every
corner, port skew (45.0 ps at SS) and clock slew, the grid and IR drop (1.32%
against 1.5% with the slices' full load), DRC, LVS, equivalence, gate-level
runs (20 of 20), crossings, routing, power and the outline goals; scan shift
through all 21 chains; `signoff run --early` clean on both levels; the
project's own checks, each shown failing on a bad input; `make handoff`, which
builds GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC a mode for
each level (*Winograd output accumulator integration*); the final revision's
RTL, its tests, the proof that its column stage with bias 0 equals the
base's, and the check that its tile stream equals the base's; the final
revision's slice signed off (final-signoff-4 on final-slice-4: SIGNOFF PASS,
28 checks passed, its rows written to runs/signoff.csv).

Open (the sign-off misses stand in signoff/pending with their figures):

- the top's setup in top-signoff-8: -77.5 ps at SS on 247 endpoints, all from
  `tile_ready`, through hold buffers on its select tree. Hold repair now keeps
  off that tree (3ee4404, e4c5504); top-route-11 has no hold cell on those
  paths and reads -7.6 ps on its routed extraction. Its fix stage reached
  +25.1 ps on its estimates and then failed in routing, at 1,170, 1,174 and
  915 router violations in the channel above slice 1 (top-eco-11 to
  top-eco-13);
- 45 signal pins over the slew limit at SS in top-signoff-8, every one on a
  result net that a slice output pin drives to the merge. top-route-11's routed
  extraction, with the placement repair's buffers at those pins (61d10b3),
  still has 62 pins over the limit (worst 527.4 ps), most of them merge select
  inputs in the channel under the tile buffer; the fix stage splits long nets
  whose far loads pass 300 ps (e6730a0), and no fix stage on top-route-11 has
  routed;
- flat timing on top-eco-8 and slice-7c: setup -37.8 ps and hold -10.4 ps at
  SS, hold -5.5 ps at FF; not yet run on a later top;
- the floorplan check on the finished top: 0.703 of the core in top-eco-8
  against the flow's own bound of 0.70. top-route-11 stood at 69.8% after
  routing with 3,648 hold cells (3,647 HB4xp67), and its fix stage's
  first round added 1,928 hold cells (+0.2% of cell area on its estimate);
  the finished figure is not measured;
- the top's fix stage changed 2,102 cells in top-route-11's first round (1,932
  in top-route-10's), over the 1,500 that an incremental round should change.
  Repairing hold at global routing to 27 ps instead of 10 ps took 7,699 hold
  cells on the final revision's top and stopped at the resizer's buffer limit
  (final-top-2), so that margin stays 10 ps. With the fix stage's own hold
  margin at 10 ps as well, the first round changed 411 cells (top-eco-13), but
  that round has not routed, so the figure for a complete fix stage is not
  measured;
- the slice's own insertion delay (299.7 ps at SS): three trials of the tree
  builder's settings did not lower it (*Slice clock tree and its insertion
  delay*);
- `make signoff` from a clean checkout on the current scripts has not run, so
  its time against the 5-hour aim is not measured. The slice's sign-off now
  runs beside the top's routing inside it (fae4f4f);
- the final revision's top. Its slice is signed off: the fix stage's closing
  round (f2937f8) swapped the threshold voltage of three cells on the two
  paths that final-slice-3 missed, and final-signoff-4 on final-slice-4 ended
  SIGNOFF PASS with 28 checks (setup +6.7 ps, hold +13.8 ps, port skew
  42.7 ps), its record written. The final top is routed but has no fix stage.
  final-top-3 (final-top-2's placement, f2937f8's tree and routing) read
  -10.9 ps of setup and -8.6 ps of hold at global routing, both on
  `tile_ready` into the output registers, whose window between the port's two
  budgets is too narrow at their clock arrival. Its routed extraction reads
  -23.4 ps of setup on the same port, +1.7 ps of hold and 23 signal pins over
  the slew limit.

The design is not signed off at the top.

## Build and test

The test command is `make ci`. It runs the bench, coverage and the mutants of
both revisions through `signoff`, both levels through detailed placement (the
top on the slice's early views), `signoff run --early` on both levels, and the
project's own checks with their bad inputs. It took 14 to 23 minutes on 15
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
