Slice in its derived outline
============================

The slice was placed, given its tree and routed again in the outline derived
from the base netlist (138.24 x 166.32 um core, 50.0% utilization at the
floorplan, commit a43d6cd). Three runs decided the flow's routing stage.

Repair against the router fault (slice-grt-3)
---------------------------------------------

Electrical repair on global-routing parasitics stopped in its first iteration,
in the reroute of a changed net::

   [ERROR GRT-0183] Net net7379: heap underflow during 3D maze routing.
   Error: global_route.tcl, 29 GRT-0183

Moving the repair inside ``global_route -start_incremental`` stopped in the
same place. The net is a buffered select of three lanes and is not special. A
trial that repaired slews on placement estimates ran through, but global
routing then read 99 slew violations, the worst at 751 ps on the row
transform's inputs. The lane sums of the lower macro row detour round the upper
row, and such a net carried 27.9 fF of wire on global routing against 12.1 fF
estimated from placement. Repair therefore stays on global-routing parasitics
and leaves that one net alone (``grt_untouched_nets`` in flow/routing.tcl). A
trial with it found and fixed the 99 violations.

Clock wire estimate (slice-route-3, slice-route-4)
--------------------------------------------------

With the slews fixed, slice-route-3 still ended at -61.7 ps setup at SS and
-19.1 ps hold at FF. Global routing had put the clock skew at 208 ps, from
lane registers at 407 ps to row transform registers at 217 ps. The router
keeps only the nets above the leaves on the clock layers (M4 and M5) and routes
the leaf nets on M2 and M3, but the flow estimated every clock wire on M5. A
lane leaf of 16 registers took 53 ps on that estimate and 107 ps on global
routing. The slice now keeps the kit's clock estimate of 51 ohm/um, so the
tree's repair sees the skew that the router will give. The top's trunk stays
on the M5 estimate, because most of its length is above the leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-3 (M5 estimate)
     - slice-route-4 (kit estimate)
   * - setup at SS before repair at global routing
     - -94.5 ps
     - -108.4 ps
   * - hold at FF before repair at global routing
     - -82.4 ps
     - -59.9 ps
   * - setup at SS, routed
     - -61.7 ps
     - +7.3 ps
   * - hold at SS and FF, routed
     - +24.9 ps, -19.1 ps
     - +1.3 ps, +8.9 ps
   * - hold buffers at global routing
     - 85
     - 408
   * - router violations
     - 0
     - 0

The routed figures are the flow's, with both corners' parasitics from
extraction. Global routing had no overflow in either run.

Still open
----------

The tree builder balances levels, not delays. Its clusters in the narrow lane
channels are long, and the lane registers see their clock up to 130 ps after
the row transform's. A trial that padded every leaf with delay buffers up to the
latest leaf did not converge: in four rounds the latest leaf moved from 334 to
384 ps, 1,365 delay buffers were added and the skew stayed at 109 ps. It was
not kept. The SRAM clock pins lead the registers' mean arrival by -36 to +31 ps
against the planned 50 ps, and the SRAM hold is met by hold buffers instead.

Sign-off (slice-signoff-3)
--------------------------

``signoff run signoff/wacc_slice.toml`` on slice-route-4 ended SIGNOFF FAIL
with 24 checks passed, drc, lvs, routing, grid, equiv, rtl, bench, coverage,
mutants, power (69.7 mW) and ir (0.43% drop) among them. Setup passes at
every corner in func mode (+11.0 ps at SS), and the gate-level runs pass from
random starts. The misses, all in signoff/pending::

   fail hold/func/SS: -0.00521 ns (at least 0), issue_slot[6] to g_lane[0].u_lane.index_s0[5]$_DFF_P_/D; 1 of 8822 endpoints miss, by 0.00521 ns in all
   fail port_skew/func/SS/clk: 0.066986 ns (at most 0.05), g_lane[3].u_lane.products_s0[8]$_DFF_P_/CLK at 0.3132, mean 0.2462; 50 of 884 port registers over
   fail slew/func/TT: 216.69 ps (at most 60), u_transform.g_row[0].u_row_transform.g_term[1].u_add.a[14]$_DFF_P_/CLK; 6 of 3967 pins over

Hold at FF is +2.4 ps, less than the 4 to 6 ps by which a block's hold can
read worse in flat timing at the top. The port skew comes from the lane leaves
described above. The clock slew miss is one leaf whose registers detailed
placement spread over 50 um, out of reach of the 50 um wire repair.

A fourth full run (slice-signoff-4, ``--record``, RTL at commit 3e1f027) wrote
runs/signoff.csv and gave the same figures: 25 checks passed, slack and clocks
open on the rows of signoff/pending, and record failing only because its
pending row had become empty. The row has been removed.
