Winograd output accumulator interface
=====================================

The block is seen through four interfaces: the product stream on the south
edge, the tile stream on the north edge, the APB4 registers with ``pclk`` and
``presetn`` on the west edge, and ``rst_n``, test and scan on the east edge.
The ``clk`` pin is at the middle of the south edge, among the product
handshake pins. It is fed from the multiplier array's side of that edge, from
the clock branch that clocks the array's product registers, so that the
product port's input delay and the block's capture share most of their clock
path. The product and tile streams and
the registers are synchronous to the rising edge of ``clk``. The APB signals
are synchronous to ``pclk``, which is asynchronous to ``clk``.

Ports
-----

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low.
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and test enable of every clock gate. 0 in
       functional use.
   * - ``test_mode``
     - in
     - 1
     - 1 in scan modes. Holds every SRAM enable low. 0 in functional use.
   * - ``scan_in``
     - in
     - 21
     - Chains 4k to 4k+3 in slice k, 16 to 19 in the top's ``clk`` domain,
       20 in the ``pclk`` domain.
   * - ``scan_out``
     - out
     - 21
     - Chain outputs, same numbering.

Products
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``prod_valid``
     - in
     - 1
     - A beat is offered.
   * - ``prod_ready``
     - out
     - 1
     - The block can take a beat. Driven from a register.
   * - ``prod_data``
     - in
     - 1152
     - 48 signed 24-bit products (bit mapping below).
   * - ``prod_slot``
     - in
     - 7
     - Slot of the beat. 6 bits at 32 slots per bank, 8 bits above 64.
   * - ``prod_row_pair``
     - in
     - 2
     - Row pair 0, 1 or 2 of the 6x6 tile. 3 is a sequence error.
   * - ``prod_first``
     - in
     - 1
     - First input channel. The products overwrite the accumulators.
   * - ``prod_last``
     - in
     - 1
     - Last input channel. The sums go to the inverse transform.

Tiles
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tile_valid``
     - out
     - 1
     - A tile is offered. Driven from a register.
   * - ``tile_ready``
     - in
     - 1
     - Post-processing takes the tile.
   * - ``tile_data``
     - out
     - 512
     - 16 INT32 elements of a 4x4 output tile (bit mapping below).
   * - ``tile_group_end``
     - out
     - 1
     - The tile is the last of its group. Driven from a register and valid
       only with ``tile_valid``.

APB
~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_pstrb``
     - in
     - 4
     - Byte strobes of a write.
   * - ``apb_pprot``
     - in
     - 3
     - Not used by the block.
   * - ``apb_prdata``
     - out
     - 32
     - Read data.
   * - ``apb_pready``
     - out
     - 1
     - The access ends in this cycle.
   * - ``apb_pslverr``
     - out
     - 1
     - The access ends with an error.

Port timing
~~~~~~~~~~~

Delays count from the mean clock arrival at the block's registers. Inputs are
driven by ``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``prod_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - 2 fF
   * - ``tile_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - 10 fF
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
     - 5 fF
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - both, ``shift`` mode
     - 4.5 ns
     - 4.5 ns
     - 5 fF

Bit mapping
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - product (k, r, c)
     - ``prod_data[288k + 24j + 23 : 288k + 24j]`` with j = 6r + c
     - Slice k (0 to 3), row r (0 or 1) of the row pair, column c (0 to 5).
       Signed.
   * - element (i, j)
     - ``tile_data[32(4i + j) + 31 : 32(4i + j)]``
     - Row i and column j (0 to 3) of the output tile. Signed.

For example, product (2, 1, 3) lies in bits 815 to 792, and element (3, 0) in
bits 415 to 384.

Product stream
--------------

A beat is transferred at a rising ``clk`` edge at which ``prod_valid`` and
``prod_ready`` are both high. ``prod_ready`` is high in a cycle exactly when at
least one skid entry is free at its start, so it is low while both are full,
even in a cycle in which the head leaves. It does not depend on ``prod_valid``
within the cycle. The block reads ``prod_data`` and the tag only at a transfer,
so the producer may change or withdraw an offered beat at will.

A slot is one tile position, the same in all four slices. Each slice works on
its own output channel of the slot (channel s mod 16 of its quarter). A pass
sends a slot's three row pairs in the order 0, 1, 2 with equal ``prod_first``
and ``prod_last``, before any beat of another slot. The flags select what the
block does with a pass.

.. list-table::
   :header-rows: 1

   * - Pass
     - ``prod_first``
     - ``prod_last``
     - The block
   * - first
     - 1
     - 0
     - Stores the products as the slot's accumulators.
   * - middle
     - 0
     - 0
     - Adds the products into the slot's accumulators.
   * - final
     - 0
     - 1
     - Adds the products to the accumulators, sends four tiles (one per
       slice) and leaves the accumulators as they were.
   * - single
     - 1
     - 1
     - Sends four tiles from the products alone. The accumulators are not
       touched.

Sums wrap modulo 2^32 after sign extension of each product, and the tiles are
the inverse transform given in *Winograd output accumulator specification*,
section Arithmetic. After a core reset every accumulator is undefined, so a
slot's accumulation must start with a first pass. A single pass uses no
accumulator and always gives defined tiles.

The block takes one beat per cycle when successive slots alternate in
``prod_slot[0]`` (48 products per cycle), and three beats in four cycles during
final and single passes (36 products per cycle). It holds a beat, and
``prod_ready`` falls once both skid entries are full, under the issue rules of
the specification, section Issue rules.

Tile stream
-----------

A tile is transferred at a rising ``clk`` edge at which ``tile_valid`` and
``tile_ready`` are both high. Once ``tile_valid`` is high, it stays high and
``tile_data`` and ``tile_group_end`` stay unchanged until the tile is taken,
except on a core reset. The block offers at most one tile per cycle.

While ``tile_ready`` stays high, the block sends one tile per cycle for as
long as tiles wait in the tile buffer or the output queue. A slot's first tile
is offered in cycle i+11 (*Winograd output accumulator specification*, section
Pipeline). Each completed final or single pass gives four tiles, slices 0 to
3 in that order. Slots leave in the order in which their row pair 2 beats were
issued, which is the order in which the producer sent them. ``tile_group_end``
is high on the fourth tile of every ``GROUP_SLOTS``-th completed slot, counted
from the core reset or from the last accepted GROUP write. It is never high
with ``GROUP_SLOTS`` = 0. A slot that is lost to a sequence error gives no
tiles and is not counted.

Registers
---------

The registers live in the ``clk`` domain and are reset by ``rst_n`` alone.
Offsets are byte offsets on ``apb_paddr``. Fields not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - 31:0
     - ID
     - RO
     - 0x5741_4301
     - Block and revision code. 0x5741_4302 in the final revision.
   * - 0x004
     - CTRL
     - 0
     - GATE_EN
     - RW
     - 1
     - 1 stops the slice and merge clocks when the block is idle.
   * -
     -
     - 1
     - RELU_EN
     - RW
     - 0
     - Final revision only. 1 replaces each element whose bit 31 is 1 after
       the bias add by 0. Reads 0 in the base revision.
   * -
     -
     - 15:8
     - HOLDOFF
     - RW
     - 16
     - Cycles for which the clocks stay on after the block stops being busy.
   * - 0x008
     - GROUP
     - 15:0
     - GROUP_SLOTS
     - RW
     - 1
     - Completed slots per tile group.
   * - 0x00C
     - STATUS
     - 0
     - IDLE
     - RO
     - 1
     - Skid, pipeline, merge, tile buffer and output queue are empty and no
       sequence is open.
   * -
     -
     - 15:8
     - LEVEL
     - RO
     - 0
     - Tiles in the tile buffer, 0 to 128.
   * -
     -
     - 16
     - SEQ_ERR
     - W1C
     - 0
     - A beat broke a slot's row-pair sequence.
   * - 0x010
     - TILES
     - 31:0
     - TILES
     - RO
     - 0
     - Tiles transferred on the tile port. Wraps.
   * - 0x100 + 64k + 4c
     - BIAS
     - 15:0
     - BIAS
     - RW
     - 0
     - Final revision only. Signed bias of slice k, output channel c,
       sign-extended and added modulo 2^32 to every element of the tiles of
       slots s with s mod 16 = c. Applies to every slot whose row pair 0 beat
       is transferred after the write is served.

After reset CTRL reads 0x0000_1001, GROUP 0x0000_0001 and STATUS 0x0000_0001.
CTRL, GROUP and BIAS are the configuration registers.

APB behaviour
-------------

The ``pclk`` side is a bridge. It holds each access and passes it to ``clk`` by
a four-phase request and acknowledge handshake, with two-flop synchronizers
both ways, and keeps ``apb_pready`` low until the answer returns. The access is
passed on in its first access cycle, once the acknowledge of the previous
access has fallen. That has happened by then even when accesses follow each
other at once, so every access normally ends after four wait states, or five
when a synchronizer stage goes metastable. The ``clk`` side serves a request
within five ``clk`` cycles after the ``pclk`` edge at which the bridge passes
it on. An access ends with at most 16 wait states when both resets have been
high at the six ``pclk`` edges before its first access cycle and stay high
until it ends.

The wait-state counts and the reset lengths are given for ``clk`` at 1.0 GHz
and ``pclk`` at 100 MHz, in any phase. Other frequencies are outside this
specification. ``pclk`` may stop between accesses while both resets are high.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - Any access while the core is in reset
     - PSLVERR in its first access cycle, no wait state, ``apb_prdata`` 0
     - None.
   * - Address not in the map, or ``apb_paddr[1:0]`` not 0
     - PSLVERR
     - None.
   * - Read of a mapped register
     - OKAY
     - None. Reading never clears a field.
   * - Write to CTRL, GROUP or BIAS while the block is idle
     - OKAY
     - The bytes with their ``apb_pstrb`` bit set are written. Every such
       GROUP write also restarts the group count, even with all strobes 0.
   * - Write to CTRL, GROUP or BIAS while the block is not idle
     - PSLVERR
     - None, whatever the strobes.
   * - Write to STATUS, at any time
     - OKAY
     - SEQ_ERR is cleared when ``apb_pstrb[2]`` and ``apb_pwdata[16]`` are 1.
   * - Write to ID or TILES
     - OKAY
     - None.

``apb_prdata`` is 0 on every error response and on every write. In the base
revision the BIAS offsets are not in the map. ``apb_pprot`` is not used, and
``apb_pstrb`` is not used on reads.

The block is idle for a configuration write when STATUS.IDLE would read 1 in
the ``clk`` cycle in which the request is served. The answer is given in that
same cycle, so a write never waits for the block to drain. Software that sees a
PSLVERR on a configuration write retries after STATUS.IDLE reads 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A beat reads a word that a beat issued one or two cycles earlier
       writes (same slot and row pair)
     - Held until the write has landed (issue rule 2). Only a sequence error
       brings two such beats this close, so the slot's tiles are undefined
       (Sequence errors).
   * - A reading beat on the bank written by the beat issued three cycles
       earlier
     - The beat is held one cycle (issue rule 1). No macro sees a read and a
       write in one cycle.
   * - A reading pass of a slot right after a first or middle pass of the
       same slot
     - Its row pair 0 is held three cycles by rule 1. Results exact.
   * - Row pair 0 of a final or single pass when fewer than four
       tile-buffer entries are unreserved
     - The beat, and every beat behind it, is held until four entries are
       free (issue rule 3a). Row pairs 1 and 2 of a slot that already holds
       its reservation are never held for space. No tile is lost or
       overwritten.
   * - Row pair 2 of a final or single pass less than four cycles after the
       previous one
     - Held until four cycles have passed (issue rule 3b).
   * - Four slices finish a tile in the same cycle
     - The tiles leave in slice order 0 to 3.
   * - Tile-buffer write and read of the same entry
     - A tile is read only after the cycle in which it was written.
   * - Configuration write while the block is busy, or while a sequence is
       open
     - PSLVERR, nothing changes. A sequence left open by a producer that
       stops mid-slot refuses configuration writes until the slot's row pair
       2 arrives, a sequence error aborts it (Sequence errors), or the core
       is reset.
   * - Configuration write accepted in the cycle in which a beat is captured
       into the empty skid
     - The write takes effect first. The beat is issued afterwards.
   * - Any APB access while the core is in reset
     - PSLVERR at once, nothing changes.
   * - A STATUS write that clears SEQ_ERR in the same ``clk`` cycle as a new
       sequence error
     - The new error wins. SEQ_ERR stays 1.
   * - A read of STATUS or TILES while tiles or errors come and go
     - The value of the ``clk`` cycle in which the request is served. Its
       order against a transfer in a nearby cycle is free.
   * - An APB access that follows another at once
     - It is passed on once the previous acknowledge has fallen, which has
       happened by its first access cycle, so it is not delayed. Accesses
       take effect in their APB order.
   * - ``tile_ready`` low for a long time
     - See below.

Tile port stalls
~~~~~~~~~~~~~~~~

The block has no limit on how long ``tile_ready`` stays low, and it loses
nothing while it does. Tiles collect in the output queue (two), the tile buffer
(128) and the slice result registers. First and middle passes go on until a row
pair 0 of a final or single pass reaches the head of the skid and finds fewer
than four unreserved entries. From then on the product port stalls and
``prod_ready`` falls once both skid entries are full. The clocks stay on while
any tile is held. When ``tile_ready`` rises the tiles leave in order, one per
cycle, each exactly once.

Sequence errors
~~~~~~~~~~~~~~~

The block tracks one open sequence, the slot whose row pair 0 has been issued
and whose row pair 2 has not. Every error sets STATUS.SEQ_ERR.

.. list-table::
   :header-rows: 1

   * - Beat
     - The block
     - Undefined afterwards
   * - Row pair 0 while a sequence is open
     - Aborts the open sequence and starts a new one with this beat.
     - The aborted slot.
   * - Row pair 1 or 2 of another slot, the wrong row pair, or with changed
       flags
     - Discards the beat and aborts the open sequence.
     - The aborted slot and the discarded beat's slot.
   * - Row pair 1 or 2 with no sequence open
     - Discards the beat.
     - The discarded beat's slot.
   * - Row pair 3
     - Discards the beat and aborts any open sequence.
     - The aborted slot and the discarded beat's slot.

A slot named in the last column produces no tiles for the broken pass. Its
accumulators, and the tiles of its later final passes, are undefined until its
next first pass completes. Its single passes give defined tiles. An aborted
final pass returns its tile-buffer reservation. Every other slot, and the
order, count and values of its tiles, is unaffected. Because a lost final slot
is not counted, ``tile_group_end`` then falls one slot later than the producer
planned, until the next accepted GROUP write or core reset.

Resets
------

The minimum length of each reset, and its derivation, are given in the
specification, section Resets. A reset shorter than that leaves the block
undefined. Edges below are rising edges of the named clock, counted from the
first edge at which the reset input has its new level.

* ``prod_ready`` and ``tile_valid`` are low at every ``clk`` edge from the
  fourth after ``rst_n`` falls through the third after it rises.
* A beat offered at every ``clk`` edge from the first after ``rst_n`` rises is
  taken by the sixth.
* At every ``pclk`` edge from the fourth after ``rst_n`` falls until it rises,
  an access in its access phase ends at that edge with PSLVERR and
  ``apb_prdata`` 0, provided ``presetn`` has been high at the last five
  ``pclk`` edges.
* ``apb_pready`` is low at every ``pclk`` edge from the fourth after
  ``presetn`` falls through the second after it rises.

.. list-table::
   :header-rows: 1

   * - Event
     - Product port
     - Tile port
     - APB
   * - ``rst_n`` falls in mid-traffic
     - Every accepted beat not yet turned into a sent tile is lost, and an
       open sequence is dropped without an error.
     - A tile offered and not yet taken is withdrawn, and every held tile is
       lost.
     - A pending access ends with PSLVERR once the core reset has reached
       the bridge. An access that was already answered may end with OKAY.
       The configuration, STATUS and TILES take their reset values either
       way.
   * - ``rst_n`` rises
     - No sequence is open, so a first beat other than a row pair 0 is
       discarded.
     - ``tile_valid`` stays low until the first new tile.
     - An access whose first access cycle ends at one of the first three
       ``pclk`` edges after ``rst_n`` rises ends either at once with PSLVERR
       or normally.
       A later access is served normally.
   * - ``presetn`` alone
     - Not affected.
     - Not affected.
     - An access in progress is abandoned. A write whose request had
       already crossed may or may not have taken effect, and the order is
       free. The configuration is not changed by the reset.
   * - ``presetn`` rises
     - Not affected.
     - Not affected.
     - An access in its first cycle after the release waits with
       ``apb_pready`` low until the bridge is out of reset, and is then
       served normally.
   * - Both resets
     - As for ``rst_n``.
     - As for ``rst_n``.
     - ``apb_pready`` is low while ``presetn`` holds the bridge in reset.
       While only the core is still in reset, accesses end at once with
       PSLVERR. Either reset may be released first.

The APB requester is expected to be reset with ``presetn``. If it keeps an
access through that reset, the access is served after the bridge leaves reset,
so a write can then take effect twice with the same data.

No port completes a transfer at or after the edge at which the logic behind it
is reset. An access that reaches the registers while they are in reset is
answered with PSLVERR, never OKAY.
