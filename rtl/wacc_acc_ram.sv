module wacc_acc_ram
  import wacc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,
  input  logic                   read,
  input  logic                   write,
  input  logic [WORD_WIDTH-1:0]  read_word,
  input  logic [WORD_WIDTH-1:0]  write_word,
  input  logic [MACRO_WIDTH-1:0] write_data,
  output logic [MACRO_WIDTH-1:0] read_data
);

  logic                  enable;
  logic [WORD_WIDTH-1:0] word;

  // test_mode keeps the array still while scan shifts random state through the address registers
  assign enable = (read | write) & ~test_mode;
  assign word = write ? write_word : read_word;

`ifndef SYNTHESIS
  // The check starts after eight cycles of reset in a row, as in the merge, since the enables
  // before the first reset are whatever power-up left.
  logic [3:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= reset_cycles[3] ? reset_cycles : '0;
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles[3] && !reset) begin
      assert (!(read === 1'b1 && write === 1'b1))
        else $error("wacc_acc_ram: read and write in one cycle");
    end
  end
`endif

  if (WORDS_PER_MACRO == 256) begin : g_256
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write & ~test_mode),
      .addr_in (word),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_128
    fakeram7_128x64 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write & ~test_mode),
      .addr_in (word),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
