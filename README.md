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

![placed block](runs/wacc_place.png)

The specification is *Winograd output accumulator specification*
(doc/plan.rst), the ports and registers are in *Winograd output accumulator
interface* (doc/interface.rst), and the review findings with their tests are in
*Design review* (doc/design_review.rst).

## Targets and results

Each figure names the run that gave it. Runs are recorded under runs/
(runs/runs.rst holds the table). The RTL is frozen at commit 544835a, and both
outlines were derived from its netlist at 50% partition utilization
(*Winograd output accumulator specification*, Floorplan). `make signoff` ran
from a clean checkout at commit 94d5e8c (make-signoff-3): the slice it built is
signed off (SIGNOFF PASS, 28 checks), the top is not. The slice figures below
come from slice-signoff-6, a sign-off run on the same scripts' slice built by
hand, and agree with make-signoff-3. The top figures come from
make-signoff-3, from top-signoff-2 (commit 9ecc83d, the top routed on the
slice's earlier views) and from top-signoff-6 (top-route-4 through the fix
stage's whole-level reroute and second round of commit 549f1e2, without
that commit's late-register and short-path procedures; its run folder held no sign-off run of the
slice, so its power and IR figures leave out the slices' load and are not
used). Since commit 039c2e6 the flow reads the port budgets
after its parasitics, as sign-off does, and since af4fd41 the tile port's
control registers are placed under `tile_ready`: the fourth pass of the top
(top-route-4) reads setup +1.5 ps on its own extraction after detailed routing,
where the third read -136.3 ps, and is not yet through its fix stage or a
sign-off run. The slice built from its sources by the scripts of commit
76743fe (slice-7c) is signed off (SIGNOFF PASS, 28 checks); the top of the
fourth pass is built on the views of the earlier signed-off slice-eco-2. The top's fix stage has rerouted the whole top since
commit 549f1e2: on top-route-4 it routed clean (top-eco-6), and a full
sign-off run read it (top-signoff-6, below); the top of the current scripts on
slice-7c's views reached detailed routing (top-route-5) and not its fix stage.
CI passed at commits 9b83480 (21 min 40 s), 9ecab4f (23 min 33 s) and 35c4e4d
(21 min 51 s).

| target | specification | measured | run |
|---|---|---|---|
| throughput, accumulate passes | 48 products a cycle | 48.0 | bench `+test=workload`, CI |
| throughput, final passes | 36 products a cycle | 36.0 | bench `+test=workload`, CI |
| coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches (block); 100% and 100% (slice) | CI, slice-signoff-6 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 85% | CI, slice-signoff-6 |
| slice setup and hold, every corner | slack of at least 0 | setup +6.4 ps at SS, hold +12.1 ps at FF (slice-signoff-6: +6.7 and +10.1 ps) | slice-7c (SIGNOFF PASS, current scripts); slice-signoff-6 and make-signoff-3 (SIGNOFF PASS) |
| slice port skew | at most 50 ps | 36.2 ps at SS (slice-7, before the fix stage's second clock round: 59.2 ps) | slice-7c; slice-signoff-6: 45.1 ps |
| top setup and hold | slack of at least 0 | setup -63.9 ps at SS on 215 endpoints (worst from `tile_ready` into the output queue), hold -104.4 ps at FF on 23 endpoints (worst behind a clock net that the fix stage's reroute detoured); make-signoff-3: setup -199.2 ps, hold +2.7 ps | top-signoff-6 (top-eco-6 on top-route-4), make-signoff-3 |
| top port skew, clock slew | at most 50 ps, 60 ps | 164.0 ps at SS (22 of 2,911 port registers); 89.6 ps at TT on 2 clock pins (make-signoff-3: 59.9 ps and 97.0 ps) | top-signoff-6 |
| flat timing, SS and FF | slack of at least 0 | SS func: setup -219.0 ps, hold +11.0 ps; FF func: setup +88.7 ps, hold -4.0 ps; shift: setup +403.7 ps (SS) and +593.6 ps (FF), hold +11.0 ps (SS) and -4.0 ps (FF) | `make check-flat-timing` in make-signoff-3 |
| partition starting utilization | 50% | slice 50.0% (block 68.4%) | slice and block floorplans, `make check-floorplan-*` |
| channels between slices | at most 12 um | 12.0 um | top placement, `check-floorplan-wacc` |
| outline | near 2.5:1 | block die 605.34 x 243.54 um (2.49), slice die 140.40 x 168.48 um | floorplans |
| placed cells | about 97,000 (102,426 synthesized, DR-7) | slice 30,087, top 38,990; block 159,334 in the SLVT count | slice-signoff-6, make-signoff-3 |
| SLVT share of cells | at most 28% | 4.4% of the block's 159,334 cells (4.7% of 156,134 in top-eco-1) | `make check-slvt` in make-signoff-3 |
| static IR drop | 1.5% per level | slice 0.44% at 69.8 mW; top 1.21% at 351.2 mW, the four slices' full load included | slice-signoff-6, make-signoff-3 |
| idle standard-cell power | at most 15% of full load | 6.1% (6.68 mW idle, 110 mW at full load, TT, gate-level activity of the workload on the final netlists; the power report gives three significant figures) | `make check-idle-ratio` in make-signoff-3 |
| routing | no overflow, no router violation | 0 and 0 at both levels | make-signoff-3, top-eco-6 |
| DRC, LVS | clean | drc and lvs pass at both levels | make-signoff-3, top-signoff-6 |
| hardened slice judged at the top | levels passes | passes | make-signoff-3 |
| scan shift | every chain of the final netlists | 21 chains, 0 of 200 bits wrong in each | `make check-scan-shift` in make-signoff-3 |

## Status

Closed: the specification, the reference model and the RTL of both levels,
frozen at 544835a; the self-checking testbench (ten runs, all passing, 48 and
36 products a cycle) with coverage and mutants over their bars in CI;
constraints by mode for both levels; both outlines derived from the base
netlist; the flow through routing, a fix stage on the routed database, fill
and GDS at both levels, with scan chains stitched by location; the slice
signed off, also as `make signoff` builds it from a clean checkout
(make-signoff-3: SIGNOFF PASS, 28 checks passed); the top's gate-level runs
(all 20 pass on top-route-3); the top's grid (static drop
1.21% against 1.5% with the slices' full load), DRC, LVS, equivalence, the RTL
comparison, crossings, routing and levels at the top; scan shift through all
21 chains of the final netlists; `signoff run --early` clean on both levels;
the project's own checks (floorplan, channel and scan targets, four-state run
after reset, scan shift, SLVT share, view comparison, idle ratio, flat
timing), each shown failing on a bad input.

Open (the sign-off misses stand in signoff/pending with their figures):

- the top's timing in top-signoff-6, the full sign-off run of top-eco-6 (the
  fix stage of commit 549f1e2's whole-level reroute, run on top-route-4):
  setup -63.9 ps at SS on 215 endpoints, worst from `tile_ready` into the
  output queue; hold -104.4 ps at FF on 23 endpoints, the worst behind one clock
  net that the reroute took over 562.6 um of wire for pins spanning 62.8 um
  (*Top fix stage, sixth pass*); port skew 164.0 ps at SS (two late slice
  enables and registers below that net); clock-pin slew 89.6 ps at TT on 2
  pins; 80 signal pins over the slew limit at SS. The round that reroutes
  such clock nets (commit 9ecab4f) stopped at DRT-1231 on its first run
  (top-eco-6b) and now retries as the other rounds do; it has not run to its
  end;
- hold at the top needs many buffers: every input path needs about 50 ps of
  delay at FF, since the 5% derates apart at launch and capture cost about
  10% of the top's insertion delay on port paths. top-eco-6's hold repair
  inserted about 12,000 buffers, which the whole-level reroute now routes
  clean in an hour;
- the top of the current scripts on slice-7c's views (top-route-5) reads
  setup -126.5 ps after detailed routing: a register six wire-repair buffers
  below its leaf launches 180 ps after the output queue's slot counter
  captures. Its fix stage has not run, and a clean `make signoff` on the
  current scripts (about 5.5 hours) has not run;
- the floorplan check on the finished top: 0.703 of the core against its own
  bound of 0.70 in make-signoff-3 (not run on top-eco-6);
- flat timing in make-signoff-3: setup -219.0 ps at SS on the tile port and
  hold -4.0 ps at FF from a slice's result register into the merge (not run on
  top-eco-6);
- the final revision (bias and ReLU), specified and modelled but not built.

The design is not signed off at the top.

The gate-level idle failure came from the bench, which raised `scan_en` with
the clock running and so shifted the scan chains of the final netlist. Since
commit a3f973e it keeps `scan_en` low, and all 20 gate-level runs pass on
top-route-3 (top-signoff-3p).

## Build and test

The test command is `make ci`. It runs the bench, coverage and the mutants
through `signoff`, both levels through detailed placement (the top on the
slice's early views), `signoff run --early` on both levels, and the project's
own checks with their bad inputs. It took 13 to 20 minutes on 15 cores, the
last time 19 min 12 s at commit 82a5a1d while other runs shared the machine.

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

Stages run again only when the content of their inputs changes. `REVISION=base`
(the default) or `REVISION=final` chooses the RTL revision, and `THREADS` the
OpenROAD thread count (4).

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
| doc/ | specification, interface and design review |
| runs/ | run table, run records, layout pictures and report excerpts |
