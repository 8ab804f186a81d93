Shift-mode constraints and clock reach
======================================

Cause
-----

In ``shift`` mode the top's constraints held ``scan_en`` at 1 by case
analysis. ``scan_en`` is the test enable (SE) of all five clock gates, the
four slice gates ``u_gate`` and ``u_merge_gate``, which it opens in silicon.
OpenSTA passes no rising clock edge through an ICG whose SE pin is constant 1.
One ``ICGx1_ASAP7_75t_R`` clocking one ``DFFHQNx1_ASAP7_75t_R`` in ``sta`` with
the kit's SEQ RVT SS Liberty (1 ns clock, 100 ps input and output delays)::

   SE held at 1:  report_checks -to u_ff/D      No paths found (max and min)
                  report_arrival u_ff/CLK       (clk v) r ---:--- f 514.40:515.08
   SE pin at 0:   setup slack +875.32 ps, hold slack +83.98 ps
                  report_arrival u_ff/CLK       (clk ^) r 14.50:15.35, (clk v) f 514.40:515.34

Only the falling edge reached the flop's clock pin, so every register and
macro behind a gate had no setup or hold check in ``shift``: in ``signoff
run`` of the top, and in the handed-over ``wacc_shift.sdc`` written from the
same constraints. ``check_setup`` lists no unclocked register, because the
clock network still reaches the pins.

Fix
---

The ``shift`` constraints (commit 8752936) keep ``scan_en`` and ``test_mode``
at 1 and hold the gates' own SE pins at 0, so each gate passes the clock as in
``func``. The flat timing check had set the same pin case in its own session,
and now reads it from the constraints.

``scripts/clock_reach.tcl`` (commit bc02cfc) fails for each clock pin of a
setup or hold check that does not see both edges of a clock from a clock
source. On the synthesized netlists of commit 8752936 (the top with the
slice's early Liberty at SS):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Constraints
     - Result
   * - ``wacc``, ``shift``
     - before 8752936
     - FAIL, 2,834 of 5,468 clock pins without a clock edge (2,814 flops,
       the 4 slices, 16 register-file macros)
   * - ``wacc``, ``func`` and ``shift``
     - 8752936
     - PASS, 5,468 pins
   * - ``wacc_slice``, ``func`` and ``shift``
     - 8752936
     - PASS, 3,979 pins

CI at 348ee11 ran the check on both levels and modes (all pass) and its case,
which puts the gates' SE pins back under ``scan_en`` and must list the four
slices (failed as expected).

Routed tops under the corrected constraints
-------------------------------------------

Both revisions were rebuilt from clean clones (make-signoff-5 and
make-signoff-final-1, *Sign-off from a clean checkout*). ``signoff run --only
timing`` ran on each routed top (``5_2_route.odb`` as the finished database,
before the fix stage), with the slice of the same run. Parasitics, corners,
constraints, exceptions and sdc pass on both, so the SE pin case is accepted
as a commented exception that matches paths. The ``shift`` misses are the
``func`` misses on the same endpoints, since hold does not depend on the
period and the flow already repairs the scan paths with ``scan_en`` free:

.. list-table::
   :header-rows: 1

   * - Routed top
     - Setup, func SS
     - Setup, shift SS
     - Hold, func FF
     - Hold, shift FF
     - Worst hold endpoint
   * - base (route-timing-5)
     - -8.6 ps, 18 endpoints
     - +362.7 ps
     - -15.5 ps, 2 endpoints
     - -15.5 ps, 2 endpoints
     - ``u_issue.issued[1]`` into ``u_issue.issued[5]`` SI
   * - final (route-timing-final-1)
     - -1.8 ps, 8 endpoints
     - +191.2 ps
     - -1.3 ps, 26 endpoints
     - -1.3 ps, 26 endpoints
     - ``prod_data[863]`` into ``g_column[2].u_skid.entry_data[0][575]``

Shift now times 12,717 hold endpoints at the base top against 12,733 in
func. The other misses on these unrepaired databases were signal slew (161 and
32 pins over at SS) and clock slew at TT (120.8 and 97.2 ps), the same in both
modes.

The finished tops and their sign-off runs are in *Tops of make-signoff-5 and
make-signoff-final-1*. The base top signed off in both modes in
top-signoff-22 (``shift``: setup +363.6 ps at SS, hold +3.9 ps at FF). Its
hand-off ``shift`` SDC, written by ``make handoff`` from top-eco-22, holds the
five gates' SE pins at 0; ``scripts/clock_reach.tcl`` read with that file
(``SDC=build/handoff/base/wacc/wacc_shift.sdc``) in place of the project's
constraints found all 5,468 clock pins of the top clocked on both edges.
