Sign-off from a clean checkout
==============================

``make signoff`` builds every level to GDS, runs ``signoff run`` on the slice
and then on the top, and runs the project's own checks, in a fresh clone with
an empty build folder. build/signoff/summary.txt lists each step with its time.
make-signoff-3 ran it to its end in 5 hours 19 minutes; make-signoff-4, on the
current scripts, failed in the top's fix stage after 4 hours 46 minutes.

make-signoff-1 (commit 62ffde6)
-------------------------------

The build step was ended after 53 minutes, in the top's global routing, by a
kill aimed at a trial of the top's global-routing script in the working
checkout, which matched the same command line. Every later step then failed
on the missing top database. The slice had been built to GDS and its views
written, and its sign-off run gave SIGNOFF OPEN with 26 checks passed (slack
and clocks open). No figure of this run is used.

make-signoff-2 (commit 290401a, then cf614fa)
---------------------------------------------

The clone was moved forward from 290401a to cf614fa while the slice's fix stage
ran. The two commits differ only in the top's global-routing wrapper, which no
slice stage reads. The build step failed after 52 minutes, at the slice's
finishing stage::

   build                          3141 s  exit 2   make[1]: *** [Makefile:143: build/wacc_slice/final.odb] Error 1
   signoff-wacc_slice              322 s  exit 1   SIGNOFF FAIL wacc_slice (not signed off): 25 passed; failed: routing, drc, lvs
   total                          3720 s  11 of 13 steps failed

The fill check of the finishing stage found 22 router markers more than before
fill. The cause lay in the new fix stage: it extracted parasitics after each
detailed route and saved its database after that, and extraction drops the
router's patches. The sign-off routing check then listed 16,595 M2 min-area
markers. The fix stage now extracts each routed round from a copy of the
database in a session of its own (flow/extract.tcl), so that the database it
saves keeps its patches.

make-signoff-3 (commit 94d5e8c)
-------------------------------

A fresh clone with an empty build folder ran ``make signoff THREADS=4
ROUTE_THREADS=6`` while the top was built a third time in the working
checkout, so the two shared the machine's 15 cores. The slice's stage times
were 14 minutes for global routing, 20 for detailed routing and 29 for the fix
stage, and the top's 7 minutes for its clock tree, 33 for global routing, 55
for detailed routing and 84 for the fix stage::

   build                         15753 s  exit 0   make[1]: Nothing to be done for 'views-final'.
   signoff-wacc_slice              479 s  exit 0   SIGNOFF PASS wacc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice built by ``make`` from a clean checkout is signed off. The top's
sign-off run took 31 minutes beside the project's checks::

   signoff-wacc                   1834 s  exit 1   SIGNOFF FAIL wacc (not signed off): 25 passed; failed: slack, record; open: gatesim, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Its top, built on the slice's final views from the floorplan of this commit
(``tile_ready`` at the west end of the tile pins), misses setup at SS by
199.2 ps on 555 endpoints, all from ``tile_ready``, the worst into
``u_tile_buffer.read_taken``. top-signoff-2, built with the same scripts on
the slice's earlier views, had missed by 33.5 ps on 119. Hold passes at every
corner (+2.7 ps at FF), so the pending row for hold no longer matched a miss
and record failed. The other misses were port skew (59.9 ps), clock-pin slew
at TT (97.0 ps on 19 merge-tree pins), 116 signal pins over the slew limit at
SS and the gate-level idle run, whose bench the next commit changed. drc, lvs,
routing, grid, ir (1.21% at 351.2 mW) and levels pass.

The project's checks passed except flat timing and the floorplan check on the
finished databases. The floorplan check counted the fill cells into
utilization (0.948 of the slice's core and 0.977 of the top's). Without them
the slice reads 0.549 and the top 0.703 against the flow's bound of 0.70, which
the check now reports. Flat timing misses setup at SS in func mode on the tile
port and hold at FF inside the slices' result path to the merge::

   flat_timing SS func: FAIL setup -219.0 ps TNS -42683.4 ps hold 11.0 ps
   flat_timing FF func: FAIL setup 88.7 ps TNS 0.0 ps hold -4.0 ps
   flat_timing SS shift: PASS setup 403.7 ps TNS 0.0 ps hold 11.0 ps
   flat_timing FF shift: FAIL setup 593.6 ps TNS 0.0 ps hold -4.0 ps
   flat_timing FF func worst hold: u_slice_2/u_transform.result_data[143]$_DFFE_PP_/QN to u_merge.tile_data[143]$_DFF_P_/D
   idle_ratio: 6.680 mW idle, 110.000 mW full load, ratio 6.1%, limit 15%: PASS
   total                         19150 s  4 of 13 steps failed

The whole run took 5 hours 19 minutes on a shared machine. The four failed
steps are the top's sign-off, flat timing and the two floorplan checks.

make-signoff-4 (commit b74a2f7)
-------------------------------

A fresh clone with an empty build folder ran ``make signoff THREADS=4
ROUTE_THREADS=8``, started at the beginning of a session, while fix stages of
the final revision's top ran in other folders (6 to 8 threads). The slice was
built, finished and signed off inside the build step::

   signoff-wacc_slice              401 s  exit 0   SIGNOFF PASS wacc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The stage times from build/LEVEL/runtimes.txt, in seconds: slice global
routing 747, detailed routing 871, fix stage 2,307, finishing 197; top
placement 189 (beside the slice's routing), clock tree 243, global routing
2,523, detailed routing 2,674. The top's fix stage ran rounds 0 to 2 (453,
387 and 2 cells changed; round 1 stopped once on a pin without access and ran
again) and its round 3 (the flat port hold: 1,139 register inputs, 1,157
cells, 2,318 nets), whose detailed routing ended on a crash of the router in
pin access (signal 11 in ``drt::FlexGCWorker::Impl::initDesign`` under
``drt::FlexPA::genPatternsGC``). flow/eco_attempts.sh starts an attempt again
only after a pin without access, so the build step failed, and every step
that reads the top's finished database failed after it::

   build                         17167 s  exit 2   make[1]: *** [Makefile:179: build/wacc/5_3_eco.odb] Error 1
   signoff-wacc                    267 s  exit 1   SIGNOFF FAIL wacc (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals, record; not applicable: frozen, rebuilt, faults
   total                         17434 s  9 of 14 steps failed

The slice's checks that ran passed (scan shift, floorplan, four-state of the
RTL and of both netlists). Nothing of the top is measured by this run. Its
time shows the other miss: the build step had taken 4 hours 46 minutes when
the top's fourth round crashed, before that round's routing, the closing
round, the finishing stage and the top's sign-off (about 30 minutes), so
``make signoff`` on these scripts does not end within 5 hours even on a
clean pass. The top's global and detailed routing (87 minutes) and the fix
stage's four rounds are most of it.

make-signoff-5 and make-signoff-final-1 (commits 8752936 and 31779de)
---------------------------------------------------------------------

Both revisions were rebuilt on a new machine with an empty build folder, from
fresh clones at 8752936 (the corrected ``shift`` constraints), side by side,
with ``THREADS=4 ROUTE_THREADS=7``: ``make signoff`` for the base and ``make
signoff REVISION=final``. Before either reached its fix stage the clones were
brought to 31779de, whose fix stage leaves incremental global-routing overflow
to the detailed router. Stage times from build/LEVEL/runtimes.txt, in seconds:

.. list-table::
   :header-rows: 1

   * - Stage
     - base slice
     - base top
     - final slice
     - final top
   * - global routing
     - 810
     - 3,318
     - 1,110
     - 1,559
   * - detailed routing
     - 1,075
     - 3,240
     - 1,401
     - 3,035
   * - fix stage
     - 3,484
     - not ended
     - 3,903
     - not ended
   * - finishing
     - 255
     - -
     - 308
     - -

The base slice signed off inside the build step::

   signoff-wacc_slice              505 s  exit 0   SIGNOFF PASS wacc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +6.6 ps at SS, hold +12.7 ps at FF, port skew 41.9 ps, clock slew
30.5 ps and IR drop 0.44% at 69.9 mW. Its lock check had nothing to compare,
because the clone's folder had no copy of the locked limits beside it; it
passed in the final slice's run after the copy was made. The final slice's
run failed only record (bench cycles 13,655 against 8,118 and power 47.6 mW
against 53.1 mW in runs/signoff.csv, which was recorded before the workload
bench changed). It ran again with ``--record`` and ended SIGNOFF PASS with 28
checks (final-signoff-5: setup +12.3 ps, hold +13.9 ps), and its rows in
runs/signoff.csv come from that run.

Both tops were routed with 0 violations. Their timing, read by ``signoff run
--only timing`` on the routed databases, is in *Shift-mode constraints and
clock reach*. The final top's fix stage was stopped in its first round to give
the two timing runs room, and started again; the base top's had finished two
rounds when these notes were written. Neither run ended within the session, so
neither top has a finished database, and both ``make signoff`` runs are
incomplete. Their stage times show the aim of 5 hours missed again: the base
had spent 3 hours 34 minutes when its top's fix stage began, where make-signoff-4 had needed about 2 hours for the top's first three fix rounds.

The tops' fix stages, finishing and sign-off runs ended in the next session
and are recorded in *Tops of make-signoff-5 and make-signoff-final-1*. The
base top's fix stage was resumed by hand after round 1, and both tops were
patched outside the build before they signed off, so neither run is one
uninterrupted ``make signoff``. Their top fix stages alone took about 3 hours
57 minutes (base, both sessions) and 3 hours 26 minutes (final), the
final's over three attempts.

Still open
----------

A ``make signoff`` on the current scripts that ends, signed off, within 5
hours. The top's global and detailed routing took 1 hour 49 minutes in
make-signoff-5 and 1 hour 17 minutes in make-signoff-final-1, the slice's fix
stage about an hour, and the top's fix stage over three hours.
