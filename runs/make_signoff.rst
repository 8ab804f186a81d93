Sign-off from a clean checkout
==============================

``make signoff`` builds every level to GDS, runs ``signoff run`` on the slice
and then on the top, and runs the project's own checks, in a fresh clone with
an empty build folder. build/signoff/summary.txt lists each step with its time.
It has not yet run to its end.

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

Still open
----------

A run of ``make signoff`` to its end, with its duration. On this machine the
slice takes about 50 minutes to GDS with its fix stage, the top about 90, the
two sign-off runs about 45 minutes and the project's checks about 40, which
run beside the top's sign-off.
