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
(*Winograd output accumulator specification*, Floorplan). The flow scripts of
the figures below are those of commit 9ecc83d. The slice comes from its fix
stage run by hand on slice-route-4 (slice-eco-2, signed off in full as
slice-signoff-6). The top was placed, clocked and routed on the views of
slice-route-4 (top-route-2, top-eco-1), and finished, streamed and signed off
(top-signoff-2, with power, ir and levels run again as top-signoff-2b once the
slice had been signed off in its own build folder) with the fixed slice's
views and GDS. CI passed at commits 9ecc83d and 38e74eb.

| target | specification | measured | run |
|---|---|---|---|
| throughput, accumulate passes | 48 products a cycle | 48.0 | bench `+test=workload`, CI |
| throughput, final passes | 36 products a cycle | 36.0 | bench `+test=workload`, CI |
| coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches (block); 100% and 100% (slice) | CI, slice-signoff-6 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 85% | CI, slice-signoff-6 |
| slice setup and hold, every corner | slack of at least 0 | setup +6.7 ps at SS, hold +10.1 ps at FF | slice-signoff-6 (SIGNOFF PASS) |
| slice port skew | at most 50 ps | 45.1 ps at SS | slice-signoff-6 |
| top setup and hold | slack of at least 0 | setup -33.5 ps at SS on 119 endpoints (tile port); hold -0.65 ps at FF on 2 endpoints | top-signoff-2 |
| top port skew, clock slew | at most 50 ps, 60 ps | 51.1 ps at SS; 137.3 ps at TT on 45 clock pins | top-signoff-2 |
| flat timing, SS and FF | slack of at least 0 | SS func: setup -72.5 ps, hold +19.9 ps; FF func: setup +117.5 ps, hold +6.1 ps; shift: setup +432.0 ps (SS) and +621.9 ps (FF), hold +12.1 ps (SS) and -3.1 ps (FF) | `make check-flat-timing` on top-eco-1 and slice-eco-2 |
| partition starting utilization | 50% | slice 50.0% (block 68.4%) | slice and block floorplans, `make check-floorplan-*` |
| channels between slices | at most 12 um | 12.0 um | top placement, `check-floorplan-wacc` |
| outline | near 2.5:1 | block die 605.34 x 243.54 um (2.49), slice die 140.40 x 168.48 um | floorplans |
| placed cells | about 97,000 (102,426 synthesized, DR-7) | slice 30,087, top 35,786, block 156,134, taps, fill and macros left out | slice-signoff-6, top-eco-1, `make check-slvt` |
| SLVT share of cells | at most 28% | 4.7% of the block's 156,134 cells | `make check-slvt` on the final netlists |
| static IR drop | 1.5% per level | slice 0.44% at 69.8 mW; top 1.21% (VDD) and 1.12% (VSS) at 350.4 mW, the four slices' full load included | slice-signoff-6, top-signoff-2b |
| idle standard-cell power | at most 15% of full load | 6.1% (6.68 mW idle, 110.0 mW at full load, TT, gate-level activity of the workload on the final netlists) | `make check-idle-ratio` on top-eco-1 and slice-eco-2 |
| routing | no overflow, no router violation | 0 and 0 at both levels | slice-eco-2, top-grt-2, top-eco-1 |
| DRC, LVS | clean | drc and lvs pass at both levels | slice-signoff-6, top-signoff-2 |
| hardened slice judged at the top | levels passes | passes | top-signoff-2b |
| scan shift | every chain of the final netlists | 21 chains, 0 of 200 bits wrong in each | `make check-scan-shift` on top-eco-1 and slice-eco-2 |

## Status

Closed: the specification, the reference model and the RTL of both levels,
frozen at 544835a; the self-checking testbench (ten runs, all passing, 48 and
36 products a cycle) with coverage and mutants over their bars in CI;
constraints by mode for both levels; both outlines derived from the base
netlist; the flow through routing, a fix stage on the routed database, fill
and GDS at both levels, with scan chains stitched by location; the slice
signed off (slice-signoff-6: SIGNOFF PASS, 28 checks passed); the top's grid
(static drop 1.21% and 1.12% against 1.5% with the slices' full load), its tile-buffer clocks (equivalence and the
RTL comparison pass), its crossings and unread inputs listed; scan shift
through all 21 chains of the final netlists; `signoff run --early` clean on
both levels; the project's own checks (floorplan, channel and scan targets,
four-state run after reset, scan shift, SLVT share, view comparison, idle
ratio, flat timing), each shown failing on a bad input.

Open (the sign-off misses stand in signoff/pending with their figures):

- the top's setup at SS (-33.5 ps on 119 endpoints): `tile_ready` fans out
  to the 512 tile-data registers through about 380 ps of buffers, and its
  input delay counts from the registers' mean clock arrival, while the merge
  leaf that clocks these registers comes about 130 ps earlier (*Top routing,
  second pass*);
- the top's hold at FF (-0.65 ps on two product-port registers), its port
  skew (51.1 ps), clock-pin slew at TT on 45 merge-tree pins and 40 signal
  pins over the slew limit at SS;
- the gate-level idle run of the top: `tile_valid` rises while no tile is
  expected, from every seed. Equivalence and the RTL comparison pass on the
  same layout, so the tile-buffer clock taps are not its cause, which is not
  yet found;
- flat timing: setup -72.5 ps at SS on the tile port and hold -3.1 ps at FF
  in shift mode;
- the top has not yet been placed and routed on the fixed slice's views, and
  the slice's fix stage has not yet run through `make` in the build folder;
- `make signoff` has not yet run to its end from a clean checkout: the first
  attempt was ended by a kill aimed at another run, the second stopped at the slice's fill
  check on a fault of the new fix stage, since fixed (*Sign-off from a clean
  checkout*);
- the final revision (bias and ReLU), specified and modelled but not built.

The design is not signed off at the top.

## Build and test

The test command is `make ci`. It runs the bench, coverage and the mutants
through `signoff`, both levels through detailed placement (the top on the
slice's early views), `signoff run --early` on both levels, and the project's
own checks with their bad inputs. It took 13 to 17 minutes on 15 cores, the
last time 16 min 29 s at commit 38e74eb while other runs shared the machine.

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
