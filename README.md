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

Both revisions pass `signoff` at both levels under the current
constraints. Base: its slice in make-signoff-5 (SIGNOFF PASS, 29 checks) and
its top in top-signoff-22 (SIGNOFF PASS, 29 checks). Final: its slice in
make-signoff-final-1 (SIGNOFF PASS, 29 checks) and its top in
final-top-signoff-6 (SIGNOFF PASS, 29 checks). The project's own checks pass
beside the base top; beside the final top two of them fail, flat timing
(hold at FF) and the floorplan check's utilization bound, and each stands in
signoff/pending with its figure (see Status). With signoff/pending as
committed, `signoff run` on the same two tops gives SIGNOFF PASS, 30 checks
with record (top-signoff-23 and final-top-signoff-7).

The final top, final-eco-10, is make-signoff-final-1's top after its fix
stage and two patches outside the build, patches/wacc_final_clock_leaf.tcl
(a buffer beside two registers at the far end of one clock leaf, 84.0 ps of
clock slew at TT before) and patches/wacc_final_late_port_group.tcl (the SLVT
twin for the clock buffer of ten late port registers, port skew 50.023 ps at
SS before), both as committed in e404187.

The base top, top-eco-22, is make-signoff-5's top: `make signoff` from a clean
clone at 8752936, its fix stage at 31779de's scripts (resumed after its first
round in a clone at b86ccb0, whose stage inputs are the same), then one patch
outside the build, patches/wacc_select_nets.tcl as committed in 96990ae,
run on that database. The fix stage had ended with setup -62.2 ps at SS and 109
signal pins over the slew limit, all on two merge select nets: the patch
removes three buffers that the fix stage's slew repair had stacked ahead of one
net's driver and moves both drivers to their loads (*Tops of make-signoff-5
and make-signoff-final-1*). A rebuild from the committed scripts therefore
reaches the patched database only by running the patch after `make eco-wacc`,
and the resizer is not deterministic here, so a rebuild need not repeat these
figures.

CI passed on a clean clone at b92284f (17 min 40 s, the machine otherwise
idle); the commit after it changes only this README.

| target | specification | measured | run |
|---|---|---|---|
| throughput, accumulate passes | 48 products a cycle | 48.0 | bench `+test=workload`, CI |
| throughput, final passes | 36 products a cycle | 36.0 | bench `+test=workload`, CI |
| coverage | 90% of lines and branches | base 420 of 422 lines and 173 of 174 branches, final 464 of 466 and 192 of 193 (block); 100% and 100% (slice) | CI at 478a558, slice-signoff-6 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 85% in both revisions | CI at 2943ff8 |
| slice setup and hold, every corner | slack of at least 0 | setup +6.6 ps at SS, hold +12.7 ps at FF; port skew 41.9 ps, clock slew 30.5 ps | make-signoff-5's slice (SIGNOFF PASS, 29 checks) |
| final revision's slice setup and hold, every corner | slack of at least 0 | setup +12.3 ps at SS, hold +13.9 ps at FF; port skew 43.0 ps, clock slew 31.9 ps, IR drop 0.32%, 47.6 mW | make-signoff-final-1's slice (final-signoff-5 and final-signoff-6: SIGNOFF PASS) |
| final revision's top | as the base's | func: setup +12.3 ps at SS, hold +5.3 ps at FF; shift: setup +191.4 ps at SS, hold +5.3 ps at FF; port skew 47.2 ps, clock slew 41.2 ps, IR drop 0.83% (5.78 mV) at 234.5 mW, utilization 70.03% | final-top-signoff-6 (final-eco-10, SIGNOFF PASS) |
| slice port skew | at most 50 ps | 41.9 ps | make-signoff-5's slice |
| top setup and hold | slack of at least 0 | func: setup +11.9 ps at SS (TT +99.1 ps, FF +141.7 ps), hold +3.9 ps at FF (TT +10.8 ps, SS +18.5 ps); shift: setup +363.6 ps at SS, hold +3.9 ps at FF, every register behind the clock gates timed | top-signoff-22 (top-eco-22, SIGNOFF PASS) |
| top port skew, clock slew | at most 50 ps, 60 ps | port skew 38.2 ps (at FF; 33.0 ps at SS), clock slew 37.6 ps | top-signoff-22 |
| flat timing, SS and FF | slack of at least 0 | SS func: setup +6.6 ps, hold +11.6 ps; FF func: setup +160.4 ps, hold +2.4 ps; shift: setup +363.6 ps (SS) and +649.9 ps (FF), hold +11.6 ps (SS) and +2.4 ps (FF) | `make check-flat-timing` beside top-signoff-22 (top-eco-22 and its slice) |
| partition starting utilization | 50% | slice 50.0% (block 68.4%) | slice and block floorplans, `make check-floorplan-*` |
| channels between slices | at most 12 um | 12.0 um | top placement, `check-floorplan-wacc` |
| outline | near 2.5:1 | block die 605.34 x 243.54 um (2.49), slice die 140.40 x 168.48 um | floorplans |
| placed cells | about 97,000 (102,426 synthesized, DR-7) | slice 33,699 with taps (logic 21,587, clock 337, hold 4,659, repair 3,837, taps 3,279); top 41,105 (logic 16,021, clock 617, hold 4,212, repair 8,465, taps 11,790); block 175,901, of which 102,369 logic cells | `make check-cells` beside top-signoff-22 |
| SLVT share of cells | at most 28% | 4.3% (6,513 of the block's 150,995 cells) | `make check-slvt` beside top-signoff-22 |
| static IR drop | 1.5% per level | slice 0.44% at 69.9 mW; top 1.21% (8.48 mV) at 348.8 mW, the four slices' full load included | make-signoff-5's slice, top-signoff-22 |
| idle standard-cell power | at most 15% of full load | 6.1% (6.48 mW idle, 107 mW at full load, TT, gate-level activity of the workload on the final netlists; the power report gives three significant figures) | `make check-idle-ratio` beside top-signoff-22 |
| routing | no overflow, no router violation | 0 and 0 at both levels | make-signoff-5's slice, top-eco-22, top-signoff-22 |
| DRC, LVS | clean | drc and lvs pass at both levels | make-signoff-5's slice, top-signoff-22 |
| hardened slice judged at the top | levels passes | passes with make-signoff-5's slice run (SIGNOFF PASS, 29 checks) in the same folder | top-signoff-22 |
| scan shift | every chain of the final netlists | 21 chains, 0 of 200 bits wrong in each; PASS on top-eco-22 and its slice | `make check-scan-shift` beside top-signoff-22 |

## Status

The design is not signed off: no `make signoff` has ended with SIGNOFF PASS
at every level and the project's checks passing, the handed-over tops carry
patches run outside the build, and two of the project's checks fail on the
final top.

Closed: the specification, the reference model and the RTL of both levels; the
self-checking testbench (ten runs, all passing in both revisions, 48 and 36
products a cycle) with coverage and mutants over their bars for both revisions
in CI; constraints by mode for both levels, under which the clock reaches
every register and macro in both modes (`make check-clock-reach`, in CI on the
synthesized netlists and in `make signoff` on the finished ones); both
outlines derived from the base netlist, which the locked outline goals
confirm; the flow through routing, an incremental fix stage on the routed
database, fill and GDS at both levels; `signoff` on the base revision's
handed-over databases (make-signoff-5's slice and top-signoff-22 on the
patched top-eco-22, SIGNOFF PASS, 29 checks each) with flat timing, scan shift
through all 21 chains, clock reach, idle power, SLVT share, cell counts and
the floorplan check passing on the same databases; `signoff run --early` clean
on both levels; the project's own checks, each shown failing on a bad input;
`make handoff`, which builds GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and SDC a mode for each level (*Winograd output accumulator integration*), its
`shift` SDC now written from the corrected constraints; the final revision's
RTL, its tests, the proof that its column stage with bias 0 equals the base's,
and the check that its tile stream equals the base's; the final revision's
slice and top pass `signoff` (make-signoff-final-1 and final-top-signoff-6:
SIGNOFF PASS, 29 checks each).

Open:

- the final revision's top passes `signoff` (final-top-signoff-6) but two
  of the project's checks fail on it, each a row of signoff/pending: flat
  timing misses hold at FF (-2.7 ps in both modes, `tile_ready` into
  `u_output_queue.tile_group_end`; `flat_timing_final`), and the floorplan
  check reads 0.700 of the core against the flow's bound of 0.70 (sign-off:
  70.03%; `floorplan_wacc_final`);
- one `make signoff` that ends, signed off, within 5 hours: both runs needed
  patches outside the build (make-signoff-5 also a fix stage resumed by hand),
  and the tops' fix stages alone took about 3 hours 57 minutes (base, five
  rounds over two sessions) and 3 hours 26 minutes (final, three attempts);
- the fix stage's slew repair on nets of more than 32 loads reads no
  extraction and stacks buffers ahead of the same driver round after round
  (three of them on net20175 in make-signoff-5); the patch mends that
  database, not the stage;
- the slice's own insertion delay (299.7 ps at SS) and the balanced trunk that
  the review asked for: three trials of the tree builder's settings did not
  lower it (*Slice clock tree and its insertion delay*).

## Build and test

The test command is `make ci`. It runs the bench, coverage and the mutants of
both revisions through `signoff`, both levels through detailed placement (the
top on the slice's early views), `signoff run --early` on both levels, and the
project's own checks with their bad inputs, among them clock reach on the
synthesized netlists of both levels in both modes (`make check-clock-reach`,
which `make signoff` runs on the finished netlists). It took 14 to 23 minutes
on 15 cores, the last time 17 min 40 s at b92284f with the machine otherwise
idle.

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
| patches/ | one-off patches of a fixed database, outside the build and CI; each names the run and commit it was made for |
