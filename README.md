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
(*Winograd output accumulator specification*, Floorplan). The slice figures
come from the flow at commit 6077bad (slice-route-4, slice-signoff-3), the
top's from commit fa05d04 (top-route-1, top-signoff-1), and the CI figures from commit da92462. The tile-buffer clock fix of commit 95e91db has not been built yet.

| target | specification | measured | run |
|---|---|---|---|
| throughput, accumulate passes | 48 products a cycle | 48.0 | bench `+test=workload`, CI |
| throughput, final passes | 36 products a cycle | 36.0 | bench `+test=workload`, CI |
| coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | CI |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 85% | CI, slice-signoff-3 |
| slice setup, SS, 1.0 GHz | slack of at least 0 | +11.0 ps | slice-signoff-3 |
| slice hold, SS and FF | slack of at least 0 | -5.2 ps at SS on one endpoint, +2.4 ps at FF | slice-signoff-3 |
| slice port skew | at most 50 ps | 67.0 ps at SS | slice-signoff-3 |
| top setup and hold | slack of at least 0 | setup -6.4 ps at SS on 7 endpoints; hold -103.2 ps at SS, -82.2 ps at FF (hold not repaired) | top-signoff-1 |
| flat timing, SS and FF | slack of at least 0 | SS func: setup -13.4 ps, hold -103.2 ps; FF func: setup +146.6 ps, hold -82.2 ps; shift: setup +448.0 (SS) and +634.5 ps (FF), hold as func | `make check-flat-timing` on top-route-1 and slice-route-4 |
| partition starting utilization | 50% | slice 50.0% (block 68.4%) | slice and block floorplans, `make check-floorplan-*` |
| channels between slices | at most 12 um | 12.0 um | top placement, `check-floorplan-wacc` |
| outline | near 2.5:1 | block die 605.34 x 243.54 um (2.49), slice die 140.40 x 168.48 um | floorplans |
| placed cells | about 97,000 (102,426 synthesized, DR-7) | slice 29,903, top 25,764, block 145,376, taps, fill and macros left out | slice-route-4, top-route-1 |
| SLVT share of cells | at most 28% | 4.9% of the block's 145,376 cells (slice 5.0%) | `make check-slvt` on the final netlists |
| static IR drop | 1.5% per level | slice 0.43% at 69.7 mW; top 2.70% (VDD) and 5.82% (VSS) with the slices' full load | slice-signoff-3, top-signoff-1 |
| idle standard-cell power | at most 15% of full load | 6.3% (6.7 mW idle, 107 mW at full load, TT, gate-level activity of the workload on the final netlists) | `make check-idle-ratio` on top-route-1 and slice-route-4 |
| routing | no overflow, no router violation | 0 and 0 at both levels; one corner-spacing marker at the top in sign-off | slice-route-4, top-route-1, top-signoff-1 |
| DRC, LVS | clean | slice: drc and lvs pass; top: lvs passes, drc has one M3 corner-spacing marker | slice-signoff-4, top-signoff-1 (SIGNOFF FAIL, 17 checks passed) |

## Status

Closed: the specification, the reference model and the RTL of both levels,
frozen at 544835a; the self-checking testbench (ten runs, all passing, 48 and
36 products a cycle) with coverage and mutants over their bars in CI;
constraints by mode for both levels; both outlines derived from the base
netlist; the flow through routing, fill and GDS at both levels with scan
chains stitched by location, and a full `signoff run` of each level
(slice-signoff-4: 25 checks passed, the rest open in signoff/pending;
top-signoff-1: SIGNOFF FAIL with 17 checks passed, its misses below); scan shift through all 21 chains of the final
netlists (0 of 200 bits wrong in each); `signoff run --early` clean on both levels; the
project's own checks (floorplan, channel and scan targets, four-state run after
reset, scan shift, SLVT share, view comparison, idle ratio, flat timing), each
shown failing on a bad input.

Open:

- the top's tile-buffer clocks: seven of the eight write clocks hung on the
  ungated tree, which equivalence, the RTL comparison and the gate-level idle
  run found in top-signoff-1. The tap search is fixed in flow/wacc_cts.tcl
  (95e91db) but the top has not been rebuilt with it;
- the top's hold: its tree was balanced on placement estimates and drifted
  apart on global routing by up to 150 ps between register groups, and hold
  repair on global-routing parasitics did not finish in an hour, so the top
  was routed without hold repair (hold -103.2 ps, runs/top_route.rst);
- the top's static IR drop (2.70% and 5.82% against 1.5%), whose grid is too
  sparse for the slices' full load, and 40 pins over the slew limit;
- the top's setup (-6.4 ps on the tile port), port skew (50.9 ps) and clock
  pin slew at TT, the [[crossing]] entries for its 1,108 synchronized
  crossings and the [[allow]] entries for 16 unread APB inputs;
- the slice's port skew (67.0 ps against 50 ps), its hold miss of 5.2 ps on
  one endpoint, one clock leaf over the 60 ps slew limit at TT, and the SRAM
  clock lead (-36 to +31 ps against the planned 50 ps);
- ECO stages on the routed databases for the last violations;
- `make signoff` has not yet run end to end from a clean checkout, so its
  duration is not recorded;
- the idle-ratio script reports a ratio even when the parasitics do not
  annotate (a run on stale netlists printed PASS over 791,729 SPEF warnings),
  so it must fail on unannotated nets as flat timing does;
- the final revision (bias and ReLU), specified and modelled but not built.

The design is not signed off. The open sign-off items and their figures are
listed in signoff/pending.

## Build and test

The test command is `make ci`. It runs the bench, coverage and the mutants
through `signoff`, both levels through detailed placement (the top on the
slice's early views), `signoff run --early` on both levels, and the project's
own checks with their bad inputs. It took 13 to 17 minutes on 15 cores, the
last time at commit da92462 while other runs shared the machine.

| target | what it builds |
|---|---|
| `make place` | both levels through detailed placement (build/LEVEL/3_3_place_dp.odb) |
| `make cts` | the slice's clock tree (`make build/wacc/4_cts.odb` for the top's) |
| `make views` | early slice views (abstract and Liberty a corner) from its placed database, for CI and trials |
| `make route`, `make final`, `make gds` | both levels routed, filled and streamed to GDS |
| `make views-final` | the routed slice's abstract and Liberty a corner, which the top reads |
| `make signoff` | every level to GDS, `signoff run` on the slice and the top, then the project's own checks; build/signoff/summary.txt lists each step with its time |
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
