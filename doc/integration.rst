Winograd output accumulator integration
=======================================

The Winograd output accumulator (``wacc``) is a hard block in ASAP7. It takes
48 signed 24-bit transform-domain products a cycle from the multiplier array
at 1.0 GHz and sends 4x4 INT32 output tiles to post-processing. The block is
605.34 x 243.54 um and routed on M1 to M7. Inside it four copies of the
hardened slice ``wacc_slice`` (140.40 x 168.48 um, routed on M1 to M5) stand in
a row, and the top's own logic fills a strip below them and a strip above.

The chip instantiates ``wacc`` alone. The slice's views are handed over as
well, because the top's netlist and parasitics hold the four slices as
instances. The function, the ports and the registers are specified in
*Winograd output accumulator specification* and *Winograd output accumulator
interface*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Logic
   * - ``clk``
     - middle of the south edge
     - 1.0 ns
     - 10 ns
     - datapath, issue, merge, registers, idle control
   * - ``pclk``
     - west edge
     - 10 ns
     - 10 ns
     - APB bridge

The two clocks are asynchronous. Every path between them ends at a two-flop
synchronizer of the APB bridge's handshake, or at a register that loads only
after the synchronized request or acknowledge. Uncertainty is 30 ps for setup
and 8 ps for hold in every mode. Setup is signed off at SS (0.63 V, 100 C),
hold at SS and FF, and power and IR drop at TT. Cells and nets carry 5% OCV,
and the SRAM macros, whose views are typical only, carry 10%.

Inside the block the root of the clock tree stands over the ``clk`` pin, in
the south strip between slices 1 and 2. The pin is fed from the multiplier
array's side of the south edge, from the clock branch that clocks the array's
product registers. The clocks of the slices and of the merge pass through
clock gates (``ICGx4_ASAP7_75t_R``), which close while the block is idle and
take ``scan_en`` as their test enable (*Winograd output accumulator
specification*, sections Clock tree and Idle control and clock gating).

The port budgets count from the mean clock arrival at the block's registers,
not from the ``clk`` pin. The Liberty models and the SDC carry the block's
insertion delay. In top-signoff-22 the clocks of the block's 2,911 port
registers arrive at a mean of 527.6 ps after the pin at SS (392.2 ps at TT,
315.7 ps at FF); in the final revision's top (final-top-signoff-6), 546.8 ps
at SS (406.2 ps at TT, 326.5 ps at FF). The chip's tree
must therefore reach the block's ``clk`` pin that much earlier than the
registers that exchange data with the block.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Resets
     - Minimum length
     - Clocks during reset
   * - ``rst_n``
     - east edge
     - everything in ``clk``, the configuration included
     - 32 ``clk`` cycles and 4 ``pclk`` cycles
     - ``clk`` and ``pclk``
   * - ``presetn``
     - west edge
     - the APB bridge and both halves of its handshake
     - 4 ``pclk`` cycles
     - ``pclk`` and ``clk``

Both resets are active low and act synchronously. Each is asserted and
released through two-flop synchronizers in both clock domains, so both clocks
must run while either reset is low. Either reset may be released first. A reset
shorter than its minimum leaves the block undefined. The derivation of the
lengths is in *Winograd output accumulator specification*, section Resets, and
the port behaviour at each edge in *Winograd output accumulator interface*,
section Resets.

The reset pins may be driven asynchronously to both clocks. Their paths are
bounded inside the block by a maximum delay of 1.0 ns to the synchronizers and
carry no hold check. The accumulator macros have no reset, so after a core
reset every slot must start again with a first pass. ``presetn`` alone leaves
the configuration and both streams unchanged.

Pins
----

The pins of each group sit on one edge. Pins on the south and north edges are
on M5, those on the west and east edges on M4.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Bits
     - Edge
   * - products
     - ``prod_valid``, ``prod_ready``, ``prod_data[1151:0]``,
       ``prod_slot[6:0]``, ``prod_row_pair[1:0]``, ``prod_first``,
       ``prod_last``
     - 1,165
     - south
   * - tiles
     - ``tile_valid``, ``tile_ready``, ``tile_data[511:0]``,
       ``tile_group_end``
     - 515
     - north
   * - APB
     - ``pclk``, ``presetn`` and the ``apb_*`` ports
     - 90
     - west
   * - clock
     - ``clk``
     - 1
     - south, at the middle
   * - reset and test
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[20:0]``,
       ``scan_out[20:0]``
     - 45
     - east

The product pins of slice k lie in the span under slice k, so the 288 product
bits of each slice never cross the block. The tile pins run in bit order, with
``tile_valid``, ``tile_ready`` and ``tile_group_end`` between data bits 255 and
256 at the middle of the north edge. ``prod_valid`` and ``tile_ready`` are the
block's tightest inputs, which is why their pins sit at the middle of their
spans (*Winograd output accumulator specification*, Floorplan and Timing
budgets).

Port budgets
------------

The budgets below are those of *Winograd output accumulator interface*,
section Port timing, and of the sign-off configuration. Every input is
driven by ``BUFx2_ASAP7_75t_R``, and every minimum delay is 0, so each port
is also checked for hold against a driver that changes at the clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``prod_*``
     - ``func``
     - ``clk``
     - 400 ps
     - 400 ps
     - 2 fF
   * - ``tile_*``
     - ``func``
     - ``clk``
     - 500 ps
     - 500 ps
     - 10 fF
   * - ``apb_*``
     - ``func``
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
     - 5 fF
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``func``
     - ``clk``
     - 400 ps, hold only
     - 400 ps, hold only
     - 2 fF
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``func``
     - ``pclk``
     - 400 ps, hold only
     - 400 ps, hold only
     - 2 fF
   * - every port but ``scan_en`` and ``test_mode``
     - ``shift``
     - as in ``func``
     - 4.5 ns
     - 4.5 ns
     - 5 fF

``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in ``shift``,
so they are not timed in either mode.

The slice's own budgets give 60% of the period to the top at every slice port,
because the top registers each slice port within 20 um of its pin. They apply
when the slice is timed alone with its own SDC.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Edge
     - Input and output delay, ``func``
     - Input and output delay, ``shift``
     - Load
   * - ``clk``, ``reset``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``issue_*`` (308 bits)
     - south
     - 600 ps
     - 6.0 ns
     - 5 fF
   * - ``result_valid``, ``result_data[511:0]``, ``scan_out[3:0]`` (517 bits)
     - north
     - 600 ps
     - 6.0 ns
     - 5 fF

The handed-over SDC loses the written reasons of the constraints, so the
exceptions are listed here.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Mode
     - Reason
   * - ``scan_en`` and ``test_mode`` held at 0
     - ``func``
     - Functional operation ties both low. They reach every scan flop, gate
       and slice, and no functional path needs them.
   * - ``scan_en`` and ``test_mode`` held at 1
     - ``shift``
     - Shift mode opens every clock gate and holds every SRAM enable low.
   * - test enable (``SE``) of the five clock gates held at 0
     - ``shift``
     - ``scan_en`` opens each gate through its test enable. The timer passes
       no rising clock edge through an ICG whose test enable is 1, so every
       register and macro behind a gate would go untimed. Held at 0, each gate
       passes the clock as it does in ``func``, while the scan flops shift.
   * - no setup check from ``scan_in`` or to ``scan_out``
     - ``func``
     - Scan data moves only in shift mode, which times it at 10 ns. The hold
       check stays.
   * - 1.0 ns maximum delay from ``rst_n`` and ``presetn``, no hold check
     - both
     - Both resets are asynchronous and enter each domain through a two-flop
       synchronizer.
   * - 1.0 ns maximum delay between ``clk`` and ``pclk`` both ways, no hold
       check
     - both
     - Each crossing ends at a synchronizer or at a register that loads only
       after the synchronized handshake, so one core period bounds the skew
       between bits.

Scan
----

The block has 21 scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``, and
the constraints define the ``func`` and ``shift`` modes only. In ``shift`` mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. ``scan_en``
is the test enable of every clock gate, and ``test_mode`` holds every SRAM
enable low, so shifting never writes a macro. In functional use both must be 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops (first synthesis)
   * - 4k to 4k+3
     - slice k, ``clk``
     - about 990 each
   * - 16 to 19
     - top, ``clk``
     - about 1,340 each
   * - 20
     - top, ``pclk``
     - 85

Every flop except the synchronizer stages is on a chain. The longest chain
takes about 13.4 us to load at 100 MHz. A shift simulation through every chain
of the final netlists (``make check-scan-shift``), run beside top-signoff-22 on
top-eco-22 and the slice of make-signoff-5, found 0 of 200 bits wrong in each
of the 21 chains.

Power
-----

Each level has one supply, ``VDD`` with ground ``VSS``. The block's supply pins
are its M7 straps, which run over the whole block at a pitch of 5.4 um. The
slice's pins are its M5 straps, which the top's grid reaches from M6.

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add. Each level has 1.5%, about 10.5 mV at TT (0.7 V),
counted from its own supply pins. The drop of the chip's grid up to the
block's M7 straps is therefore not part of either share. The analysis takes
2.0 mW for each ``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_128x64``,
and the top's run carries the four slices' full-load current.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Share of the drop
     - Measured drop
     - Power in the drop analysis
     - Run
   * - ``wacc_slice``
     - M5 straps
     - 1.5%
     - 0.44%
     - 69.9 mW
     - make-signoff-5
   * - ``wacc``
     - M7 straps
     - 1.5%
     - 1.21% (8.48 mV)
     - 348.8 mW, the four slices included
     - top-signoff-22

The SRAM macros enter these figures at the fixed powers above, not from models
of their own, so the figures are estimates.

Views
-----

The views of each level are built from its finished database as the flow
leaves it (``final.odb``, ``final.gds`` and ``final.spef`` under
``ROOT/LEVEL``). The flow is run first, then the views are written.

.. code-block:: sh

   make gds views-final
   make handoff

``make handoff`` never starts the flow, and it fails when a level is not
finished. ``REVISION`` (``base`` by default) names the revision, and with it
the build root ``ROOT``, which is ``build`` for the base and ``build/final``
for the final revision. ``HANDOFF_BUILD`` (``ROOT`` by default) is the folder
that holds the finished levels. The views go to
``ROOT/handoff/REVISION/LEVEL``, and a level's views are written again when
the content of its database, GDS, parasitics, constraints or scripts changes.
Each view must exist and be non-empty, or the target fails. The sizes are
listed in ``ROOT/handoff/REVISION/LEVEL_views.txt``, and each session's log is
kept in ``ROOT/handoff/REVISION/logs``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
   * - layout
     - ``LEVEL.gds``
     - a copy of the streamed ``final.gds``
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing models
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model``, one OpenROAD session for each corner
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` of the final database
   * - parasitics
     - ``LEVEL.spef``
     - a copy of the finish stage's extraction
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` after reading ``constraints/LEVEL.sdc`` in each mode

Layout
~~~~~~

The block's GDS holds the slice's layout, with the slice's via cells renamed
``wacc_slice_VIA_*`` so that they cannot clash with the top's. The SRAM macros
have no layout in the kit, so ``fakeram_256x64`` and ``fakeregfile_128x64``
stand in the GDS as empty cells of those names.

Abstract
~~~~~~~~

Every layer that a level uses is an obstruction over its whole outline, apart
from the pins. The chip can therefore route over the block on M8 and M9 only.
The supply pins are the straps named under Power.

Timing models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Library
     - Process, voltage, temperature
   * - ``LEVEL_SS.lib``
     - ``LEVEL_SS``
     - slow, 0.63 V, 100 C
   * - ``LEVEL_TT.lib``
     - ``LEVEL_TT``
     - typical, 0.70 V, 25 C
   * - ``LEVEL_FF.lib``
     - ``LEVEL_FF``
     - fast, 0.77 V, 0 C

Each model is written in a session that loads only its own corner. With
several corners loaded every model would get the slow clock-to-output, which
would hide hold misses at the chip. The models are written in ``func`` mode
with propagated clocks and the extracted parasitics. Their arcs start at the
pins, so they include the block's insertion delay. They carry no OCV derate,
and the chip's own derates apply to them. The constraints' driving cell is
left out, because the model would otherwise count it into every arc. The top's
models are written on the slice's routed views at the same corner
(``HANDOFF_BUILD/wacc_slice/views``, from ``make views-final``), the views
that the top was built and signed off with.

The SRAM views are typical only, so every arc through a macro rests on typical
SRAM timing at all three corners and is an estimate. The top's models have no
setup arcs on ``scan_in``, because ``func`` mode has no setup check from it.
Scan shift at the chip is therefore timed on the netlists, the parasitics and
the ``shift`` constraints.

Netlist
~~~~~~~

Fill, decap and tap cells are left out, so the netlist simulates and times
with the kit's cell models. The SRAM macros appear as instances of
``fakeram_256x64`` and ``fakeregfile_128x64``. The top's netlist holds the
slices as the instances ``u_slice_0`` to ``u_slice_3`` of ``wacc_slice``,
whose module is in the slice's netlist.

Parasitics
~~~~~~~~~~

The kit's extraction rules for OpenRCX define a single model, so each level
has one SPEF, and it serves every timing corner. It is the extraction written
by the finish stage from the final database. A flat analysis reads the top's
SPEF and the slice's SPEF once for each slice instance (``read_spef -path
u_slice_0`` and so on).

Constraints
~~~~~~~~~~~

The project's constraints take their mode from the environment, the slice's
budgets from a flow script and the reference register of the port budgets from
a procedure of the sign-off tool, so they do not stand alone. The handed-over
SDC is therefore written by ``write_sdc`` from the constraints as they resolve
on the finished database, one file for each mode. It holds propagated clocks,
one command for each port, and the budgets against ``-reference_pin`` of the
register whose clock arrival is nearest the mean. Times are in ps and
capacitances in fF, the units of the kit's libraries. The parasitics are read
before the constraints, as in the flow's routed stages, so the reference
register is chosen on the extracted clock tree.

Revisions
---------

The block has two RTL revisions, and each is handed over with views of its
own. ``REVISION`` chooses the revision for the flow and the hand-off alike.

.. list-table::
   :header-rows: 1

   * - Item
     - ``base``
     - ``final``
   * - ID register
     - 0x5741_4301
     - 0x5741_4302
   * - CTRL.RELU_EN
     - reads 0
     - clamps negative elements to 0 after the bias add
   * - BIAS registers (0x100 + 64k + 4c)
     - not in the map, PSLVERR
     - sixteen signed 16-bit biases for each slice
   * - slice cells, synthesized
     - 21,703
     - 25,163 (first synthesis)
   * - partition utilization
     - 50%
     - at most 54%, in the base outline
   * - slice pins
     - as delivered
     - a configuration port added for the bias writes
   * - block outline and pins
     - as delivered
     - unchanged
   * - RTL define
     - none
     - ``WACC_FINAL``
   * - build root
     - ``build``
     - ``build/final``
   * - views
     - ``build/handoff/base``
     - ``build/final/handoff/final``

With zero biases and ReLU off, the final revision's tile stream equals the
base revision's bit for bit. The final revision's views are built with
``make gds views-final REVISION=final`` and ``make handoff REVISION=final``.
Its block outline and pins are compared with the base's by
``make check-compare-views VIEWS_BASE=build/handoff/base/wacc/wacc.lef
VIEWS_FINAL=build/final/handoff/final/wacc/wacc.lef``.

Sign-off status
---------------

The design is not signed off: no ``make signoff`` has ended with SIGNOFF PASS
at every level and the project's checks passing, the handed-over tops carry
patches run outside the build, and two of the project's checks fail on the
final top. The table gives the ``signoff`` runs on the handed-over databases.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Layout
     - Sign-off run
     - Result
   * - ``base``
     - ``wacc_slice``
     - make-signoff-5
     - make-signoff-5
     - SIGNOFF PASS, 29 checks
   * - ``base``
     - ``wacc``
     - top-eco-22
     - top-signoff-22
     - SIGNOFF PASS, 29 checks
   * - ``final``
     - ``wacc_slice``
     - make-signoff-final-1
     - final-signoff-6
     - SIGNOFF PASS, 29 checks
   * - ``final``
     - ``wacc``
     - final-eco-10
     - final-top-signoff-6
     - SIGNOFF PASS, 29 checks

In top-signoff-22 the base top has a setup slack of +11.9 ps at SS and a hold
slack of +3.9 ps at FF in both modes (``shift`` setup +363.6 ps at SS), with a
port skew of 38.2 ps and a clock slew of 37.6 ps. Flat timing of the block on
top-eco-22 and its slice passes at SS and FF in both modes, with a worst hold
slack of +2.4 ps at FF. top-eco-22 is make-signoff-5's top after its fix stage
and one patch of two merge select nets (patches/wacc_select_nets.tcl), not the
output of one uninterrupted ``make signoff``.

In final-top-signoff-6 the final top has a setup slack of +12.3 ps at SS and a
hold slack of +5.3 ps at FF in both modes (``shift`` setup +191.4 ps at SS),
with a port skew of 47.2 ps and a clock slew of 41.2 ps. final-eco-10 is
make-signoff-final-1's top after its fix stage and two patches
(patches/wacc_final_clock_leaf.tcl and patches/wacc_final_late_port_group.tcl).
Flat timing of the final block misses hold at FF (-2.7 ps in both modes,
``tile_ready`` into ``u_output_queue.tile_group_end``), so a chip that
uses the final revision's views should expect that miss at the block's
``tile_ready`` input until it is repaired.
