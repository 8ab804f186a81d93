Winograd output accumulator design review
=========================================

The plan was reviewed before any design work by working concrete cases through
it: area and pins against the floorplan, timing budgets across the boundaries
and corners, the clock and power plans, and the design's own hazards. Only
faults that could be shown with a failing case were kept. Each fix below is in
the specification, and each finding is covered by a named testbench run or
sign-off item, whose last result is in the last column. DR-8 to DR-10 were
found on a second reading of the plan. Later changes to the architecture are
reviewed the same way: DR-11 to DR-15 are the findings on the top's clock tree
with the ``clk`` pin at the middle of the south edge, and DR-16 to DR-22 those
on the final revision, each before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - Final passes were spaced on row pair 0, so tiles could finish closer
       than four cycles apart. With a one-cycle gap in slot C (row pairs at
       8, 9 and 11), slot D issues at 12 to 14 and its tiles finish three
       cycles after C's. Slice 3's result register is overwritten before the
       merge takes it, one credit leaks, and after about 125 such gaps issue
       stops for good.
     - high
     - A last beat of row pair 2 issues at least four cycles after the
       previous one (rule 3b). The four-entry reservation stays on row
       pair 0.
     - ``+test=final`` (final passes with one-cycle gaps under seven GROUP
       values, four tiles per slot in order, ``tile_group_end``, a credit
       check). RTL assertions: no result register reloaded while pending,
       credits 128 whenever idle.
     - ``+test=final`` passes in CI at badd8f9, four tiles per slot in
       order and 128 credits at its end. Neither assertion fired in the
       bench runs.
   * - DR-2
     - The bank and read-after-write rules were checked in the wrong cycles.
       A beat issued in t reads at t+2 and writes at t+5, so its read meets
       the write of the beat from t-3. In slot A (row pair 0 at 0, a bubble,
       row pair 1 at 2, row pair 2 at 3) row pair 2 reads at 5 while row
       pair 0 writes at 5 on the same single-port macros.
     - high
     - Rules 1 and 2 restated in issue cycles: a reading beat is held when
       the beat from t-3 writes its bank, or a beat from t-1 or t-2 writes
       its word.
     - ``+test=bubbles`` (bubbles of 1 to 4 cycles at every beat position,
       slots revisited at distances 1 to 6, a first pass followed after 0 to
       6 cycles by a middle pass). Assertion in the lane: no read and
       write of one macro in a cycle.
     - ``+test=bubbles`` passes in CI at badd8f9. The lane's assertion
       did not fire in the bench runs.
   * - DR-3
     - The idle condition ignored the tile port. A layer ends with
       ``tile_ready`` low and its last tile in the output register. After
       the hold-off the merge clock stops, so when ``tile_ready`` rises a
       tile is sent repeatedly or a tile in the output skid is never sent,
       and TILES is wrong.
     - high
     - The block stays busy while the output register or its skid holds a
       tile or a buffer read is in flight.
     - ``+test=idle`` (a layer ending with the tile port blocked past
       hold-off 0 and 255, then every tile received once). RTL assertion:
       ``tile_valid`` never high while the merge gate is closed.
     - ``+test=idle`` passes in CI at badd8f9, every tile received once.
   * - DR-4
     - Gated slice clocks missed configuration writes and reset. In the
       final revision a bias write reaches a slice with its gate closed and
       is lost, or never acknowledged. From a random start with the gates
       closed, ``rst_n`` at its minimum length ends without a slice clock
       edge, so the slice keeps random state and can send a spurious tile.
     - high
     - The gates open while a configuration request is pending, while the
       core reset is asserted and for 16 cycles after it. A bias write is
       acknowledged after the slice register has loaded. The minimum reset
       length covers the synchronizers, the gate latency and the pipeline
       depth.
     - ``+test=random_start`` (core resets with the gates closed inside a
       sequence and with the clock stopped) and the four-state simulation
       after minimum resets. ``+test=idle`` with ``WACC_FINAL`` defined
       (bias writes after the gates close).
     - ``+test=random_start`` passes in CI at badd8f9, the four-state run
       passes on the RTL and the synthesized netlists, and the gate-level
       random starts of slice-signoff-3 pass. The ``WACC_FINAL`` run
       waits for the final revision's RTL.
   * - DR-5
     - Configuration was split across the two reset domains. With copies in
       ``clk``, ``rst_n`` alone resets the copies while GROUP still reads
       back its old value. An idle flag synchronized into ``pclk`` is 10 to
       30 core cycles stale, so a write can land after ``prod_valid`` has
       woken the block. ``presetn`` alone in mid-handshake lets the first
       access after it complete on a stale acknowledge.
     - high
     - The registers live in ``clk`` and are reset by ``rst_n``. The
       ``pclk`` side is a bridge that holds ``apb_pready`` low until ``clk``
       answers, and ``clk`` takes a configuration write only when idle.
       Each reset is synchronized into both domains. ``presetn`` leaves the
       configuration unchanged, and accesses during core reset end at once
       with PSLVERR.
     - ``+test=resets`` (each reset in every ``clk`` cycle of a GROUP
       write, an access in the first cycle after each reset) and
       ``+test=apb`` (a GROUP write swept across a wake-up and across the
       end of a layer).
     - ``+test=resets`` and ``+test=apb`` pass in CI at badd8f9.
   * - DR-6
     - A gate enable taken from ``prod_valid`` misses gating setup at SS.
       Each slice gate sees its clock about 290 ps before the mean arrival.
       After the 400 ps input delay, OCV, uncertainty and 70 ps enable
       setup, about 185 ps remain to reach gates 170 to 240 um away, and the
       port buffer, OR and repeated wire take 230 to 280 ps.
     - high
     - Gate enables come from registers next to the gates, set by the edge
       that captures the first beat. ``prod_valid`` drives ungated logic
       only.
     - Sign-off slack check, item ``gating/func/SS``. ``+test=idle``
       (beats after gated idle periods longer than the hold-off, at hold-off
       0, 16 and 255, every tile exact).
     - The gating setup at the slice gates' enables passes at SS with
       +158.5 ps (top-signoff-1). +test=idle passes in CI at badd8f9. Its
       gate-level run on the routed top fails on the tile-buffer clock
       fault listed in signoff/pending, which is not a gating path.
   * - DR-7
     - The cell estimates were low. Counted from its units the top
       synthesizes to about 11,500 cells and places at about 13,300 with
       about 1,100 shift hold buffers, and a slice places at about 22,200.
       The block comes to about 102,000 placed cells against 97,000 in the
       statement of work, and ``SLOTS_PER_BANK`` moves only tens of cells.
     - medium
     - Cells were counted per module at the first synthesis: 21,703 for a
       slice, 15,618 for the top and 102,426 for the block. Over 32 to 80
       slots the parameter moves the block by less than 1%, so it stays at
       64. The specification's sizes, and the statement of work's 97,000
       placed cells, are corrected to these counts. No logic is added or
       cut to reach a size.
     - Per-module Yosys cell count of each level at the first synthesis,
       and the sign-off placement check's ``placed_cells`` figure at each
       level after the clock tree.
     - After the fix stages the slice has 30,087 cells and the top 35,786,
       so the block has 156,134, taps, fill and macros left out
       (slice-signoff-6, top-signoff-2). Scan, hold buffers and repair
       added 52% to the synthesized count, 7,626 of them hold buffers at
       the top.
   * - DR-8
     - The top's IR-drop check would leave out the current of the four
       slices. Each slice is a hardened block whose load must reach the
       top's M6 and M7 grid through its M5 supply pins, but the sign-off
       default for a hardened block is its own run's power, so the top could
       pass without the slices' full load.
     - high
     - The slice's full-load power, SRAMs included, is applied at the top.
       The top's run must show that load and fails where a macro has no
       power figure.
     - The top's sign-off IR-drop check (``ir``).
     - The top's IR run carries the slices' full load (each slice at its
       own run's 69.8 mW, 350.4 mW in all) and passes with 1.21% on VDD
       and 1.12% on VSS against 1.5% (top-signoff-2b), after the grid was
       rebuilt. A run that could not find the slice's own run left the
       slices out with a note (71.1 mW, top-signoff-2).
   * - DR-9
     - A broken row-pair sequence could leak tile-buffer reservations, so
       that issue stops for good after enough aborted final passes. A
       repeated last row pair 2 could also complete a slot that holds no
       reservation and write into a full tile buffer.
     - high
     - Sequence tracking at P1. An abort returns the reservation, and a row
       pair 2 without its open, reserved sequence is discarded.
     - ``+test=malformed`` (aborts far beyond the buffer's credits, a
       repeated last row pair 2 against a full buffer).
     - ``+test=malformed`` passes in CI at badd8f9.
   * - DR-10
     - The product port could accept a beat on the edge that resets its
       skid, because the registered ``prod_ready`` stays 1 until that edge.
       The producer then counts a beat that the block has dropped.
     - high
     - Reset is asserted synchronously through the synchronizer.
       ``reset_ports`` clears ``prod_ready`` and ``tile_valid`` one cycle
       before ``reset_core`` resets the rest, and the minimum reset length
       includes that cycle.
     - ``+test=resets``, ``+test=random_start`` and ``+test=random``, whose
       port checks require ``prod_ready`` and ``tile_valid`` low from the
       fourth ``clk`` edge after ``rst_n`` falls.
     - ``+test=resets``, ``+test=random_start`` and ``+test=random`` pass
       in CI at badd8f9.
   * - DR-11
     - The insertion delay of the new tree was derived at 150 to 170 ps to a
       slice clock pin and 450 to 470 ps at the registers. Global routing
       buffers every clock wire longer than 50 um, so the 151 um branches get
       three buffers, the ICGx4 takes about 58 ps, and a late top group
       delays the west and east branches by six or seven stages. The
       realistic figure is about 380 to 430 ps at the slice pins and 680 to
       730 ps at the registers after routing. The port paths' derate loss
       falls from about 90 to about 68 ps at SS, not by half.
     - medium
     - The derivation in Clock tree is stated from the measured stages, and
       the run record gives each group's arrival before and after, on
       placement estimates and on the routed extraction.
     - The clock-tree stage report and the fix stage's group arrivals of
       top-route-8.
     - On top-route-8's extraction at SS the slice clock pins are at 462.7
       ps and the groups at 737.7 to 788.7 ps (top-route-5: 601.1 and 900.7
       ps), with ten branch stages added for a late group at global
       routing; top-route-9 keeps the groups at 600 to 608 ps on global
       routing (*Top clock tree at the middle of the south edge*).
   * - DR-12
     - Port skew stays over 50 ps after the move. The south strip's ungated
       registers hung on one head and one tree across the 600 um strip, and
       its far skid registers were clocked about 60 ps after that group's
       mean at SS, where each 140 um P1 group spread about 23 ps.
     - high
     - The south strip's ungated registers form one group under each slice,
       each with its own head at the middle of its registers, padded to the
       common target like every other group.
     - Sign-off ``clocks`` (port skew) at every corner on the routed top.
     - top-signoff-8 passes ``clocks``: port skew 45.0 ps at SS, 38.3 ps
       at TT and 36.0 ps at FF, 0 of 2,911 port registers over
       (top-signoff-7: 92.5, 67.9 and 52.3 ps).
   * - DR-13
     - Delay stages shrink to about 0.57 of their SS delay at FF, and the
       slice's own tree to about 0.66, so at FF the P1 registers are clocked
       about 28 ps ahead of their slice's registers, and slice 0's issue port
       about 42 ps early with the branch mismatch.
     - low
     - None in the tree. Hold repair at global routing covers the paths from
       P1 into the slices at FF, and the port budgets are measured at every
       corner.
     - Sign-off ``slack`` (hold at FF) and ``clocks`` at FF.
     - top-signoff-8: hold +11.4 ps at FF and +23.7 ps at SS, and the
       slices' issue ports within the port skew above. Flat timing reads
       hold -5.5 ps at FF into a skid register, outside the slices.
   * - DR-14
     - The ``clk`` pin now sits on the edge that the multiplier array abuts,
       among the product pins, and the interface names no source for it.
     - medium
     - The interface states that ``clk`` reaches the pin from the array's
       side of the south edge, from the clock branch that clocks the array's
       product registers, so that the input delay of the product port and
       the block's capture share most of their clock path.
     - Integration notes, Clocks and resets.
     - Stated in the interface.
   * - DR-15
     - Text around the tree still assumed the old trunk: the timing budgets
       cited a 290 ps lead of the slice gates, Idle control named the
       ICGx1 that the flow replaces by an ICGx4, and the interface put the
       APB reset on the east edge.
     - low
     - The budgets take the lead of the built tree, the gate cell is named as
       built, and the interface names the pins of each edge.
     - The documents.
     - Corrected with the change.
   * - DR-16
     - The cycle of the bias add was not stated. A stage of its own after the
       column stage moves the result strobe to i+8, past the eight-cycle
       issue history, so STATUS.IDLE reads 1 with four tiles still to come
       and a configuration write is accepted with tiles in flight. A fifth
       operand in the column stage's last cycle lengthens a path that has
       14 ps to spare at SS on slice-7c.
     - high
     - The bias is folded into the column stage's one-cycle-ahead registers
       (r0 + r1 + b, r1 - r2 + b and r1 + r2 + b), so the last cycle keeps at
       most four operands and the strobe stays in i+7. ReLU is applied by M1
       in the top, on the path from the slices that has more than half a
       cycle.
     - ``+test=idle`` in the final revision with HOLDOFF 0 and a single pass
       after idle, STATUS read in every cycle to the last tile; sign-off
       ``slack`` on the final slice.
     - ``+test=idle`` with ``WACC_FINAL`` passes at the final revision's
       first bench, with a BIAS write swept across the last tiles of a single
       slot. Sign-off's ``slack`` passes on the final slice
       in make-signoff-final-1 (setup +12.3 ps at SS, hold +13.9 ps at FF).
   * - DR-17
     - BIAS is read-write but the configuration port had no read path. A copy
       of the 64 biases in the top was measured at 4,489 cells.
     - medium
     - The slice returns the registered bias of the addressed channel on 16
       output pins, from a select of its own.
     - ``+test=apb`` (BIAS read back after random data and strobes) and BIAS
       reads during streams in ``+test=random``.
     - ``+test=apb``, ``+test=backpressure`` and ``+test=random`` with
       ``WACC_FINAL`` pass, BIAS read back after random data and strobes and
       during streams.
   * - DR-18
     - The port did not fit the slice's north edge, which has about 22 free
       pin positions against 23 to 40 pins.
     - medium
     - The port's 37 pins go on the south edge, which has about 348 free
       positions, registered in the slice's south-strip column at the top and
       within 20 um of the pins in the slice.
     - The floorplan check on the final slice and the outline and pin
       comparison between the revisions.
     - The pins are placed by the slice floorplan in a span on the south
       edge. The final slice has not been laid out.
   * - DR-19
     - If a bias write were judged when the slice acknowledges, a beat
       offered in the next cycle makes the write end with PSLVERR after the
       bias has already changed.
     - medium
     - A BIAS write is judged in the cycle in which it is served, a refused
       write is never sent, and an accepted one is acknowledged after the
       slice has loaded, in A+3.
     - ``+test=apb`` with a BIAS write swept across a wake-up, and
       ``+test=resets`` with each reset in each cycle of the BIAS handshake.
     - ``+test=apb`` (a BIAS write swept from -24 to +64 cycles across a
       wake-up) and ``+test=resets`` (each reset in each cycle of a BIAS
       write) pass with ``WACC_FINAL``.
   * - DR-20
     - Overflow of the bias add was not stated. Element 0x7FFF_FFF0 with bias
       +32 and ReLU on gives 0 if the add wraps and 0x7FFF_FFFF if it
       saturates.
     - medium
     - The bias is sign-extended and added modulo 2^32, and ReLU replaces
       every element whose bit 31 is 1 after the add by 0.
     - A directed run with elements built by accumulation at the 32-bit
       limits, biases of +32, -16 and 0, ReLU on and off, against the model.
     - ``+test=final`` with ``WACC_FINAL`` passes, with elements built to
       0x7FFF_FFF0, 0x8000_0005, 0x8000_0000 and 0x7FFF_FFFF.
   * - DR-21
     - The growth was understated at 8%. The bias add inside the column stage
       measured 15.7% more slice cells (52.0% starting utilization), a
       separate stage 25.3% (53.4%), and the plan did not say at which stage
       the 54% applies.
     - low
     - The 54% is the starting utilization at the floorplan, as the base's
       50%, and the sizes are restated from the final revision's synthesis.
     - The final revision's first synthesis, and the floorplan check on the
       final slice.
     - First synthesis: 25,163 slice cells (+15.9%) and 3,504.8 um² of cell
       area, 51.9% starting utilization by the Floorplan method. The
       floorplan check has not run on the final slice.
   * - DR-22
     - The outline and pin comparison fails by construction on the slice,
       whose configuration pins are new, and at the top alone it never looks
       at the slice outline.
     - low
     - The comparison takes the block's die and every block pin at the top,
       and at the slice the die and every base pin, with the configuration
       pins as the only additions.
     - The comparison, with a bad input in which one base slice pin moved.
     - The comparison accepts ``bias_*`` as added pins at the slice and
       still fails on the moved-pin case (``make check-cases``). It has not
       run between two finished revisions.
