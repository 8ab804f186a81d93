Top routing
===========

The top was built on the routed slice's views (slice-route-4) in its derived
outline (603.18 x 241.38 um core). Its own trunk (flow/wacc_cts.tcl) padded
every head buffer and clone to the mean arrival of its own sinks and put the
registers at 705 to 721 ps against a slice insertion of 293.5 ps read from
the slow view. After the tree the top met setup within 0.8 ps and hold by
19.9 ps at SS on placement estimates (top-cts-3).

Global routing (top-grt-1 to top-grt-3)
---------------------------------------

Global routing found no overflow. On its parasitics the tree no longer
balanced: the merge registers' leaves came 80 ps later than estimated and the
ungated registers' 55 ps earlier, so the worst path, from ``u_merge.pending``
to the gate-enable registers of ``u_idle_control``, lost 147 ps to skew::

   slow  setup worst   -144.3 ps  total   -37423.9 ps
   slow  hold  worst    -92.9 ps  total   -16817.5 ps
   fast  hold  worst    -76.3 ps  total   -61373.8 ps

Setup repair with buffer removal stopped twice in the incremental reroute::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (270, 83) usage=65535 limit=3300

Trials with the old order of repair and rerouting, and with buffer removal
left out, both ran through. The top keeps its buffers in setup repair
(flow/wacc_global_route.tcl). Hold repair on global-routing parasitics then
ran for over an hour on 8,237 failing endpoints at FF without finishing, so
the top's routing stage leaves hold alone and reports it as it stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - before repair
     - after setup repair (top-grt-3)
   * - setup at SS
     - -144.3 ps
     - -36.1 ps
   * - hold at SS
     - -92.9 ps
     - -92.2 ps
   * - hold at FF
     - -76.3 ps
     - -76.3 ps

Still open
----------

The top's tree must be balanced on global-routing parasitics, or its estimate
brought closer to them, before its hold can be repaired in reasonable time.
Most hold misses are scan paths between register groups whose leaves moved
apart on routing.
