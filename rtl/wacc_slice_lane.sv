module wacc_slice_lane
  import wacc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_mode,
  input  logic                          issue_valid,
  input  logic [1:0][PRODUCT_WIDTH-1:0] issue_products,
  input  logic [SLOT_WIDTH-1:0]         issue_slot,
  input  logic [1:0]                    issue_row_pair,
  input  logic                          issue_first,
  input  logic                          issue_last,
  output logic [1:0][ACC_WIDTH-1:0]     sums
);

  logic                          reset_q;

  logic                          valid_s0;
  logic                          first_s0;
  logic                          last_s0;
  logic                          bank_s0;
  logic [INDEX_WIDTH-1:0]        index_s0;
  logic [1:0]                    row_pair_s0;
  logic [1:0][PRODUCT_WIDTH-1:0] products_s0;
  logic                          read_s0;
  logic [1:0]                    read_bank_s0;
  logic [WORD_WIDTH-1:0]         word_s0;

  logic [1:0]                    select_s1;
  logic                          write_s1;
  logic                          bank_s1;
  logic [WORD_WIDTH-1:0]         word_s1;
  logic [1:0][PRODUCT_WIDTH-1:0] products_s1;
  logic [1:0][MACRO_WIDTH-1:0]   read_data_s1;

  logic [MACRO_WIDTH-1:0]        capture_s2;
  logic                          write_s2;
  logic                          bank_s2;
  logic [WORD_WIDTH-1:0]         word_s2;
  logic [1:0][PRODUCT_WIDTH-1:0] products_s2;
  logic [1:0][ACC_WIDTH-1:0]     addends_s2;
  logic [1:0][ACC_WIDTH-1:0]     totals_s2;

  logic [1:0]                    write_bank_s3;
  logic [WORD_WIDTH-1:0]         word_s3;

  // input registers. every lane keeps its own copy of the control, which synthesis
  // would otherwise merge with the other lanes' equal registers.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset_q)
      valid_s0 <= 1'b0;
    else
      valid_s0 <= issue_valid;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    first_s0 <= issue_first;
    last_s0 <= issue_last;
    bank_s0 <= issue_slot[0];
    index_s0 <= issue_slot[SLOT_WIDTH-1:1];
    row_pair_s0 <= issue_row_pair;
  end

  always_ff @(posedge clk) begin
    products_s0 <= issue_products;
  end

  // read request
  assign read_s0 = valid_s0 & ~first_s0;
  assign read_bank_s0[0] = read_s0 & ~bank_s0;
  assign read_bank_s0[1] = read_s0 & bank_s0;
  assign word_s0 = WORD_WIDTH'({index_s0, 1'b0}) + WORD_WIDTH'(index_s0) + WORD_WIDTH'(row_pair_s0);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      select_s1 <= '0;
      write_s1 <= 1'b0;
    end else begin
      select_s1 <= read_bank_s0;
      write_s1 <= valid_s0 & ~last_s0;
    end
  end

  always_ff @(posedge clk) begin
    bank_s1 <= bank_s0;
    word_s1 <= word_s0;
    products_s1 <= products_s0;
  end

  // accumulator macros, bank 0 and bank 1 of this column
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    wacc_acc_ram u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .read       (read_bank_s0[bank]),
      .write      (write_bank_s3[bank]),
      .read_word  (word_s0),
      .write_word (word_s3),
      .write_data (sums),
      .read_data  (read_data_s1[bank])
    );
  end

  // capture: only the bank select stands between the macro and the register.
  // both selects are low on a first beat, so the add sees zero.
  always_ff @(posedge clk) begin
    capture_s2 <= (read_data_s1[0] & {MACRO_WIDTH{select_s1[0]}}) | (read_data_s1[1] & {MACRO_WIDTH{select_s1[1]}});
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      write_s2 <= 1'b0;
    else
      write_s2 <= write_s1;
  end

  always_ff @(posedge clk) begin
    bank_s2 <= bank_s1;
    word_s2 <= word_s1;
    products_s2 <= products_s1;
  end

  // accumulate both rows
  for (genvar row = 0; row < 2; row++) begin : g_row
    assign addends_s2[row] = ACC_WIDTH'($signed(products_s2[row]));

    wacc_slice_adder u_add (
      .a        (capture_s2[row*ACC_WIDTH +: ACC_WIDTH]),
      .b        (addends_s2[row]),
      .carry_in (1'b0),
      .sum      (totals_s2[row])
    );
  end

  always_ff @(posedge clk) begin
    sums <= totals_s2;
    word_s3 <= word_s2;
  end

  // write back three cycles after the read
  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_bank_s3 <= '0;
    end else begin
      write_bank_s3[0] <= write_s2 & ~bank_s2;
      write_bank_s3[1] <= write_s2 & bank_s2;
    end
  end

`ifndef SYNTHESIS
  // No macro sees a read and a write in one cycle. The check starts after eight cycles of reset
  // in a row, as in the merge, since the enables before the first reset are whatever power-up left.
  logic [3:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      reset_cycles <= reset_cycles[3] ? reset_cycles : '0;
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles[3] && !reset_q) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(read_bank_s0[bank] === 1'b1 && write_bank_s3[bank] === 1'b1))
          else $error("wacc_slice_lane: read and write of bank %0d in one cycle", bank);
      end
    end
  end
`endif

endmodule
