`timescale 1ns / 1ps

module wacc_tb;
  import wacc_pkg::*;
  import wacc_model_pkg::*;

`ifdef WACC_FINAL
  localparam int CHANNELS = wacc_model_pkg::CHANNELS;
  localparam bit [31:0] ID_VALUE = 32'h5741_4302;
  localparam bit [31:0] CTRL_WRITABLE = 32'h0000_ff03;
`else
  localparam bit [31:0] ID_VALUE = 32'h5741_4301;
  localparam bit [31:0] CTRL_WRITABLE = 32'h0000_ff01;
`endif
  localparam bit [31:0] CTRL_RESET = 32'h0000_1001;
  localparam bit [31:0] GROUP_WRITABLE = 32'h0000_ffff;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_GROUP = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00c;
  localparam bit [11:0] ADDR_TILES = 12'h010;
  localparam bit [11:0] ADDR_BIAS = 12'h100;
  localparam bit [11:0] ADDR_BIAS_END = 12'h1fc;

  localparam int CORE_RESET_CLK = 32;
  localparam int CORE_RESET_PCLK = 4;
  localparam int BRIDGE_RESET_PCLK = 4;
  localparam int APB_TIMEOUT = 64;
  localparam int APB_ANSWER = 16;
  localparam int LOCKUP_CYCLES = 3000;
  localparam int DRAIN_CYCLES = 8000;
  localparam int HELD_TILE_LIMIT = TILE_BUFFER_DEPTH + 4;
  localparam real PCLK_PERIOD = 10.03;
  localparam real WATCHDOG = 300000.0;

  typedef enum int {
    READY_LOW,
    READY_ALWAYS,
    READY_RANDOM
  } ready_mode_t;

  typedef struct {
    beat_data_t data;
    int         slot;
    int         row_pair;
    bit         first;
    bit         last;
    int         gap;
  } beat_t;

  // variables that the bench class writes are public, so that Verilator keeps every store to them:
  // its dead-store pass does not see the reads made inside other class methods.

  // ports
  logic                       clk;
  logic                       rst_n /*verilator public_flat_rw*/;
  logic                       pclk;
  logic                       presetn /*verilator public_flat_rw*/;
  logic                       scan_en /*verilator public_flat_rw*/;
  logic                       test_mode /*verilator public_flat_rw*/;
  logic [20:0]                scan_in;
  logic [20:0]                scan_out;
  logic                       prod_valid;
  logic                       prod_ready;
  logic [PROD_DATA_WIDTH-1:0] prod_data;
  logic [SLOT_WIDTH-1:0]      prod_slot;
  logic [1:0]                 prod_row_pair;
  logic                       prod_first;
  logic                       prod_last;
  logic                       tile_valid;
  logic                       tile_ready /*verilator public_flat_rw*/;
  logic [TILE_WIDTH-1:0]      tile_data;
  logic                       tile_group_end;
  logic                       apb_psel /*verilator public_flat_rw*/;
  logic                       apb_penable /*verilator public_flat_rw*/;
  logic                       apb_pwrite /*verilator public_flat_rw*/;
  logic [11:0]                apb_paddr /*verilator public_flat_rw*/;
  logic [31:0]                apb_pwdata /*verilator public_flat_rw*/;
  logic [3:0]                 apb_pstrb /*verilator public_flat_rw*/;
  logic [2:0]                 apb_pprot /*verilator public_flat_rw*/;
  logic [31:0]                apb_prdata;
  logic                       apb_pready;
  logic                       apb_pslverr;

  wacc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .prod_valid     (prod_valid),
    .prod_ready     (prod_ready),
    .prod_data      (prod_data),
    .prod_slot      (prod_slot),
    .prod_row_pair  (prod_row_pair),
    .prod_first     (prod_first),
    .prod_last      (prod_last),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_data      (tile_data),
    .tile_group_end (tile_group_end),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // run control
  string       test_name;
  int          seed /*verilator public_flat_rw*/;
  real         clk_period;
  bit          clk_running /*verilator public_flat_rw*/;
  longint      cycle;
  bit          checking;
  bit          trace /*verilator public_flat_rw*/;
  bit          tile_stream;
`ifdef WACC_FINAL
  bit          final_stimulus;
`endif
  wacc_model   model;

  // product side
  beat_t       beat_queue[$];
  bit          beat_taken;
  bit          abandon_beat /*verilator public_flat_rw*/;
  int          beats_accepted;
  bit          record_accepts /*verilator public_flat_rw*/;
  longint      accept_cycle[$];
  bit          slot_accumulating [SLOT_COUNT];

  // tile side
  ready_mode_t ready_mode /*verilator public_flat_rw*/;
  int          ready_percent /*verilator public_flat_rw*/;
  int          tiles_received;
  bit          held_valid;
  tile_t       held_data;
  bit          held_end;
  int          stall_cycles;

  // core reset as its synchronizer sees it
  int          rst_low_edges;
  int          rst_high_edges;
  bit          core_quiet;
  int          core_resets;
  bit          wake_offered;
  bit          wake_taken;
  int          wake_checks;
  real         last_clk_rise;

  // APB side
  int          rst_low_pclk;
  int          presetn_low_pclk;
  int          presetn_high_pclk;
  bit          bridge_quiet;
  bit          apb_done /*verilator public_flat_rw*/;
  bit [31:0]   apb_rdata_seen;
  bit          apb_error_seen;
  bit          apb_abandon /*verilator public_flat_rw*/;
  bit          apb_reset_near /*verilator public_flat_rw*/;
  bit          busy_throughout /*verilator public_flat_rw*/;
  bit          access_busy;
  int          pclk_since_reset;
  bit [31:0]   ctrl_shadow /*verilator public_flat_rw*/;

  function automatic void fail(string message);
    $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // clocks
  task automatic run_clk();
    forever begin
      #(clk_period / 2.0);
      if (clk_running || clk)
        clk = !clk;
    end
  endtask

  // pclk starts at a seed-dependent phase that never meets a clk edge, and drifts by 30 ps a cycle
  task automatic run_pclk();
    #(real'(1 + 5 * ((seed * 7919) % 997)) / 1000.0);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = !pclk;
    end
  endtask

  task automatic watchdog();
    #(WATCHDOG);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG));
  endtask

  // core reset takes effect: model, counters and configuration shadows start again
  function automatic void flush_core();
    model.reset();
    tiles_received = 0;
    ctrl_shadow = CTRL_RESET;
    held_valid = 0;
    for (int s = 0; s < SLOT_COUNT; s++)
      slot_accumulating[s] = 0;
    core_resets++;
  endfunction

  // clk monitor: handshakes, scoreboard and port rules
  always @(posedge clk) begin
    string message;
    cycle++;
    last_clk_rise = $realtime;

    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
      if (rst_low_edges == 4)
        core_quiet = 1;
    end else begin
      rst_low_edges = 0;
      rst_high_edges++;
      if (rst_high_edges == 1 && core_quiet) begin
        wake_offered = 1;
        wake_taken = 0;
      end
      if (rst_high_edges > 3 && core_quiet) begin
        core_quiet = 0;
        checking = 1;
      end
    end

    if (core_quiet && prod_ready)
      fail("prod_ready high while the logic behind the product port is in reset");

    // a beat offered through the release is taken by the sixth edge after rst_n rises
    if (rst_n && rst_high_edges >= 4 && rst_high_edges <= 6 && wake_offered) begin
      if (!prod_valid)
        wake_offered = 0;
      if (prod_valid && prod_ready)
        wake_taken = 1;
      if (rst_high_edges == 6 && wake_offered && !wake_taken)
        fail("a beat offered since rst_n rose was not taken by the sixth rising clk edge");
      if (rst_high_edges == 6 && wake_offered)
        wake_checks++;
    end
    if (core_quiet && tile_valid)
      fail("tile_valid high while the logic behind the tile port is in reset");

    if (prod_valid && prod_ready) begin
      beat_taken = 1;
      beats_accepted++;
      if (record_accepts)
        accept_cycle.push_back(cycle);
      void'(model.push_beat(prod_data, int'(prod_slot), int'(prod_row_pair), prod_first, prod_last));
      if (trace)
        $display("%0d beat slot %0d row pair %0d first %0b last %0b", cycle, prod_slot, prod_row_pair, prod_first,
                 prod_last);
    end
    if (trace && tile_valid && tile_ready)
      $display("%0d tile group_end %0b, %0d expected", cycle, tile_group_end,
               model.expected.size());

    if (checking && !core_quiet) begin
      if (tile_valid && model.expected.size() == 0)
        fail("tile_valid high while no tile is expected");
      if (held_valid && rst_n) begin
        if (!tile_valid)
          fail("tile_valid fell while tile_ready was low");
        else if (tile_data != held_data || tile_group_end != held_end)
          fail("tile_data or tile_group_end changed while tile_ready was low");
      end
      if (tile_valid && tile_ready) begin
        message = model.check_tile(tile_data, tile_group_end);
        if (message != "")
          fail(message);
        if (tile_stream)
          $display("TILE %0d %0b %h", tiles_received, tile_group_end, tile_data);
        tiles_received++;
      end
      if (model.expected.size() > HELD_TILE_LIMIT)
        fail($sformatf("%0d tiles outstanding, more than the tile buffer and output queue can hold",
                       model.expected.size()));
    end
    held_valid = checking && tile_valid && !tile_ready;
    held_data = tile_data;
    held_end = tile_group_end;

    // lock-up: work pending, the tile port open, and nothing moves
    if ((prod_valid && prod_ready) || (tile_valid && tile_ready) || !rst_n || core_quiet || !checking
        || ready_mode == READY_LOW || (!prod_valid && beat_queue.size() == 0 && model.expected.size() == 0)) begin
      stall_cycles = 0;
    end else begin
      stall_cycles++;
      if (stall_cycles > LOCKUP_CYCLES)
        fail($sformatf("lock-up: no transfer for %0d cycles with %0d beats and %0d tiles outstanding",
                       LOCKUP_CYCLES, beat_queue.size() + int'(prod_valid), model.expected.size()));
    end

    // a beat just taken sits in the skid, and the model's outstanding tiles or open sequence are in the
    // block, so in none of these cycles can the block be idle
    if (!(prod_valid && prod_ready) && model.expected.size() == 0 && !model.open)
      busy_throughout = 0;

    if (rst_low_edges == 4)
      flush_core();
  end

  // the port outputs come from registers, so they change only at a rising clk edge
  always @(prod_ready or tile_valid or tile_data or tile_group_end)
    if ($realtime > 1.0 && checking && $realtime != last_clk_rise)
      fail("prod_ready or a tile output changed between rising clk edges");

  // product driver and tile_ready, away from the sampling edge
  always @(negedge clk) begin
    beat_t beat;
    if (beat_taken) begin
      prod_valid = 0;
      beat_taken = 0;
    end
    if (abandon_beat) begin
      prod_valid = 0;
      abandon_beat = 0;
    end
    if (!prod_valid && beat_queue.size() > 0) begin
      if (beat_queue[0].gap > 0) begin
        beat_queue[0].gap--;
      end else begin
        beat = beat_queue.pop_front();
        prod_data = beat.data;
        prod_slot = SLOT_WIDTH'(beat.slot);
        prod_row_pair = 2'(beat.row_pair);
        prod_first = beat.first;
        prod_last = beat.last;
        prod_valid = 1;
      end
    end
    case (ready_mode)
      READY_LOW: tile_ready = 0;
      READY_ALWAYS: tile_ready = 1;
      default: tile_ready = ($urandom_range(99) < ready_percent);
    endcase
  end

  // the APB bus is shared, so its other signals move while the block is not selected
  always @(negedge pclk)
    if (!apb_psel) begin
      apb_pwrite = 1'($urandom_range(1));
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
      apb_pstrb = 4'($urandom);
      apb_pprot = 3'($urandom);
    end

  // pclk monitor: access completion and the bridge rules under reset
  always @(posedge pclk) begin
    if (!rst_n)
      rst_low_pclk++;
    else
      rst_low_pclk = 0;
    if (!rst_n || !presetn) begin
      pclk_since_reset = 0;
      apb_reset_near = 1;
    end else begin
      pclk_since_reset++;
    end
    if (!presetn) begin
      presetn_low_pclk++;
      presetn_high_pclk = 0;
      if (presetn_low_pclk == 4)
        bridge_quiet = 1;
    end else begin
      presetn_low_pclk = 0;
      presetn_high_pclk++;
      if (presetn_high_pclk > 2)
        bridge_quiet = 0;
    end

    if (apb_psel && apb_penable) begin
      if (apb_pready && bridge_quiet)
        fail("APB access completed while the bridge is in reset");
      if (checking && rst_low_pclk >= 4 && presetn_high_pclk >= 5
          && (!apb_pready || !apb_pslverr || apb_prdata != 0))
        fail($sformatf("APB access during core reset answered pready %0b pslverr %0b prdata %08h, expected 1 1 0",
                       apb_pready, apb_pslverr, apb_prdata));
      if (checking && apb_pready && (apb_pslverr || apb_pwrite) && apb_prdata != 0)
        fail($sformatf("prdata %08h on a %0s", apb_prdata, apb_pslverr ? "PSLVERR response" : "write"));
      if (apb_pready && !bridge_quiet) begin
        apb_done = 1;
        apb_rdata_seen = apb_prdata;
        apb_error_seen = apb_pslverr;
      end
    end
  end

  // helpers and tests live in a class, so that Verilator keeps them as methods instead of inlining
  // every call into the test coroutine.
  class wacc_bench;

    // waits

    task wait_clk(int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    task wait_sent(int limit = DRAIN_CYCLES);
      int n;
      n = 0;
      while (beat_queue.size() != 0 || prod_valid) begin
        @(negedge clk);
        n++;
        if (n > limit)
          fail($sformatf("%0d beats still unsent after %0d cycles", beat_queue.size() + int'(prod_valid), limit));
      end
    endtask

    task wait_drained(int limit = DRAIN_CYCLES);
      int n;
      n = 0;
      while (beat_queue.size() != 0 || prod_valid || model.expected.size() != 0) begin
        @(negedge clk);
        n++;
        if (n > limit)
          fail($sformatf("after %0d cycles %0d beats still unsent and %0d tiles still expected (prod_ready %0b, tile_valid %0b, tile_ready %0b)",
                         limit, beat_queue.size() + int'(prod_valid), model.expected.size(), prod_ready, tile_valid,
                         tile_ready));
      end
    endtask

    // traffic

    // products over all 24 bits, or within +-product_range when that is set
    int product_range;

    function beat_data_t random_data();
      beat_data_t data;
      if (product_range > 0) begin
        for (int j = 0; j < PROD_DATA_WIDTH / PRODUCT_WIDTH; j++)
          data[PRODUCT_WIDTH * j +: PRODUCT_WIDTH] = PRODUCT_WIDTH'(int'($urandom_range(2 * product_range)) - product_range);
        return data;
      end
      for (int w = 0; w < PROD_DATA_WIDTH / 32; w++)
        data[32 * w +: 32] = $urandom;
      return data;
    endfunction

    function void queue_beat(int slot, int row_pair, bit first, bit last, int gap = 0);
      beat_t beat;
      beat.data = random_data();
      beat.slot = slot % SLOT_COUNT;
      beat.row_pair = row_pair;
      beat.first = first;
      beat.last = last;
      beat.gap = gap;
      beat_queue.push_back(beat);
    endfunction

    function int random_gap(int percent, int longest);
      if (percent > 0 && $urandom_range(99) < percent)
        return $urandom_range(longest, 1);
      return 0;
    endfunction

    function void queue_slot(int slot, bit first, bit last, int gap_percent = 0, int longest_gap = 1);
      for (int p = 0; p < 3; p++)
        queue_beat(slot, p, first, last, random_gap(gap_percent, longest_gap));
      if (first && !last)
        slot_accumulating[slot % SLOT_COUNT] = 1;
      if (last && !first)
        slot_accumulating[slot % SLOT_COUNT] = 0;
    endfunction

    function void queue_pass(int start, int count, bit first, bit last, int gap_percent = 0,
                             int longest_gap = 1);
      for (int s = 0; s < count; s++)
        queue_slot(start + s, first, last, gap_percent, longest_gap);
    endfunction

    function void queue_layer(int start, int count, int channels, int gap_percent = 0);
      for (int c = 0; c < channels; c++)
        queue_pass(start, count, c == 0, c == channels - 1, gap_percent);
    endfunction

    // one broken pass: the error kinds of the sequence rules, on a random beat
    function void queue_broken_slot(int slot, bit first, bit last, int gap_percent);
      int kind;
      int victim;
      int other;
      beat_t beat;
      kind = $urandom_range(6);
      victim = $urandom_range(2, 1);
      other = (slot + $urandom_range(SLOT_COUNT - 1, 1)) % SLOT_COUNT;
      for (int p = 0; p < 3; p++) begin
        queue_beat(slot, p, first, last, random_gap(gap_percent, 2));
        if (p != victim)
          continue;
        case (kind)
          0: beat_queue[beat_queue.size() - 1].row_pair = 3;
          1: beat_queue[beat_queue.size() - 1].first = !first;
          2: beat_queue[beat_queue.size() - 1].last = !last;
          3: beat_queue[beat_queue.size() - 1].slot = other;
          4: void'(beat_queue.pop_back());
          5: begin
            beat = beat_queue[beat_queue.size() - 1];
            beat.data = random_data();
            beat_queue.push_back(beat);
          end
          default: queue_beat(slot, 0, first, last);
        endcase
      end
      slot_accumulating[slot] = 0;
      slot_accumulating[other] = 0;
    endfunction

    // random passes over slots low to high: a first or standalone pass where no sum is open, else a
    // middle or last pass, so a slot comes back at every distance.
    function void queue_random_passes(int passes, int low, int high, int gap_percent, int longest_gap,
                                      int error_percent = 0);
      int slot;
      int choice;
      for (int n = 0; n < passes; n++) begin
        slot = $urandom_range(high, low);
        choice = $urandom_range(99);
        if (error_percent > 0 && $urandom_range(99) < error_percent) begin
          queue_broken_slot(slot, choice < 50, choice >= 30, gap_percent);
          continue;
        end
        if (!slot_accumulating[slot])
          queue_slot(slot, 1, choice < 25, gap_percent, longest_gap);
        else
          queue_slot(slot, 0, choice < 35, gap_percent, longest_gap);
      end
    endfunction

    // a beat with random tags, for reset windows and random starts
    function void queue_junk(int count, int gap_percent = 0);
      for (int n = 0; n < count; n++)
        queue_beat($urandom_range(SLOT_COUNT - 1), $urandom_range(3), $urandom_range(1), $urandom_range(1),
                   random_gap(gap_percent, 3));
    endfunction

    // APB master

    // one access from the current falling pclk edge, returning at the falling edge after it ends. A
    // bridge reset that drops the access returns dropped; in a random start a silent bridge is not judged.
    task apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                      input bit [3:0] strobe, output bit [31:0] rdata, output bit error,
                      output bit dropped, input bit judge = 1);
      int waits;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? wdata : $urandom;
      apb_pstrb = write ? strobe : 4'b0000;
      apb_pprot = 3'($urandom_range(7));
      busy_throughout = 1;
      rdata = '0;
      error = 0;
      dropped = 0;
      @(negedge pclk);
      apb_penable = 1;
      apb_done = 0;
      apb_reset_near = pclk_since_reset < 6;
      waits = 0;
      while (!apb_done) begin
        @(negedge pclk);
        if (apb_done)
          break;
        if (apb_abandon) begin
          dropped = 1;
          break;
        end
        waits++;
        if (judge && waits > APB_ANSWER && !apb_reset_near)
          fail($sformatf("APB %s of %03h not answered within %0d pclk cycles with both resets high",
                         write ? "write" : "read", address, APB_ANSWER));
        if (waits > APB_TIMEOUT) begin
          if (judge)
            fail($sformatf("APB %s of %03h not answered within %0d pclk cycles", write ? "write" : "read",
                           address, APB_TIMEOUT));
          dropped = 1;
          break;
        end
      end
      rdata = apb_rdata_seen;
      error = apb_error_seen;
`ifdef WACC_FINAL
      // the slice's round trip must fit in the wait states of every other access
      if (judge && checking && !dropped && !apb_reset_near && is_bias(address) && waits > 4)
        fail($sformatf("BIAS %s of %03h took %0d wait states, more than four", write ? "write" : "read", address, waits));
`endif
      if (trace)
        $display("%0d APB %s %03h data %08h strobe %04b: prdata %08h pslverr %0b%0s", cycle,
                 write ? "write" : "read", address, wdata, strobe, rdata, error, dropped ? " dropped" : "");

      // served while the block was busy in every cycle of the access
      access_busy = busy_throughout;
      if (judge && checking && !dropped && !error && busy_throughout) begin
        if (!write && address == ADDR_STATUS && rdata[0])
          fail($sformatf("STATUS.IDLE read 1 while the block was busy (%0d tiles outstanding%0s)",
                         model.expected.size(), model.open ? ", a sequence open" : ""));
        if (write && is_configuration(address))
          fail($sformatf("configuration write to %03h accepted while the block was busy (%0d tiles outstanding%0s)",
                         address, model.expected.size(), model.open ? ", a sequence open" : ""));
      end
      apb_psel = 0;
      apb_penable = 0;
    endtask

    task apb_read(input bit [11:0] address, output bit [31:0] data, output bit error);
      bit dropped;
      @(negedge pclk);
      apb_transfer(0, address, '0, 4'b0000, data, error, dropped);
    endtask

    task apb_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                   output bit error);
      bit [31:0] unused;
      bit dropped;
      @(negedge pclk);
      apb_transfer(1, address, data, strobe, unused, error, dropped);
    endtask

    task read_register(input bit [11:0] address, output bit [31:0] data);
      bit error;
      apb_read(address, data, error);
      if (error)
        fail($sformatf("read of register %03h ended with PSLVERR", address));
    endtask

    task expect_register(bit [11:0] address, bit [31:0] value, bit [31:0] mask = '1);
      bit [31:0] data;
      read_register(address, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
    endtask

    function bit [31:0] merge_lanes(bit [31:0] old, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] result;
      result = old;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          result[8 * b +: 8] = data[8 * b +: 8];
      return result;
    endfunction

    // the effect of a write that ended without PSLVERR
    function void apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      case (address)
        ADDR_CTRL: begin
          ctrl_shadow = merge_lanes(ctrl_shadow, data, strobe) & CTRL_WRITABLE;
          model.relu = ctrl_shadow[1];
        end
        ADDR_GROUP: model.set_group(merge_lanes(model.group_slots, data, strobe) & GROUP_WRITABLE);
        ADDR_STATUS: if (strobe[2] && data[16]) model.sequence_error = 0;
        default: begin
`ifdef WACC_FINAL
          if (is_bias(address))
            model.bias[address[7:6]][address[5:2]] =
              16'(merge_lanes(32'(model.bias[address[7:6]][address[5:2]]), data, strobe));
`endif
        end
      endcase
    endfunction

    function bit is_bias(bit [11:0] address);
`ifdef WACC_FINAL
      return address >= ADDR_BIAS && address <= ADDR_BIAS_END && address[1:0] == 0;
`else
      return 0;
`endif
    endfunction

    function bit is_configuration(bit [11:0] address);
      return address == ADDR_CTRL || address == ADDR_GROUP || is_bias(address);
    endfunction

    // outcome 0: must succeed, 1: must end with PSLVERR, 2: either
    task write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'b1111, int outcome = 0);
      bit error;
      apb_write(address, data, strobe, error);
      if (outcome == 0 && error)
        fail($sformatf("write of %08h to %03h ended with PSLVERR", data, address));
      if (outcome == 1 && !error)
        fail($sformatf("write of %08h to %03h was accepted, expected PSLVERR", data, address));
      if (!error)
        apply_write(address, data, strobe);
    endtask

    task set_group(int value);
      write_register(ADDR_GROUP, value);
    endtask

    task set_ctrl(bit gate_enable, int holdoff);
      write_register(ADDR_CTRL, {16'h0, 8'(holdoff), 7'h0, gate_enable});
    endtask

    task expect_configuration();
      expect_register(ADDR_CTRL, ctrl_shadow);
      expect_register(ADDR_GROUP, model.group_slots);
    endtask

`ifdef WACC_FINAL
    // biases

    function bit [11:0] bias_address(int slice, int channel);
      return ADDR_BIAS + 12'(64 * slice + 4 * channel);
    endfunction

    // bits 31:16 of the data are random, since the register has no field there
    task write_bias(int slice, int channel, bit [15:0] value, bit [3:0] strobe = 4'b0011, int outcome = 0);
      write_register(bias_address(slice, channel), {16'($urandom), value}, strobe, outcome);
    endtask

    task expect_bias(int slice, int channel);
      expect_register(bias_address(slice, channel), 32'(model.bias[slice][channel]));
    endtask

    task expect_biases();
      for (int k = 0; k < SLICES; k++)
        for (int c = 0; c < CHANNELS; c++)
          expect_bias(k, c);
    endtask

    task set_relu(bit enable);
      write_register(ADDR_CTRL, {ctrl_shadow[31:2], enable, ctrl_shadow[0]});
    endtask

    task random_biases(int writes);
      for (int n = 0; n < writes; n++)
        write_bias($urandom_range(SLICES - 1), $urandom_range(CHANNELS - 1), 16'($urandom), 4'($urandom));
      set_relu($urandom_range(1));
    endtask

    // a slot of the given channel, with the next five slots
    function int slots_around(int channel);
      return (16 * $urandom_range(SLOT_COUNT / 16 - 1) + channel - $urandom_range(5) + SLOT_COUNT) % SLOT_COUNT;
    endfunction
`endif

    // with nothing in flight: STATUS and TILES against the model and the count
    task expect_quiet_state();
      bit [31:0] status;
      read_register(ADDR_STATUS, status);
      if (status[0] != !model.open || status[15:8] != 0 || status[16] != model.sequence_error
          || status[7:1] != 0 || status[31:17] != 0)
        fail($sformatf("STATUS reads %08h, expected IDLE %0b LEVEL 0 SEQ_ERR %0b", status, !model.open,
                       model.sequence_error));
      expect_register(ADDR_TILES, tiles_received);
    endtask

    // after a long stall every held tile has settled: two in the output queue, the rest in the buffer
    task expect_stalled_level();
      bit [31:0] status;
      int held;
      held = model.expected.size();
      read_register(ADDR_STATUS, status);
      if (status[0] || int'(status[15:8]) != held - 2)
        fail($sformatf("STATUS reads %08h with %0d tiles held, expected IDLE 0 and LEVEL %0d", status, held,
                       held - 2));
    endtask

    // every tile-buffer credit must be back: with tile_ready low, 32 slots (128 tiles) are issued and a
    // 33rd slot's row pair 0 is held, leaving at most two more beats in the skid.
    task check_credits();
      int count;
      int taken;
      wait_drained();
      ready_mode = READY_LOW;
      count = beats_accepted;
      queue_pass($urandom_range(SLOT_COUNT - 1), 33, 1, 1);
      wait_clk(500);
      taken = beats_accepted - count;
      if (taken < 96 || taken > 98)
        fail($sformatf("with tile_ready low %0d of 99 beats were taken, expected 96 to 98: tile-buffer credits lost or gained",
                       taken));
      expect_stalled_level();
      ready_mode = READY_ALWAYS;
      wait_drained();
    endtask

    // a standalone slot after an idle period, with the tile port ready: the cycles from its row pair 0
    // transfer to its row pair 2 transfer and to its first tile
    task time_wake_up(input int slot, input int idle_cycles, output int row_pair_2, output int first_tile);
      int n;
      wait_drained();
      wait_clk(idle_cycles);
      record_accepts = 1;
      accept_cycle.delete();
      queue_slot(slot, 1, 1);

      n = 0;
      while (!tile_valid) begin
        @(negedge clk);
        n++;
        if (n > 100)
          fail($sformatf("no tile offered %0d cycles after a standalone slot woke the block", n));
      end
      if (accept_cycle.size() != 3)
        fail($sformatf("%0d beats of a standalone slot taken before its first tile, expected 3", accept_cycle.size()));
      row_pair_2 = int'(accept_cycle[2] - accept_cycle[0]);
      first_tile = int'(cycle - accept_cycle[0]);
      record_accepts = 0;
      wait_drained();
    endtask

    // resets

    // rst_n low for 32 clk and 4 pclk rising edges, then high at a falling clk edge
    task core_reset(int extra = 0, bit keep_valid = 1);
      @(negedge clk);
      beat_queue.delete();
      if (keep_valid)
        queue_junk(4);
      rst_n = 0;
      fork
        repeat (CORE_RESET_CLK + extra) @(posedge clk);
        repeat (CORE_RESET_PCLK) @(posedge pclk);
      join
      @(negedge clk);
      rst_n = 1;
      beat_queue.delete();
      abandon_beat = 1;
    endtask

    // presetn low for 4 pclk rising edges; the master drops its access unless told to hold it
    task bridge_reset(bit drop_access = 1, int extra = 0);
      @(negedge pclk);
      presetn = 0;
      if (drop_access)
        apb_abandon = 1;
      repeat (BRIDGE_RESET_PCLK + extra) @(posedge pclk);
      @(negedge pclk);
      presetn = 1;
      apb_abandon = 0;
    endtask

    // both resets at their minimum lengths; order 0 releases together, 1 rst_n first, 2 presetn first
    task both_resets(int order);
      @(negedge clk);
      beat_queue.delete();
      queue_junk(4);
      rst_n = 0;
      presetn = 0;
      apb_abandon = 1;
      fork
        repeat (CORE_RESET_CLK) @(posedge clk);
        repeat (CORE_RESET_PCLK) @(posedge pclk);
      join
      if (order == 2) begin
        @(negedge pclk);
        presetn = 1;
        apb_abandon = 0;
        wait_clk($urandom_range(40, 1));
      end
      @(negedge clk);
      rst_n = 1;
      beat_queue.delete();
      abandon_beat = 1;
      if (order == 1)
        wait_clk($urandom_range(40, 1));
      if (order != 2) begin
        @(negedge pclk);
        presetn = 1;
        apb_abandon = 0;
      end
    endtask

    // the first cycle after a reset: a product beat is already offered, and an APB read starts at once
    task access_after_core_reset(int start);
      bit [31:0] data;
      bit error;
      bit dropped;
      queue_pass(start, 2, 1, 1);
      @(negedge pclk);
`ifdef WACC_FINAL
      // a BIAS read instead in the final revision, which must find the bias reset
      if (final_stimulus && $urandom_range(1)) begin
        apb_transfer(0, ADDR_BIAS + 12'(4 * $urandom_range(63)), '0, 4'b0000, data, error, dropped);
        if (data != 0)
          fail($sformatf("BIAS read in the first cycle after rst_n reads %08h, expected its reset value 0", data));
        wait_clk(40);
        return;
      end
`endif
      apb_transfer(0, ADDR_GROUP, '0, 4'b0000, data, error, dropped);
      if (!error && data != 1)
        fail($sformatf("GROUP read in the first cycle after rst_n reads %08h, expected its reset value 1", data));
      if (error && data != 0)
        fail($sformatf("GROUP read in the first cycle after rst_n ended with PSLVERR and prdata %08h", data));
      wait_clk(40);
    endtask

    task expect_defaults();
      if (ctrl_shadow != CTRL_RESET || model.group_slots != 1)
        fail("bench configuration shadow not at its reset values");
      expect_register(ADDR_ID, ID_VALUE);
      expect_register(ADDR_CTRL, CTRL_RESET);
      expect_register(ADDR_GROUP, 1);
    endtask

`ifdef WACC_FINAL
    // Element (3,3) of every tile is built over three input channels to a value at the 32-bit
    // limits. Products s(2^23 - 1) at tile places (3,3) and (4,4) and -s(2^23 - 1) at (3,4) and
    // (4,3) give it 256 s(2^23 - 1), and place (5,5) adds to that element alone. Random products in
    // row and column 0 move the other elements only.
    task bias_limits();
      int sign [6] = '{1, 1, 1, -1, -1, 1};
      int corner [6] = '{32'h0f0, 32'h105, 32'h100, -32'h100, -32'h101, 32'h0ff};
      bit [31:0] element [6] = '{32'h7fff_fff0, 32'h8000_0005, 32'h8000_0000, 32'h8000_0000, 32'h7fff_ffff,
                                 32'h7fff_ffff};
      bit [15:0] paired [6] = '{16'h0020, 16'hfff0, 16'h0000, 16'h0000, 16'h0001, 16'h7fff};
      bit [15:0] extreme [7] = '{16'h7fff, 16'h8000, 16'hffff, 16'h0001, 16'h0020, 16'hfff0, 16'h0000};
      int place_row [5] = '{3, 3, 4, 4, 5};
      int place_column [5] = '{3, 4, 3, 4, 5};
      int place_sign [5] = '{1, -1, -1, 1, 0};
      beat_data_t data [CHANNELS][3][3];
      beat_t beat;
      beat_t final_beats [$];
      bit [15:0] value;
      bit [31:0] got;
      int start;
      int limit_case;
      int total;
      int direction;
      int part [3];
      int place_bit;

      // products of each slot over three input channels
      ready_mode = READY_ALWAYS;
      start = 16 * $urandom_range(SLOT_COUNT / 16 - 1);
      for (int s = 0; s < CHANNELS; s++) begin
        for (int c = 0; c < 3; c++)
          for (int p = 0; p < 3; p++)
            data[s][c][p] = '0;
        for (int k = 0; k < SLICES; k++) begin
          limit_case = (s + k) % 6;
          for (int place = 0; place < 5; place++) begin
            total = place == 4 ? corner[limit_case] : place_sign[place] * sign[limit_case] * 32'h007f_ffff;
            direction = total < 0 ? -1 : 1;
            part[0] = direction * int'($urandom_range(1 << 21));
            part[1] = direction * int'($urandom_range(1 << 21));
            part[2] = total - part[0] - part[1];
            place_bit = k * SLICE_DATA_WIDTH + (6 * (place_row[place] % 2) + place_column[place]) * PRODUCT_WIDTH;
            for (int c = 0; c < 3; c++)
              data[s][c][place_row[place] / 2][place_bit +: PRODUCT_WIDTH] = PRODUCT_WIDTH'(part[c]);
          end
          for (int c = 0; c < 3; c++)
            for (int p = 0; p < 3; p++)
              for (int j = 0; j < PRODUCTS_PER_SLICE; j++)
                if ((p == 0 && j < COLUMNS) || j % COLUMNS == 0)
                  data[s][c][p][k * SLICE_DATA_WIDTH + j * PRODUCT_WIDTH +: PRODUCT_WIDTH] = PRODUCT_WIDTH'($urandom);
        end
      end

      // first and middle passes, and the final pass kept for each setting below
      for (int c = 0; c < 3; c++)
        for (int s = 0; s < CHANNELS; s++)
          for (int p = 0; p < 3; p++) begin
            beat.data = data[s][c][p];
            beat.slot = start + s;
            beat.row_pair = p;
            beat.first = c == 0;
            beat.last = c == 2;
            beat.gap = 0;
            if (c < 2)
              beat_queue.push_back(beat);
            else
              final_beats.push_back(beat);
          end
      wait_drained();

      // the three named pairs first, then biases at the 16-bit limits, each with ReLU off and on
      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < SLICES; k++)
          for (int c = 0; c < CHANNELS; c++) begin
            if (round == 0) begin
              write_bias(k, c, paired[(c + k) % 6]);
            end else begin
              value = extreme[(c + 2 * k + 3) % 7];
              write_bias(k, c, value, 4'b0001);
              write_bias(k, c, ~value, 4'b1100);
              write_bias(k, c, ~value, 4'b0000);
              write_bias(k, c, value, 4'b0010);
            end
          end
        expect_biases();

        for (int relu = 0; relu < 2; relu++) begin
          set_relu(relu);
          ready_mode = READY_LOW;
          foreach (final_beats[n])
            beat_queue.push_back(final_beats[n]);
          wait_sent();
          if (model.expected.size() != SLICES * CHANNELS)
            fail($sformatf("%0d tiles expected from the final pass at the limits", model.expected.size()));
          foreach (model.expected[n]) begin
            got = model.expected[n].data[32 * 15 +: 32];
            limit_case = (model.expected[n].slot % CHANNELS + model.expected[n].slice) % 6;
            if (got != element[limit_case])
              fail($sformatf("bench: element (3,3) of slot %0d slice %0d is %08h before its bias, expected %08h",
                             model.expected[n].slot, model.expected[n].slice, got, element[limit_case]));
          end
          ready_mode = READY_ALWAYS;
          wait_drained();
        end
      end
    endtask
`endif

    // tests

    task test_workload();
      real load_start;
      real load_end;
      real idle_start;
      real accumulate_rate;
      real final_rate;
      real rate;
      int first_beat;
      int last_pass;
      int window [4][2];

`ifdef WACC_FINAL
      // Every bias set and ReLU on, so that the load window exercises the bias add and ReLU. Bit c
      // of channel c is set and bit c + 8 (mod 16) clear, so every bit of the read path sees both values.
      if (final_stimulus) begin
        for (int k = 0; k < SLICES; k++)
          for (int c = 0; c < CHANNELS; c++)
            write_bias(k, c, (16'($urandom) | 16'(1 << c)) & ~16'(1 << ((c + 8) % CHANNELS)));
        set_relu(1);
      end
`endif

      // two layers of several input channels, all slots, upstream always valid, downstream always ready
      ready_mode = READY_ALWAYS;
      record_accepts = 1;
      accept_cycle.delete();
      load_start = $realtime;
      queue_layer(0, SLOT_COUNT, 4);
      queue_layer(16, 96, 3);
      wait_drained(20000);
      load_end = $realtime;
      record_accepts = 0;

      // steady windows, away from the ends of each pass; final windows start and end on row pair 0
      first_beat = 0;
      last_pass = 3 * 3 * SLOT_COUNT;
      window[0] = '{first_beat + 64, last_pass - 64};
      window[1] = '{last_pass + 48, last_pass + 3 * SLOT_COUNT - 48};
      first_beat = 4 * 3 * SLOT_COUNT;
      last_pass = first_beat + 2 * 3 * 96;
      window[2] = '{first_beat + 48, last_pass - 48};
      window[3] = '{last_pass + 48, last_pass + 3 * 96 - 48};
      if (accept_cycle.size() != first_beat + 3 * 3 * 96)
        fail($sformatf("%0d beats recorded in the workload", accept_cycle.size()));
      accumulate_rate = 1000.0;
      final_rate = 1000.0;
      for (int w = 0; w < 4; w++) begin
        rate = 48.0 * real'(window[w][1] - window[w][0])
               / real'(accept_cycle[window[w][1]] - accept_cycle[window[w][0]]);
        if (w % 2 == 0 && rate < accumulate_rate)
          accumulate_rate = rate;
        if (w % 2 == 1 && rate < final_rate)
          final_rate = rate;
      end

      // idle with the clock running, then a single-channel layer wakes the block
      wait_clk(64);
      idle_start = $realtime;
      wait_clk(400);
      $display("FIGURE load_start_ns %0.1f", load_start);
      $display("FIGURE load_end_ns %0.1f", load_end);
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      $display("FIGURE idle_end_ns %0.1f", $realtime);

`ifdef WACC_FINAL
      // Every bias read back, and ReLU off, since it would hide a wrong bias under a tile of zeros.
      // The wake-up layer's tiles then show whether a read moved any bias.
      if (final_stimulus) begin
        expect_biases();
        set_relu(0);
        wait_clk(40);
      end
`endif

      // Small products put most elements near 0, so the sums cross it and every adder of the
      // transform carries through its upper bits, which full-range products seldom do.
      product_range = 4;
      queue_layer(40, 48, 1);
      wait_drained();
      product_range = 0;
      expect_quiet_state();

`ifdef WACC_FINAL
      if (final_stimulus) begin
        // Channel 0 of each slice written again, then channel 15, which was written last, read
        // back. Neither access may move another channel's bias, as the next layer's tiles show.
        for (int k = 0; k < SLICES; k++) begin
          write_bias(k, 0, model.bias[k][0] ^ 16'($urandom_range(16'hffff, 1)));
          expect_bias(k, CHANNELS - 1);
        end
        queue_layer(16, CHANNELS, 1);
        wait_drained();

        // a core reset returns every bias to 0
        core_reset(0, 0);
        wait_clk(40);
        queue_layer(0, CHANNELS, 1);
        wait_drained();
        expect_quiet_state();
      end
`endif

      $display("FIGURE products_per_cycle %0.3f", accumulate_rate);
      $display("FIGURE final_pass_products_per_cycle %0.3f", final_rate);
      if (accumulate_rate < 48.0)
        fail($sformatf("accumulate passes reach %0.3f products per cycle, below 48", accumulate_rate));
      if (final_rate < 36.0)
        fail($sformatf("final passes reach %0.3f products per cycle, below 36", final_rate));
    endtask

    task test_backpressure();
      int stretch;

`ifdef WACC_FINAL
      if (final_stimulus)
        random_biases(8);
`endif

      // a final pass into a blocked tile port: the buffer fills and the product port stops
      ready_mode = READY_LOW;
      queue_layer(0, 48, 2);
      wait_clk(1200);
      if (model.expected.size() < TILE_BUFFER_DEPTH)
        fail($sformatf("only %0d tiles issued with the tile port blocked", model.expected.size()));
      if (beat_queue.size() == 0)
        fail("the product port kept taking beats with the tile buffer full");
      expect_stalled_level();
      write_register(ADDR_GROUP, 5, 4'b1111, 1);
      write_register(ADDR_CTRL, 32'h0000_0000, 4'b1111, 1);
      write_register(ADDR_STATUS, 32'h0001_0000);
      expect_configuration();
`ifdef WACC_FINAL
      if (final_stimulus) begin
        write_bias($urandom_range(SLICES - 1), $urandom_range(CHANNELS - 1), 16'($urandom), 4'b0011, 1);
        expect_biases();
      end
`endif

      // random stretches, long stalls between them
      ready_mode = READY_RANDOM;
      ready_percent = 25;
      wait_clk(600);
      ready_mode = READY_LOW;
      wait_clk(700);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      wait_drained();

      // accumulate passes with bubbles under heavy and changing back-pressure
      queue_layer(64, 40, 4, 10);
      queue_random_passes(120, 0, SLOT_COUNT - 1, 10, 2);
      while (beat_queue.size() != 0 || model.expected.size() != 0) begin
        stretch = $urandom_range(400, 50);
        case ($urandom_range(2))
          0: ready_mode = READY_LOW;
          1: begin
            ready_mode = READY_RANDOM;
            ready_percent = $urandom_range(40, 5);
          end
          default: ready_mode = READY_ALWAYS;
        endcase
        wait_clk(stretch);
      end
      ready_mode = READY_ALWAYS;
      wait_drained();
      check_credits();
      expect_quiet_state();
    endtask

    task test_bubbles();
      int slot;
      int a;

      ready_mode = READY_RANDOM;
      ready_percent = 80;

      // a bubble of 1 to 4 cycles at each of the six beat positions of two slots, in every pass kind
      slot = 0;
      for (int gap = 1; gap <= 4; gap++) begin
        for (int position = 0; position < 6; position++) begin
          for (int c = 0; c < 3; c++)
            for (int b = 0; b < 6; b++)
              queue_beat(slot + b / 3, b % 3, c == 0, c == 2, b == position ? gap : 0);
          slot += 2 + 2 * (position % 2);
        end
      end
      wait_drained();

      // a slot revisited after 0 to 5 other slots, the others in its bank or in the other one
      for (int distance = 1; distance <= 6; distance++) begin
        for (int same_bank = 0; same_bank < 2; same_bank++) begin
          a = 2 * $urandom_range(SLOT_COUNT / 2 - 8) + same_bank;
          for (int c = 0; c < 4; c++) begin
            queue_slot(a, c == 0, c == 3);
            for (int o = 1; o < distance; o++)
              queue_slot(a + (same_bank ? 2 * o : 2 * o - 1), c == 0, c == 3);
          end
        end
      end
      wait_drained();

      // a slot revisited after a gap of 0 to 6 cycles, first followed at once by a middle pass
      for (int gap = 0; gap <= 6; gap++) begin
        a = $urandom_range(SLOT_COUNT - 1);
        queue_slot(a, 1, 0);
        queue_beat(a, 0, 0, 0, gap);
        queue_beat(a, 1, 0, 0);
        queue_beat(a, 2, 0, 0);
        queue_beat(a, 0, 0, 1, gap);
        queue_beat(a, 1, 0, 1);
        queue_beat(a, 2, 0, 1);
      end
      wait_drained();

      // standalone first-and-last passes between the passes of an accumulating slot
      for (int n = 0; n < 16; n++) begin
        a = 2 * n;
        queue_slot(a, 1, 0);
        queue_slot(a + 1, 1, 1);
        queue_slot(a, 0, 0);
        queue_slot(a, 1, 1);
        queue_slot(a + 2, 1, 1);
        queue_slot(a, 0, 1);
      end
      wait_drained();

      // random passes over few slots and over all of them, with bubbles
      queue_random_passes(300, 8, 15, 25, 3);
      queue_random_passes(300, 0, SLOT_COUNT - 1, 15, 6);
      ready_mode = READY_ALWAYS;
      queue_random_passes(200, 20, 25, 0, 1);
      wait_drained();
      expect_quiet_state();
    endtask

    task test_final();
      int groups [7] = '{1, 2, 3, 5, 0, 4, 7};
      int start;
      int count;

`ifdef WACC_FINAL
      if (final_stimulus)
        bias_limits();
`endif

      // final passes with random one-cycle gaps, under several group sizes
      ready_mode = READY_ALWAYS;
      foreach (groups[g]) begin
`ifdef WACC_FINAL
        if (final_stimulus)
          random_biases(6);
`endif
        set_group(groups[g]);
        start = $urandom_range(SLOT_COUNT - 1);
        count = $urandom_range(40, 24);
        queue_pass(start, count, 1, 0);
        queue_pass(start, count, 0, 1, 35);
        if (g == 3) begin
          ready_mode = READY_RANDOM;
          ready_percent = 70;
        end
        wait_drained();
        expect_register(ADDR_GROUP, groups[g]);
      end

      // gaps at one row pair of every slot, such as row pair 2 one cycle late
      ready_mode = READY_ALWAYS;
      set_group(3);
      for (int position = 0; position < 4; position++) begin
        start = $urandom_range(SLOT_COUNT - 1);
        queue_pass(start, 40, 1, 0);
        for (int s = 0; s < 40; s++)
          for (int p = 0; p < 3; p++)
            queue_beat(start + s, p, 0, 1, (p == position || (position == 3 && p == s % 3)) ? 1 : 0);
        wait_drained();
      end

      // standalone passes with gaps of one or two cycles
      queue_pass(0, SLOT_COUNT, 1, 1, 40, 2);
      wait_drained();
      check_credits();
      expect_quiet_state();
    endtask

    task test_malformed();
      bit [31:0] status;
      int count;
      int taken;

      ready_mode = READY_ALWAYS;
      queue_layer(0, 16, 1);
      queue_pass(0, 16, 1, 0);
      wait_drained();
      expect_quiet_state();

      // row pair 3 alone and inside a sequence
      queue_beat(20, 3, 1, 0);
      queue_beat(1, 0, 0, 0);
      queue_beat(1, 1, 0, 0);
      queue_beat(1, 3, 0, 0);
      queue_beat(1, 2, 0, 0);

      // row pairs out of order
      queue_beat(2, 0, 0, 0);
      queue_beat(2, 2, 0, 0);
      queue_beat(2, 1, 0, 0);

      // flags changed inside a sequence
      queue_beat(3, 0, 0, 0);
      queue_beat(3, 1, 0, 1);
      queue_beat(3, 2, 0, 1);
      queue_beat(11, 0, 0, 1);
      queue_beat(11, 1, 1, 1);

      // another slot inside a sequence
      queue_beat(4, 0, 0, 0);
      queue_beat(5, 1, 0, 0);
      queue_beat(4, 2, 0, 0);

      // a sequence restarted on its own slot
      queue_beat(6, 0, 0, 0);
      queue_beat(6, 0, 0, 0);
      queue_beat(6, 1, 0, 0);
      queue_beat(6, 2, 0, 0);

      // row pairs 1 and 2 with no open sequence
      queue_beat(7, 1, 0, 1);
      queue_beat(7, 2, 0, 1);

      // reserved sequences aborted by the next row pair 0, far more often than the buffer has credits
      for (int n = 0; n < 40; n++)
        queue_beat(32 + n % 8, 0, n % 3 == 0, 1, n % 5 == 0 ? 1 : 0);
      queue_slot(8, 0, 1);
      queue_slot(9, 0, 1);
      wait_drained();
      if (!model.sequence_error)
        fail("bench: the malformed stream left no sequence error in the model");
      expect_quiet_state();

      // SEQ_ERR is cleared only by a one in bit 16 with its byte lane
      write_register(ADDR_STATUS, 32'h0000_0000);
      write_register(ADDR_STATUS, 32'h0001_0000, 4'b1011);
      write_register(ADDR_STATUS, 32'hfffe_ffff);
      expect_register(ADDR_STATUS, 32'h0001_0000, 32'h0001_0000);
      write_register(ADDR_STATUS, 32'h0001_0000, 4'b0100);
      expect_quiet_state();

      // a repeated last row pair 2 while the tile buffer is full: discarded at once, no credit, no tile
      ready_mode = READY_LOW;
      count = beats_accepted;
      queue_pass(64, 32, 1, 1);
      queue_beat(64 + 31, 2, 1, 1);
      queue_pass(100, 1, 1, 1);
      wait_clk(500);
      taken = beats_accepted - count;
      if (taken != 99)
        fail($sformatf("with the tile buffer full %0d beats were taken, expected 96 issued, 1 discarded and 2 held",
                       taken));
      read_register(ADDR_STATUS, status);
      if (!status[16] || status[0])
        fail($sformatf("STATUS reads %08h after a repeated row pair 2, expected SEQ_ERR 1 and IDLE 0", status));
      write_register(ADDR_STATUS, 32'h0001_0000);
      ready_mode = READY_ALWAYS;
      wait_drained();
      expect_quiet_state();

      // clean traffic over the damaged slots, then random damage among clean passes
      queue_layer(0, 48, 3);
      wait_drained();
      expect_quiet_state();
      ready_mode = READY_RANDOM;
      ready_percent = 75;
      queue_random_passes(250, 0, 23, 15, 2, 8);
      queue_random_passes(150, 0, SLOT_COUNT - 1, 5, 1, 4);
      wait_drained();
      if (model.open) begin
        queue_beat(0, 3, 0, 0);
        wait_drained();
      end
      ready_mode = READY_ALWAYS;
      expect_quiet_state();
      write_register(ADDR_STATUS, 32'h0001_0000);
      check_credits();
      expect_quiet_state();
    endtask

    task test_idle();
      bit [31:0] status;
      bit [31:0] data;
      bit error;
      bit dropped;
      int count;
      int gated_row_pair_2;
      int gated_first_tile;
      int running_row_pair_2;
      int running_first_tile;
`ifdef WACC_FINAL
      bit [31:0] bias;
      int slice;
      int channel;
      int accepted;
      int refused;
`endif

      ready_mode = READY_ALWAYS;

      // hold-off 0: standalone slots after every gap from 0 to 40 cycles
      set_ctrl(1, 0);
      for (int gap = 0; gap <= 40; gap++) begin
        queue_beat(gap, 0, 1, 1, gap);
        queue_beat(gap, 1, 1, 1);
        queue_beat(gap, 2, 1, 1);
      end
      wait_drained();

      // the passes of a layer separated by gated idle periods
      for (int c = 0; c < 4; c++) begin
        queue_pass(48, 8, c == 0, c == 3);
        beat_queue[beat_queue.size() - 24].gap = 20 + 7 * c;
      end
      wait_drained();
      expect_quiet_state();

      // maximum and default hold-off: the block stays busy for about 17 cycles after a row pair 2, so
      // these gaps fall on both sides of the gates closing
      set_ctrl(1, 255);
      for (int n = 0; n < 16; n++) begin
        queue_slot(n, 1, 1);
        beat_queue[beat_queue.size() - 3].gap = 258 + 2 * n;
      end
      wait_drained();
      set_ctrl(1, 16);
      for (int gap = 20; gap <= 50; gap++) begin
        queue_slot(gap, 1, 1);
        beat_queue[beat_queue.size() - 3].gap = gap;
      end
      wait_drained();

      // the gates kept open
      set_ctrl(0, 3);
      for (int gap = 0; gap <= 20; gap += 4) begin
        queue_slot(gap, 1, 1);
        beat_queue[beat_queue.size() - 3].gap = gap;
      end
      wait_drained();
      expect_quiet_state();

      // a wake-up from closed gates keeps the timing of running clocks
      set_ctrl(1, 0);
      time_wake_up(64, 64, gated_row_pair_2, gated_first_tile);
      set_ctrl(0, 0);
      time_wake_up(64, 64, running_row_pair_2, running_first_tile);
      if (gated_row_pair_2 != running_row_pair_2 || gated_first_tile != running_first_tile)
        fail($sformatf("after a gated idle period a standalone slot's row pair 2 was taken %0d cycles and its first tile offered %0d cycles after its row pair 0, against %0d and %0d with the clocks running",
                       gated_row_pair_2, gated_first_tile, running_row_pair_2, running_first_tile));

      // a layer ends with the tile port blocked past the hold-off, then every tile leaves exactly once
      for (int h = 0; h < 2; h++) begin
        set_ctrl(1, h == 0 ? 0 : 255);
        ready_mode = READY_LOW;
        queue_layer(10 * h, 10, 1);
        wait_sent();
        wait_clk(h == 0 ? 100 : 400);
        expect_stalled_level();
        ready_mode = READY_ALWAYS;
        wait_drained();
        wait_clk(40);
        expect_quiet_state();

        // one or two tiles left at the output when the port blocks
        for (int left = 1; left <= 2; left++) begin
          count = tiles_received;
          queue_pass(20 + left, 3, 1, 1);
          for (int wait_cycles = 0; tiles_received < count + 12 - left; wait_cycles++) begin
            if (wait_cycles > 200)
              fail("the tiles of three standalone slots did not arrive");
            @(negedge clk);
          end
          ready_mode = READY_LOW;
          tile_ready = 0;
          wait_clk(h == 0 ? 60 : 300);
          read_register(ADDR_STATUS, status);
          if (status[0] || status[15:8] != 0)
            fail($sformatf("STATUS reads %08h with %0d tiles at the output, expected IDLE 0 and LEVEL 0", status,
                           left));
          ready_mode = READY_ALWAYS;
          wait_drained();
          wait_clk(40);
          expect_quiet_state();
        end
      end

      // STATUS read across the last tiles of a single slot: IDLE must not read 1 early
      set_ctrl(1, 0);
      count = 0;
      for (int offset = 0; offset < 48; offset++) begin
        wait_clk(30);
        fork
          begin
            @(negedge pclk);
            apb_transfer(0, ADDR_STATUS, '0, 4'b0000, data, error, dropped);
          end
          begin
            wait_clk(offset);
            queue_slot(offset, 1, 1);
          end
        join
        count += data[0];
        wait_drained();
      end
      if (count == 0 || count == 48)
        fail($sformatf("the STATUS sweep read IDLE 1 %0d times in 48, expected both values", count));

`ifdef WACC_FINAL
      if (final_stimulus) begin
        // With hold-off 0 the gates close a few cycles after each access, so every bias write and
        // read below meets closed gates. The writes are taken, and the tiles show them.
        set_ctrl(1, 0);
        for (int n = 0; n < 2; n++) begin
          wait_clk(40);
          for (int k = 0; k < SLICES; k++)
            for (int c = 0; c < CHANNELS; c++)
              write_bias(k, c, 16'($urandom));
          expect_biases();
          queue_layer(n * 64, 16, 2);
          queue_layer(n * 64 + 16, 16, 1);
          wait_drained();
          wait_clk(40);
          set_relu(1);
        end
        queue_layer(32, 24, 2);
        wait_drained();
        set_ctrl(1, 0);

        // A bias write across the last tiles of a single slot of another channel: taken only once
        // every tile has left, and the next slot of the written channel shows the outcome.
        accepted = 0;
        refused = 0;
        for (int offset = 0; offset < 48; offset++) begin
          slice = $urandom_range(SLICES - 1);
          channel = $urandom_range(CHANNELS - 1);
          bias = {16'($urandom), model.bias[slice][channel] ^ 16'($urandom_range(16'hffff, 1))};
          wait_clk(30);
          fork
            begin
              @(negedge pclk);
              apb_transfer(1, bias_address(slice, channel), bias, 4'b0011, data, error, dropped);
            end
            begin
              wait_clk(offset);
              queue_slot(16 * $urandom_range(SLOT_COUNT / 16 - 1) + (channel + 1 + offset % 15) % CHANNELS, 1, 1);
            end
          join
          if (!error) begin
            apply_write(bias_address(slice, channel), bias, 4'b0011);
            accepted++;
          end else begin
            refused++;
          end
          wait_drained();
          queue_slot(16 * $urandom_range(SLOT_COUNT / 16 - 1) + channel, 1, 1);
          wait_drained();
        end
        if (accepted == 0 || refused == 0)
          fail($sformatf("the bias write sweep over the end of a slot saw %0d accepted and %0d refused writes, expected both",
                         accepted, refused));
        expect_biases();
      end
`endif

      // test mode raised while idle changes nothing
      // scan_en stays low: with it high, every clock edge shifts the scan chains of the netlists
      set_ctrl(1, 4);
      wait_clk(45);
      test_mode = 1;
      wait_clk(20);
      test_mode = 0;
      wait_clk(20);
      queue_layer(100, 12, 3);
      wait_drained();
      expect_configuration();
      expect_quiet_state();
    endtask

    task test_apb();
      bit [11:0] unmapped [$];
      bit [31:0] data;
      bit [31:0] old_group;
      bit [31:0] new_group;
      bit error;
      bit dropped;
      int start;
      int count;
      int accepted;
      int refused;
`ifdef WACC_FINAL
      bit [31:0] bias;
      int slice;
      int channel;
`endif

      // reset values
      expect_register(ADDR_ID, ID_VALUE);
      expect_register(ADDR_CTRL, CTRL_RESET);
      expect_register(ADDR_GROUP, 1);
      expect_register(ADDR_STATUS, 32'h0000_0001);
      expect_register(ADDR_TILES, 0);

      // read-only registers take writes and ignore them
      write_register(ADDR_ID, 32'hffff_ffff);
      write_register(ADDR_TILES, 32'h1234_5678);
      expect_register(ADDR_ID, ID_VALUE);
      expect_register(ADDR_TILES, 0);

      // CTRL fields and byte lanes
      write_register(ADDR_CTRL, 32'hffff_ffff);
      expect_register(ADDR_CTRL, CTRL_WRITABLE);
      write_register(ADDR_CTRL, 32'h0000_0000, 4'b0001);
      expect_register(ADDR_CTRL, CTRL_WRITABLE & 32'hffff_ff00);
      write_register(ADDR_CTRL, 32'h0000_2a00, 4'b0010);
      expect_register(ADDR_CTRL, 32'h0000_2a00);
      write_register(ADDR_CTRL, 32'hffff_ffff, 4'b1100);
      write_register(ADDR_CTRL, 32'hffff_ffff, 4'b0000);
      expect_register(ADDR_CTRL, 32'h0000_2a00);
      write_register(ADDR_CTRL, 32'h0000_0501, 4'b0011);
      expect_configuration();

      // GROUP field and byte lanes
      write_register(ADDR_GROUP, 32'h1234_5678);
      write_register(ADDR_GROUP, 32'h0000_ab00, 4'b0010);
      write_register(ADDR_GROUP, 32'hffff_ffcd, 4'b1101);
      expect_register(ADDR_GROUP, 32'h0000_abcd);
      write_register(ADDR_GROUP, 32'hffff_0002, 4'b1100);
      expect_register(ADDR_GROUP, 32'h0000_abcd);
      set_group(2);

`ifdef WACC_FINAL
      // BIAS: reset values, every register with random data and strobes, bits 31:16 reading 0
      if (final_stimulus) begin
        expect_biases();
        for (int k = 0; k < SLICES; k++)
          for (int c = 0; c < CHANNELS; c++)
            write_bias(k, c, 16'($urandom), 4'($urandom));
        expect_biases();
        write_register(bias_address(3, 15), 32'hffff_ffff);
        expect_register(bias_address(3, 15), 32'h0000_ffff);
        write_bias(3, 15, 16'h1234, 4'b1100);
        write_bias(3, 15, 16'h1234, 4'b0000);
        expect_register(bias_address(3, 15), 32'h0000_ffff);
        write_bias(3, 15, 16'h1234, 4'b0001);
        expect_register(bias_address(3, 15), 32'h0000_ff34);
        ready_mode = READY_ALWAYS;
        queue_layer(0, 24, 2);
        wait_drained();
        set_relu(1);
        queue_layer(24, 24, 1);
        wait_drained();
        set_ctrl(1, 16);
        ready_mode = READY_LOW;
      end
`endif

      // STATUS keeps its read-only fields
      write_register(ADDR_STATUS, 32'hfffe_ffff);
      expect_register(ADDR_STATUS, 32'h0000_0001);

      // unmapped and misaligned offsets end with PSLVERR and change nothing
      unmapped = '{12'h014, 12'h018, 12'h01c, 12'h020, 12'h040, 12'h080, 12'h0fc, 12'h200, 12'h400, 12'h800,
                   12'hffc, 12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00a, 12'h00d,
                   12'h00f, 12'h011, 12'h013};
`ifdef WACC_FINAL
      if (final_stimulus)
        unmapped = {unmapped, 12'h101, 12'h102, 12'h103, 12'h1fd, 12'h1fe, 12'h1ff};
`else
      // left out in the tile stream mode, since the final revision answers them
      if (!tile_stream) begin
        unmapped.push_back(12'h100);
        unmapped.push_back(12'h1fc);
      end
`endif
      for (int n = 0; n < 8; n++)
        unmapped.push_back(12'h014 + 4 * $urandom_range(58));
      foreach (unmapped[n]) begin
        apb_read(unmapped[n], data, error);
        if (!error)
          fail($sformatf("read of offset %03h did not end with PSLVERR", unmapped[n]));
        apb_write(unmapped[n], 32'h0000_0000, 4'b1111, error);
        if (!error)
          fail($sformatf("write to offset %03h did not end with PSLVERR", unmapped[n]));
      end
      expect_configuration();
      expect_register(ADDR_ID, ID_VALUE);

      // back-to-back accesses with no idle cycle between them
      @(negedge pclk);
      apb_transfer(0, ADDR_ID, '0, 4'b0000, data, error, dropped);
      if (error || data != ID_VALUE)
        fail($sformatf("back-to-back read of ID gave %08h, error %0b", data, error));
      apb_transfer(1, ADDR_GROUP, 32'h0000_0003, 4'b1111, data, error, dropped);
      if (error)
        fail("back-to-back write of GROUP ended with PSLVERR");
      apply_write(ADDR_GROUP, 3, 4'b1111);
      apb_transfer(0, ADDR_GROUP, '0, 4'b0000, data, error, dropped);
      if (error || data != 3)
        fail($sformatf("back-to-back read of GROUP gave %08h, error %0b", data, error));
      apb_transfer(0, ADDR_CTRL, '0, 4'b0000, data, error, dropped);
      if (error || data != ctrl_shadow)
        fail($sformatf("back-to-back read of CTRL gave %08h, error %0b", data, error));

      // configuration writes while tiles wait in the buffer end with PSLVERR; STATUS, ID and TILES are taken
      ready_mode = READY_LOW;
      queue_pass(30, 4, 1, 1);
      wait_sent();
      wait_clk(20);
      write_register(ADDR_CTRL, 32'h0000_0000, 4'b1111, 1);
      write_register(ADDR_GROUP, 32'h0000_0007, 4'b1111, 1);
      write_register(ADDR_GROUP, 32'h0000_0000, 4'b0001, 1);
      write_register(ADDR_STATUS, 32'h0001_0000);
      write_register(ADDR_ID, 32'h0);
      write_register(ADDR_TILES, 32'h0);
      expect_configuration();
`ifdef WACC_FINAL
      if (final_stimulus) begin
        slice = $urandom_range(SLICES - 1);
        channel = $urandom_range(CHANNELS - 1);
        write_bias(slice, channel, 16'($urandom), 4'b0011, 1);
        write_bias(slice, channel, 16'($urandom), 4'b0000, 1);
        expect_bias(slice, channel);
      end
`endif
      ready_mode = READY_ALWAYS;
      wait_drained();

      // an open sequence keeps the block busy
      queue_beat(9, 0, 1, 0);
      wait_sent();
      wait_clk(40);
      expect_register(ADDR_STATUS, 32'h0000_0000, 32'h0000_0001);
      write_register(ADDR_GROUP, 32'h0000_0004, 4'b1111, 1);
`ifdef WACC_FINAL
      if (final_stimulus)
        write_bias(slice, channel, 16'($urandom), 4'b0011, 1);
`endif
      queue_beat(9, 1, 1, 0);
      queue_beat(9, 2, 1, 0);
      wait_sent();
      wait_clk(20);
      write_register(ADDR_GROUP, 32'h0000_0004);
      expect_configuration();

      // configuration writes during a stream end with PSLVERR
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      count = beats_accepted;
      queue_layer(0, 100, 3);
      while (beats_accepted < count + 40)
        @(negedge clk);
      count = 0;
      accepted = 0;
      while (beat_queue.size() > 80) begin
        write_register(ADDR_CTRL, 32'h0000_ff00, 4'b1111, 2);
        count += access_busy;
        write_register(ADDR_GROUP, 32'h0000_0009, 4'b1111, 2);
        count += access_busy;
        read_register(ADDR_STATUS, data);
        count += access_busy;
        accepted += 3;
`ifdef WACC_FINAL
        // a BIAS read is answered while the block is busy
        if (final_stimulus) begin
          slice = $urandom_range(SLICES - 1);
          channel = $urandom_range(CHANNELS - 1);
          write_bias(slice, channel, 16'($urandom), 4'($urandom), 2);
          count += access_busy;
          expect_bias(slice, channel);
          count += access_busy;
          accepted += 2;
        end
`endif
      end
`ifdef WACC_FINAL
      if (final_stimulus && count < accepted - 5)
        fail($sformatf("only %0d of %0d accesses during the stream were served while it ran", count, accepted));
      if (!final_stimulus && count < accepted - 3)
        fail($sformatf("only %0d of %0d accesses during the stream were served while it ran", count, accepted));
`else
      if (count < accepted - 3)
        fail($sformatf("only %0d of %0d accesses during the stream were served while it ran", count, accepted));
`endif
      wait_drained();
      expect_configuration();

      // tile_group_end follows every GROUP value, and the count runs on across layers
      ready_mode = READY_ALWAYS;
      for (int n = 0; n < 8; n++) begin
        set_group(n == 7 ? 16'hffff : (n * 5) % 9);
        expect_configuration();
        start = $urandom_range(SLOT_COUNT - 1);
        queue_layer(start, $urandom_range(20, 5), $urandom_range(3, 1));
        queue_layer(start + 40, $urandom_range(12, 3), 1);
        wait_drained();
      end

      // a GROUP write swept across a wake-up by prod_valid: taken before the layer, or PSLVERR and unchanged
      set_ctrl(1, 2);
      set_group(2);
      old_group = 2;
      new_group = 3;
      accepted = 0;
      refused = 0;
      for (int offset = -24; offset <= 56; offset++) begin
        wait_clk(12);
        ready_mode = READY_LOW;
        start = $urandom_range(SLOT_COUNT - 1);
        fork
          begin
            if (offset < 0)
              wait_clk(-offset);
            @(negedge pclk);
            apb_transfer(1, ADDR_GROUP, new_group, 4'b1111, data, error, dropped);
          end
          begin
            if (offset > 0)
              wait_clk(offset);
            queue_pass(start, 6, 1, 1);
          end
        join
        if (!error) begin
          apply_write(ADDR_GROUP, new_group, 4'b1111);
          old_group = new_group;
          new_group = 5 - new_group;
          accepted++;
        end else begin
          refused++;
        end
        expect_register(ADDR_GROUP, old_group);
        ready_mode = READY_ALWAYS;
        wait_drained();
      end
      if (accepted == 0 || refused == 0)
        fail($sformatf("the wake-up sweep saw %0d accepted and %0d refused writes, expected both", accepted, refused));

`ifdef WACC_FINAL
      // A BIAS write swept the same way over each cycle of its transfer: taken before the layer,
      // whose tiles of that channel then carry the new bias, or PSLVERR with every tile unchanged.
      if (final_stimulus) begin
        accepted = 0;
        refused = 0;
        for (int offset = -24; offset <= 64; offset++) begin
          wait_clk(12);
          ready_mode = READY_LOW;
          slice = $urandom_range(SLICES - 1);
          channel = $urandom_range(CHANNELS - 1);
          bias = {16'($urandom), model.bias[slice][channel] ^ 16'($urandom_range(16'hffff, 1))};
          start = slots_around(channel);
          fork
            begin
              if (offset < 0)
                wait_clk(-offset);
              @(negedge pclk);
              apb_transfer(1, bias_address(slice, channel), bias, 4'b0011, data, error, dropped);
            end
            begin
              if (offset > 0)
                wait_clk(offset);
              queue_pass(start, 6, 1, 1);
            end
          join
          if (!error) begin
            apply_write(bias_address(slice, channel), bias, 4'b0011);
            accepted++;
          end else begin
            refused++;
          end
          expect_bias(slice, channel);
          ready_mode = READY_ALWAYS;
          wait_drained();
        end
        if (accepted == 0 || refused == 0)
          fail($sformatf("the bias wake-up sweep saw %0d accepted and %0d refused writes, expected both", accepted,
                         refused));
      end
`endif

      // a GROUP write swept across the end of a layer: accepted only once the last tile has left, so
      // the group count of the next layer shows any restart taken while tiles were still in flight
      accepted = 0;
      refused = 0;
      for (int offset = 0; offset <= 50; offset++) begin
        wait_clk(10);
        queue_pass($urandom_range(SLOT_COUNT - 1), 3, 1, 1);
        wait_clk(offset);
        @(negedge pclk);
        apb_transfer(1, ADDR_GROUP, new_group, 4'b1111, data, error, dropped);
        if (!error) begin
          apply_write(ADDR_GROUP, new_group, 4'b1111);
          old_group = new_group;
          new_group = 5 - new_group;
          accepted++;
        end else begin
          refused++;
        end
        wait_drained();
        queue_pass($urandom_range(SLOT_COUNT - 1), 7, 1, 1);
        wait_drained();
      end
      if (accepted == 0 || refused == 0)
        fail($sformatf("the drain sweep saw %0d accepted and %0d refused writes, expected both", accepted, refused));
      expect_quiet_state();
    endtask

    task test_resets();
      bit [31:0] data;
      bit [31:0] unused;
      bit [31:0] old_group;
      bit [31:0] new_group;
      bit error;
      bit dropped;
      bit write_error;
      bit write_dropped;
      int accepted;
      int refused;
      real released;
      real ended;
      int start;
`ifdef WACC_FINAL
      bit [31:0] bias;
      bit [31:0] old_bias;
      int slice;
      int channel;
      int other;
`endif

      expect_defaults();

      // rst_n alone in mid-traffic: ports quiet from the reset edge, defaults after, traffic checked
      for (int n = 0; n < 6; n++) begin
        set_ctrl(1, 5 + n);
        set_group(3);
        ready_mode = n % 2 ? READY_ALWAYS : READY_RANDOM;
        ready_percent = 70;
        queue_layer($urandom_range(SLOT_COUNT - 1), 16, 3, 10);
        wait_clk($urandom_range(200, 20));
        core_reset();
        access_after_core_reset($urandom_range(SLOT_COUNT - 1));
        expect_defaults();
        ready_mode = READY_ALWAYS;
        queue_layer($urandom_range(SLOT_COUNT - 1), 8, 2);
        wait_drained();
        expect_quiet_state();
      end

      // accesses during a long core reset end at once with PSLVERR
      @(negedge clk);
      rst_n = 0;
      wait_clk(60);
      for (int n = 0; n < 3; n++) begin
        apb_read(ADDR_ID, data, error);
        if (!error || data != 0)
          fail($sformatf("read during core reset gave %08h with PSLVERR %0b", data, error));
        apb_write(ADDR_GROUP, 7, 4'b1111, error);
        if (!error)
          fail("write during core reset was accepted");
      end
      @(negedge clk);
      rst_n = 1;
      wait_clk(40);
      expect_defaults();

      // presetn alone in mid-traffic and mid-access: configuration and streams unchanged
      set_group(2);
      set_ctrl(1, 7);
      for (int n = 0; n < 8; n++) begin
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        queue_layer($urandom_range(SLOT_COUNT - 1), 12, 2, 10);
        wait_clk($urandom_range(30));
        fork
          begin
            @(negedge pclk);
            apb_transfer(0, n % 2 ? ADDR_STATUS : ADDR_ID, '0, 4'b0000, data, error, dropped);
            if (n % 4 >= 2 && (error || (n % 2 == 0 && data != ID_VALUE)))
              fail($sformatf("read held across presetn gave %08h with PSLVERR %0b", data, error));
          end
          begin
            wait_clk($urandom_range(40));
            bridge_reset(n % 4 < 2);
            // the first access after the reset must be answered from the registers, not by a stale handshake
            if (n % 4 < 2) begin
              apb_transfer(0, ADDR_GROUP, '0, 4'b0000, data, error, dropped);
              if (error || data != 2)
                fail($sformatf("GROUP read in the first cycle after presetn gave %08h, PSLVERR %0b", data, error));
            end
          end
        join
        expect_configuration();
        wait_drained();
        expect_quiet_state();
      end

      // rst_n in each clk cycle of a GROUP write: the write ends, and the configuration is at its defaults
      accepted = 0;
      refused = 0;
      for (int offset = 0; offset < 64; offset++) begin
        wait_clk(4);
        released = 0.0;
        fork
          begin
            @(negedge pclk);
            apb_transfer(1, ADDR_GROUP, 5, 4'b1111, data, error, dropped);
            ended = $realtime;
          end
          begin
            wait_clk(offset);
            core_reset(0, 0);
            released = $realtime;
          end
        join
        wait_clk(40);
        read_register(ADDR_GROUP, data);
        if (data == 5 && !(released > 0.0 && ended > released && !error))
          fail($sformatf("GROUP write hit by rst_n %0d cycles in (PSLVERR %0b) still took effect", offset, error));
        if (data != 1 && data != 5)
          fail($sformatf("GROUP reads %08h after a write hit by rst_n", data));
        if (data == 5)
          apply_write(ADDR_GROUP, 5, 4'b1111);
        if (error)
          refused++;
        else
          accepted++;
        expect_register(ADDR_CTRL, CTRL_RESET);
        queue_pass($urandom_range(SLOT_COUNT - 1), 5, 1, 1);
        wait_drained();
      end
      if (accepted == 0 || refused == 0)
        fail($sformatf("the rst_n sweep saw %0d writes end OKAY and %0d with PSLVERR, expected both", accepted, refused));

      // presetn in each clk cycle of a GROUP write: either the old or the new value, and the stream agrees
      set_group(2);
      old_group = 2;
      new_group = 3;
      accepted = 0;
      refused = 0;
      for (int offset = 0; offset < 64; offset++) begin
        wait_clk(4);
        fork
          begin
            @(negedge pclk);
            apb_transfer(1, ADDR_GROUP, new_group, 4'b1111, unused, write_error, write_dropped);
          end
          begin
            wait_clk(offset);
            bridge_reset(1);
            apb_transfer(0, ADDR_GROUP, '0, 4'b0000, data, error, dropped);
            if (error || (data != old_group && data != new_group))
              fail($sformatf("GROUP read in the first cycle after presetn gave %08h, PSLVERR %0b", data, error));
          end
        join
        read_register(ADDR_GROUP, data);
        if (!write_dropped && !write_error && data != new_group)
          fail($sformatf("GROUP write answered OKAY before presetn, but GROUP reads %08h", data));
        if (data == new_group) begin
          apply_write(ADDR_GROUP, new_group, 4'b1111);
          old_group = new_group;
          new_group = 5 - new_group;
          accepted++;
        end else begin
          refused++;
        end
        expect_configuration();
        queue_pass($urandom_range(SLOT_COUNT - 1), 6, 1, 1);
        wait_drained();
      end
      if (accepted == 0 || refused == 0)
        fail($sformatf("the presetn sweep saw %0d writes take effect and %0d not, expected both", accepted, refused));

`ifdef WACC_FINAL
      if (final_stimulus) begin
        // rst_n in each clk cycle of a BIAS write, with another bias set beforehand and a BIAS read
        // in the first pclk cycle after the release: every bias is 0 afterwards, unless the write
        // was served after the release
        accepted = 0;
        refused = 0;
        for (int offset = 0; offset < 64; offset++) begin
          slice = $urandom_range(SLICES - 1);
          channel = $urandom_range(CHANNELS - 1);
          other = (64 * slice + 4 * channel + 4 * $urandom_range(63, 1)) % 256;
          write_register(ADDR_BIAS + 12'(other), 32'($urandom_range(16'hffff, 1)), 4'b0011);
          bias = 32'($urandom_range(16'hffff, 1));
          wait_clk(4);
          released = 0.0;
          fork
            begin
              @(negedge pclk);
              apb_transfer(1, bias_address(slice, channel), bias, 4'b0011, unused, write_error, write_dropped);
              ended = $realtime;
              while (released == 0.0)
                @(negedge pclk);
              apb_transfer(0, ADDR_BIAS + 12'(other), '0, 4'b0000, data, error, dropped);
              if (!error && data != 0)
                fail($sformatf("BIAS %03h reads %08h in the first access after rst_n", ADDR_BIAS + 12'(other), data));
            end
            begin
              wait_clk(offset);
              core_reset(0, 0);
              released = $realtime;
            end
          join
          read_register(bias_address(slice, channel), data);
          if (data == bias && !(ended > released && !write_error))
            fail($sformatf("BIAS write hit by rst_n %0d cycles in (PSLVERR %0b) still took effect", offset, write_error));
          if (data != 0 && data != bias)
            fail($sformatf("BIAS reads %08h after a write of %08h hit by rst_n", data, bias));
          if (data == bias)
            apply_write(bias_address(slice, channel), bias, 4'b0011);
          if (write_error)
            refused++;
          else
            accepted++;
          queue_pass($urandom_range(SLOT_COUNT - 1), CHANNELS, 1, 1);
          wait_drained();
        end
        if (accepted == 0 || refused == 0)
          fail($sformatf("the rst_n sweep over a BIAS write saw %0d writes end OKAY and %0d with PSLVERR, expected both",
                         accepted, refused));

        // presetn in each clk cycle of a BIAS write: the old or the new value, the first access after
        // the release reads it, and the tiles agree
        accepted = 0;
        refused = 0;
        for (int offset = 0; offset < 64; offset++) begin
          slice = $urandom_range(SLICES - 1);
          channel = $urandom_range(CHANNELS - 1);
          old_bias = model.bias[slice][channel];
          bias = {16'($urandom), old_bias[15:0] ^ 16'($urandom_range(16'hffff, 1))};
          wait_clk(4);
          fork
            begin
              @(negedge pclk);
              apb_transfer(1, bias_address(slice, channel), bias, 4'b0011, unused, write_error, write_dropped);
            end
            begin
              wait_clk(offset);
              bridge_reset(1);
              apb_transfer(0, bias_address(slice, channel), '0, 4'b0000, data, error, dropped);
              if (error || (data != old_bias && data != {16'h0, bias[15:0]}))
                fail($sformatf("BIAS read in the first cycle after presetn gave %08h, PSLVERR %0b", data, error));
            end
          join
          read_register(bias_address(slice, channel), data);
          if (!write_dropped && !write_error && data != {16'h0, bias[15:0]})
            fail($sformatf("BIAS write answered OKAY before presetn, but BIAS reads %08h", data));
          if (data != old_bias) begin
            apply_write(bias_address(slice, channel), bias, 4'b0011);
            accepted++;
          end else begin
            refused++;
          end
          queue_pass(slots_around(channel), 6, 1, 1);
          wait_drained();
        end
        if (accepted == 0 || refused == 0)
          fail($sformatf("the presetn sweep over a BIAS write saw %0d writes take effect and %0d not, expected both",
                         accepted, refused));

        // both resets at their minimum lengths in each clk cycle of a BIAS write, released in each
        // order, then a BIAS read in the first pclk cycle after the last release
        for (int offset = 0; offset < 48; offset++) begin
          slice = $urandom_range(SLICES - 1);
          channel = $urandom_range(CHANNELS - 1);
          write_bias($urandom_range(SLICES - 1), $urandom_range(CHANNELS - 1), 16'($urandom_range(16'hffff, 1)));
          bias = 32'($urandom_range(16'hffff, 1));
          ready_mode = READY_RANDOM;
          ready_percent = 60;
          if (offset % 2)
            queue_pass($urandom_range(SLOT_COUNT - 1), 8, 1, 1);
          wait_clk(4);
          fork
            begin
              @(negedge pclk);
              apb_transfer(1, bias_address(slice, channel), bias, 4'b0011, unused, write_error, write_dropped);
            end
            begin
              wait_clk(offset);
              both_resets(offset % 3);
              if (offset % 3 == 2)
                @(negedge pclk);
              apb_transfer(0, bias_address(slice, channel), '0, 4'b0000, data, error, dropped);
              if (!error && data != 0)
                fail($sformatf("BIAS reads %08h in the first access after both resets", data));
            end
          join
          ready_mode = READY_ALWAYS;
          queue_pass($urandom_range(SLOT_COUNT - 1), CHANNELS, 1, 1);
          wait_drained();
        end
        expect_biases();
      end
`endif

      // both resets at their minimum lengths, released together or either one first
      for (int order = 0; order < 3; order++) begin
        set_group(4);
        set_ctrl(1, 9);
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        queue_layer($urandom_range(SLOT_COUNT - 1), 12, 2);
        wait_clk($urandom_range(120, 30));
        both_resets(order);
        start = $urandom_range(SLOT_COUNT - 1);
        queue_pass(start, 2, 1, 1);
        apb_read(ADDR_GROUP, data, error);
        if (!error && data != 1)
          fail($sformatf("GROUP reads %08h in the first access after both resets", data));
        ready_mode = READY_ALWAYS;
        wait_drained();
        expect_defaults();
        queue_layer(start, 10, 3);
        wait_drained();
        expect_quiet_state();
      end

      // resets that hit held tiles and reservations leave every credit back
      check_credits();
      expect_quiet_state();
    endtask

    // reset from whatever state the design starts in: random traffic and accesses before any reset,
    // then resets with the clock stopped, with gates closed mid-sequence, and with tiles held.
    task test_random_start();
      bit [31:0] data;
      bit error;
      bit dropped;

      ready_mode = READY_RANDOM;
      ready_percent = 50;
      queue_junk(60, 30);
      fork
        begin
          for (int n = 0; n < 4; n++) begin
            @(negedge pclk);
            apb_transfer($urandom_range(1), 12'(4 * $urandom_range(4)), $urandom, 4'($urandom_range(15)), data, error,
                         dropped, 0);
          end
`ifdef WACC_FINAL
          if (final_stimulus)
            for (int n = 0; n < 4; n++) begin
              @(negedge pclk);
              apb_transfer($urandom_range(1), ADDR_BIAS + 12'(4 * $urandom_range(63)), $urandom, 4'($urandom_range(15)),
                           data, error, dropped, 0);
            end
`endif
        end
        wait_clk(300);
      join

`ifdef WACC_FINAL
      // a BIAS write still in flight when both resets hit
      if (final_stimulus) begin
        fork
          begin
            bit [31:0] answer;
            bit answer_error;
            bit abandoned;
            @(negedge pclk);
            apb_transfer(1, ADDR_BIAS + 12'(4 * $urandom_range(63)), $urandom, 4'b0011, answer, answer_error, abandoned,
                         0);
          end
        join_none
        wait_clk($urandom_range(40, 15));
      end
`endif

      // clock stopped, both resets asserted, clock restarted for the minimum lengths
      @(negedge clk);
      clk_running = 0;
      #(7.3);
      rst_n = 0;
      presetn = 0;
      apb_abandon = 1;
      beat_queue.delete();
      #(11.0);
      clk_running = 1;
      fork
        repeat (CORE_RESET_CLK) @(posedge clk);
        repeat (CORE_RESET_PCLK) @(posedge pclk);
      join
      @(negedge clk);
      rst_n = 1;
      abandon_beat = 1;
      @(negedge pclk);
      presetn = 1;
      apb_abandon = 0;

      // no tile may leave before one is sent
      ready_mode = READY_ALWAYS;
      wait_clk(60);
      expect_defaults();
      expect_quiet_state();
`ifdef WACC_FINAL
      if (final_stimulus)
        expect_biases();
`endif
      queue_layer(0, 32, 3);
      wait_drained();
      expect_quiet_state();

      for (int n = 0; n < 6; n++) begin
        set_ctrl(1, n % 2 ? 0 : 6);
        ready_mode = READY_ALWAYS;
        queue_pass(16 * n, 8, 1, 0);
        queue_pass(16 * n, 8, 0, 1);
        case (n % 3)
          // stopped inside a sequence, clocks gated before the reset
          0: begin
            repeat (3 * $urandom_range(7, 1) + $urandom_range(2, 1))
              void'(beat_queue.pop_back());
            wait_drained();
            wait_clk(40);
            core_reset(0, 0);
          end
          // tiles held in the buffer
          1: begin
            ready_mode = READY_LOW;
            wait_clk($urandom_range(60, 30));
            core_reset();
          end
          // clock stopped in mid-traffic, reset asserted while it is stopped
          default: begin
            wait_clk($urandom_range(40, 10));
            @(negedge clk);
            clk_running = 0;
            #(5.7);
            rst_n = 0;
            beat_queue.delete();
            queue_junk(4);
            #(13.0);
            clk_running = 1;
            fork
              repeat (CORE_RESET_CLK) @(posedge clk);
              repeat (CORE_RESET_PCLK) @(posedge pclk);
            join
            @(negedge clk);
            rst_n = 1;
            beat_queue.delete();
            abandon_beat = 1;
          end
        endcase
        ready_mode = READY_ALWAYS;
        if (n >= 3) begin
          access_after_core_reset(16 * n + 2);
          wait_drained();
        end
        wait_clk(60);
        expect_defaults();
        expect_quiet_state();
        queue_layer(16 * n + 4, 10, 2);
        queue_layer(16 * n + 20, 6, 1);
        wait_drained();
        expect_quiet_state();
      end
      check_credits();
      expect_quiet_state();
    endtask

    // random layers, bubbles, back-pressure, a few broken passes, accesses during traffic, and resets
    // in mid-traffic
    task test_random();
      bit [31:0] data;
      int count;

      for (int round = 0; round < 24; round++) begin
        case ($urandom_range(3))
          0: ready_mode = READY_ALWAYS;
          1: ready_mode = READY_LOW;
          default: begin
            ready_mode = READY_RANDOM;
            ready_percent = $urandom_range(95, 10);
          end
        endcase
        if ($urandom_range(1))
          queue_random_passes($urandom_range(60, 10), 0, SLOT_COUNT - 1, $urandom_range(30), 3,
                              $urandom_range(3));
        else
          queue_random_passes($urandom_range(60, 10), $urandom_range(8), $urandom_range(16, 9), $urandom_range(30),
                              2, $urandom_range(3));

        // reads while the stream runs: TILES never runs ahead of the tiles taken
        for (int n = 0; n < 3; n++) begin
          count = tiles_received;
          read_register(ADDR_TILES, data);
          if (data < count || data > tiles_received)
            fail($sformatf("TILES read %0d while %0d to %0d tiles had been taken", data, count, tiles_received));
          read_register(ADDR_STATUS, data);
          if (data[15:8] > TILE_BUFFER_DEPTH)
            fail($sformatf("STATUS.LEVEL reads %0d", data[15:8]));
`ifdef WACC_FINAL
          if (final_stimulus)
            expect_bias($urandom_range(SLICES - 1), $urandom_range(CHANNELS - 1));
`endif
        end

        if (round % 8 == 5) begin
          core_reset();
          access_after_core_reset($urandom_range(SLOT_COUNT - 1));
        end else if (round % 8 == 2) begin
          fork
            bridge_reset(1);
            wait_clk($urandom_range(50));
          join
        end

        ready_mode = READY_RANDOM;
        ready_percent = 80;
        wait_drained(20000);
        if (model.open) begin
          queue_beat(0, 3, 0, 0);
          wait_drained();
        end
        ready_mode = READY_ALWAYS;
        expect_quiet_state();
        if (model.sequence_error)
          write_register(ADDR_STATUS, 32'h0001_0000);
        if (round % 4 == 3) begin
          set_group($urandom_range(6));
          set_ctrl($urandom_range(9) != 0, $urandom_range(20));
`ifdef WACC_FINAL
          if (final_stimulus)
            random_biases(8);
`endif
        end
      end
      check_credits();
      expect_configuration();
      expect_quiet_state();
    endtask
  endclass

  wacc_bench bench;

  // sequence

  initial begin
    string message;

    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    prod_valid = 0;
    prod_data = '0;
    prod_slot = '0;
    prod_row_pair = '0;
    prod_first = 0;
    prod_last = 0;
    tile_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;

    clk_running = 1;
    cycle = 0;
    checking = 0;
    beat_queue.delete();
    beat_taken = 0;
    abandon_beat = 0;
    beats_accepted = 0;
    record_accepts = 0;
    accept_cycle.delete();
    ready_mode = READY_LOW;
    ready_percent = 100;
    tiles_received = 0;
    held_valid = 0;
    held_data = '0;
    held_end = 0;
    stall_cycles = 0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    core_quiet = 0;
    core_resets = 0;
    wake_offered = 0;
    wake_taken = 0;
    wake_checks = 0;
    last_clk_rise = 0.0;
    apb_reset_near = 1;
    busy_throughout = 0;
    access_busy = 0;
    pclk_since_reset = 0;
    rst_low_pclk = 0;
    presetn_low_pclk = 0;
    presetn_high_pclk = 0;
    bridge_quiet = 0;
    apb_done = 0;
    apb_rdata_seen = '0;
    apb_error_seen = 0;
    apb_abandon = 0;
    ctrl_shadow = CTRL_RESET;
    for (int s = 0; s < SLOT_COUNT; s++)
      slot_accumulating[s] = 0;

    test_name = "workload";
    seed = 1;
    clk_period = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    trace = $test$plusargs("trace");

    // The tile stream mode prints every tile taken and drives the stimulus of the base revision in
    // both revisions, so that the two streams can be compared line by line.
    tile_stream = $test$plusargs("tile_stream");
`ifdef WACC_FINAL
    final_stimulus = !tile_stream || $test$plusargs("final_stimulus");
`endif
    void'($urandom(seed));
    model = new();
    bench = new();

    message = model_self_test(12);
    if (message != "")
      fail(message);
`ifdef WACC_FINAL
    message = bias_self_test();
    if (message != "")
      fail(message);
`endif

    // the random start runs free before any reset
    if (test_name == "random_start") begin
      rst_n = 1;
      presetn = 1;
    end

    fork
      run_clk();
      run_pclk();
      watchdog();
    join_none

    if (test_name != "random_start") begin
      fork
        repeat (CORE_RESET_CLK) @(posedge clk);
        repeat (CORE_RESET_PCLK) @(posedge pclk);
      join
      @(negedge clk);
      rst_n = 1;
      @(negedge pclk);
      presetn = 1;
      repeat (60) @(negedge clk);
    end

    case (test_name)
      "workload": bench.test_workload();
      "backpressure": bench.test_backpressure();
      "bubbles": bench.test_bubbles();
      "final": bench.test_final();
      "malformed": bench.test_malformed();
      "idle": bench.test_idle();
      "apb": bench.test_apb();
      "resets": bench.test_resets();
      "random_start": bench.test_random_start();
      "random": bench.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge clk);
    if (model.expected.size() != 0 || beat_queue.size() != 0)
      fail("traffic left over at the end of the run");
    $display("FIGURE cycles %0d", cycle);
    $display("run %s seed %0d: %0d beats, %0d tiles since the last core reset, %0d core resets, %0d first beats after reset timed",
             test_name, seed, beats_accepted, tiles_received, core_resets, wake_checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
