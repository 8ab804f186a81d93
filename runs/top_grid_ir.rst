Top power grid and static IR drop
=================================

The top's static drop in top-signoff-1 was 2.70% on VDD and 5.82% on VSS
against the 1.5% limit of each level. Two causes were read from the sign-off
tool's node voltages and segment currents (ir/VDD.voltage.csv,
ir/VSS.current.csv).

- VSS, 40.8 mV: every node over the limit lay on the row rail at y = 189.0 um,
  the first row above the slices. The strip's M5 straps stopped at
  y = 189.517 um, because the 1 um grid halo round each slice left no room for
  the via stack at 189.0. That rail was fed only from the channels, over each
  slice's full width.
- VDD, 18.9 mV at the slices: the analysis feeds each slice's current in at
  the slice's midline on each of its 26 M5 pin straps, 3.4 mA a strap. The
  nearest VDD strap on M6 lay 0.64 um away, so the current ran that far on a
  0.12 um M5 strap before its first via. The VSS strap happened to lie on the
  midline, and VSS read 10.4 mV there. The tile-buffer macros read 14 mV,
  since only one M5 strap crossed their M4 supply bars.

Fixes in flow/wacc_grid.tcl: a 0.5 um grid halo round the slices, an M6 pair
that straddles the slices' midline, M5 straps at 2.7 um over the tile-buffer
macros with their own M5 to M6 vias, and M7 straps at 5.4 um instead of
10.8 um. Each variant was drawn on the routed top of top-route-1 and judged
with ``signoff run --only ir``; global routing of the placed top with each
variant showed whether the straps cost routing resources.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD drop
     - VSS drop
     - Global routing
   * - top-signoff-1
     - M6 and M7 0.544 um at 10.8 um, halo 1 um
     - 2.70% (18.9 mV)
     - 5.82% (40.8 mV)
     - converged after 12 extra iterations
   * - top-ir-grid-1
     - M6 1.2 um at 10.8 um about the midline, halo 0.5 um, macro straps
     - 1.21% (8.48 mV)
     - 1.11% (7.76 mV)
     - still over capacity after 25 extra iterations, stopped
   * - top-ir-grid-2
     - M6 0.544 um about the midline, M7 at 5.4 um, halo 0.5 um, macro straps
     - 1.05% (7.35 mV)
     - 0.98% (6.88 mV)
     - converged after 13 extra iterations (8 min 44 s)

The wide M6 pair took tracks that the strips' horizontal nets need, so the
denser M7 (1.5% used by signals) replaced it. The drop in top-ir-grid-2 was
read on the previous routing with the new grid drawn over it; the rebuilt top
is judged again in its own sign-off run.

On the rebuilt top (top-signoff-2b, 350.4 mW with the slices at their own
run's 69.83 mW each) the drop is 1.21% on VDD (8.47 mV at u_slice_0) and
1.12% on VSS (7.87 mV at u_slice_3).
