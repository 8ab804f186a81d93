Winograd output accumulator specification
=========================================

Design
------

The Winograd output accumulator (``wacc``) sits behind the F(4x4, 3x3)
multiplier array of one convolution core. Every cycle it takes one beat of 48
signed 24-bit transform-domain products, which are two rows of a 6x6 tile for
four output channels and one input channel. It adds them into 32-bit
accumulators over the input channels of a layer. On the last input channel the
sums skip the accumulator and pass through a shift-add inverse transform, which
emits one 4x4 INT32 output tile per output channel to post-processing.

The block holds four identical slices and a top level. Each slice owns a
quarter of the output channels and takes its quarter of every beat. It keeps
its accumulators in two banks of six ``fakeram_256x64`` single-port macros and
holds its own inverse transform. The slice is hardened once as a
partition and placed four times. The top receives the product stream into a
skid buffer, issues each beat to all four slices in the same cycle, and merges
the slice results into a 128-tile buffer of eight ``fakeregfile_128x64``
two-port macros that covers post-processing stalls. The top also holds the APB
registers and the idle control that stops the slice and merge clocks.

The data flow is one way. A beat enters at the south edge, is held in the skid
(P0), issued (P1) into the slices, read, added and written back through the
bank macros, and on its last input channel transformed in the slice's north
band. The tiles leave the slices at their north edges, cross into the merge in
the north strip, and leave the block at the north edge. The issue stage lets
one beat through per cycle, and during a final pass the tile port's one tile
per cycle sets the pace.

The ports, the handshakes and the registers are specified in *Winograd output
accumulator interface*. This document gives the micro-architecture, the
floorplan, the clocking and the budgets behind them.

Sizes
-----

Cells are counted by Yosys at the first synthesis, with the project's flow
settings (LVT, RVT and SLVT cells, before scan insertion), and the slice keeps
its hierarchy. Yosys counts each macro, and at the top each slice instance, as
one cell. The block's count is four slices and the top, less the four slice
instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, synthesized
     - Flops
     - Cells, placed
     - Macros
   * - partition
     - ``wacc_slice``
     - ``u_slice_0`` to ``u_slice_3``
     - 21,703
     - 3,967
     - to be measured
     - 12 x ``fakeram_256x64``
   * - top
     - ``wacc``
     - 1
     - 15,618
     - 5,459
     - to be measured
     - 8 x ``fakeregfile_128x64``
   * - block
     -
     -
     - 102,426
     - 21,327
     - to be measured
     - 56

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Flops
   * - slice
     - six column lanes (``wacc_slice_lane``), 1,022 to 1,035 cells each
     - 6,160
     - 1,902
   * - slice
     - transforms, row store and result register (``wacc_slice_transform``)
     - 15,543
     - 2,065
   * - top
     - four skid and P1 columns (``wacc_product_skid``), 2,075 cells each
     - 8,300
     - 3,536
   * - top
     - output queue and group counter (``wacc_output_queue``)
     - 3,526
     - 1,069
   * - top
     - merge and M1 (``wacc_merge``)
     - 2,312
     - 521
   * - top
     - registers (``wacc_registers``)
     - 457
     - 94
   * - top
     - issue control, head tag and credits (``wacc_issue``)
     - 371
     - 94
   * - top
     - APB bridge (``wacc_apb_bridge``)
     - 367
     - 84
   * - top
     - tile buffer pointers and macros (``wacc_tile_buffer``)
     - 148
     - 24
   * - top
     - idle control (``wacc_idle_control``)
     - 88
     - 19
   * - top
     - resets and synchronizers (``wacc_reset``, ``wacc_sync``)
     - 40
     - 18
   * - top
     - clock gates and slice instances
     - 9
     - 0

These counts correct the statement of work's 97,000 placed cells and the
estimates made before the first synthesis (21,000 synthesized and 22,000
placed for a slice, 12,500 and 13,500 for the top, about 102,000 placed for
the block), as *Winograd output accumulator design review*, DR-7, requires.
The slice came within 4% of its estimate. The top's estimate left out the P1
register (1,200 flops, 1,152 of them data), the head multiplexer that feeds P1
from the two skid entries (288 cells in each column), and the inverters that
the flops need, because ASAP7's scan flops, and the flops that have a scan
twin, have only an inverting output. These inverters make up most of the top's
3,013. Placement adds a
buffer on every port and hold buffers on the shift paths. Placed counts are
taken from the flow after the clock tree and are still to be measured. No
logic is added or removed to reach a size.

The sizing parameter is ``SLOTS_PER_BANK`` (64, accepted 32 to 80). It moves
macro area rather than cells, since only the slot and word fields change width.
Its effect on the slice is given in the table of the next section, and the top
moves by tens of cells, so over the accepted range the block changes by less
than 1%. The parameter stays at 64, the planned value, because the
specification's locked power limits name the 256x64 accumulator macro. At 32
slots the banks would use ``fakeram7_128x64``. The project supplies its own
simulation models for ``fakeram7_128x64`` and ``fakeregfile_128x64``, because
the platform's stub has no ports and its register-file model has the wrong
ones.

Slots, banks and addresses
--------------------------

A slot is one tile position for one output channel of each slice. Slot s lives
in bank s[0] at index s >> 1, so consecutive slots alternate banks. Row pair p
of the slot is held at word 3 x index + p in all six macros of that bank (words
0 to 191 at 64 slots). Macro c of a bank holds column c of both rows of a pair,
row 0 in bits 31 to 0 and row 1 in bits 63 to 32. The slot's output channel
within a slice is s mod 16.

.. list-table::
   :header-rows: 1

   * - ``SLOTS_PER_BANK``
     - Slot width (bits)
     - Words used
     - Bank macro
     - Slice cells, synthesized
   * - 32
     - 6
     - 96
     - ``fakeram7_128x64``
     - 21,521
   * - 64
     - 7
     - 192
     - ``fakeram_256x64``
     - 21,703
   * - 80
     - 8
     - 240
     - ``fakeram_256x64``
     - 21,803

Arithmetic
----------

Each product is a signed 24-bit value, sign-extended to 32 bits. Accumulation
and the inverse transform wrap modulo 2^32, so the reference model is bit-exact.
The flags of a beat choose its work.

.. list-table::
   :header-rows: 1

   * - ``first``
     - ``last``
     - Read
     - Sum
     - Write
     - Transform
   * - 1
     - 0
     - no
     - product
     - yes
     - no
   * - 0
     - 0
     - yes
     - accumulator + product
     - yes
     - no
   * - 0
     - 1
     - yes
     - accumulator + product
     - no
     - yes
   * - 1
     - 1
     - no
     - product
     - no
     - yes

The inverse transform is Y = A\ :sup:`T` M A, where M is the 6x6 tile of sums
and tile row 2p + r is row r of row pair p::

          | 1  1  1  1  1  0 |
    A^T = | 0  1 -1  2 -2  0 |
          | 0  1  1  4  4  0 |
          | 0  1 -1  8 -8  1 |

The row stage turns each tile row (m0 to m5) into four values, and the column
stage applies the same formulas down each of the four columns::

    R0 = m0 + m1 + m2 + m3 + m4
    R1 = m1 - m2 + 2 m3 - 2 m4
    R2 = m1 + m2 + 4 m3 + 4 m4
    R3 = m1 - m2 + 8 m3 - 8 m4 + m5

Tile element (i, j) is Y[i][j].

Pipeline
--------

The issue cycle t is the cycle in which the skid's head beat is judged. An
issued beat loads P1 at the end of t and then sits in P1 for cycle i = t + 1.
The slice stages count from i.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Where
     - Work
   * - P0
     - before t
     - top, south strip, trunk clock
     - Port skid of two entries. ``prod_ready`` comes from a register.
   * - P1
     - t, i
     - top, south strip, slice clock
     - Issue decision in t by the issue control at the middle of the strip.
       The P1 register of each column drives its slice's issue port in i.
   * - S0
     - i+1
     - slice, south edge
     - Input registers. Word address and bank. Read edge at the end of i+1
       unless the beat is a first beat.
   * - S1
     - i+2
     - slice lanes
     - SRAM data out. Bank select of 384 bits into the capture register.
   * - S2
     - i+3
     - slice lanes
     - 32-bit add, or the product alone on a first beat, into the sum
       register.
   * - S3
     - i+4
     - slice lanes and SRAM, north band
     - Write edge at the end of i+4 unless the beat is last. A last beat
       instead enters the row transform, whose carry-save compression is
       registered at the end of i+4.
   * - X1
     - i+5
     - slice, north band
     - Carry-propagate add of the row transform. The row-store entry of the
       beat's row pair loads at the end of i+5.
   * - X2
     - i+6
     - slice, north band
     - After row pair 2 of a final or single pass, the column transform over
       the three row-store entries loads the result register at the end of
       i+6.
   * - out
     - i+7
     - slice
     - ``result_valid`` high for this one cycle. ``result_data`` holds until
       the next load.
   * - M1
     - from i+7
     - top, north strip, merge clock
     - Round robin over the slice results, one tile per cycle, into a
       512-bit register.
   * - M2
     - after M1
     - top, north strip
     - Tile buffer write, write pointer + 1.
   * - M3
     - after M2
     - top, north strip
     - Tile buffer read decision, made with the current ``tile_ready``.
   * - M4
     - after M3
     - top, north edge
     - Output queue of two registers. The output register drives
       ``tile_data``, ``tile_valid`` and ``tile_group_end``, and a skid
       register stands behind it.

The read edge of a beat issued in t is at the end of t+2 and its write edge at
the end of t+5, exactly three cycles apart. The issue bus from P1 into each
slice and the result bus from each slice into M1 are register to register. Wide
selects (bank select, address select) are duplicated per column in the RTL.

The decision is made once, and each skid column keeps its own copy of the
entry occupancy and pointers. The P1 data register holds the complement of the
head entry, because the flops in use have only an inverting output. The
slice's issue port is then driven straight from the flops.

The row transform takes two cycles, so that the route from the six lanes to the
north band and the carry propagation fall in different cycles. The column stage
takes r0 + r1 and r1 - r2 one cycle ahead from the row-store entries of row
pairs 0 and 1. Those entries are complete before row pair 2 leaves the row
stage and hold until the result loads, so the last cycle adds at most four
operands for each value. With the tile port ready, the first tile of a slot is
offered in cycle i+11, where i is the P1 cycle of the slot's row pair 2 beat,
and the slot's four tiles leave in consecutive cycles.

Issue rules
-----------

Let a beat write when it is valid and not last, and read when it is valid and
not first. The head beat H is issued in cycle t only when every rule holds.

1. If H reads, the beat issued at t-3 must not write to the same bank. Its
   write edge (end of t+2) would meet H's read edge on the same single-port
   macros.
2. If H reads, no beat issued at t-1 or t-2 may write the same word (same slot
   and row pair). Those writes land at the end of t+4 and t+3, after H's read,
   so H would read a stale sum. A same-word write from t-3 is the same bank and
   is covered by rule 1, and one from t-4 or earlier lands before the read.
3. (a) If H is a last beat of row pair 0, at least four tile-buffer credits
   must be free, and issue takes four. (b) If H is a last beat of row pair 2,
   the previous last beat of row pair 2 must have been issued at t-4 or
   earlier, so every slice's result register has been taken by the merge
   before the next tile reaches it.
4. The copy of the gate-enable registers is 1 and the core is out of reset.

A hold leaves H in the skid and changes nothing else. With slots alternating
banks, the rules let one beat per cycle through. Returning to the same slot
right after its row pair 2 costs three cycles under rule 1. In a final pass
rule 3b spaces the slots four cycles apart, which admits three beats in four
cycles and matches the tile port's one tile per cycle.

Sequence tracking
-----------------

A slot's three row pairs must arrive in the order 0, 1, 2 within a pass, with
equal flags, before any other slot's beats. The issue stage tracks the open
sequence (``open``, its slot, the next row pair, its first and last flags, and
whether it holds a reservation) and judges each head beat when it leaves the
skid.

* A beat of row pair 0 always starts a new sequence and is issued by the rules
  above. If a sequence was open, that sequence is aborted and STATUS.SEQ_ERR is
  set.
* A beat of row pair 1 or 2 is issued by the rules above when a sequence is
  open and the beat has its slot, its next row pair and its flags. Row pair 2
  closes the sequence.
* Any other beat (row pair 3, another slot, a wrong row pair, changed flags, or
  no open sequence) is discarded. It leaves the skid without issue in its
  issue cycle, no rule applies to it, STATUS.SEQ_ERR is set, and an open
  sequence is aborted.

An abort closes the sequence and returns its four credits if it held a
reservation. The slot of an aborted sequence and the slot of a discarded beat
produce no tile for that pass, and their accumulator words are undefined until
their next first pass. Other slots are unaffected. The outcome seen at the
ports is tabled in *Winograd output accumulator interface*, section Sequence
errors.

Credits count tile-buffer space not yet reserved. They reset to 128, drop by
four when a last beat of row pair 0 issues, rise by four when a reserved
sequence is aborted, and rise by one for each tile read out of the buffer.
Because the reservation is made on row pair 0, rows 1 and 2 of a final pass
never wait for space and a slot's four tiles always find entries. A credit
returned by a buffer read or by an abort counts for rule 3a from the second
cycle after the read decision or the abort. Whenever the block is idle the credits must
equal 128 (an assertion in the RTL).

Merge and output order
----------------------

The four slices load their result registers in the same cycle for a given slot.
The merge takes slice 0's tile into M1 in its ``result_valid`` cycle, while
slices 1 to 3 set pending bits and follow in order in the next three cycles.
Rule 3b guarantees that a slice's result register is never reloaded while its
pending bit still holds an untaken tile (an assertion in the RTL). Macro m of
the tile buffer holds tile bits 64m+63 to 64m.

The buffer is read when it holds a tile and the read will find a free register
whatever ``tile_ready`` does next, that is when ``tile_valid`` is low,
``tile_ready`` is high, or neither the output skid nor a read in flight holds a
tile. The read decision uses ``tile_ready`` of the same cycle. A tile read from
the buffer arrives one cycle later and goes to the output register if that is
free (empty, or its tile taken in that cycle), and otherwise into the skid.
While ``tile_ready`` stays high the buffer is read in every cycle, so the queue
sends one tile per cycle. A tile read out of the buffer returns its credit.

The buffer is a queue, so tiles leave in issue order. A counter at the buffer
read tracks the tile within its slot and the slot within its group, and it
restarts on core reset and on every accepted GROUP write. The order and the
``tile_group_end`` rule are given in *Winograd output accumulator interface*,
section Tile stream.

Idle control and clock gating
-----------------------------

The top gates each slice clock with a gate next to the slice's clock pin, and
the merge clock (M1, both clocks of the tile-buffer macros and the output
queue) with one gate in the north strip. Each gate is an ``ICGx1_ASAP7_75t_R``
behind the ``wacc_clock_gate`` wrapper, which the clock-tree stage upsizes to
an ``ICGx4_ASAP7_75t_R`` because the ICGx1 took 100 to 300 ps at SS to drive
its head buffer. The skid and the idle control stay on
the ungated trunk, so a first beat is captured without delay.

The block is busy while any of these holds:

* the skid holds a beat or takes one in this cycle,
* P1 is valid or a beat is in the slice pipeline (eight cycles of issue
  history, which cover P1 in i through the result strobe in i+7),
* a slice result is pending or M1 is valid,
* the tile buffer is not empty, a buffer read is in flight, or the output
  queue holds a tile,
* a configuration request is pending,
* ``reset_ports`` or ``reset_core`` is asserted, or ``reset_core`` fell fewer
  than 16 cycles ago.

A hold-off counter loads CTRL.HOLDOFF while the block is busy and counts down
to 0 otherwise. The five gate enables each come from a register placed next to
its gate, loaded with ``!CTRL.GATE_EN | busy | holdoff != 0``. A sixth copy
feeds issue rule 4. No port drives a gate directly.

Since busy counts a beat that is being captured, the edge that captures a beat
into an empty skid also sets the enable registers. The RTL gives each enable
register its own copy of ``prod_ready`` for that capture term. Synthesis merges
the six copies into the ``prod_ready`` register, because they load the same
value, and keeps their names as buffers of it. The path from ``prod_valid``
into the enable registers met timing without them (top-place-2). The gates then pass the next
edge, at which P1 loads, so a beat after an idle period is issued in the same
cycle as it would be with the clocks running. After the last busy cycle the
gates stay open for about HOLDOFF cycles. The gates take ``scan_en`` as their
test enable.

In idle only the trunk up to the gates, the skid registers, the idle control
and the APB domain toggle. The skid's 2,328 data and tag flops are the largest
idle load, about 3 mW at TT with their clock leaves, and with the trunk and
leakage the idle standard-cell power is estimated at about 4 mW. Full-load
standard-cell power is estimated at 45 to 50 mW, so the specification's 15%
bound is about 7 mW. Both figures are estimates until the power run on the
testbench workload. A free skid entry loads ``prod_data`` in every cycle, so
the idle figure assumes that the producer holds ``prod_data`` still while
``prod_valid`` is low.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - datapath, issue, merge, registers, idle control
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB bridge

The two clocks are asynchronous. Uncertainty is 30 ps for setup and 8 ps for
hold in every mode. Setup is signed off at SS (0.63 V, 100 C), hold at SS and
FF, and power and IR drop at TT. Cells and nets take 5% OCV and the SRAMs, whose
views are typical only, take 10%.

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are
1, both clocks run at 100 MHz, every clock gate is open through its test
enable, and every SRAM enable is held low.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB bridge. Both are
active low and act synchronously. Assertion and release pass through a
two-flop synchronizer, so the clocks must run during reset. Each reset is also
synchronized into the other domain, so that both halves of the APB handshake
restart together. Every register resets synchronously, because no ASAP7 scan
flop has an asynchronous reset. Valid bits, state machines, counters and
configuration have resets, data registers have none, and the synchronizer flops
have none.

In ``clk`` the synchronizer output is ``reset_ports``. It clears the
``prod_ready`` and ``tile_valid`` registers at the next edge and forces the
gate enables high. ``reset_core`` and the four slice reset registers follow one
cycle later. ``reset_core`` resets everything else in the top (the issue
control, credits, sequence state, merge, buffer pointers, counters and
registers), and each slice reset register resets its skid column, its P1
register and, through one more register inside the slice, the slice. A port
therefore stops offering and accepting transfers one edge before the logic
behind it is reset, and on release the logic leaves reset before a port can
complete a transfer. No transfer completes at or after the edge at which the
logic behind its port resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Everything in ``clk`` is reset and the configuration returns to its
       reset values. The APB bridge ends a pending access with PSLVERR and
       answers every access at once with PSLVERR until the core is out of
       reset.
   * - ``presetn`` alone
     - The bridge and both halves of the APB handshake are reset. The
       configuration, STATUS, TILES and the product and tile streams are
       unchanged.
   * - both
     - Everything is reset. Either reset may be released first.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``pclk`` cycles
     - ``clk`` and ``pclk`` running
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``pclk`` and ``clk`` running

The ``rst_n`` length is derived from its longest chain. The synchronizer takes
two edges, or three when its first stage goes metastable. The slice reset
registers and the gate-enable registers load at the next edge, and a closed
gate passes the edge after that, at which the slice's own reset register
loads. The last slice register is therefore reset at most six edges after
``rst_n`` falls. The reset must then outlast the twelve register stages from P1
to the output register (P1, S0, the SRAM read, capture, sum, carry-save, row
store, result, M1, buffer write, buffer read and output register), because a
stage reset early could otherwise take one more valid from an upstream stage
that is reset later. This gives 18 cycles, rounded up to 32.

In ``pclk`` the core reset reaches the bridge through its synchronizer, two
edges after ``rst_n`` changes or three with a metastable stage. ``presetn``
passes its synchronizer and then the bridge's own reset register, so the bridge
enters and leaves reset three edges after ``presetn`` changes, or four with a
metastable stage. A length of 4 ``pclk`` cycles keeps the bridge's state in
reset for at least three edges in either case. The ``clk`` half of the
handshake needs about four ``clk`` cycles for ``presetn``, far less than 4
``pclk`` cycles.

After ``reset_core`` falls, the gate enables stay high for 16 more cycles. The
accumulator macros have no reset, so after a core reset every slot must start
again with a first pass.

Scan
----

The block has 21 scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``.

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

The ports are tied in the RTL and the flow stitches the chains. It swaps flops
for scan flops after the floorplan and orders each chain by location after
global placement. Every flop except the synchronizer stages is on a chain. The
longest chain takes about 13.4 us to load at 100 MHz. ``scan_en`` is the test
enable of every clock gate, and ``test_mode`` holds every SRAM enable low, so
that shifting random state through the address registers never writes a macro.

Floorplan
---------

Both outlines were fixed at the RTL freeze from 50% partition utilization on
the base netlist. Utilization counts macros and cells together, as OpenROAD
reports it at the floorplan, before scan flops, buffers and the clock tree are
added. The base netlist of the freeze puts 11,504 um² of instances in a slice,
of which the twelve macros take 8,427 um². The slice core is therefore about
11,504 / 0.50 = 23,008 um². Its width is kept near the plan's 135 um because
three column pairs fill it, and the height is rounded to whole macro row
pitches (2.16 um). The block is four slice dies and three channels wide, with
the strips of the plan above and below, and comes to an aspect ratio of 2.49.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - slice macros
     - 12 x 16.72 x 42.0 um = 8,427 um²
     - ``fakeram_256x64``
   * - slice cells
     - 3,077 um²
     - 21,703 synthesized cells of the base netlist
   * - slice core
     - 138.24 x 166.32 um (22,992 um²)
     - 11,504 / 0.50, width 2,560 sites, height 77 macro row pitches,
       50.0% utilization at the floorplan
   * - slice die
     - 140.40 x 168.48 um
     - core plus a 1.08 um margin on each side
   * - channels
     - 12 um
     - the specification's maximum
   * - block core width
     - 603.18 um
     - 4 x 140.40 + 3 x 12 = 597.6, plus about 2.8 um at each end
   * - south strip
     - 18 um
     - skid and P1 columns under each slice, port buffers
   * - north strip
     - 54.9 um
     - 33.6 um buffer macros, about 10 um of merge below them and 11 um of
       output queue above
   * - block core height
     - 241.38 um
     - 18 + 168.48 + 54.9, a whole number of rows
   * - block die
     - 605.34 x 243.54 um (147,425 um²)
     - core plus a 1.08 um margin on each side, aspect ratio 2.49
   * - buffer macros
     - 8 x 8.36 x 33.6 um
     - ``fakeregfile_128x64``

The block die is 605.34 x 243.54 um. Products enter on the
south edge, tiles leave on the north edge, and APB is on the west edge. The
``clk`` pin is at the middle of the south edge, beside the product handshake
pins and under the channel between slices 1 and 2, where the clock tree's root
stands. Reset, test and scan are on the east edge. The four slices stand in a
row, all R0.

Each slice holds six column pairs, three across and two rows deep in its south
part. The bank 0 macro of column c (MY) and its bank 1 macro (R0) face each
other with their pin edges across a lane of about 12 um that holds that
column's capture registers, adders and sum registers. A pair and its lane take
45.4 um, and 1.08 um separates the backs of neighbouring pairs. The two macro
rows take 87 um of the height, the south edge 12 um for the input registers and
the issue pins, and the north band the remaining 67 um for the transforms, the
row store and the result register. Issue pins are on the slice's south edge and result
pins on its north edge.

The south strip holds one column under each slice with that slice's 288 product
bits, the two skid entries and the P1 register. At the first synthesis these
are 884 flops in 2,075 cells, which take about 400 um², some 16% of the
column's 2,430 um². The product pins of slice k lie in the span under slice
k, so the wide data never crosses the block. Only the tags, ``prod_valid`` and
the issue decision run the length of the strip, from the issue control at its
middle.

The north strip holds the eight buffer macros in one row at its middle with
their pins toward the merge, the merge and M1 below them, the output queue along
the north edge under the centred tile pins, and the APB bridge at the west end.
The configuration registers stand in the north strip 80 um west of the output
queue's control registers, clear of the macros; both sets are fixed there for
the timing-driven global placement and freed for legalization. Left beside the
bridge, they made the group write, which takes the datapath's idle term from
the middle of the block and clears the output queue's group counters, run
about 720 um from the issue stage to the west edge and back, -76.0 ps at SS
on top-route-10's global routing. The bridge's side of the crossing has a 1 ns
bound on a 10 ns clock (+366.6 ps on top-route-11's routing). The tile pins run in bit order, with ``tile_valid``,
``tile_ready`` and ``tile_group_end`` between data bits 255 and 256 at the
middle of the 200 um row. At the cut beside the merge the strip carries the 1,024 result
wires of the two nearer slices. Over its 55 um height M4 offers about 1,150
horizontal tracks and M6 about 860, of which the power grid takes about a
fifth. The buses therefore use about 55% of the tracks there, and they can also
run over the slices on M6. The resizer does not repair a net that a slice's
output pin drives, and result nets ran up to 200 um to the merge's selects with
742 ps of slew at SS (top-route-8). Each slice output net that reaches more
than 40 um from its pin therefore gets a buffer just outside the slice, over
the pin, before electrical repair at placement.

Clock tree
----------

The top's clock enters at the middle of the south edge. The root buffer
stands over the pin in the south strip, in the channel between slices 1 and 2,
so the tree has no trunk run to reach the middle of the block. From the root,
two matched branches run 151 um west and east along the south strip to the
middles of the channels between slices 0 and 1 and between slices 2 and 3.
Each feeds the clock gates of the two slices on either side, which stand next
to their slices' clock pins. A third branch runs 74 um north up the middle
channel to the merge gate and to the head of the north strip's ungated
registers. The south strip's ungated registers form one group under each slice,
with a head at the middle of its registers fed from the root. As one group
across the 600 um strip its far skid registers ran about 60 ps behind the
group's mean at SS, which set the port skew.

Each register group has a head buffer below which the tree builder makes its
tree. The groups are the ungated registers of the north strip and of each
slice's column of the south strip, the P1 registers behind each slice gate,
and the registers behind the merge gate. Every head is
padded with delay stages so that its registers meet the slice registers at the
same mean arrival, which is the arrival at the slice clock pins plus the
slice's own insertion delay. Where a top group is later than that, the west and
east branches are delayed instead. Because leaf nets route on M2 and M3 while
the placement estimate takes clock wires on M5, the groups drift apart once
routed. The flow therefore pads the heads again on global-routing parasitics,
and the fix stage pads them again on the routed extraction.

The insertion delay follows from the stages. At SS a clock buffer that drives
about 50 um of clock wire with its loads takes 25 to 30 ps, and global routing
buffers every clock wire longer than 50 um. The ICGx4 gate takes about 58 ps.
From the pin a slice clock pin lies behind the root, three or four stages on
the 151 um branch and the gate, about 250 ps on placement estimates. The
slice's own tree adds 299.7 ps at SS (slice-7c's view), so the top's registers
are wanted at about 550 ps on placement estimates. Routing adds about 40% to
these estimates, which puts the registers at about 700 to 750 ps routed. The
trunk from the east edge that this replaces added 300 um and four buffers ahead
of the root. On top-route-5 its slice clock pins were at 417 ps on placement
estimates and at 601.1 ps routed, and the registers at 900.7 ps at SS. The
measured arrivals of each group are given in the run record.

Each head is padded by chains of BUFx4f delay stages, about 17 ps each at SS.
The ungated groups need 15 to 18 of them and the P1 groups 8 to 11, which is
the slice's own insertion delay seen from the top. The stages shrink to about
0.57 of their SS delay at FF and the slice's tree to about 0.66, so at FF the
top's groups are clocked about 20 to 30 ps ahead of the slice registers. Hold
repair covers the paths across the slice boundary at FF.

The insertion delay costs every port path, because the 5% early and late
derates have no common clock path to credit between a port and its register.
Each port path loses about a tenth of the insertion delay, in setup at SS and
in hold at FF, so the port budgets and the hold buffers on the product inputs
follow the insertion delay directly. The move takes that loss from about 90 ps
to about 70 ps at SS.

Hold at the top is repaired three times: after the tree on placement
estimates with a 20 ps margin, at global routing on its parasitics with 10 ps,
and in the fix stage on each extraction with 15 ps. Two rules hold for all
three. First, the resizer may use the kit's hold cell HB4xp67, which the
platform's list of barred cells otherwise keeps out with every ``*xp*`` cell.
It gives about 38 ps at FF for 0.102 um2, where BUFx2 gives about 17 ps for
0.073 um2, so a product input's 50 ps takes one or two cells instead of three.
On top-route-10 the tree stage inserted 1,631 hold cells (166.5 um2), where
top-route-8's took 6,326 BUFx2 (about 461 um2). Second, hold delay stays off
``tile_ready``'s select tree. The resizer buffers the first net of a short
path whose failing loads include one with setup slack to spare, and on
top-signoff-8 it had put hold buffers on 15 of the 27 nets of that tree, for a
few short paths behind it, which cost the 512 output registers 125 ps of setup
(-77.5 ps at SS). Each net in the port's fan-out cone whose loads have less than
100 ps of setup slack at SS is now marked do-not-touch while hold is repaired
(892 of 1,118 nets at top-route-10's tree stage), so the delay goes where a
short path leaves the tree.

The SRAM clock pins are meant to lead the registers that drive them by about
50 ps, so that the SRAMs' 50 ps hold is met by skew rather than by delay cells
and the read capture gains the same time. Each SRAM clock pin gets a buffer of
its own, fed from the tap within reach whose arrival comes closest to that
lead. As built the lead is smaller in the slice. On slice-7c's placement
estimates the twelve macros lead the registers' mean by -35.7 to +31.2 ps,
because the tree builder's taps near the macros arrive late, and hold repair
makes up the rest. At the top the eight tile-buffer macros lead the merge
registers by 39.4 to 56.5 ps on top-route-5's placement estimates, since their
taps come from the merge tree alone.

Timing budgets
--------------

The SRAM clock-to-output is 0.218 ns typical, 0.24 ns with the 10% derate, and
its setup is 55 ps with the derate. A path that starts at an SRAM has 1.02 ns
(period less 30 ps uncertainty, plus the 50 ps early SRAM clock), one that ends
at an SRAM 0.92 ns, and a register-to-register path 0.97 ns. The estimates below
are at SS with derates.

.. list-table::
   :header-rows: 1

   * - Path
     - Elements
     - Estimate
     - Available
     - Margin
   * - S0 read address
     - clock-to-output 0.06, word address 0.12, address select 0.03, route to
       twelve macros 0.10, setup 0.055
     - 0.37 ns
     - 0.92 ns
     - 0.55 ns
   * - S1 read and capture
     - SRAM 0.24, route 0.06, bank select 0.06, wire and setup 0.09
     - 0.45 ns
     - 1.02 ns
     - 0.57 ns
   * - S2 add
     - clock-to-output 0.06, 32-bit add 0.22, first select 0.04, setup 0.03
     - 0.35 ns
     - 0.97 ns
     - 0.62 ns
   * - S3 write
     - clock-to-output 0.06, route to six macros 0.13, setup 0.055
     - 0.25 ns
     - 0.92 ns
     - 0.67 ns
   * - issue decision
     - rules 0.25, route to the far column 0.12, fan-out 0.08, select and
       setup 0.06
     - 0.51 ns
     - 0.97 ns
     - 0.46 ns
   * - ``prod_valid`` to skid valid bits
     - input delay 0.40, port buffer 0.02, route 0.15, fan-out 0.03, select
       and setup 0.06
     - 0.66 ns
     - 0.97 ns
     - 0.31 ns
   * - ``prod_valid`` to gate-enable registers
     - input delay 0.40, buffer, OR and repeated wire 0.23 to 0.28, setup 0.03
     - 0.71 ns
     - 0.97 ns
     - 0.26 ns
   * - gate enable to slice gate
     - clock-to-output 0.06, wire 0.01, gate setup 0.07
     - 0.14 ns
     - 0.61 ns
     - 0.47 ns
   * - slice result to M1
     - clock-to-output 0.06, slice route 0.03, strip route 0.15, round-robin
       select 0.08, setup 0.03
     - 0.35 ns
     - 0.97 ns
     - 0.62 ns
   * - ``tile_ready`` to tile-buffer read enables
     - input delay 0.50, port buffer 0.02, read decision 0.04, route to eight
       macros 0.10, setup 0.055
     - 0.72 ns
     - 0.92 ns
     - 0.20 ns
   * - ``tile_ready`` to output queue
     - input delay 0.50, port buffer 0.02, fan-out 0.10, select 0.05, setup
       0.03
     - 0.70 ns
     - 0.97 ns
     - 0.27 ns
   * - output queue to ``tile_*``
     - clock-to-output 0.06, port buffer and wire 0.04
     - 0.10 ns
     - 0.47 ns
     - 0.37 ns

The gate enable path has 1.0 ns less the gate clock's lead on the registers
and the 30 ps uncertainty. On top-route-8's extraction at SS the slice clock
pins are at 462.7 ps behind gates of about 58 ps and the registers at 762.4
ps, a lead of about 360 ps. The
three-cycle loop therefore closes with more than 0.45 ns in every stage. The tightest paths are the port inputs, ``tile_ready`` into the
read enables of the tile-buffer macros and ``prod_valid`` across the south
strip, which is why their pins sit at the middle of their spans. Only the valid
bits of the skid depend on ``prod_valid``, because a free entry loads the port
in every cycle. Each slice port is registered within 20 um of its pin,
and the slice port budgets give 40% of the period to the slice and 60% to the
top. Hold at the SRAMs rests on the 50 ps clock lead plus the driving
register's clock-to-output at FF against 55 ps hold and 8 ps uncertainty,
about 20 ps of margin.

Power grid and IR drop
----------------------

The partitions route signals and supplies on M1 to M5. A slice has M1 and M2
rails and M5 straps over its whole area, which cross the macros' M4 supply bars.
Its supply pins are its M5 straps. The top's grid runs M6 and M7 over the whole
block and drops to the slices' M5 pins and its own M5 straps in the strips. The
top's supply pins are its M7 straps.

The top's straps are 0.544 um wide, at a pitch of 10.8 um on M6 and 5.4 um on
M7. The sign-off drop analysis feeds each slice's current in at the slice's
midline on each of its M5 pin straps, so one M6 pair straddles that line. The
tile-buffer macros get M5 straps at 2.7 um over their M4 supply bars, and the
grid keeps a 0.5 um halo round the slices so that the first row beyond each
slice has its rail vias. The measured drops are in the run record *Top power
grid and static IR drop*.

The static drop limit of 3% per rail is split 1.5% to each level, about
10.5 mV at TT (0.7 V), because the drops of the two levels add. Each
``fakeram_256x64`` is taken at 2.0 mW and each ``fakeregfile_128x64`` at
1.5 mW, so the macros of a slice draw 24 mW and those of the top 12 mW. With
the slice cells estimated at about 10 mW, a slice draws about 34 mW and the
block about 160 mW, some 230 mA.

The top's IR run must carry the four slices' full-load current, SRAMs
included, on its M6 and M7 grid over the slices' M5 pins. The sign-off tool's
default for a hardened block is the power of that block's own run, so the top's
configuration states the slice's full-load figure, and the run fails where a
macro has no power figure.

Two pitches follow from the budget at a local current density of 3 uA/um²
(about three times the estimated mean). Between M5 straps the M1 and M2 rails
(about 28 ohm/um together over a 0.27 um row) drop j x 0.27 x 28 x P²/8, which
stays below a third of the slice's share for a strap pitch P of at most 35 um.
At the top, M6 between M7 straps at 10% metal per net (0.38 ohm/sq) stays below
half of the top's share for an M7 pitch of at most about 55 um.

Final revision
--------------

The final revision adds a per-output-channel bias and an optional ReLU to every
output tile. Each slice holds sixteen 16-bit biases, one per output channel of
its group, and the tile of slot s takes the bias of channel s mod 16. Each
element of the 4x4 tile becomes e + b, where b is the bias sign-extended to 32
bits and the sum wraps modulo 2^32 as every other sum of the datapath does.
With CTRL.RELU_EN set, an element whose bit 31 is 1 after the bias add is then
replaced by 0. Nothing saturates. With all biases 0 and RELU_EN 0 each element
is unchanged, so the tile stream equals the base revision's bit for bit.

The bias add costs no cycle. The column stage already forms r0 + r1 and
r1 - r2 one cycle ahead from the row-store entries of row pairs 0 and 1. In
the final revision those registers take r0 + r1 + b and r1 - r2 + b, and a third
register of the same kind takes r1 + r2 + b for value 2. Every value of the
inverse transform holds exactly one of these terms, so each output element
gains b once. The last cycle then adds at most four operands, as in the base,
and the result strobe stays in i+7. The bias operand is chosen by the slot of
the row pair 2 beat, which the transform carries with its row pair. ReLU is
applied by M1 in the top as it takes a slice's result, because the slice's
result path has 14 ps to spare at SS on slice-7c and the path from the slices
into M1 has more than half a cycle. RELU_EN is a CTRL field and does not enter
the slices.

Biases are written and read through a configuration port on each slice's
south edge, in a span of its own beside the issue pins. The top registers the
port's inputs in the slice's south-strip column, and the slice registers them
again within 20 um of the pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``bias_write``
     - in
     - 1
     - Loads ``bias_data`` into the bias of channel ``bias_channel``. The
       slice registers its inputs, so the bias loads at the second edge of
       the slice clock.
   * - ``bias_channel``
     - in
     - 4
     - Channel of a write, and of ``bias_read`` at any time.
   * - ``bias_data``
     - in
     - 16
     - Bias to be written.
   * - ``bias_read``
     - out
     - 16
     - Registered bias of channel ``bias_channel``, two slice clock edges
       after ``bias_channel`` is presented.

A BIAS write is a configuration write, so it is judged in the cycle in which
the request is served and accepted only while the block is idle (*Winograd
output accumulator interface*, APB behaviour). A refused write is never sent to
the slice, and no tile is in flight when a bias changes. Bits 15:0 are written
through ``apb_pstrb[1:0]`` and bits 31:16 read 0. A BIAS read is answered at
any time, busy or not, from the slice's own read select, which is separate from
the select that feeds the column stage. A bias written before a slot's row pair 0 beat
is transferred applies to every tile of that slot. The pending request keeps
the block busy, so the gates stay open, or open, while the request is served.
With the request served in cycle A, the top presents the write on the port in
A+1, the slice loads its input register at the end of A+1 and the bias at the
end of A+2, and the acknowledge is given in A+3. A BIAS read presents the
channel in A+1 and answers in A+3 with ``bias_read``. A write with one byte
strobe set, or none, first reads the bias back in the same way, merges its
bytes in the slice's south-strip column, presents the whole word in A+4 and is
answered in A+5. Both strobes 0 write the bias back unchanged. A BIAS access
therefore takes three or five clk cycles more than an access to CTRL, which
the bridge's four wait states cover, and no other access is served until it is
answered. ``bias_read`` reaches the register file's response register without
a register of its own on the way, a full-cycle path of up to about 0.8 mm
from slice 3.

``rst_n`` resets every bias to 0 together with the rest of the core, so a write
cut by ``rst_n`` leaves 0. ``presetn`` alone during a write either completes the
write or drops it, as for CTRL and GROUP. The RTL of both revisions is one
source, with the final revision's logic under the define ``WACC_FINAL``. The
revision is chosen by the make variable ``REVISION`` (``base`` or ``final``),
which sets the define and the ``[vars]`` entries of the sign-off configurations.
The base builds under ``build`` and the final revision under ``build/final``,
so that both revisions' layouts stand side by side for the hand-over check.
With ``REVISION=base`` the synthesized netlists are those of the base, byte for
byte.

The block pins and both outlines stay as in the base. The slice gains the 37
pins of the configuration port on its south edge, which has room for about 348
more at the flow's pin spacing, while its north edge has about 22. The
specification allows partition utilization up to 54% at the floorplan, counted
as in Floorplan on the final netlist before scan and the clock tree. A
synthesis of the column stage alone with the flow's settings put the bias add
inside the column stage at 52.0% and a separate stage at 53.4%, against 50.0%
for the base. The first synthesis of the final revision gives 25,163 slice
cells (3,504.8 um² of cells, 15.9% more than the base), which is 51.9% starting
utilization, and 16,803 cells at the top (7.4% more), 117,451 in the block.

The hand-over check compares the two revisions' finished layouts. At the top
it compares the die and every block pin (name, direction, layer, shape and
place), which must be equal. At the slice it compares the die and every pin of
the base revision, and the configuration port's pins are the only ones that the
final revision may add.

Verification
------------

The self-checking testbench (``wacc_tb``) drives the block at its ports and
compares every tile and its ``tile_group_end`` with the bit-exact reference
model (``wacc_model``). Every run also checks the rules of *Winograd output
accumulator interface*: a held tile stays unchanged, no tile appears when none
is expected, no more than 132 tiles are outstanding, the port outputs change
only at clock edges, the reset edges of its section Resets and the APB answers.
An access made while the block is busy in every cycle must not read
STATUS.IDLE as 1 or have a configuration write accepted. A run fails when
nothing moves for 3,000 cycles while work is pending and the tile port is open.
The RTL adds its own assertions on the credits, the slice result registers, a
read and a write of one macro in a cycle, ``tile_valid`` under a closed merge
gate and configuration writes while busy.

The ten runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - All 128 slots over four input channels, then 96 slots over three,
       with the producer always valid and the tile port always ready. Then
       400 idle cycles with the clock running, and a single-channel layer
       that wakes the block. Its products lie between -4 and 4, so that the
       sums cross 0 and every adder of the transform carries through its
       upper bits. In the final revision every bias is set and ReLU is on for
       the load. After the idle cycles every bias is read back and ReLU is
       turned off for the wake-up layer. Channel 0 of each slice is then
       written again and channel 15 read back, and a layer over every
       channel must show the other biases unchanged. A core reset follows,
       after which a layer over every channel must show every bias 0.
   * - ``backpressure``
     - A final pass into a blocked tile port until the buffer fills and the
       product port stops, with STATUS.LEVEL and refused configuration
       writes during the stall. Then accumulating passes with bubbles under
       changing ``tile_ready``, and a credit check. In the final revision
       also random biases, and a refused BIAS write and every BIAS read
       during the stall.
   * - ``bubbles``
     - Bubbles of 1 to 4 cycles at each beat position in every pass kind,
       slots revisited at distances 1 to 6 in either bank, a first pass
       followed after 0 to 6 cycles by a middle pass, single passes between
       the passes of an accumulating slot, and random passes.
   * - ``final``
     - Final passes with random one-cycle gaps under seven GROUP values,
       0 included, and random ``tile_ready``. Gaps at each row pair, single
       passes with gaps of one or two cycles, and a credit check. In the
       final revision it first builds element (3,3) of every tile over three
       input channels to 0x7FFF_FFF0, 0x8000_0005, 0x8000_0000 or
       0x7FFF_FFFF, and sends the final pass with biases of +32, -16 and 0
       and then 0x7FFF, 0x8000, 0xFFFF and 0x0001 on every channel of every
       slice, written whole and by byte lane, each with ReLU off and on.
       Random biases and RELU_EN go with each GROUP value.
   * - ``malformed``
     - Every kind of sequence error, reservations aborted far more often
       than the buffer has credits, a repeated last row pair 2 against a
       full buffer, SEQ_ERR cleared by byte lane, and broken passes among
       clean ones.
   * - ``idle``
     - Hold-off 0, 16 and 255 with gaps on both sides of gate closure,
       gating off, the timing of a wake-up from closed gates against
       running clocks, a layer that ends with the tile port blocked past
       the hold-off, STATUS read across the last tiles of a slot, and
       ``test_mode`` raised while idle. In the final revision also BIAS
       writes and reads with the gates closed, and a BIAS write swept across
       the last tiles of a single slot with hold-off 0.
   * - ``apb``
     - Reset values, fields and byte lanes, read-only and unmapped offsets,
       back-to-back accesses, configuration writes refused while tiles wait,
       while a sequence is open and during a stream, ``tile_group_end`` for
       eight GROUP values, and a GROUP write swept across a wake-up and
       across the end of a layer. In the final revision also every BIAS
       register with random data and byte lanes, bits 31:16, misaligned BIAS
       offsets, BIAS writes refused and BIAS reads answered while tiles wait,
       while a sequence is open and during a stream, and a BIAS write swept
       across a wake-up over each ``clk`` cycle of its transfer.
   * - ``resets``
     - ``rst_n`` alone in mid-traffic with a beat and an access in the first
       cycle after it, accesses during a long core reset, ``presetn`` alone
       in mid-traffic and mid-access, each reset in each ``clk`` cycle of a
       GROUP write, both resets at their minimum lengths released together
       or either first, and a credit check. In the final revision also
       ``rst_n``, ``presetn`` and both resets in each ``clk`` cycle of a BIAS
       write, each followed by a BIAS read in the first cycle after the
       release, with every bias 0 after ``rst_n``.
   * - ``random_start``
     - Traffic and accesses before any reset, both resets with the clock
       stopped, then core resets with the gates closed inside a sequence,
       with tiles held, and with the clock stopped in mid-traffic. In the
       final revision the accesses include BIAS, a BIAS write is in flight
       when the first resets hit, and every bias reads 0 after them.
   * - ``random``
     - 24 rounds of random passes with bubbles, broken passes and random
       ``tile_ready``, STATUS and TILES read during traffic, a core reset
       and a ``presetn`` reset in mid-traffic, and random GROUP and CTRL
       values. In the final revision also random biases and BIAS reads
       during traffic.

In the final revision every BIAS access away from a reset must end after four
wait states, as every other access does. Run with ``+tile_stream``, the bench
leaves out the final revision's own BIAS and RELU_EN traffic, drives the base
revision's stimulus in either revision and prints every tile taken.
``make check-tile-streams`` builds the bench for both revisions and requires
the two streams of every run to be equal, tiles of undefined slots included,
which shows that with all biases 0 and RELU_EN 0 the final revision sends the
base revision's tiles bit for bit. ``make check-column-bias`` proves the same
for the column stage alone on abc pdr. Started in the same state, the final
revision's column stage with bias 0 keeps the base stage's state and gives its
values for every input sequence.

The workload measures the product rate over steady windows away from the ends
of each pass, and fails below 48 products per cycle in accumulating passes or
36 in final passes. It prints the windows of load and idle that the power run
takes its activity from. The last runs at 1.0 ns gave these figures. In the
final revision the load window starts after the 64 bias writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Final revision
   * - ``products_per_cycle``
     - 48.000
     - 48.000
   * - ``final_pass_products_per_cycle``
     - 36.000
     - 36.000
   * - ``load_start_ns``, ``load_end_ns``
     - 104.0, 2,742.0
     - 4,658.6, 7,297.0
   * - ``idle_start_ns``, ``idle_end_ns``
     - 2,806.0, 3,206.0
     - 7,361.0, 7,761.0
   * - ``cycles``
     - 3,565
     - 13,655

In the last mutant run of the top the testbench caught 29 of 30 mutants over
all modules, with one more proved equivalent, and 17 of 20 in the control
logic, leaving four survivors. In the final revision it caught 29 of 30 and 17
of 20, with the same four survivors, and all eight mutants drawn in the new
logic. The slice's own runs draw their mutants inside ``u_slice_0`` and run
the workload alone. Their last runs caught 30 of 30 and 17 of 20 in the base
revision, and 30 of 30 and 18 of 20 in the final revision, including all twelve
mutants drawn in the bias registers. Three more mutants survive there, two of
them in both revisions. No legal stimulus can show any of the seven survivors,
and they are listed here rather than removed from the count or from the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no legal stimulus shows it
   * - ``wacc_merge``: the busy term ``|pending`` stuck at 0
     - The four slices finish a slot together, slice 0's tile enters M1 at
       once, and M1 stays valid while any pending bit is set. A pending
       result therefore always coincides with another busy term, so the
       term is redundant.
   * - ``wacc_slice_lane``: the bank select of one lane inverted
     - The lane's reads and writes move to the other bank together, so its
       accumulators stay consistent, and no macro sees a read and a write in
       one cycle.
   * - ``wacc_slice_lane``: the registered reset of one lane stuck at 0
     - The lane's valid bits follow P1, which is reset, so its state drains
       inside the 32-cycle minimum reset.
   * - ``wacc_slice_lane``: the reset value of one lane's ``valid_s0``
       inverted
     - The lane makes one extra write in the first cycles after the reset,
       from the tag and products left in P1, and it lands before any beat
       transferred after the release can write. Every accumulator is
       undefined after a core reset until the first pass of its slot, which
       overwrites the word.
   * - ``wacc_slice_transform``: the registered reset stuck at 0 in the
       reset of ``finish_s1``
     - ``finish_s1`` follows ``valid_s0``, which is reset, so it is 0 from
       the second cycle of the 32-cycle minimum reset.
   * - ``wacc_acc_ram``: ``~test_mode`` stuck at 1 in the macro enable of
       one lane
     - ``test_mode`` is 0 in ``func`` mode. In ``shift`` mode the write
       enable still takes ``~test_mode``, so the macro can only be read. A
       read changes no word, and its data reaches only the capture register,
       which loads from its scan chain while shifting.
   * - ``wacc_apb_bridge``: the held access (address, direction, data and
       strobes) loaded in every ``pclk`` cycle
     - A compliant APB master holds ``apb_paddr`` and the other access
       signals until the access completes, so the held values do not change
       while the request is outstanding.

Coverage of the RTL by the testbench is measured by the sign-off command on
every CI run. The last run gave 99.5% of lines (420 of 422) and 99.4% of
branches (173 of 174) in the base revision, and 99.6% of lines (464 of 466)
and 99.5% of branches (192 of 193) in the final revision, against bars of 90%.
The lines left uncovered carry the upper half of TILES, which increments only
after 65,535 tiles.

RTL freeze
----------

The base RTL is frozen at commit 544835a. Both outlines of Floorplan were
derived from its netlist. A later change to the RTL needs a reason from a
report, a review finding or a failing test, and the commit that makes it
names that reason. Since the freeze the RTL has changed once, in 3e1f027:
the simulation-only check of a read and a write of one macro in a cycle moved
from the SRAM wrapper into the lane and now starts after eight cycles of
reset, because the top's gate-level runs from random starts fired it before the
first reset. Both synthesized netlists are unchanged, byte for byte.

The output queue changed after the freeze because of top-signoff-7's worst
path, ``tile_ready`` to ``u_output_queue.tile_data[459]`` at -46.3 ps at SS.
``tile_ready`` fed three selects of each of the 512 output registers (1,536
loads, nine buffers in series on top-route-3). Each output register now loads
when it is free and holds otherwise, and the value that it loads (the skid
entry, else the buffer's read data) is selected by registered state alone, so
``tile_ready`` reaches one select per bit. The behaviour at the ports is
unchanged. A simulation assertion holds ``tile_valid`` to the complement of
the queue's empty flag, which the single select rests on. Only the top's
netlist changes.
